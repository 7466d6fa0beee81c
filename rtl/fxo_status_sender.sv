// Status snapshot sender
module fxo_status_sender #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             settling,
    input  logic [WIDTH-1:0] status_values,
    input  logic             fabric_acknowledge,
    output logic             request,
    output logic [WIDTH-1:0] snapshot,
    output logic             taken
);

    logic acknowledge_synced;

    // Synchronize the acknowledge
    fxo_sync #(.WIDTH(1)) u_acknowledge_sync (
        .clk      (clk),
        .data_in  (fabric_acknowledge),
        .data_out (acknowledge_synced)
    );

    // Take a snapshot while the handshake is idle
    // A snapshot taken at the first reset edge is never requested, because the
    // request resets there.
    assign taken = ~request & ~acknowledge_synced & ~settling;

    always_ff @(posedge clk) begin
        if (taken) begin
            snapshot <= status_values;
        end
    end

    // Four-phase request
    always_ff @(posedge clk) begin
        if (rst) begin
            request <= 1'b0;
        end else if (taken) begin
            request <= 1'b1;
        end else if (acknowledge_synced) begin
            request <= 1'b0;
        end
    end

endmodule

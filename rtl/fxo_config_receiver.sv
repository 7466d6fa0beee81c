// Configuration snapshot receiver
module fxo_config_receiver #(
    parameter int               WIDTH       = 1,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             settling,
    input  logic             fabric_request,
    input  logic [WIDTH-1:0] fabric_snapshot,
    output logic             acknowledge,
    output logic [WIDTH-1:0] applied
);

    logic request_synced;
    logic capture;

    // Synchronize the request
    fxo_sync #(.WIDTH(1)) u_request_sync (
        .clk      (clk),
        .data_in  (fabric_request),
        .data_out (request_synced)
    );

    assign capture = request_synced & ~acknowledge & ~settling;

    // Acknowledge the request
    // During reset and its settle count the acknowledge may fall but never
    // rise, so a request that arrives then waits and is applied afterwards.
    always_ff @(posedge clk) begin
        if (rst | settling) begin
            acknowledge <= acknowledge & request_synced;
        end else begin
            acknowledge <= request_synced;
        end
    end

    // Apply the whole snapshot at once
    always_ff @(posedge clk) begin
        if (rst) begin
            applied <= RESET_VALUE;
        end else if (capture) begin
            applied <= fabric_snapshot;
        end
    end

endmodule

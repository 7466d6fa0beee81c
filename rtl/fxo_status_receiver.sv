// Status snapshot receiver
module fxo_status_receiver #(
    parameter int VALUE_BITS = 1,
    parameter int EVENT_BITS = 1
) (
    input  logic                           clk,
    input  logic                           rst,
    input  logic                           core_request,
    input  logic [VALUE_BITS+EVENT_BITS-1:0] core_snapshot,
    output logic                           acknowledge,
    output logic [VALUE_BITS-1:0]          values,
    output logic [EVENT_BITS-1:0]          events
);

    logic request_synced;
    logic capture;

    // Synchronize the request
    fxo_sync #(.WIDTH(1)) u_request_sync (
        .clk      (clk),
        .data_in  (core_request),
        .data_out (request_synced)
    );

    assign capture = request_synced & ~acknowledge;

    // Acknowledge the request
    // During reset the acknowledge may fall but never rise, so a snapshot that
    // arrives then waits and is taken after the release.
    always_ff @(posedge clk) begin
        if (rst) begin
            acknowledge <= acknowledge & request_synced;
        end else begin
            acknowledge <= request_synced;
        end
    end

    // Capture status values
    always_ff @(posedge clk) begin
        if (rst) begin
            values <= '0;
        end else if (capture) begin
            values <= core_snapshot[VALUE_BITS+EVENT_BITS-1:EVENT_BITS];
        end
    end

    // Pass event flags for one cycle
    assign events = capture ? core_snapshot[EVENT_BITS-1:0] : '0;

endmodule

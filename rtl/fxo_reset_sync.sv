// Reset synchronizer
module fxo_reset_sync (
    input  logic clk,
    input  logic reset_n_pin,
    output logic reset,
    output logic reset_next
);

    logic reset_n_synced;
    logic reset_q;

    // Synchronize assertion and release alike, so that the domain enters and
    // leaves reset on a clock edge and ports never change inside a setup window.
    fxo_sync #(.WIDTH(1)) u_sync (
        .clk      (clk),
        .data_in  (reset_n_pin),
        .data_out (reset_n_synced)
    );

    always_ff @(posedge clk) begin
        reset_q <= ~reset_n_synced;
    end

    assign reset = reset_q;

    // Give port registers the reset one edge ahead, so that a port closes on
    // the edge at which its domain enters reset and not one edge later.
    assign reset_next = ~reset_n_synced;

endmodule

// Frame-synchronous scrambler
module fxo_scrambler #(
    parameter int CW_LANES = 4
) (
    input  logic                   clk,
    input  logic                   rst,
    input  logic                   scan_en,
    input  logic                   step_enable,
    input  logic                   frame_end,
    input  logic [80*CW_LANES-1:0] message_in,
    input  logic [6:0]             row_cycle_in,
    input  logic                   scramble_in,
    output logic [80*CW_LANES-1:0] message_out,
    output logic [6:0]             row_cycle_out
);

    typedef logic [95:0][15:0] taps_t;

    // Express the 80 sequence bits of a codeword cycle in the 16 bits before
    // it, for b(k) = b(k-1) ^ b(k-3) ^ b(k-12) ^ b(k-16). Entry k stands for
    // b(k - 16), so entries 16 to 95 form the block.
    function automatic taps_t sequence_taps();
        taps_t taps;
        for (int k = 0; k < 16; k++) begin
            taps[k] = 16'(1 << k);
        end
        for (int k = 16; k < 96; k++) begin
            taps[k] = taps[k-1] ^ taps[k-3] ^ taps[k-12] ^ taps[k-16];
        end
        return taps;
    endfunction

    localparam taps_t TAPS = sequence_taps();

    logic        step_clk;
    logic [15:0] history;
    logic [79:0] block;
    logic [79:0] block_next;
    logic [79:0] mask;

    fxo_clock_gate u_step_gate (
        .clk         (clk),
        .enable      (step_enable | rst),
        .test_enable (scan_en),
        .gated_clk   (step_clk)
    );

    // Keep the 16 sequence bits before the block that the mapper loads next.
    // Each frame starts from b(-16) to b(-1) all ones.
    for (genvar bit_index = 0; bit_index < 80; bit_index++) begin : g_advance
        assign block_next[bit_index] = ^(history & TAPS[bit_index + 16]);
    end

    always_ff @(posedge step_clk) begin
        if (rst || frame_end) begin
            history <= '1;
        end else begin
            history <= block_next[79:64];
        end
    end

    // Keep the block in step with the message that it covers
    always_ff @(posedge step_clk) begin
        block <= block_next;
    end

    // Scramble every lane with the same block
    assign mask = scramble_in ? block : 80'b0;

    always_ff @(posedge step_clk) begin
        message_out <= message_in ^ {CW_LANES{mask}};
    end

    always_ff @(posedge step_clk) begin
        if (rst) begin
            row_cycle_out <= '0;
        end else begin
            row_cycle_out <= row_cycle_in;
        end
    end

endmodule

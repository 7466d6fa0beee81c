// Scan shift through every chain

`timescale 1ns/10ps

module scan_shift_tb;

    // Chain lengths from the chain list, as SCAN_LENGTHS and SCAN_CHAINS
    `include "chains.svh"

    localparam int CHECKS = 128;
`ifdef FXO_200G
    localparam int CW_LANES = 2;
`else
    localparam int CW_LANES = 4;
`endif
    localparam real HALF_PERIOD = 5.0;

    logic        tester_clock = 1'b0;
    logic [15:0] scan_in = '0;
    wire  [15:0] scan_out;

    wire         ahb_hreadyout;
    wire         ahb_hresp;
    wire  [31:0] ahb_hrdata;
    wire         otu_ready;
    wire  [CW_LANES-1:0]    dec_cw_start;
    wire  [80*CW_LANES-1:0] dec_data;
    wire  [CW_LANES-1:0]    dec_valid;
    wire  [80*CW_LANES-1:0] serdes_tx_data;

    // Both clock ports follow the one tester clock
`ifdef FXO_200G
    fxo_200g dut (
`else
    fxo dut (
`endif
        .ahb_hready     (1'b1),
        .ahb_hreadyout  (ahb_hreadyout),
        .ahb_hresp      (ahb_hresp),
        .ahb_hsel       (1'b0),
        .ahb_hwrite     (1'b0),
        .clk_core       (tester_clock),
        .clk_fabric     (tester_clock),
        .otu_ready      (otu_ready),
        .otu_sof        (1'b0),
        .otu_valid      (1'b0),
        .rst_core_n     (1'b1),
        .rst_fabric_n   (1'b1),
        .scan_en        (1'b1),
        .ahb_haddr      (12'd0),
        .ahb_hrdata     (ahb_hrdata),
        .ahb_hsize      (3'd0),
        .ahb_htrans     (2'd0),
        .ahb_hwdata     (32'd0),
        .dec_cw_start   (dec_cw_start),
        .dec_data       (dec_data),
        .dec_valid      (dec_valid),
        .otu_data       ('0),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .serdes_rx_data ('0),
        .serdes_tx_data (serdes_tx_data)
    );

    int longest;
    int cycles;
    bit pattern [SCAN_CHAINS][];
    int checked [SCAN_CHAINS];
    int wrong [SCAN_CHAINS];
    int failures;

    // Fill each chain's pattern from its own xorshift register
    function automatic void make_patterns();
        for (int k = 0; k < SCAN_CHAINS; k++) begin
            logic [31:0] state = 32'h9E3779B9 ^ (k * 32'h01000193);
            pattern[k] = new[cycles];
            for (int t = 0; t < cycles; t++) begin
                state ^= state << 13;
                state ^= state >> 17;
                state ^= state << 5;
                pattern[k][t] = state[0];
            end
        end
    endfunction

    initial begin
        longest = 0;
        for (int k = 0; k < SCAN_CHAINS; k++) begin
            longest = (SCAN_LENGTHS[k] > longest) ? SCAN_LENGTHS[k] : longest;
        end
        cycles = longest + CHECKS;
        make_patterns();
        $display("scan shift: %0d chains, longest %0d flops, %0d shift cycles", SCAN_CHAINS, longest, cycles);

        // Each flop inverts, so a chain of odd length returns the pattern inverted
        for (int t = 0; t < cycles; t++) begin
            for (int k = 0; k < SCAN_CHAINS; k++) begin
                scan_in[k] = pattern[k][t];
            end
            #(HALF_PERIOD) tester_clock = 1'b1;
            #(HALF_PERIOD - 1.0);
            for (int k = 0; k < SCAN_CHAINS; k++) begin
                int source = t + 1 - SCAN_LENGTHS[k];
                if (source >= 0 && source < CHECKS) begin
                    logic expected = pattern[k][source] ^ SCAN_LENGTHS[k][0];
                    checked[k]++;
                    if (scan_out[k] !== expected) begin
                        if (wrong[k] < 3) begin
                            $display("scan shift: chain %0d, cycle %0d: scan_out %b, expected %b", k, t + 1, scan_out[k], expected);
                        end
                        wrong[k]++;
                    end
                end
            end
            #1.0 tester_clock = 1'b0;
            if ((t + 1) % 200 == 0) begin
                $display("scan shift: %0d cycles shifted", t + 1);
            end
        end

        failures = 0;
        for (int k = 0; k < SCAN_CHAINS; k++) begin
            $display("scan shift: chain %0d, %0d flops, %0d bits checked, %0d wrong", k, SCAN_LENGTHS[k], checked[k], wrong[k]);
            if (wrong[k] != 0 || checked[k] != CHECKS) begin
                failures++;
            end
        end
        if (failures == 0) begin
            $display("scan shift: PASS");
        end else begin
            $error("scan shift: FAIL, %0d chains", failures);
        end
        $finish;
    end

endmodule

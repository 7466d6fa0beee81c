// Receive deinterleave crossbar
module fxo_crossbar #(
    parameter int CW_LANES = 4
) (
    input  logic                            clk,
    input  logic                            rst,
    input  logic                            rst_next,
    input  logic [80*CW_LANES-1:0]          stream_word,
    input  logic [16*CW_LANES*CW_LANES-1:0] detected_select,
    input  logic                            rx_map_override,
    input  logic [16*CW_LANES-1:0]          rx_map,
    input  logic                            map_load,
    input  logic                            slot_valid,
    input  logic                            slot_cw_start,

    output logic [80*CW_LANES-1:0]          dec_data,
    output logic [CW_LANES-1:0]             dec_valid,
    output logic [CW_LANES-1:0]             dec_cw_start
);

    localparam int LANES = 4 * CW_LANES;

    logic [LANES*LANES-1:0] select;
    logic [LANES*LANES-1:0] map_select;
    logic [20*LANES-1:0]    slot_word;
    logic [20*LANES-1:0]    slot_word_q;
    logic [80*CW_LANES-1:0] stream_order;
    logic                   valid_q;
    logic                   cw_start_q;

    // Decode the lane-map override, bit LANES*l + s for stream s in slot l
    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            for (int s = 0; s < LANES; s++) begin
                map_select[LANES*l + s] = rx_map[4*l +: 4] == 4'(s);
            end
        end
    end

    // Sample the map at the first word after each marker gap
    always_ff @(posedge clk) begin
        if (map_load) begin
            select <= rx_map_override ? map_select : detected_select;
        end
    end

    // Select one stream for each slot
    always_comb begin
        slot_word = '0;
        for (int l = 0; l < LANES; l++) begin
            for (int s = 0; s < LANES; s++) begin
                slot_word[20*l +: 20] = slot_word[20*l +: 20]
                                      | ({20{select[LANES*l + s]}} & stream_word[20*s +: 20]);
            end
        end
    end

    always_ff @(posedge clk) begin
        slot_word_q <= slot_word;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_q    <= 1'b0;
            cw_start_q <= 1'b0;
        end else begin
            valid_q    <= slot_valid;
            cw_start_q <= slot_cw_start;
        end
    end

    // Symbol s of stream c comes from slot CW_LANES * (s mod 4) + c, low
    // half for s below 4 and high half otherwise.
    always_comb begin
        for (int c = 0; c < CW_LANES; c++) begin
            for (int s = 0; s < 8; s++) begin
                stream_order[80*c + 10*s +: 10] =
                    slot_word_q[20*(CW_LANES*(s % 4) + c) + 10*(s / 4) +: 10];
            end
        end
    end

    // Register the decoder outputs, zero while not valid
    always_ff @(posedge clk) begin
        // Close the decoder streams on the edge at which the core enters reset
        if (rst || rst_next || !valid_q) begin
            dec_data     <= '0;
            dec_valid    <= '0;
            dec_cw_start <= '0;
        end else begin
            dec_data     <= stream_order;
            dec_valid    <= '1;
            dec_cw_start <= {CW_LANES{cw_start_q}};
        end
    end

endmodule

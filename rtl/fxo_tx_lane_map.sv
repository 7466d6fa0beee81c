// Transmit lane map and bit interleave
module fxo_tx_lane_map #(
    parameter int CW_LANES = 4
) (
    input  logic                       clk,
    input  logic                       rst_next,
    input  logic [20*4*CW_LANES-1:0]   lane_words,
    input  logic [4*4*CW_LANES-1:0]    tx_map,
    input  logic                       interval_start_next,
    input  logic                       step_enable,
    input  logic [2:0]                 marker_word,
    input  logic                       line_active,
    output logic [80*CW_LANES-1:0]     serdes_tx_data
);

    localparam int LANES = 4 * CW_LANES;
    localparam int SERDES_LANES = 2 * CW_LANES;
    localparam logic [47:0] COMMON_PATTERN = 48'hC4A5F0D23B96;
    localparam logic [15:0] LANE_EXISTS = 16'((32'd1 << LANES) - 32'd1);

    logic [4*LANES-1:0]       map;
    logic [20*LANES-1:0]      positions;
    logic [80*CW_LANES-1:0]   interleaved;
    logic [80*CW_LANES-1:0]   line;
    logic [15:0][19:0]        candidates;

    // Sample the map as each interval starts
    always_ff @(posedge clk) begin
        if (interval_start_next) begin
            map <= tx_map;
        end
    end

    // Send lanes beyond LANES as zeros
    assign candidates = 320'(lane_words);

    for (genvar position = 0; position < LANES; position++) begin : g_position
        logic [3:0]   lane;
        logic [55:0]  head;
        logic [119:0] marker;
        logic [19:0]  marker_part;

        assign lane = map[4*position +: 4];

        // Build the lane marker from the lane number
        assign head = {4'b0, lane, COMMON_PATTERN};
        assign marker = {~head, ~{4'b0, lane}, head};

        always_comb begin
            case (marker_word)
                3'd0: marker_part = marker[19:0];
                3'd1: marker_part = marker[39:20];
                3'd2: marker_part = marker[59:40];
                3'd3: marker_part = marker[79:60];
                3'd4: marker_part = marker[99:80];
                default: marker_part = marker[119:100];
            endcase
        end

        // Choose between the codeword symbols and the marker after the map
        assign positions[20*position +: 20] = step_enable
            ? candidates[lane]
            : marker_part & {20{LANE_EXISTS[lane]}};
    end

    // Interleave two positions bit by bit on each SerDes lane
    for (genvar serdes = 0; serdes < SERDES_LANES; serdes++) begin : g_serdes
        for (genvar index = 0; index < 20; index++) begin : g_bit
            assign interleaved[40*serdes + 2*index] = positions[20*(2*serdes) + index];
            assign interleaved[40*serdes + 2*index + 1] = positions[20*(2*serdes+1) + index];
        end
    end

    always_ff @(posedge clk) begin
        if (!line_active || rst_next) begin
            line <= '0;
        end else begin
            line <= interleaved;
        end
    end

    // Send zeros from the edge at which the core enters reset
    assign serdes_tx_data = line;

endmodule

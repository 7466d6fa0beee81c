// Lane distributor and marker interval
module fxo_distributor #(
    parameter int CW_LANES = 4
) (
    input  logic                         clk,
    input  logic                         rst,
    input  logic [80*CW_LANES-1:0]       codewords,
    output logic [20*4*CW_LANES-1:0]     lane_words,
    output logic                         step_enable,
    output logic                         step_enable_next,
    output logic                         interval_start_next,
    output logic [2:0]                   marker_word,
    output logic                         line_active
);

    localparam int LANES = 4 * CW_LANES;
    localparam int INTERVAL = 2182;
    localparam int MARKER_CYCLES = 6;

    // Fill the encoder pipeline before the first marker. The mapper position
    // reaches the encoder output after five steps.
    localparam int PIPELINE_STEPS = 5;

    localparam logic [11:0] LAST_COUNT = 12'(INTERVAL - 1);
    localparam logic [11:0] RESET_COUNT = 12'(INTERVAL - PIPELINE_STEPS);

    logic [11:0] count;
    logic [11:0] count_next;
    logic [11:0] count_after;

    // Count the cycles of the marker interval
    assign count_next = (count == LAST_COUNT) ? 12'd0 : count + 12'd1;
    assign count_after = (count_next == LAST_COUNT) ? 12'd0 : count_next + 12'd1;
    assign interval_start_next = (count_next == 12'd0);
    assign marker_word = count[2:0];

    // Tell the held units a cycle ahead, and the FIFO reads two ahead
    always_ff @(posedge clk) begin
        if (rst) begin
            count <= RESET_COUNT;
            step_enable <= 1'b1;
            step_enable_next <= 1'b1;
            line_active <= 1'b0;
        end else begin
            count <= count_next;
            step_enable <= (count_next >= 12'(MARKER_CYCLES));
            step_enable_next <= (count_after >= 12'(MARKER_CYCLES));
            line_active <= line_active | interval_start_next;
        end
    end

    // Deal the symbols of each cycle to the logical lanes
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        localparam int CODEWORD = lane % CW_LANES;
        localparam int SLOT = lane / CW_LANES;

        assign lane_words[20*lane +: 10] = codewords[80*CODEWORD + 10*SLOT +: 10];
        assign lane_words[20*lane + 10 +: 10] = codewords[80*CODEWORD + 10*(SLOT+4) +: 10];
    end

endmodule

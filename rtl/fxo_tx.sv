// Transmit path
module fxo_tx #(
    parameter int CW_LANES = 4
) (
    input  logic                    clk,
    input  logic                    rst,
    input  logic                    rst_next,
    input  logic                    scan_en,

    input  logic [80*CW_LANES-1:0]  otu_data,
    input  logic                    otu_valid,
    input  logic                    otu_sof,
    output logic                    otu_ready,

    output logic [80*CW_LANES-1:0]  serdes_tx_data,
    input  logic [16*CW_LANES-1:0]  tx_map,

    output logic                    underrun_event,
    output logic                    sof_error_event
);

    localparam int WIDTH = 80 * CW_LANES;
    localparam int LANES = 4 * CW_LANES;

    logic             step_enable;
    logic             step_enable_next;
    logic             interval_start_next;
    logic [2:0]       marker_word;
    logic             line_active;

    logic             fifo_read;
    logic             fifo_nonempty;
    logic             fifo_sof;
    logic [WIDTH-1:0] fifo_data;

    logic [WIDTH-1:0] mapped;
    logic [6:0]       mapped_cycle;
    logic             scramble;
    logic             frame_end;

    logic [WIDTH-1:0] scrambled;
    logic [6:0]       scrambled_cycle;

    logic [WIDTH-1:0]    codewords;
    logic [20*LANES-1:0] lane_words;

    // Buffer framer words
    fxo_ingress_fifo #(.CW_LANES(CW_LANES)) u_fifo (
        .clk         (clk),
        .rst         (rst),
        .rst_next    (rst_next),
        .otu_data    (otu_data),
        .otu_valid   (otu_valid),
        .otu_sof     (otu_sof),
        .otu_ready   (otu_ready),
        .read_enable (fifo_read),
        .read_data   (fifo_data),
        .read_sof    (fifo_sof),
        .nonempty    (fifo_nonempty)
    );

    // Build the FlexO rows
    fxo_mapper #(.CW_LANES(CW_LANES)) u_mapper (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .step_enable      (step_enable),
        .step_enable_next (step_enable_next),
        .fifo_nonempty    (fifo_nonempty),
        .fifo_sof         (fifo_sof),
        .fifo_data        (fifo_data),
        .fifo_read        (fifo_read),
        .message          (mapped),
        .row_cycle        (mapped_cycle),
        .scramble         (scramble),
        .frame_end        (frame_end),
        .underrun_event   (underrun_event),
        .sof_error_event  (sof_error_event)
    );

    fxo_scrambler #(.CW_LANES(CW_LANES)) u_scrambler (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .step_enable      (step_enable),
        .frame_end        (frame_end),
        .message_in       (mapped),
        .row_cycle_in     (mapped_cycle),
        .scramble_in      (scramble),
        .message_out      (scrambled),
        .row_cycle_out    (scrambled_cycle)
    );

    // Encode one row per codeword lane
    for (genvar lane = 0; lane < CW_LANES; lane++) begin : g_encoder
        fxo_rs_encoder u_encoder (
            .clk         (clk),
            .rst         (rst),
            .scan_en     (scan_en),
            .step_enable (step_enable),
            .message     (scrambled[80*lane +: 80]),
            .row_cycle   (scrambled_cycle),
            .codeword    (codewords[80*lane +: 80])
        );
    end

    // Deal symbols to the logical lanes and insert markers
    fxo_distributor #(.CW_LANES(CW_LANES)) u_distributor (
        .clk                 (clk),
        .rst                 (rst),
        .codewords           (codewords),
        .lane_words          (lane_words),
        .step_enable         (step_enable),
        .step_enable_next    (step_enable_next),
        .interval_start_next (interval_start_next),
        .marker_word         (marker_word),
        .line_active         (line_active)
    );

    fxo_tx_lane_map #(.CW_LANES(CW_LANES)) u_lane_map (
        .clk                 (clk),
        .rst_next            (rst_next),
        .lane_words          (lane_words),
        .tx_map              (tx_map),
        .interval_start_next (interval_start_next),
        .step_enable         (step_enable),
        .marker_word         (marker_word),
        .line_active         (line_active),
        .serdes_tx_data      (serdes_tx_data)
    );

endmodule

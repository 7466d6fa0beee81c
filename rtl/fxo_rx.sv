// Receive path
module fxo_rx #(
    parameter int CW_LANES = 4
) (
    input  logic                    clk,
    input  logic                    rst,
    input  logic                    rst_next,
    input  logic                    scan_en,
    input  logic [80*CW_LANES-1:0]  serdes_rx_data,

    output logic [80*CW_LANES-1:0]  dec_data,
    output logic [CW_LANES-1:0]     dec_valid,
    output logic [CW_LANES-1:0]     dec_cw_start,

    input  logic [4*CW_LANES-1:0]   lane_enable,
    input  logic [3:0]              marker_allow,
    input  logic                    rx_map_override,
    input  logic [16*CW_LANES-1:0]  rx_map,

    output logic [4*CW_LANES-1:0]   lock,
    output logic [16*CW_LANES-1:0]  lane_id,
    output logic [36*CW_LANES-1:0]  skew,
    output logic                    aligned,
    output logic [4*CW_LANES-1:0]   bad_marker_event,
    output logic                    lock_lost_event,
    output logic                    skew_error_event,
    output logic                    align_lost_event
);

    localparam int LANES = 4 * CW_LANES;

    logic [LANES-1:0]       enable_q;
    logic [LANES-1:0]       lock_lost;
    logic [LANES-1:0]       marker_start;
    logic [LANES-1:0]       marker_counted;
    logic [20*LANES-1:0]    read_word;
    logic [LANES*LANES-1:0] detected_select;
    logic                   read_load;
    logic                   read_advance;
    logic                   read_form;
    logic                   map_load;
    logic                   slot_valid;
    logic                   slot_cw_start;

    // Hold the enable for one more cycle so that a disabled stream sees its
    // reset on one clock edge before its clock stops.
    always_ff @(posedge clk) begin
        enable_q <= lane_enable;
    end

    for (genvar s = 0; s < LANES; s++) begin : g_stream
        logic        stream_clk;
        logic        stream_rst;
        logic [19:0] stream_data;
        logic [19:0] word;
        logic        word_is_marker;

        // Take the even or odd bits of the SerDes lane
        for (genvar b = 0; b < 20; b++) begin : g_bit
            assign stream_data[b] = serdes_rx_data[40*(s/2) + 2*b + s%2];
        end

        assign stream_rst = rst || !lane_enable[s];

        fxo_clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (lane_enable[s] || enable_q[s] || rst),
            .test_enable (scan_en),
            .gated_clk   (stream_clk)
        );

        fxo_lane_lock u_lock (
            .clk              (stream_clk),
            .rst              (stream_rst),
            .stream_data      (stream_data),
            .marker_allow     (marker_allow),
            .word             (word),
            .word_is_marker   (word_is_marker),
            .marker_start     (marker_start[s]),
            .marker_counted   (marker_counted[s]),
            .lock             (lock[s]),
            .lane_id          (lane_id[4*s +: 4]),
            .bad_marker_event (bad_marker_event[s]),
            .lock_lost_event  (lock_lost[s])
        );

        fxo_deskew_lane u_deskew (
            .clk            (stream_clk),
            .rst            (stream_rst),
            .word           (word),
            .word_is_marker (word_is_marker),
            .marker_start   (marker_start[s]),
            .read_load      (read_load),
            .read_advance   (read_advance),
            .read_form      (read_form),
            .read_word      (read_word[20*s +: 20])
        );
    end

    assign lock_lost_event = |lock_lost;

    fxo_align_control #(.LANES(LANES)) u_align (
        .clk              (clk),
        .rst              (rst),
        .lock             (lock),
        .lane_id          (lane_id),
        .marker_counted   (marker_counted),
        .detected_select  (detected_select),
        .read_load        (read_load),
        .read_advance     (read_advance),
        .read_form        (read_form),
        .map_load         (map_load),
        .slot_valid       (slot_valid),
        .slot_cw_start    (slot_cw_start),
        .skew             (skew),
        .aligned          (aligned),
        .skew_error_event (skew_error_event),
        .align_lost_event (align_lost_event)
    );

    fxo_crossbar #(.CW_LANES(CW_LANES)) u_crossbar (
        .clk             (clk),
        .rst             (rst),
        .rst_next        (rst_next),
        .stream_word     (read_word),
        .detected_select (detected_select),
        .rx_map_override (rx_map_override),
        .rx_map          (rx_map),
        .map_load        (map_load),
        .slot_valid      (slot_valid),
        .slot_cw_start   (slot_cw_start),
        .dec_data        (dec_data),
        .dec_valid       (dec_valid),
        .dec_cw_start    (dec_cw_start)
    );

endmodule

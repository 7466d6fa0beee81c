// FlexO-x-RS framer and lane interleaver

// The 200G variant is the same design at two codeword lanes, hardened under its own name.
`ifdef FXO_200G
module fxo_200g #(
    parameter int CW_LANES = 2
) (
`else
module fxo #(
    parameter int CW_LANES = 4
) (
`endif
    input  logic                    clk_core,
    input  logic                    clk_fabric,
    input  logic                    rst_core_n,
    input  logic                    rst_fabric_n,

    input  logic [80*CW_LANES-1:0]  otu_data,
    input  logic                    otu_valid,
    input  logic                    otu_sof,
    output logic                    otu_ready,

    output logic [80*CW_LANES-1:0]  serdes_tx_data,
    input  logic [80*CW_LANES-1:0]  serdes_rx_data,

    output logic [80*CW_LANES-1:0]  dec_data,
    output logic [CW_LANES-1:0]     dec_valid,
    output logic [CW_LANES-1:0]     dec_cw_start,

    input  logic                    ahb_hsel,
    input  logic [11:0]             ahb_haddr,
    input  logic [1:0]              ahb_htrans,
    input  logic                    ahb_hwrite,
    input  logic [2:0]              ahb_hsize,
    input  logic [31:0]             ahb_hwdata,
    input  logic                    ahb_hready,
    output logic                    ahb_hreadyout,
    output logic [31:0]             ahb_hrdata,
    output logic                    ahb_hresp,

    input  logic                    scan_en,
    input  logic [15:0]             scan_in,
    output logic [15:0]             scan_out
);

    localparam int LANES = 4 * CW_LANES;

    logic                 rst_core;
    logic                 rst_core_next;
    logic                 rst_fabric;

    logic                 rx_map_override;
    logic [LANES-1:0]     rx_lane_enable;
    logic [3:0]           marker_allow;
    logic [4*LANES-1:0]   tx_map;
    logic [4*LANES-1:0]   rx_map;

    logic                 underrun_event;
    logic                 sof_error_event;
    logic [LANES-1:0]     lock;
    logic [4*LANES-1:0]   lane_id;
    logic [9*LANES-1:0]   skew;
    logic                 aligned;
    logic [LANES-1:0]     bad_marker_event;
    logic                 lock_lost_event;
    logic                 skew_error_event;
    logic                 align_lost_event;

    // Synchronize resets
    fxo_reset_sync u_reset_core (
        .clk         (clk_core),
        .reset_n_pin (rst_core_n),
        .reset       (rst_core),
        .reset_next  (rst_core_next)
    );

    fxo_reset_sync u_reset_fabric (
        .clk         (clk_fabric),
        .reset_n_pin (rst_fabric_n),
        .reset       (rst_fabric),
        .reset_next  ()
    );

    // Transmit path
    fxo_tx #(.CW_LANES(CW_LANES)) u_tx (
        .clk             (clk_core),
        .rst             (rst_core),
        .rst_next        (rst_core_next),
        .scan_en         (scan_en),
        .otu_data        (otu_data),
        .otu_valid       (otu_valid),
        .otu_sof         (otu_sof),
        .otu_ready       (otu_ready),
        .serdes_tx_data  (serdes_tx_data),
        .tx_map          (tx_map),
        .underrun_event  (underrun_event),
        .sof_error_event (sof_error_event)
    );

    // Receive path
    fxo_rx #(.CW_LANES(CW_LANES)) u_rx (
        .clk              (clk_core),
        .rst              (rst_core),
        .rst_next         (rst_core_next),
        .scan_en          (scan_en),
        .serdes_rx_data   (serdes_rx_data),
        .dec_data         (dec_data),
        .dec_valid        (dec_valid),
        .dec_cw_start     (dec_cw_start),
        .lane_enable      (rx_lane_enable),
        .marker_allow     (marker_allow),
        .rx_map_override  (rx_map_override),
        .rx_map           (rx_map),
        .lock             (lock),
        .lane_id          (lane_id),
        .skew             (skew),
        .aligned          (aligned),
        .bad_marker_event (bad_marker_event),
        .lock_lost_event  (lock_lost_event),
        .skew_error_event (skew_error_event),
        .align_lost_event (align_lost_event)
    );

    // Registers and domain crossings
    fxo_control #(.CW_LANES(CW_LANES)) u_control (
        .clk_fabric       (clk_fabric),
        .rst_fabric       (rst_fabric),
        .clk_core         (clk_core),
        .rst_core         (rst_core),
        .scan_en          (scan_en),
        .ahb_hsel         (ahb_hsel),
        .ahb_haddr        (ahb_haddr),
        .ahb_htrans       (ahb_htrans),
        .ahb_hwrite       (ahb_hwrite),
        .ahb_hsize        (ahb_hsize),
        .ahb_hwdata       (ahb_hwdata),
        .ahb_hready       (ahb_hready),
        .ahb_hreadyout    (ahb_hreadyout),
        .ahb_hrdata       (ahb_hrdata),
        .ahb_hresp        (ahb_hresp),
        .rx_map_override  (rx_map_override),
        .rx_lane_enable   (rx_lane_enable),
        .marker_allow     (marker_allow),
        .tx_map           (tx_map),
        .rx_map           (rx_map),
        .underrun_event   (underrun_event),
        .sof_error_event  (sof_error_event),
        .lock             (lock),
        .lane_id          (lane_id),
        .skew             (skew),
        .aligned          (aligned),
        .bad_marker_event (bad_marker_event),
        .lock_lost_event  (lock_lost_event),
        .skew_error_event (skew_error_event),
        .align_lost_event (align_lost_event)
    );

    // Tie scan outputs until stitching
    assign scan_out = '0;

endmodule

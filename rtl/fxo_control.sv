// Control registers and clock domain crossings
module fxo_control #(
    parameter int CW_LANES = 4
) (
    input  logic                  clk_fabric,
    input  logic                  rst_fabric,
    input  logic                  clk_core,
    input  logic                  rst_core,
    input  logic                  scan_en,

    input  logic                  ahb_hsel,
    input  logic [11:0]           ahb_haddr,
    input  logic [1:0]            ahb_htrans,
    input  logic                  ahb_hwrite,
    input  logic [2:0]            ahb_hsize,
    input  logic [31:0]           ahb_hwdata,
    input  logic                  ahb_hready,
    output logic                  ahb_hreadyout,
    output logic [31:0]           ahb_hrdata,
    output logic                  ahb_hresp,

    output logic                  rx_map_override,
    output logic [4*CW_LANES-1:0] rx_lane_enable,
    output logic [3:0]            marker_allow,
    output logic [16*CW_LANES-1:0] tx_map,
    output logic [16*CW_LANES-1:0] rx_map,

    input  logic                  underrun_event,
    input  logic                  sof_error_event,
    input  logic [4*CW_LANES-1:0] lock,
    input  logic [16*CW_LANES-1:0] lane_id,
    input  logic [36*CW_LANES-1:0] skew,
    input  logic                  aligned,
    input  logic [4*CW_LANES-1:0] bad_marker_event,
    input  logic                  lock_lost_event,
    input  logic                  skew_error_event,
    input  logic                  align_lost_event
);

    localparam int LANES       = 4 * CW_LANES;
    localparam int CONFIG_BITS = 5 + 9 * LANES;
    localparam int VALUE_BITS  = 14 * LANES + 49;
    localparam int EVENT_BITS  = 5;
    localparam int STATUS_BITS = VALUE_BITS + EVENT_BITS;

    // Configuration reset value, in snapshot order
    function automatic logic [CONFIG_BITS-1:0] config_reset_value();
        logic [4*LANES-1:0] identity_map;
        for (int lane = 0; lane < LANES; lane++) begin
            identity_map[4*lane +: 4] = 4'(lane);
        end
        return {1'b0, {LANES{1'b1}}, 4'd3, identity_map, identity_map};
    endfunction

    localparam logic [CONFIG_BITS-1:0] CONFIG_RESET = config_reset_value();

    // Fabric side
    logic                   write_enable;
    logic [9:0]             access_address;
    logic [31:0]            read_data;
    logic                   config_written;
    logic                   fabric_rx_map_override;
    logic [LANES-1:0]       fabric_rx_lane_enable;
    logic [3:0]             fabric_marker_allow;
    logic [4*LANES-1:0]     fabric_tx_map;
    logic [4*LANES-1:0]     fabric_rx_map;
    logic                   config_request;
    logic [CONFIG_BITS-1:0] config_snapshot;
    logic                   core_reset_status;
    logic                   config_pending;
    logic                   status_acknowledge;
    logic [VALUE_BITS-1:0]  status_values;
    logic [EVENT_BITS-1:0]  status_events;
    logic                   fabric_aligned;
    logic [LANES-1:0]       fabric_lock;
    logic [4*LANES-1:0]     fabric_lane_id;
    logic [9*LANES-1:0]     fabric_skew;
    logic [15:0]            fabric_underrun_count;
    logic [15:0]            fabric_skew_error_count;
    logic [15:0]            fabric_bad_marker_count;

    // Core side
    logic                   config_acknowledge;
    logic [CONFIG_BITS-1:0] config_applied;
    logic [4:0]             event_flags;
    logic [15:0]            underrun_count;
    logic [15:0]            skew_error_count;
    logic [15:0]            bad_marker_count;
    logic                   status_request;
    logic [STATUS_BITS-1:0] status_snapshot;
    logic                   status_taken;
    logic                   core_reset_flag;
    logic                   core_settling;

    // AHB-Lite slave
    fxo_ahb_slave u_ahb_slave (
        .clk            (clk_fabric),
        .rst            (rst_fabric),
        .ahb_hsel       (ahb_hsel),
        .ahb_haddr      (ahb_haddr),
        .ahb_htrans     (ahb_htrans),
        .ahb_hwrite     (ahb_hwrite),
        .ahb_hready     (ahb_hready),
        .ahb_hreadyout  (ahb_hreadyout),
        .ahb_hrdata     (ahb_hrdata),
        .ahb_hresp      (ahb_hresp),
        .write_enable   (write_enable),
        .access_address (access_address),
        .read_data      (read_data)
    );

    // Register bank
    fxo_register_bank #(.CW_LANES(CW_LANES)) u_register_bank (
        .clk              (clk_fabric),
        .rst              (rst_fabric),
        .scan_en          (scan_en),
        .write_enable     (write_enable),
        .access_address   (access_address),
        .write_data       (ahb_hwdata),
        .read_data        (read_data),
        .config_written   (config_written),
        .rx_map_override  (fabric_rx_map_override),
        .rx_lane_enable   (fabric_rx_lane_enable),
        .marker_allow     (fabric_marker_allow),
        .tx_map           (fabric_tx_map),
        .rx_map           (fabric_rx_map),
        .core_reset       (core_reset_status),
        .config_pending   (config_pending),
        .aligned          (fabric_aligned),
        .lock             (fabric_lock),
        .lane_id          (fabric_lane_id),
        .skew             (fabric_skew),
        .underrun_count   (fabric_underrun_count),
        .skew_error_count (fabric_skew_error_count),
        .bad_marker_count (fabric_bad_marker_count),
        .sticky_set       (status_events)
    );

    // Core reset seen from both crossings
    fxo_reset_stretch u_reset_stretch (
        .clk        (clk_core),
        .rst        (rst_core),
        .reset_flag (core_reset_flag),
        .settling   (core_settling)
    );

    // Configuration, fabric to core
    fxo_config_sender #(.WIDTH(CONFIG_BITS)) u_config_sender (
        .clk              (clk_fabric),
        .rst              (rst_fabric),
        .config_values    ({fabric_rx_map_override, fabric_rx_lane_enable, fabric_marker_allow,
                            fabric_tx_map, fabric_rx_map}),
        .config_written   (config_written),
        .core_reset_flag  (core_reset_flag),
        .core_acknowledge (config_acknowledge),
        .request          (config_request),
        .snapshot         (config_snapshot),
        .core_reset       (core_reset_status),
        .pending          (config_pending)
    );

    fxo_config_receiver #(
        .WIDTH       (CONFIG_BITS),
        .RESET_VALUE (CONFIG_RESET)
    ) u_config_receiver (
        .clk             (clk_core),
        .rst             (rst_core),
        .settling        (core_settling),
        .fabric_request  (config_request),
        .fabric_snapshot (config_snapshot),
        .acknowledge     (config_acknowledge),
        .applied         (config_applied)
    );

    assign {rx_map_override, rx_lane_enable, marker_allow, tx_map, rx_map} = config_applied;

    // Status, core to fabric
    fxo_status_collector #(.CW_LANES(CW_LANES)) u_status_collector (
        .clk              (clk_core),
        .rst              (rst_core),
        .underrun_event   (underrun_event),
        .sof_error_event  (sof_error_event),
        .skew_error_event (skew_error_event),
        .lock_lost_event  (lock_lost_event),
        .align_lost_event (align_lost_event),
        .bad_marker_event (bad_marker_event),
        .snapshot_taken   (status_taken),
        .event_flags      (event_flags),
        .underrun_count   (underrun_count),
        .skew_error_count (skew_error_count),
        .bad_marker_count (bad_marker_count)
    );

    fxo_status_sender #(.WIDTH(STATUS_BITS)) u_status_sender (
        .clk                (clk_core),
        .rst                (rst_core),
        .settling           (core_settling),
        .status_values      ({lock, lane_id, skew, aligned, underrun_count, skew_error_count,
                              bad_marker_count, event_flags}),
        .fabric_acknowledge (status_acknowledge),
        .request            (status_request),
        .snapshot           (status_snapshot),
        .taken              (status_taken)
    );

    fxo_status_receiver #(
        .VALUE_BITS (VALUE_BITS),
        .EVENT_BITS (EVENT_BITS)
    ) u_status_receiver (
        .clk           (clk_fabric),
        .rst           (rst_fabric),
        .core_request  (status_request),
        .core_snapshot (status_snapshot),
        .acknowledge   (status_acknowledge),
        .values        (status_values),
        .events        (status_events)
    );

    assign {fabric_lock, fabric_lane_id, fabric_skew, fabric_aligned, fabric_underrun_count,
            fabric_skew_error_count, fabric_bad_marker_count} = status_values;

endmodule

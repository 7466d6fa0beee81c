// Control register bank
module fxo_register_bank #(
    parameter int CW_LANES = 4
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  scan_en,

    input  logic                  write_enable,
    input  logic [9:0]            access_address,
    input  logic [31:0]           write_data,
    output logic [31:0]           read_data,

    output logic                  config_written,
    output logic                  rx_map_override,
    output logic [4*CW_LANES-1:0] rx_lane_enable,
    output logic [3:0]            marker_allow,
    output logic [16*CW_LANES-1:0] tx_map,
    output logic [16*CW_LANES-1:0] rx_map,

    input  logic                  core_reset,
    input  logic                  config_pending,
    input  logic                  aligned,
    input  logic [4*CW_LANES-1:0] lock,
    input  logic [16*CW_LANES-1:0] lane_id,
    input  logic [36*CW_LANES-1:0] skew,
    input  logic [15:0]           underrun_count,
    input  logic [15:0]           skew_error_count,
    input  logic [15:0]           bad_marker_count,
    input  logic [4:0]            sticky_set
);

    localparam int LANES = 4 * CW_LANES;

    localparam logic [9:0] ADDRESS_ID               = 10'h000;
    localparam logic [9:0] ADDRESS_CTRL             = 10'h001;
    localparam logic [9:0] ADDRESS_RX_LANE_EN       = 10'h002;
    localparam logic [9:0] ADDRESS_MARKER_CFG       = 10'h003;
    localparam logic [9:0] ADDRESS_TX_MAP_LO        = 10'h004;
    localparam logic [9:0] ADDRESS_TX_MAP_HI        = 10'h005;
    localparam logic [9:0] ADDRESS_RX_MAP_LO        = 10'h006;
    localparam logic [9:0] ADDRESS_RX_MAP_HI        = 10'h007;
    localparam logic [9:0] ADDRESS_STATUS           = 10'h008;
    localparam logic [9:0] ADDRESS_STICKY           = 10'h009;
    localparam logic [9:0] ADDRESS_LOCK             = 10'h00A;
    localparam logic [9:0] ADDRESS_LANE_ID_LO       = 10'h00B;
    localparam logic [9:0] ADDRESS_LANE_ID_HI       = 10'h00C;
    localparam logic [9:0] ADDRESS_UNDERRUN_COUNT   = 10'h00D;
    localparam logic [9:0] ADDRESS_SKEW_ERR_COUNT   = 10'h00E;
    localparam logic [9:0] ADDRESS_BAD_MARKER_CNT   = 10'h00F;
    localparam logic [5:0] ADDRESS_SKEW_BLOCK       = 6'h01;

    localparam logic [23:0] IDENTITY = 24'h46584F;

    logic        write_ctrl;
    logic        write_rx_lane_enable;
    logic        write_marker_cfg;
    logic [1:0]  write_tx_map;
    logic [1:0]  write_rx_map;
    logic        write_sticky;
    logic        config_clock;
    logic [4:0]  sticky;
    logic [63:0] tx_map_wide;
    logic [63:0] rx_map_wide;
    logic [63:0] lane_id_wide;
    logic [143:0] skew_wide;

    // Decode writes
    assign write_ctrl           = write_enable & (access_address == ADDRESS_CTRL);
    assign write_rx_lane_enable = write_enable & (access_address == ADDRESS_RX_LANE_EN);
    assign write_marker_cfg     = write_enable & (access_address == ADDRESS_MARKER_CFG);
    assign write_tx_map[0]      = write_enable & (access_address == ADDRESS_TX_MAP_LO);
    assign write_tx_map[1]      = write_enable & (access_address == ADDRESS_TX_MAP_HI);
    assign write_rx_map[0]      = write_enable & (access_address == ADDRESS_RX_MAP_LO);
    assign write_rx_map[1]      = write_enable & (access_address == ADDRESS_RX_MAP_HI);
    assign write_sticky         = write_enable & (access_address == ADDRESS_STICKY);

    assign config_written = write_ctrl
                          | write_rx_lane_enable
                          | write_marker_cfg
                          | (|write_tx_map)
                          | (|write_rx_map);

    // Gate the configuration clock
    // The reset is ORed into the enable because the registers behind the gate
    // reset synchronously and would otherwise keep their power-up state.
    fxo_clock_gate u_config_gate (
        .clk         (clk),
        .enable      (config_written | rst),
        .test_enable (scan_en),
        .gated_clk   (config_clock)
    );

    // Configuration registers
    always_ff @(posedge config_clock) begin
        if (rst) begin
            rx_map_override <= 1'b0;
            rx_lane_enable  <= '1;
            marker_allow    <= 4'd3;
            for (int lane = 0; lane < LANES; lane++) begin
                tx_map[4*lane +: 4] <= 4'(lane);
                rx_map[4*lane +: 4] <= 4'(lane);
            end
        end else begin
            if (write_ctrl) begin
                rx_map_override <= write_data[0];
            end
            if (write_rx_lane_enable) begin
                rx_lane_enable <= write_data[LANES-1:0];
            end
            if (write_marker_cfg) begin
                marker_allow <= write_data[3:0];
            end
            for (int lane = 0; lane < LANES; lane++) begin
                if (write_tx_map[lane / 8]) begin
                    tx_map[4*lane +: 4] <= write_data[4*(lane % 8) +: 4];
                end
                if (write_rx_map[lane / 8]) begin
                    rx_map[4*lane +: 4] <= write_data[4*(lane % 8) +: 4];
                end
            end
        end
    end

    // Sticky status bits
    // A new event wins over a clear in the same cycle.
    always_ff @(posedge clk) begin
        if (rst) begin
            sticky <= 5'h0;
        end else if (write_sticky) begin
            sticky <= (sticky & ~write_data[4:0]) | sticky_set;
        end else begin
            sticky <= sticky | sticky_set;
        end
    end

    // Widen lane fields to 16 lanes
    always_comb begin
        tx_map_wide  = 64'h0;
        rx_map_wide  = 64'h0;
        lane_id_wide = 64'h0;
        skew_wide    = 144'h0;
        tx_map_wide[4*LANES-1:0]  = tx_map;
        rx_map_wide[4*LANES-1:0]  = rx_map;
        lane_id_wide[4*LANES-1:0] = lane_id;
        skew_wide[9*LANES-1:0]    = skew;
    end

    // Read multiplexer
    always_comb begin
        read_data = 32'h0;
        case (access_address)
            ADDRESS_ID:             read_data = {IDENTITY, 8'(CW_LANES)};
            ADDRESS_CTRL:           read_data[0] = rx_map_override;
            ADDRESS_RX_LANE_EN:     read_data[LANES-1:0] = rx_lane_enable;
            ADDRESS_MARKER_CFG:     read_data[3:0] = marker_allow;
            ADDRESS_TX_MAP_LO:      read_data = tx_map_wide[31:0];
            ADDRESS_TX_MAP_HI:      read_data = tx_map_wide[63:32];
            ADDRESS_RX_MAP_LO:      read_data = rx_map_wide[31:0];
            ADDRESS_RX_MAP_HI:      read_data = rx_map_wide[63:32];
            ADDRESS_STATUS:         read_data[2:0] = {aligned, config_pending, core_reset};
            ADDRESS_STICKY:         read_data[4:0] = sticky;
            ADDRESS_LOCK:           read_data[LANES-1:0] = lock;
            ADDRESS_LANE_ID_LO:     read_data = lane_id_wide[31:0];
            ADDRESS_LANE_ID_HI:     read_data = lane_id_wide[63:32];
            ADDRESS_UNDERRUN_COUNT: read_data[15:0] = underrun_count;
            ADDRESS_SKEW_ERR_COUNT: read_data[15:0] = skew_error_count;
            ADDRESS_BAD_MARKER_CNT: read_data[15:0] = bad_marker_count;
            default: begin
                if (access_address[9:4] == ADDRESS_SKEW_BLOCK) begin
                    read_data[8:0] = skew_wide[9*access_address[3:0] +: 9];
                end
            end
        endcase
    end

endmodule

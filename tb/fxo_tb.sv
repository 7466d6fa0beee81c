// FXO top-level testbench
module fxo_tb;
    timeunit 1ns;
    timeprecision 1ps;

    import fxo_model_pkg::*;
    import fxo_tb_pkg::*;

    localparam real FABRIC_PERIOD_NS = 2.0;

    // Register offsets
    localparam bit [11:0] ADDR_ID             = 12'h000;
    localparam bit [11:0] ADDR_CTRL           = 12'h004;
    localparam bit [11:0] ADDR_RX_LANE_EN     = 12'h008;
    localparam bit [11:0] ADDR_MARKER_CFG     = 12'h00C;
    localparam bit [11:0] ADDR_TX_MAP_LO      = 12'h010;
    localparam bit [11:0] ADDR_TX_MAP_HI      = 12'h014;
    localparam bit [11:0] ADDR_RX_MAP_LO      = 12'h018;
    localparam bit [11:0] ADDR_RX_MAP_HI      = 12'h01C;
    localparam bit [11:0] ADDR_STATUS         = 12'h020;
    localparam bit [11:0] ADDR_STICKY         = 12'h024;
    localparam bit [11:0] ADDR_LOCK           = 12'h028;
    localparam bit [11:0] ADDR_LANE_ID_LO     = 12'h02C;
    localparam bit [11:0] ADDR_LANE_ID_HI     = 12'h030;
    localparam bit [11:0] ADDR_UNDERRUN_COUNT = 12'h034;
    localparam bit [11:0] ADDR_SKEW_ERR_COUNT = 12'h038;
    localparam bit [11:0] ADDR_BAD_MARKER_CNT = 12'h03C;
    localparam bit [11:0] ADDR_SKEW           = 12'h040;

    localparam bit [31:0] STATUS_CORE_RESET  = 32'h1;
    localparam bit [31:0] STATUS_CFG_PENDING = 32'h2;
    localparam bit [31:0] STATUS_ALIGNED     = 32'h4;

    localparam bit [4:0] STICKY_UNDERRUN   = 5'h01;
    localparam bit [4:0] STICKY_SOF_ERROR  = 5'h02;
    localparam bit [4:0] STICKY_SKEW_ERROR = 5'h04;
    localparam bit [4:0] STICKY_LOCK_LOST  = 5'h08;
    localparam bit [4:0] STICKY_ALIGN_LOST = 5'h10;

    // Register fields of the streams, slots and positions that this size has
    localparam bit [31:0] LANE_BITS     = 32'((64'd1 << LANES) - 1);
    localparam bit [31:0] MAP_HIGH_BITS = (LANES > 8) ? 32'((64'd1 << (4 * (LANES - 8))) - 1) : 32'h0;

    // Clocks and resets
    real        core_period_ns;
    logic       clk_core = 1'b0;
    logic       clk_fabric = 1'b0;
    logic       rst_core_n;
    logic       rst_fabric_n;

    // Ports of the design
    logic [BUS_BITS-1:0]  otu_data;
    logic                 otu_valid;
    logic                 otu_sof;
    logic                 otu_ready;
    logic [BUS_BITS-1:0]  serdes_tx_data;
    logic [BUS_BITS-1:0]  serdes_rx_data;
    logic [BUS_BITS-1:0]  dec_data;
    logic [CW_LANES-1:0]  dec_valid;
    logic [CW_LANES-1:0]  dec_cw_start;
    logic                 ahb_hsel;
    logic [11:0]          ahb_haddr;
    logic [1:0]           ahb_htrans;
    logic                 ahb_hwrite;
    logic [2:0]           ahb_hsize;
    logic [31:0]          ahb_hwdata;
    logic                 ahb_hready;
    logic                 ahb_hreadyout;
    logic [31:0]          ahb_hrdata;
    logic                 ahb_hresp;
    logic                 scan_en;
    logic [15:0]          scan_in;
    logic [15:0]          scan_out;

`ifdef FXO_200G
    fxo_200g dut (
`else
    fxo dut (
`endif
        .clk_core       (clk_core),
        .clk_fabric     (clk_fabric),
        .rst_core_n     (rst_core_n),
        .rst_fabric_n   (rst_fabric_n),
        .otu_data       (otu_data),
        .otu_valid      (otu_valid),
        .otu_sof        (otu_sof),
        .otu_ready      (otu_ready),
        .serdes_tx_data (serdes_tx_data),
        .serdes_rx_data (serdes_rx_data),
        .dec_data       (dec_data),
        .dec_valid      (dec_valid),
        .dec_cw_start   (dec_cw_start),
        .ahb_hsel       (ahb_hsel),
        .ahb_haddr      (ahb_haddr),
        .ahb_htrans     (ahb_htrans),
        .ahb_hwrite     (ahb_hwrite),
        .ahb_hsize      (ahb_hsize),
        .ahb_hwdata     (ahb_hwdata),
        .ahb_hready     (ahb_hready),
        .ahb_hreadyout  (ahb_hreadyout),
        .ahb_hrdata     (ahb_hrdata),
        .ahb_hresp      (ahb_hresp),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Bench objects
    fxo_scoreboard  board;
    fxo_tx_checker  tx;
    fxo_lock_model  lock;
    fxo_channel     channel;
    fxo_rx_checker  rx;
    fxo_random      random;

    string          test_name;
    int             seed;
    bit             bench_ready = 1'b0;
    bit             run_done;
    event           core_tick;
    event           fabric_tick;

    longint         core_cycle;
    longint         fabric_cycle;

    // Generate clocks
    initial begin
        if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
            core_period_ns = 0.69;
        end
        forever begin
            #(core_period_ns / 2.0);
            clk_core = ~clk_core;
        end
    end

    initial begin
        forever begin
            #(FABRIC_PERIOD_NS / 2.0);
            clk_fabric = ~clk_fabric;
        end
    end

    // Core reset pin, with its edges as core cycles
    bit             core_pin_request;
    longint         core_assert_cycle;
    longint         core_release_cycle;

    // Fabric reset pin
    bit             fabric_pin_request;
    longint         fabric_assert_cycle;
    longint         fabric_release_cycle;
    longint         hreadyout_rise_cycle;

    // Framer source
    bus_t           framer_word;
    bit             framer_word_sof;
    longint         framer_count;
    int             framer_sof_phase;
    bit             framer_sof_enable;
    longint         framer_extra_sof [$];
    longint         framer_missing_sof [$];
    int             framer_stall;
    longint         framer_accepted_total;
    longint         first_ready_cycle;

    // Framer ready against the words that the FIFO can hold
    longint         fifo_accepted;
    longint         ready_sample_cycle [$];
    bit             ready_sample_value [$];
    longint         ready_sample_accepted [$];
    longint         ready_bound_checks;
    bit             ready_previous;
    longint         ready_falls;

    // Words that the block holds, from the FIFO's register-file enables
    bit             fifo_accept_next;
    bit             fifo_read_next;
    bit             fifo_count_active;
    longint         fifo_count;
    longint         fifo_count_peak;
    longint         fifo_count_checks;
    longint         fifo_cycles_at_limit;
    longint         fifo_falls_checked;
    bit             fifo_ready_before;
    bit             fifo_threshold_expected;

    // Sticky expectation, collected from model events
    bit [4:0]       sticky_expect;
    bit [4:0]       sticky_dont_care;
    int             sof_events_seen;
    int             fill_words_seen;
    int             fill_words_since_core_reset;

    // Register model of the fabric side
    bit [31:0]      reg_ctrl;
    bit [31:0]      reg_rx_lane_en;
    bit [31:0]      reg_marker_cfg;
    bit [31:0]      reg_tx_map_lo;
    bit [31:0]      reg_tx_map_hi;
    bit [31:0]      reg_rx_map_lo;
    bit [31:0]      reg_rx_map_hi;

    // AHB master
    typedef struct {
        bit         to_dut;
        bit         write;
        bit [11:0]  addr;
        bit [31:0]  wdata;
        bit [2:0]   size;
        int         other_waits;
        bit         wait_for_hreadyout;
        int         id;
    } transfer_t;

    transfer_t      ahb_queue [$];
    bit             address_valid;
    transfer_t      address_phase;
    bit             data_valid;
    transfer_t      data_phase;
    int             other_waits_left;
    bit             owner_dut;
    bit             other_hready;
    bit             sampled_hready;
    logic [31:0]    sampled_hrdata;
    int             ahb_next_id;
    bit [31:0]      ahb_result [int];
    longint         ahb_done_cycle [int];
    longint         ahb_accept_cycle [int];

    // Drive the shared bus ready from the slave that owns the data phase
    assign ahb_hready = owner_dut ? ahb_hreadyout : other_hready;

    // Scan stays off
    initial begin
        scan_en = 1'b0;
        scan_in = '0;
    end

    // Register model

    // Register words of a lane map
    function automatic bit [31:0] map_low(map_t map);
        return 32'(64'(map));
    endfunction

    function automatic bit [31:0] map_high(map_t map);
        return 32'(64'(map) >> 32);
    endfunction

    function automatic void reset_register_model();
        reg_ctrl       = 32'h0;
        reg_rx_lane_en = LANE_BITS;
        reg_marker_cfg = 32'h3;
        reg_tx_map_lo  = map_low(DEFAULT_MAP);
        reg_tx_map_hi  = map_high(DEFAULT_MAP);
        reg_rx_map_lo  = map_low(DEFAULT_MAP);
        reg_rx_map_hi  = map_high(DEFAULT_MAP);
    endfunction

    function automatic config_t register_config();
        config_t value;
        value.rx_map_override = reg_ctrl[0];
        value.rx_lane_enable  = reg_rx_lane_en[LANES-1:0];
        value.marker_allow    = reg_marker_cfg[3:0];
        value.tx_map          = map_t'({reg_tx_map_hi, reg_tx_map_lo});
        value.rx_map          = map_t'({reg_rx_map_hi, reg_rx_map_lo});
        value.cycle           = core_cycle;
        return value;
    endfunction

    function automatic bit is_config_addr(bit [11:0] addr);
        return addr[11:2] >= ADDR_CTRL[11:2] && addr[11:2] <= ADDR_RX_MAP_HI[11:2];
    endfunction

    // A write completes on the bus
    function automatic void register_write(bit [11:0] addr, bit [31:0] data);
        case ({addr[11:2], 2'b00})
            ADDR_CTRL:       reg_ctrl       = data & 32'h1;
            ADDR_RX_LANE_EN: reg_rx_lane_en = data & LANE_BITS;
            ADDR_MARKER_CFG: reg_marker_cfg = data & 32'hF;
            ADDR_TX_MAP_LO:  reg_tx_map_lo  = data;
            ADDR_TX_MAP_HI:  reg_tx_map_hi  = data & MAP_HIGH_BITS;
            ADDR_RX_MAP_LO:  reg_rx_map_lo  = data;
            ADDR_RX_MAP_HI:  reg_rx_map_hi  = data & MAP_HIGH_BITS;
            ADDR_STICKY:     sticky_expect  = sticky_expect & ~data[4:0];
            default: ;
        endcase
        if (is_config_addr(addr)) begin
            board.add_config(register_config());
        end
    endfunction

    // Fields that a read must return, and their mask.
    // Below 16 streams the fields of missing streams read as zero.
    function automatic bit register_expected(bit [11:0] addr, output bit [31:0] value, output bit [31:0] mask);
        bit missing_fields;
        missing_fields = LANES < MARKER_LANES;
        mask = 32'hFFFF_FFFF;
        value = 32'h0;
        case ({addr[11:2], 2'b00})
            ADDR_ID:         value = ID_VALUE;
            ADDR_CTRL:       begin value = reg_ctrl;       mask = 32'h1;    end
            ADDR_RX_LANE_EN: begin value = reg_rx_lane_en; mask = missing_fields ? 32'hFFFF_FFFF : 32'hFFFF; end
            ADDR_MARKER_CFG: begin value = reg_marker_cfg; mask = 32'hF;    end
            ADDR_TX_MAP_LO:  value = reg_tx_map_lo;
            ADDR_TX_MAP_HI:  value = reg_tx_map_hi;
            ADDR_RX_MAP_LO:  value = reg_rx_map_lo;
            ADDR_RX_MAP_HI:  value = reg_rx_map_hi;
            ADDR_LOCK:       begin mask = ~LANE_BITS;     if (!missing_fields) return 1'b0; end
            ADDR_LANE_ID_HI: begin mask = ~MAP_HIGH_BITS; if (MAP_HIGH_BITS == '1) return 1'b0; end
            default: begin
                if (!(addr[11:2] > 10'h1F || (missing_fields && addr[11:2] >= ADDR_SKEW[11:2] + 10'(LANES)))) begin
                    return 1'b0;
                end
            end
        endcase
        return 1'b1;
    endfunction

    // Core clock: sample at the falling edge, drive for the next rising edge

    always @(negedge clk_core) begin
        if (bench_ready) begin
            core_step();
        end
        -> core_tick;
    end

    task automatic core_step();
        bus_t tx_line;
        bus_t rx_line;
        bit ready;
        bit offer;

        core_cycle++;
        board.cycle = core_cycle;

        // Apply reset pin requests
        if (core_pin_request != rst_core_n) begin
            rst_core_n = core_pin_request;
            if (!core_pin_request) begin
                core_assert_cycle = core_cycle;
                tx.reset_asserted(core_cycle);
                rx.core_reset_asserted(core_cycle);
                lock.reset_until = 64'h7FFF_FFFF_FFFF_FFFF;
                lock.reset_core(core_cycle);
                clear_ready_samples();
                $display("core reset asserted at cycle %0d", core_cycle);
            end else begin
                core_release_cycle = core_cycle;
                tx.reset_released(core_cycle);
                board.core_reset_released(core_cycle);
                rx.core_reset_released(core_cycle);
                lock.reset_core(core_cycle);
                lock.reset_until = core_cycle + RESET_ENTER;
                apply_lock_config();
                framer_count = 0;
                fill_words_since_core_reset = 0;
                first_ready_cycle = -1;
                fifo_accepted = 0;
                ready_previous = 1'b0;
                $display("core reset released at cycle %0d", core_cycle);
            end
        end

        // Core outputs are zero in reset and known out of it
        if (in_core_reset_window()) begin
            if (serdes_tx_data !== '0 || dec_valid !== '0 || dec_cw_start !== '0 || dec_data !== '0) begin
                board.fail($sformatf("core outputs not zero %0d cycles after rst_core_n fell:%0s%0s%0s%0s",
                                     core_cycle - core_assert_cycle, serdes_tx_data !== '0 ? " serdes_tx_data" : "",
                                     dec_valid !== '0 ? " dec_valid" : "", dec_cw_start !== '0 ? " dec_cw_start" : "",
                                     dec_data !== '0 ? " dec_data" : ""), "ports");
            end
        end else if (rst_core_n && core_cycle > core_release_cycle + RESET_ENTER) begin
            if ($isunknown(serdes_tx_data) || $isunknown(otu_ready)) begin
                board.fail("serdes_tx_data or otu_ready is unknown", "ports");
            end
        end
        tx_line = serdes_tx_data;
        if (tx.observe(core_cycle, tx_line)) begin
            channel.input_cycle(tx);
        end

        // Receive line through the channel
        rx_line = channel.output_cycle(core_cycle);
        serdes_rx_data = rx_line;

        // Decoder streams
        rx.observe(core_cycle, dec_data, dec_valid, dec_cw_start);

        // Framer ready is a register output, valid for the coming edge
        ready = (otu_ready === 1'b1);
        if (in_core_reset_window()) begin
            if (otu_ready !== 1'b0) begin
                board.fail("otu_ready is not 0 during core reset", "ports");
            end
        end
        if (ready && first_ready_cycle < 0 && rst_core_n) begin
            first_ready_cycle = core_cycle;
            $display("framer: otu_ready rises %0d cycles after core reset release", core_cycle - core_release_cycle);
            if (core_cycle - core_release_cycle > RESET_ENTER + 4) begin
                board.fail("otu_ready rises late after core reset", "ports");
            end
        end

        // Keep ready for the FIFO check once it has risen after reset
        if (first_ready_cycle >= 0 && rst_core_n && !in_core_reset_window()) begin
            ready_sample_cycle.push_back(core_cycle);
            ready_sample_value.push_back(ready);
            ready_sample_accepted.push_back(fifo_accepted);
        end
        check_ready_samples();

        // Count the falls of otu_ready out of reset
        if (first_ready_cycle >= 0 && rst_core_n && !in_core_reset_window()) begin
            if (ready_previous && !ready) begin
                ready_falls++;
            end
            ready_previous = ready;
        end

`ifdef FXO_TB_FIFO_MONITOR
        check_fifo_count(ready);
`endif

        // Offer the next framer word; junk while ready is low
        offer = framer_stall == 0;
        if (framer_stall > 0) begin
            framer_stall--;
        end
        if (ready) begin
            otu_valid = offer;
            otu_data = offer ? framer_word : random.bus();
            otu_sof = offer ? framer_word_sof : random.next() % 2;
            if (offer) begin
                tx.word_accepted(framer_word, framer_word_sof, core_cycle);
                fifo_accepted++;
                framer_count++;
                framer_accepted_total++;
                next_framer_word();
            end
        end else begin
            otu_valid = random.next() % 4 != 0;
            otu_data = random.bus();
            otu_sof = random.next() % 2;
        end
        fifo_accept_next = ready && offer;
    endtask

    // The FIFO holds at most the words taken since reset less those already on the
    // line, because a word is read before its first symbol goes out. Where that
    // bound leaves four entries free, otu_ready must be 1.
    function automatic void check_ready_samples();
        longint on_line;
        longint bound;
        while (ready_sample_cycle.size() > 0 && tx.words_on_line(ready_sample_cycle[0], on_line)) begin
            bound = ready_sample_accepted[0] - on_line;
            if (bound <= FIFO_WORDS - 4) begin
                ready_bound_checks++;
                if (!ready_sample_value[0]) begin
                    board.fail($sformatf("otu_ready is 0 at cycle %0d, but the FIFO holds at most %0d words",
                                         ready_sample_cycle[0], bound), "ports");
                end
            end
            void'(ready_sample_cycle.pop_front());
            void'(ready_sample_value.pop_front());
            void'(ready_sample_accepted.pop_front());
        end
    endfunction

    function automatic void clear_ready_samples();
        ready_sample_cycle.delete();
        ready_sample_value.delete();
        ready_sample_accepted.delete();
    endfunction

`ifdef FXO_TB_FIFO_MONITOR
    // Register-file enables of the ingress FIFO. A netlist has none of these
    // names, so only RTL builds define FXO_TB_FIFO_MONITOR.
    localparam int FIFO_MACROS = (BUS_BITS + 63) / 64;

    logic [FIFO_MACROS-1:0] fifo_write_enables;
    logic [FIFO_MACROS-1:0] fifo_read_enables;

    for (genvar m = 0; m < FIFO_MACROS; m++) begin : g_fifo_probe
        assign fifo_write_enables[m] = dut.u_tx.u_fifo.g_macro[m].u_regfile.write_enable;
        assign fifo_read_enables[m] = dut.u_tx.u_fifo.g_macro[m].u_regfile.read_enable;
    end

    // Hold otu_ready to the words accepted since the core reset less the words
    // read from the FIFO. The enables sampled now act at the coming edge.
    function automatic void check_fifo_count(bit ready);
        bit write_now;
        bit read_now;

        // Apply the edge that has just passed
        if (fifo_count_active) begin
            fifo_count += longint'(fifo_accept_next) - longint'(fifo_read_next);
        end
        fifo_read_next = 1'b0;

        // Stop while the core is in reset, start again at the first otu_ready after it
        if (in_core_reset_window()) begin
            fifo_count_active = 1'b0;
            return;
        end
        if (!fifo_count_active) begin
            if (rst_core_n && first_ready_cycle == core_cycle) begin
                fifo_count_active = 1'b1;
                fifo_count = 0;
                fifo_ready_before = 1'b0;
            end else begin
                if (rst_core_n && (fifo_write_enables !== '0 || fifo_read_enables !== '0)) begin
                    board.fail($sformatf("FIFO enables write %b, read %b before otu_ready first rises after the core reset",
                                         fifo_write_enables, fifo_read_enables), "fifo");
                end
                return;
            end
        end

        // Every macro takes the same enables
        if ($isunknown({fifo_write_enables, fifo_read_enables})
            || (fifo_write_enables != '0 && fifo_write_enables != '1)
            || (fifo_read_enables != '0 && fifo_read_enables != '1)) begin
            board.fail($sformatf("FIFO macro enables disagree at cycle %0d: write %b, read %b", core_cycle,
                                 fifo_write_enables, fifo_read_enables), "fifo");
        end
        write_now = fifo_write_enables[0] === 1'b1;
        read_now = fifo_read_enables[0] === 1'b1;

        // An accepted word is written at the next edge, and nothing else is
        if (write_now != fifo_accept_next) begin
            board.fail($sformatf("FIFO write enable is %0d at cycle %0d, but %0s word was accepted at the edge before",
                                 write_now, core_cycle, fifo_accept_next ? "a" : "no"), "fifo");
        end

        // A read takes a stored word, and the word in the input register is not stored yet
        if (read_now && fifo_count - longint'(write_now) < 1) begin
            board.fail($sformatf("FIFO read at cycle %0d with %0d words held, %0d of them in the input register",
                                 core_cycle, fifo_count, write_now), "fifo");
        end

        // otu_ready is 1 exactly when the count is at most 60, so the count stops at 61
        fifo_count_checks++;
        if (fifo_count > fifo_count_peak) begin
            fifo_count_peak = fifo_count;
        end
        if (fifo_count == READY_LIMIT + 1) begin
            fifo_cycles_at_limit++;
        end
        if (fifo_count > READY_LIMIT + 1 || fifo_count < 0) begin
            board.fail($sformatf("the block holds %0d words at cycle %0d", fifo_count, core_cycle), "fifo");
        end
        if (ready != (fifo_count <= READY_LIMIT)) begin
            board.fail($sformatf("otu_ready is %0d at cycle %0d with %0d words held", ready, core_cycle, fifo_count),
                       "fifo");
        end
        if (fifo_ready_before && !ready) begin
            fifo_falls_checked++;
        end
        fifo_ready_before = ready;
        fifo_read_next = read_now;
    endfunction
`endif

    function automatic bit in_core_reset_window();
        if (!rst_core_n) begin
            return core_cycle >= core_assert_cycle + RESET_ENTER;
        end
        return core_cycle <= core_release_cycle + RESET_LEAVE;
    endfunction

    // The word offered next, with its SOF mark
    function automatic void next_framer_word();
        bit sof;
        framer_word = random.bus();
        sof = framer_sof_enable && (framer_count % SOF_SPACING) == framer_sof_phase;
        foreach (framer_extra_sof[k]) begin
            if (framer_extra_sof[k] == framer_count) begin
                sof = 1'b1;
            end
        end
        foreach (framer_missing_sof[k]) begin
            if (framer_missing_sof[k] == framer_count) begin
                sof = 1'b0;
            end
        end
        framer_word_sof = sof;
    endfunction

    // Bring the lock model to the configuration that the core holds
    function automatic void apply_lock_config();
        for (int s = 0; s < LANES; s++) begin
            lock.set_enable(s, reg_rx_lane_en[s], core_cycle);
        end
        lock.allow = int'(reg_marker_cfg[3:0]);
    endfunction

    // Fabric clock: AHB-Lite master and bus monitor

    always @(negedge clk_fabric) begin
        if (bench_ready) begin
            fabric_step();
        end
        -> fabric_tick;
    end

    task automatic fabric_step();
        fabric_cycle++;

        // Apply reset pin requests
        if (fabric_pin_request != rst_fabric_n) begin
            rst_fabric_n = fabric_pin_request;
            if (!fabric_pin_request) begin
                fabric_assert_cycle = fabric_cycle;
                reset_register_model();
                sticky_expect = '0;
                $display("fabric reset asserted at fabric cycle %0d", fabric_cycle);
            end else begin
                fabric_release_cycle = fabric_cycle;
                board.add_config(register_config());
                $display("fabric reset released at fabric cycle %0d", fabric_cycle);
            end
        end

        // Finish the edge that has just passed
        if (sampled_hready) begin
            if (data_valid) begin
                complete_transfer(data_phase, sampled_hrdata);
            end
            if (address_valid) begin
                data_phase = address_phase;
                data_valid = 1'b1;
                owner_dut = address_phase.to_dut;
                other_waits_left = address_phase.other_waits;
                address_valid = 1'b0;
                ahb_accept_cycle[data_phase.id] = fabric_cycle;
            end else begin
                data_valid = 1'b0;
                owner_dut = 1'b0;
            end
        end else if (data_valid && !data_phase.to_dut && other_waits_left > 0) begin
            other_waits_left--;
        end

        // Present the next address phase
        if (!address_valid && ahb_queue.size() > 0) begin
            if (!ahb_queue[0].wait_for_hreadyout || ahb_hreadyout === 1'b1) begin
                address_phase = ahb_queue.pop_front();
                address_valid = 1'b1;
            end
        end
        if (address_valid) begin
            ahb_hsel   = address_phase.to_dut;
            ahb_haddr  = address_phase.addr;
            ahb_htrans = 2'b10;
            ahb_hwrite = address_phase.write;
            ahb_hsize  = address_phase.size;
        end else begin
            ahb_hsel   = 1'b0;
            ahb_haddr  = 12'(random.next());
            ahb_htrans = 2'b00;
            ahb_hwrite = random.next() % 2;
            ahb_hsize  = 3'd2;
        end
        ahb_hwdata = (data_valid && data_phase.write) ? data_phase.wdata : 32'(random.next());
        other_hready = !(data_valid && !data_phase.to_dut) || other_waits_left == 0;

        // Sample what the coming edge will see
        sampled_hready = owner_dut ? (ahb_hreadyout === 1'b1) : other_hready;
        sampled_hrdata = ahb_hrdata;
        monitor_bus();
    endtask

    task automatic monitor_bus();
        bit in_reset;
        bit out_of_reset;
        if (rst_fabric_n && ahb_hreadyout === 1'b1 && hreadyout_rise_cycle < fabric_release_cycle) begin
            hreadyout_rise_cycle = fabric_cycle;
        end
        in_reset = !rst_fabric_n ? fabric_cycle >= fabric_assert_cycle + RESET_ENTER
                                 : fabric_cycle <= fabric_release_cycle + RESET_LEAVE;
        out_of_reset = rst_fabric_n && fabric_cycle >= fabric_release_cycle + RESET_ENTER + 1;
        if (in_reset) begin
            if (ahb_hreadyout !== 1'b0) begin
                board.fail("ahb_hreadyout is not 0 during fabric reset", "bus");
            end
            if (ahb_hrdata !== 32'h0) begin
                board.fail("ahb_hrdata is not zero during fabric reset", "bus");
            end
        end
        if (out_of_reset) begin
            if (ahb_hreadyout !== 1'b1) begin
                board.fail("ahb_hreadyout is not 1 out of reset", "bus");
            end
            if (ahb_hresp !== 1'b0) begin
                board.fail("ahb_hresp is not 0", "bus");
            end
            if (!(data_valid && data_phase.to_dut && !data_phase.write) && ahb_hrdata !== 32'h0) begin
                board.fail($sformatf("ahb_hrdata is %h outside a read data phase", ahb_hrdata), "bus");
            end
        end
    endtask

    function automatic void complete_transfer(transfer_t transfer, logic [31:0] rdata);
        if (transfer.to_dut) begin
            if (transfer.write) begin
                register_write(transfer.addr, transfer.wdata);
            end else begin
                if ($isunknown(rdata)) begin
                    board.fail($sformatf("read of %h returns unknown bits", transfer.addr), "bus");
                end
                ahb_result[transfer.id] = rdata;
            end
        end
        ahb_done_cycle[transfer.id] = fabric_cycle;
    endfunction

    // Bus tasks for the runs

    function automatic int ahb_push(bit to_dut, bit write, bit [11:0] addr, bit [31:0] wdata,
                                    int other_waits = 0, bit wait_for_hreadyout = 1'b0, bit [2:0] size = 3'd2);
        transfer_t transfer;
        transfer.to_dut = to_dut;
        transfer.write = write;
        transfer.addr = addr;
        transfer.wdata = wdata;
        transfer.size = size;
        transfer.other_waits = other_waits;
        transfer.wait_for_hreadyout = wait_for_hreadyout;
        transfer.id = ahb_next_id;
        ahb_next_id++;
        ahb_queue.push_back(transfer);
        return transfer.id;
    endfunction

    task automatic ahb_wait(int id);
        int waited;
        waited = 0;
        while (!ahb_done_cycle.exists(id)) begin
            @(fabric_tick);
            waited++;
            if (waited > 2000) begin
                board.fail($sformatf("AHB transfer %0d never completes", id), "bus");
                return;
            end
        end
    endtask

    task automatic ahb_write(bit [11:0] addr, bit [31:0] data);
        int id;
        id = ahb_push(1'b1, 1'b1, addr, data);
        ahb_wait(id);
    endtask

    task automatic ahb_read(bit [11:0] addr, output bit [31:0] data);
        int id;
        id = ahb_push(1'b1, 1'b0, addr, 32'h0);
        ahb_wait(id);
        data = ahb_result.exists(id) ? ahb_result[id] : 32'hDEAD_BEEF;
    endtask

    // Read a register and compare it with the register model
    task automatic read_check(bit [11:0] addr, string where);
        bit [31:0] value;
        bit [31:0] expected;
        bit [31:0] mask;
        ahb_read(addr, value);
        if (register_expected(addr, expected, mask)) begin
            if ((value & mask) != (expected & mask)) begin
                board.fail($sformatf("%s: register %h reads %h, expected %h", where, addr, value, expected & mask), "registers");
            end
        end
    endtask

    task automatic wait_core(longint cycles);
        repeat (cycles) @(core_tick);
    endtask

    task automatic wait_fabric(int cycles);
        repeat (cycles) @(fabric_tick);
    endtask

    // Wait for a phase of the line with no marker reaching the receive lanes nearby
    function automatic bit line_quiet(int early, int late);
        longint start;
        if (!board.interval_valid(tx.interval_global) || tx.state != fxo_tx_checker::TX_RUN) begin
            return 1'b1;
        end
        start = board.interval_start[int'(tx.interval_global % INTERVAL_DEPTH)];
        for (int k = -1; k <= 2; k++) begin
            if (channel.marker_near(core_cycle, start + k * INTERVAL_CYCLES, early, late)) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    task automatic wait_quiet(int early, int late);
        int waited;
        waited = 0;
        while (!line_quiet(early, late)) begin
            @(core_tick);
            waited++;
        end
    endtask

    // Write a configuration register and wait until the core has applied it
    task automatic config_write(bit [11:0] addr, bit [31:0] data, bit quiet = 1'b1);
        bit [31:0] status;
        int polls;
        if (quiet) begin
            wait_quiet(20, 260);
        end
        ahb_write(addr, data);
        polls = 0;
        do begin
            ahb_read(ADDR_STATUS, status);
            polls++;
        end while ((status & STATUS_CFG_PENDING) != 0 && polls < 40);
        if ((status & STATUS_CFG_PENDING) != 0) begin
            board.fail($sformatf("CFG_PENDING stays 1 after a write of %h", addr), "registers");
        end
        apply_lock_config();
    endtask

    // Fold model events into the sticky expectation
    function automatic void collect_events();
        if (lock.lock_lost_event) sticky_expect |= STICKY_LOCK_LOST;
        if (lock.skew_error_event) sticky_expect |= STICKY_SKEW_ERROR;
        if (lock.align_lost_event) sticky_expect |= STICKY_ALIGN_LOST;
        lock.clear_events();
        if (tx.model.sof_error_events != sof_events_seen) begin
            sticky_expect |= STICKY_SOF_ERROR;
            sof_events_seen = tx.model.sof_error_events;
        end
        if (tx.fill_words != fill_words_seen) begin
            sticky_expect |= STICKY_UNDERRUN;
            fill_words_since_core_reset += tx.fill_words - fill_words_seen;
            fill_words_seen = tx.fill_words;
        end
    endfunction

    // Read every status register at a quiet phase and compare with the model
    task automatic check_status(string where, bit expect_pending = 1'b0);
        bit [31:0] value;
        bit [31:0] expected;
        bit [LANES-1:0] locked;
        while (core_cycle <= board.latest_config().cycle + board.config_latency) begin
            @(core_tick);
        end
        wait_quiet(160, 120);
        collect_events();
        locked = lock.lock_mask();
        $display("%s: status check (model: lock %h, aligned %0d, bad markers %0d, skew errors %0d, fill words %0d, sticky %b)",
                 where, locked, lock.aligned, lock.bad_marker_count, lock.skew_error_count,
                 fill_words_since_core_reset, sticky_expect);

        ahb_read(ADDR_STATUS, value);
        expected = (lock.aligned ? STATUS_ALIGNED : 32'h0) | (expect_pending ? STATUS_CFG_PENDING : 32'h0);
        if ((value & 32'h7) != expected) begin
            board.fail($sformatf("%s: STATUS reads %h, expected %h", where, value & 32'h7, expected), "status");
        end
        ahb_read(ADDR_LOCK, value);
        if (value[LANES-1:0] != locked || (LANES < MARKER_LANES && (value & ~LANE_BITS) != 32'h0)) begin
            board.fail($sformatf("%s: LOCK reads %h, expected %h", where, value, locked), "status");
        end
        for (int half = 0; half < 2; half++) begin
            ahb_read(half == 0 ? ADDR_LANE_ID_LO : ADDR_LANE_ID_HI, value);
            for (int k = 0; k < 8; k++) begin
                int s;
                s = 8 * half + k;
                if (s >= LANES) begin
                    if (value[4*k +: 4] != 4'd0) begin
                        board.fail($sformatf("%s: LANE_ID of missing stream %0d reads %0d", where, s,
                                             value[4*k +: 4]), "status");
                    end
                end else if (locked[s] && value[4*k +: 4] != 4'(lock.lane_id[s])) begin
                    board.fail($sformatf("%s: LANE_ID of stream %0d reads %0d, expected %0d", where, s,
                                         value[4*k +: 4], lock.lane_id[s]), "status");
                end
            end
        end
        ahb_read(ADDR_STICKY, value);
        if ((value[4:0] & ~sticky_dont_care) != (sticky_expect & ~sticky_dont_care)) begin
            board.fail($sformatf("%s: STICKY reads %b, expected %b (bits %b not checked)", where, value[4:0],
                                 sticky_expect, sticky_dont_care), "status");
        end
        ahb_read(ADDR_UNDERRUN_COUNT, value);
        if (value != 32'(fill_words_since_core_reset)) begin
            board.fail($sformatf("%s: UNDERRUN_COUNT reads %0d, expected %0d", where, value, fill_words_since_core_reset), "status");
        end
        ahb_read(ADDR_SKEW_ERR_COUNT, value);
        if (value != 32'(lock.skew_error_count)) begin
            board.fail($sformatf("%s: SKEW_ERR_COUNT reads %0d, expected %0d", where, value, lock.skew_error_count), "status");
        end
        ahb_read(ADDR_BAD_MARKER_CNT, value);
        if (value != 32'(lock.bad_marker_count)) begin
            board.fail($sformatf("%s: BAD_MARKER_CNT reads %0d, expected %0d", where, value, lock.bad_marker_count), "status");
        end
        if (lock.aligned) begin
            for (int s = 0; s < LANES; s++) begin
                int difference;
                ahb_read(ADDR_SKEW + 12'(4 * s), value);
                difference = int'(value[8:0]) - lock.skew[s];
                if (difference != 0 && !(lock.skew_offsets_mixed && (difference == 1 || difference == -1))) begin
                    board.fail($sformatf("%s: SKEW[%0d] reads %0d, expected %0d", where, s, value[8:0], lock.skew[s]), "status");
                end
            end
            for (int s = LANES; s < MARKER_LANES; s++) begin
                ahb_read(ADDR_SKEW + 12'(4 * s), value);
                if (value != 32'h0) begin
                    board.fail($sformatf("%s: SKEW[%0d] of a missing stream reads %h", where, s, value), "status");
                end
            end
        end
    endtask

    // Clear sticky bits that the run has checked
    task automatic clear_sticky(bit [4:0] bits);
        ahb_write(ADDR_STICKY, {27'd0, bits});
    endtask

    // Reset sequences

    // Hold the core reset pin and release it at a quiet phase of the receive lanes
    task automatic core_reset(int hold_cycles);
        @(core_tick);
        core_pin_request = 1'b0;
        wait_core(hold_cycles);
        wait_quiet(12, 200);
        core_pin_request = 1'b1;
        @(core_tick);
    endtask

    task automatic fabric_reset(int hold_cycles);
        @(fabric_tick);
        fabric_pin_request = 1'b0;
        wait_fabric(hold_cycles);
        fabric_pin_request = 1'b1;
        @(fabric_tick);
        @(fabric_tick);
    endtask

    // Wait for the receive side to align and deliver a whole interval
    task automatic wait_aligned(longint limit, string where);
        longint waited;
        waited = 0;
        while (!(rx.state == fxo_rx_checker::RX_RUN && rx.valid_count > 100) && waited < limit) begin
            @(core_tick);
            waited++;
        end
        if (rx.state != fxo_rx_checker::RX_RUN) begin
            board.fail($sformatf("%s: no alignment within %0d cycles", where, limit), "rx");
        end else begin
            $display("%s: decoder streams running at cycle %0d", where, core_cycle);
        end
    endtask

    // Channel set-ups

    // Lane swaps, skews and offsets that differ on every stream
    task automatic channel_mixed();
        for (int s = 0; s < LANES; s++) begin
            channel.source_position[s] = (5 * s + 3) % LANES;
            channel.set_delay(s, 8 * s + (37 * s) % 160, (7 * s + 3) % 20);
        end
    endtask

    task automatic channel_straight();
        for (int s = 0; s < LANES; s++) begin
            channel.source_position[s] = s;
            channel.set_delay(s, 0, 0);
        end
    endtask

    // Start and end of a run

    task automatic start_run();
        $display("run %s: reset both domains", test_name);
        wait_fabric(6);
        fabric_pin_request = 1'b1;
        wait_core(30);
        core_pin_request = 1'b1;
        wait_fabric(4);
        read_check(ADDR_ID, "after reset");
    endtask

    task automatic finish_run();
        collect_events();
        tx.close_fill_check("at the end of the run");
        $display("run %s: otu_ready checked against the FIFO bound in %0d cycles", test_name, ready_bound_checks);
        if (ready_bound_checks == 0 && framer_accepted_total > 0) begin
            board.fail("the FIFO bound never applied, so otu_ready went unchecked", "bench");
        end
`ifdef FXO_TB_FIFO_MONITOR
        $display("run %s: otu_ready held to the FIFO count in %0d cycles, count at most %0d, at %0d in %0d cycles, otu_ready fell %0d times",
                 test_name, fifo_count_checks, fifo_count_peak, READY_LIMIT + 1, fifo_cycles_at_limit, fifo_falls_checked);
        if (fifo_count_checks == 0 && framer_accepted_total > 0) begin
            board.fail("the FIFO count was never checked", "bench");
        end
        if (fifo_threshold_expected && (fifo_count_peak < READY_LIMIT + 1 || fifo_falls_checked == 0)) begin
            board.fail($sformatf("the FIFO count peaked at %0d and otu_ready fell %0d times, so the threshold went unchecked",
                                 fifo_count_peak, fifo_falls_checked), "bench");
        end
`else
        $display("run %s: FIFO count monitor not built, so otu_ready is held to the port bound alone", test_name);
`endif
        if (lock.ambiguous > 0) begin
            board.fail($sformatf("the stimulus let %0d receive events fall where the outcome is not defined: %s",
                                 lock.ambiguous, lock.ambiguous_reason), "bench");
        end
        $display("run %s: %0d core cycles, %0d transmit frames, %0d framer words, %0d fill words, %0d decoder cycles, %0d rows with zero syndromes, %0d symbols compared, %0d payload symbols compared",
                 test_name, core_cycle, tx.frames_seen, framer_accepted_total, tx.fill_words, rx.cycles_checked,
                 rx.rows_checked, rx.symbols_compared, rx.payload_symbols_compared);
        if (rx.latency_max >= 0) begin
            $display("run %s: receive latency of the latest stream %0d to %0d cycles", test_name, rx.latency_min,
                     rx.latency_max);
            if (rx.latency_max > 16) begin
                board.fail($sformatf("receive latency %0d exceeds 16 cycles", rx.latency_max), "rx");
            end
            if (rx.latency_max != rx.latency_min) begin
                board.fail("receive latency varies", "rx");
            end
        end
        run_done = 1'b1;
        board.report_errors();
        if (board.errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
            $error("run %s: %0d errors", test_name, board.errors);
        end
        $finish;
    endtask

    // Runs

    `include "fxo_tb_runs.svh"

    // Start-up and watchdog

    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end

        // Initial values, also for netlist runs that start from random state
        rst_core_n = 1'b0;
        rst_fabric_n = 1'b0;
        core_pin_request = 1'b0;
        fabric_pin_request = 1'b0;
        core_cycle = 0;
        fabric_cycle = 0;
        core_assert_cycle = 0;
        core_release_cycle = -1;
        fabric_assert_cycle = 0;
        fabric_release_cycle = -1;
        hreadyout_rise_cycle = -1;
        otu_valid = 1'b0;
        otu_sof = 1'b0;
        otu_data = '0;
        serdes_rx_data = '0;
        ahb_hsel = 1'b0;
        ahb_haddr = '0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_hsize = 3'd2;
        ahb_hwdata = '0;
        address_valid = 1'b0;
        data_valid = 1'b0;
        owner_dut = 1'b0;
        other_hready = 1'b1;
        other_waits_left = 0;
        sampled_hready = 1'b1;
        sampled_hrdata = '0;
        ahb_next_id = 0;
        framer_count = 0;
        framer_sof_phase = 400;
        framer_sof_enable = 1'b1;
        framer_stall = 0;
        framer_accepted_total = 0;
        first_ready_cycle = -1;
        fifo_accepted = 0;
        ready_bound_checks = 0;
        ready_previous = 1'b0;
        ready_falls = 0;
        fifo_accept_next = 1'b0;
        fifo_read_next = 1'b0;
        fifo_count_active = 1'b0;
        fifo_count = 0;
        fifo_count_peak = 0;
        fifo_count_checks = 0;
        fifo_cycles_at_limit = 0;
        fifo_falls_checked = 0;
        fifo_ready_before = 1'b0;
        fifo_threshold_expected = 1'b0;
        sticky_expect = '0;
        sticky_dont_care = '0;
        sof_events_seen = 0;
        fill_words_seen = 0;
        fill_words_since_core_reset = 0;
        run_done = 1'b0;
        reset_register_model();

        board = new();
        lock = new();
        tx = new(board);
        channel = new(board, lock, seed);
        rx = new(board, lock, channel, tx);
        random = new(seed);
        lock.verbose = $test$plusargs("verbose");
        board.config_latency = int'((2.0 * (10.0 * FABRIC_PERIOD_NS + 6.0 * core_period_ns) + 4.0 * FABRIC_PERIOD_NS)
                                    / core_period_ns) + 1;
        next_framer_word();

        $display("run %s: seed %0d, core period %0.3f ns, model self-test %0d errors", test_name, seed, core_period_ns,
                 model_self_test(seed));
        bench_ready = 1'b1;

        case (test_name)
            "workload":        run_workload();
            "lock_offsets":    run_lock_offsets();
            "sof":             run_sof();
            "fabric_reset":    run_fabric_reset();
            "core_reset":      run_core_reset();
            "stall":           run_stall();
            "backpressure":    run_backpressure();
            "handshake_reset": run_handshake_reset();
            "skew":            run_skew();
            "line_errors":     run_line_errors();
            "lane_maps":       run_lane_maps();
            "registers":       run_registers();
            default: begin
                board.fail($sformatf("unknown run %s", test_name), "bench");
            end
        endcase
        finish_run();
    end

    initial begin
        longint limit_ns;
        // The variant's lock_offsets run takes 20 lock rounds, so its default is longer
        if (!$value$plusargs("watchdog_ns=%d", limit_ns)) begin
            limit_ns = (LANES < MARKER_LANES) ? 160000 : 80000;
        end
        #(limit_ns * 1.0ns);
        if (!run_done) begin
            $display("ERROR: watchdog after %0d ns in run %s", limit_ns, test_name);
            $display("BENCH FAIL");
            $error("watchdog");
            $finish;
        end
    end

endmodule

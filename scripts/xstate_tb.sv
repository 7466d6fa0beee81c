// Four-state reset check of the netlist
`timescale 1ps/1ps
module fxo_xstate_tb;

`ifdef FXO_200G
    localparam int CW_LANES = 2;
`else
    localparam int CW_LANES = 4;
`endif
    localparam int BUS_BITS = 80 * CW_LANES;
    localparam int CORE_HALF_PS = 345;
    localparam int FABRIC_HALF_PS = 1000;
    localparam int CORE_RESET_CYCLES = 30;
    localparam int FABRIC_RESET_CYCLES = 10;
    localparam int WINDOW_CYCLES = 2400;
    localparam int POLL_LIMIT = 100;
    localparam int REPORT_LIMIT = 12;

    localparam bit [11:0] ADDR_RX_LANE_EN = 12'h008;
    localparam bit [11:0] ADDR_STATUS = 12'h020;
    localparam bit [31:0] STATUS_CFG_PENDING = 32'h2;

    // Clocks and resets
    logic clk_core = 1'b0;
    logic clk_fabric = 1'b0;
    logic rst_core_n = 1'b0;
    logic rst_fabric_n = 1'b0;

    always #CORE_HALF_PS clk_core = ~clk_core;
    always #FABRIC_HALF_PS clk_fabric = ~clk_fabric;

    // Ports of the design
    logic [BUS_BITS-1:0]  otu_data = '0;
    logic                 otu_valid = 1'b1;
    logic                 otu_sof = 1'b0;
    logic                 otu_ready;
    logic [BUS_BITS-1:0]  serdes_tx_data;
    logic [BUS_BITS-1:0]  serdes_rx_data = '0;
    logic [BUS_BITS-1:0]  dec_data;
    logic [CW_LANES-1:0]  dec_valid;
    logic [CW_LANES-1:0]  dec_cw_start;
    logic                 ahb_hsel = 1'b0;
    logic [11:0]          ahb_haddr = '0;
    logic [1:0]           ahb_htrans = 2'b00;
    logic                 ahb_hwrite = 1'b0;
    logic [2:0]           ahb_hsize = 3'b010;
    logic [31:0]          ahb_hwdata = '0;
    logic                 ahb_hready = 1'b1;
    logic                 ahb_hreadyout;
    logic [31:0]          ahb_hrdata;
    logic                 ahb_hresp;
    logic                 scan_en = 1'b0;
    logic [15:0]          scan_in = '0;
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

    // Drive random framer words and receive lanes
    //
    // The framer keeps otu_valid high, as a rate-locked framer does. Inputs
    // change at the falling edge so that no rising edge sees them move.
    always @(negedge clk_core) begin
        for (int word = 0; word < BUS_BITS / 32; word++) begin
            otu_data[32*word +: 32] <= $urandom;
            serdes_rx_data[32*word +: 32] <= $urandom;
        end
    end

    // Watch the outputs
    //
    // Zero-delay cells have settled by the falling edge, so the value sampled
    // there is the one the next rising edge passes on.
    bit      watch_core = 1'b0;
    bit      watch_fabric = 1'b0;
    int      core_samples = 0;
    int      fabric_samples = 0;
    int      unknown_samples = 0;
    int      stalls = 0;
    int      unknown_by_port [string];
    string   phase = "reset from X";

    function automatic void note_unknown(string port, string value);
        unknown_samples++;
        if (!unknown_by_port.exists(port)) begin
            unknown_by_port[port] = 0;
        end
        unknown_by_port[port]++;
        if (unknown_samples <= REPORT_LIMIT) begin
            $display("xstate: unknown %s = %s at %0t ps (%s)", port, value, $time, phase);
        end
    endfunction

    always @(negedge clk_core) begin
        if (watch_core) begin
            core_samples++;
            if ($isunknown(otu_ready)) note_unknown("otu_ready", $sformatf("%b", otu_ready));
            if ($isunknown(dec_valid)) note_unknown("dec_valid", $sformatf("%b", dec_valid));
            if ($isunknown(dec_cw_start)) note_unknown("dec_cw_start", $sformatf("%b", dec_cw_start));
            if ($isunknown(serdes_tx_data)) note_unknown("serdes_tx_data", $sformatf("%h", serdes_tx_data));
            if ($isunknown(dec_data)) note_unknown("dec_data", $sformatf("%h", dec_data));
        end
    end

    always @(negedge clk_fabric) begin
        if (watch_fabric) begin
            fabric_samples++;
            if ($isunknown(ahb_hreadyout)) note_unknown("ahb_hreadyout", $sformatf("%b", ahb_hreadyout));
            if ($isunknown(ahb_hresp)) note_unknown("ahb_hresp", $sformatf("%b", ahb_hresp));
            if ($isunknown(ahb_hrdata)) note_unknown("ahb_hrdata", $sformatf("%h", ahb_hrdata));
        end
    end

    // Make AHB-Lite transfers, one at a time
    task automatic wait_slave_ready();
        int waited = 0;
        while (ahb_hreadyout !== 1'b1) begin
            @(negedge clk_fabric);
            waited++;
            if (waited > POLL_LIMIT) begin
                $display("xstate: ahb_hreadyout not 1 after %0d fabric cycles", POLL_LIMIT);
                stalls++;
                return;
            end
        end
    endtask

    task automatic ahb_write(input bit [11:0] address, input bit [31:0] data);
        @(negedge clk_fabric);
        wait_slave_ready();
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b1;
        ahb_haddr = address;
        @(negedge clk_fabric);
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_hwdata = data;
        wait_slave_ready();
        @(negedge clk_fabric);
        ahb_hwdata = '0;
    endtask

    task automatic ahb_read(input bit [11:0] address, output logic [31:0] data);
        @(negedge clk_fabric);
        wait_slave_ready();
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b0;
        ahb_haddr = address;
        @(negedge clk_fabric);
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        wait_slave_ready();
        data = ahb_hrdata;
    endtask

    // Run the phases
    logic [31:0] status;
    int          polls;

    initial begin
        $display("xstate: both resets asserted from an unknown state");
        repeat (FABRIC_RESET_CYCLES) @(negedge clk_fabric);
        rst_fabric_n = 1'b1;
        watch_fabric = 1'b1;
        $display("xstate: rst_fabric_n released at %0t ps", $time);
        repeat (CORE_RESET_CYCLES) @(negedge clk_core);
        rst_core_n = 1'b1;
        watch_core = 1'b1;
        $display("xstate: rst_core_n released at %0t ps, watching outputs", $time);
        repeat (WINDOW_CYCLES) @(negedge clk_core);

        // Disable every receive stream, then reset the core alone
        phase = "receive streams disabled";
        ahb_write(ADDR_RX_LANE_EN, 32'h0);
        polls = 0;
        do begin
            ahb_read(ADDR_STATUS, status);
            polls++;
        end while (status[1] !== 1'b0 && polls < POLL_LIMIT);
        if (status[1] !== 1'b0) begin
            $display("xstate: STATUS.CFG_PENDING still %b after %0d reads", status[1], polls);
            stalls++;
        end
        $display("xstate: RX_LANE_EN = 0 applied after %0d status reads", polls);
        phase = "core reset with receive streams disabled";
        @(negedge clk_core);
        rst_core_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(negedge clk_core);
        rst_core_n = 1'b1;
        $display("xstate: core reset alone released at %0t ps", $time);
        repeat (WINDOW_CYCLES) @(negedge clk_core);

        // Reset the fabric logic alone with the bus idle
        phase = "fabric reset alone";
        @(negedge clk_fabric);
        rst_fabric_n = 1'b0;
        repeat (FABRIC_RESET_CYCLES) @(negedge clk_fabric);
        rst_fabric_n = 1'b1;
        $display("xstate: fabric reset alone released at %0t ps", $time);
        repeat (WINDOW_CYCLES) @(negedge clk_core);

        // Give the verdict
        foreach (unknown_by_port[port]) begin
            $display("xstate: %s unknown in %0d samples", port, unknown_by_port[port]);
        end
        if (unknown_samples == 0 && stalls == 0 && core_samples > 0 && fabric_samples > 0) begin
            $display("XSTATE PASS: 0 unknown in %0d clk_core and %0d clk_fabric samples",
                core_samples, fabric_samples);
        end else begin
            $error("XSTATE FAIL: %0d unknown in %0d clk_core and %0d clk_fabric samples, %0d bus stalls",
                unknown_samples, core_samples, fabric_samples, stalls);
        end
        $finish;
    end

endmodule

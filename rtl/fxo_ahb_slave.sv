// AHB-Lite slave port
module fxo_ahb_slave (
    input  logic        clk,
    input  logic        rst,
    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hresp,
    output logic        write_enable,
    output logic [9:0]  access_address,
    input  logic [31:0] read_data
);

    logic phase_selected;
    logic phase_write;

    // Sample the address phase
    // These registers stay out of reset, so that a transfer whose address
    // phase is accepted during a fabric reset completes after the release.
    always_ff @(posedge clk) begin
        if (ahb_hready) begin
            phase_selected <= ahb_hsel & ahb_htrans[1];
            phase_write    <= ahb_hwrite;
            access_address <= ahb_haddr[11:2];
        end
    end

    // Stall the data phase during reset
    assign ahb_hreadyout = ~rst;

    // Complete the data phase
    assign write_enable = phase_selected & phase_write;
    assign ahb_hrdata   = (phase_selected & ~phase_write & ~rst) ? read_data : 32'h0;
    assign ahb_hresp    = 1'b0;

endmodule

// Ingress FIFO for framer words
module fxo_ingress_fifo #(
    parameter int CW_LANES = 4
) (
    input  logic                   clk,
    input  logic                   rst,
    input  logic                   rst_next,

    input  logic [80*CW_LANES-1:0] otu_data,
    input  logic                   otu_valid,
    input  logic                   otu_sof,
    output logic                   otu_ready,

    input  logic                   read_enable,
    output logic [80*CW_LANES-1:0] read_data,
    output logic                   read_sof,
    output logic                   nonempty
);

    localparam int WIDTH = 80 * CW_LANES;
    localparam int MACROS = (WIDTH + 63) / 64;

    logic [5:0]  write_address;
    logic [5:0]  read_address;
    logic [6:0]  count;
    logic [6:0]  count_next;
    logic        ready;
    logic        ready_next;
    logic        accept;
    logic [63:0] sof_flags;

    logic [80*CW_LANES-1:0] input_data;
    logic                   input_valid;
    logic                   input_sof;

    logic [64*MACROS-1:0] write_word;
    logic [64*MACROS-1:0] read_word;

    // Close the port on the edge at which the FIFO enters reset
    assign otu_ready = ready;
    assign accept = otu_valid & otu_ready;

    // Register the framer word at the boundary, so that no port path ends at
    // a register-file pin. The word is written one edge after it is accepted.
    always_ff @(posedge clk) begin
        if (rst) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= accept;
        end
    end

    always_ff @(posedge clk) begin
        input_data <= otu_data;
        input_sof <= otu_sof;
    end

    // Count the accepted words, the one in the input register included, and
    // keep four entries free for the words that may still arrive. The
    // handshake comes late, so it only selects between counts and ready flags
    // worked out from the registers. The word in the input register is not
    // yet stored, so it does not make the FIFO readable.
    assign nonempty = (count > {6'd0, input_valid});

    always_comb begin
        case ({accept, read_enable})
            2'b10: begin
                count_next = count + 7'd1;
                ready_next = (count <= 7'd59);
            end
            2'b01: begin
                count_next = count - 7'd1;
                ready_next = (count <= 7'd61);
            end
            default: begin
                count_next = count;
                ready_next = (count <= 7'd60);
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            write_address <= '0;
            read_address <= '0;
            count <= '0;
            ready <= 1'b0;
        end else begin
            count <= count_next;
            ready <= ready_next & ~rst_next;
            if (input_valid) begin
                write_address <= write_address + 6'd1;
            end
            if (read_enable) begin
                read_address <= read_address + 6'd1;
            end
        end
    end

    // Store the frame start flags beside the macros
    always_ff @(posedge clk) begin
        if (input_valid) begin
            sof_flags[write_address] <= input_sof;
        end
    end

    assign read_sof = sof_flags[read_address];

    // Store the words across macros that share addresses. The write address
    // always names a free entry, because the FIFO never holds 64 words, and a
    // read needs a stored word, so a read never meets a write of its entry.
    assign write_word = (64*MACROS)'(input_data);

    for (genvar index = 0; index < MACROS; index++) begin : g_macro
        fxo_regfile_64x64 u_regfile (
            .clk           (clk),
            .read_enable   (read_enable),
            .read_address  (read_address),
            .read_data     (read_word[64*index +: 64]),
            .write_enable  (input_valid),
            .write_address (write_address),
            .write_data    (write_word[64*index +: 64])
        );
    end

    assign read_data = read_word[WIDTH-1:0];

endmodule

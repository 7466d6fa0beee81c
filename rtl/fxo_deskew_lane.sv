// Deskew buffer of one receive stream
module fxo_deskew_lane (
    input  logic        clk,
    input  logic        rst,
    input  logic [19:0] word,
    input  logic        word_is_marker,
    input  logic        marker_start,

    input  logic        read_load,
    input  logic        read_advance,
    input  logic        read_form,
    output logic [19:0] read_word
);

    logic        write_enable;
    logic [6:0]  write_address;
    logic [63:0] write_data;
    logic [6:0]  marker_address;
    logic        read_enable;
    logic [6:0]  read_address;
    logic [63:0] read_data;

    // Skew capacity. A word leaves the lock unit at cycle c and is formed
    // at c + 6 + e, where e is the stream's lead on the latest stream (at
    // most 406). A RAM word is read one cycle before the first word that
    // touches it is formed, and is written one cycle after the word that
    // fills its last bit. Between the first bit of a RAM word's old content
    // and the last bit of its new content lie 8255 bits, so at least 412
    // words and 412 cycles. The old content is read at c + 5 + e and the
    // new content written at c + 413 or later, two cycles apart at e = 406.
    // For the latest stream, a RAM word is complete at most 3 words after
    // the first word in it, so its read follows its write by one cycle.
    fxo_write_gearbox u_write (
        .clk            (clk),
        .rst            (rst),
        .word           (word),
        .word_is_marker (word_is_marker),
        .marker_start   (marker_start),
        .write_enable   (write_enable),
        .write_address  (write_address),
        .write_data     (write_data),
        .marker_address (marker_address)
    );

    fxo_regfile_128x64 u_buffer (
        .clk           (clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data)
    );

    fxo_read_gearbox u_read (
        .clk            (clk),
        .rst            (rst),
        .read_load      (read_load),
        .marker_address (marker_address),
        .read_advance   (read_advance),
        .read_form      (read_form),
        .read_enable    (read_enable),
        .read_address   (read_address),
        .read_data      (read_data),
        .word           (read_word)
    );

endmodule

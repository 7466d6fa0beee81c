// Deskew read gearbox, 64 to 20 bits
module fxo_read_gearbox (
    input  logic        clk,
    input  logic        rst,
    input  logic        read_load,
    input  logic [6:0]  marker_address,
    input  logic        read_advance,
    input  logic        read_form,

    output logic        read_enable,
    output logic [6:0]  read_address,
    input  logic [63:0] read_data,

    output logic [19:0] word
);

    logic [10:0] fetch_pointer;
    logic [6:0]  fetched;
    logic [6:0]  needed;
    logic        fetch;
    logic [15:0] select;
    logic [15:0] previous_top;
    logic [79:0] held_bits;
    logic [19:0] word_next;

    // Find the RAM word that holds the end of the next word. Pointers count
    // 4-bit units, and a word whose start lies in units 12 to 15 runs into
    // the following RAM word.
    assign needed = fetch_pointer[10:4] + 7'(fetch_pointer[3:0] >= 4'd12);
    assign fetch  = read_advance && needed != fetched;

    // Fetch one cycle ahead of the form that needs it
    always_ff @(posedge clk) begin
        if (rst) begin
            read_enable <= 1'b0;
        end else begin
            read_enable <= fetch;
        end
    end

    always_ff @(posedge clk) begin
        read_address <= needed;
    end

    always_ff @(posedge clk) begin
        if (read_load) begin
            fetch_pointer <= {marker_address, 4'd0};
            fetched       <= marker_address - 7'd1;
        end else if (read_advance) begin
            fetch_pointer <= fetch_pointer + 11'd5;
            fetched       <= needed;
        end
    end

    // Track the start of the next word one-hot in 4-bit units of the held
    // bits, which begin 48 bits into the previous RAM word.
    always_ff @(posedge clk) begin
        if (read_load) begin
            select <= 16'd1 << 4;
        end else if (read_form) begin
            select <= {select[10:0], select[15:11]};
        end
    end

    // Keep the top of the previous RAM word for words that straddle two
    always_ff @(posedge clk) begin
        if (read_enable) begin
            previous_top <= read_data[63:48];
        end
    end

    // Cut the word out of the held bits
    assign held_bits = {read_data, previous_top};

    always_comb begin
        word_next = '0;
        for (int k = 0; k < 16; k++) begin
            word_next = word_next | ({20{select[k]}} & held_bits[4*k +: 20]);
        end
    end

    always_ff @(posedge clk) begin
        word <= word_next;
    end

endmodule

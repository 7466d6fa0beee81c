// Deskew write gearbox, 20 to 64 bits
module fxo_write_gearbox (
    input  logic        clk,
    input  logic        rst,
    input  logic [19:0] word,
    input  logic        word_is_marker,
    input  logic        marker_start,

    output logic        write_enable,
    output logic [6:0]  write_address,
    output logic [63:0] write_data,
    output logic [6:0]  marker_address
);

    logic [63:0] partial;
    logic [3:0]  fill;
    logic [6:0]  address;
    logic [6:0]  next_address;
    logic [83:0] merged;
    logic        complete;

    // Place the word behind the bits already held
    assign merged       = {20'd0, partial} | ({64'd0, word} << {fill, 2'b00});
    assign complete     = fill >= 4'd11;
    assign next_address = address + 7'd1;

    // Start every interval on a RAM word boundary, so that no RAM word waits
    // across a marker gap. An interval holds 2176 words, exactly 680 RAM
    // words, so bits are dropped only at the first marker that the lock unit
    // flags, and those bits are never read.
    always_ff @(posedge clk) begin
        if (rst) begin
            fill         <= 4'd0;
            address      <= 7'd0;
            write_enable <= 1'b0;
        end else begin
            write_enable <= 1'b0;
            if (marker_start) begin
                fill <= 4'd0;
                if (fill != 4'd0) begin
                    address <= next_address;
                end
            end else if (!word_is_marker) begin
                fill <= fill + 4'd5;
                if (complete) begin
                    write_enable <= 1'b1;
                    address      <= next_address;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (marker_start) begin
            partial <= 64'd0;
        end else if (!word_is_marker && complete) begin
            partial <= {44'd0, merged[83:64]};
        end else if (!word_is_marker) begin
            partial <= merged[63:0];
        end
    end

    // Note where the first data word after each marker goes
    always_ff @(posedge clk) begin
        if (marker_start) begin
            marker_address <= fill != 4'd0 ? next_address : address;
        end
    end

    // Register the RAM write
    always_ff @(posedge clk) begin
        write_address <= address;
        write_data    <= merged[63:0];
    end

endmodule

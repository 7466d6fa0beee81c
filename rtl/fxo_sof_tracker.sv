// Frame start prediction
module fxo_sof_tracker (
    input  logic        clk,
    input  logic        rst,
    input  logic        word_taken,
    input  logic        word_sof,
    output logic        offset_valid,
    output logic [12:0] offset,
    output logic        sof_error_event
);

    localparam logic [12:0] SOF_PERIOD = 13'd7648;

    logic expected;
    logic restart;

    // Count down the words to the next expected frame start
    assign expected = offset_valid & (offset == 13'd0);
    assign restart = word_sof | expected;

    always_ff @(posedge clk) begin
        if (rst) begin
            offset_valid <= 1'b0;
            offset <= '0;
            sof_error_event <= 1'b0;
        end else begin
            sof_error_event <= word_taken & offset_valid & (word_sof ^ expected);
            if (word_taken) begin
                offset_valid <= offset_valid | word_sof;
                if (restart) begin
                    offset <= SOF_PERIOD - 13'd1;
                end else if (offset_valid) begin
                    offset <= offset - 13'd1;
                end
            end
        end
    end

endmodule

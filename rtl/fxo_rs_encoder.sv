// RS(544,514) encoder lane
module fxo_rs_encoder (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        step_enable,
    input  logic [79:0] message,
    input  logic [6:0]  row_cycle,
    output logic [79:0] codeword
);

    localparam int PARITY_SYMBOLS = 30;
    localparam int PARITY_BITS = 10 * PARITY_SYMBOLS;
    localparam int COPIES = 4;
    localparam int GROUP_BITS = (PARITY_BITS + COPIES - 1) / COPIES;

    typedef logic [PARITY_BITS-1:0][79:0] matrix_t;

    // Multiply in GF(2^10) modulo x^10 + x^3 + 1
    function automatic logic [9:0] gf_multiply(input logic [9:0] left, input logic [9:0] right);
        logic [9:0] product;
        logic [9:0] term;
        product = '0;
        term = left;
        for (int index = 0; index < 10; index++) begin
            if (right[index]) begin
                product = product ^ term;
            end
            term = {term[8:0], 1'b0} ^ (term[9] ? 10'h009 : 10'h000);
        end
        return product;
    endfunction

    // Build the matrix that maps the coefficients of x^30 to x^37 onto the
    // remainder modulo the generator (x - a^0)(x - a^1) ... (x - a^29).
    function automatic matrix_t remainder_matrix();
        logic [9:0] generator [PARITY_SYMBOLS+1];
        logic [9:0] remainder [PARITY_SYMBOLS];
        logic [9:0] root;
        logic [9:0] top;
        logic [9:0] column;
        matrix_t matrix;

        // Expand the generator polynomial
        for (int k = 0; k <= PARITY_SYMBOLS; k++) begin
            generator[k] = '0;
        end
        generator[0] = 10'h001;
        root = 10'h001;
        for (int i = 0; i < PARITY_SYMBOLS; i++) begin
            for (int k = PARITY_SYMBOLS; k > 0; k--) begin
                generator[k] = generator[k-1] ^ gf_multiply(root, generator[k]);
            end
            generator[0] = gf_multiply(root, generator[0]);
            root = gf_multiply(root, 10'h002);
        end

        // Start from x^30, which reduces to the low generator terms
        for (int k = 0; k < PARITY_SYMBOLS; k++) begin
            remainder[k] = generator[k];
        end

        for (int u = 0; u < 8; u++) begin
            // Fill the columns of input symbol u
            for (int k = 0; k < PARITY_SYMBOLS; k++) begin
                for (int a = 0; a < 10; a++) begin
                    column = gf_multiply(remainder[k], 10'(1 << a));
                    for (int b = 0; b < 10; b++) begin
                        matrix[10*k+b][10*u+a] = column[b];
                    end
                end
            end

            // Step to x^(31+u)
            top = remainder[PARITY_SYMBOLS-1];
            for (int k = PARITY_SYMBOLS - 1; k > 0; k--) begin
                remainder[k] = remainder[k-1] ^ gf_multiply(top, generator[k]);
            end
            remainder[0] = gf_multiply(top, generator[0]);
        end
        return matrix;
    endfunction

    localparam matrix_t REMAINDER = remainder_matrix();

    logic step_clk;
    logic parity_clk;

    logic [6:0]             cycle_term;
    logic [6:0]             cycle_out;
    logic [59:0]            previous;
    logic [79:0]            delayed;
    logic [79:0]            absorbed;

    logic [219:0]               parity_low;
    logic [79:0]                parity_high;
    logic [COPIES-1:0][79:0]    feedback_in;
    logic [PARITY_BITS-1:0]     parity;
    logic [PARITY_BITS-1:0]     feedback;
    logic [PARITY_BITS-1:0]     shifted;
    logic [PARITY_BITS-1:0]     parity_next;
    logic                       restart;
    logic                       prepare;
    logic                       parity_hold;

    // Hold the encoder during marker cycles
    fxo_clock_gate u_step_gate (
        .clk         (clk),
        .enable      (step_enable | rst),
        .test_enable (scan_en),
        .gated_clk   (step_clk)
    );

    // Also hold the parity while cycles 65 to 67 shift it out
    fxo_clock_gate u_parity_gate (
        .clk         (clk),
        .enable      ((step_enable & ~parity_hold) | rst),
        .test_enable (scan_en),
        .gated_clk   (parity_clk)
    );

    // Absorb six leading zero symbols, so that every row takes 65 steps of
    // eight symbols: slots 2 to 7 of the previous cycle, then slots 0 and 1.
    assign previous = (row_cycle == 7'd0) ? 60'b0 : delayed[79:20];

    assign absorbed = {
        previous[9:0], previous[19:10], previous[29:20],
        previous[39:30], previous[49:40], previous[59:50],
        message[9:0], message[19:10]
    };

    always_ff @(posedge step_clk) begin
        delayed <= message;
    end

    always_ff @(posedge step_clk) begin
        if (rst) begin
            cycle_term <= '0;
            cycle_out <= '0;
        end else begin
            cycle_term <= row_cycle;
            cycle_out <= cycle_term;
        end
    end

    assign restart = (cycle_term == 7'd0);
    assign prepare = (row_cycle == 7'd0);
    assign parity_hold = (cycle_term > 7'd64);

    // Feed back the top eight symbols with the next message already added.
    // This update is a one-cycle loop and the tightest path of the block, so
    // the message enters at the register, not behind the matrix, and four
    // copies of the register share the matrix's fanout.
    assign parity = {parity_high, parity_low};
    assign shifted = {parity_low, 80'b0} & {PARITY_BITS{~restart}};

    for (genvar row = 0; row < PARITY_BITS; row++) begin : g_feedback
        assign feedback[row] = ^(feedback_in[row / GROUP_BITS] & REMAINDER[row]);
    end

    assign parity_next = shifted ^ feedback;

    always_ff @(posedge parity_clk) begin
        parity_low <= parity_next[219:0];
        parity_high <= parity_next[PARITY_BITS-1:220];
    end

    // Start each row from the message alone
    always_ff @(posedge step_clk) begin
        for (int copy = 0; copy < COPIES; copy++) begin
            feedback_in[copy] <= (parity_next[PARITY_BITS-1:220] & {80{~prepare}}) ^ absorbed;
        end
    end

    // Send the message, then the parity highest degree first
    logic [79:0] message_out;
    logic [79:0] codeword_next;

    always_ff @(posedge step_clk) begin
        message_out <= delayed;
    end

    always_comb begin
        case (cycle_out)
            7'd64: begin
                codeword_next[19:0] = message_out[19:0];
                for (int slot = 2; slot < 8; slot++) begin
                    codeword_next[10*slot +: 10] = parity[10*(31-slot) +: 10];
                end
            end
            7'd65: begin
                for (int slot = 0; slot < 8; slot++) begin
                    codeword_next[10*slot +: 10] = parity[10*(23-slot) +: 10];
                end
            end
            7'd66: begin
                for (int slot = 0; slot < 8; slot++) begin
                    codeword_next[10*slot +: 10] = parity[10*(15-slot) +: 10];
                end
            end
            7'd67: begin
                for (int slot = 0; slot < 8; slot++) begin
                    codeword_next[10*slot +: 10] = parity[10*(7-slot) +: 10];
                end
            end
            default: begin
                codeword_next = message_out;
            end
        endcase
    end

    always_ff @(posedge step_clk) begin
        codeword <= codeword_next;
    end

endmodule

// Core reset stretch
module fxo_reset_stretch (
    input  logic clk,
    input  logic rst,
    output logic reset_flag,
    output logic settling
);

    logic [4:0] settle_count;

    // Count down after each core reset
    always_ff @(posedge clk) begin
        if (rst) begin
            settle_count <= 5'd31;
        end else if (settle_count != 5'd0) begin
            settle_count <= settle_count - 5'd1;
        end
    end

    // Flag the reset to the fabric side
    // The flag stays up for 16 cycles after the release, so that even a
    // three-cycle reset is seen through the fabric synchronizer.
    always_ff @(posedge clk) begin
        reset_flag <= rst | settle_count[4];
    end

    // Hold both crossings until the count ends
    // By then the flag has been low for 15 cycles (10 ns), longer than the
    // fabric synchronizer takes, so a reset after the next applied snapshot
    // always shows the fabric side a new rise. The wait also lets a status
    // request dropped by the reset clear the fabric synchronizer, and its
    // acknowledge return, before the next status snapshot loads. The reset is
    // not ORed in, to keep it off the wide snapshot enables. The request and
    // acknowledge registers take it directly.
    assign settling = (settle_count != 5'd0);

endmodule

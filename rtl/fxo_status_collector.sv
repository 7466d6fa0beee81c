// Status event collector
module fxo_status_collector #(
    parameter int CW_LANES = 4
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  underrun_event,
    input  logic                  sof_error_event,
    input  logic                  skew_error_event,
    input  logic                  lock_lost_event,
    input  logic                  align_lost_event,
    input  logic [4*CW_LANES-1:0] bad_marker_event,
    input  logic                  snapshot_taken,
    output logic [4:0]            event_flags,
    output logic [15:0]           underrun_count,
    output logic [15:0]           skew_error_count,
    output logic [15:0]           bad_marker_count
);

    localparam int LANES = 4 * CW_LANES;

    logic [4:0]       events;
    logic [4:0]       events_accumulated;
    logic [LANES-1:0] bad_marker;
    logic [2:0]       bad_marker_group [CW_LANES];
    logic [4:0]       bad_marker_sum;
    logic [4:0]       bad_marker_total;

    // Register the event pulses
    // These registers reset so that pulses seen during a core reset are not
    // counted after it.
    always_ff @(posedge clk) begin
        if (rst) begin
            events     <= 5'h0;
            bad_marker <= '0;
        end else begin
            events     <= {align_lost_event, lock_lost_event, skew_error_event, sof_error_event, underrun_event};
            bad_marker <= bad_marker_event;
        end
    end

    // Accumulate flags between snapshots
    assign event_flags = events_accumulated | events;

    always_ff @(posedge clk) begin
        if (rst) begin
            events_accumulated <= 5'h0;
        end else if (snapshot_taken) begin
            events_accumulated <= 5'h0;
        end else begin
            events_accumulated <= event_flags;
        end
    end

    // Count bad markers in groups of four
    always_comb begin
        bad_marker_sum = 5'h0;
        for (int group = 0; group < CW_LANES; group++) begin
            bad_marker_group[group] = 3'(bad_marker[4*group])
                                    + 3'(bad_marker[4*group+1])
                                    + 3'(bad_marker[4*group+2])
                                    + 3'(bad_marker[4*group+3]);
            bad_marker_sum = bad_marker_sum + 5'(bad_marker_group[group]);
        end
    end

    // Register the sum without a reset, because its inputs are already clear
    // from the first reset edge on.
    always_ff @(posedge clk) begin
        bad_marker_total <= bad_marker_sum;
    end

    // Saturating counts
    always_ff @(posedge clk) begin
        if (rst) begin
            underrun_count   <= 16'h0;
            skew_error_count <= 16'h0;
            bad_marker_count <= 16'h0;
        end else begin
            underrun_count   <= saturating_add(underrun_count, 5'(events[0]));
            skew_error_count <= saturating_add(skew_error_count, 5'(events[2]));
            bad_marker_count <= saturating_add(bad_marker_count, bad_marker_total);
        end
    end

    function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [4:0] increment);
        logic [16:0] sum;
        sum = {1'b0, count} + 17'(increment);
        return sum[16] ? 16'hFFFF : sum[15:0];
    endfunction

endmodule

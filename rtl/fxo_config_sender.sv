// Configuration snapshot sender
module fxo_config_sender #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic             rst,
    input  logic [WIDTH-1:0] config_values,
    input  logic             config_written,
    input  logic             core_reset_flag,
    input  logic             core_acknowledge,
    output logic             request,
    output logic [WIDTH-1:0] snapshot,
    output logic             core_reset,
    output logic             pending
);

    logic acknowledge_synced;
    logic core_reset_previous;
    logic core_reset_started;
    logic change;
    logic send_needed;
    logic snapshot_current;
    logic take;

    // Synchronize core signals
    fxo_sync #(.WIDTH(1)) u_acknowledge_sync (
        .clk      (clk),
        .data_in  (core_acknowledge),
        .data_out (acknowledge_synced)
    );

    fxo_sync #(.WIDTH(1)) u_core_reset_sync (
        .clk      (clk),
        .data_in  (core_reset_flag),
        .data_out (core_reset)
    );

    // Detect a core reset
    always_ff @(posedge clk) begin
        core_reset_previous <= core_reset;
    end

    assign core_reset_started = core_reset & ~core_reset_previous;
    assign change             = config_written | core_reset_started;

    // Take a snapshot while the handshake is idle
    // A request is captured in the core within four core edges (2.8 ns) of its
    // rise, and the core acknowledge falls within four core edges of its drop.
    // A reset lasts at least three fabric edges, so after a reset no capture
    // is left to meet a new snapshot, and the acknowledge of a dropped request
    // has been seen or has gone.
    assign take = send_needed & ~request & ~acknowledge_synced & ~rst;

    always_ff @(posedge clk) begin
        if (take) begin
            snapshot <= config_values;
        end
    end

    // Four-phase request
    always_ff @(posedge clk) begin
        if (rst) begin
            request <= 1'b0;
        end else if (take) begin
            request <= 1'b1;
        end else if (acknowledge_synced) begin
            request <= 1'b0;
        end
    end

    // Track changes not yet sent
    always_ff @(posedge clk) begin
        if (rst) begin
            send_needed <= 1'b1;
        end else begin
            send_needed <= change | (send_needed & ~take);
        end
    end

    // Track whether the snapshot in flight is newer than every change
    always_ff @(posedge clk) begin
        if (change) begin
            snapshot_current <= 1'b0;
        end else if (take) begin
            snapshot_current <= 1'b1;
        end
    end

    // Pending until a current snapshot is acknowledged
    always_ff @(posedge clk) begin
        if (rst) begin
            pending <= 1'b1;
        end else if (change) begin
            pending <= 1'b1;
        end else if (request & acknowledge_synced & snapshot_current) begin
            pending <= 1'b0;
        end
    end

endmodule

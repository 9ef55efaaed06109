module amc_ring_link (
    input  wire       ring_clk,
    input  wire       ring_reset,
    input  wire       config_ack_sync,
    input  wire       snapshot_ack_sync,
    input  wire       main_restarted_sync,
    input  wire       ring_restart_ack_sync,
    input  wire       config_write,
    input  wire [1:0] config_write_index,
    input  wire [6:0] config_write_value,
    input  wire       snapshot_write,
    output reg        config_request,
    output reg  [1:0] config_index,
    output reg  [6:0] config_value,
    output reg        snapshot_request,
    output reg        ring_restarted,
    output reg        main_restart_ack,
    output wire       access_ready,
    output wire       config_busy,
    output wire       snapshot_busy,
    output reg        snapshot_valid,
    output wire       config_load,
    output wire       snapshot_load
);

    reg  config_valid;
    reg  reloading;

    wire transfer_done;
    wire reload_start;

    // the reload waits until the ring restart acknowledge has fallen again,
    // which orders it after any request that the main domain was still
    // taking when the ring was reset
    assign reload_start = ~config_valid & ~reloading & ~ring_restarted & ~ring_restart_ack_sync & ~main_restarted_sync;

    assign transfer_done = snapshot_request & snapshot_ack_sync;

    assign access_ready = config_valid & ~main_restarted_sync;
    assign config_busy = config_request | config_ack_sync;
    assign snapshot_busy = snapshot_request | snapshot_ack_sync;
    assign config_load = transfer_done & reloading;
    assign snapshot_load = transfer_done & ~reloading;

    // restart handshakes
    always @(posedge ring_clk) begin
        if (ring_reset) begin
            ring_restarted <= 1'b1;
        end else if (ring_restart_ack_sync) begin
            ring_restarted <= 1'b0;
        end
    end

    always @(posedge ring_clk) begin
        if (ring_reset) begin
            main_restart_ack <= 1'b0;
        end else begin
            main_restart_ack <= main_restarted_sync;
        end
    end

    // configuration transfer
    always @(posedge ring_clk) begin
        if (ring_reset) begin
            config_request <= 1'b0;
        end else if (main_restarted_sync) begin
            config_request <= 1'b0;
        end else if (config_write) begin
            config_request <= 1'b1;
        end else if (config_ack_sync) begin
            config_request <= 1'b0;
        end
    end

    // held configuration write, without reset so that it stays stable through
    // a ring reset while the main domain may still be taking it
    always @(posedge ring_clk) begin
        if (config_write) begin
            config_index <= config_write_index;
            config_value <= config_write_value;
        end
    end

    // snapshot and reload transfer
    always @(posedge ring_clk) begin
        if (ring_reset) begin
            snapshot_request <= 1'b0;
        end else if (main_restarted_sync) begin
            snapshot_request <= 1'b0;
        end else if (snapshot_write | reload_start) begin
            snapshot_request <= 1'b1;
        end else if (snapshot_ack_sync) begin
            snapshot_request <= 1'b0;
        end
    end

    always @(posedge ring_clk) begin
        if (ring_reset) begin
            reloading <= 1'b0;
        end else if (main_restarted_sync) begin
            reloading <= 1'b0;
        end else if (reload_start) begin
            reloading <= 1'b1;
        end else if (transfer_done) begin
            reloading <= 1'b0;
        end
    end

    // copy state
    always @(posedge ring_clk) begin
        if (ring_reset) begin
            config_valid <= 1'b0;
        end else if (main_restarted_sync) begin
            config_valid <= 1'b0;
        end else if (config_load) begin
            config_valid <= 1'b1;
        end
    end

    always @(posedge ring_clk) begin
        if (ring_reset) begin
            snapshot_valid <= 1'b0;
        end else if (main_restarted_sync) begin
            snapshot_valid <= 1'b0;
        end else if (snapshot_write) begin
            snapshot_valid <= 1'b0;
        end else if (snapshot_load) begin
            snapshot_valid <= 1'b1;
        end
    end

endmodule

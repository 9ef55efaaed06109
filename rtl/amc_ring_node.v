module amc_ring_node (
    input  wire         ring_clk,
    input  wire         ring_reset,
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         ring_in_valid,
    input  wire [47:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire [47:0]  ring_out_data,
    input  wire [3:0]   evt_request,
    input  wire [3:0]   evt_read_grant,
    input  wire [3:0]   evt_write_grant,
    input  wire [3:0]   evt_beat,
    input  wire         evt_stall,
    input  wire         evt_blocked,
    output wire [27:0]  share
);

    // ring domain
    wire         access_ready;
    wire         config_busy;
    wire         snapshot_busy;
    wire         snapshot_valid;
    wire         config_load;
    wire         snapshot_load;
    wire         config_write;
    wire [1:0]   config_write_index;
    wire [6:0]   config_write_value;
    wire         snapshot_write;
    wire [27:0]  share_copy;
    wire [575:0] count_copy;

    // ring to main crossing
    wire         config_request;
    wire [1:0]   config_index;
    wire [6:0]   config_value;
    wire         snapshot_request;
    wire         ring_restarted;
    wire         main_restart_ack;

    // main to ring crossing
    wire         config_ack;
    wire         snapshot_ack;
    wire         main_restarted;
    wire         ring_restart_ack;
    wire [27:0]  held_share;
    wire [575:0] held_count;

    // synchronized controls
    wire         config_request_sync;
    wire         snapshot_request_sync;
    wire         ring_restarted_sync;
    wire         main_restart_ack_sync;
    wire         config_ack_sync;
    wire         snapshot_ack_sync;
    wire         main_restarted_sync;
    wire         ring_restart_ack_sync;

    // main domain
    wire         capture;
    wire [575:0] count;

    // flit path
    amc_ring_access u_access (
        .ring_clk           (ring_clk),
        .ring_reset         (ring_reset),
        .ring_in_valid      (ring_in_valid),
        .ring_in_data       (ring_in_data),
        .ring_out_valid     (ring_out_valid),
        .ring_out_data      (ring_out_data),
        .access_ready       (access_ready),
        .config_busy        (config_busy),
        .snapshot_busy      (snapshot_busy),
        .snapshot_valid     (snapshot_valid),
        .share_copy         (share_copy),
        .count_copy         (count_copy),
        .config_write       (config_write),
        .config_write_index (config_write_index),
        .config_write_value (config_write_value),
        .snapshot_write     (snapshot_write)
    );

    // ring side of the handshakes
    amc_ring_link u_link (
        .ring_clk              (ring_clk),
        .ring_reset            (ring_reset),
        .config_ack_sync       (config_ack_sync),
        .snapshot_ack_sync     (snapshot_ack_sync),
        .main_restarted_sync   (main_restarted_sync),
        .ring_restart_ack_sync (ring_restart_ack_sync),
        .config_write          (config_write),
        .config_write_index    (config_write_index),
        .config_write_value    (config_write_value),
        .snapshot_write        (snapshot_write),
        .config_request        (config_request),
        .config_index          (config_index),
        .config_value          (config_value),
        .snapshot_request      (snapshot_request),
        .ring_restarted        (ring_restarted),
        .main_restart_ack      (main_restart_ack),
        .access_ready          (access_ready),
        .config_busy           (config_busy),
        .snapshot_busy         (snapshot_busy),
        .snapshot_valid        (snapshot_valid),
        .config_load           (config_load),
        .snapshot_load         (snapshot_load)
    );

    // ring-domain copies
    amc_ring_copy u_copy (
        .ring_clk           (ring_clk),
        .scan_en            (scan_en),
        .config_write       (config_write),
        .config_write_index (config_write_index),
        .config_write_value (config_write_value),
        .config_load        (config_load),
        .held_share         (held_share),
        .snapshot_load      (snapshot_load),
        .held_count         (held_count),
        .share_copy         (share_copy),
        .count_copy         (count_copy)
    );

    // synchronizers into the ring domain
    amc_sync u_config_ack_sync (
        .clk      (ring_clk),
        .reset    (ring_reset),
        .data_in  (config_ack),
        .data_out (config_ack_sync)
    );

    amc_sync u_snapshot_ack_sync (
        .clk      (ring_clk),
        .reset    (ring_reset),
        .data_in  (snapshot_ack),
        .data_out (snapshot_ack_sync)
    );

    amc_sync u_main_restarted_sync (
        .clk      (ring_clk),
        .reset    (ring_reset),
        .data_in  (main_restarted),
        .data_out (main_restarted_sync)
    );

    amc_sync u_ring_restart_ack_sync (
        .clk      (ring_clk),
        .reset    (ring_reset),
        .data_in  (ring_restart_ack),
        .data_out (ring_restart_ack_sync)
    );

    // synchronizers into the main domain
    amc_sync u_config_request_sync (
        .clk      (clk),
        .reset    (reset),
        .data_in  (config_request),
        .data_out (config_request_sync)
    );

    amc_sync u_snapshot_request_sync (
        .clk      (clk),
        .reset    (reset),
        .data_in  (snapshot_request),
        .data_out (snapshot_request_sync)
    );

    amc_sync u_ring_restarted_sync (
        .clk      (clk),
        .reset    (reset),
        .data_in  (ring_restarted),
        .data_out (ring_restarted_sync)
    );

    amc_sync u_main_restart_ack_sync (
        .clk      (clk),
        .reset    (reset),
        .data_in  (main_restart_ack),
        .data_out (main_restart_ack_sync)
    );

    // main side of the handshakes and the share registers
    amc_ring_config u_config (
        .clk                   (clk),
        .reset                 (reset),
        .scan_en               (scan_en),
        .config_request_sync   (config_request_sync),
        .config_index          (config_index),
        .config_value          (config_value),
        .snapshot_request_sync (snapshot_request_sync),
        .ring_restarted_sync   (ring_restarted_sync),
        .main_restart_ack_sync (main_restart_ack_sync),
        .config_ack            (config_ack),
        .snapshot_ack          (snapshot_ack),
        .main_restarted        (main_restarted),
        .ring_restart_ack      (ring_restart_ack),
        .capture               (capture),
        .share                 (share),
        .held_share            (held_share)
    );

    // event counters and held snapshot
    amc_counter_bank u_counters (
        .clk             (clk),
        .reset           (reset),
        .evt_request     (evt_request),
        .evt_read_grant  (evt_read_grant),
        .evt_write_grant (evt_write_grant),
        .evt_beat        (evt_beat),
        .evt_stall       (evt_stall),
        .evt_blocked     (evt_blocked),
        .count           (count)
    );

    amc_counter_snapshot u_snapshot (
        .clk        (clk),
        .scan_en    (scan_en),
        .capture    (capture),
        .count      (count),
        .held_count (held_count)
    );

endmodule

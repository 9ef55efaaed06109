module amc_ring_config (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        config_request_sync,
    input  wire [1:0]  config_index,
    input  wire [6:0]  config_value,
    input  wire        snapshot_request_sync,
    input  wire        ring_restarted_sync,
    input  wire        main_restart_ack_sync,
    output reg         config_ack,
    output reg         snapshot_ack,
    output reg         main_restarted,
    output reg         ring_restart_ack,
    output wire        capture,
    output wire [27:0] share,
    output reg  [27:0] held_share
);

    genvar n;

    wire apply;
    wire held_clk;

    assign apply = config_request_sync & ~config_ack & ~main_restarted;
    assign capture = snapshot_request_sync & ~snapshot_ack & ~main_restarted;

    // main restart, held until the ring has seen it so that a short reset is
    // never missed. the ring drops its requests as it acknowledges, and this
    // register keeps them blocked for one more cycle, which covers a request
    // synchronizer that resolves a cycle later than the acknowledge
    always @(posedge clk) begin
        if (reset) begin
            main_restarted <= 1'b1;
        end else if (main_restart_ack_sync) begin
            main_restarted <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            ring_restart_ack <= 1'b0;
        end else begin
            ring_restart_ack <= ring_restarted_sync;
        end
    end

    // transfer acknowledges
    always @(posedge clk) begin
        if (reset) begin
            config_ack <= 1'b0;
        end else if (~config_request_sync) begin
            config_ack <= 1'b0;
        end else if (apply) begin
            config_ack <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            snapshot_ack <= 1'b0;
        end else if (~snapshot_request_sync) begin
            snapshot_ack <= 1'b0;
        end else if (capture) begin
            snapshot_ack <= 1'b1;
        end
    end

    // share registers
    generate
        for (n = 0; n < 4; n = n + 1) begin : g_share
            reg [6:0] value;

            always @(posedge clk) begin
                if (reset) begin
                    value <= 7'd48;
                end else if (apply & (config_index == n)) begin
                    value <= config_value;
                end
            end

            assign share[7 * n +: 7] = value;
        end
    endgenerate

    // held shares for the ring's reload
    // no reset and no forced clock in reset, because the ring may be copying
    // them when a main reset arrives
    amc_clock_gate u_held_gate (
        .clk       (clk),
        .enable    (capture),
        .reset     (1'b0),
        .scan_en   (scan_en),
        .gated_clk (held_clk)
    );

    always @(posedge held_clk) begin
        held_share <= share;
    end

endmodule

`include "amc_config.vh"

module amc_return_order (
    input  wire       clk,
    input  wire       reset,
    input  wire [3:0] read_grant,
    input  wire       capture_valid,
    input  wire [3:0] ret_credit,
    output wire       buffer_write,
    output wire [5:0] buffer_write_address,
    output wire       buffer_read,
    output wire [5:0] buffer_read_address,
    output wire       bus_load,
    output wire       bus_from_buffer,
    output reg  [3:0] bus_valid,
    output reg        release_valid,
    output reg  [1:0] release_slice
);

    localparam ENTRIES = 64;
    localparam [3:0] RETURN_CREDITS = 4'd8;
    localparam SPACING = 16 / `AMC_WORDS_PER_PASS;
    localparam WAIT_BITS = $clog2(SPACING + 2);
    localparam integer WAIT_AFTER_BYPASS = SPACING;
    localparam integer WAIT_AFTER_DRAIN = SPACING + 1;
    localparam [WAIT_BITS-1:0] WAIT_ONE = 1;
    localparam [WAIT_BITS-1:0] WAIT_TWO = 2;

    genvar slice;
    integer index;
    integer step;

    wire        allocate;
    reg  [1:0]  allocate_slice;
    wire [5:0]  allocated_entry;
    wire        link;
    reg  [5:0]  link_tail;
    reg         link_queued;
    wire [5:0]  released_entry;
    wire [1:0]  released_slice;
    wire [3:0]  drain_ready;
    wire [3:0]  bypass_ready;
    wire [23:0] heads;
    reg  [3:0]  drain_grant;
    reg  [1:0]  candidate;
    reg  [1:0]  last_drain;
    reg  [1:0]  drain_index;
    reg  [5:0]  drain_entry;
    wire        drain;
    wire        bypass;
    reg         drain_pending;
    reg  [1:0]  drain_slice_pending;
    reg  [5:0]  drain_entry_pending;
    reg  [5:0]  free_list [0:ENTRIES-1];
    reg  [5:0]  free_read;
    reg  [5:0]  free_write;
    reg  [5:0]  next_entry [0:ENTRIES-1];
    reg  [7:0]  fill_list [0:ENTRIES-1];
    reg  [5:0]  fill_write;
    reg  [5:0]  fill_read;
    reg  [6:0]  fill_count;
    reg  [5:0]  fill_entry;
    reg  [1:0]  fill_slice;
    wire [5:0]  fill_read_following;
    wire [7:0]  fill_arrival;
    wire [7:0]  fill_following;
    wire [3:0]  queued_nonzero;
    wire [23:0] tails;

    // allocation on a read grant
    assign allocate = |read_grant;
    assign allocated_entry = free_list[free_read];

    always @(*) begin
        allocate_slice = 2'd0;
        for (index = 0; index < 4; index = index + 1) begin
            if (read_grant[index]) begin
                allocate_slice = index[1:0];
            end
        end
    end

    // free list, every entry free after reset
    always @(posedge clk) begin
        if (reset) begin
            free_read <= 6'd0;
            free_write <= 6'd0;
        end else begin
            if (allocate) begin
                free_read <= free_read + 6'd1;
            end
            if (bus_load) begin
                free_write <= free_write + 6'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            for (index = 0; index < ENTRIES; index = index + 1) begin
                free_list[index] <= index[5:0];
            end
        end else if (bus_load) begin
            free_list[free_write] <= released_entry;
        end
    end

    // captured bursts arrive in read grant order, because commands reach the
    // macro in grant order and it returns reads in command order
    assign fill_arrival = {allocate_slice, allocated_entry};
    assign fill_read_following = fill_read + 6'd1;
    assign fill_following = fill_list[fill_read_following];

    always @(posedge clk) begin
        if (allocate) begin
            fill_list[fill_write] <= fill_arrival;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            fill_write <= 6'd0;
            fill_read <= 6'd0;
            fill_count <= 7'd0;
        end else begin
            if (allocate) begin
                fill_write <= fill_write + 6'd1;
            end
            if (capture_valid) begin
                fill_read <= fill_read_following;
            end
            if (allocate & ~capture_valid) begin
                fill_count <= fill_count + 7'd1;
            end
            if (capture_valid & ~allocate) begin
                fill_count <= fill_count - 7'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            fill_entry <= 6'd0;
            fill_slice <= 2'd0;
        end else if (capture_valid) begin
            if (fill_count == 7'd1) begin
                fill_entry <= allocated_entry;
                fill_slice <= allocate_slice;
            end else begin
                fill_entry <= fill_following[5:0];
                fill_slice <= fill_following[7:6];
            end
        end else if (fill_count == 7'd0) begin
            fill_entry <= allocated_entry;
            fill_slice <= allocate_slice;
        end
    end

    assign buffer_write = capture_valid;
    assign buffer_write_address = fill_entry;

    // links of the slice queues
    always @(*) begin
        link_tail = 6'd0;
        link_queued = 1'b0;
        for (index = 0; index < 4; index = index + 1) begin
            if (read_grant[index]) begin
                link_tail = tails[6*index +: 6];
                link_queued = queued_nonzero[index];
            end
        end
    end

    assign link = allocate & link_queued;

    always @(posedge clk) begin
        if (link) begin
            next_entry[link_tail] <= allocated_entry;
        end
    end

    // drain, round robin among slices with a filled head, a credit and spacing
    always @(*) begin
        drain_grant = 4'd0;
        for (step = 4; step >= 1; step = step - 1) begin
            candidate = last_drain + step[1:0];
            if (drain_ready[candidate]) begin
                drain_grant = 4'd0;
                drain_grant[candidate] = 1'b1;
            end
        end
    end

    always @(*) begin
        drain_index = last_drain;
        drain_entry = 6'd0;
        for (index = 0; index < 4; index = index + 1) begin
            if (drain_grant[index]) begin
                drain_index = index[1:0];
                drain_entry = heads[6*index +: 6];
            end
        end
    end

    assign drain = |drain_grant;
    assign buffer_read = drain;
    assign buffer_read_address = drain_entry;

    always @(posedge clk) begin
        if (reset) begin
            last_drain <= 2'd3;
            drain_pending <= 1'b0;
            drain_slice_pending <= 2'd0;
            drain_entry_pending <= 6'd0;
        end else begin
            last_drain <= drain_index;
            drain_pending <= drain;
            drain_slice_pending <= drain_index;
            drain_entry_pending <= drain_entry;
        end
    end

    // a drained burst reaches the bus register the cycle after its buffer
    // read and takes that cycle's bus slot from a bypass
    assign bypass = capture_valid & ~drain_pending & bypass_ready[fill_slice];

    assign bus_load = drain_pending | bypass;
    assign bus_from_buffer = drain_pending;
    assign released_entry = drain_pending ? drain_entry_pending : fill_entry;
    assign released_slice = drain_pending ? drain_slice_pending : fill_slice;

    always @(posedge clk) begin
        if (reset) begin
            bus_valid <= 4'd0;
            release_valid <= 1'b0;
            release_slice <= 2'd0;
        end else begin
            bus_valid <= {4{bus_load}} & (4'd1 << released_slice);
            release_valid <= bus_load;
            release_slice <= released_slice;
        end
    end

    generate
        for (slice = 0; slice < 4; slice = slice + 1) begin : slices
            wire                 allocate_here;
            wire                 drain_here;
            wire                 bypass_here;
            wire                 fill_here;
            wire                 pop_here;
            wire [5:0]           head_following;
            reg  [5:0]           head;
            reg  [5:0]           tail;
            reg  [6:0]           queued;
            reg  [6:0]           filled;
            reg  [3:0]           credits;
            reg  [WAIT_BITS-1:0] wait_cycles;

            assign allocate_here = read_grant[slice];
            assign drain_here = drain_grant[slice];
            assign bypass_here = bypass & (fill_slice == slice);
            assign fill_here = capture_valid & (fill_slice == slice) & ~bypass;
            assign pop_here = drain_here | bypass_here;
            assign head_following = next_entry[head];

            // queue of entries in grant order
            always @(posedge clk) begin
                if (reset) begin
                    head <= 6'd0;
                    tail <= 6'd0;
                    queued <= 7'd0;
                end else begin
                    if (allocate_here) begin
                        tail <= allocated_entry;
                    end
                    if (pop_here) begin
                        if (queued == 7'd1) begin
                            head <= allocated_entry;
                        end else begin
                            head <= head_following;
                        end
                    end else if (queued == 7'd0) begin
                        head <= allocated_entry;
                    end
                    if (allocate_here & ~pop_here) begin
                        queued <= queued + 7'd1;
                    end
                    if (pop_here & ~allocate_here) begin
                        queued <= queued - 7'd1;
                    end
                end
            end

            // entries captured and waiting in the buffer
            always @(posedge clk) begin
                if (reset) begin
                    filled <= 7'd0;
                end else if (fill_here & ~drain_here) begin
                    filled <= filled + 7'd1;
                end else if (drain_here & ~fill_here) begin
                    filled <= filled - 7'd1;
                end
            end

            // return credits
            always @(posedge clk) begin
                if (reset) begin
                    credits <= RETURN_CREDITS;
                end else if (pop_here & ~ret_credit[slice]) begin
                    credits <= credits - 4'd1;
                end else if (ret_credit[slice] & ~pop_here) begin
                    credits <= credits + 4'd1;
                end
            end

            // beat spacing is counted to the bus slot, which a bypass fills
            // one cycle after its decision and a drain two cycles after
            always @(posedge clk) begin
                if (reset) begin
                    wait_cycles <= {WAIT_BITS{1'b0}};
                end else if (drain_here) begin
                    wait_cycles <= WAIT_AFTER_DRAIN[WAIT_BITS-1:0];
                end else if (bypass_here) begin
                    wait_cycles <= WAIT_AFTER_BYPASS[WAIT_BITS-1:0];
                end else if (wait_cycles != {WAIT_BITS{1'b0}}) begin
                    wait_cycles <= wait_cycles - WAIT_ONE;
                end
            end

            assign drain_ready[slice] = (filled != 7'd0) & (credits != 4'd0) & (wait_cycles <= WAIT_TWO);
            assign bypass_ready[slice] = (filled == 7'd0) & (credits != 4'd0) & (wait_cycles <= WAIT_ONE);
            assign queued_nonzero[slice] = (queued != 7'd0);
            assign heads[6*slice +: 6] = head;
            assign tails[6*slice +: 6] = tail;
        end
    endgenerate

endmodule

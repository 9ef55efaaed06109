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
    localparam [0:0] DRAIN_AFTER_DRAIN = (SPACING + 1 <= 2);
    localparam [0:0] DRAIN_AFTER_BYPASS = (SPACING <= 2);
    localparam [0:0] BYPASS_AFTER_BYPASS = (SPACING <= 1);
    localparam [WAIT_BITS-1:0] WAIT_ONE = 1;
    localparam [WAIT_BITS-1:0] WAIT_TWO = 2;

    genvar slice;
    integer index;
    integer other;

    wire        allocate;
    reg  [1:0]  allocate_slice;
    reg         appending;
    reg  [3:0]  append_grant;
    reg  [1:0]  append_slice;
    reg  [5:0]  append_entry;
    wire        link;
    reg  [5:0]  link_tail;
    reg         link_queued;
    wire [5:0]  released_entry;
    wire [1:0]  released_slice;
    reg  [5:0]  release_entry;
    wire [3:0]  drain_ready;
    wire [3:0]  bypass_ready;
    wire [3:0]  bypass_grant;
    wire [23:0] heads;
    reg  [3:0]  drain_grant;
    reg  [1:0]  rank [0:3];
    reg  [3:0]  ahead [0:3];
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

    // an entry leaves the free list on a read grant and joins its slice's
    // queue and the fill order a cycle later, long before its burst returns
    assign allocate = |read_grant;

    always @(*) begin
        allocate_slice = 2'd0;
        for (index = 0; index < 4; index = index + 1) begin
            if (read_grant[index]) begin
                allocate_slice = index[1:0];
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            appending <= 1'b0;
            append_grant <= 4'd0;
            append_slice <= 2'd0;
            append_entry <= 6'd0;
        end else begin
            appending <= allocate;
            append_grant <= read_grant;
            append_slice <= allocate_slice;
            append_entry <= free_list[free_read];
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
            if (release_valid) begin
                free_write <= free_write + 6'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            for (index = 0; index < ENTRIES; index = index + 1) begin
                free_list[index] <= index[5:0];
            end
        end else if (release_valid) begin
            free_list[free_write] <= release_entry;
        end
    end

    // captured bursts arrive in read grant order, because commands reach the
    // macro in grant order and it returns reads in command order
    assign fill_arrival = {append_slice, append_entry};
    assign fill_read_following = fill_read + 6'd1;
    assign fill_following = fill_list[fill_read_following];

    always @(posedge clk) begin
        if (appending) begin
            fill_list[fill_write] <= fill_arrival;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            fill_write <= 6'd0;
            fill_read <= 6'd0;
            fill_count <= 7'd0;
        end else begin
            if (appending) begin
                fill_write <= fill_write + 6'd1;
            end
            if (capture_valid) begin
                fill_read <= fill_read_following;
            end
            if (appending & ~capture_valid) begin
                fill_count <= fill_count + 7'd1;
            end
            if (capture_valid & ~appending) begin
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
                fill_entry <= append_entry;
                fill_slice <= append_slice;
            end else begin
                fill_entry <= fill_following[5:0];
                fill_slice <= fill_following[7:6];
            end
        end else if (fill_count == 7'd0) begin
            fill_entry <= append_entry;
            fill_slice <= append_slice;
        end
    end

    assign buffer_write = capture_valid;
    assign buffer_write_address = fill_entry;

    // links of the slice queues
    always @(*) begin
        link_tail = 6'd0;
        link_queued = 1'b0;
        for (index = 0; index < 4; index = index + 1) begin
            if (append_grant[index]) begin
                link_tail = tails[6*index +: 6];
                link_queued = queued_nonzero[index];
            end
        end
    end

    assign link = appending & link_queued;

    always @(posedge clk) begin
        if (link) begin
            next_entry[link_tail] <= append_entry;
        end
    end

    // drain, round robin among slices with a filled head, a credit and spacing
    always @(*) begin
        for (index = 0; index < 4; index = index + 1) begin
            rank[index] = index[1:0] - last_drain - 2'd1;
        end
        for (index = 0; index < 4; index = index + 1) begin
            for (other = 0; other < 4; other = other + 1) begin
                ahead[index][other] = (rank[other] < rank[index]);
            end
            drain_grant[index] = drain_ready[index] & ~|(drain_ready & ahead[index]);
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
    assign bypass = |bypass_grant;

    assign bus_load = drain_pending | bypass;
    assign bus_from_buffer = drain_pending;
    assign released_entry = drain_pending ? drain_entry_pending : fill_entry;
    assign released_slice = drain_pending ? drain_slice_pending : fill_slice;

    always @(posedge clk) begin
        if (reset) begin
            bus_valid <= 4'd0;
            release_valid <= 1'b0;
            release_slice <= 2'd0;
            release_entry <= 6'd0;
        end else begin
            bus_valid <= {4{bus_load}} & (4'd1 << released_slice);
            release_valid <= bus_load;
            release_slice <= released_slice;
            release_entry <= released_entry;
        end
    end

    generate
        for (slice = 0; slice < 4; slice = slice + 1) begin : slices
            wire                 append_here;
            wire                 drain_here;
            wire                 bypass_here;
            wire                 fill_here;
            wire                 pop_here;
            wire [5:0]           second_following;
            reg  [5:0]           head;
            reg  [5:0]           second;
            reg  [5:0]           tail;
            reg  [6:0]           queued;
            reg  [6:0]           filled;
            reg  [3:0]           credits;
            reg  [WAIT_BITS-1:0] wait_cycles;
            reg                  filled_any;
            reg                  credit_any;
            reg                  drain_spaced;
            reg                  bypass_spaced;
            wire [WAIT_BITS-1:0] wait_following;

            assign append_here = append_grant[slice];
            assign drain_here = drain_grant[slice];
            assign bypass_here = capture_valid & ~drain_pending & (fill_slice == slice) & bypass_ready[slice];
            assign fill_here = capture_valid & (fill_slice == slice) & ~bypass_here;
            assign pop_here = drain_here | bypass_here;
            assign second_following = next_entry[second];
            assign bypass_grant[slice] = bypass_here;

            // queue of entries in grant order, its first two in registers so
            // that a pop selects no linked entry through the decision
            always @(posedge clk) begin
                if (reset) begin
                    head <= 6'd0;
                    second <= 6'd0;
                    tail <= 6'd0;
                    queued <= 7'd0;
                end else begin
                    if (append_here) begin
                        tail <= append_entry;
                    end
                    if (pop_here) begin
                        head <= (queued == 7'd1) ? append_entry : second;
                        second <= (queued == 7'd2) ? append_entry : second_following;
                    end else begin
                        if (queued == 7'd0) begin
                            head <= append_entry;
                        end
                        if (queued == 7'd1) begin
                            second <= append_entry;
                        end
                    end
                    if (append_here & ~pop_here) begin
                        queued <= queued + 7'd1;
                    end
                    if (pop_here & ~append_here) begin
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

            // the eligibility flags are formed for every case of fill, drain
            // and bypass, and the decisions only select one
            always @(posedge clk) begin
                if (reset) begin
                    filled_any <= 1'b0;
                end else begin
                    case ({fill_here, drain_here})
                        2'b10: filled_any <= 1'b1;
                        2'b01: filled_any <= (filled != 7'd1);
                        default: filled_any <= (filled != 7'd0);
                    endcase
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

            always @(posedge clk) begin
                if (reset) begin
                    credit_any <= 1'b1;
                end else begin
                    case ({pop_here, ret_credit[slice]})
                        2'b10: credit_any <= (credits > 4'd1);
                        2'b01: credit_any <= 1'b1;
                        default: credit_any <= (credits != 4'd0);
                    endcase
                end
            end

            assign wait_following = (wait_cycles == {WAIT_BITS{1'b0}}) ? wait_cycles : wait_cycles - WAIT_ONE;

            // beat spacing is counted to the bus slot, which a bypass fills
            // one cycle after its decision and a drain two cycles after
            always @(posedge clk) begin
                if (reset) begin
                    wait_cycles <= {WAIT_BITS{1'b0}};
                end else if (drain_here) begin
                    wait_cycles <= WAIT_AFTER_DRAIN[WAIT_BITS-1:0];
                end else if (bypass_here) begin
                    wait_cycles <= WAIT_AFTER_BYPASS[WAIT_BITS-1:0];
                end else begin
                    wait_cycles <= wait_following;
                end
            end

            always @(posedge clk) begin
                if (reset) begin
                    drain_spaced <= 1'b1;
                    bypass_spaced <= 1'b1;
                end else if (drain_here) begin
                    drain_spaced <= DRAIN_AFTER_DRAIN;
                    bypass_spaced <= 1'b0;
                end else if (bypass_here) begin
                    drain_spaced <= DRAIN_AFTER_BYPASS;
                    bypass_spaced <= BYPASS_AFTER_BYPASS;
                end else begin
                    drain_spaced <= (wait_following <= WAIT_TWO);
                    bypass_spaced <= (wait_following <= WAIT_ONE);
                end
            end

            assign drain_ready[slice] = filled_any & credit_any & drain_spaced;
            assign bypass_ready[slice] = ~filled_any & credit_any & bypass_spaced;
            assign queued_nonzero[slice] = (queued != 7'd0);
            assign heads[6*slice +: 6] = head;
            assign tails[6*slice +: 6] = tail;
        end
    endgenerate

endmodule

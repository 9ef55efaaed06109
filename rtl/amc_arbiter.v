module amc_arbiter #(
    parameter SKID_DEPTH = 8
) (
    input  wire        clk,
    input  wire        reset,
    input  wire [3:0]  bst_want,
    input  wire [3:0]  bst_want_write,
    input  wire [27:0] share,
    input  wire        command_accepted,
    input  wire        release_valid,
    input  wire [1:0]  release_slice,
    output reg  [3:0]  bst_grant,
    output reg  [3:0]  evt_read_grant,
    output reg  [3:0]  evt_write_grant,
    output reg         evt_blocked
);

    localparam [6:0] BUFFER_ENTRIES = 7'd64;
    localparam [6:0] RESERVE = 7'd16;
    localparam [6:0] FLOOR = 7'd4;
    localparam [3:0] SKID_CREDITS = SKID_DEPTH;

    genvar slice;
    integer step;
    integer other;

    wire [3:0] head_valid;
    wire [3:0] head_write;
    wire [3:0] share_room;
    wire [3:0] floor_room;
    wire [3:0] released;
    wire [3:0] read_room;
    wire [3:0] eligible;
    wire [3:0] blocked;
    wire [3:0] read_grant;
    wire [3:0] write_grant;
    wire       any_grant;
    wire       any_read_grant;
    reg  [3:0] grant;
    reg  [1:0] rank [0:3];
    reg  [3:0] ahead [0:3];
    reg  [1:0] last_grant;
    reg  [1:0] grant_index;
    reg  [6:0] free_entries;
    reg        buffer_room;
    reg        buffer_open;
    reg  [3:0] skid_credits;
    reg        skid_room;

    // eligibility of each slice's oldest burst
    assign read_room = {4{buffer_room}} & share_room & ({4{buffer_open}} | floor_room);
    assign eligible = head_valid & (head_write | read_room);
    assign blocked = head_valid & ~head_write & ~read_room;

    // round robin, starting after the last slice granted
    always @(*) begin
        for (step = 0; step < 4; step = step + 1) begin
            rank[step] = step[1:0] - last_grant - 2'd1;
        end
        for (step = 0; step < 4; step = step + 1) begin
            for (other = 0; other < 4; other = other + 1) begin
                ahead[step][other] = (rank[other] < rank[step]);
            end
            grant[step] = skid_room & eligible[step] & ~|(eligible & ahead[step]);
        end
    end

    always @(*) begin
        grant_index = last_grant;
        for (step = 0; step < 4; step = step + 1) begin
            if (grant[step]) begin
                grant_index = step[1:0];
            end
        end
    end

    assign read_grant = grant & ~head_write;
    assign write_grant = grant & head_write;
    assign any_grant = |grant;
    assign any_read_grant = |read_grant;

    always @(posedge clk) begin
        if (reset) begin
            last_grant <= 2'd3;
        end else begin
            last_grant <= grant_index;
        end
    end

    // grant and event registers
    always @(posedge clk) begin
        if (reset) begin
            bst_grant <= 4'd0;
            evt_read_grant <= 4'd0;
            evt_write_grant <= 4'd0;
            evt_blocked <= 1'b0;
        end else begin
            bst_grant <= grant;
            evt_read_grant <= read_grant;
            evt_write_grant <= write_grant;
            evt_blocked <= |blocked;
        end
    end

    // free return buffer entries, reserved by a read grant and given back by
    // the return order
    always @(posedge clk) begin
        if (reset) begin
            free_entries <= BUFFER_ENTRIES;
        end else if (any_read_grant & ~release_valid) begin
            free_entries <= free_entries - 7'd1;
        end else if (release_valid & ~any_read_grant) begin
            free_entries <= free_entries + 7'd1;
        end
    end

    // each room flag is formed for every case of grant and release, and the
    // grant only selects one
    always @(posedge clk) begin
        if (reset) begin
            buffer_room <= 1'b1;
        end else begin
            case ({any_read_grant, release_valid})
                2'b10: buffer_room <= (free_entries > 7'd1);
                2'b01: buffer_room <= 1'b1;
                default: buffer_room <= (free_entries != 7'd0);
            endcase
        end
    end

    // above the reserve any slice may take an entry, and below it only a
    // slice that holds fewer than the floor, so that the stalled slices
    // together leave an entry for each port that still drains
    always @(posedge clk) begin
        if (reset) begin
            buffer_open <= 1'b1;
        end else begin
            case ({any_read_grant, release_valid})
                2'b10: buffer_open <= (free_entries > RESERVE + 7'd1);
                2'b01: buffer_open <= (free_entries >= RESERVE);
                default: buffer_open <= (free_entries > RESERVE);
            endcase
        end
    end

    // skid credits, spent by a grant and returned by a command that the
    // macro accepted
    always @(posedge clk) begin
        if (reset) begin
            skid_credits <= SKID_CREDITS;
        end else if (any_grant & ~command_accepted) begin
            skid_credits <= skid_credits - 4'd1;
        end else if (command_accepted & ~any_grant) begin
            skid_credits <= skid_credits + 4'd1;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            skid_room <= 1'b1;
        end else begin
            case ({any_grant, command_accepted})
                2'b10: skid_room <= (skid_credits > 4'd1);
                2'b01: skid_room <= 1'b1;
                default: skid_room <= (skid_credits != 4'd0);
            endcase
        end
    end

    generate
        for (slice = 0; slice < 4; slice = slice + 1) begin : slices
            wire [6:0] share_value;
            wire       below_limit;
            wire       within_limit;
            wire       below_limit_less_one;
            reg  [6:0] limit;
            reg  [6:0] limit_less_one;
            reg  [6:0] held;
            reg        room;
            reg        below_floor;

            assign share_value = share[7*slice +: 7];
            assign released[slice] = release_valid & (release_slice == slice);

            amc_type_fifo u_types (
                .clk        (clk),
                .reset      (reset),
                .push       (bst_want[slice]),
                .push_write (bst_want_write[slice]),
                .pop        (grant[slice]),
                .head_valid (head_valid[slice]),
                .head_write (head_write[slice])
            );

            // share limit, shares above 64 act as 64
            always @(posedge clk) begin
                if (reset) begin
                    limit <= 7'd48;
                    limit_less_one <= 7'd47;
                end else if (share_value[6]) begin
                    limit <= 7'd64;
                    limit_less_one <= 7'd63;
                end else if (share_value == 7'd0) begin
                    limit <= 7'd0;
                    limit_less_one <= 7'd0;
                end else begin
                    limit <= share_value;
                    limit_less_one <= share_value - 7'd1;
                end
            end

            // entries held from read grant to release
            always @(posedge clk) begin
                if (reset) begin
                    held <= 7'd0;
                end else if (read_grant[slice] & ~released[slice]) begin
                    held <= held + 7'd1;
                end else if (released[slice] & ~read_grant[slice]) begin
                    held <= held - 7'd1;
                end
            end

            assign below_limit = (held < limit);
            assign within_limit = (held <= limit);
            assign below_limit_less_one = (held < limit_less_one);

            always @(posedge clk) begin
                if (reset) begin
                    room <= 1'b1;
                end else begin
                    case ({read_grant[slice], released[slice]})
                        2'b10: room <= below_limit_less_one;
                        2'b01: room <= within_limit;
                        default: room <= below_limit;
                    endcase
                end
            end

            always @(posedge clk) begin
                if (reset) begin
                    below_floor <= 1'b1;
                end else begin
                    case ({read_grant[slice], released[slice]})
                        2'b10: below_floor <= (held < FLOOR - 7'd1);
                        2'b01: below_floor <= (held <= FLOOR);
                        default: below_floor <= (held < FLOOR);
                    endcase
                end
            end

            assign share_room[slice] = room;
            assign floor_room[slice] = below_floor;
        end
    endgenerate

endmodule

module amc_counter_bank (
    input  wire         clk,
    input  wire         reset,
    input  wire [3:0]   evt_request,
    input  wire [3:0]   evt_read_grant,
    input  wire [3:0]   evt_write_grant,
    input  wire [3:0]   evt_beat,
    input  wire         evt_stall,
    input  wire         evt_blocked,
    output wire [575:0] count
);

    genvar n;
    genvar i;

    wire [17:0] events;
    reg  [17:0] event_seen;

    // counter order, as in the register map
    generate
        for (n = 0; n < 4; n = n + 1) begin : g_slice
            assign events[4 * n] = evt_request[n];
            assign events[4 * n + 1] = evt_read_grant[n];
            assign events[4 * n + 2] = evt_write_grant[n];
            assign events[4 * n + 3] = evt_beat[n];
        end
    endgenerate

    assign events[16] = evt_stall;
    assign events[17] = evt_blocked;

    // event registers beside the counters, because the events come from
    // registers spread over the slices and the hub
    always @(posedge clk) begin
        if (reset) begin
            event_seen <= 18'd0;
        end else begin
            event_seen <= events;
        end
    end

    // counters
    // the carry into the upper half comes from a register that holds whether
    // the lower half is all ones, so no clk cycle holds a 32-bit increment
    generate
        for (i = 0; i < 18; i = i + 1) begin : g_counter
            reg  [15:0] low;
            reg  [15:0] high;
            reg         low_full;
            wire [15:0] low_next;
            wire        carry;

            assign low_next = low + {15'd0, event_seen[i]};
            assign carry = event_seen[i] & low_full;

            always @(posedge clk) begin
                if (reset) begin
                    low <= 16'd0;
                    high <= 16'd0;
                    low_full <= 1'b0;
                end else begin
                    low <= low_next;
                    high <= high + {15'd0, carry};
                    low_full <= event_seen[i] ? (low == 16'hfffe) : (low == 16'hffff);
                end
            end

            assign count[32 * i +: 32] = {high, low};
        end
    endgenerate

endmodule

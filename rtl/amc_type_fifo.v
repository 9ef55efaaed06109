module amc_type_fifo (
    input  wire clk,
    input  wire reset,
    input  wire push,
    input  wire push_write,
    input  wire pop,
    output reg  head_valid,
    output reg  head_write
);

    localparam DEPTH = 16;
    localparam POINTER_BITS = $clog2(DEPTH);
    localparam [POINTER_BITS-1:0] POINTER_STEP = 1;
    localparam [POINTER_BITS:0] COUNT_ZERO = 0;
    localparam [POINTER_BITS:0] COUNT_ONE = 1;

    reg  [DEPTH-1:0]        types;
    reg  [POINTER_BITS-1:0] write_pointer;
    reg  [POINTER_BITS-1:0] read_pointer;
    reg  [POINTER_BITS:0]   count;
    wire [POINTER_BITS-1:0] read_following;
    wire                    stay_write;
    wire                    popped_write;
    wire                    stay_valid;
    wire                    popped_valid;

    assign read_following = read_pointer + POINTER_STEP;

    // the head sits in registers so that the arbiter reads no multiplexer,
    // and the grant only selects between the two heads formed ahead of it
    assign stay_write = (count == COUNT_ZERO) ? push_write : types[read_pointer];
    assign popped_write = (count == COUNT_ONE) ? push_write : types[read_following];
    assign stay_valid = (count != COUNT_ZERO) | push;
    assign popped_valid = (count > COUNT_ONE) | push;

    always @(posedge clk) begin
        if (reset) begin
            head_valid <= 1'b0;
            head_write <= 1'b0;
        end else if (pop) begin
            head_valid <= popped_valid;
            head_write <= popped_write;
        end else begin
            head_valid <= stay_valid;
            head_write <= stay_write;
        end
    end

    // pointers and occupancy
    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= {POINTER_BITS{1'b0}};
            read_pointer <= {POINTER_BITS{1'b0}};
            count <= COUNT_ZERO;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + POINTER_STEP;
            end
            if (pop) begin
                read_pointer <= read_following;
            end
            if (push & ~pop) begin
                count <= count + COUNT_ONE;
            end
            if (pop & ~push) begin
                count <= count - COUNT_ONE;
            end
        end
    end

    // burst types in queue order
    always @(posedge clk) begin
        if (reset) begin
            types <= {DEPTH{1'b0}};
        end else if (push) begin
            types[write_pointer] <= push_write;
        end
    end

endmodule

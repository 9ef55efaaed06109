module amc_sorted_fifo #(
    parameter WIDTH = 279,
    parameter DEPTH = 6
) (
    input  wire             clk,
    input  wire             reset,
    input  wire             scan_en,
    input  wire             write_valid,
    input  wire [WIDTH-1:0] write_data,
    output wire             read_valid,
    output wire [WIDTH-1:0] read_data,
    input  wire             read_pop
);

    // the request credits keep the FIFO from overflowing, so it has no full
    // flag, and one-hot pointers make the head an and-or over the entries
    reg  [DEPTH-1:0]       write_pointer;
    reg  [DEPTH-1:0]       read_pointer;
    reg  [DEPTH-1:0]       occupied;

    wire [DEPTH-1:0]       entry_write;
    wire [DEPTH-1:0]       entry_pop;
    wire [DEPTH*WIDTH-1:0] selected;
    reg  [WIDTH-1:0]       head;

    genvar i;
    integer k;

    assign entry_write = {DEPTH{write_valid}} & write_pointer;
    assign entry_pop = {DEPTH{read_pop}} & read_pointer;

    // pointers and occupancy
    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= {{(DEPTH-1){1'b0}}, 1'b1};
            read_pointer <= {{(DEPTH-1){1'b0}}, 1'b1};
            occupied <= {DEPTH{1'b0}};
        end else begin
            if (write_valid) begin
                write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
            end
            if (read_pop) begin
                read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
            end
            occupied <= (occupied & ~entry_pop) | entry_write;
        end
    end

    // entries
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
            wire             entry_clk;
            reg  [WIDTH-1:0] data;

            amc_clock_gate u_gate (.clk(clk), .enable(entry_write[i]), .reset(reset), .scan_en(scan_en), .gated_clk(entry_clk));

            always @(posedge entry_clk) begin
                data <= write_data;
            end

            assign selected[WIDTH*i +: WIDTH] = {WIDTH{read_pointer[i]}} & data;
        end
    endgenerate

    // head
    always @(*) begin
        head = {WIDTH{1'b0}};
        for (k = 0; k < DEPTH; k = k + 1) begin
            head = head | selected[WIDTH*k +: WIDTH];
        end
    end

    assign read_data = head;
    assign read_valid = |(occupied & read_pointer);

endmodule

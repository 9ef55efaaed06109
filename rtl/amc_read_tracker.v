module amc_read_tracker (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         launch_read,
    input  wire [31:0]  launch_words,
    input  wire [7:0]   launch_lanes,
    input  wire [9:0]   launch_tag,
    input  wire         launch_last,
    input  wire         head_pop,
    output wire [127:0] head_select,
    output wire [7:0]   head_lanes,
    output wire [9:0]   head_tag,
    output wire         head_last
);

    localparam ENTRY_BITS = 51;

    genvar lane;
    genvar word;

    reg                   head_valid;
    reg  [6:0]            write_pointer;
    reg  [6:0]            read_pointer;
    reg                   read_pending;
    reg                   spare_valid;
    reg  [ENTRY_BITS-1:0] spare_entry;
    wire [ENTRY_BITS-1:0] read_entry;
    wire [ENTRY_BITS-1:0] next_entry;
    wire [31:0]           next_words;
    wire [7:0]            next_lanes;
    wire [127:0]          next_select;
    reg  [146:0]          head_entry;
    wire                  stored;
    wire                  read_issue;
    wire                  head_load;
    wire                  spare_load;
    wire                  head_clk;
    wire                  spare_clk;

    // bits 63:51 of the memory word are written as zero and never read
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0]           read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    // entry memory
    amc_ram_64x64 u_ram (
        .clk           (clk),
        .write_enable  (launch_read),
        .write_address (write_pointer[5:0]),
        .write_data    ({13'd0, launch_last, launch_tag, launch_lanes, launch_words}),
        .write_mask    ({64{1'b1}}),
        .read_enable   (read_issue),
        .read_address  (read_pointer[5:0]),
        .read_data     (read_data)
    );

    assign read_entry = read_data[ENTRY_BITS-1:0];

    // pointers
    assign stored = (write_pointer != read_pointer);

    // the head and spare registers and the read in flight hold at most two
    // entries, so a read is issued only if one of them will be free when its
    // data arrive. The head alone is popped, at most once per cycle.
    assign read_issue = stored & ~(head_valid & ~head_pop & (spare_valid | read_pending));

    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= 7'd0;
            read_pointer <= 7'd0;
            read_pending <= 1'b0;
        end else begin
            if (launch_read) begin
                write_pointer <= write_pointer + 7'd1;
            end
            if (read_issue) begin
                read_pointer <= read_pointer + 7'd1;
            end
            read_pending <= read_issue;
        end
    end

    // prefetched head
    assign head_load = (~head_valid | head_pop) & (spare_valid | read_pending);
    assign spare_load = read_pending & head_valid & (spare_valid | ~head_pop);

    always @(posedge clk) begin
        if (reset) begin
            head_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            head_valid <= (head_valid & ~head_pop) | spare_valid | read_pending;
            spare_valid <= spare_load | (spare_valid & ~head_pop);
        end
    end

    amc_clock_gate u_head_gate (
        .clk       (clk),
        .enable    (head_load),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (head_clk)
    );

    // the word select of each lane is decoded before the head register, to
    // keep the decoder off the return path. A lane outside the mask selects
    // no word.
    assign next_entry = spare_valid ? spare_entry : read_entry;
    assign next_words = next_entry[31:0];
    assign next_lanes = next_entry[39:32];

    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : lanes
            for (word = 0; word < 16; word = word + 1) begin : words
                assign next_select[16*lane+word] = next_lanes[lane] & (next_words[4*lane +: 4] == word);
            end
        end
    endgenerate

    always @(posedge head_clk) begin
        head_entry <= {next_entry[50:32], next_select};
    end

    amc_clock_gate u_spare_gate (
        .clk       (clk),
        .enable    (spare_load),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (spare_clk)
    );

    always @(posedge spare_clk) begin
        spare_entry <= read_entry;
    end

    assign {head_last, head_tag, head_lanes, head_select} = head_entry;

endmodule

module amc_return_fifo (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         beat_valid,
    input  wire [9:0]   beat_tag,
    input  wire [7:0]   beat_mask,
    input  wire         beat_last,
    input  wire [255:0] beat_data,
    output reg          rsp_valid,
    input  wire         rsp_ready,
    output reg  [9:0]   rsp_tag,
    output reg  [7:0]   rsp_mask,
    output reg          rsp_last,
    output reg  [255:0] rsp_data,
    output reg          beat_returned
);

    // the top sends a burst only against a credit, which comes back on
    // ret_credit the cycle after its beat is accepted. Eight credits keep one
    // burst per cycle over a round trip of up to eight cycles, of which the
    // slice takes four. The output register is one of the eight entries.
    localparam RETURN_CREDITS = 8;
    localparam STORED = RETURN_CREDITS - 1;
    localparam WIDTH = 275;

    integer index;
    genvar entry_index;

    wire [WIDTH-1:0]        incoming;
    wire [STORED*WIDTH-1:0] stored;
    reg  [WIDTH-1:0]        selected;
    reg  [STORED-1:0]       tail;
    reg  [STORED-1:0]       head;
    reg  [2:0]              count;
    wire                    stored_empty;
    wire                    output_free;
    wire                    output_load;
    wire                    take_stored;
    wire                    put_stored;
    wire [WIDTH-1:0]        output_next;
    wire                    output_clk;

    assign incoming = {beat_last, beat_mask, beat_tag, beat_data};

    // flow control
    assign stored_empty = (count == 3'd0);
    assign output_free = ~rsp_valid | rsp_ready;
    assign output_load = output_free & (beat_valid | ~stored_empty);
    assign take_stored = output_free & ~stored_empty;
    assign put_stored = beat_valid & ~(output_free & stored_empty);

    always @(posedge clk) begin
        if (reset) begin
            count <= 3'd0;
            tail <= {{(STORED - 1){1'b0}}, 1'b1};
            head <= {{(STORED - 1){1'b0}}, 1'b1};
        end else begin
            if (put_stored & ~take_stored) begin
                count <= count + 3'd1;
            end
            if (take_stored & ~put_stored) begin
                count <= count - 3'd1;
            end
            if (put_stored) begin
                tail <= {tail[STORED-2:0], tail[STORED-1]};
            end
            if (take_stored) begin
                head <= {head[STORED-2:0], head[STORED-1]};
            end
        end
    end

    // stored beats
    generate
        for (entry_index = 0; entry_index < STORED; entry_index = entry_index + 1) begin : entries
            wire            entry_clk;
            reg [WIDTH-1:0] entry;

            amc_clock_gate u_gate (
                .clk       (clk),
                .enable    (put_stored & tail[entry_index]),
                .reset     (reset),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= incoming;
            end

            assign stored[entry_index*WIDTH +: WIDTH] = entry;
        end
    endgenerate

    always @(*) begin
        selected = {WIDTH{1'b0}};
        for (index = 0; index < STORED; index = index + 1) begin
            selected = selected | ({WIDTH{head[index]}} & stored[index*WIDTH +: WIDTH]);
        end
    end

    // output registers
    assign output_next = stored_empty ? incoming : selected;

    always @(posedge clk) begin
        if (reset) begin
            rsp_valid <= 1'b0;
            beat_returned <= 1'b0;
        end else begin
            rsp_valid <= output_load | (rsp_valid & ~rsp_ready);
            beat_returned <= rsp_valid & rsp_ready;
        end
    end

    amc_clock_gate u_output_gate (
        .clk       (clk),
        .enable    (output_load),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (output_clk)
    );

    // the beat fields are cleared in reset because they are seen at the pins
    always @(posedge output_clk) begin
        if (reset) begin
            rsp_last <= 1'b0;
            rsp_mask <= 8'd0;
            rsp_tag <= 10'd0;
            rsp_data <= 256'd0;
        end else begin
            rsp_last <= output_next[274];
            rsp_mask <= output_next[273:266];
            rsp_tag <= output_next[265:256];
            rsp_data <= output_next[255:0];
        end
    end

endmodule

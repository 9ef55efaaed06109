module amc_ring_access (
    input  wire         ring_clk,
    input  wire         ring_reset,
    input  wire         ring_in_valid,
    input  wire [47:0]  ring_in_data,
    output reg          ring_out_valid,
    output reg  [47:0]  ring_out_data,
    input  wire         access_ready,
    input  wire         config_busy,
    input  wire         snapshot_busy,
    input  wire         snapshot_valid,
    input  wire [27:0]  share_copy,
    input  wire [575:0] count_copy,
    output wire         config_write,
    output wire [1:0]   config_write_index,
    output wire [6:0]   config_write_value,
    output wire         snapshot_write
);

    localparam [31:0] IDENTITY = 32'h414D4301;

    wire        in_valid;
    wire [47:0] in_data;

    wire [1:0]  op;
    wire [5:0]  hops;
    wire [7:0]  address;
    wire [31:0] value;
    wire        request;
    wire        take;
    wire        write;
    wire        select_id;
    wire        select_share;
    wire        select_snapshot;
    wire        select_slice_count;
    wire        select_global_count;
    wire        select_count;
    wire        mapped;
    wire        write_refused;
    wire        read_refused;
    wire        refused;
    wire [6:0]  share_value;
    wire [31:0] slice_count;
    wire [31:0] global_count;
    wire [31:0] count_value;
    wire [31:0] read_value;
    wire [1:0]  answer_op;
    wire [31:0] answer_data;

    // the flit is decoded straight from the pins, so the output register is
    // the node's only stage and a flit leaves one ring_clk cycle after it arrives
    assign in_valid = ring_in_valid;
    assign in_data = ring_in_data;

    // flit fields
    assign op = in_data[47:46];
    assign hops = in_data[45:40];
    assign address = in_data[39:32];
    assign value = in_data[31:0];

    assign request = in_valid & ~op[1];
    assign take = request & (hops == 6'd0);
    assign write = op[0];

    // address decode
    assign select_id = address == 8'h00;
    assign select_share = address[7:2] == 6'b000001;
    assign select_snapshot = address == 8'h08;
    assign select_slice_count = address[7:4] == 4'h1;
    assign select_global_count = address[7:1] == 7'b0010000;
    assign select_count = select_slice_count | select_global_count;
    assign mapped = select_id | select_share | select_snapshot | select_count;

    // error status
    assign write_refused = write & (select_id | select_count | (select_share & config_busy) | (select_snapshot & snapshot_busy));
    assign read_refused = ~write & select_count & ~snapshot_valid;
    assign refused = ~access_ready | ~mapped | write_refused | read_refused;

    // read data
    assign share_value = share_copy[7 * address[1:0] +: 7];
    assign slice_count = count_copy[32 * address[3:0] +: 32];
    assign global_count = address[0] ? count_copy[575:544] : count_copy[543:512];
    assign count_value = select_global_count ? global_count : slice_count;

    // a read of the write-only SNAPSHOT register returns zero
    assign read_value = select_id ? IDENTITY : select_share ? {25'd0, share_value} : select_count ? count_value : 32'd0;

    // answer
    assign answer_op = refused ? 2'd3 : 2'd2;
    assign answer_data = (refused | write) ? value : read_value;

    // output flit register
    always @(posedge ring_clk) begin
        if (ring_reset) begin
            ring_out_valid <= 1'b0;
            ring_out_data <= 48'd0;
        end else begin
            ring_out_valid <= in_valid;
            if (take) begin
                ring_out_data <= {answer_op, hops, address, answer_data};
            end else if (request) begin
                ring_out_data <= {op, hops - 6'd1, address, value};
            end else begin
                ring_out_data <= in_data;
            end
        end
    end

    // accepted writes
    assign config_write = take & write & select_share & ~refused;
    assign config_write_index = address[1:0];
    assign config_write_value = value[6:0];
    assign snapshot_write = take & write & select_snapshot & ~refused;

endmodule

module amc_command_port #(
    parameter DEPTH = 8
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire         phy_reset_n,
    input  wire         macro_current,
    input  wire         west_valid,
    input  wire         west_write,
    input  wire [25:0]  west_addr,
    input  wire [511:0] west_data,
    input  wire [63:0]  west_mask,
    input  wire         east_valid,
    input  wire         east_write,
    input  wire [25:0]  east_addr,
    input  wire [511:0] east_data,
    input  wire [63:0]  east_mask,
    output wire         command_accepted,
    output reg          evt_stall,
    output wire         macro_rst_n,
    output wire         cmd_valid,
    input  wire         cmd_ready,
    output reg          cmd_write,
    output reg  [25:0]  cmd_addr,
    output reg  [511:0] wr_data,
    output reg  [63:0]  wr_mask
);

    localparam WIDTH = 603;
    localparam POINTER_BITS = $clog2(DEPTH);
    localparam [POINTER_BITS:0] POINTER_STEP = 1;

    genvar entry_index;

    wire                    arrival_valid;
    wire [WIDTH-1:0]        arrival;
    wire [DEPTH*WIDTH-1:0]  stored;
    wire [WIDTH-1:0]        selected;
    wire [POINTER_BITS:0]   select_pointer;
    wire                    available;
    wire                    refused;
    wire                    command_clk;
    reg  [POINTER_BITS:0]   write_pointer;
    reg  [POINTER_BITS:0]   head_pointer;
    reg  [POINTER_BITS:0]   issue_pointer;
    reg                     command_valid;
    reg                     ready_sampled;
    reg                     presented;

    // arrivals from the two pair stages, at most one per cycle
    assign arrival_valid = west_valid | east_valid;
    assign arrival = east_valid ? {east_mask, east_data, east_addr, east_write} : {west_mask, west_data, west_addr, west_write};

    // cmd_ready is taken as high while the macro's outputs are not current,
    // so no stall from before a reset is counted
    always @(posedge clk) begin
        ready_sampled <= cmd_ready | ~macro_current;
    end

    // whether the macro took the command at its pins is known a cycle later
    // from the sampled cmd_ready, so a refused command is loaded again from
    // the skid FIFO and the one loaded behind it is withdrawn at the pin for
    // that cycle, which keeps every command single and in grant order
    assign command_accepted = presented & ready_sampled;
    assign refused = presented & ~ready_sampled;

    // scan shift must never reach the channel
    assign cmd_valid = command_valid & ~refused & ~scan_mode;
    assign macro_rst_n = phy_reset_n & ~scan_mode;

    // skid FIFO entries
    generate
        for (entry_index = 0; entry_index < DEPTH; entry_index = entry_index + 1) begin : entries
            wire             entry_clk;
            reg  [WIDTH-1:0] entry;

            amc_clock_gate u_gate (
                .clk       (clk),
                .enable    (arrival_valid & (write_pointer[POINTER_BITS-1:0] == entry_index)),
                .reset     (reset),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= arrival;
            end

            assign stored[entry_index*WIDTH +: WIDTH] = entry;
        end
    endgenerate

    // next command
    assign select_pointer = refused ? head_pointer : issue_pointer;
    assign available = (select_pointer != write_pointer);
    assign selected = stored[select_pointer[POINTER_BITS-1:0]*WIDTH +: WIDTH];

    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= {(POINTER_BITS + 1){1'b0}};
            head_pointer <= {(POINTER_BITS + 1){1'b0}};
            issue_pointer <= {(POINTER_BITS + 1){1'b0}};
            command_valid <= 1'b0;
            presented <= 1'b0;
            evt_stall <= 1'b0;
        end else begin
            if (arrival_valid) begin
                write_pointer <= write_pointer + POINTER_STEP;
            end
            if (command_accepted) begin
                head_pointer <= head_pointer + POINTER_STEP;
            end
            if (available) begin
                issue_pointer <= select_pointer + POINTER_STEP;
            end else begin
                issue_pointer <= select_pointer;
            end
            command_valid <= available;
            presented <= cmd_valid;
            evt_stall <= ~ready_sampled;
        end
    end

    // command registers at the macro pins
    amc_clock_gate u_command_gate (
        .clk       (clk),
        .enable    (available),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (command_clk)
    );

    always @(posedge command_clk) begin
        cmd_write <= selected[0];
        cmd_addr <= selected[26:1];
        wr_data <= selected[538:27];
        wr_mask <= selected[602:539];
    end

endmodule

// Configuration master to the lanes

`default_nettype none

module oac_cfg_master (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire         start,
    input  wire         broadcast,
    input  wire [1:0]   lane,
    input  wire         write,
    input  wire [10:0]  address,
    input  wire [31:0]  wdata,
    output reg          done,
    output reg  [31:0]  rdata,
    output reg  [3:0]   cfg_req,
    output reg          cfg_write,
    output reg  [13:0]  cfg_addr,
    output reg  [31:0]  cfg_wdata,
    input  wire [3:0]   cfg_ack,
    input  wire [127:0] cfg_rdata
);

    reg  [3:0]   acknowledge;
    reg  [127:0] lane_rdata;
    reg  [3:0]   waiting;
    reg  [1:0]   selected_lane;
    wire         gated_clk;

    wire [3:0] lane_mask = broadcast ? 4'b1111 : (4'b0001 << lane);
    wire [3:0] waiting_next = waiting & ~acknowledge;

    // Gate the data registers while no access runs
    oac_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (start | (|waiting)),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // Register the lanes' answers at the top end
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            acknowledge <= 4'd0;
        end else begin
            acknowledge <= cfg_ack;
        end
    end

    always @(posedge gated_clk) begin
        lane_rdata <= cfg_rdata;
    end

    // Send one request and wait for every addressed lane
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            cfg_req <= 4'd0;
            waiting <= 4'd0;
            done <= 1'b0;
        end else begin
            cfg_req <= start ? lane_mask : 4'd0;
            waiting <= start ? lane_mask : waiting_next;
            done <= (waiting != 4'd0) & (waiting_next == 4'd0);
        end
    end

    // Request fields
    always @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            cfg_write <= 1'b0;
            cfg_addr <= 14'd0;
            cfg_wdata <= 32'd0;
            selected_lane <= 2'd0;
        end else if (start) begin
            cfg_write <= write;
            cfg_addr <= {3'b000, address};
            cfg_wdata <= wdata;
            selected_lane <= lane;
        end
    end

    // Read data of the single addressed lane
    always @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            rdata <= 32'd0;
        end else if ((waiting != 4'd0) && (waiting_next == 4'd0)) begin
            rdata <= lane_rdata[32*selected_lane +: 32];
        end
    end

endmodule

`default_nettype wire

// Banjo-OAC top level

`default_nettype none

module banjo_oac (
    // Core clock and reset
    input  wire         clk,
    // verilator lint_off SYNCASYNCNET
    // rst_n is sampled on clk and also clears the hclk view of the core reset at once
    input  wire         rst_n,
    // verilator lint_on SYNCASYNCNET

    // AHB-Lite
    input  wire         hclk,
    input  wire         hresetn,
    input  wire         hsel,
    input  wire [15:0]  haddr,
    input  wire [1:0]   htrans,
    input  wire         hwrite,
    input  wire [2:0]   hsize,
    input  wire [31:0]  hwdata,
    input  wire         hready,
    output wire         hreadyout,
    output wire [31:0]  hrdata,
    output wire         hresp,
    output wire         irq,

    // Pixels, lane 0
    input  wire         pix0_valid,
    output wire         pix0_ready,
    input  wire         pix0_sof,
    input  wire         pix0_eol,
    input  wire [11:0]  pix0_r,
    input  wire [11:0]  pix0_g,
    input  wire [11:0]  pix0_b,

    // Pixels, lane 1
    input  wire         pix1_valid,
    output wire         pix1_ready,
    input  wire         pix1_sof,
    input  wire         pix1_eol,
    input  wire [11:0]  pix1_r,
    input  wire [11:0]  pix1_g,
    input  wire [11:0]  pix1_b,

    // Pixels, lane 2
    input  wire         pix2_valid,
    output wire         pix2_ready,
    input  wire         pix2_sof,
    input  wire         pix2_eol,
    input  wire [11:0]  pix2_r,
    input  wire [11:0]  pix2_g,
    input  wire [11:0]  pix2_b,

    // Pixels, lane 3
    input  wire         pix3_valid,
    output wire         pix3_ready,
    input  wire         pix3_sof,
    input  wire         pix3_eol,
    input  wire [11:0]  pix3_r,
    input  wire [11:0]  pix3_g,
    input  wire [11:0]  pix3_b,

    // Test
    input  wire         test_mode,
    input  wire         scan_en,
    // verilator lint_off UNUSEDSIGNAL
    // The top's own chains on bits 19:16 are stitched after placement
    input  wire [19:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [19:0]  scan_out,

    // Serial link
    output wire [11:0]  sd_p,
    output wire [11:0]  sd_n
);

    // Lane latency at the lane's default of one Newton step; it must follow the lane's NEWTON_ITERS
    localparam NEWTON_ITERS = 1;
    localparam LANE_LATENCY = 12 + 7 * NEWTON_ITERS;
    localparam TOP_LATENCY = 3;
    localparam SKEW_LIMIT = 32 - LANE_LATENCY - TOP_LATENCY;

    // Resets
    wire         core_reset_n;
    wire         bus_reset_n;
    wire         core_reset_bus_n;

    // Bus side of the bridge
    wire         launch;
    wire         launch_write;
    wire [13:0]  launch_address;
    wire         bridge_idle;
    wire         bridge_error;
    wire [31:0]  bridge_rdata;
    wire         interrupt;

    // Core side of the bridge
    wire         request;
    wire         request_write;
    wire [13:0]  request_address;
    wire [31:0]  request_wdata;
    wire         reply;
    wire         reply_error;
    wire [31:0]  reply_rdata;

    // Lane links
    wire [3:0]   lane_out_valid;
    wire [3:0]   lane_out_sof;
    wire [3:0]   lane_out_eol;
    wire [119:0] lane_out_code;
    wire         frame_commit;
    wire         update_en;
    wire [3:0]   update_idle;
    wire [3:0]   rate_req_valid;
    wire [59:0]  rate_req_data;
    wire [3:0]   rate_req_credit;
    wire [3:0]   rate_rsp_valid;
    wire [47:0]  rate_rsp_data;
    wire [3:0]   cfg_req;
    wire         cfg_write;
    wire [13:0]  cfg_addr;
    wire [31:0]  cfg_wdata;
    wire [3:0]   cfg_ack;
    wire [127:0] cfg_rdata;

    // Edge links between neighbors
    wire [2:0]   eastward_valid;
    wire [14:0]  eastward_row;
    wire [179:0] eastward_eff;
    wire [2:0]   westward_valid;
    wire [14:0]  westward_row;
    wire [179:0] westward_eff;

    // verilator lint_off UNUSEDSIGNAL
    // Lanes 0 and 3 send edge words toward the panel edge, where nobody takes them
    wire         outer_west_valid;
    wire [4:0]   outer_west_row;
    wire [59:0]  outer_west_eff;
    wire         outer_east_valid;
    wire [4:0]   outer_east_row;
    wire [59:0]  outer_east_eff;
    // verilator lint_on UNUSEDSIGNAL

    // Temperature lookup and rate table access
    wire [5:0]   lookup_index;
    wire [3:0]   lookup_bin;
    wire         table_request;
    wire         table_write;
    wire [1:0]   table_color;
    wire [7:0]   table_entry;
    wire         table_half;
    wire [31:0]  table_wdata;
    wire         table_done;
    wire [31:0]  table_rdata;
    wire [2:0]   memory_enable;
    wire [2:0]   memory_write;
    wire [2:0]   memory_read;
    wire [23:0]  memory_address;
    wire [47:0]  memory_write_data;
    wire [47:0]  memory_write_mask;
    wire [143:0] memory_read_data;

    // Output path
    wire         phy_valid;
    wire [119:0] phy_data;
    wire         align_error;
    wire         skew_error;
    wire         sof_emitted;

    // Core reset, asserted and released on clk.
    // Synchronous assertion keeps the registers at the SRAM pins changing only just after a clock edge.
    oac_reset_sync #(
        .ASYNC_ASSERT (0)
    ) u_core_reset_sync (
        .clk       (clk),
        .test_mode (test_mode),
        .rst_n_in  (rst_n),
        .rst_n_out (core_reset_n)
    );

    // Bus reset
    // AHB-Lite releases hresetn on a rising hclk edge, so the bus side takes it as it
    // comes. A local synchronizer would ignore a transfer in the first cycles after
    // the release while still answering it OKAY.
    assign bus_reset_n = hresetn;

    // Core reset as seen on hclk
    oac_reset_sync #(
        .ASYNC_ASSERT (1)
    ) u_core_reset_bus_sync (
        .clk       (hclk),
        .test_mode (test_mode),
        .rst_n_in  (rst_n),
        .rst_n_out (core_reset_bus_n)
    );

    // AHB slave
    oac_ahb_slave u_ahb_slave (
        .hclk             (hclk),
        .bus_reset_n      (bus_reset_n),
        .core_reset_bus_n (core_reset_bus_n),
        .hsel             (hsel),
        .haddr            (haddr),
        .htrans           (htrans),
        .hwrite           (hwrite),
        .hsize            (hsize),
        .hready           (hready),
        .hreadyout        (hreadyout),
        .hrdata           (hrdata),
        .hresp            (hresp),
        .launch           (launch),
        .launch_write     (launch_write),
        .launch_address   (launch_address),
        .bridge_idle      (bridge_idle),
        .bridge_error     (bridge_error),
        .bridge_rdata     (bridge_rdata),
        .interrupt_core   (interrupt),
        .irq              (irq)
    );

    // Bridge to the core domain
    oac_reg_bridge u_reg_bridge (
        .hclk             (hclk),
        .core_reset_bus_n (core_reset_bus_n),
        .bus_launch       (launch),
        .bus_write        (launch_write),
        .bus_address      (launch_address),
        .bus_wdata        (hwdata),
        .bus_idle         (bridge_idle),
        .bus_error        (bridge_error),
        .bus_rdata        (bridge_rdata),
        .clk              (clk),
        .core_reset_n     (core_reset_n),
        .core_request     (request),
        .core_write       (request_write),
        .core_address     (request_address),
        .core_wdata       (request_wdata),
        .core_done        (reply),
        .core_error       (reply_error),
        .core_rdata       (reply_rdata)
    );

    // Registers, temperature grid and lane configuration
    oac_regs u_regs (
        .clk                (clk),
        .reset_n            (core_reset_n),
        .scan_en            (scan_en),
        .request            (request),
        .request_write      (request_write),
        .request_address    (request_address),
        .request_wdata      (request_wdata),
        .reply              (reply),
        .reply_error        (reply_error),
        .reply_rdata        (reply_rdata),
        .lookup_index       (lookup_index),
        .lookup_bin         (lookup_bin),
        .table_request      (table_request),
        .table_write        (table_write),
        .table_color        (table_color),
        .table_entry        (table_entry),
        .table_half         (table_half),
        .table_wdata        (table_wdata),
        .table_done         (table_done),
        .table_rdata        (table_rdata),
        .cfg_req            (cfg_req),
        .cfg_write          (cfg_write),
        .cfg_addr           (cfg_addr),
        .cfg_wdata          (cfg_wdata),
        .cfg_ack            (cfg_ack),
        .cfg_rdata          (cfg_rdata),
        .update_idle        (update_idle),
        .update_en          (update_en),
        .frame_commit       (frame_commit),
        .align_error        (align_error),
        .skew_error         (skew_error),
        .sof_emitted        (sof_emitted),
        .interrupt          (interrupt)
    );

    // Rate server
    oac_rate_server u_rate_server (
        .clk                (clk),
        .reset_n            (core_reset_n),
        .scan_en            (scan_en),
        .rate_req_valid     (rate_req_valid),
        .rate_req_data      (rate_req_data),
        .rate_req_credit    (rate_req_credit),
        .rate_rsp_valid     (rate_rsp_valid),
        .rate_rsp_data      (rate_rsp_data),
        .lookup_index       (lookup_index),
        .lookup_bin         (lookup_bin),
        .table_request      (table_request),
        .table_write        (table_write),
        .table_color        (table_color),
        .table_entry        (table_entry),
        .table_half         (table_half),
        .table_wdata        (table_wdata),
        .table_done         (table_done),
        .table_rdata        (table_rdata),
        .memory_enable      (memory_enable),
        .memory_write       (memory_write),
        .memory_read        (memory_read),
        .memory_address     (memory_address),
        .memory_write_data  (memory_write_data),
        .memory_write_mask  (memory_write_mask),
        .memory_read_data   (memory_read_data)
    );

    // Rate tables
    oac_sram_256x48 u_rate_r (
        .clk          (clk),
        .rst_n        (core_reset_n),
        .mem_enable   (memory_enable[0]),
        .write_enable (memory_write[0]),
        .read_enable  (memory_read[0]),
        .address      (memory_address[7:0]),
        .write_data   (memory_write_data),
        .write_mask   (memory_write_mask),
        .read_data    (memory_read_data[47:0])
    );

    oac_sram_256x48 u_rate_g (
        .clk          (clk),
        .rst_n        (core_reset_n),
        .mem_enable   (memory_enable[1]),
        .write_enable (memory_write[1]),
        .read_enable  (memory_read[1]),
        .address      (memory_address[15:8]),
        .write_data   (memory_write_data),
        .write_mask   (memory_write_mask),
        .read_data    (memory_read_data[95:48])
    );

    oac_sram_256x48 u_rate_b (
        .clk          (clk),
        .rst_n        (core_reset_n),
        .mem_enable   (memory_enable[2]),
        .write_enable (memory_write[2]),
        .read_enable  (memory_read[2]),
        .address      (memory_address[23:16]),
        .write_data   (memory_write_data),
        .write_mask   (memory_write_mask),
        .read_data    (memory_read_data[143:96])
    );

    // Lane alignment and PHY register
    oac_phy_path #(
        .SKEW_LIMIT (SKEW_LIMIT)
    ) u_phy_path (
        .clk         (clk),
        .reset_n     (core_reset_n),
        .scan_en     (scan_en),
        .lane_valid  (lane_out_valid),
        .lane_sof    (lane_out_sof),
        .lane_eol    (lane_out_eol),
        .lane_code   (lane_out_code),
        .phy_valid   (phy_valid),
        .phy_data    (phy_data),
        .align_error (align_error),
        .skew_error  (skew_error),
        .sof_emitted (sof_emitted)
    );

    // Source-driver link transmitter
    sd_link_tx u_phy (
        .clk   (clk),
        .valid (phy_valid),
        .data  (phy_data),
        .sd_p  (sd_p),
        .sd_n  (sd_n)
    );

    // Lanes, west to east
    oac_lane u_lane0 (
        .clk             (clk),
        .rst_n           (rst_n),
        .lane_id         (2'd0),
        .pix_valid       (pix0_valid),
        .pix_ready       (pix0_ready),
        .pix_sof         (pix0_sof),
        .pix_eol         (pix0_eol),
        .pix_r           (pix0_r),
        .pix_g           (pix0_g),
        .pix_b           (pix0_b),
        .out_valid       (lane_out_valid[0]),
        .out_sof         (lane_out_sof[0]),
        .out_eol         (lane_out_eol[0]),
        .out_code        (lane_out_code[29:0]),
        .frame_commit    (frame_commit),
        .update_en       (update_en),
        .update_idle     (update_idle[0]),
        .rate_req_valid  (rate_req_valid[0]),
        .rate_req_data   (rate_req_data[14:0]),
        .rate_req_credit (rate_req_credit[0]),
        .rate_rsp_valid  (rate_rsp_valid[0]),
        .rate_rsp_data   (rate_rsp_data),
        .cfg_req         (cfg_req[0]),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_ack         (cfg_ack[0]),
        .cfg_rdata       (cfg_rdata[31:0]),
        .west_out_valid  (outer_west_valid),
        .west_out_row    (outer_west_row),
        .west_out_eff    (outer_west_eff),
        .west_in_valid   (1'b0),
        .west_in_row     (5'd0),
        .west_in_eff     (60'd0),
        .east_out_valid  (eastward_valid[0]),
        .east_out_row    (eastward_row[4:0]),
        .east_out_eff    (eastward_eff[59:0]),
        .east_in_valid   (westward_valid[0]),
        .east_in_row     (westward_row[4:0]),
        .east_in_eff     (westward_eff[59:0]),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[3:0]),
        .scan_out        (scan_out[3:0])
    );

    oac_lane u_lane1 (
        .clk             (clk),
        .rst_n           (rst_n),
        .lane_id         (2'd1),
        .pix_valid       (pix1_valid),
        .pix_ready       (pix1_ready),
        .pix_sof         (pix1_sof),
        .pix_eol         (pix1_eol),
        .pix_r           (pix1_r),
        .pix_g           (pix1_g),
        .pix_b           (pix1_b),
        .out_valid       (lane_out_valid[1]),
        .out_sof         (lane_out_sof[1]),
        .out_eol         (lane_out_eol[1]),
        .out_code        (lane_out_code[59:30]),
        .frame_commit    (frame_commit),
        .update_en       (update_en),
        .update_idle     (update_idle[1]),
        .rate_req_valid  (rate_req_valid[1]),
        .rate_req_data   (rate_req_data[29:15]),
        .rate_req_credit (rate_req_credit[1]),
        .rate_rsp_valid  (rate_rsp_valid[1]),
        .rate_rsp_data   (rate_rsp_data),
        .cfg_req         (cfg_req[1]),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_ack         (cfg_ack[1]),
        .cfg_rdata       (cfg_rdata[63:32]),
        .west_out_valid  (westward_valid[0]),
        .west_out_row    (westward_row[4:0]),
        .west_out_eff    (westward_eff[59:0]),
        .west_in_valid   (eastward_valid[0]),
        .west_in_row     (eastward_row[4:0]),
        .west_in_eff     (eastward_eff[59:0]),
        .east_out_valid  (eastward_valid[1]),
        .east_out_row    (eastward_row[9:5]),
        .east_out_eff    (eastward_eff[119:60]),
        .east_in_valid   (westward_valid[1]),
        .east_in_row     (westward_row[9:5]),
        .east_in_eff     (westward_eff[119:60]),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[7:4]),
        .scan_out        (scan_out[7:4])
    );

    oac_lane u_lane2 (
        .clk             (clk),
        .rst_n           (rst_n),
        .lane_id         (2'd2),
        .pix_valid       (pix2_valid),
        .pix_ready       (pix2_ready),
        .pix_sof         (pix2_sof),
        .pix_eol         (pix2_eol),
        .pix_r           (pix2_r),
        .pix_g           (pix2_g),
        .pix_b           (pix2_b),
        .out_valid       (lane_out_valid[2]),
        .out_sof         (lane_out_sof[2]),
        .out_eol         (lane_out_eol[2]),
        .out_code        (lane_out_code[89:60]),
        .frame_commit    (frame_commit),
        .update_en       (update_en),
        .update_idle     (update_idle[2]),
        .rate_req_valid  (rate_req_valid[2]),
        .rate_req_data   (rate_req_data[44:30]),
        .rate_req_credit (rate_req_credit[2]),
        .rate_rsp_valid  (rate_rsp_valid[2]),
        .rate_rsp_data   (rate_rsp_data),
        .cfg_req         (cfg_req[2]),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_ack         (cfg_ack[2]),
        .cfg_rdata       (cfg_rdata[95:64]),
        .west_out_valid  (westward_valid[1]),
        .west_out_row    (westward_row[9:5]),
        .west_out_eff    (westward_eff[119:60]),
        .west_in_valid   (eastward_valid[1]),
        .west_in_row     (eastward_row[9:5]),
        .west_in_eff     (eastward_eff[119:60]),
        .east_out_valid  (eastward_valid[2]),
        .east_out_row    (eastward_row[14:10]),
        .east_out_eff    (eastward_eff[179:120]),
        .east_in_valid   (westward_valid[2]),
        .east_in_row     (westward_row[14:10]),
        .east_in_eff     (westward_eff[179:120]),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[11:8]),
        .scan_out        (scan_out[11:8])
    );

    oac_lane u_lane3 (
        .clk             (clk),
        .rst_n           (rst_n),
        .lane_id         (2'd3),
        .pix_valid       (pix3_valid),
        .pix_ready       (pix3_ready),
        .pix_sof         (pix3_sof),
        .pix_eol         (pix3_eol),
        .pix_r           (pix3_r),
        .pix_g           (pix3_g),
        .pix_b           (pix3_b),
        .out_valid       (lane_out_valid[3]),
        .out_sof         (lane_out_sof[3]),
        .out_eol         (lane_out_eol[3]),
        .out_code        (lane_out_code[119:90]),
        .frame_commit    (frame_commit),
        .update_en       (update_en),
        .update_idle     (update_idle[3]),
        .rate_req_valid  (rate_req_valid[3]),
        .rate_req_data   (rate_req_data[59:45]),
        .rate_req_credit (rate_req_credit[3]),
        .rate_rsp_valid  (rate_rsp_valid[3]),
        .rate_rsp_data   (rate_rsp_data),
        .cfg_req         (cfg_req[3]),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_ack         (cfg_ack[3]),
        .cfg_rdata       (cfg_rdata[127:96]),
        .west_out_valid  (westward_valid[2]),
        .west_out_row    (westward_row[14:10]),
        .west_out_eff    (westward_eff[179:120]),
        .west_in_valid   (eastward_valid[2]),
        .west_in_row     (eastward_row[14:10]),
        .west_in_eff     (eastward_eff[179:120]),
        .east_out_valid  (outer_east_valid),
        .east_out_row    (outer_east_row),
        .east_out_eff    (outer_east_eff),
        .east_in_valid   (1'b0),
        .east_in_row     (5'd0),
        .east_in_eff     (60'd0),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[15:12]),
        .scan_out        (scan_out[15:12])
    );

    // Top chains, not yet stitched
    assign scan_out[19:16] = 4'b0000;

endmodule

`default_nettype wire

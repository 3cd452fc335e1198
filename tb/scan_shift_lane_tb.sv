// Lane scan shift testbench

`timescale 1ns/1ps

module scan_shift_lane_tb;

  // Shift clock, 25 MHz
  logic clk = 1'b0;

  always #20.0 clk = ~clk;

  wire [3:0] scan_in;
  wire [3:0] scan_out;

  // Shift mode, resets bypassed and released
  oac_lane dut (
    .clk(clk),
    .rst_n(1'b1),
    .lane_id(2'd1),
    .pix_valid(1'b0),
    .pix_ready(),
    .pix_sof(1'b0),
    .pix_eol(1'b0),
    .pix_r(12'h0),
    .pix_g(12'h0),
    .pix_b(12'h0),
    .out_valid(),
    .out_sof(),
    .out_eol(),
    .out_code(),
    .frame_commit(1'b0),
    .update_en(1'b0),
    .update_idle(),
    .rate_req_valid(),
    .rate_req_data(),
    .rate_req_credit(1'b0),
    .rate_rsp_valid(1'b0),
    .rate_rsp_data(48'h0),
    .cfg_req(1'b0),
    .cfg_write(1'b0),
    .cfg_addr(14'h0),
    .cfg_wdata(32'h0),
    .cfg_ack(),
    .cfg_rdata(),
    .west_out_valid(),
    .west_out_row(),
    .west_out_eff(),
    .west_in_valid(1'b0),
    .west_in_row(5'h0),
    .west_in_eff(60'h0),
    .east_out_valid(),
    .east_out_row(),
    .east_out_eff(),
    .east_in_valid(1'b0),
    .east_in_row(5'h0),
    .east_in_eff(60'h0),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_shift_check #(
    .CHAINS(4)
  ) u_check (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule

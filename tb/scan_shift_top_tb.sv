// Top-level scan shift testbench

`timescale 1ns/1ps

module scan_shift_top_tb;

  // Both shift clocks at 25 MHz, in phase
  logic clk = 1'b0;

  always #20.0 clk = ~clk;

  wire [19:0] scan_in;
  wire [19:0] scan_out;

  // Shift mode, resets bypassed and released, bus and pixel ports idle
  banjo_oac dut (
    .clk(clk),
    .rst_n(1'b1),
    .hclk(clk),
    .hresetn(1'b1),
    .hsel(1'b0),
    .haddr(16'h0),
    .htrans(2'b00),
    .hwrite(1'b0),
    .hsize(3'd2),
    .hwdata(32'h0),
    .hready(1'b1),
    .hreadyout(),
    .hrdata(),
    .hresp(),
    .irq(),
    .pix0_valid(1'b0),
    .pix0_ready(),
    .pix0_sof(1'b0),
    .pix0_eol(1'b0),
    .pix0_r(12'h0),
    .pix0_g(12'h0),
    .pix0_b(12'h0),
    .pix1_valid(1'b0),
    .pix1_ready(),
    .pix1_sof(1'b0),
    .pix1_eol(1'b0),
    .pix1_r(12'h0),
    .pix1_g(12'h0),
    .pix1_b(12'h0),
    .pix2_valid(1'b0),
    .pix2_ready(),
    .pix2_sof(1'b0),
    .pix2_eol(1'b0),
    .pix2_r(12'h0),
    .pix2_g(12'h0),
    .pix2_b(12'h0),
    .pix3_valid(1'b0),
    .pix3_ready(),
    .pix3_sof(1'b0),
    .pix3_eol(1'b0),
    .pix3_r(12'h0),
    .pix3_g(12'h0),
    .pix3_b(12'h0),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .sd_p(),
    .sd_n()
  );

  scan_shift_check #(
    .CHAINS(20)
  ) u_check (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule

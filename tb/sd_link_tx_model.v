// Source-driver link transmitter, behavioral model

`timescale 1ns/1ps

module sd_link_tx (
  input  wire         clk,
  input  wire         valid,
  input  wire [119:0] data,
  output reg  [11:0]  sd_p,
  output wire [11:0]  sd_n
);
  import oac_bench_pkg::*;

  longint cycle;

  initial begin
    cycle = 0;
    sd_p = 12'h000;
  end

  // Capture a valid word and hand it to the testbench with its clk edge count
  always @(posedge clk) begin
    if (valid) begin
      phy_words.push_back('{cycle: cycle, data: data});
      phy_word_count = phy_word_count + 1;
    end
    cycle <= cycle + 1;
  end

  // Serial pins: parity of each lane's color code, lane n colors on bits 3n+2..3n
  always @(posedge clk) begin
    if (valid) begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int color = 0; color < 3; color++) begin
          sd_p[3 * lane + color] <= ^data[30 * lane + 10 * color +: 10];
        end
      end
    end
  end

  assign sd_n = ~sd_p;

endmodule

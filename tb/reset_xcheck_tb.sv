// Four-state reset and netlist latency testbench

`timescale 1ns/1ps

module reset_xcheck_tb #(
    parameter bit TOP_LEVEL = 1
);

  localparam real CLK_PERIOD_NS = 7.299;
  localparam real HCLK_PERIOD_NS = 10.0;

  // Minimum reset lengths of the specification
  localparam int CORE_RESET_CLK_CYCLES = 16;
  localparam int CORE_RESET_HCLK_CYCLES = 4;
  localparam int BUS_RESET_HCLK_CYCLES = 4;

  // Cycles watched after the later release
  localparam int CHECK_CYCLES = 256;

  localparam int LATENCY_LIMIT = 32;
  localparam int LINE_PIXELS = 960;
  localparam int LANES = 4;

  // ---------------------------------------------------------------------------------------------
  // Clocks and resets

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  // hclk starts 1.3 ns late, so that its edges do not meet clk edges at the start
  initial begin
    #1.3;
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      hclk = ~hclk;
    end
  end

  longint clk_edges = 0;
  longint hclk_edges = 0;

  always @(posedge clk) begin
    clk_edges <= clk_edges + 1;
  end

  always @(posedge hclk) begin
    hclk_edges <= hclk_edges + 1;
  end

  int errors = 0;
  bit watching = 0;

  // ---------------------------------------------------------------------------------------------
  // Design under test, idle inputs

  logic hsel = 1'b0;
  logic [15:0] haddr = 16'h0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = 32'h0;
  logic [3:0] pix_valid = 4'h0;
  logic [3:0] pix_sof = 4'h0;
  logic [3:0] pix_eol = 4'h0;
  logic [35:0] pix_data [LANES];

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      pix_data[lane] = 36'h0;
    end
  end

  // Control outputs by name, and the first time each was unknown
  string control_names [$];
  realtime first_unknown [string];

  task automatic sample(string name, logic value);
    if (watching && $isunknown(value) && !first_unknown.exists(name)) begin
      first_unknown[name] = $realtime;
      $display("reset xcheck: %s is %b at %0.3f ns", name, value, $realtime);
    end
  endtask

  wire hreadyout;
  wire hresp;
  wire irq;
  wire [3:0] pix_ready;
  wire phy_valid;

  generate
    if (TOP_LEVEL) begin : g_top
      wire [31:0] hrdata;
      wire [19:0] scan_out;
      wire [11:0] sd_p;
      wire [11:0] sd_n;

      banjo_oac dut (
        .clk(clk),
        .rst_n(rst_n),
        .hclk(hclk),
        .hresetn(hresetn),
        .hsel(hsel),
        .haddr(haddr),
        .htrans(htrans),
        .hwrite(hwrite),
        .hsize(hsize),
        .hwdata(hwdata),
        .hready(hreadyout),
        .hreadyout(hreadyout),
        .hrdata(hrdata),
        .hresp(hresp),
        .irq(irq),
        .pix0_valid(pix_valid[0]),
        .pix0_ready(pix_ready[0]),
        .pix0_sof(pix_sof[0]),
        .pix0_eol(pix_eol[0]),
        .pix0_r(pix_data[0][11:0]),
        .pix0_g(pix_data[0][23:12]),
        .pix0_b(pix_data[0][35:24]),
        .pix1_valid(pix_valid[1]),
        .pix1_ready(pix_ready[1]),
        .pix1_sof(pix_sof[1]),
        .pix1_eol(pix_eol[1]),
        .pix1_r(pix_data[1][11:0]),
        .pix1_g(pix_data[1][23:12]),
        .pix1_b(pix_data[1][35:24]),
        .pix2_valid(pix_valid[2]),
        .pix2_ready(pix_ready[2]),
        .pix2_sof(pix_sof[2]),
        .pix2_eol(pix_eol[2]),
        .pix2_r(pix_data[2][11:0]),
        .pix2_g(pix_data[2][23:12]),
        .pix2_b(pix_data[2][35:24]),
        .pix3_valid(pix_valid[3]),
        .pix3_ready(pix_ready[3]),
        .pix3_sof(pix_sof[3]),
        .pix3_eol(pix_eol[3]),
        .pix3_r(pix_data[3][11:0]),
        .pix3_g(pix_data[3][23:12]),
        .pix3_b(pix_data[3][35:24]),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .scan_in(20'h0),
        .scan_out(scan_out),
        .sd_p(sd_p),
        .sd_n(sd_n)
      );

      // The PHY's valid, taken at its own pins
      assign phy_valid = dut.u_phy.valid;

      initial begin
        control_names = '{"hreadyout", "hresp", "irq", "pix0_ready", "pix1_ready", "pix2_ready", "pix3_ready",
                          "u_phy.valid"};
      end

      always @(negedge clk or negedge hclk) begin
        sample("hreadyout", hreadyout);
        sample("hresp", hresp);
        sample("irq", irq);
        for (int lane = 0; lane < LANES; lane++) begin
          sample($sformatf("pix%0d_ready", lane), pix_ready[lane]);
        end
        sample("u_phy.valid", phy_valid);
      end
    end else begin : g_lane
      wire out_valid;
      wire out_sof;
      wire out_eol;
      wire [29:0] out_code;
      wire update_idle;
      wire rate_req_valid;
      wire [14:0] rate_req_data;
      wire cfg_ack;
      wire [31:0] cfg_rdata;
      wire west_out_valid;
      wire [4:0] west_out_row;
      wire [59:0] west_out_eff;
      wire east_out_valid;
      wire [4:0] east_out_row;
      wire [59:0] east_out_eff;
      wire [3:0] scan_out;

      oac_lane dut (
        .clk(clk),
        .rst_n(rst_n),
        .lane_id(2'd1),
        .pix_valid(pix_valid[0]),
        .pix_ready(pix_ready[0]),
        .pix_sof(pix_sof[0]),
        .pix_eol(pix_eol[0]),
        .pix_r(pix_data[0][11:0]),
        .pix_g(pix_data[0][23:12]),
        .pix_b(pix_data[0][35:24]),
        .out_valid(out_valid),
        .out_sof(out_sof),
        .out_eol(out_eol),
        .out_code(out_code),
        .frame_commit(1'b0),
        .update_en(1'b0),
        .update_idle(update_idle),
        .rate_req_valid(rate_req_valid),
        .rate_req_data(rate_req_data),
        .rate_req_credit(1'b0),
        .rate_rsp_valid(1'b0),
        .rate_rsp_data(48'h0),
        .cfg_req(1'b0),
        .cfg_write(1'b0),
        .cfg_addr(14'h0),
        .cfg_wdata(32'h0),
        .cfg_ack(cfg_ack),
        .cfg_rdata(cfg_rdata),
        .west_out_valid(west_out_valid),
        .west_out_row(west_out_row),
        .west_out_eff(west_out_eff),
        .west_in_valid(1'b0),
        .west_in_row(5'h0),
        .west_in_eff(60'h0),
        .east_out_valid(east_out_valid),
        .east_out_row(east_out_row),
        .east_out_eff(east_out_eff),
        .east_in_valid(1'b0),
        .east_in_row(5'h0),
        .east_in_eff(60'h0),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .scan_in(4'h0),
        .scan_out(scan_out)
      );

      initial begin
        control_names = '{"pix_ready", "out_valid", "out_sof", "out_eol", "update_idle", "rate_req_valid",
                          "cfg_ack", "west_out_valid", "east_out_valid"};
      end

      always @(negedge clk) begin
        sample("pix_ready", pix_ready[0]);
        sample("out_valid", out_valid);
        sample("out_sof", out_sof);
        sample("out_eol", out_eol);
        sample("update_idle", update_idle);
        sample("rate_req_valid", rate_req_valid);
        sample("cfg_ack", cfg_ack);
        sample("west_out_valid", west_out_valid);
        sample("east_out_valid", east_out_valid);
      end
    end
  endgenerate

  // ---------------------------------------------------------------------------------------------
  // AHB-Lite writes, driven between edges

  task automatic ahb_write(bit [15:0] address, bit [31:0] data);
    int waits;
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1'b1;
    hsize = 3'd2;
    waits = 0;
    while (hreadyout !== 1'b1) begin
      @(negedge hclk);
      waits++;
      if (waits > 1000) begin
        $error("AHB write 0x%04h: address phase not taken in 1000 hclk cycles", address);
        errors++;
        return;
      end
    end
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    waits = 0;
    while (hreadyout !== 1'b1) begin
      @(negedge hclk);
      waits++;
      if (waits > 2000) begin
        $error("AHB write 0x%04h: data phase not ended in 2000 hclk cycles", address);
        errors++;
        return;
      end
    end
    if (hresp !== 1'b0) begin
      $error("AHB write 0x%04h = 0x%08h ended with hresp %b", address, data, hresp);
      errors++;
    end
    @(negedge hclk);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Latency from the pixel handshake to the PHY's valid, in clk edges

  longint accept_edge [LANES][$];
  longint phy_edges [$];
  int sent [LANES];
  bit pending [LANES];
  bit sending = 0;
  int send_cycles = 0;
  int skew = 0;
  int limit = LATENCY_LIMIT;
  bit [31:0] random_state = 32'h6A09E667;

  function automatic bit [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // pix_ready and the PHY's valid change only after a rising edge, so their values at the falling
  // edge are the ones that the next rising edge takes
  always @(negedge clk) begin
    if (sending) begin
      send_cycles++;
      for (int lane = 0; lane < LANES; lane++) begin
        // The last lane starts late by the given skew
        if (lane == LANES - 1 && send_cycles <= skew) begin
          pix_valid[lane] = 1'b0;
          continue;
        end
        if (pending[lane]) begin
          sent[lane]++;
          pending[lane] = 0;
        end
        pix_valid[lane] = (sent[lane] < LINE_PIXELS);
        pix_sof[lane] = (sent[lane] == 0);
        pix_eol[lane] = (sent[lane] == LINE_PIXELS - 1);
        pix_data[lane] = 36'({random_word(), random_word()});
        if (pix_valid[lane] && pix_ready[lane] === 1'b1) begin
          pending[lane] = 1;
          accept_edge[lane].push_back(clk_edges + 1);
        end
      end
    end
    if (TOP_LEVEL && watching && phy_valid === 1'b1) begin
      phy_edges.push_back(clk_edges + 1);
    end
  end

  task automatic measure_latency();
    int waits;
    int worst;
    int best;
    int latency;
    int words;

    // Enable the lanes as software does, with the shortest frame
    $display("latency: enabling the lanes");
    ahb_write(16'h6000 + 16'(4 * 'h003), 32'd3);
    ahb_write(16'h6000 + 16'(4 * 'h000), 32'd1);
    waits = 0;
    while (pix_ready !== 4'hF) begin
      @(negedge clk);
      waits++;
      if (waits > 20000) begin
        $error("latency: pix_ready is %b 20000 cycles after the enable", pix_ready);
        errors++;
        return;
      end
    end
    $display("latency: every lane ready %0d cycles after the enable", waits);

    // One line on every lane, then drain
    if ($value$plusargs("skew=%d", skew)) begin
      $display("latency: lane %0d starts %0d cycles after the others", LANES - 1, skew);
    end
    if ($value$plusargs("latency_limit=%d", limit)) begin
      $display("latency: limit set to %0d cycles for this run", limit);
    end
    phy_edges.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      sent[lane] = 0;
      pending[lane] = 0;
    end
    send_cycles = 0;
    sending = 1;
    waits = 0;
    while (phy_edges.size() < LINE_PIXELS && waits < 20 * LINE_PIXELS) begin
      @(negedge clk);
      waits++;
    end
    repeat (LATENCY_LIMIT + 8) @(negedge clk);
    sending = 0;
    pix_valid = 4'h0;

    // Word n of the PHY carries pixel n of every lane
    words = phy_edges.size();
    worst = 0;
    best = 1 << 30;
    if (words != LINE_PIXELS) begin
      $error("latency: %0d PHY words for %0d pixels a lane", words, LINE_PIXELS);
      errors++;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (accept_edge[lane].size() != LINE_PIXELS) begin
        $error("latency: lane %0d accepted %0d of %0d pixels", lane, accept_edge[lane].size(), LINE_PIXELS);
        errors++;
      end
      for (int index = 0; index < words && index < accept_edge[lane].size(); index++) begin
        latency = int'(phy_edges[index] - accept_edge[lane][index]);
        worst = (latency > worst) ? latency : worst;
        best = (latency < best) ? latency : best;
      end
    end
    if (words == 0) begin
      $error("latency: no PHY word");
      errors++;
    end else begin
      $display("latency: %0d words, pixel handshake to PHY valid %0d to %0d cycles, limit %0d", words, best, worst,
               limit);
      if (worst > limit) begin
        $error("latency: worst %0d cycles, over the limit of %0d", worst, limit);
        errors++;
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Sequence

  initial begin
    string unknown_names;
    bit latency_run;

    latency_run = TOP_LEVEL && $test$plusargs("latency");
    $display("reset xcheck: %s netlist from all-X, test_mode 0, scan_en 0", TOP_LEVEL ? "top-level" : "lane");

    // Hold both resets low from time 0 with the clocks running, each for its minimum
    fork
      begin
        fork
          repeat (CORE_RESET_CLK_CYCLES) @(posedge clk);
          repeat (CORE_RESET_HCLK_CYCLES) @(posedge hclk);
        join
        @(negedge clk);
        rst_n = 1'b1;
        $display("reset xcheck: rst_n released at %0.3f ns, after %0d clk and %0d hclk edges", $realtime,
                 clk_edges, hclk_edges);
      end
      begin
        repeat (BUS_RESET_HCLK_CYCLES) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
        $display("reset xcheck: hresetn released at %0.3f ns, after %0d hclk edges", $realtime, hclk_edges);
      end
    join

    // Watch the control outputs from the release on, also through the latency run
    watching = 1;
    repeat (CHECK_CYCLES) @(negedge clk);
    $display("reset xcheck: %0d control outputs watched for %0d clk cycles after the release, %0d unknown",
             control_names.size(), CHECK_CYCLES, first_unknown.size());

    if (latency_run) begin
      measure_latency();
    end

    unknown_names = "";
    foreach (control_names[index]) begin
      if (first_unknown.exists(control_names[index])) begin
        unknown_names = {unknown_names, " ", control_names[index]};
      end
    end
    if (unknown_names != "") begin
      $error("reset xcheck: control outputs unknown after reset:%s", unknown_names);
      errors++;
    end

    if (errors != 0) begin
      $display("XCHECK FAIL: %0d errors", errors);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule

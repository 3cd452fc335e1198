// Banjo-OAC top-level testbench

`timescale 1ns/1ps

module banjo_oac_tb;
  import oac_model_pkg::*;
  import oac_bench_pkg::*;

  // Frame size of every run
  localparam int TEST_ZONE_ROWS = 3;
  localparam int FRAME_HEIGHT = 64 * (TEST_ZONE_ROWS - 1) + 56;
  localparam int USED_ZONES = ZONE_COLUMNS * TEST_ZONE_ROWS;
  localparam int MIN_BLANKING = 2 * LINE_PIXELS;
  localparam int LATENCY_LIMIT = 32;

  // A lane inside a frame has pix_ready high when an early sof arrives, so the sof pixel and the
  // one after it are taken in before pix_ready falls; they wait while rows 0 and 1 load, and the
  // latency limit does not bound them
  localparam int RESTART_HELD_PIXELS = 2;
  localparam real HCLK_PERIOD_NS = 10.0;

  // AHB map
  localparam bit [15:0] ADDR_ID = 16'h0000;
  localparam bit [15:0] ADDR_CTRL = 16'h0004;
  localparam bit [15:0] ADDR_STATUS = 16'h0008;
  localparam bit [15:0] ADDR_IRQ_EN = 16'h000C;
  localparam bit [31:0] ID_VALUE = 32'h0AC0_0100;

  // Lane cfg words
  localparam int CFG_CTRL = 'h000;
  localparam int CFG_STATUS = 'h001;
  localparam int CFG_LFSR = 'h002;
  localparam int CFG_ZONE_ROWS = 'h003;

  // Target patterns
  localparam int PATTERN_ZONES = 0;
  localparam int PATTERN_WHITE = 1;

  // ---------------------------------------------------------------------------------------------
  // Clocks, resets and ports

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  real clk_period_ns = 7.299;
  real hclk_phase_ns = 0.0;

  logic hsel = 1'b0;
  logic [15:0] haddr = 16'h0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = 32'h0;
  wire hreadyout;
  wire [31:0] hrdata;
  wire hresp;
  wire irq;

  logic [3:0] pix_valid = 4'h0;
  logic [3:0] pix_sof = 4'h0;
  logic [3:0] pix_eol = 4'h0;
  logic [35:0] pix_data [LANES];
  wire [3:0] pix_ready;

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = 20'h0;
  wire [19:0] scan_out;
  wire [11:0] sd_p;
  wire [11:0] sd_n;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      pix_data[lane] = 36'h0;
    end
  end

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
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .sd_p(sd_p),
    .sd_n(sd_n)
  );

  // Core clock from +period_ns, AHB clock at a seeded phase
  initial begin
    wait (clocks_configured);
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  bit clocks_configured = 0;

  initial begin
    wait (clocks_configured);
    #(hclk_phase_ns);
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      hclk = ~hclk;
    end
  end

  // Resets change at falling edges, from requests that the sequences set
  logic rst_n_request = 1'b1;
  logic hresetn_request = 1'b1;

  always @(negedge clk) begin
    rst_n <= rst_n_request;
  end

  always @(negedge hclk) begin
    hresetn <= hresetn_request;
  end

  // Core edge count, numbered as in the PHY model
  longint cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------------------------------
  // Errors, progress and random numbers

  int errors = 0;
  string test_name = "workload";
  int seed = 1;
  int newton_iterations = 1;
  int fixed_latency;
  bit [31:0] random_state = 32'h1;
  longint progress_cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR at %0.3f ns (clk edge %0d): %s", $realtime, cycle, message);
    end else if (errors == 41) begin
      $display("ERROR: further errors not shown");
    end

    // Stop a run that has failed many times over, so that a stuck design ends fast
    if (errors >= 400) begin
      $display("%0d errors, run stopped", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.1f us] %s", $realtime / 1000.0, message);
  endfunction

  function automatic bit [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Reference model and software-visible mirrors

  oac_system_model model;
  color_params_t staged [LANES][COLORS];
  int staged_zone_rows [LANES];
  bit lane_enabled [LANES];
  bit update_enable = 0;
  bit [3:0] used_temperature_bins [3];

  function automatic void mirror_core_reset();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int color = 0; color < COLORS; color++) begin
        staged[lane][color] = PARAMS_RESET;
      end
      staged_zone_rows[lane] = MAX_ZONE_ROWS;
      lane_enabled[lane] = 0;
      model.apply_params(lane, staged[lane], MAX_ZONE_ROWS);
      model.lfsr[lane] = lfsr_reset_value(lane);
    end
    for (int grid_cell = 0; grid_cell < TEMPERATURE_CELLS; grid_cell++) begin
      model.temperature[grid_cell] = 8'h00;
    end
    update_enable = 0;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // AHB-Lite master

  typedef struct {
    int id;
    bit [15:0] address;
    bit write;
    bit [2:0] size;
    bit [31:0] wdata;
    bit [1:0] trans;
    bit select;
    int wait_cycles;
    bit done;
    bit aborted;
    bit error;
    bit [31:0] rdata;
    realtime accepted_time;
    realtime completed_time;
  } ahb_request_t;

  int ahb_transfers = 0;

  function automatic ahb_request_t ahb_request(bit [15:0] address, bit write, bit [31:0] wdata);
    ahb_request_t request;
    request.id = -1;
    request.address = address;
    request.write = write;
    request.size = 3'd2;
    request.wdata = wdata;
    request.trans = 2'b10;
    request.select = 1;
    request.wait_cycles = 0;
    request.done = 0;
    request.aborted = 0;
    request.error = 0;
    request.rdata = 32'h0;
    request.accepted_time = 0;
    request.completed_time = 0;
    return request;
  endfunction

  function automatic string response_text(ahb_request_t request);
    if (request.aborted) begin
      return "aborted";
    end
    return request.error ? "ERROR" : "OKAY";
  endfunction

  // Address phase that the slave must not take: IDLE or BUSY with hsel high, or NONSEQ with hsel low
  function automatic ahb_request_t ahb_no_transfer(bit [1:0] trans, bit select);
    ahb_request_t request;
    request = ahb_request(16'(random_word()) & 16'hFFFC, random_word() & 1, random_word());
    request.trans = trans;
    request.select = select;
    return request;
  endfunction

  // Writes in one pipelined sequence, each expecting OKAY
  ahb_request_t write_batch [$];

  // Master state machine. Tasks queue requests; the bus is driven from this clocked block only,
  // because the simulator does not re-evaluate the slave's address decode for bus changes made
  // from a waiting task between clock edges.
  ahb_request_t ahb_queue [$];
  ahb_request_t ahb_finished [int];
  realtime ahb_accept_time [int];
  int ahb_next_id = 0;
  ahb_request_t address_phase;
  ahb_request_t data_phase;
  bit address_phase_valid = 0;
  bit data_phase_valid = 0;

  function automatic void ahb_finish(ahb_request_t request);
    ahb_finished[request.id] = request;
  endfunction

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      if (address_phase_valid) begin
        address_phase.aborted = 1;
        ahb_finish(address_phase);
      end
      if (data_phase_valid) begin
        data_phase.aborted = 1;
        ahb_finish(data_phase);
      end
      address_phase_valid = 0;
      data_phase_valid = 0;
      while (ahb_queue.size() > 0) begin
        ahb_request_t dropped;
        dropped = ahb_queue.pop_front();
        dropped.aborted = 1;
        ahb_finish(dropped);
      end
      hsel <= 1'b0;
      htrans <= 2'b00;
    end else if (hreadyout) begin
      // Data phase ends
      if (data_phase_valid) begin
        data_phase.error = hresp;
        data_phase.rdata = hrdata;
        data_phase.completed_time = $realtime;
        ahb_finish(data_phase);
        if (data_phase.select && data_phase.trans[1]) begin
          ahb_transfers++;
        end
        progress_cycle = cycle;
      end

      // Address phase moves to data phase
      data_phase_valid = address_phase_valid;
      data_phase = address_phase;
      if (data_phase_valid) begin
        data_phase.accepted_time = $realtime;
        ahb_accept_time[data_phase.id] = $realtime;
        hwdata <= data_phase.write ? data_phase.wdata : random_word();
      end

      // Next address phase
      address_phase_valid = (ahb_queue.size() > 0);
      if (address_phase_valid) begin
        address_phase = ahb_queue.pop_front();
        hsel <= address_phase.select;
        haddr <= address_phase.address;
        htrans <= address_phase.trans;
        hwrite <= address_phase.write;
        hsize <= address_phase.size;
      end else begin
        hsel <= random_word() & 1;
        htrans <= 2'b00;
        haddr <= 16'(random_word());
        hwrite <= random_word() & 1;
        hsize <= 3'(random_word());
      end
    end else if (data_phase_valid) begin
      data_phase.wait_cycles++;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // AHB-Lite response checks

  bit previous_error_first = 0;
  int hresetn_high_edges = 0;

  // Wait states of one data phase. The longest wait the bench causes is a lane memory access
  // behind the engine, about 400 hclk cycles, so 20000 means the slave is stuck.
  localparam int AHB_WAIT_LIMIT = 20000;
  int wait_edges = 0;

  always @(posedge hclk) begin
    if (!hresetn || hreadyout) begin
      wait_edges <= 0;
    end else begin
      wait_edges <= wait_edges + 1;
      if (wait_edges == AHB_WAIT_LIMIT) begin
        $display("ERROR: watchdog: hreadyout low for %0d hclk cycles", AHB_WAIT_LIMIT);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      hresetn_high_edges <= 0;
      previous_error_first <= 0;
    end else begin
      hresetn_high_edges <= hresetn_high_edges + 1;
      if (hresetn_high_edges > 2 && !phy_ignore) begin
        if (previous_error_first && !(hresp && hreadyout)) begin
          fail("AHB ERROR response: the second cycle did not have hresp and hreadyout both high");
        end
        if (hresp && hreadyout && !previous_error_first) begin
          fail("AHB ERROR response: hreadyout high with hresp in its first cycle");
        end
      end
      previous_error_first <= hresp && !hreadyout;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Register access helpers

  function automatic bit [15:0] lane_address(int lane, int cfg);
    return 16'h8000 + 16'(lane) * 16'h2000 + 16'(4 * cfg);
  endfunction

  function automatic bit [15:0] broadcast_address(int cfg);
    return 16'h6000 + 16'(4 * cfg);
  endfunction

  function automatic bit [15:0] temperature_address(int grid_cell);
    return 16'h0100 + 16'(4 * grid_cell);
  endfunction

  function automatic bit [15:0] rate_address(int color, int entry, int half);
    return 16'h2000 + 16'(color) * 16'h0800 + 16'(8 * entry + 4 * half);
  endfunction

  function automatic int cfg_state(int color, int zone, int half);
    return 'h200 * (color + 1) + 2 * zone + half;
  endfunction

  function automatic bit [31:0] param_word(color_params_t params, int register);
    case (register)
      0: return {24'h0, params.weight};
      1: return {6'h0, params.eta_b, 6'h0, params.eta_a};
      2: return {16'h0, params.k_b, params.k_a};
      default: return {27'h0, params.exponent};
    endcase
  endfunction

  // Random-ish lane parameters that keep a spread of codes
  function automatic color_params_t random_params();
    color_params_t params;
    params.weight = 8'(random_range(32, 224));
    params.eta_a = 10'(random_range(200, 330));
    params.eta_b = 10'(random_range(200, 330));
    params.k_a = 8'(random_range(0, 90));
    params.k_b = 8'(random_range(0, 90));
    params.exponent = 5'(random_range(14, 20));
    return params;
  endfunction

  // Aged states, one random wear level per zone
  function automatic bit [63:0] random_state_word();
    bit [63:0] word;
    int floor_value;
    floor_value = random_range(16'h5000, 16'hE000);
    for (int index = 0; index < 4; index++) begin
      word[16 * index +: 16] = 16'(random_range(floor_value, 16'hFFFF));
    end
    return word;
  endfunction

  // States read back by the sequences
  bit [63:0] read_back [LANES][ZONES][COLORS];

  // ---------------------------------------------------------------------------------------------
  // Frames: records, pixel sources and scoreboard

  class frame_record;
    string name;
    bit checked;
    bit prefix_only;
    bit silent;
    int silent_from;
    int latency_exempt;
    bit exact_latency;
    bit timed_reload;
    int words;
    bit [29:0] expected [LANES][];
    bit [35:0] targets [LANES][];
    longint accept [LANES][];
    bit started;
    longint start_cycle;
    longint first_accept;
    longint last_accept;
    int accepted;
    int next_word;
    int ignored_words;
    int worst_latency;
    int best_latency;
    longint last_capture;
    int mismatches;

    function new(string record_name);
      name = record_name;
      started = 0;
      accepted = 0;
      next_word = 0;
      ignored_words = 0;
      worst_latency = 0;
      best_latency = 1 << 30;
      first_accept = -1;
      last_accept = -1;
      mismatches = 0;
      silent_from = -1;
      latency_exempt = 0;
      timed_reload = 0;
    endfunction
  endclass

  typedef struct {
    longint earliest;
    bit sof;
    bit eol;
    bit [35:0] data;
    int record;
    int index;
    bit stall_allowed;
  } source_item_t;

  frame_record records [$];
  source_item_t stream [LANES][$];
  int score_index = 0;
  bit phy_ignore = 1;
  int unexpected_words = 0;
  int worst_latency_seen = 0;
  bit [3:0] expect_not_ready = 4'h0;
  bit [3:0] lane_stall_allowed = 4'hF;
  longint source_end [LANES];
  longint frame_end_accept [LANES] = '{-1, -1, -1, -1};
  int frame_end_record [LANES];

  // Early sofs of restarts whose pix_ready is timed, and the lanes whose rise is still awaited
  longint reload_sof [LANES] = '{-1, -1, -1, -1};
  int reload_record [LANES] = '{-1, -1, -1, -1};
  bit [3:0] reload_watch = 4'h0;

  // Pixel sources; an item is presented from edge earliest on and kept until accepted
  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (pix_valid[lane] && pix_ready[lane]) begin
        if (stream[lane].size() > 0) begin
          source_item_t item;
          frame_record record;
          item = stream[lane].pop_front();
          progress_cycle = cycle;
          if (item.record >= 0) begin
            record = records[item.record];
            if (!record.started) begin
              record.started = 1;
              record.start_cycle = cycle;
            end
            if (item.index >= 0) begin
              if (item.index == FRAME_HEIGHT * LINE_PIXELS - 1 && record.exact_latency) begin
                frame_end_accept[lane] = cycle;
                frame_end_record[lane] = item.record;
              end
              if (item.index == 0 && record.timed_reload) begin
                reload_sof[lane] = cycle;
                reload_record[lane] = item.record;
                reload_watch[lane] = 1;
              end
              record.accept[lane][item.index] = cycle;
              record.accepted++;
              if (record.first_accept < 0) begin
                record.first_accept = cycle;
              end
              record.last_accept = cycle;
            end
          end
        end
      end else if (pix_valid[lane] && !pix_ready[lane] && stream[lane].size() > 0) begin
        if (!stream[lane][0].stall_allowed && !lane_stall_allowed[lane]) begin
          if (stream[lane][0].record >= 0) begin
            fail($sformatf("lane %0d held pix_ready low in frame '%s' at pixel %0d (line %0d, column %0d)", lane,
                           records[stream[lane][0].record].name, stream[lane][0].index,
                           stream[lane][0].index / LINE_PIXELS, stream[lane][0].index % LINE_PIXELS));
          end else begin
            fail($sformatf("lane %0d held pix_ready low on an untracked pixel", lane));
          end
        end
      end

      // Between frames pix_ready is 0 from the second cycle after the last pixel of a whole frame
      if (frame_end_accept[lane] >= 0 && cycle == frame_end_accept[lane] + 2) begin
        if (pix_ready[lane]) begin
          fail($sformatf("lane %0d held pix_ready high in the second cycle after the last pixel of frame '%s'", lane,
                         records[frame_end_record[lane]].name));
        end
        frame_end_accept[lane] = -1;
      end
      if (pix_ready[lane] && expect_not_ready[lane]) begin
        fail($sformatf("lane %0d raised pix_ready while disabled or in reset", lane));
      end
    end

    // Check pix_ready after an early sof, low from the second cycle on and rising in the cycle that
    // the specification gives from the sofs of the lane and its neighbors. A neighbor whose sof
    // has not come yet counts as one without a restart, which gives the latest cycle.
    for (int lane = 0; lane < LANES; lane++) begin
      if (reload_watch[lane] && cycle >= reload_sof[lane] + 2) begin
        longint west_sof;
        longint east_sof;
        longint ready;
        string cause;
        west_sof = NO_NEIGHBOR;
        east_sof = NO_NEIGHBOR;
        if (lane > 0) begin
          west_sof = (reload_record[lane - 1] == reload_record[lane]) ? reload_sof[lane - 1] : NO_RESTART;
        end
        if (lane < LANES - 1) begin
          east_sof = (reload_record[lane + 1] == reload_record[lane]) ? reload_sof[lane + 1] : NO_RESTART;
        end
        ready = reload_ready_cycle(reload_sof[lane], west_sof, east_sof);
        if (pix_ready[lane] && cycle < ready) begin
          fail($sformatf("lane %0d raised pix_ready in cycle %0d, %0d cycles after its early sof; expected in cycle %0d (sofs of the lane, west and east neighbors in %0d, %0d, %0d)",
                         lane, cycle, cycle - reload_sof[lane], ready, reload_sof[lane], west_sof, east_sof));
          reload_watch[lane] = 0;
        end else if (cycle == ready) begin
          if (!pix_ready[lane]) begin
            fail($sformatf("lane %0d held pix_ready low in cycle %0d, %0d cycles after its early sof, in which it should rise (sofs of the west and east neighbors in %0d, %0d)",
                           lane, cycle, cycle - reload_sof[lane], west_sof, east_sof));
          end else begin
            if (ready == reload_sof[lane] + RELOAD_WAIT_CYCLES) begin
              cause = ", after the wait for the neighbors' words";
            end else if (ready > reload_sof[lane] + RELOAD_OWN_CYCLES) begin
              cause = ", after a late neighbor's words";
            end else begin
              cause = "";
            end
            note($sformatf("lane %0d: pix_ready rose %0d cycles after its early sof%s", lane, ready - reload_sof[lane],
                           cause));
          end
          reload_watch[lane] = 0;
        end
      end
    end

    // Present the next items
    for (int lane = 0; lane < LANES; lane++) begin
      if (stream[lane].size() > 0 && stream[lane][0].earliest <= cycle + 1) begin
        pix_valid[lane] <= 1'b1;
        pix_sof[lane] <= stream[lane][0].sof;
        pix_eol[lane] <= stream[lane][0].eol;
        pix_data[lane] <= stream[lane][0].data;
      end else begin
        pix_valid[lane] <= 1'b0;
        pix_sof[lane] <= random_word() & 1;
        pix_eol[lane] <= random_word() & 1;
        pix_data[lane] <= {4'(random_word()), random_word()};
      end
    end
  end

  // Scoreboard of PHY words; words are taken at the falling edge after their capture
  function automatic void finish_record(frame_record record);
    if (record.checked && !record.prefix_only && record.silent_from < 0 && record.next_word != record.words) begin
      fail($sformatf("frame '%s': %0d of %0d PHY words seen", record.name, record.next_word, record.words));
    end
  endfunction

  function automatic void score_word(phy_word_t word);
    frame_record record;
    int index;
    bit [29:0] seen;
    int latency;
    progress_cycle = cycle;

    // Move to the newest record that started before this capture
    while (score_index + 1 < records.size() && records[score_index + 1].started
           && records[score_index + 1].start_cycle < word.cycle) begin
      finish_record(records[score_index]);
      score_index++;
    end
    if (score_index >= records.size() || !records[score_index].started
        || records[score_index].start_cycle >= word.cycle) begin
      unexpected_words++;
      if (!phy_ignore) begin
        fail($sformatf("PHY word 0x%030h at edge %0d with no frame in progress", word.data, word.cycle));
      end
      return;
    end
    record = records[score_index];
    if (record.silent) begin
      fail($sformatf("frame '%s' must give no PHY word, got 0x%030h at edge %0d", record.name, word.data,
                     word.cycle));
      return;
    end
    if (!record.checked) begin
      record.ignored_words++;
      return;
    end
    index = record.next_word;
    if (record.silent_from >= 0 && index >= record.silent_from) begin
      fail($sformatf("frame '%s': PHY word 0x%030h at edge %0d after the point from which its words must be dropped",
                     record.name, word.data, word.cycle));
      return;
    end
    if (index >= record.words) begin
      fail($sformatf("frame '%s': extra PHY word 0x%030h at edge %0d after its %0d words", record.name,
                     word.data, word.cycle, record.words));
      return;
    end
    record.next_word++;
    record.last_capture = word.cycle;

    // Codes of every lane
    for (int lane = 0; lane < LANES; lane++) begin
      seen = word.data[30 * lane +: 30];
      if (seen != record.expected[lane][index]) begin
        record.mismatches++;
        for (int color = 0; color < COLORS; color++) begin
          if (seen[10 * color +: 10] != record.expected[lane][index][10 * color +: 10]) begin
            fail($sformatf("frame '%s' line %0d pixel %0d lane %0d %s: code %0d expected, %0d seen (target %0d, PHY edge %0d)",
                           record.name, index / LINE_PIXELS, index % LINE_PIXELS, lane,
                           (color == 0) ? "red" : (color == 1) ? "green" : "blue",
                           record.expected[lane][index][10 * color +: 10], seen[10 * color +: 10],
                           record.targets[lane][index][12 * color +: 12], word.cycle));
          end
        end
      end

      // Latency from acceptance at the pix port to this capture edge
      if (record.accept[lane][index] >= 0 && index >= record.latency_exempt) begin
        latency = int'(word.cycle - record.accept[lane][index]);
        if (latency > record.worst_latency) begin
          record.worst_latency = latency;
        end
        if (latency < record.best_latency) begin
          record.best_latency = latency;
        end
        if (latency > worst_latency_seen) begin
          worst_latency_seen = latency;
        end
        if (latency > LATENCY_LIMIT) begin
          fail($sformatf("frame '%s' line %0d pixel %0d lane %0d: latency %0d cycles exceeds %0d", record.name,
                         index / LINE_PIXELS, index % LINE_PIXELS, lane, latency, LATENCY_LIMIT));
        end else if (record.exact_latency && latency != fixed_latency) begin
          fail($sformatf("frame '%s' line %0d pixel %0d lane %0d: latency %0d cycles, expected %0d with lanes in step",
                         record.name, index / LINE_PIXELS, index % LINE_PIXELS, lane, latency, fixed_latency));
        end
      end
    end
  endfunction

  bit [119:0] last_phy_data = 120'h0;
  bit last_phy_seen = 0;

  always @(negedge clk) begin
    while (phy_words.size() > 0) begin
      phy_word_t word;
      word = phy_words.pop_front();
      last_phy_data = word.data;
      last_phy_seen = 1;
      score_word(word);
    end

    // Serial pins follow the model's parity rule for the last captured word
    if (sd_n !== ~sd_p) begin
      fail("sd_n is not the complement of sd_p");
    end
    if (last_phy_seen) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int color = 0; color < COLORS; color++) begin
          if (sd_p[3 * lane + color] !== ^last_phy_data[30 * lane + 10 * color +: 10]) begin
            fail($sformatf("sd_p[%0d] does not follow the last PHY word", 3 * lane + color));
          end
        end
      end
    end
  end

  // Frame plan
  typedef struct {
    string name;
    bit checked;
    bit prefix_only;
    bit silent;
    bit exact_latency;
    bit modeled;
    int lines;
    int pattern;
    int hblank;
    int hblank_sweep;
    int gap_line;
    int gap_cycles;
    int skew [LANES];
    int skew_line;
    int slip [LANES];
    int slip_line;
    int lag [LANES];
    int lag_line;
    int silent_from;
    bit commit_given;
    color_params_t commit_params [LANES][COLORS];
    int short_lane [2];
    int short_line [2];
    int short_length [2];
    int long_lane [2];
    int long_line [2];
    int long_extra [2];
    bit [3:0] missing_sof;
    int false_sof_lane;
    int false_sof_line;
    bit [3:0] stall_lanes;
    bit stall_at_sof;
    bit follows_at_once;
    bit timed_reload;
    bit commit;
    bit [MAX_ZONE_ROWS-1:0] update_rows;
    longint start_after;
  } frame_plan_t;

  function automatic frame_plan_t plan_frame(string name);
    frame_plan_t plan;
    plan.name = name;
    plan.checked = 1;
    plan.prefix_only = 0;
    plan.silent = 0;
    plan.exact_latency = 1;
    plan.modeled = 1;
    plan.lines = FRAME_HEIGHT;
    plan.pattern = PATTERN_ZONES;
    plan.hblank = 0;
    plan.hblank_sweep = 0;
    plan.gap_line = -1;
    plan.gap_cycles = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      plan.skew[lane] = 0;
      plan.slip[lane] = 0;
      plan.lag[lane] = 0;
    end
    plan.skew_line = 0;
    plan.slip_line = -1;
    plan.lag_line = -1;
    plan.silent_from = -1;
    plan.commit_given = 0;
    plan.short_lane = '{-1, -1};
    plan.short_line = '{-1, -1};
    plan.short_length = '{0, 0};
    plan.long_lane = '{-1, -1};
    plan.long_line = '{-1, -1};
    plan.long_extra = '{0, 0};
    plan.missing_sof = 4'h0;
    plan.false_sof_lane = -1;
    plan.false_sof_line = -1;
    plan.stall_lanes = 4'h0;
    plan.stall_at_sof = 0;
    plan.follows_at_once = 0;
    plan.timed_reload = 0;
    plan.commit = 0;
    plan.update_rows = update_enable ? '1 : '0;
    plan.start_after = 0;
    return plan;
  endfunction

  // Targets of one lane: random within a per-zone ceiling, so zone means and bins spread out
  bit [35:0] frame_targets [LANES][];

  // ---------------------------------------------------------------------------------------------
  // Watchdog

  longint watchdog_cycles = 4000000;

  initial begin
    forever begin
      repeat (1000) @(posedge clk);
      if (cycle - progress_cycle > 300000) begin
        $display("ERROR: watchdog: no pixel, PHY word or AHB transfer for %0d clk cycles", cycle - progress_cycle);
        $display("BENCH FAIL");
        $finish;
      end
      if (cycle > watchdog_cycles) begin
        $display("ERROR: watchdog: run longer than %0d clk cycles", watchdog_cycles);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Background AHB traffic around a reset

  bit traffic_stop = 0;
  bit traffic_running = 0;
  realtime core_reset_fall = 0;
  realtime core_reset_rise = 0;
  bit [7:0] traffic_value = 8'h00;
  int traffic_count = 0;
  int traffic_errors = 0;

  // Resets of the sweep
  typedef enum int {RESET_CORE, RESET_AHB, RESET_BOTH} reset_kind_t;

  ahb_request_t sweep_list [$];

  // Loop bounds of the sequences; variables keep the simulator from unrolling them
  int lane_total = LANES;
  int zone_total = USED_ZONES;
  int color_total = COLORS;
  int column_total = ZONE_COLUMNS;

  // ---------------------------------------------------------------------------------------------
  // Sequences, as methods so that the simulator keeps them apart

  class bench_steps;

    // Queue the transfers back to back and wait until each has ended or was dropped by hresetn
    task automatic ahb_run(ref ahb_request_t list [$]);
      int first;
      first = ahb_next_id;
      foreach (list[index]) begin
        list[index].id = ahb_next_id;
        ahb_next_id++;
        ahb_queue.push_back(list[index]);
      end
      foreach (list[index]) begin
        while (!ahb_finished.exists(list[index].id)) begin
          @(posedge hclk);
        end
        list[index] = ahb_finished[list[index].id];
        list[index].done = 1;
        ahb_finished.delete(list[index].id);
      end
    endtask

    task automatic ahb_single(inout ahb_request_t request);
      ahb_request_t list [$];
      list.push_back(request);
      ahb_run(list);
      request = list[0];
    endtask

    task automatic ahb_write(bit [15:0] address, bit [31:0] data);
      ahb_request_t request;
      request = ahb_request(address, 1, data);
      ahb_single(request);
      if (request.aborted || request.error) begin
        fail($sformatf("AHB write 0x%04h = 0x%08h: %s, expected OKAY", address, data,
                       request.aborted ? "aborted by hresetn" : "ERROR"));
      end
    endtask

    task automatic ahb_read(bit [15:0] address, output bit [31:0] data);
      ahb_request_t request;
      request = ahb_request(address, 0, 32'h0);
      ahb_single(request);
      data = request.rdata;
      if (request.aborted || request.error) begin
        fail($sformatf("AHB read 0x%04h: %s, expected OKAY", address,
                       request.aborted ? "aborted by hresetn" : "ERROR"));
      end
    endtask

    task automatic ahb_read_check(bit [15:0] address, bit [31:0] expected, bit [31:0] mask, string what);
      bit [31:0] data;
      ahb_read(address, data);
      if ((data & mask) != (expected & mask)) begin
        fail($sformatf("%s: read 0x%04h gave 0x%08h, expected 0x%08h (mask 0x%08h)", what, address, data,
                       expected, mask));
      end
    endtask

    task automatic ahb_expect_error(bit [15:0] address, bit write, bit [2:0] size, bit [31:0] data, string what);
      ahb_request_t request;
      request = ahb_request(address, write, data);
      request.size = size;
      ahb_single(request);
      if (!request.error) begin
        fail($sformatf("%s: %s 0x%04h size %0d ended OKAY, expected ERROR", what, write ? "write" : "read",
                       address, size));
      end
    endtask

    task automatic flush_writes();
      ahb_run(write_batch);
      foreach (write_batch[index]) begin
        if (write_batch[index].error || write_batch[index].aborted) begin
          fail($sformatf("AHB write 0x%04h = 0x%08h in a batch: %s", write_batch[index].address,
                         write_batch[index].wdata, write_batch[index].error ? "ERROR" : "aborted"));
        end
      end
      write_batch.delete();
    endtask

    task automatic queue_write(bit [15:0] address, bit [31:0] data);
      write_batch.push_back(ahb_request(address, 1, data));
      if (write_batch.size() >= 64) begin
        flush_writes();
      end
    endtask

    // Stage one lane's parameters; lane -1 writes all lanes with broadcasts
    task automatic stage_params(int lane, color_params_t params [COLORS]);
      for (int color = 0; color < color_total; color++) begin
        for (int register = 0; register < 4; register++) begin
          if (lane < 0) begin
            queue_write(broadcast_address('h010 + 4 * color + register), param_word(params[color], register));
          end else begin
            queue_write(lane_address(lane, 'h010 + 4 * color + register), param_word(params[color], register));
          end
        end
      end
      flush_writes();
      for (int target_lane = 0; target_lane < lane_total; target_lane++) begin
        if (lane < 0 || lane == target_lane) begin
          staged[target_lane] = params;
        end
      end
    endtask

    task automatic stage_zone_rows(int rows);
      ahb_write(broadcast_address(CFG_ZONE_ROWS), rows);
      for (int lane = 0; lane < lane_total; lane++) begin
        staged_zone_rows[lane] = stored_zone_rows(rows);
      end
    endtask

    task automatic write_ctrl(bit update, bit commit);
      ahb_write(ADDR_CTRL, {30'h0, commit, update});
      update_enable = update;
    endtask

    // Enable every lane with one broadcast; the written parameters take effect
    task automatic enable_lanes();
      ahb_write(broadcast_address(CFG_CTRL), 32'h1);
      for (int lane = 0; lane < lane_total; lane++) begin
        if (!lane_enabled[lane]) begin
          model.apply_params(lane, staged[lane], staged_zone_rows[lane]);
        end
        lane_enabled[lane] = 1;
        source_end[lane] = cycle;
      end
      expect_not_ready = 4'h0;
    endtask

    task automatic disable_lanes();
      ahb_write(broadcast_address(CFG_CTRL), 32'h0);
      for (int lane = 0; lane < lane_total; lane++) begin
        lane_enabled[lane] = 0;
      end
      repeat (4) @(posedge clk);
      expect_not_ready = 4'hF;
    endtask

    task automatic write_lfsr(int lane, bit [31:0] value);
      ahb_write(lane_address(lane, CFG_LFSR), value);
      model.write_lfsr(lane, value);
    endtask

    task automatic write_temperature(int grid_cell, bit [7:0] value);
      queue_write(temperature_address(grid_cell), {24'h0, value});
      model.temperature[grid_cell] = value;
    endtask

    // Temperatures from three temperature bins, with noise in the unused low nibble
    task automatic write_temperatures();
      used_temperature_bins[0] = 4'(random_range(0, 4));
      used_temperature_bins[1] = 4'(random_range(5, 10));
      used_temperature_bins[2] = 4'(random_range(11, 15));
      for (int grid_cell = 0; grid_cell < TEMPERATURE_CELLS; grid_cell++) begin
        write_temperature(grid_cell, {used_temperature_bins[random_range(0, 2)], 4'(random_word())});
      end
      flush_writes();
    endtask

    // Rates of every entry that the temperatures can reach
    task automatic write_rates();
      bit [47:0] value;
      int entry;
      for (int color = 0; color < color_total; color++) begin
        for (int band = 0; band < 3; band++) begin
          for (int bin = 0; bin < 16; bin++) begin
            entry = 16 * int'(used_temperature_bins[band]) + bin;
            value = {12'(random_word()), 12'(random_word()), 12'(random_word()), 12'(random_word())};
            queue_write(rate_address(color, entry, 0), value[31:0]);
            queue_write(rate_address(color, entry, 1), {16'(random_word()), value[47:32]});
            model.write_rate_half(color, entry, 0, value[31:0]);
            model.write_rate_half(color, entry, 1, {16'h0, value[47:32]});
          end
        end
      end
      flush_writes();
    endtask

    task automatic write_state(int lane, int zone, int color, bit [63:0] word);
      queue_write(lane_address(lane, cfg_state(color, zone, 0)), word[31:0]);
      queue_write(lane_address(lane, cfg_state(color, zone, 1)), word[63:32]);
      model.state[lane][zone][color] = word;
    endtask

    // Random states in every used zone; lane -1 writes all four lanes with broadcasts
    task automatic restore_random_states(int lane);
      bit [63:0] word;
      for (int target_lane = 0; target_lane < lane_total; target_lane++) begin
        if (lane >= 0 && target_lane != lane) begin
          continue;
        end
        for (int zone = 0; zone < zone_total; zone++) begin
          for (int color = 0; color < color_total; color++) begin
            word = random_state_word();
            if (lane < 0) begin
              queue_write(broadcast_address(cfg_state(color, zone, 0)), word[31:0]);
              queue_write(broadcast_address(cfg_state(color, zone, 1)), word[63:32]);
              for (int each = 0; each < lane_total; each++) begin
                model.state[each][zone][color] = word;
              end
            end else begin
              write_state(target_lane, zone, color, word);
            end
          end
        end
        if (lane < 0) begin
          break;
        end
      end
      flush_writes();
    endtask

    // Read states of the used zones of the lanes in lane_mask; with compare, each must equal the model
    task automatic read_states(bit compare, string what, bit [3:0] lane_mask = 4'hF);
      ahb_request_t list [$];
      int mismatches;
      int lane;
      int zone;
      int color;
      mismatches = 0;
      for (int start_lane = 0; start_lane < lane_total; start_lane++) begin
        if (!lane_mask[start_lane]) begin
          continue;
        end
        list.delete();
        for (int zone_index = 0; zone_index < zone_total; zone_index++) begin
          for (int color_index = 0; color_index < color_total; color_index++) begin
            list.push_back(ahb_request(lane_address(start_lane, cfg_state(color_index, zone_index, 0)), 0, 0));
            list.push_back(ahb_request(lane_address(start_lane, cfg_state(color_index, zone_index, 1)), 0, 0));
          end
        end
        ahb_run(list);
        lane = start_lane;
        for (int index = 0; index < list.size(); index += 2) begin
          zone = (index / 2) / COLORS;
          color = (index / 2) % COLORS;
          if (list[index].error || list[index + 1].error || list[index].aborted || list[index + 1].aborted) begin
            fail($sformatf("%s: state read lane %0d zone %0d color %0d did not end OKAY", what, lane, zone, color));
          end
          read_back[lane][zone][color] = {list[index + 1].rdata, list[index].rdata};
          if (compare && read_back[lane][zone][color] != model.state[lane][zone][color]) begin
            mismatches++;
            fail($sformatf("%s: state lane %0d zone %0d (row %0d column %0d) color %0d: read 0x%016h, model 0x%016h",
                           what, lane, zone, zone / ZONE_COLUMNS, zone % ZONE_COLUMNS, color,
                           read_back[lane][zone][color], model.state[lane][zone][color]));
          end
        end
      end
      if (compare) begin
        note($sformatf("%s: %0d state words of lanes %04b read back, %0d differ from the model", what,
                       $countones(lane_mask) * zone_total * COLORS, lane_mask, mismatches));
      end
    endtask

    task automatic check_lfsr(string what);
      for (int lane = 0; lane < lane_total; lane++) begin
        ahb_read_check(lane_address(lane, CFG_LFSR), model.lfsr[lane], 32'hFFFFFFFF,
                       $sformatf("%s: LFSR of lane %0d", what, lane));
      end
    endtask

    // Lane sticky flags {edge_miss, line_err, sof_err}
    task automatic check_lane_flags(int lane, bit [2:0] expected, bit [2:0] mask, string what);
      bit [31:0] data;
      ahb_read(lane_address(lane, CFG_STATUS), data);
      if ((data[2:0] & mask) != (expected & mask)) begin
        fail($sformatf("%s: lane %0d STATUS flags {edge_miss, line_err, sof_err} = %03b, expected %03b (mask %03b)",
                       what, lane, data[2:0], expected, mask));
      end
    endtask

    task automatic clear_lane_flags();
      for (int lane = 0; lane < lane_total; lane++) begin
        ahb_write(lane_address(lane, CFG_STATUS), 32'h7);
      end
    endtask

    task automatic check_top_flags(bit [1:0] expected, bit [1:0] mask, string what);
      bit [31:0] data;
      ahb_read(ADDR_STATUS, data);
      if ((data[1:0] & mask) != (expected & mask)) begin
        fail($sformatf("%s: STATUS {skew_err, align_err} = %02b, expected %02b (mask %02b)", what, data[1:0],
                       expected, mask));
      end
    endtask

    task automatic wait_update_idle(string what);
      bit [31:0] data;
      int polls;
      polls = 0;
      do begin
        ahb_read(ADDR_STATUS, data);
        polls++;
        if (polls > 4000) begin
          fail($sformatf("%s: STATUS update_idle never rose", what));
          break;
        end
      end while (!data[4]);
    endtask

    // Registers that every run writes before it enables the lanes
    task automatic setup_registers(bit update);
      color_params_t params [COLORS];
      stage_zone_rows(TEST_ZONE_ROWS);
      for (int lane = 0; lane < lane_total; lane++) begin
        for (int color = 0; color < color_total; color++) begin
          params[color] = random_params();
        end
        stage_params(lane, params);
      end
      write_temperatures();
      for (int lane = 0; lane < lane_total; lane++) begin
        write_lfsr(lane, random_word());
      end
      write_ctrl(update, 0);
    endtask

    // Registers, rate tables and states, then enable. States go to each lane in turn, or to all
    // lanes at once with broadcasts where the run does not need them to differ; the rate tables
    // are needed only by runs with update passes.
    task automatic setup_system(bit update, bit states_per_lane = 1, bit rates = 1);
      note("setup: zone rows, parameters, temperatures, LFSRs");
      setup_registers(0);
      if (rates) begin
        note("setup: rate tables");
        write_rates();
      end
      note($sformatf("setup: states of every used zone, %s", states_per_lane ? "lane by lane" : "by broadcast"));
      if (states_per_lane) begin
        for (int lane = 0; lane < lane_total; lane++) begin
          restore_random_states(lane);
        end
      end else begin
        restore_random_states(-1);
      end
      write_ctrl(update, 0);
      enable_lanes();
      note("setup: lanes enabled");
    endtask

    // Saturated blue pixels of a last-row zone in the white pattern. A saturated pixel adds
    // exactly 511 to the zone sum and a zero target adds nothing, so the zones of lanes 0, 1 and 3
    // put the scaled sum (sum >> 14) just below and on every bin threshold 7k of the last zone row.
    function automatic int blue_saturated_pixels(int lane, int column);
      int slot;
      int scaled;
      slot = ZONE_COLUMNS * ((lane == 3) ? 2 : lane) + column;
      if (slot >= 30) begin
        scaled = 3 + 7 * (slot - 30);
      end else begin
        scaled = 7 * (slot / 2 + 1) - 1 + (slot % 2);
      end
      return (16384 * scaled + 510) / 511;
    endfunction

    task automatic make_targets(int pattern, int lines);
      int ceiling [ZONE_COLUMNS];
      for (int lane = 0; lane < lane_total; lane++) begin
        frame_targets[lane] = new[lines * LINE_PIXELS];
        for (int line = 0; line < lines; line++) begin
          if ((line & 63) == 0) begin
            for (int column = 0; column < column_total; column++) begin
              ceiling[column] = random_range(0, 4) == 0 ? 4096 : random_range(200, 4096);
            end
          end
          for (int column = 0; column < LINE_PIXELS; column++) begin
            bit [35:0] value;
            for (int color = 0; color < color_total; color++) begin
              value[12 * color +: 12] = 12'(random_word() % ceiling[column >> 6]);
            end

            // Full-white zone on lane 1 (row 0, column 3) and full-white last zone row on lane 2
            if (pattern == PATTERN_WHITE) begin
              if ((lane == 1 && line < 64 && (column >> 6) == 3)
                  || (lane == 2 && line >= 64 * (TEST_ZONE_ROWS - 1))) begin
                value = 36'hFFF_FFF_FFF;
              end

              // Graded blue in the last zone row of the other lanes
              if (lane != 2 && line >= 64 * (TEST_ZONE_ROWS - 1)) begin
                value[35:24] = ((line - 64 * (TEST_ZONE_ROWS - 1)) * 64 + (column & 63)
                                < blue_saturated_pixels(lane, column >> 6)) ? 12'hFFF : 12'h000;
              end
            end
            frame_targets[lane][line * LINE_PIXELS + column] = value;
          end
        end
      end
    endtask

    // Blanking added up to a line when the gap before each line grows by one cycle and starts
    // again from zero every cycle_length lines
    function automatic longint swept_blanking(int cycle_length, int line);
      int rest;
      if (cycle_length <= 0) begin
        return 0;
      end
      rest = line % cycle_length;
      return longint'(line / cycle_length) * (cycle_length * (cycle_length - 1) / 2) + rest * (rest - 1) / 2;
    endfunction

    // Build a frame: model it, queue its pixels and its record; returns the record index
    task automatic schedule_frame(frame_plan_t plan, output int record_index);
      frame_record record;
      longint start;
      longint line_start;
      int line_period;
      int raw_length;
      bit after_short;
      source_item_t item;
      int rows [LANES];
      record = new(plan.name);
      record.checked = plan.checked;
      record.prefix_only = plan.prefix_only;
      record.silent = plan.silent;
      record.silent_from = plan.silent_from;
      record.latency_exempt = (plan.follows_at_once && plan.stall_at_sof) ? RESTART_HELD_PIXELS : 0;
      record.exact_latency = plan.exact_latency;
      record.timed_reload = plan.timed_reload;
      record.words = plan.lines * LINE_PIXELS;

      // Targets seen by the lanes after padding and truncation
      make_targets(plan.pattern, plan.lines);
      for (int entry = 0; entry < 2; entry++) begin
        if (plan.short_lane[entry] >= 0) begin
          for (int column = plan.short_length[entry]; column < LINE_PIXELS; column++) begin
            frame_targets[plan.short_lane[entry]][plan.short_line[entry] * LINE_PIXELS + column] =
              frame_targets[plan.short_lane[entry]][plan.short_line[entry] * LINE_PIXELS + plan.short_length[entry] - 1];
          end
        end
      end

      // Model
      if (plan.modeled) begin
        for (int lane = 0; lane < lane_total; lane++) begin
          model.target[lane] = frame_targets[lane];
          rows[lane] = staged_zone_rows[lane];
        end
        if (plan.commit_given) begin
          model.run_frame(plan.lines, plan.update_rows, plan.commit, plan.commit_params, rows);
        end else begin
          model.run_frame(plan.lines, plan.update_rows, plan.commit, staged, rows);
        end
        for (int lane = 0; lane < lane_total; lane++) begin
          record.expected[lane] = model.expected[lane];
          record.targets[lane] = frame_targets[lane];
        end
      end else begin
        record.checked = 0;
      end
      for (int lane = 0; lane < lane_total; lane++) begin
        record.accept[lane] = new[plan.lines * LINE_PIXELS];
        foreach (record.accept[lane][index]) begin
          record.accept[lane][index] = -1;
        end
      end
      records.push_back(record);
      record_index = records.size() - 1;

      // Pixel streams
      line_period = LINE_PIXELS + plan.hblank;
      start = cycle + 8;
      for (int lane = 0; lane < lane_total; lane++) begin
        if (source_end[lane] + (plan.follows_at_once ? 0 : MIN_BLANKING) > start) begin
          start = source_end[lane] + (plan.follows_at_once ? 0 : MIN_BLANKING);
        end
      end
      if (plan.start_after > start) begin
        start = plan.start_after;
      end
      for (int lane = 0; lane < lane_total; lane++) begin
        for (int line = 0; line < plan.lines; line++) begin
          line_start = start + longint'(line) * line_period;
          line_start += swept_blanking(plan.hblank_sweep, line);
          if (line >= plan.skew_line) begin
            line_start += plan.skew[lane];
          end
          if (plan.slip_line >= 0 && line >= plan.slip_line) begin
            line_start += plan.slip[lane];
          end
          if (plan.lag_line >= 0 && line >= plan.lag_line) begin
            line_start += plan.lag[lane];
          end
          if (plan.gap_line >= 0 && line > plan.gap_line) begin
            line_start += plan.gap_cycles;
          end
          raw_length = LINE_PIXELS;
          after_short = 0;
          for (int entry = 0; entry < 2; entry++) begin
            if (lane == plan.short_lane[entry] && line == plan.short_line[entry]) begin
              raw_length = plan.short_length[entry];
            end
            if (lane == plan.short_lane[entry] && line == plan.short_line[entry] + 1) begin
              after_short = 1;
            end
          end
          for (int entry = 0; entry < 2; entry++) begin
            if (lane == plan.long_lane[entry] && line == plan.long_line[entry]) begin
              raw_length = LINE_PIXELS + plan.long_extra[entry];
            end
          end
          for (int column = 0; column < raw_length; column++) begin
            item.earliest = (column == 0) ? line_start : 0;
            item.sof = (line == 0 && column == 0 && !plan.missing_sof[lane])
                    || (lane == plan.false_sof_lane && line == plan.false_sof_line && column == 0);
            item.eol = (column == raw_length - 1);
            item.record = record_index;
            item.index = (column < LINE_PIXELS) ? line * LINE_PIXELS + column : -1;
            item.data = (column < LINE_PIXELS) ? frame_targets[lane][line * LINE_PIXELS + column]
                                               : {4'(random_word()), random_word()};
            item.stall_allowed = plan.stall_lanes[lane]
                              || (line == 0 && column <= RESTART_HELD_PIXELS && plan.stall_at_sof)
                              || (column == 0 && after_short);
            stream[lane].push_back(item);
          end
        end
        source_end[lane] = start + longint'(plan.lines) * line_period + plan.skew[lane] + plan.slip[lane]
                         + plan.lag[lane] + (plan.gap_line >= 0 ? plan.gap_cycles : 0);
        source_end[lane] += swept_blanking(plan.hblank_sweep, plan.lines);
      end
    endtask

    // Untracked lines without sof, which the lanes accept and discard
    task automatic schedule_lines_without_sof(string name, int lines, output int record_index);
      frame_plan_t plan;
      plan = plan_frame(name);
      plan.lines = lines;
      plan.modeled = 0;
      plan.checked = 0;
      plan.silent = 1;
      plan.missing_sof = 4'hF;
      plan.stall_lanes = 4'hF;
      plan.update_rows = '0;
      schedule_frame(plan, record_index);
    endtask

    task automatic wait_record_accepted(int record_index, int pixels, string what);
      longint limit;
      limit = cycle + 4 * longint'(pixels) + 400000;
      while (records[record_index].accepted < pixels) begin
        @(posedge clk);
        if (cycle > limit) begin
          fail($sformatf("%s: only %0d of %0d pixels accepted in time", what, records[record_index].accepted, pixels));
          break;
        end
      end
    endtask

    task automatic wait_pixel(int record_index, int lane, int line, int column);
      longint limit;
      limit = cycle + 600000;
      while (records[record_index].accept[lane][line * LINE_PIXELS + column] < 0) begin
        @(posedge clk);
        if (cycle > limit) begin
          fail($sformatf("frame '%s': lane %0d never accepted line %0d pixel %0d", records[record_index].name, lane,
                         line, column));
          break;
        end
      end
    endtask

    task automatic wait_streams_empty(string what);
      longint limit;
      limit = cycle + 800000;
      while (stream[0].size() + stream[1].size() + stream[2].size() + stream[3].size() > 0) begin
        @(posedge clk);
        if (cycle > limit) begin
          fail($sformatf("%s: pixel sources never drained (%0d, %0d, %0d, %0d items left)", what, stream[0].size(),
                         stream[1].size(), stream[2].size(), stream[3].size()));
          break;
        end
      end
    endtask

    // Wait until a checked record has all its words, then report it
    task automatic wait_record_done(int record_index);
      frame_record record;
      longint limit;
      longint still_since;
      int words_seen;
      record = records[record_index];
      limit = cycle + 800000;
      still_since = -1;
      words_seen = 0;
      if (record.checked && !record.prefix_only) begin
        while (record.next_word < ((record.silent_from >= 0) ? record.silent_from : record.words)) begin
          @(posedge clk);

          // Every pixel was accepted, so the missing words are not coming
          if (stream[0].size() + stream[1].size() + stream[2].size() + stream[3].size() > 0
              || still_since < 0 || record.next_word != words_seen) begin
            still_since = cycle;
            words_seen = record.next_word;
          end
          if (cycle > limit || cycle - still_since > 20000) begin
            fail($sformatf("frame '%s': PHY gave %0d of %0d words", record.name, record.next_word,
                           (record.silent_from >= 0) ? record.silent_from : record.words));
            break;
          end
        end
      end
      repeat (40) @(posedge clk);
      if (record.checked) begin
        note($sformatf("frame '%s': %0d words checked, %0d with a mismatch, latency %0d..%0d cycles", record.name,
                       record.next_word, record.mismatches, record.best_latency, record.worst_latency));
      end else begin
        note($sformatf("frame '%s': not compared, %0d PHY words ignored", record.name, record.ignored_words));
      end
    endtask

    // Drop every pixel not yet accepted, as after a reset
    task automatic flush_sources();
      for (int lane = 0; lane < lane_total; lane++) begin
        stream[lane].delete();
        source_end[lane] = cycle;
      end
    endtask

    task automatic core_reset_assert();
      rst_n_request = 1'b0;
      @(negedge clk);
      core_reset_fall = $realtime;
      core_reset_rise = 0;
      expect_not_ready = 4'h0;
      lane_stall_allowed = 4'hF;
      repeat (3) @(posedge clk);
      expect_not_ready = 4'hF;
    endtask

    task automatic core_reset_release();
      rst_n_request = 1'b1;
      @(negedge clk);
      core_reset_rise = $realtime;
    endtask

    // rst_n low for the given number of clk cycles
    task automatic core_reset_for(int clk_cycles);
      core_reset_assert();
      repeat (clk_cycles - 3) @(posedge clk);
      core_reset_release();
    endtask

    task automatic bus_reset_for(int hclk_cycles);
      hresetn_request = 1'b0;
      @(negedge hclk);
      repeat (hclk_cycles) @(posedge hclk);
      hresetn_request = 1'b1;
      @(negedge hclk);
    endtask

    task automatic reset_both(int clk_cycles, int hclk_cycles);
      fork
        core_reset_for(clk_cycles);
        bus_reset_for(hclk_cycles);
      join
    endtask

    // Retry a read until OKAY; the first try may end ERROR while the logic leaves reset
    task automatic read_after_reset(bit [15:0] address, bit [31:0] expected, string what);
      ahb_request_t list [$];
      int tries;
      tries = 0;
      forever begin
        list.delete();
        list.push_back(ahb_request(address, 0, 0));
        ahb_run(list);
        tries++;
        if (list[0].aborted) begin
          fail($sformatf("%s: read aborted", what));
          break;
        end
        if (!list[0].error) begin
          if (list[0].rdata != expected) begin
            fail($sformatf("%s: read 0x%04h ended OKAY with 0x%08h, expected 0x%08h", what, address, list[0].rdata,
                           expected));
          end
          break;
        end
        if (tries > 20) begin
          fail($sformatf("%s: read 0x%04h still ERROR after %0d tries", what, address, tries));
          break;
        end
      end
      if (tries > 1) begin
        note($sformatf("%s: %0d ERROR answers before OKAY", what, tries - 1));
      end
    endtask

    // Reset values of the lane and top registers
    task automatic check_reset_values(string what);
      ahb_read_check(ADDR_ID, ID_VALUE, '1, {what, ": ID"});
      ahb_read_check(ADDR_CTRL, 32'h0, 32'h3, {what, ": CTRL"});
      ahb_read_check(ADDR_STATUS, 32'h0, 32'h23, {what, ": STATUS"});
      ahb_read_check(temperature_address(7), 32'h0, 32'hFF, {what, ": temperature cell 7"});
      for (int lane = 0; lane < lane_total; lane++) begin
        ahb_read_check(lane_address(lane, CFG_CTRL), 32'h0, 32'h1, $sformatf("%s: lane %0d CTRL", what, lane));
        ahb_read_check(lane_address(lane, CFG_STATUS), 32'h0, 32'h207, $sformatf("%s: lane %0d STATUS", what, lane));
        ahb_read_check(lane_address(lane, CFG_LFSR), lfsr_reset_value(lane), '1,
                       $sformatf("%s: lane %0d LFSR", what, lane));
        ahb_read_check(lane_address(lane, CFG_ZONE_ROWS), 17, 32'h1F, $sformatf("%s: lane %0d ZONE_ROWS", what, lane));
        for (int color = 0; color < color_total; color++) begin
          for (int register = 0; register < 4; register++) begin
            ahb_read_check(lane_address(lane, 'h010 + 4 * color + register), param_word(PARAMS_RESET, register), '1,
                           $sformatf("%s: lane %0d parameter %0d of color %0d", what, lane, register, color));
          end
        end
      end
    endtask

    // End of a run: every record complete, then the verdict
    task automatic finish_run();
      repeat (200) @(posedge clk);
      for (int index = score_index; index < records.size(); index++) begin
        finish_record(records[index]);
      end

      // Fail a timed restart whose rise never came
      for (int lane = 0; lane < LANES; lane++) begin
        if (reload_watch[lane]) begin
          fail($sformatf("lane %0d: pix_ready never rose after its early sof in cycle %0d", lane, reload_sof[lane]));
        end
      end

      // Rate entries that were never written hold unknown values in the design
      if (model.unknown_lookups > 0) begin
        fail($sformatf("bench: the model used %0d rate entries that the run never wrote", model.unknown_lookups));
      end
      note($sformatf("%0d PHY words captured, %0d AHB transfers, worst latency %0d cycles", phy_word_count,
                     ahb_transfers, worst_latency_seen));
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d errors", errors);
        $display("BENCH FAIL");
      end
      $finish;
    endtask

    // Both resets pulse low after time zero, so that every reset synchronizer sees an edge;
    // nothing the design drives is judged before they have acted.
    task automatic power_on();
      repeat (3) @(posedge clk);
      hresetn_request = 1'b0;
      core_reset_assert();
      repeat (20) @(posedge clk);
      fork
        core_reset_release();
        begin
          hresetn_request = 1'b1;
          @(negedge hclk);
        end
      join
      repeat (4) @(posedge hclk);
      phy_ignore = 0;
    endtask

    // Let the last update pass of the frame start, then stop the engines and wait for idle
    task automatic stop_updates(int record_index, string what);
      wait_record_done(record_index);
      repeat (1500) @(posedge clk);
      write_ctrl(0, 0);
      wait_update_idle(what);
    endtask

    task automatic check_states_and_lfsr(string what);
      check_lfsr(what);
      read_states(1, what);
    endtask

    // Temperatures again after a core reset, from the bins whose rates were written
    task automatic rewrite_temperatures();
      for (int grid_cell = 0; grid_cell < TEMPERATURE_CELLS; grid_cell++) begin
        write_temperature(grid_cell, {used_temperature_bins[random_range(0, 2)], 4'(random_word())});
      end
      flush_writes();
    endtask

    task automatic setup_after_core_reset(bit update, bit new_lfsrs);
      color_params_t params [COLORS];
      stage_zone_rows(TEST_ZONE_ROWS);
      for (int lane = 0; lane < lane_total; lane++) begin
        for (int color = 0; color < color_total; color++) begin
          params[color] = random_params();
        end
        stage_params(lane, params);
      end
      rewrite_temperatures();
      if (new_lfsrs) begin
        for (int lane = 0; lane < lane_total; lane++) begin
          write_lfsr(lane, random_word());
        end
      end
      write_ctrl(update, 0);
    endtask

    task automatic lanes_running();
      expect_not_ready = 4'h0;
      lane_stall_allowed = 4'h0;
    endtask

    task automatic lanes_stopped();
      repeat (4) @(posedge clk);
      expect_not_ready = 4'hF;
      lane_stall_allowed = 4'hF;
    endtask

    // Reads of temperature cell 50, which no update pass uses at three zone rows
    task automatic core_traffic();
      ahb_request_t request;
      traffic_running = 1;
      while (!traffic_stop) begin
        request = ahb_request(temperature_address(50), 0, 0);
        ahb_single(request);
        traffic_count++;
        if (request.aborted) begin
          continue;
        end
        if (core_reset_fall == 0 || request.completed_time < core_reset_fall) begin
          if (request.error || request.rdata[7:0] != traffic_value) begin
            fail($sformatf("traffic before reset: read gave %s 0x%08h, expected OKAY 0x%02h",
                           request.error ? "ERROR" : "OKAY", request.rdata, traffic_value));
          end
        end else if (request.completed_time <= core_reset_fall + HCLK_PERIOD_NS) begin
          if (!request.error && request.rdata[7:0] != traffic_value) begin
            fail($sformatf("read ending at the first hclk edge after rst_n fell: OKAY with 0x%08h, expected 0x%02h",
                           request.rdata, traffic_value));
          end
        end else if (core_reset_rise == 0 || request.accepted_time < core_reset_rise) begin
          traffic_errors += request.error;
          if (!request.error) begin
            fail($sformatf("read in flight or started while rst_n was low ended OKAY (0x%08h), expected ERROR",
                           request.rdata));
          end
        end
      end
      traffic_running = 0;
    endtask

    task automatic long_workload();
      frame_plan_t plan;
      int first;
      int second;
      real throughput;
      watchdog_cycles = 900000;
      setup_system(1);
      lanes_running();

      // Frame 1 continuous; frame 2 with long blanking after line 100
      plan = plan_frame("workload 1");
      schedule_frame(plan, first);
      plan = plan_frame("workload 2, blanking after line 100");
      plan.gap_line = 100;
      plan.gap_cycles = 6000;
      schedule_frame(plan, second);
      wait_record_done(first);
      throughput = real'(records[first].accepted) / real'(records[first].last_accept - records[first].first_accept + 1);
      note($sformatf("workload 1: %0d pixels of four lanes in %0d cycles", records[first].accepted,
                     records[first].last_accept - records[first].first_accept + 1));
      stop_updates(second, "workload");
      check_states_and_lfsr("workload, after two frames");
      $display("FIGURE pixels_per_cycle %0.3f", throughput);
      $display("FIGURE latency_cycles %0d", worst_latency_seen);
    endtask

    task automatic long_reset_core();
      frame_plan_t plan;
      int first;
      int interrupted;
      int third;
      bit [63:0] state_before [LANES][USED_ZONES][COLORS];
      int offset;
      int old_words;
      int new_words;
      watchdog_cycles = 1100000;
      setup_system(1);
      lanes_running();
      traffic_value = model.temperature[50];

      plan = plan_frame("before rst_n");
      schedule_frame(plan, first);
      wait_streams_empty("before rst_n");

      // Frame cut by rst_n while the update pass of zone row 0 may run
      for (int lane = 0; lane < lane_total; lane++) begin
        for (int zone = 0; zone < zone_total; zone++) begin
          for (int color = 0; color < color_total; color++) begin
            state_before[lane][zone][color] = model.state[lane][zone][color];
          end
        end
      end
      plan = plan_frame("cut by rst_n");
      plan.prefix_only = 1;
      plan.lines = 71;
      schedule_frame(plan, interrupted);
      fork
        core_traffic();
      join_none
      offset = random_range(0, LINE_PIXELS - 1);
      wait_pixel(interrupted, 0, 64, offset);
      note($sformatf("rst_n falls at line 64 pixel %0d of the frame, with AHB reads in flight", offset));
      core_reset_assert();
      repeat (random_range(20, 40)) @(posedge clk);
      traffic_stop = 1;
      while (traffic_running) begin
        @(posedge hclk);
      end
      note($sformatf("%0d reads of background traffic, %0d ended ERROR during the reset", traffic_count, traffic_errors));
      flush_sources();
      core_reset_release();
      mirror_core_reset();

      // Access in the first cycle after the release
      read_after_reset(temperature_address(50), 32'h0, "first access after rst_n");
      check_reset_values("after rst_n");

      // Words of the cut row are old or new; all others are unchanged
      read_states(0, "after rst_n");
      old_words = 0;
      new_words = 0;
      for (int lane = 0; lane < lane_total; lane++) begin
        for (int zone = 0; zone < zone_total; zone++) begin
          for (int color = 0; color < color_total; color++) begin
            if (read_back[lane][zone][color] == state_before[lane][zone][color]) begin
              old_words++;
            end else if (zone < ZONE_COLUMNS && read_back[lane][zone][color] == model.state[lane][zone][color]) begin
              new_words++;
            end else begin
              fail($sformatf("after rst_n: state lane %0d zone %0d color %0d is 0x%016h, neither 0x%016h before nor 0x%016h after the pass",
                             lane, zone, color, read_back[lane][zone][color], state_before[lane][zone][color],
                             model.state[lane][zone][color]));
            end
            model.state[lane][zone][color] = read_back[lane][zone][color];
          end
        end
      end
      note($sformatf("after rst_n: %0d state words as before the pass, %0d as after it", old_words, new_words));

      // Recovery: registers again, rate tables and states kept from before the reset
      setup_after_core_reset(1, 1);
      enable_lanes();
      lanes_running();
      plan = plan_frame("first frame after rst_n");
      schedule_frame(plan, third);
      stop_updates(third, "after rst_n");
      check_states_and_lfsr("after the frame that follows rst_n");
    endtask

    task automatic long_reset_ahb();
      frame_plan_t plan;
      int first;
      int second;
      ahb_request_t list [$];
      bit [7:0] new_value;
      bit [31:0] data;
      int kept;
      watchdog_cycles = 900000;
      setup_system(1);
      lanes_running();
      ahb_write(ADDR_IRQ_EN, 32'h3);

      plan = plan_frame("through hresetn 1");
      schedule_frame(plan, first);
      plan = plan_frame("through hresetn 2");
      schedule_frame(plan, second);
      wait_pixel(first, 0, 40, 0);

      // Writes, reads and a refused state access in flight when hresetn falls
      new_value = 8'(random_word());
      list.push_back(ahb_request(temperature_address(51), 0, 0));
      list.push_back(ahb_request(lane_address(2, cfg_state(1, 7, 0)), 0, 0));
      list.push_back(ahb_request(temperature_address(55), 1, {24'h0, new_value}));
      list.push_back(ahb_request(ADDR_ID, 0, 0));
      list.push_back(ahb_request(temperature_address(55), 0, 0));
      fork
        ahb_run(list);
        begin
          repeat (random_range(1, 12)) @(posedge hclk);
          note("hresetn falls with AHB transfers in flight and pixels flowing");
          hresetn_request = 1'b0;
          @(negedge hclk);
        end
      join
      foreach (list[index]) begin
        if (!list[index].aborted) begin
          if (list[index].address == temperature_address(51) && (list[index].error
              || list[index].rdata[7:0] != model.temperature[51])) begin
            fail("read completed before hresetn gave a wrong answer");
          end
          if (list[index].address == lane_address(2, cfg_state(1, 7, 0)) && !list[index].error) begin
            fail("state read with update_en set ended OKAY, expected ERROR");
          end
        end
      end
      repeat (random_range(4, 9)) @(posedge hclk);
      hresetn_request = 1'b1;
      @(negedge hclk);

      // Access in the first cycle after the release
      read_after_reset(temperature_address(51), {24'h0, model.temperature[51]}, "first access after hresetn");

      // The write in flight took effect or did not
      ahb_read(temperature_address(55), data);
      if (data[7:0] != new_value && data[7:0] != model.temperature[55]) begin
        fail($sformatf("temperature cell 55 is 0x%02h after hresetn, neither the old 0x%02h nor the written 0x%02h",
                       data[7:0], model.temperature[55], new_value));
      end
      kept = (data[7:0] == new_value);
      model.temperature[55] = data[7:0];
      note($sformatf("write in flight at hresetn %s", kept ? "took effect" : "was dropped"));

      // Core registers and the interrupt after an AHB reset alone
      ahb_read_check(ADDR_CTRL, 32'h1, 32'h1, "update_en after hresetn");
      ahb_read_check(ADDR_IRQ_EN, 32'h3, 32'h3, "IRQ_EN kept through hresetn");
      check_top_flags(2'b00, 2'b11, "after hresetn");
      repeat (4) @(posedge hclk);
      if (irq !== 1'b0) begin
        fail("irq high after hresetn with no sticky error");
      end
      ahb_expect_error(lane_address(1, cfg_state(0, 3, 1)), 1, 3'd2, 32'h1234, "state write with update_en set");
      ahb_expect_error(broadcast_address(cfg_state(2, 5, 0)), 1, 3'd2, 32'h1234, "state broadcast with update_en set");

      stop_updates(second, "after hresetn");
      check_states_and_lfsr("after two frames across hresetn");
    endtask

    // One reset at its minimum length, step cycles of its own clock after an access has started
    task automatic sweep_step(reset_kind_t kind, bit memory, int step);
      bit [15:0] address;
      bit [31:0] expected;
      realtime fall;
      int access_id;
      bit core_done;
      int state_zone;
      int state_color;
      state_zone = random_range(0, 2 * ZONE_COLUMNS - 1);
      state_color = random_range(0, 2);

      // Lane memory access behind the engine's load of rows 0 and 1
      if (memory) begin
        if (lane_enabled[0]) begin
          disable_lanes();
        end
        enable_lanes();
        address = lane_address(step % LANES, cfg_state(state_color, state_zone, step & 1));
        expected = (step & 1) ? model.state[step % LANES][state_zone][state_color][63:32]
                              : model.state[step % LANES][state_zone][state_color][31:0];
      end else begin
        address = temperature_address(50);
        expected = {24'h0, model.temperature[50]};
      end

      sweep_list.delete();
      sweep_list.push_back(ahb_request(address, 0, 0));
      access_id = ahb_next_id;
      fork
        ahb_run(sweep_list);
        begin
          while (!ahb_accept_time.exists(access_id)) begin
            @(posedge hclk);
          end
          if (kind == RESET_CORE) begin
            repeat (step) @(posedge clk);
          end else begin
            repeat (step) @(posedge hclk);
          end
          case (kind)
            RESET_CORE: core_reset_for(16);
            RESET_AHB: bus_reset_for(4);
            default: reset_both(16, 4);
          endcase
        end
      join
      fall = core_reset_fall;

      // Answer of the access the reset met
      if (kind == RESET_CORE && !sweep_list[0].aborted) begin
        if (sweep_list[0].completed_time < fall) begin
          if (sweep_list[0].error || sweep_list[0].rdata != expected) begin
            fail($sformatf("sweep rst_n step %0d: access done before the reset answered %s 0x%08h, expected 0x%08h",
                           step, sweep_list[0].error ? "ERROR" : "OKAY", sweep_list[0].rdata, expected));
          end
        end else if (sweep_list[0].completed_time > fall + HCLK_PERIOD_NS) begin
          if (!sweep_list[0].error) begin
            fail($sformatf("sweep rst_n step %0d (%s): access in flight when rst_n fell ended OKAY, expected ERROR",
                           step, memory ? "lane memory" : "bridge"));
          end
        end else if (!sweep_list[0].error && sweep_list[0].rdata != expected) begin
          fail($sformatf("sweep rst_n step %0d: OKAY with 0x%08h, expected 0x%08h", step, sweep_list[0].rdata,
                         expected));
        end
      end

      // Mirrors after the reset
      core_done = (kind != RESET_AHB);
      if (core_done) begin
        mirror_core_reset();
        lanes_stopped();
      end

      // Access in the first cycle after the reset ends
      if (memory) begin
        read_after_reset(address, expected, $sformatf("sweep %s step %0d, lane memory", kind.name(), step));
      end else begin
        read_after_reset(ADDR_ID, ID_VALUE, $sformatf("sweep %s step %0d, bridge", kind.name(), step));
      end

      // A core reset cleared the grid; give the cell a nonzero value again for the next step
      if (core_done) begin
        model.temperature[50] = 8'(random_range(1, 255));
        ahb_write(temperature_address(50), {24'h0, model.temperature[50]});
      end
    endtask

    task automatic long_reset_sweep();
      frame_plan_t plan;
      int recovery;
      realtime bridge_time;
      realtime memory_time;
      int steps;
      int stride;
      reset_kind_t kind;
      watchdog_cycles = 1200000;

      // Random start state
      setup_system(0);
      ahb_write(ADDR_IRQ_EN, random_word() & 3);

      // Length of a bridge transfer and of a lane memory access behind the engine
      sweep_list.delete();
      sweep_list.push_back(ahb_request(temperature_address(50), 0, 0));
      ahb_run(sweep_list);
      bridge_time = sweep_list[0].completed_time - sweep_list[0].accepted_time;
      disable_lanes();
      enable_lanes();
      sweep_list.delete();
      sweep_list.push_back(ahb_request(lane_address(1, cfg_state(0, 16, 0)), 0, 0));
      ahb_run(sweep_list);
      memory_time = sweep_list[0].completed_time - sweep_list[0].accepted_time;
      if (sweep_list[0].error || sweep_list[0].rdata != model.state[1][16][0][31:0]) begin
        fail("lane memory read behind the engine gave a wrong answer");
      end
      note($sformatf("bridge transfer %0.1f ns, lane memory access behind the engine %0.1f ns", bridge_time,
                     memory_time));

      // Every kind, every cycle of both accesses
      for (int kind_index = 0; kind_index < 3; kind_index++) begin
        kind = reset_kind_t'(kind_index);
        for (int memory = 0; memory < 2; memory++) begin
          steps = int'(((memory != 0) ? memory_time : bridge_time)
                       / ((kind == RESET_CORE) ? clk_period_ns : HCLK_PERIOD_NS)) + 2;
          stride = (steps + 59) / 60;
          note($sformatf("sweep: %s at minimum length, %0d steps of %0d cycles over a %s", kind.name(),
                         (steps + stride - 1) / stride, stride, (memory != 0) ? "lane memory access" : "bridge transfer"));
          for (int step = 0; step < steps; step += stride) begin
            sweep_step(kind, memory != 0, step);
          end
        end
      end

      // Recovery after both resets at minimum length: states and rate tables were kept
      reset_both(16, 4);
      mirror_core_reset();
      lanes_stopped();
      read_after_reset(ADDR_ID, ID_VALUE, "first access after both resets");
      check_reset_values("after the sweep");
      setup_after_core_reset(1, 1);
      enable_lanes();
      lanes_running();
      plan = plan_frame("recovery after the sweep");
      schedule_frame(plan, recovery);
      stop_updates(recovery, "after the sweep");
      check_states_and_lfsr("after the recovery frame");
    endtask

    task automatic long_malformed_lines();
      frame_plan_t plan;
      int first;
      int broken;
      int after;
      watchdog_cycles = 1000000;
      setup_system(1);
      lanes_running();

      plan = plan_frame("first frame after reset");
      plan.hblank = 64;
      schedule_frame(plan, first);
      wait_record_done(first);
      for (int lane = 0; lane < lane_total; lane++) begin
        check_lane_flags(lane, 3'b000, 3'b111, "after the first frame");
      end
      check_top_flags(2'b00, 2'b11, "after the first frame");

      // Short line on lane 2 (500 pixels), long line on lane 2 (1000), 959-pixel line on lane 1
      plan = plan_frame("short and long lines");
      plan.hblank = 64;
      plan.exact_latency = 0;
      plan.short_lane[0] = 2;
      plan.short_line[0] = 5;
      plan.short_length[0] = 500;
      plan.long_lane[0] = 2;
      plan.long_line[0] = 70;
      plan.long_extra[0] = 40;
      plan.short_lane[1] = 1;
      plan.short_line[1] = 140;
      plan.short_length[1] = 959;
      schedule_frame(plan, broken);
      wait_record_done(broken);
      for (int lane = 0; lane < lane_total; lane++) begin
        check_lane_flags(lane, (lane == 1 || lane == 2) ? 3'b010 : 3'b000, 3'b111, "after the line errors");
      end
      check_top_flags(2'b00, 2'b11, "after the line errors");
      clear_lane_flags();
      for (int lane = 0; lane < lane_total; lane++) begin
        check_lane_flags(lane, 3'b000, 3'b111, "after clearing the flags");
      end

      // Next good frame
      plan = plan_frame("after the line errors");
      plan.hblank = 64;
      schedule_frame(plan, after);
      wait_record_done(after);
      for (int lane = 0; lane < lane_total; lane++) begin
        check_lane_flags(lane, 3'b000, 3'b111, "after the good frame");
      end
      stop_updates(after, "after the line errors");
      check_states_and_lfsr("after the frames with line errors");
    endtask

    task automatic long_malformed_sof();
      frame_plan_t plan;
      int discarded;
      int first;
      int cut;
      int restarted;
      int false_frame;
      int following;
      int missing;
      int recovered;
      bit [31:0] data;
      watchdog_cycles = 1700000;
      setup_system(1);
      lanes_running();
      ahb_write(ADDR_IRQ_EN, 32'h3);

      // Lines without sof right after enable: discarded, no flag
      schedule_lines_without_sof("lines without sof after enable", 2, discarded);
      plan = plan_frame("first frame after reset");
      plan.hblank = 64;
      schedule_frame(plan, first);
      wait_record_done(first);
      for (int lane = 0; lane < lane_total; lane++) begin
        check_lane_flags(lane, 3'b000, 3'b111, "lines without sof after enable");
      end

      // Early sof on every lane after 100 lines; the new frame starts there
      plan = plan_frame("cut by an early sof");
      plan.hblank = 64;
      plan.lines = 100;
      schedule_frame(plan, cut);
      plan = plan_frame("started by the early sof");
      plan.hblank = 64;
      plan.follows_at_once = 1;
      plan.stall_at_sof = 1;
      plan.exact_latency = 0;
      schedule_frame(plan, restarted);
      wait_record_done(restarted);
      for (int lane = 0; lane < lane_total; lane++) begin
        check_lane_flags(lane, 3'b001, 3'b111, "after the early sof");
      end
      check_top_flags(2'b00, 2'b11, "after the early sof");
      clear_lane_flags();

      // False sof on lane 1 in the middle of a frame, with updates off
      stop_updates(restarted, "before the false sof");
      plan = plan_frame("false sof on lane 1 at line 100");
      plan.hblank = 64;
      plan.checked = 0;
      plan.false_sof_lane = 1;
      plan.false_sof_line = 100;
      plan.stall_lanes = 4'b0010;
      schedule_frame(plan, false_frame);
      plan = plan_frame("frame after the false sof");
      plan.hblank = 64;
      plan.checked = 0;
      plan.stall_lanes = 4'b1111;
      schedule_frame(plan, following);
      wait_streams_empty("false sof");
      repeat (MIN_BLANKING) @(posedge clk);
      check_lane_flags(1, 3'b001, 3'b001, "after the false sof");
      ahb_read(ADDR_STATUS, data);
      if (data[1:0] == 2'b00) begin
        fail("false sof on one lane: neither align_err nor skew_err was set");
      end
      repeat (4) @(posedge hclk);
      if (irq !== 1'b1) begin
        fail("irq low with a sticky lane-alignment error enabled");
      end
      ahb_write(ADDR_STATUS, 32'h3);
      clear_lane_flags();
      repeat (6) @(posedge hclk);
      if (irq !== 1'b0) begin
        fail("irq high after the sticky errors were cleared");
      end

      // Missing sof on every lane: three lines discarded and flagged
      schedule_lines_without_sof("lines without sof", 3, missing);
      wait_streams_empty("missing sof");
      repeat (200) @(posedge clk);
      for (int lane = 0; lane < lane_total; lane++) begin
        check_lane_flags(lane, 3'b001, 3'b011, "after lines without sof");
      end
      clear_lane_flags();

      // Recovery frame, checked in full
      plan = plan_frame("recovery after the sof errors");
      plan.hblank = 64;
      schedule_frame(plan, recovered);
      wait_record_done(recovered);
      for (int lane = 0; lane < lane_total; lane++) begin
        check_lane_flags(lane, 3'b000, 3'b111, "after the recovery frame");
      end
      check_top_flags(2'b00, 2'b11, "after the recovery frame");
      check_states_and_lfsr("after the sof errors");
    endtask

    task automatic long_skew();
      frame_plan_t plan;
      int at_limit;
      int beyond;
      int again;
      int limit;
      watchdog_cycles = 900000;
      setup_system(1);
      lanes_running();
      ahb_write(ADDR_IRQ_EN, 32'h2);
      limit = LATENCY_LIMIT - fixed_latency;
      note($sformatf("skew limit %0d cycles", limit));

      // Lane 1 late by the limit
      plan = plan_frame("skew at the limit");
      plan.exact_latency = 0;
      plan.skew = '{0, limit, limit / 2, 1};
      schedule_frame(plan, at_limit);
      wait_record_done(at_limit);
      if (records[at_limit].worst_latency != LATENCY_LIMIT) begin
        fail($sformatf("skew at the limit: worst latency %0d, expected %0d", records[at_limit].worst_latency,
                       LATENCY_LIMIT));
      end
      check_top_flags(2'b00, 2'b11, "skew at the limit");
      if (irq !== 1'b0) begin
        fail("irq high after a frame at the skew limit");
      end

      // One cycle beyond: skew_err, and the frame is dropped
      plan = plan_frame("skew one cycle beyond the limit");
      plan.exact_latency = 0;
      plan.checked = 0;
      plan.silent = 1;
      plan.skew = '{0, limit + 1, 3, 0};
      schedule_frame(plan, beyond);
      wait_streams_empty("skew beyond the limit");
      repeat (100) @(posedge clk);
      check_top_flags(2'b10, 2'b10, "skew one cycle beyond the limit");
      repeat (4) @(posedge hclk);
      if (irq !== 1'b1) begin
        fail("irq low after skew_err with its enable set");
      end
      ahb_write(ADDR_STATUS, 32'h3);
      repeat (6) @(posedge hclk);
      if (irq !== 1'b0) begin
        fail("irq high after skew_err was cleared");
      end
      check_top_flags(2'b00, 2'b11, "after clearing skew_err");

      // Back at the limit, other lanes late: realigned at its sof
      plan = plan_frame("skew at the limit again");
      plan.exact_latency = 0;
      plan.skew = '{limit, 0, 2, limit};
      schedule_frame(plan, again);
      wait_record_done(again);
      if (records[again].worst_latency != LATENCY_LIMIT) begin
        fail($sformatf("skew at the limit again: worst latency %0d, expected %0d", records[again].worst_latency,
                       LATENCY_LIMIT));
      end
      check_top_flags(2'b00, 2'b11, "after realigning");
      stop_updates(again, "skew");
      check_states_and_lfsr("after the skewed frames");
      $display("FIGURE latency_cycles %0d", worst_latency_seen);
    endtask

    task automatic long_save_restore();
      frame_plan_t plan;
      int first;
      int second;
      bit [63:0] saved [LANES][USED_ZONES][COLORS];
      bit [31:0] saved_lfsr [LANES];
      bit [63:0] word;
      watchdog_cycles = 1000000;
      setup_system(1);
      lanes_running();

      // State accesses refused while update_en is set
      plan = plan_frame("with update_en set");
      schedule_frame(plan, first);
      wait_pixel(first, 0, 30, 0);
      ahb_expect_error(lane_address(2, cfg_state(0, 20, 0)), 0, 3'd2, 0, "state read with update_en set");
      ahb_expect_error(lane_address(1, cfg_state(2, 33, 1)), 1, 3'd2, 32'hDEAD_BEEF, "state write with update_en set");
      ahb_expect_error(broadcast_address(cfg_state(1, 4, 0)), 1, 3'd2, 32'h0BAD_F00D,
                       "state broadcast with update_en set");
      ahb_expect_error(lane_address(3, cfg_state(1, 254, 1)), 0, 3'd2, 0, "state read of zone 254 with update_en set");

      // Save with update_en clear, after update_idle
      stop_updates(first, "save");
      check_lfsr("save");
      read_states(1, "save");
      for (int lane = 0; lane < lane_total; lane++) begin
        for (int zone = 0; zone < zone_total; zone++) begin
          for (int color = 0; color < color_total; color++) begin
            saved[lane][zone][color] = read_back[lane][zone][color];
          end
        end
      end
      for (int lane = 0; lane < lane_total; lane++) begin
        saved_lfsr[lane] = model.lfsr[lane];
      end

      // Core reset at its minimum length
      core_reset_for(16);
      mirror_core_reset();
      lanes_stopped();
      read_after_reset(lane_address(0, CFG_LFSR), lfsr_reset_value(0), "first access after rst_n");
      check_reset_values("after rst_n");

      // Restore the LFSRs; zero is stored as one
      write_lfsr(2, 32'h0);
      ahb_read_check(lane_address(2, CFG_LFSR), 32'h1, '1, "LFSR written with zero");
      for (int lane = 0; lane < lane_total; lane++) begin
        write_lfsr(lane, saved_lfsr[lane]);
      end
      check_lfsr("restored");

      // Restore the states, with fresh values in some zones
      for (int lane = 0; lane < lane_total; lane++) begin
        for (int zone = 0; zone < zone_total; zone++) begin
          for (int color = 0; color < color_total; color++) begin
            word = saved[lane][zone][color];
            if (random_range(0, 3) == 0) begin
              word = random_state_word();
            end
            write_state(lane, zone, color, word);
          end
        end
      end
      flush_writes();
      read_states(1, "restore kept exactly");

      // Next frame runs from the restored states and LFSRs
      setup_after_core_reset(1, 0);
      enable_lanes();
      lanes_running();
      plan = plan_frame("after restore");
      schedule_frame(plan, second);
      stop_updates(second, "after restore");
      check_states_and_lfsr("after the frame from restored states");
    endtask

    // Register map, reset values and AHB error answers
    task automatic check_register_map();
      bit [31:0] data;
      check_reset_values("after power-on");

      // Sizes, alignment and holes of the map
      ahb_expect_error(ADDR_ID, 0, 3'd0, 0, "byte read");
      ahb_expect_error(ADDR_CTRL, 1, 3'd1, 32'h1, "halfword write");
      ahb_expect_error(16'h0102, 0, 3'd2, 0, "unaligned read");
      ahb_expect_error(16'h0010, 0, 3'd2, 0, "read of the hole above IRQ_EN");
      ahb_expect_error(16'h01F0, 1, 3'd2, 0, "write above the temperature grid");
      ahb_expect_error(16'h3800, 0, 3'd2, 0, "read above the rate tables");
      ahb_expect_error(16'h5FFC, 0, 3'd2, 0, "read below the broadcast window");
      ahb_expect_error(broadcast_address(CFG_CTRL), 0, 3'd2, 0, "broadcast read");
      ahb_read_check(ADDR_ID, ID_VALUE, '1, "ID after errors");

      // ZONE_ROWS stores 17 outside 3..17
      ahb_write(lane_address(1, CFG_ZONE_ROWS), 2);
      ahb_read_check(lane_address(1, CFG_ZONE_ROWS), 17, 32'h1F, "ZONE_ROWS written with 2");
      ahb_write(lane_address(1, CFG_ZONE_ROWS), 18);
      ahb_read_check(lane_address(1, CFG_ZONE_ROWS), 17, 32'h1F, "ZONE_ROWS written with 18");
      ahb_write(lane_address(1, CFG_ZONE_ROWS), 3);
      ahb_read_check(lane_address(1, CFG_ZONE_ROWS), 3, 32'h1F, "ZONE_ROWS written with 3");

      // Parameter registers keep only their fields
      ahb_write(lane_address(3, 'h011 + 4 * 2), 32'hFFFF_FFFF);
      ahb_read_check(lane_address(3, 'h011 + 4 * 2), 32'h03FF_03FF, '1, "ETA_b of lane 3 written with ones");
      ahb_write(lane_address(3, 'h013), 32'hFFFF_FFE5);
      ahb_read_check(lane_address(3, 'h013), 32'h0000_0005, '1, "EXP_r of lane 3 written with ones");

      // Unmapped lane words read 0 and ignore writes
      ahb_write(lane_address(0, 'h040), 32'h5A5A_5A5A);
      ahb_read_check(lane_address(0, 'h040), 32'h0, '1, "unmapped lane word");
      ahb_write(lane_address(0, 'h005), 32'h5A5A_5A5A);
      ahb_read_check(lane_address(0, 'h005), 32'h0, '1, "unmapped lane word 5");

      // Temperature cells keep 8 bits, rate table half 1 keeps 16
      ahb_write(temperature_address(59), 32'hFFFF_FF3C);
      ahb_read_check(temperature_address(59), 32'h3C, '1, "temperature cell 59");
      ahb_write(rate_address(2, 255, 1), 32'hFFFF_ABCD);
      ahb_read_check(rate_address(2, 255, 1), 32'h0000_ABCD, '1, "rate table half 1");
      ahb_write(rate_address(2, 255, 0), 32'h1234_5678);
      ahb_read_check(rate_address(2, 255, 0), 32'h1234_5678, '1, "rate table half 0");

      // Row buffer words are readable
      ahb_read(lane_address(2, 'h080), data);

      check_temperature_grid();
    endtask

    // Every temperature cell written with a value of its own, then with its complement, and read back
    task automatic check_temperature_grid();
      ahb_request_t list [$];
      bit [7:0] value;
      int misses;
      misses = 0;
      for (int pass = 0; pass < 2; pass++) begin
        for (int grid_cell = 0; grid_cell < TEMPERATURE_CELLS; grid_cell++) begin
          value = 8'(37 * grid_cell + 11) ^ ((pass != 0) ? 8'hFF : 8'h00);
          queue_write(temperature_address(grid_cell), {24'(random_word()), value});
          model.temperature[grid_cell] = value;
        end
        flush_writes();
        list.delete();
        for (int grid_cell = 0; grid_cell < TEMPERATURE_CELLS; grid_cell++) begin
          list.push_back(ahb_request(temperature_address(grid_cell), 0, 0));
        end
        ahb_run(list);
        foreach (list[grid_cell]) begin
          if (list[grid_cell].error || list[grid_cell].aborted
              || list[grid_cell].rdata != {24'h0, model.temperature[grid_cell]}) begin
            misses++;
            fail($sformatf("temperature cell %0d: read %s 0x%08h, expected OKAY 0x%08h", grid_cell,
                           response_text(list[grid_cell]), list[grid_cell].rdata,
                           {24'h0, model.temperature[grid_cell]}));
          end
        end
      end
      note($sformatf("temperature grid: %0d cells written and read back twice, %0d reads differ", TEMPERATURE_CELLS,
                     misses));
    endtask

    // Staged parameters, ZONE_ROWS and LFSR of every lane, in two sweeps, so that every read of
    // the second sweep follows reads of other registers of the same lane
    task automatic check_lane_registers(string what);
      ahb_request_t list [$];
      bit [31:0] expected [$];
      string names [$];
      int misses;
      misses = 0;
      for (int sweep = 0; sweep < 2; sweep++) begin
        list.delete();
        expected.delete();
        names.delete();
        for (int lane = 0; lane < lane_total; lane++) begin
          for (int color = 0; color < color_total; color++) begin
            for (int register = 0; register < 4; register++) begin
              list.push_back(ahb_request(lane_address(lane, 'h010 + 4 * color + register), 0, 0));
              expected.push_back(param_word(staged[lane][color], register));
              names.push_back($sformatf("lane %0d parameter %0d of color %0d", lane, register, color));
            end
          end
          list.push_back(ahb_request(lane_address(lane, CFG_ZONE_ROWS), 0, 0));
          expected.push_back(32'(staged_zone_rows[lane]));
          names.push_back($sformatf("lane %0d ZONE_ROWS", lane));
          list.push_back(ahb_request(lane_address(lane, CFG_LFSR), 0, 0));
          expected.push_back(model.lfsr[lane]);
          names.push_back($sformatf("lane %0d LFSR", lane));
        end
        ahb_run(list);
        foreach (list[index]) begin
          if (list[index].error || list[index].aborted || list[index].rdata != expected[index]) begin
            misses++;
            fail($sformatf("%s, sweep %0d: %s read %s 0x%08h, expected OKAY 0x%08h", what, sweep + 1, names[index],
                           response_text(list[index]), list[index].rdata, expected[index]));
          end
        end
      end
      note($sformatf("%s: %0d lane registers read in two sweeps, %0d reads differ", what, list.size(), misses));
    endtask

    task automatic long_commit();
      frame_plan_t plan;
      int first;
      int second;
      int third;
      color_params_t params [COLORS];
      watchdog_cycles = 1000000;
      check_register_map();
      setup_system(1);
      lanes_running();

      // Frame 1 in the written parameters; new ones staged before its commit point
      plan = plan_frame("written parameters");
      schedule_frame(plan, first);
      wait_pixel(first, 0, 40, 0);
      for (int lane = 0; lane < lane_total; lane++) begin
        for (int color = 0; color < color_total; color++) begin
          params[color] = random_params();
        end
        stage_params(lane, params);
      end
      for (int lane = 0; lane < lane_total; lane++) begin
        for (int color = 0; color < color_total; color++) begin
          for (int register = 0; register < 4; register++) begin
            ahb_read_check(lane_address(lane, 'h010 + 4 * color + register), param_word(staged[lane][color], register),
                           '1, $sformatf("staged parameter %0d of lane %0d color %0d", register, lane, color));
          end
        end
      end

      // Commit after frame 1's commit point: frame 2 keeps the old parameters
      wait_pixel(first, 0, 64 * (TEST_ZONE_ROWS - 1) + 40, 0);
      write_ctrl(1, 1);
      ahb_read_check(ADDR_CTRL, 32'h3, 32'h3, "commit pending");
      ahb_read_check(ADDR_STATUS, 32'h20, 32'h20, "STATUS commit pending");
      wait_streams_empty("written parameters");
      plan = plan_frame("commit requested, pulse at its sof");
      plan.commit = 1;
      schedule_frame(plan, second);
      wait_pixel(second, 0, 2, 0);
      ahb_read_check(ADDR_CTRL, 32'h1, 32'h3, "commit pending after the next sof");
      ahb_read_check(ADDR_STATUS, 32'h00, 32'h20, "STATUS commit pending after the next sof");
      wait_streams_empty("commit requested");

      // Frame 3 in the committed parameters, every row of every lane
      plan = plan_frame("committed parameters");
      schedule_frame(plan, third);
      stop_updates(third, "commit");
      check_states_and_lfsr("after the committed frames");
    endtask

    task automatic long_white();
      frame_plan_t plan;
      int white;
      color_params_t params [COLORS];
      watchdog_cycles = 800000;
      setup_system(1);

      // Efficiencies low enough for white to saturate
      for (int lane = 0; lane < lane_total; lane++) begin
        for (int color = 0; color < color_total; color++) begin
          params[color] = random_params();
          params[color].eta_a = 10'(random_range(200, 250));
          params[color].eta_b = 10'(random_range(200, 250));
        end
        stage_params(lane, params);
      end
      disable_lanes();
      enable_lanes();
      lanes_running();

      plan = plan_frame("full-white zone and last zone row");
      plan.pattern = PATTERN_WHITE;
      schedule_frame(plan, white);

      // The case must reach full scale in the model, or it tests nothing
      for (int color = 0; color < color_total; color++) begin
        if (model.last_bin[1][0][3][color] != 15) begin
          fail($sformatf("bench: white zone of lane 1 has bin %0d in the model", model.last_bin[1][0][3][color]));
        end
        for (int column = 0; column < column_total; column++) begin
          if (model.last_bin[2][TEST_ZONE_ROWS - 1][column][color] != 15) begin
            fail($sformatf("bench: white last-row zone %0d of lane 2 has bin %0d in the model", column,
                           model.last_bin[2][TEST_ZONE_ROWS - 1][column][color]));
          end
        end
      end
      note("model: bins 15 in the white zone and along the white last zone row");
      stop_updates(white, "white");
      check_states_and_lfsr("after the white frame");
    endtask


    // Whole frame of 17 zone rows with update passes, every zone of every lane in use. Two lines of
    // a frame of five zone rows come first: that frame moves the base of the next frame's ring of
    // row slots to slot 2, so the row slots of the last zone rows wrap past the ring's end.
    task automatic long_zone_rows();
      frame_plan_t plan;
      int cut;
      int full;
      watchdog_cycles = 1700000;
      zone_total = ZONE_COLUMNS * MAX_ZONE_ROWS;
      setup_system(0, 0, 1);

      // Two lines of a frame of five zone rows, then disable
      stage_zone_rows(5);
      disable_lanes();
      enable_lanes();
      lanes_running();
      plan = plan_frame("two lines of a frame of five zone rows");
      plan.lines = 2;
      schedule_frame(plan, cut);
      wait_record_done(cut);
      disable_lanes();

      // Frame of 17 zone rows, ring base at slot 2
      stage_zone_rows(MAX_ZONE_ROWS);
      write_ctrl(1, 0);
      enable_lanes();
      lanes_running();
      plan = plan_frame("frame of 17 zone rows");
      plan.lines = frame_lines(MAX_ZONE_ROWS);
      schedule_frame(plan, full);
      wait_pixel(full, 0, plan.lines / 2, 0);
      note("frame of 17 zone rows: half accepted");
      wait_pixel(full, 0, plan.lines - 1, LINE_PIXELS - 1);
      stop_updates(full, "17 zone rows");
      check_states_and_lfsr("after the frame of 17 zone rows");
    endtask

    // ---------------------------------------------------------------------------------------------
    // Runs of the sign-off list. A full frame costs about ten seconds in the simulator, so only
    // the workload runs one, and edge_ring runs 289 lines in two lanes; the others check the
    // first lines of the frames that follow an enable, a reset or an early sof. The long_ runs
    // repeat the cases over whole frames.

    // New frame at once on every lane, after the sources have drained; an early sof for lanes
    // that are inside a frame
    task automatic schedule_restart(string name, int lines, int hblank, output int record_index);
      frame_plan_t plan;
      wait_streams_empty(name);
      plan = plan_frame(name);
      plan.lines = lines;
      plan.hblank = hblank;
      plan.follows_at_once = 1;
      plan.stall_at_sof = 1;
      plan.exact_latency = 0;
      plan.timed_reload = 1;
      plan.start_after = cycle + 16;
      schedule_frame(plan, record_index);
    endtask

    task automatic check_white_bins();
      int misses;
      misses = 0;
      for (int color = 0; color < color_total; color++) begin
        if (model.last_bin[1][0][3][color] != 15) begin
          misses++;
          fail($sformatf("bench: white zone of lane 1 has bin %0d in the model", model.last_bin[1][0][3][color]));
        end
        for (int column = 0; column < column_total; column++) begin
          if (model.last_bin[2][TEST_ZONE_ROWS - 1][column][color] != 15) begin
            misses++;
            fail($sformatf("bench: white last-row zone %0d of lane 2 has bin %0d in the model", column,
                           model.last_bin[2][TEST_ZONE_ROWS - 1][column][color]));
          end
        end
      end
      if (misses == 0) begin
        note("model: bins 15 in the white zone of lane 1 and along the white last zone row of lane 2");
      end

      // Graded blue of the last zone row: scaled sums as planned
      misses = 0;
      for (int lane = 0; lane < lane_total; lane++) begin
        if (lane == 2) begin
          continue;
        end
        for (int column = 0; column < column_total; column++) begin
          if (model.zone_sum[lane][column][2] != 511 * blue_saturated_pixels(lane, column)) begin
            misses++;
            fail($sformatf("bench: last-row zone %0d of lane %0d has blue sum %0d in the model, planned %0d", column,
                           lane, model.zone_sum[lane][column][2], 511 * blue_saturated_pixels(lane, column)));
          end
        end
      end
      if (misses == 0) begin
        note("model: blue sums of the last zone row below and on every bin threshold");
      end
    endtask

    task automatic test_workload();
      frame_plan_t plan;
      int first;
      int discarded;
      int second;
      real throughput;
      longint offered;
      color_params_t params [COLORS];
      color_params_t next_params [LANES][COLORS];
      watchdog_cycles = 600000;
      setup_system(1);

      // Blue efficiencies low enough for a full blue target to saturate. Red of lanes 0 and 3 gets
      // a B above A, so that targets near the top of the curve need Newton steps of 2^22 and more.
      for (int lane = 0; lane < lane_total; lane++) begin
        params = staged[lane];
        params[2].eta_a = 10'(random_range(200, 250));
        params[2].eta_b = 10'(random_range(200, 250));
        if (lane == 0 || lane == 3) begin
          params[0].k_a = 8'(random_range(180, 255));
          params[0].k_b = 8'(random_range(180, 255));
        end
        stage_params(lane, params);
      end
      disable_lanes();
      enable_lanes();
      lanes_running();

      // Commit requested before frame 1; its parameters are staged in the middle of the frame
      for (int lane = 0; lane < lane_total; lane++) begin
        for (int color = 0; color < color_total; color++) begin
          next_params[lane][color] = random_params();
          next_params[lane][color].eta_a = 10'(random_range(200, 250));
          next_params[lane][color].eta_b = 10'(random_range(200, 250));
        end
      end
      write_ctrl(1, 1);
      ahb_read_check(ADDR_CTRL, 32'h3, 32'h3, "commit pending before frame 1");
      ahb_read_check(ADDR_STATUS, 32'h20, 32'h20, "STATUS commit pending before frame 1");

      // Frame 1, whole, with a full-white zone and a full-white last zone row. The blanking before
      // its lines sweeps 0 to 31 cycles, so that the row-buffer request at the end of a line meets
      // the fetches of the next line at every offset.
      plan = plan_frame("workload 1");
      plan.pattern = PATTERN_WHITE;
      plan.commit = 1;
      plan.commit_given = 1;
      plan.commit_params = next_params;
      plan.hblank_sweep = 32;
      schedule_frame(plan, first);
      check_white_bins();
      if (wide_newton_steps == 0) begin
        fail("bench: no Newton step of frame 1 has bit 22 of its correction set in the model");
      end else begin
        note($sformatf("model: %0d Newton steps of frame 1 with bit 22 of the correction set", wide_newton_steps));
      end
      wait_pixel(first, 0, 2, 0);
      ahb_read_check(ADDR_CTRL, 32'h1, 32'h3, "commit pending after the sof of frame 1");
      wait_pixel(first, 0, 40, 0);
      note("staging new parameters in every lane at line 40, ahead of the commit point");
      for (int lane = 0; lane < lane_total; lane++) begin
        stage_params(lane, next_params[lane]);
      end
      ahb_read_check(lane_address(3, 'h011 + 4 * 2), param_word(next_params[3][2], 1), '1, "staged ETA_b of lane 3");

      // Lines without sof after the frame: discarded and flagged
      wait_streams_empty("workload 1");
      schedule_lines_without_sof("lines without sof after frame 1", 3, discarded);
      wait_streams_empty("lines without sof");
      repeat (100) @(posedge clk);
      for (int lane = 0; lane < lane_total; lane++) begin
        check_lane_flags(lane, 3'b001, 3'b111, "after lines without sof");
      end
      clear_lane_flags();

      // Frame 2 in the committed parameters, long blanking after line 12
      plan = plan_frame("workload 2, committed parameters");
      plan.lines = 24;
      plan.gap_line = 12;
      plan.gap_cycles = 6000;
      schedule_frame(plan, second);
      wait_record_done(first);
      offered = records[first].last_accept - records[first].first_accept + 1
              - swept_blanking(32, FRAME_HEIGHT - 1);
      throughput = real'(records[first].accepted) / real'(offered);
      note($sformatf("workload 1: %0d pixels of four lanes in %0d cycles, %0d of them with pixels offered",
                     records[first].accepted, records[first].last_accept - records[first].first_accept + 1, offered));
      wait_record_done(second);

      // States and LFSRs after the update passes of frame 1; no pass of frame 2 has started
      write_ctrl(0, 0);
      wait_update_idle("workload");
      check_states_and_lfsr("workload, after frame 1");
      $display("FIGURE pixels_per_cycle %0.3f", throughput);
      $display("FIGURE latency_cycles %0d", worst_latency_seen);
    endtask

    task automatic test_reset_core();
      frame_plan_t plan;
      int first;
      int recovery;
      int offset;
      watchdog_cycles = 300000;
      setup_system(1, 0, 0);
      lanes_running();
      traffic_value = model.temperature[50];

      // rst_n in the first frame, with pixels and AHB reads in flight
      plan = plan_frame("cut by rst_n");
      plan.prefix_only = 1;
      plan.lines = 24;
      schedule_frame(plan, first);
      fork
        core_traffic();
      join_none
      offset = random_range(0, LINE_PIXELS - 1);
      wait_pixel(first, 0, 12, offset);
      note($sformatf("rst_n falls at line 12 pixel %0d, with AHB reads in flight", offset));
      core_reset_assert();
      repeat (random_range(16, 40)) @(posedge clk);
      traffic_stop = 1;
      while (traffic_running) begin
        @(posedge hclk);
      end
      note($sformatf("%0d reads of background traffic, %0d ended ERROR during the reset", traffic_count, traffic_errors));
      flush_sources();
      core_reset_release();
      mirror_core_reset();

      // Access in the first cycle after the release, then reset values and kept states
      read_after_reset(ADDR_ID, ID_VALUE, "first access after rst_n");
      check_reset_values("after rst_n");
      read_states(1, "after rst_n", 4'b1001);

      // Recovery
      setup_after_core_reset(1, 1);
      enable_lanes();
      lanes_running();
      plan = plan_frame("first frame after rst_n");
      plan.lines = 8;
      schedule_frame(plan, recovery);
      wait_record_done(recovery);
    endtask

    task automatic test_reset_ahb();
      frame_plan_t plan;
      int first;
      ahb_request_t list [$];
      bit [7:0] new_value;
      bit [31:0] data;
      watchdog_cycles = 300000;
      setup_system(1, 0, 0);
      lanes_running();
      ahb_write(ADDR_IRQ_EN, 32'h3);

      plan = plan_frame("through hresetn");
      plan.lines = 30;
      schedule_frame(plan, first);
      wait_pixel(first, 0, 8, 0);

      // Writes, reads and a refused state access in flight when hresetn falls
      new_value = 8'(random_word());
      list.push_back(ahb_request(temperature_address(51), 0, 0));
      list.push_back(ahb_request(lane_address(2, cfg_state(1, 7, 0)), 0, 0));
      list.push_back(ahb_request(temperature_address(55), 1, {24'h0, new_value}));
      list.push_back(ahb_request(ADDR_ID, 0, 0));
      list.push_back(ahb_request(temperature_address(55), 0, 0));
      fork
        ahb_run(list);
        begin
          repeat (random_range(1, 40)) @(posedge hclk);
          note("hresetn falls with AHB transfers in flight and pixels flowing");
          hresetn_request = 1'b0;
          @(negedge hclk);
        end
      join
      foreach (list[index]) begin
        if (!list[index].aborted) begin
          if (list[index].address == temperature_address(51) && (list[index].error
              || list[index].rdata[7:0] != model.temperature[51])) begin
            fail("read completed before hresetn gave a wrong answer");
          end
          if (list[index].address == lane_address(2, cfg_state(1, 7, 0)) && !list[index].error) begin
            fail("state read with update_en set ended OKAY, expected ERROR");
          end
        end
      end
      repeat (random_range(4, 9)) @(posedge hclk);
      hresetn_request = 1'b1;
      @(negedge hclk);

      // Access in the first cycle after the release
      read_after_reset(temperature_address(51), {24'h0, model.temperature[51]}, "first access after hresetn");

      // The write in flight took effect or did not
      ahb_read(temperature_address(55), data);
      if (data[7:0] != new_value && data[7:0] != model.temperature[55]) begin
        fail($sformatf("temperature cell 55 is 0x%02h after hresetn, neither the old 0x%02h nor the written 0x%02h",
                       data[7:0], model.temperature[55], new_value));
      end
      note($sformatf("write in flight at hresetn %s", (data[7:0] == new_value) ? "took effect" : "was dropped"));
      model.temperature[55] = data[7:0];

      // Core registers and the interrupt after an AHB reset alone
      ahb_read_check(ADDR_CTRL, 32'h1, 32'h1, "update_en after hresetn");
      ahb_read_check(ADDR_IRQ_EN, 32'h3, 32'h3, "IRQ_EN kept through hresetn");
      check_top_flags(2'b00, 2'b11, "after hresetn");
      repeat (4) @(posedge hclk);
      if (irq !== 1'b0) begin
        fail("irq high after hresetn with no sticky error");
      end
      ahb_expect_error(lane_address(1, cfg_state(0, 3, 1)), 1, 3'd2, 32'h1234, "state write with update_en set");
      ahb_expect_error(broadcast_address(cfg_state(2, 5, 0)), 1, 3'd2, 32'h1234, "state broadcast with update_en set");
      wait_record_done(first);
      bus_reset_behind_long_access();
    endtask

    // hresetn while the core half carries out a lane memory write that waits behind the engine's
    // load of rows 0 and 1. Until the core half is idle, transfers that the slave does not take
    // get a zero-wait OKAY, and the next access waits in its data phase.
    task automatic bus_reset_behind_long_access();
      ahb_request_t list [$];
      ahb_request_t write_request;
      ahb_request_t read_request;
      realtime memory_time;
      realtime busy_until;
      bit [31:0] new_half;
      int access_id;
      int read_id;
      int reset_hold;
      int skipped;
      int low_edges;
      int kind_offset;
      write_ctrl(0, 0);
      wait_update_idle("before the bus reset behind a lane memory write");

      // Length of the same access without a reset
      disable_lanes();
      enable_lanes();
      list.push_back(ahb_request(lane_address(1, cfg_state(0, 16, 0)), 0, 0));
      ahb_run(list);
      memory_time = list[0].completed_time - list[0].accepted_time;
      if (list[0].error || list[0].rdata != model.state[1][16][0][31:0]) begin
        fail("lane memory read behind the engine gave a wrong answer");
      end
      note($sformatf("lane memory access behind the engine: %0.1f ns", memory_time));

      // Write in flight, hresetn a few cycles after the slave took it
      disable_lanes();
      enable_lanes();
      new_half = random_word();
      list.delete();
      list.push_back(ahb_request(lane_address(1, cfg_state(0, 16, 0)), 1, new_half));
      access_id = ahb_next_id;
      reset_hold = random_range(4, 9);
      fork
        ahb_run(list);
        begin
          while (!ahb_accept_time.exists(access_id)) begin
            @(posedge hclk);
          end
          repeat (random_range(2, 6)) @(posedge hclk);
          hresetn_request = 1'b0;
          @(negedge hclk);
          repeat (reset_hold) begin
            @(posedge hclk);
            if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
              fail($sformatf("hreadyout %b, hresp %b while hresetn is low, expected 1 and 0", hreadyout, hresp));
            end
          end
          hresetn_request = 1'b1;
          @(negedge hclk);
        end
      join
      // The core half needs about memory_time for the write it took; half of that is a safe bound
      write_request = list[0];
      busy_until = write_request.accepted_time + memory_time / 2.0;
      if (!write_request.aborted) begin
        fail("lane memory write behind the engine ended before hresetn");
      end
      note($sformatf("hresetn low for %0d hclk cycles during a lane memory write", reset_hold));

      // Transfers not taken by the slave once the AHB domain is out of reset, then a read of the
      // written word; hreadyout stays high until the slave takes the read
      list.delete();
      kind_offset = random_range(0, 2);
      for (int index = 0; index < 15; index++) begin
        case ((index + kind_offset) % 3)
          0: list.push_back(ahb_no_transfer(2'b00, 1));
          1: list.push_back(ahb_no_transfer(2'b01, 1));
          default: list.push_back(ahb_no_transfer(2'b10, 0));
        endcase
      end
      list.push_back(ahb_request(lane_address(1, cfg_state(0, 16, 0)), 0, 0));
      read_id = ahb_next_id + list.size() - 1;
      low_edges = 0;
      fork
        begin
          repeat (3) @(posedge hclk);
          ahb_run(list);
        end
        forever begin
          @(negedge hclk);
          if (ahb_accept_time.exists(read_id)) begin
            break;
          end
          if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
            low_edges++;
          end
        end
      join
      if (low_edges != 0) begin
        fail($sformatf("%0d hclk cycles with hreadyout low or hresp high between the release of hresetn and the next access, while the core half finished the abandoned write",
                       low_edges));
      end
      skipped = 0;
      for (int index = 0; index < list.size() - 1; index++) begin
        if (list[index].aborted || list[index].error || list[index].wait_cycles != 0) begin
          fail($sformatf("%s after hresetn, core half busy: %s with %0d wait cycles, expected a zero-wait OKAY",
                         !list[index].select ? "cycle with hsel low" : (list[index].trans == 2'b00) ? "IDLE transfer"
                                                                                                  : "BUSY transfer",
                         response_text(list[index]), list[index].wait_cycles));
        end
        if (list[index].completed_time < busy_until) begin
          skipped++;
        end
      end
      if (skipped != list.size() - 1) begin
        fail($sformatf("only %0d of %0d untaken transfers fell while the core half was busy", skipped,
                       list.size() - 1));
      end

      // The read waited for the core half, and the abandoned write took effect there
      read_request = list[list.size() - 1];
      model.state[1][16][0][31:0] = new_half;
      if (read_request.aborted || read_request.error || read_request.rdata != new_half) begin
        fail($sformatf("read after hresetn: %s 0x%08h, expected OKAY 0x%08h written by the abandoned write",
                       response_text(read_request), read_request.rdata, new_half));
      end
      if (read_request.completed_time < busy_until) begin
        fail($sformatf("read after hresetn ended %0.1f ns after the abandoned write was taken, before the core half could finish it (%0.1f ns)",
                       read_request.completed_time - write_request.accepted_time, memory_time));
      end
      note($sformatf("after hresetn: %0d IDLE, BUSY and hsel-low cycles with zero wait, then a read held for %0d wait cycles, ending %0.1f ns after the abandoned write was taken",
                     skipped, read_request.wait_cycles, read_request.completed_time - write_request.accepted_time));
    endtask

    task automatic test_reset_sweep();
      frame_plan_t plan;
      int recovery;
      realtime bridge_time;
      realtime memory_time;
      int steps;
      int stride;
      reset_kind_t kind;
      watchdog_cycles = 600000;
      setup_system(0, 0, 0);
      ahb_write(ADDR_IRQ_EN, random_word() & 3);

      // Length of a bridge transfer and of a lane memory access behind the engine
      sweep_list.delete();
      sweep_list.push_back(ahb_request(temperature_address(50), 0, 0));
      ahb_run(sweep_list);
      bridge_time = sweep_list[0].completed_time - sweep_list[0].accepted_time;
      disable_lanes();
      enable_lanes();
      sweep_list.delete();
      sweep_list.push_back(ahb_request(lane_address(1, cfg_state(0, 16, 0)), 0, 0));
      ahb_run(sweep_list);
      memory_time = sweep_list[0].completed_time - sweep_list[0].accepted_time;
      if (sweep_list[0].error || sweep_list[0].rdata != model.state[1][16][0][31:0]) begin
        fail("lane memory read behind the engine gave a wrong answer");
      end
      note($sformatf("bridge transfer %0.1f ns, lane memory access behind the engine %0.1f ns", bridge_time,
                     memory_time));

      // Every kind, every cycle of both accesses
      for (int kind_index = 0; kind_index < 3; kind_index++) begin
        kind = reset_kind_t'(kind_index);
        for (int memory = 0; memory < 2; memory++) begin
          steps = int'(((memory != 0) ? memory_time : bridge_time)
                       / ((kind == RESET_CORE) ? clk_period_ns : HCLK_PERIOD_NS)) + 2;
          stride = (steps > 40) ? (steps - 32) / 8 + 1 : 1;
          note($sformatf("sweep: %s at minimum length over a %0d-cycle %s: every cycle of its first and last 16, every %0d between",
                         kind.name(), steps, (memory != 0) ? "lane memory access" : "bridge transfer", stride));
          for (int step = 0; step < steps; step++) begin
            if (step < 16 || step >= steps - 16 || (step - 16) % stride == 0) begin
              sweep_step(kind, memory != 0, step);
            end
          end
        end
      end

      // Recovery after both resets at minimum length; the states were kept
      reset_both(16, 4);
      mirror_core_reset();
      lanes_stopped();
      read_after_reset(ADDR_ID, ID_VALUE, "first access after both resets");
      check_reset_values("after the sweep");
      setup_after_core_reset(0, 1);
      enable_lanes();
      lanes_running();
      plan = plan_frame("first frame after the sweep");
      plan.lines = 8;
      schedule_frame(plan, recovery);
      wait_record_done(recovery);
    endtask

    task automatic test_malformed_lines();
      frame_plan_t plan;
      int broken;
      int after;
      watchdog_cycles = 300000;
      setup_system(0, 0, 0);
      lanes_running();

      // First frame after reset: 500-pixel and 1000-pixel lines on lane 2, a 959-pixel and a
      // 985-pixel line on lane 1. The blanking of 64 cycles absorbs each excess, so the lanes stay
      // within the skew limit.
      plan = plan_frame("line errors in the first frame");
      plan.hblank = 64;
      plan.lines = 10;
      plan.exact_latency = 0;
      plan.short_lane[0] = 2;
      plan.short_line[0] = 2;
      plan.short_length[0] = 500;
      plan.long_lane[0] = 2;
      plan.long_line[0] = 4;
      plan.long_extra[0] = 40;
      plan.short_lane[1] = 1;
      plan.short_line[1] = 6;
      plan.short_length[1] = 959;
      plan.long_lane[1] = 1;
      plan.long_line[1] = 8;
      plan.long_extra[1] = 25;
      schedule_frame(plan, broken);
      wait_record_done(broken);
      for (int lane = 0; lane < lane_total; lane++) begin
        check_lane_flags(lane, (lane == 1 || lane == 2) ? 3'b010 : 3'b000, 3'b111, "after the line errors");
      end
      check_top_flags(2'b00, 2'b11, "after the line errors");
      clear_lane_flags();
      for (int lane = 0; lane < lane_total; lane++) begin
        check_lane_flags(lane, 3'b000, 3'b111, "after clearing the flags");
      end

      // Next frame, started at once on every lane
      schedule_restart("frame after the line errors", 6, 64, after);
      wait_record_done(after);
      for (int lane = 0; lane < lane_total; lane++) begin
        check_lane_flags(lane, 3'b001, 3'b011, "after the early sof");
      end
      check_top_flags(2'b00, 2'b11, "after the early sof");
    endtask

    task automatic test_malformed_sof();
      frame_plan_t plan;
      int discarded;
      int first;
      int restarted;
      int recovered;
      bit [31:0] data;
      watchdog_cycles = 400000;
      setup_system(0, 0, 0);
      lanes_running();
      ahb_write(ADDR_IRQ_EN, 32'h3);

      // Lines without sof right after enable: discarded, no flag
      schedule_lines_without_sof("lines without sof after enable", 2, discarded);
      plan = plan_frame("first frame after reset");
      plan.hblank = 64;
      plan.lines = 10;
      schedule_frame(plan, first);
      wait_record_done(first);
      for (int lane = 0; lane < lane_total; lane++) begin
        check_lane_flags(lane, 3'b000, 3'b111, "lines without sof after enable");
      end

      // Early sof on every lane; in the new frame, a false sof on lane 1 at line 4
      wait_streams_empty("first frame");
      plan = plan_frame("early sof, then false sof on lane 1 at line 4");
      plan.hblank = 64;
      plan.lines = 14;
      plan.follows_at_once = 1;
      plan.stall_at_sof = 1;
      plan.exact_latency = 0;
      plan.timed_reload = 1;
      plan.start_after = cycle + 16;
      plan.false_sof_lane = 1;
      plan.false_sof_line = 4;
      plan.stall_lanes = 4'b0010;
      plan.silent_from = 4 * LINE_PIXELS;
      schedule_frame(plan, restarted);
      wait_record_done(restarted);
      wait_streams_empty("false sof");
      repeat (200) @(posedge clk);
      for (int lane = 0; lane < lane_total; lane++) begin
        check_lane_flags(lane, 3'b001, 3'b011, "after the early sof and the false sof");
      end
      ahb_read(ADDR_STATUS, data);
      if (data[1:0] == 2'b00) begin
        fail("false sof on one lane: neither align_err nor skew_err was set");
      end
      repeat (4) @(posedge hclk);
      if (irq !== 1'b1) begin
        fail("irq low with a sticky lane-alignment error enabled");
      end
      ahb_write(ADDR_STATUS, 32'h3);
      clear_lane_flags();
      repeat (6) @(posedge hclk);
      if (irq !== 1'b0) begin
        fail("irq high after the sticky errors were cleared");
      end

      // Following frame on every lane at once: no deadlock, aligned again
      schedule_restart("recovery after the false sof", 8, 64, recovered);
      wait_record_done(recovered);
      check_top_flags(2'b00, 2'b11, "after the recovery frame");
    endtask

    task automatic test_skew();
      frame_plan_t plan;
      int skewed;
      int again;
      int limit;
      watchdog_cycles = 300000;
      check_register_map();
      setup_system(0, 0, 0);
      check_lane_registers("lane registers after setup");
      lanes_running();
      ahb_write(ADDR_IRQ_EN, 32'h2);
      limit = LATENCY_LIMIT - fixed_latency;
      note($sformatf("skew limit %0d cycles", limit));

      // Lane 1 late by the limit from line 2, so the other lanes' FIFOs fill. From line 5 lanes 0
      // and 3 are late by the limit instead, so the FIFO of lane 1 fills to about ten words. From
      // line 8 lane 0 is one cycle later still, beyond the limit.
      plan = plan_frame("skew at the limit, then one cycle beyond");
      plan.lines = 12;
      plan.exact_latency = 0;
      plan.skew = '{0, limit, limit / 2, 1};
      plan.skew_line = 2;
      plan.lag = '{2 * limit, 0, limit, 2 * limit - 1};
      plan.lag_line = 5;
      plan.slip = '{1, 0, 0, 0};
      plan.slip_line = 8;
      plan.silent_from = 8 * LINE_PIXELS;
      schedule_frame(plan, skewed);
      wait_record_done(skewed);
      if (records[skewed].worst_latency != LATENCY_LIMIT) begin
        fail($sformatf("skew at the limit: worst latency %0d, expected %0d", records[skewed].worst_latency,
                       LATENCY_LIMIT));
      end
      wait_streams_empty("skewed frame");
      repeat (100) @(posedge clk);
      check_top_flags(2'b10, 2'b11, "skew one cycle beyond the limit");
      repeat (4) @(posedge hclk);
      if (irq !== 1'b1) begin
        fail("irq low after skew_err with its enable set");
      end
      ahb_write(ADDR_STATUS, 32'h3);
      repeat (6) @(posedge hclk);
      if (irq !== 1'b0) begin
        fail("irq high after skew_err was cleared");
      end
      check_top_flags(2'b00, 2'b11, "after clearing skew_err");

      // Next frame, started at once on every lane, aligned again
      schedule_restart("realigned after skew_err", 8, 0, again);
      wait_record_done(again);
      check_top_flags(2'b00, 2'b11, "after realigning");
      $display("FIGURE latency_cycles %0d", worst_latency_seen);
    endtask

    task automatic test_save_restore();
      frame_plan_t plan;
      int first;
      int second;
      bit [63:0] saved [LANES][USED_ZONES][COLORS];
      bit [31:0] saved_lfsr [LANES];
      bit [63:0] word;
      watchdog_cycles = 400000;
      setup_system(1, 0, 0);
      lanes_running();

      // State accesses refused while update_en is set
      plan = plan_frame("with update_en set");
      plan.lines = 6;
      schedule_frame(plan, first);
      wait_pixel(first, 0, 1, 0);
      ahb_expect_error(lane_address(2, cfg_state(0, 20, 0)), 0, 3'd2, 0, "state read with update_en set");
      ahb_expect_error(lane_address(1, cfg_state(2, 33, 1)), 1, 3'd2, 32'hDEAD_BEEF, "state write with update_en set");
      ahb_expect_error(broadcast_address(cfg_state(1, 4, 0)), 1, 3'd2, 32'h0BAD_F00D,
                       "state broadcast with update_en set");
      ahb_expect_error(lane_address(3, cfg_state(1, 254, 1)), 0, 3'd2, 0, "state read of zone 254 with update_en set");
      wait_record_done(first);

      // Save with update_en clear, after update_idle
      write_ctrl(0, 0);
      wait_update_idle("save");
      check_lfsr("save");
      read_states(1, "save", 4'b0110);
      for (int lane = 1; lane < 3; lane++) begin
        for (int zone = 0; zone < zone_total; zone++) begin
          for (int color = 0; color < color_total; color++) begin
            saved[lane][zone][color] = read_back[lane][zone][color];
          end
        end
      end
      for (int lane = 0; lane < lane_total; lane++) begin
        saved_lfsr[lane] = model.lfsr[lane];
      end

      // Core reset at its minimum length
      core_reset_for(16);
      flush_sources();
      mirror_core_reset();
      lanes_stopped();
      read_after_reset(lane_address(0, CFG_LFSR), lfsr_reset_value(0), "first access after rst_n");
      check_reset_values("after rst_n");

      // Restore the LFSRs; zero is stored as one
      write_lfsr(2, 32'h0);
      ahb_read_check(lane_address(2, CFG_LFSR), 32'h1, '1, "LFSR written with zero");
      for (int lane = 0; lane < lane_total; lane++) begin
        write_lfsr(lane, saved_lfsr[lane]);
      end
      check_lfsr("restored");

      // Restore lanes 1 and 2, with fresh values in about a quarter of the words
      for (int lane = 1; lane < 3; lane++) begin
        for (int zone = 0; zone < zone_total; zone++) begin
          for (int color = 0; color < color_total; color++) begin
            word = saved[lane][zone][color];
            if (random_range(0, 3) == 0) begin
              word = random_state_word();
            end
            write_state(lane, zone, color, word);
          end
        end
      end
      flush_writes();
      read_states(1, "restore kept exactly", 4'b0110);

      // First frame after enable uses the restored states
      setup_after_core_reset(1, 0);
      enable_lanes();
      lanes_running();
      plan = plan_frame("first frame after restore");
      plan.lines = 8;
      schedule_frame(plan, second);
      wait_record_done(second);
    endtask


    // Drop a lane's queued pixels beyond the first lines of its newest frame
    task automatic keep_lines(int lane, int queued_before, int lines);
      while (stream[lane].size() > queued_before + lines * LINE_PIXELS) begin
        void'(stream[lane].pop_back());
      end
    endtask

    // Plan early sofs in the lanes' own cycles, with pix_ready timed; lanes this far apart give no
    // PHY word
    function automatic frame_plan_t skewed_restart(string name, int lines, int skew [LANES]);
      frame_plan_t plan;
      plan = plan_frame(name);
      plan.lines = lines;
      plan.modeled = 0;
      plan.silent = 1;
      plan.follows_at_once = 1;
      plan.stall_at_sof = 1;
      plan.exact_latency = 0;
      plan.timed_reload = 1;
      plan.start_after = cycle + 16;
      plan.skew = skew;
      return plan;
    endfunction

    // The edge stores' ring of row slots, and the end of a reload.
    //
    // A frame of five zone rows at base 2 keeps zone row 4 in slot 0, where lane 0 looks up the
    // east neighbor's word of row 4 from line 288 on. Lane 1 sends that word at its line 192.
    // Lanes 2 and 3 take the first line only, so the PHY drops the frame and lane 0 answers
    // through its edge_miss flag.
    //
    // That frame and two more of one line start with early sofs up to 2,100 cycles apart. They
    // put the neighbors' sofs on both sides of the limits at which a lane keeps their new words
    // of rows 0 and 1, and make the lanes wait for their own rows, for a late neighbor's words
    // or for the full bound. At base 2 row 0 goes into slot 2, which still holds a cleared word
    // tagged row 0 from reset.
    task automatic test_edge_ring();
      frame_plan_t plan;
      int index;
      int ring;
      int queued [LANES];
      watchdog_cycles = 700000;
      zone_total = ZONE_COLUMNS * 5;
      note("setup: registers for five zone rows, states by broadcast");
      setup_registers(0);
      stage_zone_rows(5);
      restore_random_states(-1);
      enable_lanes();
      lanes_running();

      // Move the next frame's base to 2 with one line at base 0
      plan = plan_frame("one line of five zone rows at base 0");
      plan.lines = 1;
      schedule_frame(plan, index);
      wait_record_done(index);

      // Restart into base 2, lane 0 to line 288 and lane 1 to line 192
      for (int lane = 0; lane < lane_total; lane++) begin
        queued[lane] = stream[lane].size();
      end
      schedule_frame(skewed_restart("five zone rows at base 2", 289, '{9, 0, 0, 280}), ring);
      keep_lines(1, queued[1], 193);
      keep_lines(2, queued[2], 1);
      keep_lines(3, queued[3], 1);
      wait_pixel(ring, 3, 0, LINE_PIXELS - 1);
      check_top_flags(2'b10, 2'b11, "early sofs up to 280 cycles apart");
      wait_pixel(ring, 1, 192, LINE_PIXELS - 1);
      note("base 2: lane 1 has sent its word of zone row 4");
      wait_pixel(ring, 0, 288, LINE_PIXELS - 1);
      repeat (100) @(posedge clk);
      check_lane_flags(0, 3'b001, 3'b111, "lane 0 after zone row 4 at base 2");
      check_lane_flags(1, 3'b101, 3'b111, "lane 1, its east neighbor stopped after one line");
      check_lane_flags(2, 3'b001, 3'b111, "lane 2 after one line at base 2");
      check_lane_flags(3, 3'b101, 3'b111, "lane 3 after the wait for its west neighbor's words");

      // Restart with the neighbors' words just kept, then just dropped and later than the bound
      schedule_frame(skewed_restart("restart with words just kept", 1, '{27, 0, 0, 279}), index);
      wait_streams_empty("restart with words just kept");
      schedule_frame(skewed_restart("restart with words just dropped", 1, '{28, 0, 2100, 0}), index);
      wait_streams_empty("restart with words just dropped");
      repeat (100) @(posedge clk);
    endtask

  endclass

  bench_steps steps;

  initial begin
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("newton_iters=%d", newton_iterations)) begin
    end
    if ($value$plusargs("period_ns=%f", clk_period_ns)) begin
    end
    random_state = 32'h9E3779B9 ^ (32'(seed) * 32'h01000193);
    if (random_state == 0) begin
      random_state = 1;
    end
    hclk_phase_ns = real'(random_word() % 1000) / 100.0;
    clocks_configured = 1;
    fixed_latency = 15 + 7 * newton_iterations;
    model = new(newton_iterations);
    mirror_core_reset();
    for (int lane = 0; lane < LANES; lane++) begin
      source_end[lane] = 0;
    end
    note($sformatf("test %s, seed %0d, clk period %0.3f ns, hclk phase %0.2f ns, NEWTON_ITERS %0d", test_name, seed,
                   clk_period_ns, hclk_phase_ns, newton_iterations));
    steps = new;
    steps.power_on();
    case (test_name)
      "workload": steps.test_workload();
      "reset_core": steps.test_reset_core();
      "reset_ahb": steps.test_reset_ahb();
      "reset_sweep": steps.test_reset_sweep();
      "malformed_lines": steps.test_malformed_lines();
      "malformed_sof": steps.test_malformed_sof();
      "skew": steps.test_skew();
      "save_restore": steps.test_save_restore();
      "edge_ring": steps.test_edge_ring();
      "long_workload": steps.long_workload();
      "long_reset_core": steps.long_reset_core();
      "long_reset_ahb": steps.long_reset_ahb();
      "long_reset_sweep": steps.long_reset_sweep();
      "long_malformed_lines": steps.long_malformed_lines();
      "long_malformed_sof": steps.long_malformed_sof();
      "long_skew": steps.long_skew();
      "long_save_restore": steps.long_save_restore();
      "long_commit": steps.long_commit();
      "long_white": steps.long_white();
      "long_zone_rows": steps.long_zone_rows();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    steps.finish_run();
  end

endmodule

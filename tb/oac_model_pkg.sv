// Banjo-OAC reference model

package oac_model_pkg;

  // Geometry
  localparam int LANES = 4;
  localparam int COLORS = 3;
  localparam int LINE_PIXELS = 960;
  localparam int ZONE_SIZE = 64;
  localparam int ZONE_COLUMNS = 15;
  localparam int MAX_ZONE_ROWS = 17;
  localparam int LAST_ROW_LINES = 56;
  localparam int ZONES = 256;
  localparam int RATE_ENTRIES = 256;
  localparam int TEMPERATURE_CELLS = 60;

  // Reset values
  localparam bit [31:0] LFSR_RESET = 32'h1D872B41;
  localparam bit [31:0] LFSR_TAPS = 32'h80200003;

  typedef struct packed {
    bit [7:0] weight;
    bit [9:0] eta_a;
    bit [9:0] eta_b;
    bit [7:0] k_a;
    bit [7:0] k_b;
    bit [4:0] exponent;
  } color_params_t;

  localparam color_params_t PARAMS_RESET = '{weight: 8'd128, eta_a: 10'd256, eta_b: 10'd256,
                                             k_a: 8'd0, k_b: 8'd0, exponent: 5'd24};

  function automatic int frame_lines(int zone_rows);
    return ZONE_SIZE * (zone_rows - 1) + LAST_ROW_LINES;
  endfunction

  // ZONE_ROWS register keeps bits 4:0 and stores 17 for values outside 3..17
  function automatic int stored_zone_rows(bit [31:0] written);
    int value;
    value = int'(written[4:0]);
    if (value < 3 || value > MAX_ZONE_ROWS) begin
      return MAX_ZONE_ROWS;
    end
    return value;
  endfunction

  // Reciprocal seed, round(2^23 / (129 + 2 * index)) with halves rounded up
  function automatic longint seed_value(int index);
    longint divisor;
    divisor = 129 + 2 * index;
    return ((longint'(1) << 24) + divisor) / (2 * divisor);
  endfunction

  // Reciprocal of a nonzero 16-bit value: 1/value ~ estimate * 2^(shift - 31)
  function automatic void reciprocal(input longint value, output longint estimate, output int shift);
    longint mantissa;
    longint seed;
    longint product;
    longint correction;
    shift = 0;
    mantissa = value;
    if (value < 1 || value > 65535) begin
      $error("oac_model_pkg: reciprocal of %0d is outside 1..65535", value);
      estimate = 0;
      return;
    end

    // Normalize into [2^15, 2^16)
    while (mantissa < 32768) begin
      mantissa = mantissa << 1;
      shift = shift + 1;
    end

    // Seed and one refinement
    seed = seed_value(int'((mantissa >> 9) & 63));
    product = (mantissa * seed) >> 15;
    correction = 131072 - product;
    estimate = (seed * correction) >> 16;
  endfunction

  // Reciprocal table of every 16-bit value, {shift, estimate}, filled on first use
  int reciprocal_table [65536];
  bit reciprocal_table_ready = 0;

  function automatic void fill_reciprocal_table();
    longint estimate;
    int shift;
    reciprocal_table[0] = 0;
    for (int value = 1; value < 65536; value++) begin
      reciprocal(longint'(value), estimate, shift);
      reciprocal_table[value] = (shift << 24) | int'(estimate);
    end
    reciprocal_table_ready = 1;
  endfunction

  // Newton steps whose correction has bit 22 set, a count for the bench's stimulus checks
  longint wide_newton_steps = 0;

  // Drive code of one color from target, pixel A14 and pixel B14
  function automatic int solve_code(int target, int a14, int b14, int iterations);
    bit saturated;
    longint current;
    longint estimate;
    int shift;
    longint drive_b;
    longint drive_b2;
    longint drive_a;
    longint slope;
    longint residual;
    longint delta;
    longint next;
    longint rounded;
    int entry;
    current = 0;
    if (!reciprocal_table_ready) begin
      fill_reciprocal_table();
    end

    // Initial estimate
    saturated = (2 * target >= a14);
    if (!saturated) begin
      entry = reciprocal_table[a14];
      estimate = longint'(entry & 32'hFFFFFF);
      shift = entry >> 24;
      current = ((longint'(target) * estimate) << shift) >> 14;
      saturated = (current >= 65536);
    end

    // Newton steps
    for (int step = 0; step < iterations; step++) begin
      if (!saturated) begin
        drive_b = (longint'(b14) * current) >> 14;
        drive_b2 = (drive_b * current) >> 16;
        drive_a = (longint'(a14) * current) >> 13;
        slope = (longint'(a14) << 3) - 2 * drive_b;
        residual = (longint'(target) << 4) + drive_b2 - drive_a;
        if (slope <= 1) begin
          saturated = 1;
        end else begin
          entry = reciprocal_table[int'(slope >> 1)];
          estimate = longint'(entry & 32'hFFFFFF);
          shift = entry >> 24;
          delta = (residual * estimate * (longint'(1) << shift)) >>> 16;
          if (delta[22]) begin
            wide_newton_steps++;
          end
          next = current + delta;
          if (next >= 65536) begin
            saturated = 1;
          end else if (next < 0) begin
            current = 0;
          end else begin
            current = next;
          end
        end
      end
    end

    // Output code
    if (saturated) begin
      return 1023;
    end
    rounded = (current + 32) >> 6;
    return (rounded > 1023) ? 1023 : int'(rounded);
  endfunction

  // Zone A10 and B10 of one color from its state word, returned as {B10, A10}
  function automatic bit [19:0] zone_efficiency(bit [63:0] state, color_params_t params);
    longint weight;
    longint efficiency_a;
    longint efficiency_b;
    longint sum_a;
    longint sum_b;
    longint a10;
    longint b10;
    weight = longint'(params.weight);
    efficiency_a = (weight * longint'(state[15:0]) + (256 - weight) * longint'(state[31:16])) >> 8;
    efficiency_b = (weight * longint'(state[47:32]) + (256 - weight) * longint'(state[63:48])) >> 8;
    sum_a = longint'(params.eta_a) * efficiency_a + longint'(params.eta_b) * efficiency_b;
    sum_b = longint'(params.eta_a) * longint'(params.k_a) * efficiency_a
          + longint'(params.eta_b) * longint'(params.k_b) * efficiency_b;
    a10 = (sum_a + (longint'(1) << 15)) >> 16;
    b10 = (sum_b + (longint'(1) << 22)) >> 23;
    if (a10 > 1023) begin
      a10 = 1023;
    end
    if (b10 > 1023) begin
      b10 = 1023;
    end
    return {b10[9:0], a10[9:0]};
  endfunction

  // Bilinear blend of four 10-bit values into 14 bits
  function automatic int blend(int top_left, int top_right, int bottom_left, int bottom_right,
                               int fraction_x, int fraction_y);
    int top;
    int bottom;
    top = (64 - fraction_x) * top_left + fraction_x * top_right;
    bottom = (64 - fraction_x) * bottom_left + fraction_x * bottom_right;
    return ((64 - fraction_y) * top + fraction_y * bottom + 128) >> 8;
  endfunction

  // Neighbor zones and fraction along one axis; -1 and past-the-end are left to the caller
  function automatic void axis_position(input int position, output int low, output int high,
                                        output int fraction);
    int zone;
    int offset;
    zone = position >> 6;
    offset = position & 63;
    if (offset < 32) begin
      low = zone - 1;
      high = zone;
      fraction = offset + 32;
    end else begin
      low = zone;
      high = zone + 1;
      fraction = offset - 32;
    end
  endfunction

  function automatic bit [31:0] lfsr_next(bit [31:0] value);
    return (value >> 1) ^ (value[0] ? LFSR_TAPS : 32'h0);
  endfunction

  function automatic bit [31:0] lfsr_reset_value(int lane);
    return LFSR_RESET ^ 32'(lane & 3);
  endfunction

  // One state decay with stochastic rounding
  function automatic bit [15:0] decay(bit [15:0] state, bit [11:0] rate, bit [31:0] random, int exponent);
    longint product;
    longint rounding;
    longint decrement;
    product = longint'(state) * longint'(rate);
    rounding = longint'(random) & ((longint'(1) << exponent) - 1);
    decrement = (product + rounding) >> exponent;
    if (decrement >= longint'(state)) begin
      return 16'h0;
    end
    return state - 16'(decrement);
  endfunction

  // Current bin of a zone sum; the last zone row is scaled by 64/56
  function automatic int current_bin(int sum, bit last_row);
    longint value;
    if (!last_row) begin
      return sum >> 17;
    end
    value = (8 * longint'(sum)) / (7 * 131072);
    return (value > 15) ? 15 : int'(value);
  endfunction

  // Cycle in which pix_ready rises again after an early sof taken in cycle own_sof. The neighbors
  // took their early sofs in cycles west_sof and east_sof; NO_NEIGHBOR stands for the block's edge
  // and NO_RESTART for a neighbor without an early sof.
  localparam longint NO_NEIGHBOR = -1;
  localparam longint NO_RESTART = -2;
  localparam int RELOAD_OWN_CYCLES = 575;
  localparam int RELOAD_WEST_CYCLES = 569;
  localparam int RELOAD_EAST_CYCLES = 317;
  localparam int RELOAD_WAIT_CYCLES = 2617;
  localparam int WEST_FIRST_WORD_CYCLES = 280;
  localparam int EAST_FIRST_WORD_CYCLES = 28;

  function automatic longint reload_ready_cycle(longint own_sof, longint west_sof, longint east_sof);
    longint ready;

    // Wait out the bound if a word arrived before the clear in cycle own_sof + 1, or never comes
    if (west_sof == NO_RESTART || east_sof == NO_RESTART
        || (west_sof >= 0 && west_sof + WEST_FIRST_WORD_CYCLES < own_sof + 1)
        || (east_sof >= 0 && east_sof + EAST_FIRST_WORD_CYCLES < own_sof + 1)) begin
      return own_sof + RELOAD_WAIT_CYCLES;
    end
    ready = own_sof + RELOAD_OWN_CYCLES;
    if (west_sof >= 0 && west_sof + RELOAD_WEST_CYCLES > ready) begin
      ready = west_sof + RELOAD_WEST_CYCLES;
    end
    if (east_sof >= 0 && east_sof + RELOAD_EAST_CYCLES > ready) begin
      ready = east_sof + RELOAD_EAST_CYCLES;
    end
    if (ready > own_sof + RELOAD_WAIT_CYCLES) begin
      ready = own_sof + RELOAD_WAIT_CYCLES;
    end
    return ready;
  endfunction

  function automatic int temperature_cell(int lane, int zone_row, int zone_column);
    return 12 * (zone_row / 4) + (15 * lane + zone_column) / 5;
  endfunction

  function automatic int rate_entry(bit [7:0] temperature, int bin);
    return 16 * int'(temperature[7:4]) + bin;
  endfunction

  // Whole-system model of the four lanes, the rate server and the temperature grid
  class oac_system_model;
    int iterations;
    bit [63:0] state [LANES][ZONES][COLORS];
    bit [31:0] lfsr [LANES];
    color_params_t active [LANES][COLORS];
    int zone_rows [LANES];
    bit [47:0] rate [COLORS][RATE_ENTRIES];
    bit rate_known [COLORS][RATE_ENTRIES];
    bit [7:0] temperature [TEMPERATURE_CELLS];
    bit [59:0] row_word [LANES][MAX_ZONE_ROWS][ZONE_COLUMNS];
    bit [35:0] target [LANES][];
    bit [29:0] expected [LANES][];
    int zone_sum [LANES][ZONE_COLUMNS][COLORS];
    int last_bin [LANES][MAX_ZONE_ROWS][ZONE_COLUMNS][COLORS];
    int lookup_count;
    int unknown_lookups;

    function new(int newton_iterations);
      iterations = newton_iterations;
      lookup_count = 0;
      unknown_lookups = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        lfsr[lane] = lfsr_reset_value(lane);
        zone_rows[lane] = MAX_ZONE_ROWS;
        for (int color = 0; color < COLORS; color++) begin
          active[lane][color] = PARAMS_RESET;
        end
      end
      for (int color = 0; color < COLORS; color++) begin
        for (int entry = 0; entry < RATE_ENTRIES; entry++) begin
          rate_known[color][entry] = 0;
        end
      end
    endfunction

    // Software writes
    function void write_lfsr(int lane, bit [31:0] value);
      lfsr[lane] = (value == 0) ? 32'h1 : value;
    endfunction

    function void write_state_half(int lane, int zone, int color, int half, bit [31:0] value);
      if (half == 0) begin
        state[lane][zone][color][31:0] = value;
      end else begin
        state[lane][zone][color][63:32] = value;
      end
    endfunction

    function void write_rate_half(int color, int entry, int half, bit [31:0] value);
      if (half == 0) begin
        rate[color][entry][31:0] = value;
      end else begin
        rate[color][entry][47:32] = value[15:0];
      end
      rate_known[color][entry] = 1;
    endfunction

    // Parameter commit, at the commit point or when enable rises
    function void apply_params(int lane, color_params_t params [COLORS], int rows);
      for (int color = 0; color < COLORS; color++) begin
        active[lane][color] = params[color];
      end
      zone_rows[lane] = rows;
    endfunction

    // Efficiency word of one zone, six fields {B_b, A_b, B_g, A_g, B_r, A_r}
    function bit [59:0] zone_word(int lane, int zone);
      bit [59:0] word;
      for (int color = 0; color < COLORS; color++) begin
        word[20 * color +: 20] = zone_efficiency(state[lane][zone][color], active[lane][color]);
      end
      return word;
    endfunction

    // Rows of every lane from the states and parameters in force
    function void compute_rows();
      for (int lane = 0; lane < LANES; lane++) begin
        for (int row = 0; row < zone_rows[lane]; row++) begin
          for (int column = 0; column < ZONE_COLUMNS; column++) begin
            row_word[lane][row][column] = zone_word(lane, ZONE_COLUMNS * row + column);
          end
        end
      end
    endfunction

    // Word of zone column -1..15 of one row, with the neighbor lanes' edge words
    function bit [59:0] column_word(int lane, int row, int column);
      if (column < 0) begin
        if (lane > 0) begin
          return row_word[lane - 1][row][ZONE_COLUMNS - 1];
        end
        return row_word[lane][row][0];
      end
      if (column >= ZONE_COLUMNS) begin
        if (lane < LANES - 1) begin
          return row_word[lane + 1][row][0];
        end
        return row_word[lane][row][ZONE_COLUMNS - 1];
      end
      return row_word[lane][row][column];
    endfunction

    // Codes {blue, green, red} of one pixel
    function bit [29:0] pixel_codes(int lane, int line, int column, bit [35:0] pixel);
      int row_top;
      int row_bottom;
      int fraction_y;
      int column_left;
      int column_right;
      int fraction_x;
      bit [59:0] top_left;
      bit [59:0] top_right;
      bit [59:0] bottom_left;
      bit [59:0] bottom_right;
      bit [29:0] codes;
      int a14;
      int b14;
      int base;

      // Clamp rows at the frame edges
      axis_position(line, row_top, row_bottom, fraction_y);
      if (row_top < 0) begin
        row_top = 0;
      end
      if (row_bottom > zone_rows[lane] - 1) begin
        row_bottom = zone_rows[lane] - 1;
      end
      axis_position(column, column_left, column_right, fraction_x);

      top_left = column_word(lane, row_top, column_left);
      top_right = column_word(lane, row_top, column_right);
      bottom_left = column_word(lane, row_bottom, column_left);
      bottom_right = column_word(lane, row_bottom, column_right);

      // Interpolate and solve per color
      for (int color = 0; color < COLORS; color++) begin
        base = 20 * color;
        a14 = blend(int'(top_left[base +: 10]), int'(top_right[base +: 10]),
                    int'(bottom_left[base +: 10]), int'(bottom_right[base +: 10]), fraction_x, fraction_y);
        b14 = blend(int'(top_left[base + 10 +: 10]), int'(top_right[base + 10 +: 10]),
                    int'(bottom_left[base + 10 +: 10]), int'(bottom_right[base + 10 +: 10]),
                    fraction_x, fraction_y);
        codes[10 * color +: 10] = 10'(solve_code(int'(pixel[12 * color +: 12]), a14, b14, iterations));
      end
      return codes;
    endfunction

    // Codes of one line into expected[], with the zone sums; the vertical blend is taken once per
    // zone column, which is exact because the blend is linear with a single final rounding
    function void line_codes(int lane, int line);
      int row_top;
      int row_bottom;
      int fraction_y;
      int column_left;
      int column_right;
      int fraction_x;
      int vertical [ZONE_COLUMNS + 2][6];
      bit [59:0] top;
      bit [59:0] bottom;
      bit [35:0] pixel;
      bit [29:0] codes;
      int index;
      int code;
      int a14;
      int b14;

      // Rows clamped at the frame edges
      axis_position(line, row_top, row_bottom, fraction_y);
      if (row_top < 0) begin
        row_top = 0;
      end
      if (row_bottom > zone_rows[lane] - 1) begin
        row_bottom = zone_rows[lane] - 1;
      end

      // Vertical blend of zone columns -1..15
      for (int column = -1; column <= ZONE_COLUMNS; column++) begin
        top = column_word(lane, row_top, column);
        bottom = column_word(lane, row_bottom, column);
        for (int field = 0; field < 6; field++) begin
          vertical[column + 1][field] = (64 - fraction_y) * int'(top[10 * field +: 10])
                                      + fraction_y * int'(bottom[10 * field +: 10]);
        end
      end

      // Horizontal blend and solver per pixel
      for (int column = 0; column < LINE_PIXELS; column++) begin
        axis_position(column, column_left, column_right, fraction_x);
        index = line * LINE_PIXELS + column;
        pixel = target[lane][index];
        for (int color = 0; color < COLORS; color++) begin
          a14 = ((64 - fraction_x) * vertical[column_left + 1][2 * color]
                + fraction_x * vertical[column_right + 1][2 * color] + 128) >> 8;
          b14 = ((64 - fraction_x) * vertical[column_left + 1][2 * color + 1]
                + fraction_x * vertical[column_right + 1][2 * color + 1] + 128) >> 8;
          code = solve_code(int'(pixel[12 * color +: 12]), a14, b14, iterations);
          codes[10 * color +: 10] = 10'(code);
          zone_sum[lane][column >> 6][color] += code >> 1;
        end
        expected[lane][index] = codes;
      end
    endfunction

    // Update pass of one zone row of one lane, from the bins in last_bin
    function void update_pass(int lane, int row);
      int zone;
      int grid_cell;
      int entry;
      bit [47:0] rates;
      bit [63:0] word;
      bit [15:0] value;
      for (int column = 0; column < ZONE_COLUMNS; column++) begin
        zone = ZONE_COLUMNS * row + column;
        grid_cell = temperature_cell(lane, row, column);
        for (int color = 0; color < COLORS; color++) begin
          entry = rate_entry(temperature[grid_cell], last_bin[lane][row][column][color]);
          lookup_count++;
          if (!rate_known[color][entry]) begin
            unknown_lookups++;
          end
          rates = rate[color][entry];
          word = state[lane][zone][color];

          // States in order fA, sA, fB, sB
          for (int index = 0; index < 4; index++) begin
            lfsr[lane] = lfsr_next(lfsr[lane]);
            value = decay(word[16 * index +: 16], rates[12 * index +: 12], lfsr[lane],
                          int'(active[lane][color].exponent));
            word[16 * index +: 16] = value;
          end
          state[lane][zone][color] = word;
        end
      end
    endfunction

    // One frame of all lanes from target[]; fills expected[] and applies the update passes.
    // lines below the frame height model an early sof after that many lines; update_rows has
    // one bit per zone row for update_en at the start of its pass; with commit set, the
    // parameters in commit_params take effect at the commit point.
    function void run_frame(int lines, bit [MAX_ZONE_ROWS-1:0] update_rows, bit commit,
                            color_params_t commit_params [LANES][COLORS], int commit_zone_rows [LANES]);
      int height;
      int rows;
      int commit_line;
      compute_rows();

      for (int lane = 0; lane < LANES; lane++) begin
        rows = zone_rows[lane];
        height = frame_lines(rows);
        commit_line = ZONE_SIZE * (rows - 1) + 32;
        expected[lane] = new[lines * LINE_PIXELS];
        for (int line = 0; line < lines; line++) begin

          // Commit point
          if (line == commit_line && commit) begin
            apply_params(lane, commit_params[lane], commit_zone_rows[lane]);
          end

          // Clear sums on the first line of a zone row
          if ((line & 63) == 0) begin
            for (int column = 0; column < ZONE_COLUMNS; column++) begin
              for (int color = 0; color < COLORS; color++) begin
                zone_sum[lane][column][color] = 0;
              end
            end
          end

          // Pixels of the line
          line_codes(lane, line);

          // Bins and update pass at the end of a zone row
          if ((line & 63) == 63 || line == height - 1) begin
            for (int column = 0; column < ZONE_COLUMNS; column++) begin
              for (int color = 0; color < COLORS; color++) begin
                last_bin[lane][line >> 6][column][color] =
                  current_bin(zone_sum[lane][column][color], line == height - 1);
              end
            end
            if (update_rows[line >> 6]) begin
              update_pass(lane, line >> 6);
            end
          end
        end
      end
    endfunction
  endclass

endpackage

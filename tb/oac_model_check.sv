// Reference model self-check

module oac_model_check;
  import oac_model_pkg::*;

  int failures;
  int checked;

  // Shared 32-bit xorshift, as in the vector generator
  bit [31:0] generator;

  function automatic bit [31:0] xorshift_next(ref bit [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  task automatic expect_equal(string what, longint seen, longint wanted);
    checked++;
    if (seen != wanted) begin
      failures++;
      if (failures <= 20) begin
        $display("MISMATCH %s: model %0d, expected %0d", what, seen, wanted);
      end
    end
  endtask

  // Directed cases from the specification
  task automatic directed_checks();
    longint estimate;
    int shift;
    expect_equal("seed[0]", seed_value(0), 65028);
    expect_equal("seed[63]", seed_value(63), 32897);

    // White pixel of an aged zone, A = 0.5 and B = 0.15, saturates instead of wrapping
    expect_equal("review white, 1 step", solve_code(4095, 4096, 2458, 1), 1023);
    expect_equal("review white, 2 steps", solve_code(4095, 4096, 2458, 2), 1023);
    expect_equal("review near white, 1 step", solve_code(2000, 4096, 2458, 1), 1023);

    // A14 = 0 saturates at the initial estimate
    expect_equal("A14 zero", solve_code(0, 0, 0, 1), 1023);

    // Target 0 gives code 0
    expect_equal("black", solve_code(0, 8192, 1000, 1), 0);

    // Reciprocal of 2^15: seed 65028, correction 66044
    reciprocal(32768, estimate, shift);
    expect_equal("recip 32768 shift", shift, 0);
    expect_equal("recip 32768 estimate", estimate, 65532);

    // LFSR reset values and zero write
    expect_equal("lfsr reset lane 3", lfsr_reset_value(3), 32'h1D872B42);
    expect_equal("stored zone rows 2", stored_zone_rows(2), 17);
    expect_equal("stored zone rows 35", stored_zone_rows(35), 3);
  endtask

  // Solver close to the real-valued root where it does not saturate
  task automatic real_checks();
    int code;
    real a;
    real b;
    real target;
    real root;
    int worst;
    worst = 0;
    for (int trial = 0; trial < 20000; trial++) begin
      int target_code;
      int a14;
      int b14;
      target_code = int'(xorshift_next(generator) % 4096);
      a14 = 2048 + int'(xorshift_next(generator) % 12000);
      b14 = int'(xorshift_next(generator) % (a14 / 4 + 1));
      code = solve_code(target_code, a14, b14, 2);
      a = real'(a14) / 8192.0;
      b = real'(b14) / 16384.0;
      target = real'(target_code) / 4096.0;
      if (a * a - 4.0 * b * target > 0.0) begin
        root = (a - $sqrt(a * a - 4.0 * b * target)) / (2.0 * b + 1.0e-30);
        if (b14 == 0) begin
          root = target / a;
        end
        if (root < 0.95 && code < 1000) begin
          int difference;
          difference = code - int'(root * 1024.0);
          if (difference < 0) begin
            difference = -difference;
          end
          if (difference > worst) begin
            worst = difference;
          end
        end
      end
    end
    $display("solver against real root, 2 steps, codes below 1000: worst difference %0d", worst);
    expect_equal("solver real difference within 4", (worst <= 4) ? 1 : 0, 1);
  endtask

  // Unit vectors from the generator
  task automatic vector_checks(string path);
    int file;
    string kind;
    longint values [7];
    int count;
    longint estimate;
    int shift;
    color_params_t params;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("MISMATCH cannot open %s", path);
      failures++;
      return;
    end
    while (!$feof(file)) begin
      string line;
      int items;
      items = $fgets(line, file);
      if (items == 0 || line.len() < 2 || line[0] == "#") begin
        continue;
      end
      items = $sscanf(line, "%s %d %d %d %d %d %d %d", kind, values[0], values[1], values[2], values[3],
                      values[4], values[5], values[6]);
      count++;
      case (kind)
        "recip": begin
          reciprocal(values[0], estimate, shift);
          expect_equal({"recip ", line}, estimate, values[1]);
          expect_equal({"recip shift ", line}, shift, values[2]);
        end
        "solve": expect_equal({"solve ", line}, solve_code(int'(values[0]), int'(values[1]), int'(values[2]),
                                                      int'(values[3])), values[4]);
        "zone": begin
          params = PARAMS_RESET;
          params.weight = 8'(values[1]);
          params.eta_a = 10'(values[2]);
          params.eta_b = 10'(values[3]);
          params.k_a = 8'(values[4]);
          params.k_b = 8'(values[5]);
          expect_equal({"zone ", line}, zone_efficiency(64'(values[0]), params), values[6]);
        end
        "decay": expect_equal({"decay ", line}, decay(16'(values[0]), 12'(values[1]), 32'(values[2]),
                                                      int'(values[3])), values[4]);
        "lfsr": expect_equal({"lfsr ", line}, lfsr_next(32'(values[0])), values[1]);
        "bin": expect_equal({"bin ", line}, current_bin(int'(values[0]), values[1] != 0), values[2]);
        "frame": frame_check(int'(values[0]), int'(values[1]), values[2], values[3], values[4], values[5]);
        default: begin
          $display("MISMATCH unparsed line: %s", line);
          failures++;
        end
      endcase
    end
    $fclose(file);
    $display("read %0d vectors from %s", count, path);
    expect_equal("vector count above 5000", (count > 5000) ? 1 : 0, 1);
  endtask

  // Frame checksum, one lane per call; the frame runs on the first call
  oac_system_model frame_model;
  bit [31:0] frame_code_sum [LANES];
  bit [31:0] frame_code_xor [LANES];
  bit [31:0] frame_state_sum [LANES];

  task automatic run_checksum_frame(int iterations);
    color_params_t params [LANES][COLORS];
    int rows [LANES];
    bit [31:0] word;
    bit [31:0] low;
    bit [31:0] high;
    bit [31:0] target_generator;
    frame_model = new(iterations);
    generator = 32'h2545F491;

    // Parameters
    for (int lane = 0; lane < LANES; lane++) begin
      for (int color = 0; color < COLORS; color++) begin
        word = xorshift_next(generator);
        params[lane][color].weight = word[7:0];
        params[lane][color].eta_a = 10'(200 + int'(word[14:8]));
        params[lane][color].eta_b = 10'(200 + int'(word[21:15]));
        params[lane][color].k_a = 8'(word[27:22]);
        params[lane][color].k_b = 8'(word[31:26]);
        params[lane][color].exponent = 5'(16 + int'(xorshift_next(generator) & 7));
      end
      rows[lane] = 3;
      frame_model.apply_params(lane, params[lane], 3);
    end

    // States, rates and temperatures
    for (int lane = 0; lane < LANES; lane++) begin
      for (int zone = 0; zone < ZONE_COLUMNS * 3; zone++) begin
        for (int color = 0; color < COLORS; color++) begin
          low = xorshift_next(generator) | 32'h80008000;
          high = xorshift_next(generator) | 32'h80008000;
          frame_model.state[lane][zone][color] = {high, low};
        end
      end
    end
    for (int color = 0; color < COLORS; color++) begin
      for (int entry = 0; entry < RATE_ENTRIES; entry++) begin
        low = xorshift_next(generator);
        high = xorshift_next(generator) & 32'hFFFF;
        frame_model.write_rate_half(color, entry, 0, low);
        frame_model.write_rate_half(color, entry, 1, high);
      end
    end
    for (int grid_cell = 0; grid_cell < TEMPERATURE_CELLS; grid_cell++) begin
      frame_model.temperature[grid_cell] = 8'(xorshift_next(generator));
    end

    // Targets in the generator's order
    for (int lane = 0; lane < LANES; lane++) begin
      target_generator = 32'h9E3779B9 ^ (lane * 32'h01000193);
      frame_model.target[lane] = new[frame_lines(3) * LINE_PIXELS];
      for (int index = 0; index < frame_lines(3) * LINE_PIXELS; index++) begin
        word = xorshift_next(target_generator);
        frame_model.target[lane][index] = {word[31:20], word[21:10], word[11:0]};
      end
    end
    frame_model.run_frame(frame_lines(3), '1, 0, params, rows);

    // Checksums
    for (int lane = 0; lane < LANES; lane++) begin
      frame_code_sum[lane] = 0;
      frame_code_xor[lane] = 0;
      frame_state_sum[lane] = 0;
      for (int index = 0; index < frame_lines(3) * LINE_PIXELS; index++) begin
        bit [31:0] codes;
        codes = 32'(frame_model.expected[lane][index]);
        frame_code_sum[lane] += codes;
        frame_code_xor[lane] ^= (codes << ((index / LINE_PIXELS) & 1)) ^ (32'(index % LINE_PIXELS) * 32'h10001);
      end
      for (int zone = 0; zone < ZONE_COLUMNS * 3; zone++) begin
        for (int color = 0; color < COLORS; color++) begin
          frame_state_sum[lane] = frame_state_sum[lane] * 31 + frame_model.state[lane][zone][color][31:0]
                                + frame_model.state[lane][zone][color][63:32];
        end
      end
    end
    $display("checksum frame: %0d rate lookups, %0d of unknown entries", frame_model.lookup_count,
             frame_model.unknown_lookups);
  endtask

  task automatic frame_check(int iterations, int lane, longint code_sum, longint code_xor, longint state_sum,
                             longint lfsr_value);
    if (frame_model == null || frame_model.iterations != iterations) begin
      run_checksum_frame(iterations);
    end
    expect_equal($sformatf("frame lane %0d code sum", lane), frame_code_sum[lane], code_sum);
    expect_equal($sformatf("frame lane %0d code xor", lane), frame_code_xor[lane], code_xor);
    expect_equal($sformatf("frame lane %0d state sum", lane), frame_state_sum[lane], state_sum);
    expect_equal($sformatf("frame lane %0d lfsr", lane), frame_model.lfsr[lane], lfsr_value);
  endtask

  initial begin
    string path;
    failures = 0;
    checked = 0;
    generator = 32'h12345678;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/model_vectors.txt";
    end
    directed_checks();
    real_checks();
    vector_checks(path);
    $display("model check: %0d comparisons, %0d mismatches", checked, failures);
    if (failures == 0) begin
      $display("MODEL PASS");
    end else begin
      $display("MODEL FAIL");
      $error("reference model disagrees with its vectors");
    end
    $finish;
  end

endmodule

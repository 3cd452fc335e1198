// Scan shift pattern check

`timescale 1ns/1ps

module scan_shift_check #(
    parameter int CHAINS = 4,
    parameter int PATTERN_BITS = 512
) (
    input  logic              clk,
    output logic [CHAINS-1:0] scan_in,
    input  logic [CHAINS-1:0] scan_out
);

  // Chain list from the netlist trace
  int reported [CHAINS];
  int traced [CHAINS];
  bit invert [CHAINS];
  bit listed [CHAINS];
  int total_flops = -1;
  int chained_flops = -1;
  int longest = 0;
  int errors = 0;
  int cycles = 0;

  // Shifted streams
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] received [];
  logic [31:0] generator [CHAINS];

  initial begin
    scan_in = '0;
  end

  // Read the list that the trace wrote
  task automatic read_list();
    string path;
    string line;
    int file;
    int bit_index;
    int first;
    int second;
    int polarity;
    if (!$value$plusargs("chains=%s", path)) begin
      $error("no chain list given (+chains=FILE)");
      errors++;
      return;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $error("cannot open chain list %s", path);
      errors++;
      return;
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#" || line == "\n") begin
        continue;
      end
      if ($sscanf(line, "flops %d %d", first, second) == 2) begin
        total_flops = first;
        chained_flops = second;
      end else if ($sscanf(line, "%d %d %d %d", bit_index, first, second, polarity) == 4
                   && bit_index >= 0 && bit_index < CHAINS) begin
        reported[bit_index] = first;
        traced[bit_index] = second;
        invert[bit_index] = polarity[0];
        listed[bit_index] = 1;
      end else begin
        $error("unparsed line in %s: %s", path, line);
        errors++;
      end
    end
    $fclose(file);
  endtask

  function automatic logic next_bit(int chain);
    logic [31:0] state;
    state = generator[chain];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    generator[chain] = state;
    return state[0];
  endfunction

  // Smallest offset at which the output repeats the input to the end of the run
  function automatic int measure(int chain);
    for (int offset = 1; offset <= cycles - 64; offset++) begin
      bit same;
      same = 1;
      for (int cycle = offset; cycle < cycles; cycle++) begin
        if (received[cycle][chain] !== (sent[cycle - offset][chain] ^ invert[chain])) begin
          same = 0;
          break;
        end
      end
      if (same) begin
        return offset;
      end
    end
    return -1;
  endfunction

  initial begin
    int measured;
    int mismatches;
    int unknowns;
    int first_bad;
    string verdict;
    for (int chain = 0; chain < CHAINS; chain++) begin
      listed[chain] = 0;
      generator[chain] = 32'h2545F491 ^ (32'(chain + 1) * 32'h9E3779B9);
    end
    read_list();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!listed[chain]) begin
        $error("chain %0d is missing from the list", chain);
        errors++;
      end else if (reported[chain] > longest) begin
        longest = reported[chain];
      end
      if (traced[chain] > longest) begin
        longest = traced[chain];
      end
    end
    cycles = longest + PATTERN_BITS;
    sent = new[cycles];
    received = new[cycles];
    if (total_flops < 0 || total_flops != chained_flops) begin
      $error("%0d scan flops in the netlist, %0d on traced chains", total_flops, chained_flops);
      errors++;
    end

    // Shift the pattern, sampling each output before the next edge
    $display("scan shift: %0d chains, %0d cycles", CHAINS, cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      received[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[cycle][chain] = next_bit(chain);
      end
      scan_in = sent[cycle];
      if (cycle % 1000 == 0) begin
        $display("scan shift: cycle %0d at %0.1f us", cycle, $realtime / 1000.0);
      end
    end

    // Compare each chain at its listed length, then find where it really is
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!listed[chain]) begin
        continue;
      end
      mismatches = 0;
      unknowns = 0;
      first_bad = -1;
      if (reported[chain] > 0) begin
        for (int cycle = reported[chain]; cycle < cycles; cycle++) begin
          if ($isunknown(received[cycle][chain])) begin
            unknowns++;
          end else if (received[cycle][chain] !== (sent[cycle - reported[chain]][chain] ^ invert[chain])) begin
            mismatches++;
          end else begin
            continue;
          end
          if (first_bad < 0) begin
            first_bad = cycle - reported[chain];
          end
        end
      end
      measured = measure(chain);
      verdict = "PASS";
      if (reported[chain] <= 0 || traced[chain] != reported[chain] || measured != reported[chain]
          || mismatches != 0 || unknowns != 0) begin
        verdict = "FAIL";
        errors++;
      end
      $display("chain %2d  reported %5d  traced %5d  measured %5d  mismatches %4d  unknown %4d  %s", chain,
               reported[chain], traced[chain], measured, mismatches, unknowns, verdict);
      if (first_bad >= 0) begin
        $display("chain %2d  first wrong bit: pattern bit %0d", chain, first_bad);
      end
    end

    if (errors != 0) begin
      $error("scan shift: %0d failures", errors);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS: %0d chains, %0d flops", CHAINS, chained_flops);
    end
    $finish;
  end

endmodule

diff --git a/tb/banjo_oac_tb.sv b/tb/banjo_oac_tb.sv
--- a/tb/banjo_oac_tb.sv
+++ b/tb/banjo_oac_tb.sv
@@ -26,6 +26,7 @@
   localparam bit [15:0] ADDR_IRQ_EN = 16'h000C;
   localparam bit [15:0] ADDR_CODE_LIMIT = 16'h0010;
   localparam bit [31:0] ID_VALUE = BLOCK_ID;
+  localparam bit [31:0] CLAMPED = 32'h0000_0004;
 
   // Lane cfg words
   localparam int CFG_CTRL = 'h000;
@@ -36,6 +37,7 @@
   // Target patterns
   localparam int PATTERN_ZONES = 0;
   localparam int PATTERN_WHITE = 1;
+  localparam int PATTERN_SPARSE = 2;
 
   // Ceilings picked by percentile, and the two fixed ones
   localparam int NO_LIMIT = -1;
@@ -255,6 +257,7 @@
       model.temperature[grid_cell] = 8'h00;
     end
     model.core_reset_ceilings();
+    model.core_reset_status();
     update_enable = 0;
   endfunction
 
@@ -845,6 +848,15 @@
     end
   endfunction
 
+  // irq must stay low while a sequence holds irq_held_low
+  bit irq_held_low = 0;
+
+  always @(posedge hclk) begin
+    if (irq_held_low && irq !== 1'b0) begin
+      fail("irq high while no enabled flag is set");
+    end
+  end
+
   bit [119:0] last_phy_data = 120'h0;
   bit last_phy_seen = 0;
 
@@ -959,6 +971,21 @@
   // Targets of one lane: random within a per-zone ceiling, so zone means and bins spread out
   bit [35:0] frame_targets [LANES][];
 
+  // Sparse pattern: targets below sparse_top, zero in the first dark_lines lines, and a full
+  // target in one color of each lit pixel
+  typedef struct packed {
+    int lane;
+    int index;
+    int color;
+  } lit_pixel_t;
+
+  lit_pixel_t lit_pixels [$];
+  int sparse_top = 0;
+  int dark_lines = 0;
+
+  // Ceilings of each frame, by record
+  bit [29:0] frame_limits [int];
+
   // ---------------------------------------------------------------------------------------------
   // Watchdog
 
@@ -1391,10 +1418,26 @@
                                 < blue_saturated_pixels(lane, column >> 6)) ? 12'hFFF : 12'h000;
               end
             end
+            if (pattern == PATTERN_SPARSE) begin
+              for (int color = 0; color < color_total; color++) begin
+                value[12 * color +: 12] = (line < dark_lines || sparse_top <= 0) ? 12'h000
+                                                                                 : 12'(random_word() % sparse_top);
+              end
+            end
             frame_targets[lane][line * LINE_PIXELS + column] = value;
           end
         end
       end
+      if (pattern == PATTERN_SPARSE) begin
+        foreach (lit_pixels[entry]) begin
+          lit_pixel_t pixel;
+          bit [35:0] lit_value;
+          pixel = lit_pixels[entry];
+          lit_value = frame_targets[pixel.lane][pixel.index];
+          lit_value[12 * pixel.color +: 12] = 12'hFFF;
+          frame_targets[pixel.lane][pixel.index] = lit_value;
+        end
+      end
     endtask
 
     // Blanking added up to a line when the gap before each line grows by one cycle and starts
@@ -1701,7 +1744,8 @@
       ahb_read_check(ADDR_ID, ID_VALUE, '1, {what, ": ID"});
       ahb_read_check(ADDR_CODE_LIMIT, CODE_LIMIT_RESET, '1, {what, ": CODE_LIMIT"});
       ahb_read_check(ADDR_CTRL, 32'h0, 32'h3, {what, ": CTRL"});
-      ahb_read_check(ADDR_STATUS, 32'h0, 32'h23, {what, ": STATUS"});
+      ahb_read_check(ADDR_STATUS, 32'h0, 32'h27, {what, ": STATUS"});
+      ahb_read_check(ADDR_IRQ_EN, 32'h0, '1, {what, ": IRQ_EN"});
       ahb_read_check(temperature_address(7), 32'h0, 32'hFF, {what, ": temperature cell 7"});
       for (int lane = 0; lane < lane_total; lane++) begin
         ahb_read_check(lane_address(lane, CFG_CTRL), 32'h0, 32'h1, $sformatf("%s: lane %0d CTRL", what, lane));
@@ -3154,12 +3198,25 @@
       limits = random_ceilings(300, 700);
       set_code_limit({2'b11, limits});
       ahb_read_check(ADDR_CODE_LIMIT, {2'b00, limits}, '1, "CODE_LIMIT before rst_n");
+      set_irq_enable(CLAMPED);
 
       // rst_n in the first frame, with pixels and AHB reads in flight
       plan = plan_frame("cut by rst_n");
       plan.prefix_only = 1;
       plan.lines = 24;
       schedule_frame(plan, first);
+
+      // Lowered words set clamped and irq before the reset
+      frame_limits[first] = model.active_ceilings;
+      if (model.first_clamped_word < 0 || model.first_clamped_word >= 3 * LINE_PIXELS
+          || model.clamped_words != lowered_words(first, 0, records[first].words)) begin
+        fail($sformatf("bench: cut by rst_n: model's first lowered word %0d and %0d lowered words, %0d in the record",
+                       model.first_clamped_word, model.clamped_words, lowered_words(first, 0, records[first].words)));
+      end
+      wait_pixel(first, 0, 4, 0);
+      take_words(first, 0, records[first].next_word);
+      check_status_flags(3'b100, 3'b100, "clamped before rst_n");
+      check_irq(1, "clamped and enabled before rst_n");
       fork
         core_traffic();
       join_none
@@ -3184,6 +3241,7 @@
       end
       mirror_core_reset();
       check_reset_values("after rst_n");
+      check_irq(0, "after rst_n");
       read_states(1, "after rst_n", 4'b1001);
 
       // Recovery
@@ -3193,8 +3251,11 @@
       plan = plan_frame("first frame after rst_n");
       plan.lines = 8;
       schedule_frame(plan, recovery);
+      frame_limits[recovery] = model.active_ceilings;
       check_codes_above(recovery, limits, "first frame after rst_n");
       wait_record_done(recovery);
+      take_words(recovery, 0, records[recovery].words);
+      check_status_flags(3'b000, 3'b100, "first frame after rst_n, at ceilings of 1023");
     endtask
 
     task automatic test_reset_ahb();
@@ -3218,6 +3279,7 @@
       plan = plan_frame("through hresetn");
       plan.lines = 30;
       schedule_frame(plan, first);
+      frame_limits[first] = model.active_ceilings;
       wait_pixel(first, 0, 8, 0);
 
       // A CODE_LIMIT write inside the frame, which keeps its ceilings through the bus reset
@@ -3295,6 +3357,13 @@
       wait_record_done(first);
       bus_reset_behind_long_access();
 
+      // The frame through hresetn set clamped, which the bus reset between frames kept
+      if (lowered_words(first, 0, records[first].words) == 0) begin
+        fail("bench: through hresetn: no lowered word");
+      end
+      take_words(first, 0, records[first].words);
+      check_status_flags(3'b100, 3'b100, "clamped after the bus reset between frames");
+
       // The next frame takes the ceilings that CODE_LIMIT kept through the bus resets
       plan = plan_frame("after the bus resets");
       plan.lines = 2;
@@ -4533,6 +4602,805 @@
       core_reset_ceilings();
     endtask
 
+    // ---------------------------------------------------------------------------------------------
+    // Clamp status
+
+    function automatic string color_name(int color);
+      return (color == 0) ? "red" : (color == 1) ? "green" : "blue";
+    endfunction
+
+    function automatic int emitted_words(int record_index);
+      return (records[record_index].silent_from >= 0) ? records[record_index].silent_from : records[record_index].words;
+    endfunction
+
+    // Words from first up to last that the ceilings lowered in at least one code. Expected words
+    // hold the codes after the frame's ceilings, so a lowered code is one that differs.
+    function automatic int lowered_words(int record_index, int first, int last);
+      frame_record record;
+      int count;
+      record = records[record_index];
+      count = 0;
+      for (int index = first; index < last && index < record.words; index++) begin
+        for (int lane = 0; lane < lane_total; lane++) begin
+          if (record.expected[lane][index] != record.codes[lane][index]) begin
+            count++;
+            break;
+          end
+        end
+      end
+      return count;
+    endfunction
+
+    // Lowered codes of a whole record, and the place of the last one
+    function automatic int lowered_codes(int record_index, output lit_pixel_t place);
+      frame_record record;
+      int count;
+      record = records[record_index];
+      count = 0;
+      place = '{-1, -1, -1};
+      for (int lane = 0; lane < lane_total; lane++) begin
+        foreach (record.codes[lane][index]) begin
+          for (int color = 0; color < color_total; color++) begin
+            if (record.codes[lane][index][10 * color +: 10] > record.expected[lane][index][10 * color +: 10]) begin
+              count++;
+              place = '{lane, index, color};
+            end
+          end
+        end
+      end
+      return count;
+    endfunction
+
+    // Codes of one color equal to its ceiling
+    function automatic int codes_at(int record_index, bit [29:0] limits, int color);
+      frame_record record;
+      int count;
+      record = records[record_index];
+      count = 0;
+      for (int lane = 0; lane < lane_total; lane++) begin
+        foreach (record.codes[lane][index]) begin
+          count += (record.codes[lane][index][10 * color +: 10] == limits[10 * color +: 10]);
+        end
+      end
+      return count;
+    endfunction
+
+    // Highest code of each color, leaving out the lit color of each lit pixel
+    function automatic bit [29:0] background_ceilings(int record_index, lit_pixel_t lit [$]);
+      frame_record record;
+      bit [29:0] limits;
+      bit skip;
+      record = records[record_index];
+      limits = '0;
+      for (int lane = 0; lane < lane_total; lane++) begin
+        foreach (record.codes[lane][index]) begin
+          for (int color = 0; color < color_total; color++) begin
+            skip = 0;
+            foreach (lit[entry]) begin
+              skip |= (lit[entry].lane == lane && lit[entry].index == index && lit[entry].color == color);
+            end
+            if (!skip && record.codes[lane][index][10 * color +: 10] > limits[10 * color +: 10]) begin
+              limits[10 * color +: 10] = record.codes[lane][index][10 * color +: 10];
+            end
+          end
+        end
+      end
+      return limits;
+    endfunction
+
+    // A frame of the sparse pattern with the given lit pixels; a restart follows the last frame at
+    // once, else the lanes must have been stopped
+    task automatic schedule_sparse(string name, int lines, bit restart, int top, lit_pixel_t lit [$],
+                                   output int record_index);
+      frame_plan_t plan;
+      wait_streams_empty(name);
+      plan = plan_frame(name);
+      plan.lines = lines;
+      plan.pattern = PATTERN_SPARSE;
+      if (restart) begin
+        plan.follows_at_once = 1;
+        plan.stall_at_sof = 1;
+        plan.exact_latency = 0;
+        plan.timed_reload = 1;
+        plan.start_after = cycle + 100;
+      end
+      sparse_top = top;
+      lit_pixels = lit;
+      schedule_frame(plan, record_index);
+      lit_pixels.delete();
+      dark_lines = 0;
+    endtask
+
+    // CODE_LIMIT for a frame whose sof pixels have not been taken yet
+    task automatic limits_before(int record_index, bit [29:0] limits, string what);
+      set_code_limit({2'(random_word()), limits});
+      if (records[record_index].started) begin
+        fail($sformatf("bench: %s: the CODE_LIMIT write ended after the sof pixels were taken", what));
+      end
+      limit_record(record_index, limits);
+      frame_limits[record_index] = limits;
+    endtask
+
+    // Words of a record taken into the model's flags under the frame's ceilings, one clk edge each
+    task automatic take_words(int record_index, int first, int last);
+      for (int index = first; index < last && index < records[record_index].words; index++) begin
+        model.take_phy_word({records[record_index].codes[3][index], records[record_index].codes[2][index],
+                             records[record_index].codes[1][index], records[record_index].codes[0][index]},
+                            frame_limits[record_index]);
+        model.status_edge(3'b000, 3'b000);
+      end
+    endtask
+
+    // STATUS writes and IRQ_EN writes, mirrored in the model
+    task automatic write_status(bit [31:0] value);
+      ahb_write(ADDR_STATUS, value);
+      model.write_status(value);
+    endtask
+
+    // STATUS bits 2:0, {clamped, skew_err, align_err}
+    task automatic check_status_flags(bit [2:0] expected, bit [2:0] mask, string what);
+      bit [31:0] data;
+      ahb_read(ADDR_STATUS, data);
+      if ((data[2:0] & mask) != (expected & mask)) begin
+        fail($sformatf("%s: STATUS {clamped, skew_err, align_err} = %03b, expected %03b (mask %03b)", what, data[2:0],
+                       expected, mask));
+      end
+      if ((model.read_sticky_flags() & mask) != (expected & mask)) begin
+        fail($sformatf("%s: model's STATUS {clamped, skew_err, align_err} = %03b, expected %03b (mask %03b)", what,
+                       model.read_sticky_flags(), expected, mask));
+      end
+    endtask
+
+    task automatic check_irq(bit expected, string what);
+      repeat (6) @(posedge hclk);
+      if (irq !== expected) begin
+        fail($sformatf("%s: irq is %b, expected %b", what, irq, expected));
+      end
+      if (model.interrupt_term() != expected) begin
+        fail($sformatf("%s: model's interrupt term is %b, expected %b", what, model.interrupt_term(), expected));
+      end
+    endtask
+
+    task automatic set_irq_enable(bit [31:0] value);
+      ahb_write(ADDR_IRQ_EN, value);
+      model.write_irq_enable(value);
+      ahb_read_check(ADDR_IRQ_EN, value & 32'h7, '1, $sformatf("IRQ_EN written with 0x%08h", value));
+      if (model.read_irq_enable() != (value & 32'h7)) begin
+        fail($sformatf("IRQ_EN written with 0x%08h: model reads 0x%08h", value, model.read_irq_enable()));
+      end
+    endtask
+
+    // Reset values and the new bits of STATUS, IRQ_EN and ID
+    task automatic clamp_registers();
+      ahb_read_check(ADDR_ID, ID_VALUE, '1, "ID");
+      if (ID_VALUE[7:0] < 8'h03) begin
+        fail($sformatf("model: ID 0x%08h gives minor number %0d, below 3, the first with clamped", ID_VALUE,
+                       ID_VALUE[7:0]));
+      end
+      check_status_flags(3'b000, 3'b111, "STATUS after power-on");
+      ahb_read_check(ADDR_IRQ_EN, 32'h0, '1, "IRQ_EN after power-on");
+      if (irq !== 1'b0) begin
+        fail("irq high after power-on");
+      end
+
+      // A write of 1 clears and never sets
+      write_status(32'hFFFF_FFFF);
+      check_status_flags(3'b000, 3'b111, "STATUS after writing ones");
+
+      // Enable bits keep what is written, and only bits 2:0
+      set_irq_enable(32'hFFFF_FFFF);
+      set_irq_enable(32'h4);
+      set_irq_enable(32'hFFFF_FFFB);
+      set_irq_enable(32'h0);
+      ahb_write(ADDR_ID, 32'hFFFF_FFFF);
+      ahb_read_check(ADDR_ID, ID_VALUE, '1, "ID after a write");
+      check_irq(0, "after IRQ_EN writes with every flag clear");
+    endtask
+
+    // Ceilings of 1023 lower nothing, even codes of 1023. Without write, CODE_LIMIT must hold 1023
+    // already, as after a core reset.
+    task automatic clamp_open_ceilings(bit restart, bit write, string name, output int record_index);
+      lit_pixel_t lit [$];
+      int saturated;
+      for (int lane = 0; lane < lane_total; lane++) begin
+        for (int color = 0; color < color_total; color++) begin
+          for (int count = 0; count < 4; count++) begin
+            lit.push_back('{lane, random_range(0, LINE_PIXELS - 1), color});
+          end
+        end
+      end
+      schedule_sparse(name, 1, restart, 4096, lit, record_index);
+      if (write) begin
+        limits_before(record_index, 30'h3FFF_FFFF, name);
+      end else begin
+        ahb_read_check(ADDR_CODE_LIMIT, CODE_LIMIT_RESET, '1, {name, ": CODE_LIMIT"});
+        limit_record(record_index, 30'h3FFF_FFFF);
+        frame_limits[record_index] = 30'h3FFF_FFFF;
+      end
+      saturated = 0;
+      for (int color = 0; color < color_total; color++) begin
+        saturated += codes_at(record_index, 30'h3FFF_FFFF, color);
+      end
+      if (saturated == 0) begin
+        fail($sformatf("bench: %s: no code of 1023", name));
+      end
+      note($sformatf("%s: %0d codes of 1023", name, saturated));
+    endtask
+
+    // The sof word is held to CODE_LIMIT and later words to the frame's active ceilings
+    task automatic clamp_frame_ceilings();
+      lit_pixel_t lit [$];
+      lit_pixel_t place;
+      int index;
+      bit [29:0] limits;
+      bit [29:0] earlier;
+      int lit_code;
+      int above;
+      string name;
+
+      // Ceilings of 1023 after the lanes were enabled
+      clamp_open_ceilings(0, 1, "ceilings of 1023", index);
+      wait_record_done(index);
+      take_words(index, 0, emitted_words(index));
+      check_status_flags(3'b000, 3'b111, "after a frame at ceilings of 1023");
+
+      // From 1023 to the background's highest codes; only the sof word of one lane passes them
+      name = "only the sof word above CODE_LIMIT";
+      lit.delete();
+      lit.push_back('{random_range(0, 3), 0, random_range(0, 2)});
+      schedule_sparse(name, 1, 1, 1200, lit, index);
+      limits = background_ceilings(index, lit);
+      limits_before(index, limits, name);
+      if (lowered_codes(index, place) != 1 || place != lit[0]) begin
+        fail($sformatf("bench: %s: the lit code is not the only one above the ceilings", name));
+      end
+      wait_record_done(index);
+      take_words(index, 0, emitted_words(index));
+      check_status_flags(3'b100, 3'b111, name);
+      write_status(CLAMPED);
+      check_status_flags(3'b000, 3'b111, {name, ", cleared"});
+
+      // From those ceilings to 1023; the sof word passes the active ceilings that it replaces
+      name = "sof word above the active ceilings, not above CODE_LIMIT";
+      earlier = limits;
+      lit.delete();
+      lit.push_back('{random_range(0, 3), 0, random_range(0, 2)});
+      schedule_sparse(name, 1, 1, 1200, lit, index);
+      limits_before(index, 30'h3FFF_FFFF, name);
+      lit_code = int'(records[index].codes[lit[0].lane][0][10 * lit[0].color +: 10]);
+      if (lit_code <= int'(earlier[10 * lit[0].color +: 10])) begin
+        fail($sformatf("bench: %s: lit code %0d is not above the active ceiling %0d", name, lit_code,
+                       earlier[10 * lit[0].color +: 10]));
+      end
+      wait_record_done(index);
+      take_words(index, 0, emitted_words(index));
+      check_status_flags(3'b000, 3'b111, name);
+
+      // Raised in mid-frame; a later word still passes the frame's ceilings
+      name = "CODE_LIMIT raised in mid-frame";
+      lit.delete();
+      lit.push_back('{random_range(0, 3), random_range(600, LINE_PIXELS - 1), random_range(0, 2)});
+      schedule_sparse(name, 1, 1, 1200, lit, index);
+      limits = background_ceilings(index, lit);
+      limits_before(index, limits, name);
+      if (lowered_codes(index, place) != 1 || place != lit[0]) begin
+        fail($sformatf("bench: %s: the lit code is not the only one above the ceilings", name));
+      end
+      wait_pixel(index, 0, 0, 200);
+      set_code_limit(32'h3FFF_FFFF);
+      if (records[index].accept[lit[0].lane][lit[0].index] >= 0) begin
+        fail($sformatf("bench: %s: the write ended after the lit pixel was taken", name));
+      end
+      wait_record_done(index);
+      take_words(index, 0, emitted_words(index));
+      check_status_flags(3'b100, 3'b111, name);
+      write_status(CLAMPED);
+
+      // Lowered to 0 in mid-frame; the later words pass 0 but not the frame's 1023
+      name = "CODE_LIMIT lowered to 0 in mid-frame";
+      clamp_open_ceilings(1, 1, name, index);
+      wait_pixel(index, 0, 0, 200);
+      set_code_limit(32'h0);
+      above = 0;
+      for (int lane = 0; lane < lane_total; lane++) begin
+        for (int word = 400; word < LINE_PIXELS; word++) begin
+          above += (records[index].codes[lane][word] != 30'h0);
+        end
+        if (records[index].accept[lane][400] >= 0) begin
+          fail($sformatf("bench: %s: the write ended after word 400 of lane %0d was taken", name, lane));
+        end
+      end
+      if (above == 0) begin
+        fail($sformatf("bench: %s: no later word above 0", name));
+      end
+      wait_record_done(index);
+      take_words(index, 0, emitted_words(index));
+      check_status_flags(3'b000, 3'b111, name);
+      set_code_limit(32'h3FFF_FFFF);
+    endtask
+
+    // Each lane and color in turn with one code above its ceiling, the other codes at or below
+    // theirs, and every ceiling met by some code. Writes that must keep the flag come before the
+    // one that clears it.
+    task automatic clamp_each_code();
+      lit_pixel_t lit [$];
+      lit_pixel_t place;
+      int index;
+      int turn;
+      bit [29:0] limits;
+      bit [31:0] keeping [4];
+      bit [31:0] clearing [4];
+      string name;
+      keeping = '{32'h0000_0000, 32'h0000_0003, 32'hFFFF_FFFB, 32'h0000_0008};
+      clearing = '{32'h0000_0004, 32'hFFFF_FFFF, 32'h0000_0007, 32'h0000_0005};
+      set_irq_enable(32'h3);
+      irq_held_low = 1;
+      turn = 0;
+      for (int lane = 0; lane < lane_total; lane++) begin
+        for (int color = 0; color < color_total; color++) begin
+          name = $sformatf("lane %0d %s above its ceiling", lane, color_name(color));
+          lit.delete();
+          lit.push_back('{lane, random_range(0, LINE_PIXELS - 1), color});
+          schedule_sparse(name, 1, 1, 1200, lit, index);
+          limits = background_ceilings(index, lit);
+          limits_before(index, limits, name);
+          if (lowered_codes(index, place) != 1 || place != lit[0]) begin
+            fail($sformatf("bench: %s: the lit code is not the only one above the ceilings", name));
+          end
+          for (int each = 0; each < color_total; each++) begin
+            if (codes_at(index, limits, each) == 0) begin
+              fail($sformatf("bench: %s: no %s code at its ceiling", name, color_name(each)));
+            end
+          end
+          note($sformatf("%s: ceilings %s, code %0d at word %0d", name, ceilings_text(limits),
+                         records[index].codes[lane][lit[0].index][10 * color +: 10], lit[0].index));
+          wait_record_done(index);
+          take_words(index, 0, emitted_words(index));
+          check_status_flags(3'b100, 3'b111, name);
+          write_status(keeping[turn % 4]);
+          check_status_flags(3'b100, 3'b111, $sformatf("%s, after 0x%08h written to STATUS", name, keeping[turn % 4]));
+          write_status(clearing[turn % 4]);
+          check_status_flags(3'b000, 3'b111, $sformatf("%s, after 0x%08h written to STATUS", name, clearing[turn % 4]));
+          turn++;
+        end
+      end
+      irq_held_low = 0;
+    endtask
+
+    // Ceilings equal to each color's highest code, lit pixels included
+    task automatic clamp_equal_ceilings();
+      lit_pixel_t lit [$];
+      lit_pixel_t none [$];
+      lit_pixel_t place;
+      int index;
+      bit [29:0] limits;
+      for (int lane = 0; lane < lane_total; lane++) begin
+        lit.push_back('{lane, random_range(0, LINE_PIXELS - 1), random_range(0, 2)});
+      end
+      schedule_sparse("ceilings equal to the highest codes", 1, 1, 1200, lit, index);
+      limits = background_ceilings(index, none);
+      limits_before(index, limits, "ceilings equal to the highest codes");
+      if (lowered_codes(index, place) != 0) begin
+        fail("bench: ceilings equal to the highest codes lower a code");
+      end
+      note($sformatf("ceilings equal to the highest codes: %s", ceilings_text(limits)));
+      wait_record_done(index);
+      take_words(index, 0, emitted_words(index));
+      check_status_flags(3'b000, 3'b111, "ceilings equal to the highest codes");
+    endtask
+
+    // Writes to other registers, and to addresses whose low bits are those of STATUS
+    task automatic clamp_other_writes();
+      lit_pixel_t lit [$];
+      int index;
+      lit.push_back('{random_range(0, 3), random_range(0, LINE_PIXELS - 1), random_range(0, 2)});
+      schedule_sparse("set before writes elsewhere", 1, 1, 1200, lit, index);
+      limits_before(index, background_ceilings(index, lit), "set before writes elsewhere");
+      wait_record_done(index);
+      take_words(index, 0, emitted_words(index));
+      check_status_flags(3'b100, 3'b111, "before writes elsewhere");
+      ahb_write(ADDR_ID, CLAMPED);
+      ahb_write(ADDR_CTRL, CLAMPED);
+      ahb_write(ADDR_IRQ_EN, CLAMPED);
+      ahb_write(ADDR_IRQ_EN, 32'h3);
+      model.write_irq_enable(32'h3);
+      ahb_write(temperature_address(2), {24'h0, 8'h04});
+      model.temperature[2] = 8'h04;
+      ahb_write(lane_address(0, 'h006), 32'hFFFF_FFFF);
+      ahb_write(broadcast_address('h006), 32'hFFFF_FFFF);
+      set_code_limit(32'hFFFF_FFFF);
+      check_status_flags(3'b100, 3'b111, "after writes of 1 to bit 2 elsewhere");
+      write_status(CLAMPED);
+      check_status_flags(3'b000, 3'b111, "cleared after writes elsewhere");
+    endtask
+
+    // Access that executes at the given clk edge. Its launch edge E lies 4.5 clk periods before it,
+    // so that the access reaches the register block at the fifth clk edge after E, half a period
+    // away from the clk edges.
+    task automatic placed_access(longint execute_edge, inout ahb_request_t request, input string what);
+      realtime period;
+      realtime launch;
+      realtime rise;
+      period = edge_time[(cycle - 1) % 256] - edge_time[(cycle - 2) % 256];
+      launch = clk_edge_time(execute_edge) - 4.5 * period;
+      rise = launch - 2.0 * HCLK_PERIOD_NS;
+      @(posedge hclk);
+      if ($realtime + HCLK_PERIOD_NS >= rise) begin
+        fail($sformatf("bench: %s: too late to place the access, %0.1f ns before its address phase", what,
+                       rise - $realtime));
+      end
+      while ($realtime + 2.0 * HCLK_PERIOD_NS < rise) begin
+        @(posedge hclk);
+      end
+      hclk_next_rise = rise;
+      #0.1;
+      ahb_single(request);
+      if (request.accepted_time < launch - HCLK_PERIOD_NS - 0.01
+          || request.accepted_time > launch - HCLK_PERIOD_NS + 0.01) begin
+        fail($sformatf("bench: %s: data phase began %0.3f ns before E, not %0.1f ns", what,
+                       launch - request.accepted_time, HCLK_PERIOD_NS));
+      end
+      if (request.aborted || request.error) begin
+        fail($sformatf("%s: %s ended %s", what, request.write ? "write" : "read", response_text(request)));
+      end
+    endtask
+
+    // irq against the edge at which a lowered word sets clamped: still low two hclk periods after it,
+    // high four periods after it. The clk register, the two synchronizer flops and the irq register
+    // take between 2.7 and 3.7 hclk periods.
+    task automatic check_irq_rise(longint set_edge, string what);
+      realtime set_time;
+      set_time = clk_edge_time(set_edge);
+      if (set_time + 2.0 * HCLK_PERIOD_NS < $realtime) begin
+        fail($sformatf("bench: %s: irq timed too late", what));
+        return;
+      end
+      #(set_time + 2.0 * HCLK_PERIOD_NS - $realtime);
+      if (irq !== 1'b0) begin
+        fail($sformatf("%s: irq high two hclk periods after the edge that set clamped", what));
+      end
+      #(2.0 * HCLK_PERIOD_NS);
+      if (irq !== 1'b1) begin
+        fail($sformatf("%s: irq low four hclk periods after the edge that set clamped", what));
+      end
+    endtask
+
+    // One-line frame from stopped lanes whose only lowered codes are in its sof word and its last
+    // word. Each of the two sets clamped one edge after the PHY register takes it. A read of STATUS
+    // executes read_shift edges after the sof word's setting edge, and a write of 1 to clamped
+    // clear_shift edges after the last word's. The last word's edges are known 80 edges ahead, from
+    // the lanes' pixel 900.
+    task automatic placed_frame(string name, int read_shift, int clear_shift, bit expected);
+      lit_pixel_t lit [$];
+      lit_pixel_t place;
+      int index;
+      longint last_sof;
+      longint sof_edge;
+      longint sof_set_edge;
+      longint last_edge;
+      longint last_set_edge;
+      longint last_accept;
+      ahb_request_t request;
+      bit irq_dropped;
+      bit [119:0] last_word;
+      fresh_lanes();
+      lit.push_back('{random_range(0, 3), 0, random_range(0, 2)});
+      lit.push_back('{random_range(0, 3), LINE_PIXELS - 1, random_range(0, 2)});
+      schedule_sparse(name, 1, 0, 0, lit, index);
+      limits_before(index, 30'h0, name);
+      if (lowered_codes(index, place) != 2 || lowered_words(index, 1, LINE_PIXELS - 1) != 0) begin
+        fail($sformatf("bench: %s: codes above 0 outside the sof word and the last word", name));
+      end
+
+      // Read at the sof word's setting edge or after it, with irq timed from that edge
+      last_sof = 0;
+      for (int lane = 0; lane < lane_total; lane++) begin
+        wait_pixel(index, lane, 0, 0);
+        if (records[index].accept[lane][0] > last_sof) begin
+          last_sof = records[index].accept[lane][0];
+        end
+      end
+      sof_edge = last_sof + fixed_latency - 1;
+      sof_set_edge = sof_edge + 1;
+      request = ahb_request(ADDR_STATUS, 0, 0);
+      fork
+        placed_access(sof_set_edge + read_shift, request, {name, ": STATUS read"});
+        check_irq_rise(sof_set_edge, name);
+      join
+      if (request.rdata[2] != (read_shift > 0)) begin
+        fail($sformatf("%s: STATUS read executed %0d edges after the edge at which the lowered sof word sets clamped reads clamped %0d, expected %0d",
+                       name, read_shift, request.rdata[2], read_shift > 0));
+      end
+      take_words(index, 0, 1);
+
+      // Write of 1 around the last word's setting edge, irq watched from E on
+      last_accept = 0;
+      for (int lane = 0; lane < lane_total; lane++) begin
+        wait_pixel(index, lane, 0, 900);
+        if (records[index].accept[lane][900] > last_accept) begin
+          last_accept = records[index].accept[lane][900];
+        end
+      end
+      last_edge = last_accept + (LINE_PIXELS - 1 - 900) + fixed_latency - 1;
+      last_set_edge = last_edge + 1;
+      request = ahb_request(ADDR_STATUS, 1, CLAMPED);
+      irq_dropped = 0;
+      fork
+        placed_access(last_set_edge + clear_shift, request, {name, ": write of 1"});
+        begin
+          while (cycle <= last_set_edge + clear_shift + 1) begin
+            @(negedge hclk);
+            irq_dropped |= (irq !== 1'b1);
+          end
+          repeat (5) begin
+            @(negedge hclk);
+            irq_dropped |= (irq !== 1'b1);
+          end
+        end
+      join
+      wait_record_done(index);
+
+      // Mirror the last word's load, its setting edge and the write in the model. A write one edge
+      // early lands on the load edge, ahead of the word's event, and one on time shares the edge
+      // that applies it.
+      take_words(index, 1, LINE_PIXELS - 1);
+      if (clear_shift < 0) begin
+        model.write_status(CLAMPED);
+      end
+      last_word = {records[index].codes[3][LINE_PIXELS - 1], records[index].codes[2][LINE_PIXELS - 1],
+                   records[index].codes[1][LINE_PIXELS - 1], records[index].codes[0][LINE_PIXELS - 1]};
+      model.take_phy_word(last_word, frame_limits[index]);
+      model.status_edge(3'b000, (clear_shift == 0) ? CLAMPED_FLAG : 3'b000);
+      if (clear_shift > 0) begin
+        model.write_status(CLAMPED);
+      end
+      if (records[index].first_capture - 1 != sof_edge || records[index].last_capture - 1 != last_edge) begin
+        fail($sformatf("bench: %s: words taken at edges %0d and %0d, predicted %0d and %0d", name,
+                       records[index].first_capture - 1, records[index].last_capture - 1, sof_edge, last_edge));
+      end
+      check_status_flags({expected, 2'b00}, 3'b111,
+                         $sformatf("%s, after the write of 1 executed %0d edges after the last word's setting edge", name,
+                                   clear_shift));
+      if (clear_shift == 0 && irq_dropped) begin
+        fail($sformatf("%s: irq fell around a write of 1 in the cycle that set clamped again", name));
+      end
+      if (!expected) begin
+        check_irq(0, {name, ", cleared"});
+      end
+      write_status(CLAMPED);
+    endtask
+
+    // A write of 1 in the cycle that sets the flag, one cycle before and one after, and reads at
+    // the setting edge and after it
+    task automatic clamp_same_cycle();
+      set_irq_enable(32'h4);
+      placed_frame("read at the set, clear one edge before the last set", 0, -1, 1);
+      placed_frame("read after the set, clear at the last set", 1, 0, 1);
+      placed_frame("read after the set, clear one edge after the last set", 1, 1, 0);
+      set_irq_enable(32'h0);
+    endtask
+
+    // Words that the PHY register loads in drop mode after a skew error, none of them sent, all
+    // lowered; irq from each enable. Lane 0 falls behind by one cycle more than the limit from
+    // line 1, so the other heads age while it is missing. Drop mode then pops every head each
+    // cycle, and all four are present, so the register loads a word in every cycle.
+    task automatic clamp_not_emitted();
+      frame_plan_t plan;
+      lit_pixel_t lit [$];
+      lit_pixel_t place;
+      int broken;
+      int index;
+      bit [1:0] errors_seen;
+      bit [31:0] data;
+      fresh_lanes();
+      plan = plan_frame("lowered words only in drop mode");
+      plan.lines = 3;
+      plan.pattern = PATTERN_SPARSE;
+      plan.exact_latency = 0;
+      plan.silent_from = LINE_PIXELS;
+      plan.slip = '{LATENCY_LIMIT - fixed_latency + 1, 0, 0, 0};
+      plan.slip_line = 1;
+      wait_streams_empty(plan.name);
+      sparse_top = 4096;
+      dark_lines = 1;
+      lit_pixels.delete();
+      schedule_frame(plan, broken);
+      dark_lines = 0;
+      limits_before(broken, 30'h0, plan.name);
+      if (lowered_words(broken, 0, LINE_PIXELS) != 0
+          || lowered_words(broken, LINE_PIXELS, 3 * LINE_PIXELS) < LINE_PIXELS) begin
+        fail("bench: lowered words only in drop mode: the first line is lowered or the others are not");
+      end
+      wait_pixel(broken, 0, 2, 900);
+      wait_record_done(broken);
+      take_words(broken, 0, emitted_words(broken));
+      repeat (100) @(posedge clk);
+      ahb_read(ADDR_STATUS, data);
+      errors_seen = data[1:0];
+      model.status_edge({1'b0, errors_seen}, 3'b000);
+      if (data[2] != 1'b0 || data[1:0] == 2'b00) begin
+        fail($sformatf("lowered words only in drop mode: STATUS {clamped, skew_err, align_err} = %03b, expected 0 and an error",
+                       data[2:0]));
+      end
+      note($sformatf("lowered words only in drop mode: STATUS {skew_err, align_err} = %02b", errors_seen));
+
+      // Bit 2's enable does not pass the errors
+      set_irq_enable(32'h4);
+      check_irq(0, "errors set, only clamped enabled");
+      set_irq_enable({30'h0, errors_seen});
+      check_irq(1, "errors set and enabled");
+
+      // The sof word that ends drop mode is lowered
+      lit.push_back('{random_range(0, 3), 0, random_range(0, 2)});
+      schedule_sparse("lowered sof word after drop mode", 1, 1, 0, lit, index);
+      limits_before(index, 30'h0, "lowered sof word after drop mode");
+      if (lowered_codes(index, place) != 1) begin
+        fail("bench: lowered sof word after drop mode: not one lowered code");
+      end
+      wait_record_done(index);
+      take_words(index, 0, emitted_words(index));
+      check_status_flags({1'b1, errors_seen}, 3'b111, "lowered sof word after drop mode");
+      set_irq_enable(32'h4);
+      check_irq(1, "clamped and errors set, clamped enabled");
+
+      // Clearing one bit leaves the others
+      write_status(CLAMPED);
+      check_status_flags({1'b0, errors_seen}, 3'b111, "clamped cleared, errors kept");
+      check_irq(0, "errors set, clamped cleared and enabled");
+      set_irq_enable(32'h3);
+      check_irq(1, "errors set and enabled, clamped cleared");
+
+      // Clamped alone, with every enable pattern
+      lit.delete();
+      lit.push_back('{random_range(0, 3), random_range(0, LINE_PIXELS - 1), random_range(0, 2)});
+      schedule_sparse("clamped again", 1, 1, 0, lit, index);
+      limits_before(index, 30'h0, "clamped again");
+      wait_record_done(index);
+      take_words(index, 0, emitted_words(index));
+      write_status(32'h3);
+      check_status_flags(3'b100, 3'b111, "errors cleared, clamped kept");
+      check_irq(0, "clamped set, errors enabled");
+      for (int enable = 0; enable < 8; enable++) begin
+        set_irq_enable(enable);
+        check_irq(enable[2], $sformatf("clamped set, IRQ_EN 0x%0h", enable));
+      end
+      write_status(CLAMPED);
+      check_irq(0, "clamped cleared, every enable set");
+      set_irq_enable(32'h0);
+    endtask
+
+    // Bus resets alone: clamped set while hresetn is low, kept through a reset, and cleared by the
+    // first access after one
+    task automatic clamp_bus_reset();
+      lit_pixel_t lit [$];
+      int index;
+      int lit_index;
+      int taken;
+      ahb_request_t request;
+      set_irq_enable(32'h7);
+      lit_index = random_range(100, 700);
+      lit.push_back('{random_range(0, 3), lit_index, random_range(0, 2)});
+      schedule_sparse("set while hresetn is low", 1, 1, 1200, lit, index);
+      limits_before(index, background_ceilings(index, lit), "set while hresetn is low");
+      for (int lane = 0; lane < lane_total; lane++) begin
+        wait_pixel(index, lane, 0, lit_index);
+      end
+      if (records[index].next_word > lit_index) begin
+        fail("bench: set while hresetn is low: the lit word was sent before the reset");
+      end
+      hresetn_request = 1'b0;
+      @(negedge hclk);
+      repeat (40) @(posedge hclk);
+      if (records[index].next_word <= lit_index + 2) begin
+        fail("bench: set while hresetn is low: the lit word was not sent during the reset");
+      end
+      taken = records[index].next_word;
+      take_words(index, 0, taken);
+      request = ahb_request(ADDR_STATUS, 0, 0);
+      release_bus_with(request, "STATUS read in the first cycle after hresetn");
+      if (request.rdata[2:0] != 3'b100 || model.read_sticky_flags() != 3'b100) begin
+        fail($sformatf("STATUS {clamped, skew_err, align_err} = %03b in the first cycle after hresetn (model %03b), set while it was low",
+                       request.rdata[2:0], model.read_sticky_flags()));
+      end
+      ahb_read_check(ADDR_IRQ_EN, 32'h7, '1, "IRQ_EN after hresetn");
+      check_irq(1, "after hresetn, clamped set and enabled");
+      wait_record_done(index);
+      take_words(index, taken, emitted_words(index));
+
+      // No frame: the flag and its enable are kept
+      hresetn_request = 1'b0;
+      @(negedge hclk);
+      repeat (random_range(4, 9)) @(posedge hclk);
+      request = ahb_request(ADDR_IRQ_EN, 0, 0);
+      release_bus_with(request, "IRQ_EN read in the first cycle after hresetn");
+      if (request.rdata != 32'h7 || model.read_irq_enable() != 32'h7) begin
+        fail($sformatf("IRQ_EN reads 0x%08h in the first cycle after hresetn (model 0x%08h), expected 0x7", request.rdata,
+                       model.read_irq_enable()));
+      end
+      check_status_flags(3'b100, 3'b111, "clamped kept through hresetn");
+      check_irq(1, "clamped kept through hresetn");
+
+      // A write of 1 as the first access
+      hresetn_request = 1'b0;
+      @(negedge hclk);
+      repeat (random_range(4, 9)) @(posedge hclk);
+      request = ahb_request(ADDR_STATUS, 1, CLAMPED);
+      release_bus_with(request, "write of 1 in the first cycle after hresetn");
+      model.write_status(CLAMPED);
+      check_status_flags(3'b000, 3'b111, "cleared by the first access after hresetn");
+      check_irq(0, "cleared by the first access after hresetn");
+      set_irq_enable(32'h0);
+    endtask
+
+    // rst_n inside a frame whose words are lowered, the first access after it a STATUS read
+    task automatic clamp_core_reset();
+      lit_pixel_t lit [$];
+      lit_pixel_t none [$];
+      int index;
+      bit [29:0] limits;
+      ahb_request_t request;
+      set_irq_enable(32'h7);
+      limits = random_ceilings(100, 400);
+      schedule_sparse("cut by rst_n", 4, 1, 4096, none, index);
+      records[index].prefix_only = 1;
+      limits_before(index, limits, "cut by rst_n");
+      if (lowered_words(index, 0, LINE_PIXELS) == 0) begin
+        fail("bench: cut by rst_n: no lowered word in the first line");
+      end
+      wait_pixel(index, 0, 1, 500);
+      take_words(index, 0, records[index].next_word);
+      check_status_flags(3'b100, 3'b111, "before rst_n");
+      check_irq(1, "before rst_n");
+      wait_pixel(index, 0, 2, random_range(0, LINE_PIXELS - 1));
+      note("rst_n falls in line 2 with lowered words flowing");
+      core_reset_assert();
+      repeat (16) @(posedge clk);
+      flush_sources();
+      core_reset_release_apart();
+      request = ahb_request(ADDR_STATUS, 0, 0);
+      access_after_core_release(request, "STATUS read in the first access after rst_n");
+      if ((request.rdata & 32'h27) != 32'h0) begin
+        fail($sformatf("STATUS reads 0x%08h in the first access after rst_n, expected 0 in bits 5 and 2:0", request.rdata));
+      end
+      mirror_core_reset();
+      lanes_stopped();
+      ahb_read_check(ADDR_IRQ_EN, 32'h0, '1, "IRQ_EN after rst_n");
+      check_irq(0, "after rst_n");
+
+      // Ceilings of 1023 after the reset, then a set that irq does not show, its enable being cleared
+      setup_after_core_reset(0, 0);
+      enable_lanes();
+      lanes_running();
+      clamp_open_ceilings(0, 0, "first frame after rst_n", index);
+      wait_record_done(index);
+      take_words(index, 0, emitted_words(index));
+      check_status_flags(3'b000, 3'b111, "first frame after rst_n");
+      irq_held_low = 1;
+      lit.push_back('{random_range(0, 3), random_range(0, LINE_PIXELS - 1), random_range(0, 2)});
+      schedule_sparse("set after rst_n", 1, 1, 1200, lit, index);
+      limits_before(index, background_ceilings(index, lit), "set after rst_n");
+      wait_record_done(index);
+      take_words(index, 0, emitted_words(index));
+      check_status_flags(3'b100, 3'b111, "set after rst_n");
+      check_irq(0, "set after rst_n, enable cleared by the reset");
+      irq_held_low = 0;
+    endtask
+
+    task automatic test_clamp_status();
+      watchdog_cycles = 500000;
+      clamp_registers();
+      setup_system(0, 0, 0);
+      lanes_running();
+      clamp_frame_ceilings();
+      clamp_each_code();
+      clamp_equal_ceilings();
+      clamp_other_writes();
+      clamp_same_cycle();
+      clamp_not_emitted();
+      clamp_bus_reset();
+      clamp_core_reset();
+    endtask
+
 
   endclass
 
@@ -4574,6 +5442,7 @@
       "save_restore": steps.test_save_restore();
       "edge_ring": steps.test_edge_ring();
       "code_limit": steps.test_code_limit();
+      "clamp_status": steps.test_clamp_status();
       "long_workload": steps.long_workload();
       "long_reset_core": steps.long_reset_core();
       "long_reset_ahb": steps.long_reset_ahb();

diff --git a/tb/oac_model_pkg.sv b/tb/oac_model_pkg.sv
index 92405d0..e8f0e63 100644
--- a/tb/oac_model_pkg.sv
+++ b/tb/oac_model_pkg.sv
@@ -19,10 +19,15 @@ package oac_model_pkg;
   localparam bit [31:0] LFSR_TAPS = 32'h80200003;
 
   // Top registers
-  localparam bit [31:0] BLOCK_ID = 32'h0AC0_0102;
+  localparam bit [31:0] BLOCK_ID = 32'h0AC0_0103;
   localparam bit [31:0] CODE_LIMIT_RESET = 32'h3FFF_FFFF;
   localparam bit [31:0] CODE_LIMIT_MASK = 32'h3FFF_FFFF;
 
+  // Sticky flags of STATUS
+  localparam bit [2:0] ALIGN_ERR_FLAG = 3'b001;
+  localparam bit [2:0] SKEW_ERR_FLAG = 3'b010;
+  localparam bit [2:0] CLAMPED_FLAG = 3'b100;
+
   typedef struct packed {
     bit [7:0] weight;
     bit [9:0] eta_a;
@@ -310,6 +315,25 @@ package oac_model_pkg;
     return limited;
   endfunction
 
+  // A code above its ceiling is lowered, and one equal to it is not
+  function automatic bit codes_lowered(bit [29:0] codes, bit [29:0] ceilings);
+    for (int color = 0; color < COLORS; color++) begin
+      if (codes[10 * color +: 10] > ceilings[10 * color +: 10]) begin
+        return 1;
+      end
+    end
+    return 0;
+  endfunction
+
+  function automatic bit phy_word_lowered(bit [119:0] word, bit [29:0] ceilings);
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (codes_lowered(word[30 * lane +: 30], ceilings)) begin
+        return 1;
+      end
+    end
+    return 0;
+  endfunction
+
   function automatic int temperature_cell(int lane, int zone_row, int zone_column);
     return 12 * (zone_row / 4) + (15 * lane + zone_column) / 5;
   endfunction
@@ -334,6 +358,11 @@ package oac_model_pkg;
     bit [29:0] expected [LANES][];
     bit [31:0] code_limit;
     bit [29:0] active_ceilings;
+    bit [2:0] sticky_flags;
+    bit [2:0] irq_enable;
+    bit clamp_event;
+    int clamped_words;
+    int first_clamped_word;
     int zone_sum [LANES][ZONE_COLUMNS][COLORS];
     int last_bin [LANES][MAX_ZONE_ROWS][ZONE_COLUMNS][COLORS];
     int lookup_count;
@@ -344,6 +373,9 @@ package oac_model_pkg;
       lookup_count = 0;
       unknown_lookups = 0;
       core_reset_ceilings();
+      core_reset_status();
+      clamped_words = 0;
+      first_clamped_word = -1;
       for (int lane = 0; lane < LANES; lane++) begin
         lfsr[lane] = lfsr_reset_value(lane);
         zone_rows[lane] = MAX_ZONE_ROWS;
@@ -399,6 +431,48 @@ package oac_model_pkg;
       active_ceilings = code_limit[29:0];
     endfunction
 
+    // Sticky flags and their enables, on the core reset. A bus reset leaves them as they are.
+    function void core_reset_status();
+      sticky_flags = 3'b000;
+      irq_enable = 3'b000;
+      clamp_event = 0;
+    endfunction
+
+    // One clk edge of STATUS[2:0]. A flag set by its event stays set through a write of 1 at the same edge.
+    // The edge also takes the clamped event of a word loaded at the edge before.
+    function void status_edge(bit [2:0] events, bit [2:0] cleared);
+      sticky_flags = (sticky_flags & ~cleared) | events | (clamp_event ? CLAMPED_FLAG : 3'b000);
+      clamp_event = 0;
+    endfunction
+
+    function void write_status(bit [31:0] value);
+      status_edge(3'b000, value[2:0]);
+    endfunction
+
+    function bit [2:0] read_sticky_flags();
+      return sticky_flags;
+    endfunction
+
+    function void write_irq_enable(bit [31:0] value);
+      irq_enable = value[2:0];
+    endfunction
+
+    function bit [31:0] read_irq_enable();
+      return {29'd0, irq_enable};
+    endfunction
+
+    // Interrupt term on clk, which irq follows 3 to 4 hclk cycles later
+    function bit interrupt_term();
+      return |(sticky_flags & irq_enable);
+    endfunction
+
+    // Word that the PHY register takes and emits, under code_limit for the sof word and
+    // active_ceilings for the others. The word sets clamped at the next status_edge(), one edge after
+    // the load, so call this after status_edge() of the edge that loads it.
+    function void take_phy_word(bit [119:0] codes, bit [29:0] ceilings);
+      clamp_event = phy_word_lowered(codes, ceilings);
+    endfunction
+
     // Parameter commit, at the commit point or when enable rises
     function void apply_params(int lane, color_params_t params [COLORS], int rows);
       for (int color = 0; color < COLORS; color++) begin
@@ -581,6 +655,8 @@ package oac_model_pkg;
     endfunction
 
     // One frame of all lanes from target[]; fills lane_codes[] and expected[] and applies the update passes.
+    // clamped_words counts the frame's words that a ceiling lowers, and first_clamped_word (-1 for none)
+    // is the first of them. clamped sets one edge after the edge at which the PHY register takes it.
     // The frame's sof word takes the ceilings from code_limit, so write_code_limit() before this call
     // reaches the frame and one after it waits for the next.
     // lines below the frame height model an early sof after that many lines; update_rows has
@@ -591,6 +667,7 @@ package oac_model_pkg;
       int height;
       int rows;
       int commit_line;
+      bit [119:0] word;
       compute_rows();
       take_ceilings();
 
@@ -633,6 +710,19 @@ package oac_model_pkg;
           end
         end
       end
+
+      // Words that set clamped
+      clamped_words = 0;
+      first_clamped_word = -1;
+      for (int index = 0; index < lines * LINE_PIXELS; index++) begin
+        word = {lane_codes[3][index], lane_codes[2][index], lane_codes[1][index], lane_codes[0][index]};
+        if (phy_word_lowered(word, active_ceilings)) begin
+          clamped_words++;
+          if (first_clamped_word < 0) begin
+            first_clamped_word = index;
+          end
+        end
+      end
     endfunction
   endclass
 

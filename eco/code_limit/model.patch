diff --git a/tb/oac_model_pkg.sv b/tb/oac_model_pkg.sv
index b6f0e09..92405d0 100644
--- a/tb/oac_model_pkg.sv
+++ b/tb/oac_model_pkg.sv
@@ -18,6 +18,11 @@ package oac_model_pkg;
   localparam bit [31:0] LFSR_RESET = 32'h1D872B41;
   localparam bit [31:0] LFSR_TAPS = 32'h80200003;
 
+  // Top registers
+  localparam bit [31:0] BLOCK_ID = 32'h0AC0_0102;
+  localparam bit [31:0] CODE_LIMIT_RESET = 32'h3FFF_FFFF;
+  localparam bit [31:0] CODE_LIMIT_MASK = 32'h3FFF_FFFF;
+
   typedef struct packed {
     bit [7:0] weight;
     bit [9:0] eta_a;
@@ -284,6 +289,27 @@ package oac_model_pkg;
     return ready;
   endfunction
 
+  // Each 10-bit code of one lane's word held to the ceiling of its color
+  function automatic bit [29:0] limit_codes(bit [29:0] codes, bit [29:0] ceilings);
+    bit [29:0] limited;
+    for (int color = 0; color < COLORS; color++) begin
+      if (codes[10 * color +: 10] > ceilings[10 * color +: 10]) begin
+        limited[10 * color +: 10] = ceilings[10 * color +: 10];
+      end else begin
+        limited[10 * color +: 10] = codes[10 * color +: 10];
+      end
+    end
+    return limited;
+  endfunction
+
+  function automatic bit [119:0] limit_phy_word(bit [119:0] word, bit [29:0] ceilings);
+    bit [119:0] limited;
+    for (int lane = 0; lane < LANES; lane++) begin
+      limited[30 * lane +: 30] = limit_codes(word[30 * lane +: 30], ceilings);
+    end
+    return limited;
+  endfunction
+
   function automatic int temperature_cell(int lane, int zone_row, int zone_column);
     return 12 * (zone_row / 4) + (15 * lane + zone_column) / 5;
   endfunction
@@ -304,7 +330,10 @@ package oac_model_pkg;
     bit [7:0] temperature [TEMPERATURE_CELLS];
     bit [59:0] row_word [LANES][MAX_ZONE_ROWS][ZONE_COLUMNS];
     bit [35:0] target [LANES][];
+    bit [29:0] lane_codes [LANES][];
     bit [29:0] expected [LANES][];
+    bit [31:0] code_limit;
+    bit [29:0] active_ceilings;
     int zone_sum [LANES][ZONE_COLUMNS][COLORS];
     int last_bin [LANES][MAX_ZONE_ROWS][ZONE_COLUMNS][COLORS];
     int lookup_count;
@@ -314,6 +343,7 @@ package oac_model_pkg;
       iterations = newton_iterations;
       lookup_count = 0;
       unknown_lookups = 0;
+      core_reset_ceilings();
       for (int lane = 0; lane < LANES; lane++) begin
         lfsr[lane] = lfsr_reset_value(lane);
         zone_rows[lane] = MAX_ZONE_ROWS;
@@ -350,6 +380,25 @@ package oac_model_pkg;
       rate_known[color][entry] = 1;
     endfunction
 
+    // Code ceilings. A bus reset leaves both copies as they are.
+    function void core_reset_ceilings();
+      code_limit = CODE_LIMIT_RESET;
+      active_ceilings = CODE_LIMIT_RESET[29:0];
+    endfunction
+
+    function void write_code_limit(bit [31:0] value);
+      code_limit = value & CODE_LIMIT_MASK;
+    endfunction
+
+    function bit [31:0] read_code_limit();
+      return code_limit;
+    endfunction
+
+    // Load the active ceilings with the sof word that the PHY register takes
+    function void take_ceilings();
+      active_ceilings = code_limit[29:0];
+    endfunction
+
     // Parameter commit, at the commit point or when enable rises
     function void apply_params(int lane, color_params_t params [COLORS], int rows);
       for (int color = 0; color < COLORS; color++) begin
@@ -492,7 +541,10 @@ package oac_model_pkg;
           codes[10 * color +: 10] = 10'(code);
           zone_sum[lane][column >> 6][color] += code >> 1;
         end
-        expected[lane][index] = codes;
+
+        // The lanes count their own codes, and the PHY gets them after the ceilings
+        lane_codes[lane][index] = codes;
+        expected[lane][index] = limit_codes(codes, active_ceilings);
       end
     endfunction
 
@@ -528,7 +580,9 @@ package oac_model_pkg;
       end
     endfunction
 
-    // One frame of all lanes from target[]; fills expected[] and applies the update passes.
+    // One frame of all lanes from target[]; fills lane_codes[] and expected[] and applies the update passes.
+    // The frame's sof word takes the ceilings from code_limit, so write_code_limit() before this call
+    // reaches the frame and one after it waits for the next.
     // lines below the frame height model an early sof after that many lines; update_rows has
     // one bit per zone row for update_en at the start of its pass; with commit set, the
     // parameters in commit_params take effect at the commit point.
@@ -538,11 +592,13 @@ package oac_model_pkg;
       int rows;
       int commit_line;
       compute_rows();
+      take_ceilings();
 
       for (int lane = 0; lane < LANES; lane++) begin
         rows = zone_rows[lane];
         height = frame_lines(rows);
         commit_line = ZONE_SIZE * (rows - 1) + 32;
+        lane_codes[lane] = new[lines * LINE_PIXELS];
         expected[lane] = new[lines * LINE_PIXELS];
         for (int line = 0; line < lines; line++) begin
 

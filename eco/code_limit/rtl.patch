diff --git a/rtl/banjo_oac.v b/rtl/banjo_oac.v
index bcef128..25144a2 100644
--- a/rtl/banjo_oac.v
+++ b/rtl/banjo_oac.v
@@ -168,6 +168,14 @@ module banjo_oac (
     wire         skew_error;
     wire         sof_emitted;
 
+    // Code ceilings
+    wire         code_limit_write;
+    wire [29:0]  code_limit;
+    wire [3:0]   head_sof;
+    wire [119:0] head_code;
+    wire         sof_taken;
+    wire [119:0] limited_code;
+
     // Core reset, asserted and released on clk.
     // Synchronous assertion keeps the registers at the SRAM pins changing only just after a clock edge.
     oac_reset_sync #(
@@ -275,7 +283,9 @@ module banjo_oac (
         .align_error        (align_error),
         .skew_error         (skew_error),
         .sof_emitted        (sof_emitted),
-        .interrupt          (interrupt)
+        .interrupt          (interrupt),
+        .code_limit_write   (code_limit_write),
+        .code_limit         (code_limit)
     );
 
     // Rate server
@@ -348,18 +358,35 @@ module banjo_oac (
     oac_phy_path #(
         .SKEW_LIMIT (SKEW_LIMIT)
     ) u_phy_path (
-        .clk         (clk),
-        .reset_n     (core_reset_n),
-        .scan_en     (scan_en),
-        .lane_valid  (lane_out_valid),
-        .lane_sof    (lane_out_sof),
-        .lane_eol    (lane_out_eol),
-        .lane_code   (lane_out_code),
-        .phy_valid   (phy_valid),
-        .phy_data    (phy_data),
-        .align_error (align_error),
-        .skew_error  (skew_error),
-        .sof_emitted (sof_emitted)
+        .clk          (clk),
+        .reset_n      (core_reset_n),
+        .scan_en      (scan_en),
+        .lane_valid   (lane_out_valid),
+        .lane_sof     (lane_out_sof),
+        .lane_eol     (lane_out_eol),
+        .lane_code    (lane_out_code),
+        .phy_valid    (phy_valid),
+        .phy_data     (phy_data),
+        .align_error  (align_error),
+        .skew_error   (skew_error),
+        .sof_emitted  (sof_emitted),
+        .head_sof     (head_sof),
+        .head_code    (head_code),
+        .sof_taken    (sof_taken),
+        .limited_code (limited_code)
+    );
+
+    // Code ceilings, beside the PHY register
+    oac_code_limit u_code_limit (
+        .clk          (clk),
+        .reset_n      (core_reset_n),
+        .write        (code_limit_write),
+        .write_data   (request_wdata[29:0]),
+        .code_limit   (code_limit),
+        .head_sof     (head_sof),
+        .head_code    (head_code),
+        .sof_taken    (sof_taken),
+        .limited_code (limited_code)
     );
 
     // Source-driver link transmitter
diff --git a/rtl/oac_code_limit.v b/rtl/oac_code_limit.v
new file mode 100644
index 0000000..376afed
--- /dev/null
+++ b/rtl/oac_code_limit.v
@@ -0,0 +1,61 @@
+// Code ceilings before the PHY register
+
+`default_nettype none
+
+module oac_code_limit (
+    input  wire         clk,
+    input  wire         reset_n,
+
+    // CODE_LIMIT access
+    input  wire         write,
+    input  wire [29:0]  write_data,
+    output reg  [29:0]  code_limit,
+
+    // FIFO heads into the PHY register
+    input  wire [3:0]   head_sof,
+    input  wire [119:0] head_code,
+    input  wire         sof_taken,
+    output wire [119:0] limited_code
+);
+
+    reg  [29:0] active_ceilings;
+
+    // CODE_LIMIT
+    always @(posedge clk or negedge reset_n) begin
+        if (!reset_n) begin
+            code_limit <= 30'h3FFF_FFFF;
+        end else if (write) begin
+            code_limit <= write_data;
+        end
+    end
+
+    // Active ceilings, taken with the emitted sof word
+    always @(posedge clk or negedge reset_n) begin
+        if (!reset_n) begin
+            active_ceilings <= 30'h3FFF_FFFF;
+        end else if (sof_taken) begin
+            active_ceilings <= code_limit;
+        end
+    end
+
+    // Minimum per code.
+    // A head with sof is held to CODE_LIMIT itself, the value that the active ceilings take at the
+    // same edge. The choice follows the head register's own marker, not the late emit decision.
+    genvar lane;
+    genvar color;
+    generate
+        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
+            wire [29:0] ceilings = head_sof[lane] ? code_limit : active_ceilings;
+
+            for (color = 0; color < 3; color = color + 1) begin : g_color
+                wire [9:0] code = head_code[30*lane + 10*color +: 10];
+                wire [9:0] ceiling = ceilings[10*color +: 10];
+
+                assign limited_code[30*lane + 10*color +: 10] = (code > ceiling) ? ceiling : code;
+            end
+        end
+    endgenerate
+
+endmodule
+
+`default_nettype wire
diff --git a/rtl/oac_phy_path.v b/rtl/oac_phy_path.v
index 261f34d..f11b66c 100644
--- a/rtl/oac_phy_path.v
+++ b/rtl/oac_phy_path.v
@@ -16,7 +16,13 @@ module oac_phy_path #(
     output reg  [119:0] phy_data,
     output reg          align_error,
     output reg          skew_error,
-    output reg          sof_emitted
+    output reg          sof_emitted,
+
+    // Code ceilings
+    output wire [3:0]   head_sof,
+    output wire [119:0] head_code,
+    output wire         sof_taken,
+    input  wire [119:0] limited_code
 );
 
     reg  [3:0]   capture_valid;
@@ -64,8 +70,9 @@ module oac_phy_path #(
         end
     endgenerate
 
-    // Head markers
-    wire [3:0] head_sof = {head_word[127], head_word[95], head_word[63], head_word[31]};
+    // Head markers and codes
+    assign head_sof = {head_word[127], head_word[95], head_word[63], head_word[31]};
+    assign head_code = {head_word[125:96], head_word[93:64], head_word[61:32], head_word[29:0]};
     wire [1:0] marker0 = head_word[31:30];
     wire [1:0] marker1 = head_word[63:62];
     wire [1:0] marker2 = head_word[95:94];
@@ -88,6 +95,7 @@ module oac_phy_path #(
     wire [3:0] drop = dropping ? (head_valid & (~head_sof | aged)) : 4'd0;
 
     assign pop = emit ? 4'b1111 : drop;
+    assign sof_taken = emit & head_sof[0];
 
     always @(posedge clk or negedge reset_n) begin
         if (!reset_n) begin
@@ -101,18 +109,18 @@ module oac_phy_path #(
             phy_valid <= emit;
             align_error <= ~dropping & mismatch;
             skew_error <= dropping ? (|(head_valid & head_sof & aged)) : (|aged);
-            sof_emitted <= emit & head_sof[0];
+            sof_emitted <= sof_taken;
         end
     end
 
-    // PHY register, lane 0 in the low bits.
+    // PHY register, lane 0 in the low bits, codes after their ceilings.
     // Loaded whenever all four heads are present rather than on emit, to keep the late
     // emit decision off its 120 enables; the PHY takes data only with valid.
     always @(posedge clk or negedge reset_n) begin
         if (!reset_n) begin
             phy_data <= 120'd0;
         end else if (&head_valid) begin
-            phy_data <= {head_word[125:96], head_word[93:64], head_word[61:32], head_word[29:0]};
+            phy_data <= limited_code;
         end
     end
 
diff --git a/rtl/oac_regs.v b/rtl/oac_regs.v
index e3e4326..da641a4 100644
--- a/rtl/oac_regs.v
+++ b/rtl/oac_regs.v
@@ -47,10 +47,14 @@ module oac_regs (
     input  wire         align_error,
     input  wire         skew_error,
     input  wire         sof_emitted,
-    output reg          interrupt
+    output reg          interrupt,
+
+    // Code ceilings
+    output wire         code_limit_write,
+    input  wire [29:0]  code_limit
 );
 
-    localparam [31:0] IDENTIFIER = 32'h0AC0_0100;
+    localparam [31:0] IDENTIFIER = 32'h0AC0_0102;
 
     localparam [1:0] STATE_IDLE = 2'd0;
     localparam [1:0] STATE_EXECUTE = 2'd1;
@@ -80,7 +84,7 @@ module oac_regs (
     wire        in_lane = request_address[13];
     wire        in_broadcast = (region == 3'b011);
     wire        in_table = (region == 3'b001) & (offset[10:9] != 2'b11);
-    wire        in_register = (region == 3'b000) & (offset[10:2] == 9'd0);
+    wire        in_register = (region == 3'b000) & ((offset[10:2] == 9'd0) | (offset == 11'd4));
     wire        in_temperature = (region == 3'b000) & (offset[10:6] == 5'd1) & (offset[5:0] < 6'd60);
     wire        in_state_memory = (offset[10:9] != 2'b00);
     wire        lane_allowed = ~(in_state_memory & update_en) & (in_lane | (in_broadcast & request_write));
@@ -94,16 +98,18 @@ module oac_regs (
     wire        control_write = register_write & (request_address[1:0] == 2'd1);
     wire        status_write = register_write & (request_address[1:0] == 2'd2);
     wire        irq_enable_write = register_write & (request_address[1:0] == 2'd3);
+    assign code_limit_write = register_write & (request_address[2:0] == 3'd4);
 
     // Register read data
     reg  [31:0] register_rdata;
 
     always @(*) begin
-        case (request_address[1:0])
-            2'd0: register_rdata = IDENTIFIER;
-            2'd1: register_rdata = {30'd0, commit_pending, update_en};
-            2'd2: register_rdata = {26'd0, commit_pending, &lane_idle, 2'b00, skew_sticky, align_sticky};
-            default: register_rdata = {30'd0, irq_enable};
+        case (request_address[2:0])
+            3'd0: register_rdata = IDENTIFIER;
+            3'd1: register_rdata = {30'd0, commit_pending, update_en};
+            3'd2: register_rdata = {26'd0, commit_pending, &lane_idle, 2'b00, skew_sticky, align_sticky};
+            3'd3: register_rdata = {30'd0, irq_enable};
+            default: register_rdata = {2'b00, code_limit};
         endcase
     end
 

diff --git a/rtl/banjo_oac.v b/rtl/banjo_oac.v
index 25144a2..0d33c5f 100644
--- a/rtl/banjo_oac.v
+++ b/rtl/banjo_oac.v
@@ -175,6 +175,7 @@ module banjo_oac (
     wire [119:0] head_code;
     wire         sof_taken;
     wire [119:0] limited_code;
+    wire         clamp_event;
 
     // Core reset, asserted and released on clk.
     // Synchronous assertion keeps the registers at the SRAM pins changing only just after a clock edge.
@@ -283,6 +284,7 @@ module banjo_oac (
         .align_error        (align_error),
         .skew_error         (skew_error),
         .sof_emitted        (sof_emitted),
+        .clamp_event        (clamp_event),
         .interrupt          (interrupt),
         .code_limit_write   (code_limit_write),
         .code_limit         (code_limit)
@@ -386,7 +388,9 @@ module banjo_oac (
         .head_sof     (head_sof),
         .head_code    (head_code),
         .sof_taken    (sof_taken),
-        .limited_code (limited_code)
+        .limited_code (limited_code),
+        .phy_valid    (phy_valid),
+        .clamp_event  (clamp_event)
     );
 
     // Source-driver link transmitter
diff --git a/rtl/oac_code_limit.v b/rtl/oac_code_limit.v
index 376afed..2aa7040 100644
--- a/rtl/oac_code_limit.v
+++ b/rtl/oac_code_limit.v
@@ -15,10 +15,16 @@ module oac_code_limit (
     input  wire [3:0]   head_sof,
     input  wire [119:0] head_code,
     input  wire         sof_taken,
-    output wire [119:0] limited_code
+    output wire [119:0] limited_code,
+
+    // Clamp status
+    input  wire         phy_valid,
+    output wire         clamp_event
 );
 
     reg  [29:0] active_ceilings;
+    reg  [3:0]  lowered_word;
+    wire [3:0]  lowered;
 
     // CODE_LIMIT
     always @(posedge clk or negedge reset_n) begin
@@ -46,16 +52,34 @@ module oac_code_limit (
     generate
         for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
             wire [29:0] ceilings = head_sof[lane] ? code_limit : active_ceilings;
+            wire [2:0]  above;
 
             for (color = 0; color < 3; color = color + 1) begin : g_color
                 wire [9:0] code = head_code[30*lane + 10*color +: 10];
                 wire [9:0] ceiling = ceilings[10*color +: 10];
 
-                assign limited_code[30*lane + 10*color +: 10] = (code > ceiling) ? ceiling : code;
+                assign above[color] = code > ceiling;
+                assign limited_code[30*lane + 10*color +: 10] = above[color] ? ceiling : code;
             end
+
+            assign lowered[lane] = |above;
         end
     endgenerate
 
+    // Lowered lanes of the word in the PHY register.
+    // Loaded on every edge, with no enable, to keep the late emit decision off its input. The PHY
+    // register takes every emitted word at the same edge, so while phy_valid is 1 this holds that word's.
+    always @(posedge clk or negedge reset_n) begin
+        if (!reset_n) begin
+            lowered_word <= 4'd0;
+        end else begin
+            lowered_word <= lowered;
+        end
+    end
+
+    // Set term of STATUS.clamped
+    assign clamp_event = phy_valid & (|lowered_word);
+
 endmodule
 
 `default_nettype wire
diff --git a/rtl/oac_regs.v b/rtl/oac_regs.v
index da641a4..7151b9a 100644
--- a/rtl/oac_regs.v
+++ b/rtl/oac_regs.v
@@ -47,6 +47,7 @@ module oac_regs (
     input  wire         align_error,
     input  wire         skew_error,
     input  wire         sof_emitted,
+    input  wire         clamp_event,
     output reg          interrupt,
 
     // Code ceilings
@@ -54,7 +55,7 @@ module oac_regs (
     input  wire [29:0]  code_limit
 );
 
-    localparam [31:0] IDENTIFIER = 32'h0AC0_0102;
+    localparam [31:0] IDENTIFIER = 32'h0AC0_0103;
 
     localparam [1:0] STATE_IDLE = 2'd0;
     localparam [1:0] STATE_EXECUTE = 2'd1;
@@ -71,7 +72,8 @@ module oac_regs (
     reg         commit_pending;
     reg         align_sticky;
     reg         skew_sticky;
-    reg  [1:0]  irq_enable;
+    reg         clamped;
+    reg  [2:0]  irq_enable;
     reg  [3:0]  lane_idle;
 
     wire [7:0]  temperature_rdata;
@@ -107,8 +109,8 @@ module oac_regs (
         case (request_address[2:0])
             3'd0: register_rdata = IDENTIFIER;
             3'd1: register_rdata = {30'd0, commit_pending, update_en};
-            3'd2: register_rdata = {26'd0, commit_pending, &lane_idle, 2'b00, skew_sticky, align_sticky};
-            3'd3: register_rdata = {30'd0, irq_enable};
+            3'd2: register_rdata = {26'd0, commit_pending, &lane_idle, 1'b0, clamped, skew_sticky, align_sticky};
+            3'd3: register_rdata = {29'd0, irq_enable};
             default: register_rdata = {2'b00, code_limit};
         endcase
     end
@@ -194,7 +196,8 @@ module oac_regs (
             frame_commit <= 1'b0;
             align_sticky <= 1'b0;
             skew_sticky <= 1'b0;
-            irq_enable <= 2'd0;
+            clamped <= 1'b0;
+            irq_enable <= 3'd0;
             interrupt <= 1'b0;
             lane_idle <= 4'd0;
         end else begin
@@ -208,12 +211,13 @@ module oac_regs (
 
             align_sticky <= (align_sticky & ~(status_write & request_wdata[0])) | align_error;
             skew_sticky <= (skew_sticky & ~(status_write & request_wdata[1])) | skew_error;
+            clamped <= (clamped & ~(status_write & request_wdata[2])) | clamp_event;
 
             if (irq_enable_write) begin
-                irq_enable <= request_wdata[1:0];
+                irq_enable <= request_wdata[2:0];
             end
 
-            interrupt <= |({skew_sticky, align_sticky} & irq_enable);
+            interrupt <= |({clamped, skew_sticky, align_sticky} & irq_enable);
             lane_idle <= update_idle;
         end
     end

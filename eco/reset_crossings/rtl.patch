--- a/rtl/banjo_oac.v
+++ b/rtl/banjo_oac.v
@@ -6,7 +6,7 @@
     // Core clock and reset
     input  wire         clk,
     // verilator lint_off SYNCASYNCNET
-    // rst_n is sampled on clk and also clears the hclk view of the core reset at once
+    // rst_n is sampled on clk and hclk, and in test mode reaches the reset pins through the bypass
     input  wire         rst_n,
     // verilator lint_on SYNCASYNCNET
 
@@ -195,8 +195,10 @@
     assign bus_reset_n = hresetn;
 
     // Core reset as seen on hclk
+    // Synchronous assertion, so that the bus side's registers never take a core reset that falls
+    // inside their setup window as data.
     oac_reset_sync #(
-        .ASYNC_ASSERT (1)
+        .ASYNC_ASSERT (0)
     ) u_core_reset_bus_sync (
         .clk       (hclk),
         .test_mode (test_mode),
--- a/rtl/oac_ahb_slave.v
+++ b/rtl/oac_ahb_slave.v
@@ -15,7 +15,7 @@
     output reg         hreadyout,
     output reg  [31:0] hrdata,
     output reg         hresp,
-    output wire        launch,
+    output reg         launch,
     output reg         launch_write,
     output reg  [13:0] launch_address,
     input  wire        bridge_idle,
@@ -25,12 +25,13 @@
     output reg         irq
 );
 
-    localparam [1:0] STATE_IDLE = 2'd0;
-    localparam [1:0] STATE_WAIT = 2'd1;
-    localparam [1:0] STATE_BUSY = 2'd2;
-    localparam [1:0] STATE_ERROR = 2'd3;
+    localparam [2:0] STATE_IDLE = 3'd0;
+    localparam [2:0] STATE_WAIT = 3'd1;
+    localparam [2:0] STATE_BUSY = 3'd2;
+    localparam [2:0] STATE_ERROR = 3'd3;
+    localparam [2:0] STATE_LAUNCH = 3'd4;
 
-    reg  [1:0] state;
+    reg  [2:0] state;
     wire       interrupt_synced;
 
     // Address phase checks
@@ -38,8 +39,16 @@
     wire size_ok = (hsize == 3'b010) & (haddr[1:0] == 2'b00);
     wire core_in_reset = ~core_reset_bus_n;
 
-    // Pass the transfer on once the core half is idle
-    assign launch = (state == STATE_WAIT) & bridge_idle & core_reset_bus_n;
+    // Address of the last address phase
+    // These registers have no reset: hresetn clears nothing that the bridge reads, because it
+    // can fall at any moment. An address phase during an access is refused by hready = 0, and one
+    // during hresetn is never launched, so the bridge finds them unchanged when it takes them.
+    always @(posedge hclk) begin
+        if (accept) begin
+            launch_write <= hwrite;
+            launch_address <= haddr[15:2];
+        end
+    end
 
     // Transfer sequence
     always @(posedge hclk or negedge bus_reset_n) begin
@@ -48,8 +57,7 @@
             hreadyout <= 1'b1;
             hresp <= 1'b0;
             hrdata <= 32'd0;
-            launch_write <= 1'b0;
-            launch_address <= 14'd0;
+            launch <= 1'b0;
         end else begin
             case (state)
                 STATE_IDLE: begin
@@ -60,8 +68,6 @@
                     end else if (accept) begin
                         hresp <= 1'b0;
                         hreadyout <= 1'b0;
-                        launch_write <= hwrite;
-                        launch_address <= haddr[15:2];
                         state <= STATE_WAIT;
                     end else begin
                         hresp <= 1'b0;
@@ -75,6 +81,19 @@
                         hresp <= 1'b1;
                         state <= STATE_ERROR;
                     end else if (bridge_idle) begin
+                        launch <= 1'b1;
+                        state <= STATE_LAUNCH;
+                    end
+                end
+
+                // Request the launch until the bridge has taken the access
+                STATE_LAUNCH: begin
+                    if (core_in_reset) begin
+                        hresp <= 1'b1;
+                        launch <= 1'b0;
+                        state <= STATE_ERROR;
+                    end else if (!bridge_idle) begin
+                        launch <= 1'b0;
                         state <= STATE_BUSY;
                     end
                 end
--- a/rtl/oac_reg_bridge.v
+++ b/rtl/oac_reg_bridge.v
@@ -27,9 +27,11 @@
 );
 
     reg         request_toggle;
+    reg  [1:0]  launch_count;
     reg         held_write;
     reg  [13:0] held_address;
     reg  [31:0] held_wdata;
+    wire        launch_synced;
     wire        acknowledge_synced;
 
     reg         acknowledge_toggle;
@@ -38,20 +40,42 @@
     reg  [31:0] reply_rdata;
     wire        request_synced;
 
-    // Hold the request while its toggle crosses.
-    // These registers follow the core reset, not hresetn, so that a bus reset never
-    // flips the toggle or changes an address that the core half has yet to take.
+    // Launch request from the bus side
+    // hresetn clears the request at any moment, so it crosses through a synchronizer like a signal
+    // of another clock. The held fields stop following the bus side at the edge after the request is
+    // first sampled, and the toggle flips only if the request was still present one edge later, so
+    // a bus reset near either edge leaves the access launched whole or not at all.
+    oac_sync #(
+        .WIDTH (1)
+    ) u_launch_sync (
+        .clk      (hclk),
+        .rst_n    (core_reset_bus_n),
+        .data_in  (bus_launch),
+        .data_out (launch_synced)
+    );
+
+    // Follow the bus side until a launch starts
+    // These fields have no reset, because the core half takes them only after the toggle flips.
+    always @(posedge hclk) begin
+        if (bus_idle && !launch_synced && launch_count == 2'd0) begin
+            held_write <= bus_write;
+            held_address <= bus_address;
+            held_wdata <= bus_wdata;
+        end
+    end
+
+    // Count the samples of the request, then flip the toggle
     always @(posedge hclk or negedge core_reset_bus_n) begin
         if (!core_reset_bus_n) begin
             request_toggle <= 1'b0;
-            held_write <= 1'b0;
-            held_address <= 14'd0;
-            held_wdata <= 32'd0;
-        end else if (bus_launch) begin
+            launch_count <= 2'd0;
+        end else if (!launch_synced) begin
+            launch_count <= 2'd0;
+        end else if (launch_count == 2'd2) begin
             request_toggle <= ~request_toggle;
-            held_write <= bus_write;
-            held_address <= bus_address;
-            held_wdata <= bus_wdata;
+            launch_count <= 2'd3;
+        end else if (launch_count != 2'd3) begin
+            launch_count <= launch_count + 2'd1;
         end
     end
 
@@ -90,8 +114,6 @@
             core_wdata <= 32'd0;
             busy <= 1'b0;
             acknowledge_toggle <= 1'b0;
-            reply_error <= 1'b0;
-            reply_rdata <= 32'd0;
         end else begin
             core_request <= start;
             if (start) begin
@@ -103,12 +125,19 @@
             if (core_done) begin
                 busy <= 1'b0;
                 acknowledge_toggle <= ~acknowledge_toggle;
-                reply_error <= core_error;
-                reply_rdata <= core_rdata;
             end
         end
     end
 
+    // Reply held for the bus side
+    // No reset: the hclk half may read it in the cycles before it sees a core reset.
+    always @(posedge clk) begin
+        if (core_done) begin
+            reply_error <= core_error;
+            reply_rdata <= core_rdata;
+        end
+    end
+
 endmodule
 
 `default_nettype wire

--- a/tb/banjo_oac_tb.sv
+++ b/tb/banjo_oac_tb.sv
@@ -19,6 +19,11 @@
   localparam int RESTART_HELD_PIXELS = 2;
   localparam real HCLK_PERIOD_NS = 10.0;
 
+  // Launch edge E and request toggle edge T, in hclk edges from the start of a data phase that
+  // finds the bridge free
+  localparam int LAUNCH_EDGES = 4;
+  localparam int TOGGLE_EDGES = 6;
+
   // AHB map
   localparam bit [15:0] ADDR_ID = 16'h0000;
   localparam bit [15:0] ADDR_CTRL = 16'h0004;
@@ -179,6 +184,12 @@
     hresetn_at_fall <= hresetn_request;
   end
 
+  // Time of the last fall of hresetn
+  realtime bus_reset_fall = 0;
+  always @(negedge hresetn) begin
+    bus_reset_fall = $realtime;
+  end
+
   // Core edge count, numbered as in the PHY model
   longint cycle = 0;
   always @(posedge clk) begin
@@ -191,6 +202,14 @@
     edge_time[cycle % 256] = $realtime;
   end
 
+  // Time of each recent rising hclk edge, by its count
+  longint hclk_count = 0;
+  realtime hclk_edge_time [256];
+  always @(posedge hclk) begin
+    hclk_edge_time[hclk_count % 256] = $realtime;
+    hclk_count++;
+  end
+
   // ---------------------------------------------------------------------------------------------
   // Errors, progress and random numbers
 
@@ -338,6 +357,11 @@
   ahb_request_t release_transfer;
   bit release_armed = 0;
 
+  // Write driven while hresetn is low, with new data on hwdata, which the slave must not take
+  bit reset_drive = 0;
+  bit [15:0] reset_address;
+  bit [31:0] reset_wdata;
+
   function automatic void ahb_finish(ahb_request_t request);
     ahb_finished[request.id] = request;
   endfunction
@@ -369,10 +393,19 @@
         htrans <= address_phase.trans;
         hwrite <= address_phase.write;
         hsize <= address_phase.size;
+      end else if (reset_drive) begin
+        hsel <= 1'b1;
+        haddr <= reset_address;
+        htrans <= 2'b10;
+        hwrite <= 1'b1;
+        hsize <= 3'd2;
       end else begin
         hsel <= 1'b0;
         htrans <= 2'b00;
       end
+      if (reset_drive) begin
+        hwdata <= reset_wdata;
+      end
     end else if (hreadyout) begin
       // Data phase ends
       if (data_phase_valid) begin
@@ -1686,6 +1719,44 @@
       core_reset_rise = $realtime;
     endtask
 
+    // Last rising hclk edge at which an access in flight at a core reset may end OKAY. The hclk
+    // half sees the reset from the second edge at or after the fall of rst_n, or the third if the
+    // fall meets an edge, inside the sampling window of the synchronizer's first flop. A reply
+    // that reaches the slave before that edge ends its access at the next one. Waits until the
+    // edges have passed.
+    task automatic okay_window(realtime fall, output realtime earliest, output realtime latest);
+      realtime edges [$];
+      longint oldest;
+      while (hclk_rise_time < fall + 3.5 * HCLK_PERIOD_NS) begin
+        @(posedge hclk);
+      end
+      #0.1;
+      oldest = (hclk_count > 256) ? hclk_count - 256 : 0;
+      if (hclk_edge_time[oldest % 256] > fall) begin
+        fail("bench: the hclk edges after rst_n fell are no longer recorded");
+      end
+      for (longint count = oldest; count < hclk_count; count++) begin
+        if (hclk_edge_time[count % 256] > fall - 0.0005) begin
+          edges.push_back(hclk_edge_time[count % 256]);
+        end
+      end
+      earliest = edges[2];
+      latest = (edges[0] < fall + 0.0005) ? edges[3] : edges[2];
+    endtask
+
+    // Launch edge E of an access whose data phase found the bridge free
+    function automatic realtime launch_edge(ahb_request_t request);
+      return request.accepted_time + LAUNCH_EDGES * HCLK_PERIOD_NS;
+    endfunction
+
+    // A write reaches the core half unless hresetn was low at its launch edge
+    function automatic bit write_launched(ahb_request_t request);
+      if (!request.aborted) begin
+        return 1;
+      end
+      return request.accepted_time > 0 && bus_reset_fall > launch_edge(request);
+    endfunction
+
     // rst_n low for the given number of clk cycles
     task automatic core_reset_for(int clk_cycles);
       core_reset_assert();
@@ -1859,10 +1930,15 @@
       lane_stall_allowed = 4'hF;
     endtask
 
-    // Reads of temperature cell 50, which no update pass uses at three zone rows
+    // Reads of temperature cell 50, which no update pass uses at three zone rows. A read that ends
+    // before rst_n falls is checked while the last reset is still released, so the time of the
+    // last fall does not date it. The caller sets traffic_running, because the simulator drops
+    // that store at the top of this task, which stores it again at its end, and the wait for the
+    // last read then falls through.
     task automatic core_traffic();
       ahb_request_t request;
-      traffic_running = 1;
+      realtime okay_first;
+      realtime okay_last;
       while (!traffic_stop) begin
         request = ahb_request(temperature_address(50), 0, 0);
         ahb_single(request);
@@ -1870,20 +1946,30 @@
         if (request.aborted) begin
           continue;
         end
-        if (core_reset_fall == 0 || request.completed_time < core_reset_fall) begin
-          if (request.error || request.rdata[7:0] != traffic_value) begin
+        if (core_reset_rise != 0) begin
+          if (request.accepted_time > core_reset_rise + 3.0 * HCLK_PERIOD_NS
+              && (request.error || request.rdata[7:0] != traffic_value)) begin
             fail($sformatf("traffic before reset: read gave %s 0x%08h, expected OKAY 0x%02h",
                            request.error ? "ERROR" : "OKAY", request.rdata, traffic_value));
           end
-        end else if (request.completed_time <= core_reset_fall + HCLK_PERIOD_NS) begin
+          continue;
+        end
+        okay_window(core_reset_fall, okay_first, okay_last);
+        if (request.completed_time <= okay_first) begin
+          if (request.error || request.rdata[7:0] != traffic_value) begin
+            fail($sformatf("read ending %0.1f ns after rst_n fell, with its reply before the hclk half saw the reset: %s with 0x%08h, expected OKAY 0x%02h",
+                           request.completed_time - core_reset_fall, response_text(request), request.rdata,
+                           traffic_value));
+          end
+        end else if (request.completed_time <= okay_last) begin
           if (!request.error && request.rdata[7:0] != traffic_value) begin
-            fail($sformatf("read ending at the first hclk edge after rst_n fell: OKAY with 0x%08h, expected 0x%02h",
+            fail($sformatf("read ending at the fourth hclk edge after rst_n fell at an edge: OKAY with 0x%08h, expected 0x%02h",
                            request.rdata, traffic_value));
           end
-        end else if (core_reset_rise == 0 || request.accepted_time < core_reset_rise) begin
+        end else begin
           traffic_errors += request.error;
           if (!request.error) begin
-            fail($sformatf("read in flight or started while rst_n was low ended OKAY (0x%08h), expected ERROR",
+            fail($sformatf("read in flight when the hclk half saw the core reset, or started while rst_n was low, ended OKAY (0x%08h), expected ERROR",
                            request.rdata));
           end
         end
@@ -1947,6 +2033,7 @@
       plan.prefix_only = 1;
       plan.lines = 71;
       schedule_frame(plan, interrupted);
+      traffic_running = 1;
       fork
         core_traffic();
       join_none
@@ -2053,11 +2140,15 @@
       // Access in the first cycle after the release
       read_after_reset(temperature_address(51), {24'h0, model.temperature[51]}, "first access after hresetn");
 
-      // The write in flight took effect or did not
+      // The write in flight took effect exactly if hresetn fell after its launch edge
       ahb_read(temperature_address(55), data);
       if (data[7:0] != new_value && data[7:0] != model.temperature[55]) begin
         fail($sformatf("temperature cell 55 is 0x%02h after hresetn, neither the old 0x%02h nor the written 0x%02h",
                        data[7:0], model.temperature[55], new_value));
+      end else if ((data[7:0] == new_value) != write_launched(list[2]) && new_value != model.temperature[55]) begin
+        fail($sformatf("temperature cell 55 is 0x%02h after hresetn fell %0.1f ns after the write's launch edge (%s), expected 0x%02h",
+                       data[7:0], bus_reset_fall - launch_edge(list[2]), response_text(list[2]),
+                       write_launched(list[2]) ? new_value : model.temperature[55]));
       end
       kept = (data[7:0] == new_value);
       model.temperature[55] = data[7:0];
@@ -2091,6 +2182,9 @@
       bit [31:0] written;
       bit [31:0] kept;
       bit [31:0] data;
+      realtime okay_first;
+      realtime okay_last;
+      bit launched;
       state_zone = random_range(0, 2 * ZONE_COLUMNS - 1);
       state_color = random_range(0, 2);
 
@@ -2141,17 +2235,21 @@
       join
       fall = core_reset_fall;
 
-      // Answer of the access the reset met
+      // Answer of the access the reset met: OKAY if its reply came before the hclk half saw the
+      // reset, else ERROR
       if (kind == RESET_CORE && !sweep_list[0].aborted) begin
-        if (sweep_list[0].completed_time < fall) begin
+        okay_window(fall, okay_first, okay_last);
+        if (sweep_list[0].completed_time <= okay_first) begin
           if (sweep_list[0].error || (!limit_write && sweep_list[0].rdata != expected)) begin
-            fail($sformatf("sweep rst_n step %0d: access done before the reset answered %s 0x%08h, expected 0x%08h",
-                           step, sweep_list[0].error ? "ERROR" : "OKAY", sweep_list[0].rdata, expected));
+            fail($sformatf("sweep rst_n step %0d: access done %0.1f ns after rst_n fell, with its reply before the hclk half saw the reset, answered %s 0x%08h, expected OKAY 0x%08h",
+                           step, sweep_list[0].completed_time - fall, sweep_list[0].error ? "ERROR" : "OKAY",
+                           sweep_list[0].rdata, expected));
           end
-        end else if (sweep_list[0].completed_time > fall + HCLK_PERIOD_NS) begin
+        end else if (sweep_list[0].completed_time > okay_last) begin
           if (!sweep_list[0].error) begin
-            fail($sformatf("sweep rst_n step %0d (%s): access in flight when rst_n fell ended OKAY, expected ERROR",
-                           step, memory ? "lane memory" : "bridge"));
+            fail($sformatf("sweep rst_n step %0d (%s): access in flight when the hclk half saw the core reset ended OKAY %0.1f ns after rst_n fell, expected ERROR from %0.1f ns on",
+                           step, memory ? "lane memory" : "bridge", sweep_list[0].completed_time - fall,
+                           okay_last - fall + HCLK_PERIOD_NS));
           end
         end else if (!limit_write && !sweep_list[0].error && sweep_list[0].rdata != expected) begin
           fail($sformatf("sweep rst_n step %0d: OKAY with 0x%08h, expected 0x%08h", step, sweep_list[0].rdata,
@@ -2174,9 +2272,11 @@
       end
 
       // CODE_LIMIT after a write that the reset met: cleared by a core reset, else the write
-      // stored if it ended OKAY, and either value if the bus reset abandoned it
+      // stored if it ended OKAY or hresetn fell after its launch edge, and not stored if hresetn
+      // was low at that edge
       if (limit_write) begin
         ahb_read(ADDR_CODE_LIMIT, data);
+        launched = write_launched(sweep_list[0]);
         if (core_done && data != CODE_LIMIT_RESET) begin
           fail($sformatf("sweep %s step %0d: CODE_LIMIT reads 0x%08h after the reset, expected 0x%08h", kind.name(),
                          step, data, CODE_LIMIT_RESET));
@@ -2184,6 +2284,10 @@
                      && (data != kept || (!sweep_list[0].aborted && !sweep_list[0].error))) begin
           fail($sformatf("sweep %s step %0d: CODE_LIMIT reads 0x%08h after a write of 0x%08h that ended %s, before it 0x%08h",
                          kind.name(), step, data, written, response_text(sweep_list[0]), kept));
+        end else if (!core_done && data != (launched ? (written & CODE_LIMIT_MASK) : kept)) begin
+          fail($sformatf("sweep %s step %0d: CODE_LIMIT reads 0x%08h after a write of 0x%08h with hresetn falling %0.1f ns after its launch edge, expected 0x%08h",
+                         kind.name(), step, data, written, bus_reset_fall - launch_edge(sweep_list[0]),
+                         launched ? (written & CODE_LIMIT_MASK) : kept));
         end
         model.write_code_limit(data);
       end
@@ -3217,6 +3321,7 @@
       take_words(first, 0, records[first].next_word);
       check_status_flags(3'b100, 3'b100, "clamped before rst_n");
       check_irq(1, "clamped and enabled before rst_n");
+      traffic_running = 1;
       fork
         core_traffic();
       join_none
@@ -3323,11 +3428,15 @@
                        {24'h0, model.temperature[51]}));
       end
 
-      // The write in flight took effect or did not
+      // The write in flight took effect exactly if hresetn fell after its launch edge
       ahb_read(temperature_address(55), data);
       if (data[7:0] != new_value && data[7:0] != model.temperature[55]) begin
         fail($sformatf("temperature cell 55 is 0x%02h after hresetn, neither the old 0x%02h nor the written 0x%02h",
                        data[7:0], model.temperature[55], new_value));
+      end else if ((data[7:0] == new_value) != write_launched(list[2]) && new_value != model.temperature[55]) begin
+        fail($sformatf("temperature cell 55 is 0x%02h after hresetn fell %0.1f ns after the write's launch edge (%s), expected 0x%02h",
+                       data[7:0], bus_reset_fall - launch_edge(list[2]), response_text(list[2]),
+                       write_launched(list[2]) ? new_value : model.temperature[55]));
       end
       note($sformatf("write in flight at hresetn %s", (data[7:0] == new_value) ? "took effect" : "was dropped"));
       model.temperature[55] = data[7:0];
@@ -3340,6 +3449,11 @@
       end
       if (data != (new_limits & CODE_LIMIT_MASK) && !list[3].aborted && !list[3].error) begin
         fail($sformatf("CODE_LIMIT write ended OKAY before hresetn, but CODE_LIMIT reads 0x%08h", data));
+      end else if ((data == (new_limits & CODE_LIMIT_MASK)) != write_launched(list[3])
+                   && limits != (new_limits & CODE_LIMIT_MASK)) begin
+        fail($sformatf("CODE_LIMIT is 0x%08h after hresetn fell %0.1f ns after the write's launch edge (%s), expected 0x%08h",
+                       data, bus_reset_fall - launch_edge(list[3]), response_text(list[3]),
+                       write_launched(list[3]) ? (new_limits & CODE_LIMIT_MASK) : limits));
       end
       note($sformatf("CODE_LIMIT write in flight at hresetn %s", (data == limits) ? "was dropped" : "took effect"));
       model.write_code_limit(data);
@@ -3402,7 +3516,7 @@
       end
       note($sformatf("lane memory access behind the engine: %0.1f ns", memory_time));
 
-      // Write in flight, hresetn a few cycles after the slave took it
+      // Write in flight, hresetn a few cycles after its launch edge
       disable_lanes();
       enable_lanes();
       new_half = random_word();
@@ -3416,7 +3530,7 @@
           while (!ahb_accept_time.exists(access_id)) begin
             @(posedge hclk);
           end
-          repeat (random_range(2, 6)) @(posedge hclk);
+          repeat (random_range(LAUNCH_EDGES + 1, LAUNCH_EDGES + 5)) @(posedge hclk);
           hresetn_request = 1'b0;
           @(negedge hclk);
           repeat (reset_hold) begin
@@ -3435,6 +3549,9 @@
       if (!write_request.aborted) begin
         fail("lane memory write behind the engine ended before hresetn");
       end
+      if (!write_launched(write_request)) begin
+        fail("bench: hresetn fell before the launch edge of the lane memory write");
+      end
       note($sformatf("hresetn low for %0d hclk cycles during a lane memory write", reset_hold));
 
       // Transfers not taken by the slave once the AHB domain is out of reset, then a read of the
@@ -4256,17 +4373,18 @@
       end
     endtask
 
-    // CODE_LIMIT write whose launch edge E lies half a clk period after the fifth clk edge before
+    // CODE_LIMIT write whose toggle edge T lies half a clk period after the fifth clk edge before
     // the first frame's sof edge, moved by shift clk periods, so that it is stored one edge before
     // the sof edge (-1), on it (0) or one edge after it (1). The sof edge is the edge that ends
     // cycle c + 21, c being the cycle in which the last lane takes its sof pixel. One hclk low
-    // phase is stretched to put E there, half a clk period from the clk edges on either side.
-    // bus_reset 1 lets hresetn fall in the first data-phase cycle, so that it is low at E, and 2
-    // lets it fall half an hclk period after E.
+    // phase is stretched to put T there, half a clk period from the clk edges on either side.
+    // bus_reset 1 lets hresetn fall half an hclk period before the launch edge E, so that it is
+    // low at E, and 2 lets it fall half an hclk period after E.
     task automatic placed_write(int first, int shift, bit [31:0] value, int bus_reset, string what,
                                 output realtime sof_edge, output ahb_request_t request);
       longint last_sof;
       realtime period;
+      realtime toggle;
       realtime launch;
       realtime rise;
       int access_id;
@@ -4279,10 +4397,11 @@
       end
       period = edge_time[(cycle - 1) % 256] - edge_time[(cycle - 2) % 256];
       sof_edge = edge_time[last_sof % 256] + 21.0 * period;
-      launch = sof_edge - (4.5 - real'(shift)) * period;
+      toggle = sof_edge - (4.5 - real'(shift)) * period;
+      launch = toggle - real'(TOGGLE_EDGES - LAUNCH_EDGES) * HCLK_PERIOD_NS;
 
       // Address phase driven from rise, taken at rise + one hclk period, launched at E
-      rise = launch - 2.0 * HCLK_PERIOD_NS;
+      rise = launch - real'(LAUNCH_EDGES + 1) * HCLK_PERIOD_NS;
       @(posedge hclk);
       if ($realtime + HCLK_PERIOD_NS >= rise) begin
         fail($sformatf("bench: %s: too late to place the write, %0.1f ns before its address phase", what,
@@ -4298,19 +4417,24 @@
       fork
         ahb_single(request);
         if (bus_reset > 0) begin
-          repeat (bus_reset + 1) @(posedge hclk);
+          repeat (LAUNCH_EDGES + bus_reset) @(posedge hclk);
           #0.1;
           hresetn_request = 1'b0;
           @(negedge hclk);
-          note($sformatf("%s: hresetn fell %0.1f ns after E", what, $realtime - launch));
+          if ($realtime > launch) begin
+            note($sformatf("%s: hresetn fell %0.1f ns after E", what, $realtime - launch));
+          end else begin
+            note($sformatf("%s: hresetn fell %0.1f ns before E", what, launch - $realtime));
+          end
         end
       join
-      if (request.accepted_time < launch - HCLK_PERIOD_NS - 0.01 || request.accepted_time > launch - HCLK_PERIOD_NS + 0.01) begin
+      if (request.accepted_time < launch - LAUNCH_EDGES * HCLK_PERIOD_NS - 0.01
+          || request.accepted_time > launch - LAUNCH_EDGES * HCLK_PERIOD_NS + 0.01) begin
         fail($sformatf("bench: %s: data phase began %0.3f ns before the sof edge, not %0.3f ns", what,
-                       sof_edge - request.accepted_time, sof_edge - launch + HCLK_PERIOD_NS));
+                       sof_edge - request.accepted_time, sof_edge - launch + LAUNCH_EDGES * HCLK_PERIOD_NS));
       end
-      note($sformatf("%s: E %0.2f ns (%0.2f clk periods) before the sof edge, write ended %s", what, sof_edge - launch,
-                     (sof_edge - launch) / period, response_text(request)));
+      note($sformatf("%s: T %0.2f ns (%0.2f clk periods) before the sof edge, write ended %s", what, sof_edge - toggle,
+                     (sof_edge - toggle) / period, response_text(request)));
     endtask
 
     // The first frame's sof word must come at the edge the specification gives
@@ -4487,8 +4611,13 @@
           fail($sformatf("CODE_LIMIT write ended OKAY before hresetn, but CODE_LIMIT reads 0x%08h", request.rdata));
         end else if (request.rdata != held && !ahb_accept_time.exists(access_id)) begin
           fail($sformatf("CODE_LIMIT write cut by hresetn in its address phase was stored (0x%08h)", request.rdata));
+        end else if ((request.rdata != held) != write_launched(list[0]) && held != (written & CODE_LIMIT_MASK)) begin
+          fail($sformatf("CODE_LIMIT reads 0x%08h after hresetn fell %0.1f ns after the write's launch edge, expected 0x%08h",
+                         request.rdata, bus_reset_fall - launch_edge(list[0]),
+                         write_launched(list[0]) ? (written & CODE_LIMIT_MASK) : held));
         end
-        note($sformatf("hresetn at line %0d: CODE_LIMIT write %s, %s", line, response_text(list[0]),
+        note($sformatf("hresetn at line %0d, %0.1f ns after the write's data phase began: CODE_LIMIT write %s, %s", line,
+                       list[0].accepted_time > 0 ? bus_reset_fall - list[0].accepted_time : 0.0, response_text(list[0]),
                        (request.rdata == held) ? "not stored" : "stored"));
         held = request.rdata;
         model.write_code_limit(held);
@@ -4510,6 +4639,8 @@
       ahb_request_t list [$];
       ahb_request_t request;
       int access_id;
+      realtime okay_first;
+      realtime okay_last;
       limited_frame("cut by rst_n", '{30, 30, 30}, 2, index);
       records[index].prefix_only = 1;
       limits = model.read_code_limit();
@@ -4529,8 +4660,12 @@
           core_reset_assert();
         end
       join
-      if (list[0].completed_time > core_reset_fall + HCLK_PERIOD_NS && !list[0].error) begin
-        fail("CODE_LIMIT write in flight when rst_n fell ended OKAY, expected ERROR");
+      okay_window(core_reset_fall, okay_first, okay_last);
+      if (list[0].completed_time > okay_last && !list[0].error) begin
+        fail("CODE_LIMIT write in flight when the hclk half saw the core reset ended OKAY, expected ERROR");
+      end
+      if (list[0].completed_time <= okay_first && list[0].error) begin
+        fail("CODE_LIMIT write whose reply came before the hclk half saw the core reset ended ERROR, expected OKAY");
       end
       note($sformatf("CODE_LIMIT write met by rst_n: %s", response_text(list[0])));
       repeat (16) @(posedge clk);
@@ -5014,16 +5149,16 @@
       check_status_flags(3'b000, 3'b111, "cleared after writes elsewhere");
     endtask
 
-    // Access that executes at the given clk edge. Its launch edge E lies 4.5 clk periods before it,
-    // so that the access reaches the register block at the fifth clk edge after E, half a period
+    // Access that executes at the given clk edge. Its toggle edge T lies 4.5 clk periods before it,
+    // so that the access reaches the register block at the fifth clk edge after T, half a period
     // away from the clk edges.
     task automatic placed_access(longint execute_edge, inout ahb_request_t request, input string what);
       realtime period;
       realtime launch;
       realtime rise;
       period = edge_time[(cycle - 1) % 256] - edge_time[(cycle - 2) % 256];
-      launch = clk_edge_time(execute_edge) - 4.5 * period;
-      rise = launch - 2.0 * HCLK_PERIOD_NS;
+      launch = clk_edge_time(execute_edge) - 4.5 * period - real'(TOGGLE_EDGES - LAUNCH_EDGES) * HCLK_PERIOD_NS;
+      rise = launch - real'(LAUNCH_EDGES + 1) * HCLK_PERIOD_NS;
       @(posedge hclk);
       if ($realtime + HCLK_PERIOD_NS >= rise) begin
         fail($sformatf("bench: %s: too late to place the access, %0.1f ns before its address phase", what,
@@ -5035,10 +5170,10 @@
       hclk_next_rise = rise;
       #0.1;
       ahb_single(request);
-      if (request.accepted_time < launch - HCLK_PERIOD_NS - 0.01
-          || request.accepted_time > launch - HCLK_PERIOD_NS + 0.01) begin
+      if (request.accepted_time < launch - LAUNCH_EDGES * HCLK_PERIOD_NS - 0.01
+          || request.accepted_time > launch - LAUNCH_EDGES * HCLK_PERIOD_NS + 0.01) begin
         fail($sformatf("bench: %s: data phase began %0.3f ns before E, not %0.1f ns", what,
-                       launch - request.accepted_time, HCLK_PERIOD_NS));
+                       launch - request.accepted_time, LAUNCH_EDGES * HCLK_PERIOD_NS));
       end
       if (request.aborted || request.error) begin
         fail($sformatf("%s: %s ended %s", what, request.write ? "write" : "read", response_text(request)));
@@ -5401,6 +5536,155 @@
       clamp_core_reset();
     endtask
 
+    // ---------------------------------------------------------------------------------------------
+    // Bus reset against the launch of a write
+
+    int launch_cell = 9;
+    int launch_stored = 0;
+    int launch_dropped = 0;
+    int launch_expected = 0;
+
+    // Write of CODE_LIMIT or of a temperature cell, with hresetn falling half an hclk period after
+    // the edge offset edges after the one that drives its address phase, and low for 4 hclk cycles.
+    // While hresetn is low the master drives new data on hwdata and a write of the other register,
+    // which the slave must not take. The written value inverts every bit of the old one, so a
+    // value taken in part reads as neither.
+    task automatic launch_reset_step(bit limit, int offset);
+      bit [15:0] address;
+      bit [15:0] other_address;
+      bit [31:0] mask;
+      bit [31:0] old_value;
+      bit [31:0] new_value;
+      bit [31:0] other_value;
+      bit [31:0] expected;
+      bit [31:0] data;
+      bit [31:0] other_data;
+      realtime drive;
+      realtime launch;
+      bit launched;
+      string what;
+      string timing;
+      ahb_request_t request;
+
+      // Pick the registers with condition operators. The simulator gave locals set in both
+      // branches of an if here their initial value.
+      mask = limit ? CODE_LIMIT_MASK : 32'hFF;
+      address = limit ? ADDR_CODE_LIMIT : temperature_address(launch_cell);
+      other_address = limit ? temperature_address(launch_cell) : ADDR_CODE_LIMIT;
+      old_value = limit ? model.read_code_limit() : {24'h0, model.temperature[launch_cell]};
+      other_value = limit ? {24'h0, model.temperature[launch_cell]} : model.read_code_limit();
+      if (limit) begin
+        what = $sformatf("CODE_LIMIT write, hresetn at offset %0d", offset);
+      end else begin
+        what = $sformatf("temperature cell write, hresetn at offset %0d", offset);
+      end
+      new_value = old_value ^ mask;
+      if (new_value == old_value || address == other_address) begin
+        fail($sformatf("bench: %s: written value or registers not set apart", what));
+      end
+      reset_wdata = random_word();
+      while ((reset_wdata & mask) == old_value || (reset_wdata & mask) == new_value) begin
+        reset_wdata = random_word();
+      end
+      reset_address = other_address;
+
+      // Address phase driven from the next edge
+      @(posedge hclk);
+      #0.1;
+      drive = hclk_rise_time + HCLK_PERIOD_NS;
+      request = ahb_request(address, 1, {2'(random_word()), 30'h0} | new_value);
+      fork
+        ahb_single(request);
+        begin
+          repeat (offset + 1) @(posedge hclk);
+          #0.1;
+          reset_drive = 1;
+          hresetn_request = 1'b0;
+          @(negedge hclk);
+          repeat (3) @(posedge hclk);
+          #0.1;
+          reset_drive = 0;
+          @(posedge hclk);
+          hresetn_request = 1'b1;
+          @(negedge hclk);
+        end
+      join
+      if (bus_reset_fall < drive + (offset + 0.5) * HCLK_PERIOD_NS - 0.01
+          || bus_reset_fall > drive + (offset + 0.5) * HCLK_PERIOD_NS + 0.01) begin
+        fail($sformatf("bench: %s: hresetn fell %0.1f ns after the address phase was driven", what,
+                       bus_reset_fall - drive));
+      end
+      if (offset > 0 && (request.accepted_time < drive + HCLK_PERIOD_NS - 0.01
+                         || request.accepted_time > drive + HCLK_PERIOD_NS + 0.01)) begin
+        fail($sformatf("bench: %s: data phase began %0.1f ns after the address phase was driven", what,
+                       request.accepted_time - drive));
+      end
+      if (offset == 0 && request.accepted_time != 0) begin
+        fail($sformatf("%s: the slave took the address phase that hresetn cut", what));
+      end
+      if (!request.aborted && request.error) begin
+        fail($sformatf("%s: write ended ERROR", what));
+      end
+
+      // Old value if hresetn was low at E, else the whole new one
+      launch = drive + real'(LAUNCH_EDGES + 1) * HCLK_PERIOD_NS;
+      launched = write_launched(request);
+      expected = launched ? new_value : old_value;
+      if (offset == 0) begin
+        timing = "in the address phase";
+      end else if (bus_reset_fall > launch) begin
+        timing = $sformatf("%0.1f ns after E", bus_reset_fall - launch);
+      end else begin
+        timing = $sformatf("%0.1f ns before E", launch - bus_reset_fall);
+      end
+      ahb_read(address, data);
+      ahb_read(other_address, other_data);
+      if ((data & mask) == (reset_wdata & mask)) begin
+        fail($sformatf("%s, hresetn falling %s: reads 0x%08h, the data driven after the reset", what, timing, data));
+      end else if (data != expected) begin
+        fail($sformatf("%s, hresetn falling %s, write %s: reads 0x%08h, expected 0x%08h (old 0x%08h, new 0x%08h)",
+                       what, timing, response_text(request), data, expected, old_value, new_value));
+      end
+      if (other_data != other_value) begin
+        fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h; the write driven while hresetn was low was taken",
+                       what, other_address, other_data, other_value));
+      end
+      note($sformatf("%s, hresetn falling %s: write %s, %0s", what, timing, response_text(request),
+                     (data == new_value) ? "stored" : "not stored"));
+      launch_stored += (data == new_value);
+      launch_dropped += (data == old_value);
+      launch_expected += launched;
+      if (limit) begin
+        model.write_code_limit(data);
+      end else begin
+        model.temperature[launch_cell] = data[7:0];
+      end
+    endtask
+
+    // Every offset from the address phase to a few edges after T, for both registers
+    task automatic test_bus_reset_launch();
+      watchdog_cycles = 50000;
+      set_code_limit({2'b00, random_ceilings(0, 1023)});
+      model.temperature[launch_cell] = 8'(random_word());
+      ahb_write(temperature_address(launch_cell), {24'h0, model.temperature[launch_cell]});
+      for (int limit = 1; limit >= 0; limit--) begin
+        for (int offset = 0; offset <= TOGGLE_EDGES + 4; offset++) begin
+          launch_reset_step(limit != 0, offset);
+        end
+      end
+      note($sformatf("bus reset against the launch: %0d writes stored, %0d not stored", launch_stored,
+                     launch_dropped));
+      if (launch_stored != launch_expected || launch_dropped != 2 * (TOGGLE_EDGES + 5) - launch_expected
+          || launch_expected != 2 * (TOGGLE_EDGES + 4 - LAUNCH_EDGES)) begin
+        fail($sformatf("bus reset against the launch: %0d writes stored and %0d not stored, expected %0d and %0d",
+                       launch_stored, launch_dropped, 2 * (TOGGLE_EDGES + 4 - LAUNCH_EDGES),
+                       2 * (LAUNCH_EDGES + 1)));
+      end
+      ahb_read_check(ADDR_CODE_LIMIT, model.read_code_limit(), '1, "CODE_LIMIT after the bus resets");
+      ahb_read_check(temperature_address(launch_cell), {24'h0, model.temperature[launch_cell]}, '1,
+                     "temperature cell after the bus resets");
+    endtask
+
 
   endclass
 
@@ -5443,6 +5727,7 @@
       "edge_ring": steps.test_edge_ring();
       "code_limit": steps.test_code_limit();
       "clamp_status": steps.test_clamp_status();
+      "bus_reset_launch": steps.test_bus_reset_launch();
       "long_workload": steps.long_workload();
       "long_reset_core": steps.long_reset_core();
       "long_reset_ahb": steps.long_reset_ahb();

# ------------------------------------------------------------------------------
# mend_bench_tb.patch  Clock start and free-list plans within the window
# ------------------------------------------------------------------------------

--- a/tb/rri_tb.sv
+++ b/tb/rri_tb.sv
@@ -13,8 +13,11 @@
   // Pins
   // ---------------------------------------------------------------------------
 
-  logic                      core_clk;
-  logic                      reg_clk;
+  // The clocks start low at their declarations. A first assignment at time 0
+  // would be a falling edge from a random or unknown initial value, and the
+  // extra core step would shift the bench's random stream.
+  logic                      core_clk = 1'b0;
+  logic                      reg_clk  = 1'b0;
   logic                      core_rst_n;
   logic                      reg_rst_n;
 
@@ -159,7 +162,6 @@
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
     half_ps   = 2 * int'($rtoi(period_ns * 250.0 + 0.5));
     core_half = half_ps / 1000.0;
-    core_clk  = 1'b0;
     forever begin
       #(core_half);
       core_clk = ~core_clk;
@@ -168,7 +170,6 @@
 
   // Core edges fall on even picoseconds and reg_clk edges on odd ones
   initial begin
-    reg_clk = 1'b0;
     #(3.001);
     forever begin
       reg_clk = ~reg_clk;
@@ -554,7 +555,9 @@
 
   // The partition and the cluster must hold uids within 128 of each other.
   // With wide_window set, ops that have left both only wait for their commit,
-  // and the reorder buffer may hold up to 248 uids.
+  // and the reorder buffer may hold up to WIDE_UIDS uids.
+  localparam int WIDE_UIDS = 248;
+
   function automatic bit window_room();
     logic [UID_W-1:0] span;
     int               oldest;
@@ -562,7 +565,7 @@
     oldest = 0;
     if (wide_window) begin
       span = next_uid - model.ops[in_flight[0]].uid;
-      if (int'(span) + LANES > 248) return 1'b0;
+      if (int'(span) + LANES > WIDE_UIDS) return 1'b0;
       while (oldest < in_flight.size() && complete(in_flight[oldest])) oldest++;
       if (oldest == in_flight.size()) return 1'b1;
     end
@@ -3087,6 +3090,29 @@
     return 1'b0;
   endfunction
 
+  // Ops of a shape plan up to and including its branch, counted as
+  // shape_lanes builds them
+  function automatic int shape_ops(int start);
+    int last;
+    int first;
+    int ops;
+    bit with_branch;
+    last = shape_sizes.size() - 1;
+    ops  = 0;
+    for (int g = 0; g <= last; g++) begin
+      first       = (start + g) % BANKS;
+      with_branch = (g == last) && shape_sizes[last] < LANES;
+      if (shape_sizes[g] >= 2 || first == 3) begin
+        ops += shape_sizes[g];
+      end else begin
+        ops += (with_branch ? first - 1 : first) + 1;
+      end
+      if (with_branch) ops++;
+    end
+    if (shape_sizes[last] == LANES) ops++;
+    return ops;
+  endfunction
+
   // One group of a shape plan under the bank choice by bound port: size
   // destinations in banks first to first+size-1. With two or more, lanes 0
   // and 1 are multiplies, which share port 3, so the group takes the
@@ -3189,7 +3215,11 @@
             target[others[one]]           = 1;
             target[others[low]]           = short_case ? 2 : 3;
             target[others[3 - one - low]] = -1;
-            found = shape_plan(free_now, int'(model.bank_start), target, 8, short_case);
+            // Commits are held until the recovery, so a plan whose branch and
+            // wrong-path group do not fit in the wide window would never
+            // present the branch. Such an order is skipped.
+            found = shape_plan(free_now, int'(model.bank_start), target, 8, short_case) &&
+                    shape_ops(int'(model.bank_start)) + LANES <= WIDE_UIDS;
             shape_start = int'(model.bank_start);
           end
         end

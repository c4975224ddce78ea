# ------------------------------------------------------------------------------
# mend_replay_tb.patch  Read streams around one bank conflict after a replay
# ------------------------------------------------------------------------------

--- a/tb/rri_tb.sv
+++ b/tb/rri_tb.sv
@@ -631,6 +631,37 @@
     storm_group++;
   endfunction
 
+  // Read streams: four ALU ops a group, lane k writing x8..x31 in bank k and
+  // reading only x0..x7, which the stream never writes. Stream 3 (pair) reads
+  // x0 and x4 in lane 0 of even groups and lane 1 of odd groups. Stream 4
+  // (spread) reads bank (k + g) mod 4 twice in lane k of group g. The
+  // conflict group is the next even group after storm_conflict is set, in
+  // which lane 1 reads a register of the bank that lane 0 reads twice.
+  function automatic void read_stream_next(output lane_op_t [3:0] lanes);
+    int bank;
+    int crowded;
+    bit conflict;
+    conflict = storm_conflict && storm_group % 2 == 0;
+    crowded  = (storm_mode == 4) ? storm_group % BANKS : 0;
+    for (int k = 0; k < LANES; k++) begin
+      bank     = (storm_mode == 4) ? (k + storm_group) % BANKS : 0;
+      lanes[k] = alu(8 + 4 * (storm_group % 6) + k, -1, -1);
+      if (storm_mode == 4 || k == storm_group % 2) begin
+        lanes[k] = alu(int'(lanes[k].dst), bank, bank + 4);
+      end
+    end
+    if (conflict) begin
+      if (storm_mode == 4) begin
+        lanes[1] = alu(int'(lanes[1].dst), crowded, (crowded + 1) % BANKS + 4);
+      end else begin
+        lanes[1] = alu(int'(lanes[1].dst), 0, -1);
+      end
+      storm_conflict = 1'b0;
+      storm_serial   = model.ops.size();
+    end
+    storm_group++;
+  endfunction
+
   // Picks what the front end presents in a cycle with no group waiting
   function automatic void next_group();
     lane_op_t [3:0] lanes;
@@ -664,6 +695,12 @@
       return;
     end
 
+    if (storm_mode >= 3) begin
+      read_stream_next(lanes);
+      emit_group(lanes, 0, 0);
+      return;
+    end
+
     if (storm_mode != 0) begin
       storm_next(lanes);
       emit_group(lanes, 0, 0);
@@ -1859,7 +1896,7 @@
 
   // One bank conflict in a conflict-free stream: lane 1 of the conflict group
   // is replayed once, and the stream must then run at four renames and four
-  // issues in every cycle of a second steady window. Both streams run from
+  // issues in every cycle of a second steady window. The streams run from
   // the workload; REPLAYS must rise by exactly one in each, and the counters
   // are cleared after them (ctrl is CTRL without the clear bit), so that
   // REPLAYS reads 0 again after the drain.
@@ -1869,6 +1906,8 @@
     real         renames;
     real         issues;
     string       name;
+    string       stream_names [4] = '{"alu", "branch", "pair", "spread"};
+    int          replayed;
     bit          stop_before;
     bit          workload_before;
     stop_before     = front_stop;
@@ -1877,12 +1916,19 @@
     if (replays_before != 0) begin
       fail($sformatf("REPLAYS reads %0d after the conflict-free workload%s", replays_before, suffix));
     end
-    for (int stream = 1; stream <= 2; stream++) begin
-      name          = (stream == 1) ? "alu" : "branch";
+    for (int stream = 1; stream <= 4; stream++) begin
+      name          = stream_names[stream - 1];
+
+      // The read streams take x0..x7 as they stand, so a few workload groups
+      // first write x4m+k from lane k, which puts xi in bank i mod 4
+      if (stream >= 3) begin
+        storm_mode    = 0;
+        workload_mode = 1'b1;
+        front_stop    = 1'b0;
+        wait_cycles(20);
+      end
 
-      // The queue drains first: a replay leaves its port one op behind the
-      // others while the stream runs, which would keep the next conflict's
-      // lanes out of one arbitration cycle
+      // Each stream starts from an empty queue
       storm_mode    = 0;
       front_stop    = 1'b1;
       wait_cycles(40);
@@ -1892,7 +1938,31 @@
       storm_hist.delete();
       workload_mode = 1'b0;
       front_stop    = 1'b0;
-      wait_cycles(300);
+      wait_cycles(100);
+      for (int i = 0; i < 8 && stream >= 3; i++) begin
+        if (int'(model.map[i][7:6]) != i % BANKS) begin
+          fail($sformatf("%s stream%s: x%0d maps to %02x, not to bank %0d", name, suffix, i,
+                         model.map[i], i % BANKS));
+        end
+      end
+
+      // Steady window before the conflict
+      cfg_read(8'h07, replays_before);
+      window_start        = cycle + 1;
+      window_cycles       = 200;
+      window_renamed      = 0;
+      window_issued       = 0;
+      window_first_bubble = -1;
+      wait_cycles(202);
+      cfg_read(8'h07, replays_after);
+      $display("workload: %s stream%s before the conflict: %0.3f renames and %0.3f issues a cycle, REPLAYS rose by %0d",
+               name, suffix, real'(window_renamed) / real'(window_cycles),
+               real'(window_issued) / real'(window_cycles), replays_after - replays_before);
+      if (window_first_bubble >= 0 || replays_after != replays_before) begin
+        fail($sformatf("%s stream%s before the conflict: first bubble in cycle %0d (%s), REPLAYS rose by %0d",
+                       name, suffix, window_first_bubble, window_bubble, replays_after - replays_before));
+      end
+      replays_before = replays_after;
       storm_conflict = 1'b1;
       while (storm_conflict) @(posedge core_clk);
       wait_cycles(30);
@@ -1928,8 +1998,24 @@
         fail($sformatf("%s stream%s: REPLAYS rose by %0d, one replay expected for the one conflict",
                        name, suffix, replays_after - replays_before));
       end
-      replays_before = replays_after;
+
+
+      // The replayed op is the oldest waiting op when it is granted again, and
+      // in that cycle no younger op is granted, so none may reach a port
+      // beside it. The read streams check it.
+      replayed = storm_serial + 1;
+      if (stream >= 3 && model.ops[replayed].issued) begin
+        for (int serial = replayed + 1; serial < model.ops.size(); serial++) begin
+          if (model.ops[serial].issued &&
+              model.ops[serial].issue_cycle == model.ops[replayed].issue_cycle) begin
+            fail($sformatf("%s stream%s: uid %0d issued in cycle %0d beside the replayed uid %0d",
+                           name, suffix, model.ops[serial].uid, model.ops[serial].issue_cycle,
+                           model.ops[replayed].uid));
+          end
+        end
+      end
     end
+
     // The workload writes its registers again before the counters are
     // cleared, so that a workload after this reads each of them in its own
     // bank again
@@ -3185,7 +3271,7 @@
 
   // The oldest ready op loses arbitration only to a booking of an earlier
   // cycle, and for its result cycle that is a multiply granted two cycles
-  // before it. When select grants no younger multiply in the cycle after a
+  // before it. When select grants no younger op in the cycle after a
   // replay, only the multiplies granted with its first two tries can still
   // book its result cycle. Two replays of two cycles each and four cycles
   // from select to the pins give the limit.

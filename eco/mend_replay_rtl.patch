# ------------------------------------------------------------------------------
# mend_replay_rtl.patch  No younger op granted in the cycle after a replay
# ------------------------------------------------------------------------------

diff --git a/rtl/rri_iq.sv b/rtl/rri_iq.sv
--- a/rtl/rri_iq.sv
+++ b/rtl/rri_iq.sv
@@ -156,29 +156,30 @@
     end
   end
 
-  // In the cycle after a replay or cancellation, no multiply younger than the
-  // returned op is granted. A multiply granted then would book the result
-  // cycle that the returned op needs at its next arbitration, and a run of
-  // them could hold the oldest op back for good.
+  // In the cycle after a replay or cancellation, no op younger than the
+  // returned op is granted on any port. A multiply granted then would book
+  // the result cycle that the returned op needs at its next arbitration, and
+  // a run of them could hold the oldest op back for good. An op of a younger
+  // group granted beside the returned op would leave the ports a group apart,
+  // so that ops of different groups meet in one cycle's bank arbitration.
   logic [IQ_DEPTH-1:0]                returned_q;
-  logic [IQ_DEPTH-1:0]                mul_hold;
+  logic [IQ_DEPTH-1:0]                returned_hold;
 
   always_comb begin
     for (int i = 0; i < IQ_DEPTH; i++) begin
-      mul_hold[i] = 1'b0;
+      returned_hold[i] = 1'b0;
       for (int j = 0; j < IQ_DEPTH; j++) begin
         if (j < i) begin
-          mul_hold[i] = mul_hold[i] | (returned_q[j] & age[j][i]);
+          returned_hold[i] = returned_hold[i] | (returned_q[j] & age[j][i]);
         end
         else if (j > i) begin
-          mul_hold[i] = mul_hold[i] | (returned_q[j] & ~age[i][j]);
+          returned_hold[i] = returned_hold[i] | (returned_q[j] & ~age[i][j]);
         end
       end
-      mul_hold[i] = mul_hold[i] & (payload[i].cls == CLS_MUL);
     end
   end
 
-  assign request = valid & ~issued & ready & ~mul_hold;
+  assign request = valid & ~issued & ready & ~returned_hold;
 
   // Oldest request on each port
   always_comb begin

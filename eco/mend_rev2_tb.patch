# ------------------------------------------------------------------------------
# mend_rev2_tb.patch  Conflict streams of revision 2 with bank_fixed set
# ------------------------------------------------------------------------------

--- a/tb/rri_tb.sv
+++ b/tb/rri_tb.sv
@@ -2254,6 +2254,7 @@
       fail($sformatf("sustained rate with bank_fixed below 4.0: first bubble in cycle %0d (%s)",
                      window_first_bubble, window_bubble));
     end
+    run_conflict_streams(32'h5, "_fixed");
 
     // bank_fixed changed while a group is renamed in every cycle
     for (int i = 0; i < 9; i++) begin

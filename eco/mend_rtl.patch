# ------------------------------------------------------------------------------
# mend_rtl.patch  Bank choice by issue port and outputs low in reset
# ------------------------------------------------------------------------------

diff --git a/rtl/rri_dispatch.sv b/rtl/rri_dispatch.sv
--- a/rtl/rri_dispatch.sv
+++ b/rtl/rri_dispatch.sv
@@ -220,7 +220,8 @@
   // Reorder-buffer output registers
   // ---------------------------------------------------------------------------
 
-  logic rob_clk;
+  logic             rob_clk;
+  logic [LANES-1:0] rob_valid_q;
 
   rri_clock_gate u_rob_gate (
     .clk     (clk),
@@ -231,13 +232,16 @@
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      rob_valid <= '0;
+      rob_valid_q <= '0;
     end
     else begin
-      rob_valid <= r2_valid & {LANES{~recover}};
+      rob_valid_q <= r2_valid & {LANES{~recover}};
     end
   end
 
+  // Low from the first cycle of a reset, before the register clears
+  assign rob_valid = rob_valid_q & {LANES{~rst}};
+
   always_ff @(posedge rob_clk) begin
     for (int k = 0; k < LANES; k++) begin
       rob_uid[k*UID_W +: UID_W]        <= r2_op[k].uid;
diff --git a/rtl/rri_operand.sv b/rtl/rri_operand.sv
--- a/rtl/rri_operand.sv
+++ b/rtl/rri_operand.sv
@@ -316,17 +316,21 @@
   // ---------------------------------------------------------------------------
 
   logic [PORTS-1:0]  issue_load;
+  logic [PORTS-1:0]  iss_valid_q;
 
   assign issue_load = merge_valid & ~merge_flush;
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      iss_valid <= '0;
+      iss_valid_q <= '0;
     end else begin
-      iss_valid <= issue_load;
+      iss_valid_q <= issue_load;
     end
   end
 
+  // Low from the first cycle of a reset, before the register clears
+  assign iss_valid = iss_valid_q & {PORTS{~rst}};
+
   for (genvar p = 0; p < PORTS; p++) begin : g_issue
     logic                    gclk;
     iq_payload_t             op_q;
diff --git a/rtl/rri_regport.sv b/rtl/rri_regport.sv
--- a/rtl/rri_regport.sv
+++ b/rtl/rri_regport.sv
@@ -110,8 +110,10 @@
   );
 
   // The flag follows the request one cycle late, so an access is the first
-  // cycle of a request outside reset
-  assign access = request_core & ~ack_flag;
+  // cycle of a request outside reset. The reset clears the flag while the
+  // request may still be held, so the access is gated with the reset to keep
+  // the read data still until the acknowledge has crossed.
+  assign access = request_core & ~ack_flag & ~core_rst;
 
   always_ff @(posedge core_clk) begin
     if (core_rst) begin
@@ -265,6 +267,7 @@
   // ---------------------------------------------------------------------------
 
   logic ack_flag_reg;
+  logic ack_q;
   logic core_running;
   logic ack_next;
   logic load_rdata;
@@ -283,16 +286,19 @@
   );
 
   assign ack_next   = ack_flag_reg & core_running;
-  assign load_rdata = ack_next & ~cfg_ack;
+  assign load_rdata = ack_next & ~ack_q;
 
   always_ff @(posedge reg_clk) begin
     if (reg_rst) begin
-      cfg_ack <= 1'b0;
+      ack_q <= 1'b0;
     end else begin
-      cfg_ack <= ack_next;
+      ack_q <= ack_next;
     end
   end
 
+  // Low from the first cycle of a reg reset, before the register clears
+  assign cfg_ack = ack_q & ~reg_rst;
+
   // Read data crosses while the core register is held by the handshake
   rri_clock_gate u_rdata_gate (
     .clk     (reg_clk),
diff --git a/rtl/rri_rename.sv b/rtl/rri_rename.sv
--- a/rtl/rri_rename.sv
+++ b/rtl/rri_rename.sv
@@ -98,6 +98,7 @@
   // ---------------------------------------------------------------------------
 
   logic                take;
+  logic                ready_q;
   logic                dec_gclk;
   logic [LANES-1:0]    r1_valid;
   dec_op_t [LANES-1:0] r1_op;
@@ -131,6 +132,8 @@
 
   logic [LANES-1:0]            lane_dst;
   logic [LANES-1:0]            lane_branch;
+  logic [LANES-1:0]            lane_mul;
+  logic [LANES-1:0]            lane_alu;
   logic [LANES-1:0]            after_branch;
   logic [LANES-1:0][2:0]       dst_rank;
 
@@ -138,6 +141,8 @@
     for (int lane = 0; lane < LANES; lane++) begin
       lane_dst[lane]    = r1_valid[lane] & r1_op[lane].dst_en;
       lane_branch[lane] = r1_valid[lane] & (r1_op[lane].cls == CLS_BRANCH);
+      lane_mul[lane]    = r1_valid[lane] & (r1_op[lane].cls == CLS_MUL);
+      lane_alu[lane]    = r1_valid[lane] & ~lane_branch[lane] & ~lane_mul[lane];
     end
   end
 
@@ -155,10 +160,53 @@
   // Bank choice
   // ---------------------------------------------------------------------------
 
-  // Destination d of the group takes the d-th bank, in rotated order, that
-  // has a free register. Destinations beyond those banks take the second
-  // register of the banks with two, in the same order. Selections stay
-  // one-hot over the rotated positions so that the picks remain shallow.
+  // A destination takes the bank of the port that dispatch will bind its op
+  // to, so that ops granted together never book one bank, whichever groups
+  // they come from. Where a bound bank is empty or two destinations share a
+  // port, the group falls back to the rotated order: destination d takes the
+  // d-th bank that has a free register, and destinations beyond those banks
+  // take the second register of the banks with two, in the same order.
+  // Selections stay one-hot over the rotated positions so that the picks
+  // remain shallow.
+  logic [LANES-1:0][1:0]              lane_port;
+  logic [LANES-1:0][BANKS-1:0]        lane_bound;
+  logic [BANKS-1:0]                   bound_taken;
+  logic                               bound_clash;
+  logic                               bound_ok;
+
+  // Port binding, as dispatch does it in R2
+  always_comb begin
+    logic [1:0] rank;
+    rank = 2'd0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      case ({alloc_branch, |lane_mul})
+        2'b00:   lane_port[lane] = rank;
+        2'b01:   lane_port[lane] = rank % 2'd3;
+        2'b10:   lane_port[lane] = rank % 2'd3 + 2'd1;
+        default: lane_port[lane] = rank % 2'd2 + 2'd1;
+      endcase
+      if (lane_branch[lane]) begin
+        lane_port[lane] = 2'd0;
+      end else if (lane_mul[lane]) begin
+        lane_port[lane] = 2'd3;
+      end
+      rank = rank + 2'(lane_alu[lane]);
+    end
+  end
+
+  always_comb begin
+    bound_taken = '0;
+    bound_clash = 1'b0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      lane_bound[lane] = {BANKS{lane_dst[lane]}} & (BANKS'(1) << lane_port[lane]);
+      bound_clash      = bound_clash | (|(bound_taken & lane_bound[lane]));
+      bound_taken      = bound_taken | lane_bound[lane];
+    end
+  end
+
+  assign bound_ok = ~bound_clash & ~(|(bound_taken & ~bank_has1));
+
+  // Rotated order
   logic [1:0]                         bank_start;
   logic [BANKS-1:0][1:0]              rotated_bank;
   logic [BANKS-1:0]                   rotated_has1;
@@ -214,17 +262,32 @@
     end
   end
 
+  logic [LANES-1:0]              rotated_valid;
+  logic [LANES-1:0][TAG_W-1:0]   rotated_tag;
+
   always_comb begin
     taken_first  = '0;
     taken_second = '0;
     for (int lane = 0; lane < LANES; lane++) begin
-      taken_first  = taken_first | lane_first[lane];
-      taken_second = taken_second | lane_second[lane];
-      alloc_valid[lane] = (|lane_first[lane]) | (|lane_second[lane]);
-      alloc_tag[lane]   = '0;
+      taken_first         = taken_first | lane_first[lane];
+      taken_second        = taken_second | lane_second[lane];
+      rotated_valid[lane] = (|lane_first[lane]) | (|lane_second[lane]);
+      rotated_tag[lane]   = '0;
       for (int i = 0; i < BANKS; i++) begin
-        alloc_tag[lane] = alloc_tag[lane] | ({TAG_W{lane_first[lane][i]}} & {rotated_bank[i], pick_first[rotated_bank[i]]});
-        alloc_tag[lane] = alloc_tag[lane] | ({TAG_W{lane_second[lane][i]}} & {rotated_bank[i], pick_second[rotated_bank[i]]});
+        rotated_tag[lane] = rotated_tag[lane] | ({TAG_W{lane_first[lane][i]}} & {rotated_bank[i], pick_first[rotated_bank[i]]});
+        rotated_tag[lane] = rotated_tag[lane] | ({TAG_W{lane_second[lane][i]}} & {rotated_bank[i], pick_second[rotated_bank[i]]});
+      end
+    end
+  end
+
+  always_comb begin
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (bound_ok) begin
+        alloc_valid[lane] = lane_dst[lane];
+        alloc_tag[lane]   = {lane_port[lane], pick_first[lane_port[lane]]};
+      end else begin
+        alloc_valid[lane] = rotated_valid[lane];
+        alloc_tag[lane]   = rotated_tag[lane];
       end
     end
   end
@@ -385,8 +448,26 @@
   // Decode ready
   // ---------------------------------------------------------------------------
 
-  // Free registers per bank after this cycle's allocation, in rotated order
-  logic [BANKS-1:0][6:0] rotated_count;
+  // Registers taken from each bank this cycle
+  logic [BANKS-1:0]      bank_first;
+  logic [BANKS-1:0]      bank_second;
+
+  always_comb begin
+    for (int b = 0; b < BANKS; b++) begin
+      bank_first[b]  = 1'b0;
+      bank_second[b] = 1'b0;
+      for (int i = 0; i < BANKS; i++) begin
+        bank_first[b]  = bank_first[b] | (taken_first[i] & (rotated_bank[i] == 2'(b)));
+        bank_second[b] = bank_second[b] | (taken_second[i] & (rotated_bank[i] == 2'(b)));
+      end
+      if (bound_ok) begin
+        bank_first[b]  = bound_taken[b];
+        bank_second[b] = 1'b0;
+      end
+    end
+  end
+
+  // Free registers per bank after this cycle's allocation
   logic [BANKS-1:0]      bank_keeps_two;
   logic [BANKS-1:0][1:0] bank_spare;
   logic [3:0]            spare_total;
@@ -394,23 +475,22 @@
 
   always_comb begin
     spare_total = '0;
-    for (int i = 0; i < BANKS; i++) begin
-      rotated_count[i] = bank_count[rotated_bank[i]];
-      case ({taken_second[i], taken_first[i]})
+    for (int b = 0; b < BANKS; b++) begin
+      case ({bank_second[b], bank_first[b]})
         2'b00: begin
-          bank_keeps_two[i] = rotated_count[i] >= 7'd2;
-          bank_spare[i]     = spare_regs(rotated_count[i], 0);
+          bank_keeps_two[b] = bank_count[b] >= 7'd2;
+          bank_spare[b]     = spare_regs(bank_count[b], 0);
         end
         2'b01: begin
-          bank_keeps_two[i] = rotated_count[i] >= 7'd3;
-          bank_spare[i]     = spare_regs(rotated_count[i], 1);
+          bank_keeps_two[b] = bank_count[b] >= 7'd3;
+          bank_spare[b]     = spare_regs(bank_count[b], 1);
         end
         default: begin
-          bank_keeps_two[i] = rotated_count[i] >= 7'd4;
-          bank_spare[i]     = spare_regs(rotated_count[i], 2);
+          bank_keeps_two[b] = bank_count[b] >= 7'd4;
+          bank_spare[b]     = spare_regs(bank_count[b], 2);
         end
       endcase
-      spare_total = spare_total + 4'(bank_spare[i]);
+      spare_total = spare_total + 4'(bank_spare[b]);
     end
   end
 
@@ -457,10 +537,14 @@
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      dec_ready <= 1'b0;
+      ready_q <= 1'b0;
     end else begin
-      dec_ready <= banks_ok & queue_ok & slots_ok & ~quiet;
+      ready_q <= banks_ok & queue_ok & slots_ok & ~quiet;
     end
   end
 
+  // The register clears only at the first edge of a reset, so the pin is
+  // also gated with the reset to stay low in the reset's first cycle
+  assign dec_ready = ready_q & ~rst;
+
 endmodule

# ------------------------------------------------------------------------------
# rev2_tb.patch  Revision 2 of the testbench and reference model
# ------------------------------------------------------------------------------

--- a/tb/rri_ref_pkg.sv
+++ b/tb/rri_ref_pkg.sv
@@ -106,6 +106,9 @@ package rri_ref_pkg;
     logic [PHYS_REGS-1:0] stamp_valid;
     logic [POS_W-1:0]     stamp [PHYS_REGS];
     logic [1:0]           bank_start;
+    bit                   bank_fixed;
+    bit                   start_held;
+    logic [1:0]           rotating_start;
     int                   d_lane [LANES];
     int                   r2_lane [LANES];
     int                   rob_lane [LANES];
@@ -150,6 +153,11 @@ package rri_ref_pkg;
     int                   cover_free_in_row_write;
     int                   cover_second_round;
     int                   cover_bank_skipped;
+    int                   cover_fixed_groups;
+    int                   cover_fixed_moved;
+    int                   cover_fixed_second_round;
+    int                   cover_fixed_skipped;
+    int                   cover_fixed_recoveries;
     int                   cover_ignored_resolution;
     int                   cover_ignored_mispredict;
     int                   cover_recoveries;
@@ -184,6 +192,11 @@ package rri_ref_pkg;
       cover_free_in_row_write   = 0;
       cover_second_round        = 0;
       cover_bank_skipped        = 0;
+      cover_fixed_groups        = 0;
+      cover_fixed_moved         = 0;
+      cover_fixed_second_round  = 0;
+      cover_fixed_skipped       = 0;
+      cover_fixed_recoveries    = 0;
       cover_ignored_resolution  = 0;
       cover_ignored_mispredict  = 0;
       cover_recoveries          = 0;
@@ -336,7 +349,10 @@ package rri_ref_pkg;
         pending_owner[t]    = -1;
         held_restore_pos[t] = '0;
       end
-      bank_start = '0;
+      bank_start     = '0;
+      bank_fixed     = 1'b0;
+      start_held     = 1'b0;
+      rotating_start = '0;
       for (int k = 0; k < LANES; k++) begin
         d_lane[k]     = -1;
         r2_lane[k]    = -1;
@@ -538,6 +554,7 @@ package rri_ref_pkg;
         recoveries_now = 1;
         cover_recoveries++;
         if (restore_q) cover_second_recovery++;
+        if (bank_fixed) cover_fixed_recoveries++;
         if (live_count() == SLOTS) cover_recovery_full_queue++;
       end
 
@@ -610,7 +627,10 @@ package rri_ref_pkg;
               end else begin
                 ops[serial].dst_tag = {2'(candidate_bank[candidate_used]),
                                        6'(candidate_index[candidate_used])};
-                if (candidate_used >= first_round) cover_second_round++;
+                if (candidate_used >= first_round) begin
+                  cover_second_round++;
+                  if (start_held) cover_fixed_second_round++;
+                end
                 candidate_used++;
               end
               alloc[ops[serial].dst_tag] = 1'b1;
@@ -638,7 +658,16 @@ package rri_ref_pkg;
           end
         end
         for (int b = 0; b < BANKS; b++) begin
-          if (bank_count[b] == 0 && candidate_used > 0) cover_bank_skipped++;
+          if (bank_count[b] == 0 && candidate_used > 0) begin
+            cover_bank_skipped++;
+            if (start_held) cover_fixed_skipped++;
+          end
+        end
+
+        // Groups held at bank 0 where a free rotation would differ
+        if (start_held && r1_any_dst) begin
+          cover_fixed_groups++;
+          if (rotating_start != 2'd0) cover_fixed_moved++;
         end
       end else if (r1_valid) begin
         for (int k = 0; k < LANES; k++) begin
@@ -790,7 +819,13 @@ package rri_ref_pkg;
       head     = head + (head_adv ? 1'b1 : 1'b0);
       tail     = tail_next;
       resolved = resolved_next;
-      if (r1_renamed && r1_any_dst) bank_start = bank_start + 1'b1;
+      if (bank_fixed) begin
+        bank_start = '0;
+      end else if (r1_renamed && r1_any_dst) begin
+        bank_start = bank_start + 1'b1;
+      end
+      if (r1_renamed && r1_any_dst) rotating_start = rotating_start + 1'b1;
+      start_held = bank_fixed;
 
       // Pipeline registers
       for (int k = 0; k < LANES; k++) begin
@@ -836,6 +871,15 @@ package rri_ref_pkg;
       end
     endfunction
 
+    // -------------------------------------------------------------------------
+    // Control register
+    // -------------------------------------------------------------------------
+
+    // A CTRL write performed in the cycle that the last edge ended
+    function void ctrl_write(logic [31:0] value);
+      bank_fixed = value[2];
+    endfunction
+
     // -------------------------------------------------------------------------
     // Status as the register port shows it
     // -------------------------------------------------------------------------
--- a/tb/rri_tb.sv
+++ b/tb/rri_tb.sv
@@ -1358,6 +1358,7 @@ module rri_tb;
     end
 
     if (!running) begin
+      if (was_running && ctrl_open) fail("bench: a CTRL write is open across a core reset");
       if (was_running || cycle == 1) begin
         abandon_traffic();
         core_resets++;
@@ -1436,6 +1437,7 @@ module rri_tb;
                        br_mispredict, br_slot);
       total_renamed    += model.renamed_now;
       total_recoveries += model.recoveries_now;
+      ctrl_step();
       history_ready_allowed[cycle] = int'(model.ready_ok);
       check_ready_high();
 
@@ -1488,6 +1490,8 @@ module rri_tb;
   // Register port host
   // ---------------------------------------------------------------------------
 
+  localparam logic [31:0] ID_VALUE = 32'h5252_4902;
+
   logic [31:0] last_rdata;
   int          last_start;
   int          last_end;
@@ -1498,6 +1502,7 @@ module rri_tb;
                             input bit start_now = 1'b0);
     int waited;
     if (!start_now) @(negedge reg_clk);
+    ctrl_open  = we && addr == 8'h01;
     cfg_we     = we;
     cfg_addr   = addr;
     cfg_wdata  = wdata;
@@ -1524,6 +1529,8 @@ module rri_tb;
         end_run();
       end
     end while (cfg_ack !== 1'b0);
+    if (ctrl_open && ctrl_pending) fail("bench: CTRL write acknowledged before its access cycle");
+    ctrl_open = 1'b0;
   endtask
 
   task automatic cfg_read(input logic [7:0] addr, output logic [31:0] data);
@@ -1587,6 +1594,57 @@ module rri_tb;
     rdata_last = cfg_rdata;
   end
 
+  // ---------------------------------------------------------------------------
+  // CTRL writes in the reference
+  // ---------------------------------------------------------------------------
+
+  bit          ctrl_open;
+  bit          ctrl_pending;
+  logic [31:0] ctrl_value;
+  int          ctrl_due;
+  int          switch_cycle;
+  bit          switch_to;
+  bit          switch_busy;
+  int          cover_switch_busy [2];
+
+  // The request register rises at this edge. The two-flop crossing puts the
+  // access in the second core cycle after the one that holds this edge, and
+  // CTRL takes the write at the end of the access cycle.
+  always @(posedge reg_clk) begin
+    if (cfg_req === 1'b1 && req_at_edge !== 1'b1 && cfg_we && cfg_addr == 8'h01) begin
+      ctrl_pending = 1'b1;
+      ctrl_value   = cfg_wdata;
+      ctrl_due     = (core_clk ? cycle + 1 : cycle) + 2;
+      if (cfg_wdata[2] != model.bank_fixed && !(reg_rst_n && reg_pin_at_reg[1:0] == 2'b11)) begin
+        fail("bench: CTRL write of bank_fixed registered next to a register reset");
+      end
+    end
+  end
+
+  // Runs after the reference edge of a running cycle. A change of bank_fixed
+  // counts as busy when groups with destinations are renamed in the access
+  // cycle and the two after it, and a change to 1 also needs a start other
+  // than 0 in the cycle after the access.
+  function automatic void ctrl_step();
+    bit busy;
+    busy = 1'b0;
+    for (int k = 0; k < LANES; k++) begin
+      if (model.r2_lane[k] >= 0 && model.ops[model.r2_lane[k]].dst_en) busy = 1'b1;
+    end
+    if (ctrl_pending && cycle >= ctrl_due) begin
+      if (ctrl_value[2] != model.bank_fixed) begin
+        switch_cycle = cycle;
+        switch_to    = ctrl_value[2];
+        switch_busy  = busy && (!ctrl_value[2] || model.bank_start != 2'd0);
+      end
+      model.ctrl_write(ctrl_value);
+      ctrl_pending = 1'b0;
+    end else if (cycle == switch_cycle + 1 || cycle == switch_cycle + 2) begin
+      switch_busy = switch_busy && busy;
+      if (cycle == switch_cycle + 2 && switch_busy) cover_switch_busy[switch_to]++;
+    end
+  endfunction
+
   // ---------------------------------------------------------------------------
   // Sequencing
   // ---------------------------------------------------------------------------
@@ -1626,6 +1684,7 @@ module rri_tb;
 
   task automatic reg_reset(int cycles);
     @(negedge reg_clk);
+    if (ctrl_open) fail("bench: a CTRL write is open across a register reset");
     reg_rst_n = 1'b0;
     repeat (cycles) @(negedge reg_clk);
     reg_rst_n = 1'b1;
@@ -1735,7 +1794,7 @@ module rri_tb;
   // ID, CTRL and STATUS just after a reset
   task automatic check_after_reset();
     logic [31:0] data;
-    expect_read(8'h00, 32'h5252_4901);
+    expect_read(8'h00, ID_VALUE);
     expect_read(8'h01, 32'h0000_0001);
     cfg_read(8'h02, data);
     if (data[8:0] != 9'd224 || data[29:24] != 6'd0 || data[21:16] < 6'd32 ||
@@ -1795,6 +1854,46 @@ module rri_tb;
     check_drained(ARCH_REGS);
     cfg_read(8'h07, data);
     if (data != 0) fail($sformatf("REPLAYS reads %0d after the conflict-free workload", data));
+
+    // Second window with bank_fixed set
+    cfg_write(8'h01, 32'h5);
+    expect_read(8'h01, 32'h5);
+    workload_mode = 1'b1;
+    front_stop    = 1'b0;
+    wait_cycles(150);
+    window_start        = cycle + 1;
+    window_renamed      = 0;
+    window_issued       = 0;
+    window_first_bubble = -1;
+    fork
+      wait_cycles(2002);
+      repeat (20) check_status_live();
+    join
+    renames = real'(window_renamed) / real'(window_cycles);
+    issues  = real'(window_issued) / real'(window_cycles);
+    $display("FIGURE renames_fixed_per_cycle %0.3f", renames);
+    $display("FIGURE issues_fixed_per_cycle %0.3f", issues);
+    if (window_first_bubble >= 0) begin
+      fail($sformatf("sustained rate with bank_fixed below 4.0: first bubble in cycle %0d (%s)",
+                     window_first_bubble, window_bubble));
+    end
+
+    // bank_fixed changed while a group is renamed in every cycle
+    for (int i = 0; i < 9; i++) begin
+      cfg_write(8'h01, i % 2 == 0 ? 32'h1 : 32'h5);
+      wait_cycles(10 + pick(20));
+    end
+    front_stop    = 1'b1;
+    workload_mode = 1'b0;
+    check_drained(ARCH_REGS);
+    expect_read(8'h01, 32'h1);
+    cfg_read(8'h07, data);
+    if (data != 0) fail($sformatf("REPLAYS reads %0d after the workload with bank_fixed", data));
+    $display("workload: bank_fixed changes with groups renamed around them, to 1 %0d, to 0 %0d",
+             cover_switch_busy[1], cover_switch_busy[0]);
+    if (cover_switch_busy[0] == 0 || cover_switch_busy[1] == 0) begin
+      fail("coverage: bank_fixed never changed both ways in full-rate traffic");
+    end
   endtask
 
   // Random traffic in phases, with drains and counter reads
@@ -1857,9 +1956,9 @@ module rri_tb;
     // Read-only and unmapped registers
     front_stop = 1'b0;
     wait_drained();
-    expect_read(8'h00, 32'h5252_4901);
+    expect_read(8'h00, ID_VALUE);
     cfg_write(8'h00, 32'hFFFF_FFFF);
-    expect_read(8'h00, 32'h5252_4901);
+    expect_read(8'h00, ID_VALUE);
     cfg_write(8'h02, 32'h0);
     cfg_read(8'h02, data);
     if (data[8:0] != 9'd224) fail($sformatf("STATUS %08x after a write", data));
@@ -1872,9 +1971,9 @@ module rri_tb;
       expect_read(8'h20 + 8'(i), {24'h0, model.map[i]});
     end
 
-    // CTRL: bit 0 read-write, bit 1 reads 0
+    // CTRL: bits 0 and 2 read-write, bit 1 reads 0
     cfg_write(8'h01, 32'hFFFF_FFFC);
-    expect_read(8'h01, 32'h0);
+    expect_read(8'h01, 32'h4);
     cfg_read(8'h04, first);
     wait_cycles(50);
     expect_read(8'h04, first);
@@ -1917,6 +2016,36 @@ module rri_tb;
     wait_cycles(100);
     expect_read(8'h06, first);
     cfg_write(8'h01, 32'h1);
+
+    // bank_fixed set and cleared while dense traffic runs
+    mix_full_percent = 90;
+    mix_gap_percent  = 0;
+    for (int i = 0; i < 24; i++) begin
+      wait_cycles(pick(40));
+      cfg_write(8'h01, i % 2 == 0 ? 32'h5 : 32'h1);
+      expect_read(8'h01, i % 2 == 0 ? 32'h5 : 32'h1);
+    end
+    set_mix_default();
+
+    // A write of 0x7 sets both bits and clears the counters
+    cfg_write(8'h01, 32'h7);
+    clear_lo = last_start;
+    clear_hi = last_end;
+    expect_read(8'h01, 32'h5);
+    wait_cycles(300);
+    cfg_read(8'h04, data);
+    check_counter("CYCLES", data, history_cycles, clear_lo, clear_hi, last_start, last_end);
+    cfg_read(8'h05, data);
+    check_counter("RENAMED", data, history_renamed, clear_lo, clear_hi, last_start, last_end);
+    check_status_live();
+    cfg_write(8'h01, 32'h1);
+    expect_read(8'h01, 32'h1);
+    $display("regport: bank_fixed changes with groups renamed around them, to 1 %0d, to 0 %0d",
+             cover_switch_busy[1], cover_switch_busy[0]);
+    if (cover_switch_busy[0] + cover_switch_busy[1] == 0) begin
+      fail("coverage: bank_fixed never changed with groups renamed around the change");
+    end
+
     random_on = 1'b0;
     check_drained(ARCH_REGS);
     cfg_read(8'h07, data);
@@ -1929,6 +2058,11 @@ module rri_tb;
     set_mix_default();
     front_stop = 1'b0;
     for (int round = 0; round < 4; round++) begin
+      // bank_fixed set before the reset in the first two rounds
+      if (round < 2) begin
+        cfg_write(8'h01, 32'h5);
+        expect_read(8'h01, 32'h5);
+      end
       random_on   = 1'b1;
       commit_mode = COMMIT_RANDOM;
       wait_cycles(250 + pick(200));
@@ -1938,9 +2072,10 @@ module rri_tb;
           core_reset(core_reset_min + pick(30));
           begin
             repeat (1 + pick(3)) @(negedge reg_clk);
-            expect_read(8'h00, 32'h5252_4901);
+            expect_read(8'h00, ID_VALUE);
           end
         join
+        expect_read(8'h01, 32'h1);
       end else begin
         // A request in the first reg_clk cycle after the pin rises
         core_reset(core_reset_min + pick(30));
@@ -1957,6 +2092,8 @@ module rri_tb;
       random_on = 1'b0;
       check_drained(8);
     end
+    $display("reset_core: groups held at bank 0 %0d", model.cover_fixed_moved);
+    if (model.cover_fixed_moved == 0) fail("coverage: no group held at bank 0 with bank_fixed set");
   endtask
 
   // Register-port reset in mid-traffic; the core runs on untouched
@@ -1965,9 +2102,16 @@ module rri_tb;
     logic [31:0] previous;
     set_mix_default();
     front_stop  = 1'b0;
+    cfg_write(8'h01, 32'h5);
+    expect_read(8'h01, 32'h5);
     random_on   = 1'b1;
     commit_mode = COMMIT_RANDOM;
     for (int round = 0; round < 4; round++) begin
+      // bank_fixed is set for the first two resets and cleared in traffic for the others
+      if (round == 2) begin
+        cfg_write(8'h01, 32'h1);
+        expect_read(8'h01, 32'h1);
+      end
       wait_cycles(150 + pick(150));
       cfg_read(8'h04, previous);
       if (round % 2 == 0) begin
@@ -1979,7 +2123,7 @@ module rri_tb;
           end
           begin
             cfg_read(8'h00, data);
-            if (data !== 32'h5252_4901) fail($sformatf("ID %08x across a register reset", data));
+            if (data !== ID_VALUE) fail($sformatf("ID %08x across a register reset", data));
           end
         join
       end else begin
@@ -1992,10 +2136,13 @@ module rri_tb;
         check_counter("CYCLES", last_rdata, history_cycles, reset_exit_cycle,
                       reset_exit_cycle, last_start, last_end);
       end
+      expect_read(8'h01, round < 2 ? 32'h5 : 32'h1);
       check_status_live();
     end
     random_on = 1'b0;
     check_drained(ARCH_REGS);
+    $display("reset_reg: groups held at bank 0 %0d", model.cover_fixed_moved);
+    if (model.cover_fixed_moved == 0) fail("coverage: no group held at bank 0 with bank_fixed set");
   endtask
 
   // Minimum-length resets, alone and together, in each cycle of a transfer
@@ -2014,7 +2161,7 @@ module rri_tb;
             if (which != 0) reg_reset(4);
           end
         join
-        if (offset % 2 == 0 && data !== 32'h5252_4901) begin
+        if (offset % 2 == 0 && data !== ID_VALUE) begin
           fail($sformatf("ID %08x with a reset at transfer cycle %0d", data, offset));
         end
         if (offset % 2 == 1 && (data[8:0] != 9'd224 || data[29:24] != 0 ||
@@ -2027,7 +2174,7 @@ module rri_tb;
           @(negedge reg_clk);
         end
         cfg_access(1'b1, 8'h01, 32'h1, 1'b1);
-        expect_read(8'h00, 32'h5252_4901);
+        expect_read(8'h00, ID_VALUE);
         if (offset % 5 == 0 && which != 1) begin
           // Traffic after the core reset, then drained
           front_stop = 1'b0;
@@ -2042,14 +2189,16 @@ module rri_tb;
   endtask
 
   // Groups whose last destination lands in the target bank, from the given
-  // rotating start: k destinations from start s end in bank s+k-1
-  function automatic void put_bank_groups(int count, int start, int target = 0);
+  // rotating start (held start with fixed): k destinations from start s end
+  // in bank s+k-1
+  function automatic void put_bank_groups(int count, int start, int target = 0,
+                                          bit fixed = 1'b0);
     int    k;
     int    arch;
     lane_op_t [3:0] lanes;
     arch = 0;
     for (int g = 0; g < count; g++) begin
-      k = (target - (start + g) % BANKS + BANKS) % BANKS + 1;
+      k = (target - (fixed ? start : start + g) % BANKS + BANKS) % BANKS + 1;
       lanes = '0;
       for (int lane = 0; lane < k; lane++) begin
         lanes[lane] = (lane == k - 1) ? fill(arch) : alu(31, 31, -1);
@@ -2126,6 +2275,33 @@ module rri_tb;
     if (model.cover_second_round == 0 || model.cover_bank_skipped == 0) begin
       fail("coverage: no second-round pick or no empty bank skipped");
     end
+
+    // Bank pressure with bank_fixed set. Every group starts at bank 0, so single
+    // destinations empty bank 0 and the groups of four after them skip it.
+    cfg_write(8'h01, 32'h5);
+    expect_read(8'h01, 32'h5);
+    put_bank_groups(32, 0, 0, 1'b1);
+    put_drain();
+    wait_script();
+    check_drained(4);
+    put_knob(KNOB_COMMIT_HOLD, 160);
+    put_bank_groups(44, 0, 0, 1'b1);
+    for (int g = 0; g < 4; g++) begin
+      put_group(fill(4 * g), fill(4 * g + 1), fill(4 * g + 2), fill(4 * g + 3));
+    end
+    put_knob(KNOB_COMMIT, COMMIT_FULL);
+    put_drain();
+    wait_script();
+    check_drained(ARCH_REGS);
+    expect_read(8'h01, 32'h5);
+    cfg_write(8'h01, 32'h1);
+    expect_read(8'h01, 32'h1);
+    $display("rename cases: bank_fixed groups held at bank 0 %0d, second-round picks %0d, empty banks skipped %0d",
+             model.cover_fixed_moved, model.cover_fixed_second_round, model.cover_fixed_skipped);
+    if (model.cover_fixed_moved == 0 || model.cover_fixed_second_round == 0 ||
+        model.cover_fixed_skipped == 0) begin
+      fail("coverage: with bank_fixed, no group held at bank 0, second-round pick or empty bank skipped");
+    end
   endtask
 
   // ---------------------------------------------------------------------------
@@ -2825,6 +3001,31 @@ module rri_tb;
              model.cover_ignored_mispredict, model.cover_max_live);
     $display("branch cases: withdrawn groups %0d, discarded takes %0d", cover_withdrawn,
              cover_discarded_take);
+
+    // Recoveries, nested ones included, with bank_fixed set
+    cfg_write(8'h01, 32'h5);
+    expect_read(8'h01, 32'h5);
+    for (int round = 0; round < 4; round++) begin
+      wrong = put_wrong(alu(pick(32), pick(32), -1), branch(-1, 1'b1), alu(pick(32), -1, -1),
+                        alu(pick(32), pick(32), pick(32)));
+      put_group_wrong(alu(pick(32), pick(32), -1), branch(1, 1'b1), alu(pick(32), -1, -1), no_op(),
+                      wrong, 1);
+      for (int g = 0; g < 8; g++) begin
+        put_group(alu(pick(32), pick(32), -1), alu(pick(32), -1, pick(32)), branch(pick(32), g == 4),
+                  alu(pick(32), -1, -1));
+      end
+    end
+    put_drain();
+    wait_script();
+    check_drained(ARCH_REGS);
+    expect_read(8'h01, 32'h5);
+    cfg_write(8'h01, 32'h1);
+    expect_read(8'h01, 32'h1);
+    $display("branch cases: recoveries with bank_fixed set %0d, groups held at bank 0 %0d",
+             model.cover_fixed_recoveries, model.cover_fixed_moved);
+    if (model.cover_fixed_recoveries == 0 || model.cover_fixed_moved == 0) begin
+      fail("coverage: no recovery or no group held at bank 0 with bank_fixed set");
+    end
   endtask
 
   // ---------------------------------------------------------------------------
@@ -2909,6 +3110,14 @@ module rri_tb;
     core_pin_at_reg   = '0;
     reg_pin_at_reg    = '0;
     req_at_edge       = 1'b0;
+    ctrl_open         = 1'b0;
+    ctrl_pending      = 1'b0;
+    ctrl_value        = '0;
+    ctrl_due          = 0;
+    switch_cycle      = -10;
+    switch_to         = 1'b0;
+    switch_busy       = 1'b0;
+    cover_switch_busy = '{0, 0};
     set_mix_default();
     abandon_traffic();
 

# ------------------------------------------------------------------------------
# mend_tb.patch  Testbench and reference model of the mended RTL
# ------------------------------------------------------------------------------

--- a/tb/rri_ref_pkg.sv
+++ b/tb/rri_ref_pkg.sv
@@ -157,6 +157,8 @@
     int                   cover_full_queue;
     int                   cover_recovery_full_queue;
     int                   cover_max_live;
+    int                   cover_bound_groups;
+    int                   cover_rotating_groups;
     logic [PHYS_REGS-1:0] cover_stamp_restored;
     logic [PHYS_REGS-1:0] cover_held_restored;
 
@@ -191,6 +193,8 @@
       cover_full_queue          = 0;
       cover_recovery_full_queue = 0;
       cover_max_live            = 0;
+      cover_bound_groups        = 0;
+      cover_rotating_groups     = 0;
       cover_stamp_restored      = '0;
       cover_held_restored       = '0;
     endfunction
@@ -509,6 +513,8 @@
       int                   serial;
       int                   first_round;
       logic [PHYS_REGS-1:0] free_now;
+      bit                   bound_ok;
+      logic [PORTS-1:0]     bound_used;
 
       free_now       = free;
       now            = cycle;
@@ -594,6 +600,39 @@
           if (bank_count[b] >= 1) first_round++;
         end
 
+        // Bound choice: each destination takes the lowest free register of
+        // the bank of the port that dispatch binds its op to, provided that
+        // every such bank has a free register and no two destinations share
+        // a port. Otherwise the rotating candidates above stand.
+        bind_ports(d_lane);
+        bound_ok   = 1'b1;
+        bound_used = '0;
+        for (int k = 0; k < LANES; k++) begin
+          if (d_lane[k] >= 0 && ops[d_lane[k]].dst_en) begin
+            if (bound_used[ops[d_lane[k]].port] || bank_count[ops[d_lane[k]].port] == 0) begin
+              bound_ok = 1'b0;
+            end
+            bound_used[ops[d_lane[k]].port] = 1'b1;
+          end
+        end
+        if (bound_ok && bound_used != '0) begin
+          cover_bound_groups++;
+          candidate_count = 0;
+          for (int k = 0; k < LANES; k++) begin
+            if (d_lane[k] >= 0 && ops[d_lane[k]].dst_en) begin
+              candidate_bank[candidate_count]  = ops[d_lane[k]].port;
+              candidate_index[candidate_count] = bank_first[ops[d_lane[k]].port];
+              candidate_count++;
+            end
+          end
+          // A bound group has no second round and skips no bank, so the
+          // coverage of both below counts rotating groups only
+          first_round = candidate_count;
+          for (int b = 0; b < BANKS; b++) bank_count[b] = 1;
+        end else if (bound_used != '0) begin
+          cover_rotating_groups++;
+        end
+
         for (int k = 0; k < LANES; k++) begin
           serial = d_lane[k];
           if (serial >= 0) begin
--- a/tb/rri_tb.sv
+++ b/tb/rri_tb.sv
@@ -257,6 +257,20 @@
 
   // Coverage of the decode link
   int               cover_withdrawn;
+
+  // Conflict streams of the workload run (replay storm)
+  int               storm_mode;
+  int               storm_group;
+  int               storm_dst;
+  int               storm_port0;
+  int               storm_hist [$];
+  int               storm_serial;
+  bit               storm_conflict;
+
+  // Outputs in the first cycle of a core reset
+  bit               offer_in_reset;
+  logic             busy_last;
+  int               cover_reset_busy;
   int               cover_discarded_take;
   int               cover_wait_low;
 
@@ -556,6 +570,67 @@
     return int'(span) + LANES <= 120;
   endfunction
 
+  // Conflict streams: four ops a group, every ALU op with a destination and
+  // no source. Stream 1 has four ALU ops in every group; stream 2 has a
+  // branch in lane 0 of one group of three and in lane 1 of the next. Lane 0
+  // of a group of four ALU ops, bound to port 0, writes x24..x31 in turn,
+  // the other destinations cycle through x0..x23. The conflict group is the
+  // next group of four ALU ops after storm_conflict is set: its lane 0 reads
+  // two registers of one bank and its lane 1 a third, taken from the
+  // destinations of the groups two to ten back that neither the group before
+  // nor the conflict group writes, by the reference's map, bank 0 first (in
+  // both streams three such registers lie in bank 0).
+  function automatic void storm_next(output lane_op_t [3:0] lanes);
+    int kind;
+    int n;
+    int r;
+    bit seen;
+    int src [$];
+    bit taken [ARCH_REGS];
+    kind = (storm_mode == 2) ? storm_group % 3 : 2;
+    for (int k = 0; k < LANES; k++) begin
+      if ((kind == 0 && k == 0) || (kind == 1 && k == 1)) begin
+        lanes[k] = branch(-1, 1'b0);
+      end else if (kind == 2 && k == 0) begin
+        lanes[k] = fill(24 + storm_port0 % 8);
+        storm_port0++;
+      end else begin
+        lanes[k]  = fill(storm_dst);
+        storm_dst = (storm_dst + 1) % 24;
+      end
+    end
+    n = storm_hist.size() / LANES;
+    if (storm_conflict && kind == 2 && n >= 10) begin
+      for (int a = 0; a < ARCH_REGS; a++) taken[a] = 1'b0;
+      for (int i = (n - 1) * LANES; i < n * LANES; i++) begin
+        if (storm_hist[i] >= 0) taken[storm_hist[i]] = 1'b1;
+      end
+      for (int k = 0; k < LANES; k++) begin
+        if (lanes[k].dst_en) taken[lanes[k].dst] = 1'b1;
+      end
+      for (int b = 0; b < BANKS && src.size() < 3; b++) begin
+        src.delete();
+        for (int i = (n - 1) * LANES - 1; i >= (n - 10) * LANES && src.size() < 3; i--) begin
+          r    = storm_hist[i];
+          seen = 1'b0;
+          foreach (src[j]) if (src[j] == r) seen = 1'b1;
+          if (r >= 0 && !taken[r] && !seen && int'(model.map[r][7:6]) == b) src.push_back(r);
+        end
+      end
+      if (src.size() == 3) begin
+        lanes[0]       = alu(int'(lanes[0].dst), src[0], src[1]);
+        lanes[1]       = alu(int'(lanes[1].dst), src[2], -1);
+        storm_conflict = 1'b0;
+        storm_serial   = model.ops.size();
+      end
+    end
+    for (int k = 0; k < LANES; k++) begin
+      storm_hist.push_back(lanes[k].dst_en ? int'(lanes[k].dst) : -1);
+    end
+    while (storm_hist.size() > 12 * LANES) void'(storm_hist.pop_front());
+    storm_group++;
+  endfunction
+
   // Picks what the front end presents in a cycle with no group waiting
   function automatic void next_group();
     lane_op_t [3:0] lanes;
@@ -589,6 +664,12 @@
       return;
     end
 
+    if (storm_mode != 0) begin
+      storm_next(lanes);
+      emit_group(lanes, 0, 0);
+      return;
+    end
+
     if (workload_mode) begin
       for (int k = 0; k < LANES; k++) begin
         lanes[k] = alu(4 * (workload_group % 8) + k, 4 * ((workload_group + 7) % 8) + k,
@@ -1182,7 +1263,7 @@
   // Inputs while the core domain is in reset carry random values, which the
   // partition must ignore
   function automatic void reset_pins();
-    dec_valid      = LANES'(random_word());
+    dec_valid      = offer_in_reset ? '1 : LANES'(random_word());
     for (int k = 0; k < LANES; k++) begin
       dec_uid[k*UID_W +: UID_W]      = UID_W'(random_word());
       dec_opcode[k*OPC_W +: OPC_W]   = OPC_W'(random_word());
@@ -1348,6 +1429,18 @@
     was_running   = running;
     running       = pin && core_pin_history[0] && core_pin_history[1];
 
+    // The core domain is in reset from two cycles after the pin falls: the
+    // outputs are low from that first cycle on, and no group is taken
+    if (!core_pin_history[1] && core_pin_history[2] && cycle > 4) begin
+      if (dec_ready !== 1'b0 || rob_valid !== '0 ||
+          {iss0_valid, iss1_valid, iss2_valid, iss3_valid} !== '0) begin
+        fail($sformatf("outputs active in the first cycle of a core reset: dec_ready %b (dec_valid %b) rob_valid %b iss %b",
+                       dec_ready, dec_valid, rob_valid, {iss3_valid, iss2_valid, iss1_valid, iss0_valid}));
+      end
+      if (busy_last) cover_reset_busy++;
+    end
+    busy_last = (dec_ready === 1'b1) && ({iss0_valid, iss1_valid, iss2_valid, iss3_valid} != '0);
+
     // Registered outputs reset at the previous edge
     if (in_reset_last && cycle > 4) begin
       if (dec_ready !== 1'b0 || rob_valid !== '0 ||
@@ -1566,6 +1659,9 @@
       if (cfg_ack === 1'b1 && !core_pin_at_reg[2]) begin
         fail("cfg_ack high while the core domain is in reset");
       end
+      if (cfg_ack === 1'b1 && !reg_pin_at_reg[1] && reg_pin_at_reg[2]) begin
+        fail("cfg_ack high in the first cycle of a register-domain reset");
+      end
       if (cfg_ack === 1'b1 && !reg_pin_at_reg[2]) begin
         fail("cfg_ack high while the register domain is in reset");
       end
@@ -1761,6 +1857,286 @@
     mix_gap_percent        = 8;
   endtask
 
+  // One bank conflict in a conflict-free stream: lane 1 of the conflict group
+  // is replayed once, and the stream must then run at four renames and four
+  // issues in every cycle of a second steady window. Both streams run from
+  // the workload; REPLAYS must rise by exactly one in each, and the counters
+  // are cleared after them (ctrl is CTRL without the clear bit), so that
+  // REPLAYS reads 0 again after the drain.
+  task automatic run_conflict_streams(logic [31:0] ctrl, string suffix);
+    logic [31:0] replays_before;
+    logic [31:0] replays_after;
+    real         renames;
+    real         issues;
+    string       name;
+    bit          stop_before;
+    bit          workload_before;
+    stop_before     = front_stop;
+    workload_before = workload_mode;
+    cfg_read(8'h07, replays_before);
+    if (replays_before != 0) begin
+      fail($sformatf("REPLAYS reads %0d after the conflict-free workload%s", replays_before, suffix));
+    end
+    for (int stream = 1; stream <= 2; stream++) begin
+      name          = (stream == 1) ? "alu" : "branch";
+
+      // The queue drains first: a replay leaves its port one op behind the
+      // others while the stream runs, which would keep the next conflict's
+      // lanes out of one arbitration cycle
+      storm_mode    = 0;
+      front_stop    = 1'b1;
+      wait_cycles(40);
+      commit_mode   = COMMIT_FULL;
+      storm_mode    = stream;
+      storm_group   = 0;
+      storm_hist.delete();
+      workload_mode = 1'b0;
+      front_stop    = 1'b0;
+      wait_cycles(300);
+      storm_conflict = 1'b1;
+      while (storm_conflict) @(posedge core_clk);
+      wait_cycles(30);
+      window_start        = cycle + 1;
+      window_cycles       = 2000;
+      window_renamed      = 0;
+      window_issued       = 0;
+      window_first_bubble = -1;
+      wait_cycles(2002);
+      renames = real'(window_renamed) / real'(window_cycles);
+      issues  = real'(window_issued) / real'(window_cycles);
+      $display("FIGURE renames_after_conflict_%s%s_per_cycle %0.3f", name, suffix, renames);
+      $display("FIGURE issues_after_conflict_%s%s_per_cycle %0.3f", name, suffix, issues);
+      cfg_read(8'h07, replays_after);
+      $display("workload: %s stream%s conflict: uid %0d reads %02x %02x, uid %0d reads %02x, issued in cycles %0d and %0d",
+               name, suffix, model.ops[storm_serial].uid, model.ops[storm_serial].src1_tag,
+               model.ops[storm_serial].src2_tag, model.ops[storm_serial+1].uid,
+               model.ops[storm_serial+1].src1_tag, model.ops[storm_serial].issue_cycle,
+               model.ops[storm_serial+1].issue_cycle);
+      $display("workload: %s stream%s after one bank conflict: %0.3f renames and %0.3f issues a cycle, REPLAYS rose by %0d",
+               name, suffix, renames, issues, replays_after - replays_before);
+      if (window_renamed != 4 * window_cycles || window_issued != 4 * window_cycles) begin
+        fail($sformatf("%s stream%s after one bank conflict: %0.3f renames and %0.3f issues a cycle, not 4.0",
+                       name, suffix, renames, issues));
+        $error("%s stream%s after one bank conflict: %0.3f renames and %0.3f issues a cycle, not 4.0",
+               name, suffix, renames, issues);
+      end
+      if (window_first_bubble >= 0) begin
+        fail($sformatf("%s stream%s after one bank conflict: first bubble in cycle %0d (%s)", name,
+                       suffix, window_first_bubble, window_bubble));
+      end
+      if (replays_after - replays_before != 1) begin
+        fail($sformatf("%s stream%s: REPLAYS rose by %0d, one replay expected for the one conflict",
+                       name, suffix, replays_after - replays_before));
+      end
+      replays_before = replays_after;
+    end
+    // The workload writes its registers again before the counters are
+    // cleared, so that a workload after this reads each of them in its own
+    // bank again
+    storm_mode    = 0;
+    workload_mode = 1'b1;
+    front_stop    = 1'b0;
+    wait_cycles(100);
+    workload_mode = workload_before;
+    front_stop    = stop_before;
+    cfg_write(8'h01, ctrl | 32'h2);
+    window_cycles = 2000;
+  endtask
+
+  // Outputs low from the first cycle of a core reset: the pin falls while the
+  // workload offers a group in every cycle with four ops issuing in every
+  // cycle, and groups stay offered on the decode pins through the reset
+  task automatic run_reset_edges();
+    commit_mode    = COMMIT_FULL;
+    offer_in_reset = 1'b1;
+    front_stop     = 1'b0;
+    for (int round = 0; round < 6; round++) begin
+      workload_mode = 1'b1;
+      wait_cycles(160 + 7 * round);
+      core_reset(core_reset_min + pick(8));
+      wait_running();
+    end
+    wait_cycles(160);
+    workload_mode  = 1'b0;
+    offer_in_reset = 1'b0;
+    check_drained(8);
+    $display("reset_core: core resets entered with a group offered and ops issuing %0d", cover_reset_busy);
+    if (cover_reset_busy == 0) fail("coverage: no core reset entered with dec_ready high and ops issuing");
+  endtask
+
+  // A read performed just before a core reset keeps the value of its access
+  // cycle. The request is raised with the pin high; the core performs the
+  // access and sets its flag before the reg_clk edge r1 at which the
+  // acknowledge synchronizer first samples it, core_rst_n falls 50 ps after
+  // r1 and stays low for the minimum length, and cfg_ack rises at r3 inside
+  // the reset. The host holds the request across the reset, and it is
+  // performed once more after the reset. MAP entry 6, written by one op
+  // after a reset, STATUS with commits held and CYCLES are read.
+  task automatic run_read_across_reset();
+    logic [7:0]  addr;
+    logic [31:0] expected;
+    logic [31:0] after;
+    logic [31:0] first;
+    logic [31:0] second;
+    real         start;
+    real         phase;
+    int          read_first;
+    int          read_last;
+    int          waited;
+    int          rises;
+    bit          ack_seen;
+    for (int which = 0; which < 3; which++) begin
+      addr = (which == 0) ? 8'h26 : ((which == 1) ? 8'h02 : 8'h04);
+
+      // A fresh core: one op writes x6 (MAP 6 then reads 0x08, reset value
+      // 0x81), and for STATUS 12 more registers are held by their commits
+      front_stop = 1'b1;
+      core_reset(core_reset_min);
+      wait_running();
+      wait_cycles(4);
+      init_left   = 0;
+      commit_mode = (which == 1) ? COMMIT_HOLD : COMMIT_FULL;
+      put_group(fill(6), no_op(), no_op(), no_op());
+      if (which == 1) begin
+        for (int g = 0; g < 3; g++) put_group(fill(8 + g), fill(12 + g), fill(16 + g), fill(20 + g));
+      end
+      front_stop = 1'b0;
+      wait_script();
+      wait_cycles(40);
+      front_stop = 1'b1;
+      if (model.map[6] !== 8'h08) begin
+        fail($sformatf("bench: x6 maps to %02x after one op wrote it, 08 expected", model.map[6]));
+      end
+      case (which)
+        0:       expected = {24'h0, model.map[6]};
+        1:       expected = {2'b0, 6'(model.live_count()), 2'b0, 6'(iq_depth), 7'b0,
+                             9'(model.free_count())};
+        default: expected = '0;
+      endcase
+      after = (which == 0) ? {24'h0, reset_tag(6)} : ((which == 1) ? {2'b0, 6'd0, 2'b0, 6'(iq_depth), 7'b0, 9'd224} : '0);
+
+      // The pin must fall in the first half of a core cycle, where the
+      // bench drives it at the falling edge of the same cycle
+      do begin
+        @(negedge reg_clk);
+        phase = $realtime + 15.05 - core_half;
+        phase = phase - 2.0 * core_half * $floor(phase / (2.0 * core_half));
+      end while (phase < 0.1 || phase > core_half - 0.1);
+      start      = $realtime;
+      cfg_we     = 1'b0;
+      cfg_addr   = addr;
+      cfg_wdata  = '0;
+      cfg_req    = 1'b1;
+      last_start = cycle;
+      read_first = cycle;
+      #(15.05);
+      read_last       = cycle;
+      core_rst_n      = 1'b0;
+      core_reset_hold = core_reset_min;
+
+      // First acknowledge, inside the reset
+      waited = 0;
+      do begin
+        @(negedge reg_clk);
+        waited++;
+      end while (cfg_ack !== 1'b1 && waited < 20);
+      first = cfg_rdata;
+      if ($realtime - start > 40.5 || $realtime - start < 39.5) begin
+        fail($sformatf("bench: read of %02x across a core reset acknowledged %0.3f ns after the request, not at r3",
+                       addr, $realtime - start));
+      end
+      if (which == 2) begin
+        check_counter("CYCLES read across a core reset", first, history_cycles, reset_exit_cycle,
+                      reset_exit_cycle, read_first, read_last);
+      end else if (first !== expected) begin
+        fail($sformatf("register %02x read across a core reset returns %08x, %08x at its access",
+                       addr, first, expected));
+      end
+
+      // The request is still high: performed once after the reset
+      rises  = 1;
+      waited = 0;
+      do begin
+        @(negedge reg_clk);
+        waited++;
+      end while (cfg_ack !== 1'b0 && waited < 20);
+      waited = 0;
+      do begin
+        @(negedge reg_clk);
+        waited++;
+      end while (cfg_ack !== 1'b1 && waited < 40);
+      if (cfg_ack !== 1'b1) begin
+        fail($sformatf("register %02x: the request held across a core reset is not performed after it",
+                       addr));
+        end_run();
+      end
+      second    = cfg_rdata;
+      read_last = cycle;
+      ack_seen  = 1'b1;
+      cfg_req   = 1'b0;
+      if (which == 2) begin
+        check_counter("CYCLES read after a core reset", second, history_cycles, reset_exit_cycle,
+                      reset_exit_cycle, reset_exit_cycle, read_last);
+      end else if (second !== after) begin
+        fail($sformatf("register %02x read again after a core reset returns %08x, %08x expected",
+                       addr, second, after));
+      end
+      waited = 0;
+      do begin
+        @(negedge reg_clk);
+        waited++;
+        if (cfg_ack === 1'b1 && !ack_seen) rises++;
+        ack_seen = (cfg_ack === 1'b1);
+      end while (waited < 12);
+      if (cfg_ack !== 1'b0 || rises != 1) begin
+        fail($sformatf("register %02x: cfg_ack %b after the request fell", addr, cfg_ack));
+      end
+      $display("reset_core: %02x read across a core reset: %08x at r3 (%08x at the access), %08x after the reset",
+               addr, first, expected, second);
+      commit_mode = COMMIT_FULL;
+    end
+
+    // Registers written again by the fills after the reset, then drained
+    front_stop = 1'b0;
+    while (init_left != 0 || presenting) @(posedge core_clk);
+    check_drained(ARCH_REGS);
+  endtask
+
+  // cfg_ack low from the first cycle of a reg reset: the pin falls while
+  // cfg_ack is high, in the cycle in which the host sees it or one or two
+  // cycles later
+  task automatic run_ack_reg_reset();
+    logic [31:0] data;
+    int          waited;
+    front_stop = 1'b1;
+    wait_drained();
+    for (int round = 0; round < 3; round++) begin
+      @(negedge reg_clk);
+      cfg_we   = 1'b0;
+      cfg_addr = 8'h21;
+      cfg_req  = 1'b1;
+      waited   = 0;
+      do begin
+        @(negedge reg_clk);
+        waited++;
+      end while (cfg_ack !== 1'b1 && waited < 20);
+      if (cfg_ack !== 1'b1) fail("bench: no acknowledge before the register reset");
+      if (cfg_rdata !== {24'h0, model.map[1]}) begin
+        fail($sformatf("MAP x1 reads %08x, expected %02x", cfg_rdata, model.map[1]));
+      end
+      repeat (round) @(negedge reg_clk);
+      cfg_req   = 1'b0;
+      reg_rst_n = 1'b0;
+      repeat (4) @(negedge reg_clk);
+      reg_rst_n = 1'b1;
+      repeat (4) @(negedge reg_clk);
+      cfg_read(8'h21, data);
+      if (data !== {24'h0, model.map[1]}) begin
+        fail($sformatf("MAP x1 reads %08x after a register reset, expected %02x", data, model.map[1]));
+      end
+    end
+  endtask
+
   // Sustained workload: four ALU ops a group, no bank conflicts
   task automatic run_workload();
     logic [31:0] data;
@@ -1791,6 +2167,7 @@
       fail($sformatf("sustained rate below 4.0: first bubble in cycle %0d (%s)",
                      window_first_bubble, window_bubble));
     end
+    run_conflict_streams(32'h1, "");
     workload_mode = 1'b0;
     check_drained(ARCH_REGS);
     cfg_read(8'h07, data);
@@ -2059,6 +2436,184 @@
     end
   endfunction
 
+  // The groups of put_bank_groups under the bank choice by bound port. A
+  // group of k >= 2 destinations has multiplies in lanes 0 and 1, which
+  // share port 3, so it takes the rotating start as put_bank_groups' groups
+  // do: k destinations from start s end in bank s+k-1, the last lane writes
+  // the next of x0..x30 and the others x31. A group of one destination (s is
+  // the target) is bound: a multiply for bank 3, else an ALU op in the lane
+  // of the target's rank, after ALU ops without a destination.
+  function automatic void put_bound_groups(int count, int start, int target = 0);
+    int             k;
+    int             arch;
+    lane_op_t [3:0] lanes;
+    arch = 0;
+    for (int g = 0; g < count; g++) begin
+      k     = (target - (start + g) % BANKS + BANKS) % BANKS + 1;
+      lanes = '0;
+      if (k >= 2) begin
+        for (int lane = 0; lane < k; lane++) begin
+          if (lane < 2) lanes[lane] = mul((lane == k - 1) ? arch : 31, 31, -1);
+          else          lanes[lane] = (lane == k - 1) ? fill(arch) : alu(31, 31, -1);
+        end
+      end else if (target == 3) begin
+        lanes[0] = mul(arch, -1, -1);
+      end else begin
+        for (int lane = 0; lane < target; lane++) lanes[lane] = alu(-1, 31, -1);
+        lanes[target] = fill(arch);
+      end
+      arch = (arch + 1) % 31;
+      put_group(lanes[0], lanes[1], lanes[2], lanes[3]);
+    end
+  endfunction
+
+  // Margin case of the register condition. Every bank is brought to 3 free
+  // with commits held, then a group of two multiplies, which share port 3,
+  // takes its banks from the rotating start and leaves those two banks at 2.
+  // Every bank still keeps two registers, so dec_ready must be high in the
+  // next cycle, while one bank counted short of that holds it low.
+  task automatic run_margin_case();
+    int counts [BANKS];
+    int first_bank;
+    int second_bank;
+    int groups;
+    int waited;
+    bit renamed;
+    commit_mode      = COMMIT_FULL;
+    commit_hold_left = 0;
+    front_stop       = 1'b0;
+    wide_window      = 1'b1;
+
+    // Committed map spread evenly, eight registers in each bank
+    for (int g = 0; g < 8; g++) begin
+      put_group(fill(4 * g), fill(4 * g + 1), fill(4 * g + 2), fill(4 * g + 3));
+    end
+    put_drain();
+    wait_script();
+    check_drained(4);
+    for (int b = 0; b < BANKS; b++) begin
+      if (model.bank_free(b) != model.bank_free(0)) begin
+        fail($sformatf("bench: margin case starts from free counts %0d %0d %0d %0d", model.bank_free(0),
+                       model.bank_free(1), model.bank_free(2), model.bank_free(3)));
+        end_run();
+      end
+    end
+
+    // Bound groups of four down to 3 free in each bank, then the multiplies
+    groups      = model.bank_free(0) - 3;
+    mark_serial = -1;
+    put_knob(KNOB_COMMIT, COMMIT_HOLD);
+    for (int g = 0; g < groups; g++) begin
+      put_group(fill(4 * (g % 8)), fill(4 * (g % 8) + 1), fill(4 * (g % 8) + 2), fill(4 * (g % 8) + 3));
+    end
+    put_gap(16);
+    put_knob(KNOB_MARK, 0);
+    put_group(mul(0, -1, -1), mul(1, -1, -1), no_op(), no_op());
+
+    // dec_ready of the cycle after the multiplies' R1 cycle
+    waited  = 0;
+    renamed = 1'b0;
+    while (!renamed) begin
+      @(posedge core_clk);
+      waited++;
+      if (waited > 5000) begin
+        fail("bench: the margin group was not renamed");
+        end_run();
+      end
+      for (int k = 0; k < LANES; k++) begin
+        if (mark_serial >= 0 && model.r2_lane[k] == mark_serial) renamed = 1'b1;
+      end
+    end
+    #(core_half / 2.0);
+    for (int b = 0; b < BANKS; b++) counts[b] = model.bank_free(b);
+    first_bank  = int'(model.ops[mark_serial].dst_tag[TAG_W-1 -: 2]);
+    second_bank = int'(model.ops[mark_serial + 1].dst_tag[TAG_W-1 -: 2]);
+    $display("margin case: two multiplies took banks %0d and %0d, free %0d %0d %0d %0d after them, dec_ready %b",
+             first_bank, second_bank, counts[0], counts[1], counts[2], counts[3], dec_ready);
+    for (int b = 0; b < BANKS; b++) begin
+      if (counts[b] != ((b == first_bank || b == second_bank) ? 2 : 3) ||
+          second_bank != (first_bank + 1) % BANKS || !model.ready_ok) begin
+        fail("bench: the margin case missed its free counts");
+        end_run();
+      end
+    end
+    if (dec_ready !== 1'b1) begin
+      fail($sformatf("dec_ready low after two multiplies left banks %0d and %0d at 2 free and the others at 3",
+                     first_bank, second_bank));
+    end
+
+    put_knob(KNOB_COMMIT, COMMIT_FULL);
+    put_drain();
+    wait_script();
+    check_drained(4);
+    wide_window = 1'b0;
+  endtask
+
+  // cfg_rdata held in a core reset. A read of CTRL is raised after a read of
+  // ID, and the pin falls 50 ps after the first core edge that samples the
+  // request, so the access is done in the last core cycle before the reset
+  // and its flag is cleared before reg_clk can sample it. cfg_rdata must keep
+  // the ID value while the pin is low. The request is held across the reset
+  // and is performed once after it.
+  task automatic run_rdata_across_reset();
+    logic [31:0] held_data;
+    int          waited;
+    front_stop = 1'b1;
+    wait_drained();
+    for (int round = 0; round < 3; round++) begin
+      cfg_read(8'h00, held_data);
+      @(negedge reg_clk);
+      cfg_we     = 1'b0;
+      cfg_addr   = 8'h01;
+      cfg_wdata  = '0;
+      cfg_req    = 1'b1;
+      last_start = cycle;
+      @(posedge reg_clk);
+      @(posedge core_clk);
+      #(0.05);
+      core_rst_n      = 1'b0;
+      core_reset_hold = core_reset_min + 8 * round;
+
+      // Held while the pin is low
+      waited = 0;
+      do begin
+        @(negedge reg_clk);
+        waited++;
+        if (cfg_ack !== 1'b0) begin
+          fail("bench: cfg_ack rose for a read whose flag the core reset cleared");
+          end_run();
+        end
+        if (cfg_rdata !== held_data) begin
+          fail($sformatf("cfg_rdata changed from %08x to %08x in a core reset", held_data, cfg_rdata));
+        end
+      end while (core_rst_n !== 1'b1 && waited < 40);
+
+      // Performed after the reset
+      waited = 0;
+      do begin
+        @(negedge reg_clk);
+        waited++;
+      end while (cfg_ack !== 1'b1 && waited < 40);
+      if (cfg_ack !== 1'b1) begin
+        fail("register 01: the request held across a core reset is not performed after it");
+        end_run();
+      end
+      if (cfg_rdata !== 32'h1) begin
+        fail($sformatf("CTRL reads %08x after a core reset, 00000001 expected", cfg_rdata));
+      end
+      $display("reset_core: CTRL read cut off by a core reset: cfg_rdata %08x through the reset, %08x after it",
+               held_data, cfg_rdata);
+      cfg_req = 1'b0;
+      waited  = 0;
+      do begin
+        @(negedge reg_clk);
+        waited++;
+      end while (cfg_ack !== 1'b0 && waited < 20);
+      if (cfg_ack !== 1'b0) fail("register 01: cfg_ack stays high after the request fell");
+      wait_running();
+    end
+  endtask
+
   // Rename cases: chains, frees at recovery events, bank pressure
   task automatic run_rename_cases();
     // Cross-group chains at full rate
@@ -2101,12 +2656,12 @@
     // write x0..x30 and the others x31, which leaves the committed map in bank 0; then
     // commits are held until bank 0 runs empty.
     for (int round = 0; round < 2; round++) begin
-      put_bank_groups(32, int'(model.bank_start));
+      put_bound_groups(32, int'(model.bank_start));
       put_drain();
       wait_script();
       check_drained(4);
       put_knob(KNOB_COMMIT_HOLD, 160);
-      put_bank_groups(44, int'(model.bank_start));
+      put_bound_groups(44, int'(model.bank_start));
       put_knob(KNOB_COMMIT, COMMIT_FULL);
       put_drain();
       wait_script();
@@ -2169,13 +2724,13 @@
     front_stop        = 1'b0;
     for (int bank = 0; bank < BANKS; bank++) begin
       for (int round = 0; round < 2; round++) begin
-        put_bank_groups(31, int'(model.bank_start), bank);
+        put_bound_groups(31, int'(model.bank_start), bank);
         put_drain();
         wait_script();
         check_drained(4);
         if (round == 1) begin
           put_knob(KNOB_COMMIT, COMMIT_HOLD);
-          put_bank_groups(model.bank_free(bank), int'(model.bank_start), bank);
+          put_bound_groups(model.bank_free(bank), int'(model.bank_start), bank);
           put_knob(KNOB_COMMIT, COMMIT_FULL);
           put_drain();
           wait_script();
@@ -2261,13 +2816,48 @@
                                     int floor_free, bit branch_inside);
     for (int groups = 1; groups <= 240; groups++) begin
       if (shape_try(free_now, start, target, floor_free, groups) &&
-          (!branch_inside || shape_sizes[groups-1] < LANES)) begin
+          (!branch_inside || shape_sizes[groups-1] < LANES) &&
+          !(shape_sizes[groups-1] == 1 && (start + groups - 1) % BANKS == 0)) begin
         return 1'b1;
       end
     end
     return 1'b0;
   endfunction
 
+  // One group of a shape plan under the bank choice by bound port: size
+  // destinations in banks first to first+size-1. With two or more, lanes 0
+  // and 1 are multiplies, which share port 3, so the group takes the
+  // rotating start, which gives those banks in lane order; the branch, where
+  // there is one, follows them. A single destination is bound: a multiply
+  // for bank 3, else an ALU op of the bank's rank among the ALU ops (after
+  // ALU ops without a destination), or of rank first-1 beside the branch,
+  // which takes port 0 (the plan has no single destination for bank 0
+  // beside the branch).
+  function automatic void shape_lanes(int first, int size, bit with_branch,
+                                      output lane_op_t [3:0] lanes);
+    int rank;
+    int branch_lane;
+    lanes = '0;
+    if (size >= 2) begin
+      for (int lane = 0; lane < size; lane++) begin
+        lanes[lane] = (lane < 2) ? mul(pick(ARCH_REGS), pick(ARCH_REGS), -1)
+                                 : alu(pick(ARCH_REGS), pick(ARCH_REGS), -1);
+      end
+    end else if (first == 3) begin
+      lanes[0] = mul(pick(ARCH_REGS), pick(ARCH_REGS), -1);
+    end else begin
+      rank = with_branch ? first - 1 : first;
+      for (int lane = 0; lane < rank; lane++) lanes[lane] = alu(-1, pick(ARCH_REGS), -1);
+      lanes[rank] = alu(pick(ARCH_REGS), pick(ARCH_REGS), -1);
+    end
+    if (with_branch) begin
+      for (int lane = LANES - 1; lane >= 0; lane--) begin
+        if (!lanes[lane].valid) branch_lane = lane;
+      end
+      lanes[branch_lane] = branch(-1, 1'b1);
+    end
+  endfunction
+
   // Free-list cases. For each bank in turn the committed map is moved to the
   // bank's 31 highest registers, so that its last free registers lie in the
   // middle of the bank. With commits held, groups bring this bank to 3 free
@@ -2287,6 +2877,7 @@
     int             base;
     int             stale_base;
     int             waited;
+    int             shape_start;
     bit             short_case;
     bit             found;
     bit             branch_inside;
@@ -2306,12 +2897,12 @@
       short_case = (round % 2 == 1);
 
       // Committed map into the next bank, then to the top of the home bank
-      put_bank_groups(ARCH_REGS - 1, int'(model.bank_start), (home + 1) % BANKS);
+      put_bound_groups(ARCH_REGS - 1, int'(model.bank_start), (home + 1) % BANKS);
       put_drain();
       wait_script();
       check_drained(4);
       commit_mode = COMMIT_HOLD;
-      put_bank_groups(model.bank_free(home), int'(model.bank_start), home);
+      put_bound_groups(model.bank_free(home), int'(model.bank_start), home);
       wait_script();
       commit_mode = COMMIT_FULL;
       put_drain();
@@ -2336,6 +2927,7 @@
             target[others[low]]           = short_case ? 2 : 3;
             target[others[3 - one - low]] = -1;
             found = shape_plan(free_now, int'(model.bank_start), target, 8, short_case);
+            shape_start = int'(model.bank_start);
           end
         end
       end
@@ -2353,12 +2945,8 @@
       branch_inside = shape_sizes[last] < LANES;
       wrong         = put_wrong(fill(0), fill(1), fill(2), fill(3));
       for (int g = 0; g <= last; g++) begin
-        lanes = '0;
-        for (int lane = 0; lane < shape_sizes[g]; lane++) begin
-          lanes[lane] = alu(pick(ARCH_REGS), pick(ARCH_REGS), -1);
-        end
+        shape_lanes((shape_start + g) % BANKS, shape_sizes[g], g == last && branch_inside, lanes);
         if (g == last && branch_inside) begin
-          lanes[shape_sizes[g]] = branch(-1, 1'b1);
           put_group_wrong(lanes[0], lanes[1], lanes[2], lanes[3], wrong, 1);
         end else begin
           put_group(lanes[0], lanes[1], lanes[2], lanes[3]);
@@ -2473,6 +3061,11 @@
   function automatic void put_burst_case(bit mul_lane, int pads, int groups);
     put_group(mul(9, 9, 10), mul(9, 9, 10), mul(9, 9, 10), mul(9, 9, 10));
     put_group(mul(9, 9, 10), mul(9, 9, 10), mul(9, 9, 10), mul(9, 9, 10));
+    // A last multiply alone is bound to port 3, so x9 ends in bank 3. The
+    // producers of x12 and x13 (banks 0 and 1 by their ports) pass with the
+    // first two reads of x9, and the consumers of x12 and x13 that they wake
+    // never meet the retried reads of x9 by the producers of x14 and x15.
+    put_group(mul(9, 9, 10), no_op(), no_op(), no_op());
     for (int g = 0; g < pads; g++) begin
       put_group(alu(-1, 2, -1), no_op(), no_op(), no_op());
     end
@@ -2610,6 +3203,14 @@
     lanes = '0;
     for (int k = 0; k < length; k++) lanes[k] = mul(9, 9, -1);
     lanes[length] = alu(21, 9, -1);
+
+    // The multiplies after the old op are bound to port 3 and write bank 3.
+    // The old op's group, with two or three multiplies bound to port 3,
+    // takes the rotating start, so groups of one destination first bring
+    // the start to 3 - length, which puts the old op in bank 3.
+    for (int g = 0; g < (3 - length - int'(model.bank_start) + 2 * BANKS) % BANKS; g++) begin
+      put_group(fill(8), no_op(), no_op(), no_op());
+    end
     put_knob(KNOB_MARK, 0);
     put_group(lanes[0], lanes[1], lanes[2], lanes[3]);
     put_gap(shift);
@@ -2872,6 +3473,14 @@
     next_uid               = UID_W'(seed * 37);
     script_pos             = 0;
     workload_mode          = 1'b0;
+    storm_mode             = 0;
+    storm_group            = 0;
+    storm_dst              = 0;
+    storm_port0            = 0;
+    storm_conflict         = 1'b0;
+    offer_in_reset         = 1'b0;
+    busy_last              = 1'b0;
+    cover_reset_busy       = 0;
     random_on              = 1'b0;
     front_stop             = 1'b1;
     recent_pos             = 0;
@@ -2934,12 +3543,21 @@
       "workload":       run_workload();
       "random":         run_random();
       "regport":        run_regport();
-      "reset_core":     run_reset_core();
-      "reset_reg":      run_reset_reg();
+      "reset_core":     begin
+                          run_reset_core();
+                          run_reset_edges();
+                          run_read_across_reset();
+                          run_rdata_across_reset();
+                        end
+      "reset_reg":      begin
+                          run_reset_reg();
+                          run_ack_reg_reset();
+                        end
       "reset_min":      run_reset_min();
       "rename_cases":   begin
                           run_freelist_cases();
                           run_rename_cases();
+                          run_margin_case();
                         end
       "issue_cases":    run_issue_cases();
       "branch_cases":   run_branch_cases();

// -----------------------------------------------------------------------------
// rri_ref_pkg.sv  Reference model of the partition at its pins
// -----------------------------------------------------------------------------

package rri_ref_pkg;

  import rri_pkg::*;

  // ---------------------------------------------------------------------------
  // Operation table
  // ---------------------------------------------------------------------------

  function automatic logic [DATA_W-1:0] op_result(input logic [OPC_W-1:0]  opcode,
                                                  input logic [CLS_W-1:0]  cls,
                                                  input logic [DATA_W-1:0] a,
                                                  input logic [DATA_W-1:0] b,
                                                  input logic [IMM_W-1:0]  imm);
    logic [DATA_W-1:0] ext;
    ext = {{(DATA_W-IMM_W){imm[IMM_W-1]}}, imm};
    if (cls == CLS_MUL) begin
      return a * b + ext;
    end
    if (cls == CLS_BRANCH) begin
      return a + ext + 64'h0000_0100_0000_0000;
    end
    case (opcode[2:0])
      3'd0:    return a + b + ext;
      3'd1:    return a - b - ext;
      3'd2:    return a ^ b ^ {imm, 44'h0};
      3'd3:    return (a << b[5:0]) | ext;
      3'd4:    return (a >> b[5:0]) ^ {imm, 44'h0};
      3'd5:    return {a[31:0], a[63:32]} + b + ext;
      3'd6:    return (a | b) - ext;
      default: return {imm[3:0], imm, imm, imm};
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Operation record
  // ---------------------------------------------------------------------------

  typedef struct {
    // program
    logic [UID_W-1:0]  uid;
    logic [OPC_W-1:0]  opcode;
    logic [CLS_W-1:0]  cls;
    logic [IMM_W-1:0]  imm;
    bit                src1_en;
    logic [ARCH_W-1:0] src1;
    bit                src2_en;
    logic [ARCH_W-1:0] src2;
    bit                dst_en;
    logic [ARCH_W-1:0] dst;
    bit                mispredict;
    logic [DATA_W-1:0] src1_value;
    logic [DATA_W-1:0] src2_value;
    logic [DATA_W-1:0] result;

    // rename
    int                rename_seq;
    logic [TAG_W-1:0]  src1_tag;
    logic [TAG_W-1:0]  src2_tag;
    logic [TAG_W-1:0]  dst_tag;
    logic [TAG_W-1:0]  old_tag;
    int                src1_producer;
    int                src2_producer;
    int                slot;
    int                port;
    int                take_cycle;
    int                rob_cycle;

    // progress
    bit                flushed;
    int                flush_cycle;
    bit                rob_seen;
    bit                issued;
    int                issue_cycle;
    int                result_cycle;
    int                resolve_cycle;
    bit                committed;
  } op_t;

  typedef struct {
    int           serial;
    logic [2047:0] value;
    logic [31:0]  known;
    int           user [8];
  } snapshot_t;

  // ---------------------------------------------------------------------------
  // Model
  // ---------------------------------------------------------------------------

  class rri_ref_model;

    // Program and in-order architectural state
    op_t               ops [$];
    logic [DATA_W-1:0] arch_value [ARCH_REGS];
    bit                arch_known [ARCH_REGS];
    snapshot_t         stack [$];

    // Rename state, register by register as the specification defines it
    logic [TAG_W-1:0]     map [ARCH_REGS];
    int                   map_producer [ARCH_REGS];
    logic [PHYS_REGS-1:0] free;
    logic [PHYS_REGS-1:0] stamp_valid;
    logic [POS_W-1:0]     stamp [PHYS_REGS];
    logic [1:0]           bank_start;
    int                   d_lane [LANES];
    int                   r2_lane [LANES];
    int                   rob_lane [LANES];

    // Checkpoints
    logic [POS_W-1:0]     head;
    logic [POS_W-1:0]     tail;
    logic [SLOTS-1:0]     resolved;
    int                   slot_branch [SLOTS];
    logic [TAG_W-1:0]     row_map [SLOTS][ARCH_REGS];
    int                   row_producer [SLOTS][ARCH_REGS];
    logic [PHYS_REGS-1:0] row_free [SLOTS];

    // Pin registers
    bit                   br_q_valid;
    bit                   br_q_mispredict;
    logic [SLOT_W-1:0]    br_q_slot;
    logic [LANES-1:0]     free_q_valid;
    logic [TAG_W-1:0]     free_q_tag [LANES];
    bit                   restore_q;
    logic [POS_W-1:0]     restore_pos;
    int                   restore_branch;
    logic [1:0]           mispredict_history;

    // Ownership cross-check: the op whose commit will free each register
    int                   pending_owner [PHYS_REGS];
    int                   rename_count;

    // dec_ready may be high in the next cycle
    bit                   ready_ok;
    bit                   ready_regs_ok;
    bit                   ready_ckpt_ok;

    // Events of the last edge
    int                   renamed_now;
    int                   recoveries_now;

    // Coverage
    int                   cover_free_in_recovery;
    int                   cover_free_in_restore;
    int                   cover_free_in_row_build;
    int                   cover_free_in_row_write;
    int                   cover_second_round;
    int                   cover_bank_skipped;
    int                   cover_ignored_resolution;
    int                   cover_ignored_mispredict;
    int                   cover_recoveries;
    int                   cover_second_recovery;
    int                   cover_full_queue;
    int                   cover_recovery_full_queue;
    int                   cover_max_live;
    logic [PHYS_REGS-1:0] cover_stamp_restored;
    logic [PHYS_REGS-1:0] cover_held_restored;

    // Positions c+1 of the restores that each register was held through, since its last free
    logic [63:0]          held_restore_pos [PHYS_REGS];

    // Errors
    int                   errors;
    string                first_error;
    int                   now;

    function new();
      errors      = 0;
      first_error = "";
      ops.delete();
      clear_coverage();
      arch_reset();
      core_reset();
    endfunction

    function void clear_coverage();
      cover_free_in_recovery    = 0;
      cover_free_in_restore     = 0;
      cover_free_in_row_build   = 0;
      cover_free_in_row_write   = 0;
      cover_second_round        = 0;
      cover_bank_skipped        = 0;
      cover_ignored_resolution  = 0;
      cover_ignored_mispredict  = 0;
      cover_recoveries          = 0;
      cover_second_recovery     = 0;
      cover_full_queue          = 0;
      cover_recovery_full_queue = 0;
      cover_max_live            = 0;
      cover_stamp_restored      = '0;
      cover_held_restored       = '0;
    endfunction

    function void fail(string message);
      errors++;
      if (errors == 1) begin
        first_error = message;
      end
      $display("ERROR cycle %0d: reference: %s", now, message);
    endfunction

    // -------------------------------------------------------------------------
    // Program generation in order
    // -------------------------------------------------------------------------

    function void arch_reset();
      for (int i = 0; i < ARCH_REGS; i++) begin
        arch_value[i] = '0;
        arch_known[i] = 1'b0;
      end
      stack.delete();
    endfunction

    // Executes one op on the current path and returns its serial
    function int add_op(logic [UID_W-1:0] uid, logic [OPC_W-1:0] opcode, logic [CLS_W-1:0] cls,
                        logic [IMM_W-1:0] imm, bit src1_en, logic [ARCH_W-1:0] src1,
                        bit src2_en, logic [ARCH_W-1:0] src2, bit dst_en,
                        logic [ARCH_W-1:0] dst, bit mispredict, int user [8]);
      op_t       op;
      snapshot_t snapshot;
      op.uid           = uid;
      op.opcode        = opcode;
      op.cls           = cls;
      op.imm           = imm;
      op.src1_en       = src1_en;
      op.src1          = src1;
      op.src2_en       = src2_en;
      op.src2          = src2;
      op.dst_en        = dst_en;
      op.dst           = dst;
      op.mispredict    = mispredict && (cls == CLS_BRANCH);
      op.src1_value    = src1_en ? arch_value[src1] : '0;
      op.src2_value    = src2_en ? arch_value[src2] : '0;
      op.result        = op_result(opcode, cls, op.src1_value, op.src2_value, imm);
      op.rename_seq    = -1;
      op.src1_tag      = '0;
      op.src2_tag      = '0;
      op.dst_tag       = '0;
      op.old_tag       = '0;
      op.src1_producer = -1;
      op.src2_producer = -1;
      op.slot          = -1;
      op.port          = -1;
      op.take_cycle    = -1;
      op.rob_cycle     = -1;
      op.flushed       = 1'b0;
      op.flush_cycle   = -1;
      op.rob_seen      = 1'b0;
      op.issued        = 1'b0;
      op.issue_cycle   = -1;
      op.result_cycle  = -1;
      op.resolve_cycle = -1;
      op.committed     = 1'b0;
      if ((src1_en && !arch_known[src1]) || (src2_en && !arch_known[src2])) begin
        fail($sformatf("program reads an unwritten register (uid %0d)", uid));
      end
      if (dst_en) begin
        arch_value[dst] = op.result;
        arch_known[dst] = 1'b1;
      end
      ops.push_back(op);

      // A mispredicted branch saves the state that its right path starts from
      if (op.mispredict) begin
        snapshot.serial = ops.size() - 1;
        for (int i = 0; i < ARCH_REGS; i++) begin
          snapshot.value[i*64 +: 64] = arch_value[i];
          snapshot.known[i]          = arch_known[i];
        end
        for (int i = 0; i < 8; i++) begin
          snapshot.user[i] = user[i];
        end
        stack.push_back(snapshot);
      end
      return ops.size() - 1;
    endfunction

    // Returns to the right path of a mispredicted branch
    function bit rewind(int branch, output int user [8]);
      snapshot_t snapshot;
      bit        found;
      found = 1'b0;
      for (int i = 0; i < 8; i++) begin
        user[i] = 0;
      end
      while (stack.size() != 0 && !found) begin
        snapshot = stack.pop_back();
        if (snapshot.serial == branch) begin
          found = 1'b1;
        end
      end
      if (!found) begin
        fail($sformatf("recovery to branch %0d that holds no saved state", branch));
        return 1'b0;
      end
      for (int i = 0; i < ARCH_REGS; i++) begin
        arch_value[i] = snapshot.value[i*64 +: 64];
        arch_known[i] = snapshot.known[i];
      end
      for (int i = 0; i < 8; i++) begin
        user[i] = snapshot.user[i];
      end
      return 1'b1;
    endfunction

    // Marks every op generated after the branch as flushed
    function void flush_younger(int branch, int pin_cycle);
      for (int serial = branch + 1; serial < ops.size(); serial++) begin
        if (!ops[serial].flushed && !ops[serial].committed) begin
          ops[serial].flushed     = 1'b1;
          ops[serial].flush_cycle = pin_cycle;
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // Reset
    // -------------------------------------------------------------------------

    function void core_reset();
      for (int i = 0; i < ARCH_REGS; i++) begin
        map[i]          = reset_tag(i);
        map_producer[i] = -1;
      end
      free = '1;
      for (int i = 0; i < ARCH_REGS; i++) begin
        free[reset_tag(i)] = 1'b0;
      end
      stamp_valid = '0;
      for (int t = 0; t < PHYS_REGS; t++) begin
        stamp[t]            = '0;
        pending_owner[t]    = -1;
        held_restore_pos[t] = '0;
      end
      bank_start = '0;
      for (int k = 0; k < LANES; k++) begin
        d_lane[k]     = -1;
        r2_lane[k]    = -1;
        rob_lane[k]   = -1;
        free_q_tag[k] = '0;
      end
      head     = '0;
      tail     = '0;
      resolved = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_branch[slot] = -1;
      end
      br_q_valid         = 1'b0;
      br_q_mispredict    = 1'b0;
      br_q_slot          = '0;
      free_q_valid       = '0;
      restore_q          = 1'b0;
      restore_pos        = '0;
      restore_branch     = -1;
      mispredict_history = '0;
      rename_count       = 0;
      ready_ok           = 1'b0;
      ready_regs_ok      = 1'b0;
      ready_ckpt_ok      = 1'b0;
      renamed_now        = 0;
      recoveries_now     = 0;
    endfunction

    // -------------------------------------------------------------------------
    // Checkpoint positions
    // -------------------------------------------------------------------------

    function logic [POS_W-1:0] live_count();
      return tail - head;
    endfunction

    function bit slot_live(logic [SLOT_W-1:0] slot);
      logic [SLOT_W-1:0] offset;
      offset = slot - head[SLOT_W-1:0];
      return {1'b0, offset} < live_count();
    endfunction

    function logic [POS_W-1:0] slot_pos(logic [SLOT_W-1:0] slot);
      logic [SLOT_W-1:0] offset;
      offset = slot - head[SLOT_W-1:0];
      return head + {1'b0, offset};
    endfunction

    function bit pos_after(logic [POS_W-1:0] a, logic [POS_W-1:0] b);
      return pos_offset(a, head) > pos_offset(b, head);
    endfunction

    // No run of span positions, cyclically, without a marked one
    function bit marks_within(logic [63:0] marks, int span);
      int gap;
      gap = 0;
      if (marks == '0) return 1'b0;
      for (int i = 0; i < 128; i++) begin
        gap = marks[i % 64] ? 0 : gap + 1;
        if (gap >= span) return 1'b0;
      end
      return 1'b1;
    endfunction

    // The branch that the resolution registered now recovers to, or -1
    function int recovery_branch();
      if (br_q_valid && br_q_mispredict && slot_live(br_q_slot)) begin
        return slot_branch[br_q_slot];
      end
      return -1;
    endfunction

    // -------------------------------------------------------------------------
    // Free register picks
    // -------------------------------------------------------------------------

    function int bank_free(int bank);
      return $countones(free[bank*BANK_REGS +: BANK_REGS]);
    endfunction

    function int lowest_free(int bank, int skip);
      int seen;
      seen = 0;
      for (int i = 0; i < BANK_REGS; i++) begin
        if (free[bank*BANK_REGS + i]) begin
          if (seen == skip) begin
            return i;
          end
          seen++;
        end
      end
      return -1;
    endfunction

    // -------------------------------------------------------------------------
    // Dispatch port binding
    // -------------------------------------------------------------------------

    function void bind_ports(int lane [LANES]);
      bit has_branch;
      bit has_mul;
      int list [PORTS];
      int list_size;
      int alu_count;
      has_branch = 1'b0;
      has_mul    = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        if (lane[k] >= 0) begin
          if (ops[lane[k]].cls == CLS_BRANCH) has_branch = 1'b1;
          if (ops[lane[k]].cls == CLS_MUL)    has_mul    = 1'b1;
        end
      end
      list_size = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (!(p == 0 && has_branch) && !(p == 3 && has_mul)) begin
          list[list_size] = p;
          list_size++;
        end
      end
      alu_count = 0;
      for (int k = 0; k < LANES; k++) begin
        if (lane[k] >= 0) begin
          if (ops[lane[k]].cls == CLS_BRANCH) begin
            ops[lane[k]].port = 0;
          end else if (ops[lane[k]].cls == CLS_MUL) begin
            ops[lane[k]].port = 3;
          end else begin
            ops[lane[k]].port = list[alu_count % list_size];
            alu_count++;
          end
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // One core_clk edge
    // -------------------------------------------------------------------------

    // Inputs are the pins of the cycle that the edge ends
    function void clock_edge(int cycle, bit take, int take_lane [LANES],
                             logic [LANES-1:0] free_valid, logic [TAG_W-1:0] free_tag [LANES],
                             bit br_valid, bit br_mispredict, logic [SLOT_W-1:0] br_slot);
      bit                   recover;
      logic [POS_W-1:0]     recover_pos;
      int                   recover_to;
      bit                   head_adv;
      logic [SLOTS-1:0]     resolved_next;
      bit                   r1_valid;
      bit                   r1_renamed;
      bit                   r1_branch;
      bit                   r1_any_dst;
      logic [PHYS_REGS-1:0] alloc;
      logic [TAG_W-1:0]     new_map [ARCH_REGS];
      int                   new_producer [ARCH_REGS];
      int                   candidate_bank [2*BANKS];
      int                   candidate_index [2*BANKS];
      int                   candidate_count;
      int                   candidate_used;
      int                   bank_count [BANKS];
      int                   bank_first [BANKS];
      int                   bank_second [BANKS];
      logic [POS_W-1:0]     tail_next;
      logic [PHYS_REGS-1:0] free_next;
      logic [SLOT_W-1:0]    slot;
      bit                   r2_valid;
      int                   live;
      int                   gap_sum;
      bit                   all_two;
      bit                   take_branch;
      int                   serial;
      int                   first_round;
      logic [PHYS_REGS-1:0] free_now;

      free_now       = free;
      now            = cycle;
      renamed_now    = 0;
      recoveries_now = 0;

      // Resolution registered at the last edge
      recover       = 1'b0;
      recover_pos   = '0;
      recover_to    = -1;
      resolved_next = resolved;
      if (br_q_valid) begin
        if (slot_live(br_q_slot)) begin
          resolved_next[br_q_slot] = 1'b1;
          if (br_q_mispredict) begin
            recover     = 1'b1;
            recover_pos = slot_pos(br_q_slot);
            recover_to  = slot_branch[br_q_slot];
          end
        end else begin
          cover_ignored_resolution++;
          if (br_q_mispredict) cover_ignored_mispredict++;
        end
      end
      head_adv = (live_count() != 0) && resolved[head[SLOT_W-1:0]];
      if (recover) begin
        recoveries_now = 1;
        cover_recoveries++;
        if (restore_q) cover_second_recovery++;
        if (live_count() == SLOTS) cover_recovery_full_queue++;
      end

      // R1: rename the group in the D register
      r1_valid   = 1'b0;
      r1_renamed = 1'b0;
      r1_branch  = 1'b0;
      r1_any_dst = 1'b0;
      alloc      = '0;
      for (int i = 0; i < ARCH_REGS; i++) begin
        new_map[i]      = map[i];
        new_producer[i] = map_producer[i];
      end
      for (int k = 0; k < LANES; k++) begin
        if (d_lane[k] >= 0) begin
          r1_valid = 1'b1;
          if (ops[d_lane[k]].cls == CLS_BRANCH) r1_branch = 1'b1;
        end
      end
      if (r1_valid && restore_q) begin
        fail("a group is in R1 in a restore cycle");
      end
      if (r1_valid && !recover) begin
        r1_renamed = 1'b1;

        // Candidates, first round then second round, from the rotating start
        candidate_count = 0;
        for (int b = 0; b < BANKS; b++) begin
          bank_count[b]  = bank_free(b);
          bank_first[b]  = lowest_free(b, 0);
          bank_second[b] = lowest_free(b, 1);
        end
        for (int i = 0; i < BANKS; i++) begin
          int b;
          b = (int'(bank_start) + i) % BANKS;
          if (bank_count[b] >= 1) begin
            candidate_bank[candidate_count]  = b;
            candidate_index[candidate_count] = bank_first[b];
            candidate_count++;
          end
        end
        for (int i = 0; i < BANKS; i++) begin
          int b;
          b = (int'(bank_start) + i) % BANKS;
          if (bank_count[b] >= 2) begin
            candidate_bank[candidate_count]  = b;
            candidate_index[candidate_count] = bank_second[b];
            candidate_count++;
          end
        end
        candidate_used = 0;
        first_round    = 0;
        for (int b = 0; b < BANKS; b++) begin
          if (bank_count[b] >= 1) first_round++;
        end

        for (int k = 0; k < LANES; k++) begin
          serial = d_lane[k];
          if (serial >= 0) begin
            ops[serial].src1_tag      = new_map[ops[serial].src1];
            ops[serial].src1_producer = new_producer[ops[serial].src1];
            ops[serial].src2_tag      = new_map[ops[serial].src2];
            ops[serial].src2_producer = new_producer[ops[serial].src2];
            ops[serial].old_tag       = new_map[ops[serial].dst];
            if (ops[serial].dst_en) begin
              r1_any_dst = 1'b1;
              if (candidate_used >= candidate_count) begin
                fail($sformatf("no free register for uid %0d", ops[serial].uid));
                ops[serial].dst_tag = '0;
              end else begin
                ops[serial].dst_tag = {2'(candidate_bank[candidate_used]),
                                       6'(candidate_index[candidate_used])};
                if (candidate_used >= first_round) cover_second_round++;
                candidate_used++;
              end
              alloc[ops[serial].dst_tag] = 1'b1;
              if (pending_owner[ops[serial].old_tag] >= 0) begin
                fail($sformatf("old tag %02x of uid %0d already awaits a free", ops[serial].old_tag,
                               ops[serial].uid));
              end
              pending_owner[ops[serial].old_tag] = serial;
              new_map[ops[serial].dst]           = ops[serial].dst_tag;
              new_producer[ops[serial].dst]      = serial;
            end
            ops[serial].rename_seq = rename_count;
            rename_count++;
            if (ops[serial].cls == CLS_BRANCH) begin
              slot                = tail[SLOT_W-1:0];
              ops[serial].slot    = int'(slot);
              slot_branch[slot]   = serial;
              resolved_next[slot] = 1'b0;
              row_free[slot]      = free & ~alloc;
              for (int i = 0; i < ARCH_REGS; i++) begin
                row_map[slot][i]      = new_map[i];
                row_producer[slot][i] = new_producer[i];
              end
            end
          end
        end
        for (int b = 0; b < BANKS; b++) begin
          if (bank_count[b] == 0 && candidate_used > 0) cover_bank_skipped++;
        end
      end else if (r1_valid) begin
        for (int k = 0; k < LANES; k++) begin
          if (d_lane[k] >= 0 && !ops[d_lane[k]].flushed) begin
            fail($sformatf("uid %0d in R1 at a recovery is not younger than the branch",
                           ops[d_lane[k]].uid));
          end
        end
      end

      // R2: dispatch and reorder-buffer registers
      r2_valid = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        if (r2_lane[k] >= 0) r2_valid = 1'b1;
      end
      if (r2_valid && !recover) begin
        bind_ports(r2_lane);
        for (int k = 0; k < LANES; k++) begin
          rob_lane[k] = r2_lane[k];
          if (r2_lane[k] >= 0) begin
            ops[r2_lane[k]].rob_cycle = cycle + 1;
            renamed_now++;
            if (ops[r2_lane[k]].cls == CLS_BRANCH && |free_q_valid) cover_free_in_row_write++;
          end
        end
      end else begin
        for (int k = 0; k < LANES; k++) begin
          rob_lane[k] = -1;
          if (r2_lane[k] >= 0 && !ops[r2_lane[k]].flushed) begin
            fail($sformatf("uid %0d in R2 at a recovery is not younger than the branch",
                           ops[r2_lane[k]].uid));
          end
        end
      end
      if (r1_renamed && r1_branch && |free_q_valid) cover_free_in_row_build++;
      if (recover && |free_q_valid)   cover_free_in_recovery++;
      if (restore_q && |free_q_valid) cover_free_in_restore++;

      // Tail
      if (recover) begin
        tail_next = recover_pos + 1'b1;
      end else if (r1_renamed && r1_branch) begin
        tail_next = tail + 1'b1;
      end else begin
        tail_next = tail;
      end

      // Free vector, from the stamps as they stand before this edge
      if (restore_q) begin
        free_next = row_free[restore_pos[SLOT_W-1:0]];
        for (int t = 0; t < PHYS_REGS; t++) begin
          if (stamp_valid[t] && pos_after(stamp[t], restore_pos)) begin
            if (!free_next[t]) cover_stamp_restored[t] = 1'b1;
            free_next[t] = 1'b1;
          end
        end
      end else begin
        free_next = free & ~alloc;
      end
      for (int k = 0; k < LANES; k++) begin
        if (free_q_valid[k]) begin
          free_next[free_q_tag[k]] = 1'b1;
          if (pending_owner[free_q_tag[k]] < 0) begin
            fail($sformatf("commit free of tag %02x that no op owns", free_q_tag[k]));
          end
          pending_owner[free_q_tag[k]] = -1;
        end
      end

      // Restores that a stale stamp of a held register would show in, at most
      // 32 positions apart, so that one of them lies after any stamp value
      for (int t = 0; t < PHYS_REGS; t++) begin
        if (free_next[t]) begin
          held_restore_pos[t] = '0;
        end else if (restore_q) begin
          held_restore_pos[t][restore_pos + 1'b1] = 1'b1;
          if (marks_within(held_restore_pos[t], 32)) cover_held_restored[t] = 1'b1;
        end
      end

      // Stamps
      if (recover) begin
        for (int t = 0; t < PHYS_REGS; t++) begin
          if (stamp_valid[t] && pos_after(stamp[t], recover_pos + 1'b1)) begin
            stamp[t] = recover_pos + 1'b1;
          end
        end
      end
      if (head_adv) begin
        for (int t = 0; t < PHYS_REGS; t++) begin
          if (stamp_valid[t] && stamp[t] == head) stamp_valid[t] = 1'b0;
        end
      end
      for (int k = 0; k < LANES; k++) begin
        if (free_q_valid[k]) begin
          stamp_valid[free_q_tag[k]] = 1'b1;
          stamp[free_q_tag[k]]       = tail_next;
        end
      end

      // Map, and the ownership of registers after a restore
      if (restore_q) begin
        for (int i = 0; i < ARCH_REGS; i++) begin
          new_map[i]      = row_map[restore_pos[SLOT_W-1:0]][i];
          new_producer[i] = row_producer[restore_pos[SLOT_W-1:0]][i];
        end
        for (int t = 0; t < PHYS_REGS; t++) begin
          if (pending_owner[t] >= 0 &&
              ops[pending_owner[t]].rename_seq > ops[restore_branch].rename_seq) begin
            pending_owner[t] = -1;
          end
        end
      end
      for (int i = 0; i < ARCH_REGS; i++) begin
        map[i]          = new_map[i];
        map_producer[i] = new_producer[i];
      end
      free = free_next;

      // Readiness for the next cycle, from this cycle's registered vector
      all_two = 1'b1;
      gap_sum = 0;
      for (int b = 0; b < BANKS; b++) begin
        int free_left;
        free_left = $countones(free_now[b*BANK_REGS +: BANK_REGS] &
                               ~alloc[b*BANK_REGS +: BANK_REGS]);
        if (free_left < 2) all_two = 1'b0;
        gap_sum += (free_left - 2 > 2) ? 2 : ((free_left - 2 < 0) ? 0 : free_left - 2);
      end
      ready_regs_ok = all_two || (gap_sum >= 4);
      take_branch   = 1'b0;
      if (take) begin
        for (int k = 0; k < LANES; k++) begin
          if (take_lane[k] >= 0 && ops[take_lane[k]].cls == CLS_BRANCH) take_branch = 1'b1;
        end
      end
      live          = int'(live_count()) + int'(r1_branch) + int'(take_branch) + 1;
      ready_ckpt_ok = (live <= SLOTS);
      ready_ok      = ready_regs_ok && ready_ckpt_ok && !(br_valid && br_mispredict) &&
                      !mispredict_history[0] && !mispredict_history[1];
      mispredict_history = {mispredict_history[0], br_valid && br_mispredict};

      // Checkpoint registers
      if (int'(live_count()) > cover_max_live) cover_max_live = int'(live_count());
      if (live_count() == SLOTS) cover_full_queue++;
      if (r1_renamed && r1_branch && live_count() >= SLOTS) begin
        fail("checkpoint slot allocated with 32 live");
      end
      head     = head + (head_adv ? 1'b1 : 1'b0);
      tail     = tail_next;
      resolved = resolved_next;
      if (r1_renamed && r1_any_dst) bank_start = bank_start + 1'b1;

      // Pipeline registers
      for (int k = 0; k < LANES; k++) begin
        r2_lane[k] = r1_renamed ? d_lane[k] : -1;
        d_lane[k]  = take ? take_lane[k] : -1;
        if (take && take_lane[k] >= 0) ops[take_lane[k]].take_cycle = cycle;
      end

      // Pins registered at this edge
      br_q_valid      = br_valid;
      br_q_mispredict = br_mispredict;
      br_q_slot       = br_slot;
      free_q_valid    = free_valid;
      for (int k = 0; k < LANES; k++) begin
        free_q_tag[k] = free_tag[k];
      end
      restore_q      = recover;
      restore_pos    = recover_pos;
      restore_branch = recover_to;

      check_ownership();
    endfunction

    // Every register is exactly one of: free, mapped, awaiting its commit free
    function void check_ownership();
      int mapped [PHYS_REGS];
      int bad;
      for (int t = 0; t < PHYS_REGS; t++) begin
        mapped[t] = 0;
      end
      for (int i = 0; i < ARCH_REGS; i++) begin
        mapped[map[i]]++;
      end
      bad = 0;
      for (int t = 0; t < PHYS_REGS; t++) begin
        if (int'(free[t]) + mapped[t] + int'(pending_owner[t] >= 0) != 1) begin
          if (bad == 0) begin
            fail($sformatf("register %02x is free %0d, mapped %0d times, owned by op %0d",
                           t, free[t], mapped[t], pending_owner[t]));
          end
          bad++;
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // Status as the register port shows it
    // -------------------------------------------------------------------------

    function int free_count();
      return $countones(free);
    endfunction

  endclass

endpackage

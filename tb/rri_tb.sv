// -----------------------------------------------------------------------------
// rri_tb.sv  Self-checking top-level testbench of the partition
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module rri_tb;

  import rri_pkg::*;
  import rri_ref_pkg::*;

  // ---------------------------------------------------------------------------
  // Pins
  // ---------------------------------------------------------------------------

  logic                      core_clk;
  logic                      reg_clk;
  logic                      core_rst_n;
  logic                      reg_rst_n;

  logic                      scan_en;
  logic [11:0]               scan_in;
  logic [11:0]               scan_out;

  logic [LANES-1:0]          dec_valid;
  logic                      dec_ready;
  logic [LANES*UID_W-1:0]    dec_uid;
  logic [LANES*OPC_W-1:0]    dec_opcode;
  logic [LANES*CLS_W-1:0]    dec_class;
  logic [LANES*IMM_W-1:0]    dec_imm;
  logic [LANES-1:0]          dec_src1_en;
  logic [LANES*ARCH_W-1:0]   dec_src1;
  logic [LANES-1:0]          dec_src2_en;
  logic [LANES*ARCH_W-1:0]   dec_src2;
  logic [LANES-1:0]          dec_dst_en;
  logic [LANES*ARCH_W-1:0]   dec_dst;

  logic [LANES-1:0]          rob_valid;
  logic [LANES*UID_W-1:0]    rob_uid;
  logic [LANES-1:0]          rob_dst_en;
  logic [LANES*ARCH_W-1:0]   rob_dst_arch;
  logic [LANES*TAG_W-1:0]    rob_dst_tag;
  logic [LANES*TAG_W-1:0]    rob_old_tag;
  logic [LANES-1:0]          rob_free_valid;
  logic [LANES*TAG_W-1:0]    rob_free_tag;

  logic                      iss0_valid, iss1_valid, iss2_valid, iss3_valid;
  logic [UID_W-1:0]          iss0_uid, iss1_uid, iss2_uid, iss3_uid;
  logic [OPC_W-1:0]          iss0_opcode, iss1_opcode, iss2_opcode, iss3_opcode;
  logic [CLS_W-1:0]          iss0_class, iss1_class, iss2_class, iss3_class;
  logic [IMM_W-1:0]          iss0_imm, iss1_imm, iss2_imm, iss3_imm;
  logic                      iss0_dst_en, iss1_dst_en, iss2_dst_en, iss3_dst_en;
  logic [TAG_W-1:0]          iss0_dst_tag, iss1_dst_tag, iss2_dst_tag, iss3_dst_tag;
  logic [SLOT_W-1:0]         iss0_slot, iss1_slot, iss2_slot, iss3_slot;
  logic                      iss0_src1_en, iss1_src1_en, iss2_src1_en, iss3_src1_en;
  logic [TAG_W-1:0]          iss0_src1_tag, iss1_src1_tag, iss2_src1_tag, iss3_src1_tag;
  logic                      iss0_src1_fwd, iss1_src1_fwd, iss2_src1_fwd, iss3_src1_fwd;
  logic [DATA_W-1:0]         iss0_src1_data, iss1_src1_data, iss2_src1_data, iss3_src1_data;
  logic                      iss0_src2_en, iss1_src2_en, iss2_src2_en, iss3_src2_en;
  logic [TAG_W-1:0]          iss0_src2_tag, iss1_src2_tag, iss2_src2_tag, iss3_src2_tag;
  logic                      iss0_src2_fwd, iss1_src2_fwd, iss2_src2_fwd, iss3_src2_fwd;
  logic [DATA_W-1:0]         iss0_src2_data, iss1_src2_data, iss2_src2_data, iss3_src2_data;

  logic                      res0_valid, res1_valid, res2_valid, res3_valid;
  logic [TAG_W-1:0]          res0_tag, res1_tag, res2_tag, res3_tag;
  logic [DATA_W-1:0]         res0_data, res1_data, res2_data, res3_data;

  logic                      br_valid;
  logic                      br_mispredict;
  logic [SLOT_W-1:0]         br_slot;

  logic                      cfg_req;
  logic                      cfg_we;
  logic [7:0]                cfg_addr;
  logic [31:0]               cfg_wdata;
  logic                      cfg_ack;
  logic [31:0]               cfg_rdata;

  rri dut (.*);

  // ---------------------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------------------

  string  test_name;
  int     seed;
  real    period_ns;
  int     half_ps;
  int     max_cycles;
  int     core_reset_min;

  // ---------------------------------------------------------------------------
  // Pseudo-random numbers
  // ---------------------------------------------------------------------------

  longint unsigned prng_state;

  function automatic int unsigned random_word();
    longint unsigned z;
    prng_state = prng_state + 64'h9E37_79B9_7F4A_7C15;
    z = prng_state;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    z = z ^ (z >> 31);
    return z[31:0];
  endfunction

  function automatic int pick(int n);
    return int'(random_word() % n);
  endfunction

  function automatic bit chance(int percent);
    return pick(100) < percent;
  endfunction

  // ---------------------------------------------------------------------------
  // Failures
  // ---------------------------------------------------------------------------

  int     cycle;
  int     fail_count;
  string  first_fail;
  int     fail_linger;

  function automatic void fail(string message);
    fail_count++;
    if (fail_count == 1) begin
      first_fail = $sformatf("cycle %0d: %s", cycle, message);
    end
    if (fail_count <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  task automatic end_run();
    if (model.errors != 0 && fail_count == 0) begin
      fail_count = model.errors;
      first_fail = model.first_error;
    end
    $display("run: %0d core cycles, %0d ops renamed, %0d issued, %0d recoveries, %0d core resets",
             cycle, total_renamed, total_issued, total_recoveries, core_resets);
    $display("run: dec_ready required high in %0d cycles (%0d at the queue limit), low for the queue in %0d",
             cover_ready_armed, cover_ready_edge, cover_ready_short);
    if (fail_count != 0) begin
      $display("BENCH FAIL: %0d errors, first at %s", fail_count, first_fail);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  realtime core_half;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    half_ps   = 2 * int'($rtoi(period_ns * 250.0 + 0.5));
    core_half = half_ps / 1000.0;
    core_clk  = 1'b0;
    forever begin
      #(core_half);
      core_clk = ~core_clk;
    end
  end

  // Core edges fall on even picoseconds and reg_clk edges on odd ones
  initial begin
    reg_clk = 1'b0;
    #(3.001);
    forever begin
      reg_clk = ~reg_clk;
      #(5.0);
    end
  end

  // ---------------------------------------------------------------------------
  // Reference model and program
  // ---------------------------------------------------------------------------

  rri_ref_model model;

  typedef struct packed {
    logic       valid;
    logic [1:0] cls;
    logic [7:0] opcode;
    logic       src1_en;
    logic [4:0] src1;
    logic       src2_en;
    logic [4:0] src2;
    logic       dst_en;
    logic [4:0] dst;
    logic       mispredict;
  } lane_op_t;

  localparam int ITEM_GROUP = 0;
  localparam int ITEM_GAP   = 1;
  localparam int ITEM_DRAIN = 2;
  localparam int ITEM_KNOB  = 3;

  localparam int KNOB_COMMIT       = 0;
  localparam int KNOB_BRANCH_DELAY = 1;
  localparam int KNOB_STALE        = 2;
  localparam int KNOB_MARK         = 3;
  localparam int KNOB_COMMIT_HOLD  = 4;
  localparam int KNOB_ORDERED      = 5;

  typedef struct {
    int             kind;
    lane_op_t [3:0] lane;
    int             count;
    int             knob;
    int             wrong_start;
    int             wrong_count;
  } item_t;

  item_t  script [$];
  item_t  wrong_items [$];

  // ---------------------------------------------------------------------------
  // Front end state
  // ---------------------------------------------------------------------------

  bit               presenting;
  int               present_lane [LANES];
  int               gap_left;
  logic [UID_W-1:0] next_uid;
  int               in_flight [$];
  int               uid_table [256];
  int               script_pos;
  bit               wrong_path;
  int               wrong_pos;
  int               wrong_end;
  int               init_left;
  int               workload_group;
  bit               workload_mode;
  bit               random_on;
  bit               front_stop;
  bit               wide_window;
  logic [4:0]       recent [8];
  int               recent_pos;
  int               mark_serial;
  bit               ordered_on;
  bit               ordered [int];
  int               ordered_last [PORTS];
  int               cover_ordered;

  // Random traffic mix
  int               mix_full_percent;
  int               mix_branch_percent;
  int               mix_mul_percent;
  int               mix_mispredict_percent;
  int               mix_chain_percent;
  int               mix_gap_percent;

  // Coverage of the decode link
  int               cover_withdrawn;
  int               cover_discarded_take;
  int               cover_wait_low;

  // ---------------------------------------------------------------------------
  // Reorder buffer and execution cluster state
  // ---------------------------------------------------------------------------

  localparam int COMMIT_FULL   = 0;
  localparam int COMMIT_RANDOM = 1;
  localparam int COMMIT_HOLD   = 2;
  localparam int COMMIT_DRIP   = 3;

  int               commit_mode;
  int               commit_hold_left;
  int               commit_after_hold;
  int               last_progress;
  bit               held [PHYS_REGS];
  logic [TAG_W-1:0] speculative_map [ARCH_REGS];
  logic [TAG_W-1:0] commit_map [ARCH_REGS];

  bit               plan_result_valid [8][PORTS];
  int               plan_result_serial [8][PORTS];
  bit               plan_branch_valid [8];
  int               plan_branch_serial [8];
  int               branch_delay_mode;
  int               stale_percent;
  bit               stale_mispredict;

  // ---------------------------------------------------------------------------
  // Reset state and history
  // ---------------------------------------------------------------------------

  int               core_reset_hold;
  bit [2:0]         core_pin_history;
  bit               running;
  int               reset_exit_cycle;
  int               core_resets;

  int               total_renamed;
  int               total_issued;
  int               total_recoveries;
  int               history_renamed [$];
  int               history_issued [$];
  int               history_recoveries [$];
  int               history_free [$];
  int               history_live [$];
  int               history_running [$];
  int               history_cycles [$];

  // Queue occupancy from the pins: writes at e_R2, releases at e_A (e_{A+1} for a
  // multiply), flushed entries at the recovery edge at the latest
  int               iq_delta [$];
  int               occupancy [$];
  int               history_ready [$];
  int               history_ready_allowed [$];
  int               history_lanes [$];
  int               flushed_now [$];
  int               cover_ready_armed;
  int               cover_ready_edge;
  int               cover_ready_short;
  int               cover_mul_consumer [5];
  int               cover_release_dispatch;
  int               cover_release_wait;

  // Bank counts in the two cycles after a restore edge
  int                   restore_age;
  int                   stale_cycles;
  int                   stale_counts [BANKS];
  logic [PHYS_REGS-1:0] stale_free;
  int                   cover_stale_bank [4];
  int                   cover_stale_margin;
  int                   cover_stale_short;
  int                   cover_stale_take;
  int                   shape_sizes [$];

  // Workload window
  int               window_start;
  int               window_cycles;
  int               window_renamed;
  int               window_issued;
  int               window_first_bubble;
  string            window_bubble;

  // ---------------------------------------------------------------------------
  // Program generation
  // ---------------------------------------------------------------------------

  function automatic lane_op_t no_op();
    return '0;
  endfunction

  function automatic lane_op_t make_op(int cls, int opcode, int dst, int src1, int src2,
                                       bit mispredict);
    lane_op_t op;
    op            = '0;
    op.valid      = 1'b1;
    op.cls        = 2'(cls);
    op.opcode     = 8'(opcode);
    op.dst_en     = (dst >= 0);
    op.dst        = 5'(dst < 0 ? 0 : dst);
    op.src1_en    = (src1 >= 0);
    op.src1       = 5'(src1 < 0 ? 0 : src1);
    op.src2_en    = (src2 >= 0);
    op.src2       = 5'(src2 < 0 ? 0 : src2);
    op.mispredict = mispredict;
    return op;
  endfunction

  function automatic lane_op_t alu(int dst, int src1, int src2);
    return make_op(0, pick(7), dst, src1, src2, 1'b0);
  endfunction

  function automatic lane_op_t mul(int dst, int src1, int src2);
    return make_op(2, pick(256), dst, src1, src2, 1'b0);
  endfunction

  function automatic lane_op_t branch(int src1, bit mispredict);
    return make_op(1, pick(256), -1, src1, -1, mispredict);
  endfunction

  function automatic lane_op_t fill(int dst);
    return make_op(0, 7, dst, -1, -1, 1'b0);
  endfunction

  function automatic item_t group_item(lane_op_t l0, lane_op_t l1, lane_op_t l2, lane_op_t l3);
    item_t item;
    item.kind        = ITEM_GROUP;
    item.lane        = {l3, l2, l1, l0};
    item.count       = 0;
    item.knob        = 0;
    item.wrong_start = 0;
    item.wrong_count = 0;
    return item;
  endfunction

  function automatic void put_group(lane_op_t l0, lane_op_t l1, lane_op_t l2, lane_op_t l3);
    script.push_back(group_item(l0, l1, l2, l3));
  endfunction

  // A group whose mispredicted branch has its own wrong path
  function automatic void put_group_wrong(lane_op_t l0, lane_op_t l1, lane_op_t l2, lane_op_t l3,
                                          int wrong_start, int wrong_count);
    item_t item;
    item             = group_item(l0, l1, l2, l3);
    item.wrong_start = wrong_start;
    item.wrong_count = wrong_count;
    script.push_back(item);
  endfunction

  // A group of a wrong path; returns its index
  function automatic int put_wrong(lane_op_t l0, lane_op_t l1, lane_op_t l2, lane_op_t l3);
    wrong_items.push_back(group_item(l0, l1, l2, l3));
    return wrong_items.size() - 1;
  endfunction

  function automatic void put_simple(int kind, int knob, int count);
    item_t item;
    item       = group_item(no_op(), no_op(), no_op(), no_op());
    item.kind  = kind;
    item.count = count;
    item.knob  = knob;
    script.push_back(item);
  endfunction

  function automatic void put_gap(int n);
    if (n > 0) put_simple(ITEM_GAP, 0, n);
  endfunction

  function automatic void put_drain();
    put_simple(ITEM_DRAIN, 0, 0);
  endfunction

  function automatic void put_knob(int knob, int value);
    put_simple(ITEM_KNOB, knob, value);
  endfunction

  function automatic bit script_done();
    return script_pos >= script.size();
  endfunction

  // Generator state saved with each mispredicted branch
  function automatic void save_user(output int user [8]);
    user[0] = script_pos;
    user[1] = int'(wrong_path);
    user[2] = wrong_pos;
    user[3] = wrong_end;
    user[4] = init_left;
    user[5] = workload_group;
    user[6] = 0;
    user[7] = 0;
  endfunction

  function automatic void load_user(int user [8]);
    script_pos     = user[0];
    wrong_path     = (user[1] != 0);
    wrong_pos      = user[2];
    wrong_end      = user[3];
    init_left      = user[4];
    workload_group = user[5];
  endfunction

  // Random source register, biased to recent destinations
  function automatic int random_source();
    if (chance(mix_chain_percent)) begin
      return int'(recent[pick(8)]);
    end
    return pick(ARCH_REGS);
  endfunction

  function automatic void random_group(output lane_op_t [3:0] lanes);
    bit       branch_used;
    int       mask;
    int       roll;
    int       cls;
    int       dst;
    lane_op_t op;
    lanes       = '0;
    branch_used = 1'b0;
    mask        = chance(mix_full_percent) ? 15 : 1 + pick(15);
    for (int k = 0; k < LANES; k++) begin
      if (mask[k]) begin
        roll = pick(100);
        if (roll < mix_branch_percent && !branch_used) begin
          cls         = 1;
          branch_used = 1'b1;
        end else if (roll < mix_branch_percent + mix_mul_percent) begin
          cls = 2;
        end else if (roll < mix_branch_percent + mix_mul_percent + 4) begin
          cls = 3;
        end else begin
          cls = 0;
        end
        roll = pick(100);
        if (roll < 45)      dst = pick(ARCH_REGS);
        else if (roll < 75) dst = pick(8);
        else                dst = int'(recent[pick(8)]);
        if (cls == 1 && !chance(30)) dst = -1;
        if (cls != 1 && chance(6))   dst = -1;
        op = make_op(cls, pick(256), dst, chance(85) ? random_source() : -1,
                     chance(65) ? random_source() : -1,
                     cls == 1 && chance(mix_mispredict_percent));
        if (cls == 0 && op.opcode[2:0] == 3'd7) begin
          op.src1_en = 1'b0;
          op.src2_en = 1'b0;
        end
        lanes[k] = op;
      end
    end
  endfunction

  // Presents one group: executes it in order and records its ops
  function automatic void emit_group(lane_op_t [3:0] lanes, int wrong_start, int wrong_count);
    int user [8];
    int serial;
    for (int k = 0; k < LANES; k++) begin
      present_lane[k] = -1;
    end
    for (int k = 0; k < LANES; k++) begin
      if (lanes[k].valid) begin
        save_user(user);
        serial = model.add_op(next_uid, lanes[k].opcode, lanes[k].cls, IMM_W'(random_word()),
                              lanes[k].src1_en, lanes[k].src1, lanes[k].src2_en, lanes[k].src2,
                              lanes[k].dst_en, lanes[k].dst, lanes[k].mispredict, user);
        next_uid        = next_uid + 1'b1;
        present_lane[k] = serial;
        in_flight.push_back(serial);
        if (ordered_on) ordered[serial] = 1'b1;
        if (lanes[k].dst_en) begin
          recent[recent_pos] = lanes[k].dst;
          recent_pos         = (recent_pos + 1) % 8;
        end
        if (lanes[k].mispredict && lanes[k].cls == 2'd1) begin
          wrong_path = 1'b1;
          wrong_pos  = wrong_start;
          wrong_end  = wrong_start + wrong_count;
        end
      end
    end
    presenting = 1'b1;
  endfunction

  // The partition and the cluster must hold uids within 128 of each other.
  // With wide_window set, ops that have left both only wait for their commit,
  // and the reorder buffer may hold up to 248 uids.
  function automatic bit window_room();
    logic [UID_W-1:0] span;
    int               oldest;
    if (in_flight.size() == 0) return 1'b1;
    oldest = 0;
    if (wide_window) begin
      span = next_uid - model.ops[in_flight[0]].uid;
      if (int'(span) + LANES > 248) return 1'b0;
      while (oldest < in_flight.size() && complete(in_flight[oldest])) oldest++;
      if (oldest == in_flight.size()) return 1'b1;
    end
    span = next_uid - model.ops[in_flight[oldest]].uid;
    return int'(span) + LANES <= 120;
  endfunction

  // Picks what the front end presents in a cycle with no group waiting
  function automatic void next_group();
    lane_op_t [3:0] lanes;
    item_t          item;
    bit             done;
    if (gap_left > 0) begin
      gap_left--;
      return;
    end
    if (front_stop || !window_room()) return;

    // Registers are written before anything reads them
    if (init_left > 0) begin
      for (int k = 0; k < LANES; k++) begin
        lanes[k] = fill(4 * (8 - init_left) + k);
      end
      init_left--;
      emit_group(lanes, 0, 0);
      return;
    end

    if (wrong_path) begin
      if (wrong_pos < wrong_end) begin
        item = wrong_items[wrong_pos];
        wrong_pos++;
        emit_group(item.lane, item.wrong_start, item.wrong_count);
      end else if (!chance(20)) begin
        random_group(lanes);
        emit_group(lanes, 0, 0);
      end
      return;
    end

    if (workload_mode) begin
      for (int k = 0; k < LANES; k++) begin
        lanes[k] = alu(4 * (workload_group % 8) + k, 4 * ((workload_group + 7) % 8) + k,
                       4 * ((workload_group + 6) % 8) + k);
      end
      workload_group++;
      emit_group(lanes, 0, 0);
      return;
    end

    done = 1'b0;
    while (!done && !script_done()) begin
      item = script[script_pos];
      case (item.kind)
        ITEM_GROUP: begin
          script_pos++;
          emit_group(item.lane, item.wrong_start, item.wrong_count);
          done = 1'b1;
        end
        ITEM_GAP: begin
          script_pos++;
          gap_left = item.count - 1;
          done     = 1'b1;
        end
        ITEM_DRAIN: begin
          if (drained()) script_pos++;
          done = 1'b1;
        end
        default: begin
          apply_knob(item.knob, item.count);
          script_pos++;
        end
      endcase
    end
    if (!done && random_on && !chance(mix_gap_percent)) begin
      random_group(lanes);
      emit_group(lanes, 0, 0);
    end
  endfunction

  function automatic void apply_knob(int knob, int value);
    case (knob)
      KNOB_COMMIT:       commit_mode       = value;
      KNOB_BRANCH_DELAY: branch_delay_mode = value;
      KNOB_STALE: begin
        stale_percent    = value % 1000;
        stale_mispredict = (value >= 1000);
      end
      KNOB_MARK:         mark_serial       = model.ops.size();
      KNOB_ORDERED: begin
        ordered_on = (value != 0);
        for (int q = 0; q < PORTS; q++) ordered_last[q] = -1;
      end
      KNOB_COMMIT_HOLD: begin
        if (commit_mode != COMMIT_HOLD) commit_after_hold = commit_mode;
        commit_mode      = COMMIT_HOLD;
        commit_hold_left = value;
      end
      default: ;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Drain state
  // ---------------------------------------------------------------------------

  function automatic bit plan_empty();
    for (int i = 0; i < 8; i++) begin
      if (plan_branch_valid[i]) return 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        if (plan_result_valid[i][p]) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit drained();
    for (int k = 0; k < LANES; k++) begin
      if (model.d_lane[k] >= 0 || model.r2_lane[k] >= 0 || model.rob_lane[k] >= 0) return 1'b0;
    end
    return running && in_flight.size() == 0 && !presenting && plan_empty() &&
           model.live_count() == 0 && !model.restore_q && !model.br_q_valid &&
           model.free_q_valid == '0;
  endfunction

  // ---------------------------------------------------------------------------
  // Bench state reset (start of run and core reset)
  // ---------------------------------------------------------------------------

  function automatic void abandon_traffic();
    presenting = 1'b0;
    gap_left   = 0;
    in_flight.delete();
    for (int i = 0; i < 256; i++) begin
      uid_table[i] = -1;
    end
    for (int i = 0; i < 8; i++) begin
      plan_branch_valid[i]  = 1'b0;
      plan_branch_serial[i] = -1;
      for (int p = 0; p < PORTS; p++) begin
        plan_result_valid[i][p]  = 1'b0;
        plan_result_serial[i][p] = -1;
      end
    end
    for (int t = 0; t < PHYS_REGS; t++) begin
      held[t] = 1'b0;
    end
    for (int i = 0; i < ARCH_REGS; i++) begin
      held[reset_tag(i)] = 1'b1;
      speculative_map[i] = reset_tag(i);
      commit_map[i]      = reset_tag(i);
    end
    for (int i = 0; i < 8; i++) begin
      recent[i] = 5'(i);
    end
    model.arch_reset();
    wrong_path     = 1'b0;
    wrong_pos      = 0;
    wrong_end      = 0;
    init_left      = 8;
    workload_group = 8;
  endfunction

  // ---------------------------------------------------------------------------
  // Reorder buffer
  // ---------------------------------------------------------------------------

  function automatic bit complete(int serial);
    op_t op;
    op = model.ops[serial];
    if (!op.issued || !op.rob_seen) return 1'b0;
    if (op.dst_en && (op.result_cycle < 0 || op.result_cycle >= cycle)) return 1'b0;
    if (!op.dst_en && op.issue_cycle + 2 >= cycle) return 1'b0;
    if (op.cls == CLS_BRANCH && (op.resolve_cycle < 0 || op.resolve_cycle >= cycle)) return 1'b0;
    return 1'b1;
  endfunction

  // Commits in order and drives the free pins of this cycle
  function automatic void rob_commit();
    int               limit;
    int               commits;
    int               free_n;
    logic [TAG_W-1:0] tags [LANES];
    int               serial;
    int               lane;
    int               offset;
    case (commit_mode)
      COMMIT_FULL:   limit = 4;
      COMMIT_RANDOM: limit = pick(5);
      COMMIT_DRIP:   limit = 1;
      default:       limit = 0;
    endcase
    if (commit_mode == COMMIT_HOLD) begin
      if (commit_hold_left > 0) begin
        commit_hold_left--;
        if (commit_hold_left == 0) commit_mode = commit_after_hold;
      end
    end
    commits = 0;
    free_n  = 0;
    while (in_flight.size() != 0 && commits < limit) begin
      serial = in_flight[0];
      if (!complete(serial)) break;
      if (model.ops[serial].flushed) begin
        fail($sformatf("bench: committing flushed uid %0d", model.ops[serial].uid));
      end
      model.ops[serial].committed = 1'b1;
      void'(in_flight.pop_front());
      commits++;
      last_progress = cycle;
      if (model.ops[serial].dst_en) begin
        tags[free_n] = model.ops[serial].old_tag;
        free_n++;
        if (!held[model.ops[serial].old_tag]) begin
          fail($sformatf("commit of uid %0d frees tag %02x that is not held",
                         model.ops[serial].uid, model.ops[serial].old_tag));
        end
        held[model.ops[serial].old_tag]   = 1'b0;
        commit_map[model.ops[serial].dst] = model.ops[serial].dst_tag;
      end
    end

    // Frees may sit in any lanes
    offset         = (commit_mode == COMMIT_FULL) ? 0 : pick(4);
    rob_free_valid = '0;
    for (int k = 0; k < LANES; k++) begin
      rob_free_tag[k*TAG_W +: TAG_W] = TAG_W'(random_word());
    end
    for (int i = 0; i < free_n; i++) begin
      lane = (i + offset) % LANES;
      if (free_n == 4) lane = i;
      rob_free_valid[lane]              = 1'b1;
      rob_free_tag[lane*TAG_W +: TAG_W] = tags[i];
    end
  endfunction

  // Drops the entries younger than a mispredicted branch
  function automatic void rob_drop(int branch);
    op_t op;
    while (in_flight.size() != 0 && in_flight[in_flight.size()-1] > branch) begin
      op = model.ops[in_flight.pop_back()];
      if (op.rob_seen && op.dst_en && !op.committed) held[op.dst_tag] = 1'b0;
    end
    for (int i = 0; i < ARCH_REGS; i++) begin
      speculative_map[i] = commit_map[i];
    end
    foreach (in_flight[i]) begin
      op = model.ops[in_flight[i]];
      if (op.rob_seen && op.dst_en) speculative_map[op.dst] = op.dst_tag;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Checks of the reorder-buffer pins
  // ---------------------------------------------------------------------------

  function automatic void check_rob();
    int               serial;
    op_t              op;
    logic [UID_W-1:0] uid;
    logic [ARCH_W-1:0] arch;
    logic [TAG_W-1:0] dst_tag;
    logic [TAG_W-1:0] old_tag;
    for (int k = 0; k < LANES; k++) begin
      serial  = model.rob_lane[k];
      uid     = rob_uid[k*UID_W +: UID_W];
      arch    = rob_dst_arch[k*ARCH_W +: ARCH_W];
      dst_tag = rob_dst_tag[k*TAG_W +: TAG_W];
      old_tag = rob_old_tag[k*TAG_W +: TAG_W];
      if (serial < 0) begin
        if (rob_valid[k]) fail($sformatf("rob lane %0d valid (uid %0d) with nothing renamed", k, uid));
        continue;
      end
      op = model.ops[serial];
      if (!rob_valid[k]) begin
        fail($sformatf("rob lane %0d low, uid %0d expected", k, op.uid));
        continue;
      end
      if (uid != op.uid || rob_dst_en[k] != op.dst_en) begin
        fail($sformatf("rob lane %0d uid %0d dst_en %0d, expected uid %0d dst_en %0d", k, uid,
                       rob_dst_en[k], op.uid, op.dst_en));
      end else if (op.dst_en &&
                   (arch != op.dst || dst_tag != op.dst_tag || old_tag != op.old_tag)) begin
        fail($sformatf("rob lane %0d uid %0d: arch %0d tag %02x old %02x, expected %0d %02x %02x",
                       k, op.uid, arch, dst_tag, old_tag, op.dst, op.dst_tag, op.old_tag));
      end
      model.ops[serial].rob_seen = 1'b1;

      // No tag is handed out while another op holds it
      if (op.dst_en) begin
        if (held[dst_tag]) begin
          fail($sformatf("tag %02x allocated to uid %0d while it is held", dst_tag, op.uid));
        end
        if (!op.flushed) begin
          if (old_tag != speculative_map[op.dst]) begin
            fail($sformatf("uid %0d old tag %02x, previous mapping of x%0d is %02x", op.uid,
                           old_tag, op.dst, speculative_map[op.dst]));
          end
          held[dst_tag]           = 1'b1;
          speculative_map[op.dst] = dst_tag;
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Execution cluster
  // ---------------------------------------------------------------------------

  logic             port_valid [PORTS];
  logic [UID_W-1:0] port_uid [PORTS];
  logic [OPC_W-1:0] port_opcode [PORTS];
  logic [CLS_W-1:0] port_class [PORTS];
  logic [IMM_W-1:0] port_imm [PORTS];
  logic             port_dst_en [PORTS];
  logic [TAG_W-1:0] port_dst_tag [PORTS];
  logic [SLOT_W-1:0] port_slot [PORTS];
  logic             port_src_en [PORTS][2];
  logic [TAG_W-1:0] port_src_tag [PORTS][2];
  logic             port_src_fwd [PORTS][2];
  logic [DATA_W-1:0] port_src_data [PORTS][2];

  function automatic void sample_issue();
    port_valid   = '{iss0_valid, iss1_valid, iss2_valid, iss3_valid};
    port_uid     = '{iss0_uid, iss1_uid, iss2_uid, iss3_uid};
    port_opcode  = '{iss0_opcode, iss1_opcode, iss2_opcode, iss3_opcode};
    port_class   = '{iss0_class, iss1_class, iss2_class, iss3_class};
    port_imm     = '{iss0_imm, iss1_imm, iss2_imm, iss3_imm};
    port_dst_en  = '{iss0_dst_en, iss1_dst_en, iss2_dst_en, iss3_dst_en};
    port_dst_tag = '{iss0_dst_tag, iss1_dst_tag, iss2_dst_tag, iss3_dst_tag};
    port_slot    = '{iss0_slot, iss1_slot, iss2_slot, iss3_slot};
    port_src_en   = '{'{iss0_src1_en, iss0_src2_en}, '{iss1_src1_en, iss1_src2_en},
                       '{iss2_src1_en, iss2_src2_en}, '{iss3_src1_en, iss3_src2_en}};
    port_src_tag  = '{'{iss0_src1_tag, iss0_src2_tag}, '{iss1_src1_tag, iss1_src2_tag},
                       '{iss2_src1_tag, iss2_src2_tag}, '{iss3_src1_tag, iss3_src2_tag}};
    port_src_fwd  = '{'{iss0_src1_fwd, iss0_src2_fwd}, '{iss1_src1_fwd, iss1_src2_fwd},
                       '{iss2_src1_fwd, iss2_src2_fwd}, '{iss3_src1_fwd, iss3_src2_fwd}};
    port_src_data = '{'{iss0_src1_data, iss0_src2_data}, '{iss1_src1_data, iss1_src2_data},
                       '{iss2_src1_data, iss2_src2_data}, '{iss3_src1_data, iss3_src2_data}};
  endfunction

  // Edge at which an issued op left the queue
  function automatic int release_at(int serial);
    return model.ops[serial].issue_cycle - (model.ops[serial].cls == CLS_MUL ? 2 : 3);
  endfunction

  // One operand of an op on an issue port
  function automatic void check_operand(int p, int serial, int which);
    bit               en;
    logic [TAG_W-1:0] tag;
    logic [DATA_W-1:0] value;
    int               producer;
    int               other;
    int               r;
    string            name;
    name     = $sformatf("port %0d uid %0d src%0d", p, model.ops[serial].uid, which + 1);
    en       = (which == 0) ? model.ops[serial].src1_en : model.ops[serial].src2_en;
    tag      = (which == 0) ? model.ops[serial].src1_tag : model.ops[serial].src2_tag;
    value    = (which == 0) ? model.ops[serial].src1_value : model.ops[serial].src2_value;
    producer = (which == 0) ? model.ops[serial].src1_producer : model.ops[serial].src2_producer;
    if (port_src_en[p][which] != en) begin
      fail($sformatf("%s enable %0d, expected %0d", name, port_src_en[p][which], en));
      return;
    end
    if (!en) begin
      if (port_src_fwd[p][which]) fail($sformatf("%s forward flag on a disabled source", name));
      return;
    end
    if (port_src_tag[p][which] != tag) begin
      fail($sformatf("%s tag %02x, expected %02x", name, port_src_tag[p][which], tag));
      return;
    end

    // A flushed op's operands are the cluster's to discard
    if (model.ops[serial].flushed) return;

    r = (producer >= 0 && model.ops[producer].issued) ? model.ops[producer].result_cycle : -1;
    if (port_src_fwd[p][which]) begin
      if (producer < 0) begin
        fail($sformatf("%s forwarded, but tag %02x has no producer in flight", name, tag));
      end else if (!model.ops[producer].issued) begin
        fail($sformatf("%s forwarded from uid %0d, which has not issued", name,
                       model.ops[producer].uid));
      end else if (r < cycle - 1 || r > cycle + 1) begin
        fail($sformatf("%s forwarded, producer uid %0d result in cycle %0d, outside %0d..%0d",
                       name, model.ops[producer].uid, r, cycle - 1, cycle + 1));
      end
    end else begin
      if (port_src_data[p][which] !== value) begin
        fail($sformatf("%s data %016x, expected %016x (producer uid %0d result cycle %0d)",
                       name, port_src_data[p][which], value,
                       producer >= 0 ? int'(model.ops[producer].uid) : -1, r));
      end else if (producer >= 0 && (r < 0 || r > cycle - 2)) begin
        fail($sformatf("%s supplied, producer uid %0d result in cycle %0d, not before %0d",
                       name, model.ops[producer].uid, r, cycle - 1));
      end
    end

    // Consumers of a multiply around its result cycle, dispatch in the
    // producer's release cycle, and consumers written by the producer's
    // release edge that their other source held back for five more edges
    other = (which == 0) ? model.ops[serial].src2_producer : model.ops[serial].src1_producer;
    if (producer >= 0 && model.ops[producer].issued && other >= 0 && model.ops[other].issued) begin
      if (model.ops[serial].rob_cycle - 1 <= release_at(producer) &&
          release_at(other) >= release_at(producer) + 5) begin
        cover_release_wait++;
      end
    end
    if (producer >= 0 && model.ops[producer].issued) begin
      if (model.ops[producer].cls == CLS_MUL && cycle - r >= -1 && cycle - r <= 3) begin
        cover_mul_consumer[cycle - r + 1]++;
      end
      if (model.ops[serial].rob_cycle - 1 ==
          model.ops[producer].issue_cycle - (model.ops[producer].cls == CLS_MUL ? 2 : 3)) begin
        cover_release_dispatch++;
      end
    end
  endfunction

  // Books a result, which the partition must keep apart by port and bank
  function automatic void plan_result(int p, int serial, int due);
    int  slot;
    op_t op;
    op_t other;
    op   = model.ops[serial];
    slot = due % 8;
    if (plan_result_valid[slot][p]) begin
      fail($sformatf("two results due on res%0d in cycle %0d (uid %0d and uid %0d)", p, due,
                     model.ops[plan_result_serial[slot][p]].uid, op.uid));
    end
    for (int q = 0; q < PORTS; q++) begin
      other = model.ops[plan_result_serial[slot][q]];
      if (plan_result_valid[slot][q] && other.dst_tag[7:6] == op.dst_tag[7:6]) begin
        fail($sformatf("two results for bank %0d in cycle %0d (uid %0d on res%0d, uid %0d on res%0d)",
                       op.dst_tag[7:6], due, other.uid, q, op.uid, p));
      end
    end
    plan_result_valid[slot][p]     = 1'b1;
    plan_result_serial[slot][p]    = serial;
    model.ops[serial].result_cycle = due;
  endfunction

  function automatic void plan_branch(int serial);
    int delay;
    case (branch_delay_mode)
      1:       delay = 1;
      2:       delay = 2;
      default: delay = 1 + pick(2);
    endcase
    if (plan_branch_valid[(cycle + 1) % 8]) delay = 2;
    if (plan_branch_valid[(cycle + delay) % 8]) begin
      fail("bench: two branch resolutions in one cycle");
    end
    plan_branch_valid[(cycle + delay) % 8]  = 1'b1;
    plan_branch_serial[(cycle + delay) % 8] = serial;
  endfunction

  function automatic void handle_issue(int p);
    int    serial;
    op_t   op;
    string name;
    serial = uid_table[port_uid[p]];
    if (serial < 0) begin
      fail($sformatf("port %0d issues uid %0d that is not in flight", p, port_uid[p]));
      return;
    end
    op   = model.ops[serial];
    name = $sformatf("port %0d uid %0d", p, op.uid);
    if (op.rob_cycle < 0 || op.rob_cycle > cycle) begin
      fail($sformatf("%s issued before dispatch", name));
      return;
    end
    if (op.issued) begin
      fail($sformatf("%s issued again (first in cycle %0d)", name, op.issue_cycle));
      return;
    end
    if (op.flushed && cycle > op.flush_cycle + 1) begin
      fail($sformatf("%s issued after the mispredict of cycle %0d flushed it", name,
                     op.flush_cycle));
    end
    if (cycle < op.rob_cycle + 4) begin
      fail($sformatf("%s issued %0d cycles after its rob output", name, cycle - op.rob_cycle));
    end
    if (p != op.port) begin
      fail($sformatf("%s issued on port %0d, bound to port %0d", name, p, op.port));
    end
    if (port_opcode[p] != op.opcode || port_class[p] != op.cls || port_imm[p] != op.imm ||
        port_dst_en[p] != op.dst_en) begin
      fail($sformatf("%s opcode %02x class %0d imm %05x dst_en %0d, expected %02x %0d %05x %0d",
                     name, port_opcode[p], port_class[p], port_imm[p], port_dst_en[p],
                     op.opcode, op.cls, op.imm, op.dst_en));
    end
    if (op.dst_en && port_dst_tag[p] != op.dst_tag) begin
      fail($sformatf("%s dst tag %02x, expected %02x", name, port_dst_tag[p], op.dst_tag));
    end
    if (op.cls == CLS_BRANCH && port_slot[p] != SLOT_W'(op.slot)) begin
      fail($sformatf("%s slot %0d, expected %0d", name, port_slot[p], op.slot));
    end
    check_operand(p, serial, 0);
    check_operand(p, serial, 1);

    // Ops marked ordered become ready in age order and never replay, so each
    // port must issue them oldest first
    if (ordered.exists(serial)) begin
      if (serial < ordered_last[p]) begin
        fail($sformatf("%s issued after the younger uid %0d on the same port", name,
                       model.ops[ordered_last[p]].uid));
      end
      ordered_last[p] = serial;
      cover_ordered++;
    end

    model.ops[serial].issued      = 1'b1;
    model.ops[serial].issue_cycle = cycle;
    total_issued++;
    iq_delta[cycle - (op.cls == CLS_MUL ? 2 : 3)]--;
    if (op.dst_en) plan_result(p, serial, cycle + (op.cls == CLS_MUL ? 4 : 2));
    if (op.cls == CLS_BRANCH) plan_branch(serial);
  endfunction

  // A flushed op's result or resolution arrives only sometimes
  function automatic bit stale(int serial);
    return model.ops[serial].flushed && model.ops[serial].flush_cycle < cycle;
  endfunction

  // Drives the result and branch pins of this cycle
  function automatic void deliver();
    int                           slot;
    int                           serial;
    logic [PORTS-1:0]             valid;
    logic [PORTS-1:0][TAG_W-1:0]  tag;
    logic [PORTS-1:0][DATA_W-1:0] data;
    slot = cycle % 8;
    for (int p = 0; p < PORTS; p++) begin
      valid[p] = 1'b0;
      tag[p]   = TAG_W'(random_word());
      data[p]  = {random_word(), random_word()};
      if (plan_result_valid[slot][p]) begin
        serial = plan_result_serial[slot][p];
        if (!stale(serial) || chance(stale_percent)) begin
          valid[p] = 1'b1;
          tag[p]   = model.ops[serial].dst_tag;
          data[p]  = model.ops[serial].result;
        end
        plan_result_valid[slot][p] = 1'b0;
      end
    end
    {res3_valid, res2_valid, res1_valid, res0_valid} = valid;
    {res3_tag, res2_tag, res1_tag, res0_tag}         = tag;
    {res3_data, res2_data, res1_data, res0_data}     = data;

    br_valid      = 1'b0;
    br_mispredict = chance(50);
    br_slot       = SLOT_W'(random_word());
    if (plan_branch_valid[slot]) begin
      serial = plan_branch_serial[slot];
      if (!stale(serial) || chance(stale_percent)) begin
        br_valid      = 1'b1;
        br_slot       = SLOT_W'(model.ops[serial].slot);
        br_mispredict = model.ops[serial].mispredict;
        if (stale(serial)) begin
          br_mispredict = stale_mispredict ? 1'b1 : chance(50);
        end else begin
          model.ops[serial].resolve_cycle = cycle;
        end
      end
      plan_branch_valid[slot] = 1'b0;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Front end: recovery and the decode pins
  // ---------------------------------------------------------------------------

  function automatic void recover_front(int branch);
    int user [8];
    bit taken_waiting;
    taken_waiting = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      if (model.d_lane[k] >= 0) taken_waiting = 1'b1;
    end
    if (taken_waiting) cover_discarded_take++;
    if (presenting) cover_withdrawn++;
    // Queue entries that the recovery flushes
    for (int serial = branch + 1; serial < model.ops.size(); serial++) begin
      if (!model.ops[serial].flushed && !model.ops[serial].issued &&
          model.ops[serial].rob_cycle >= 0 && model.ops[serial].rob_cycle <= cycle) begin
        flushed_now.push_back(serial);
      end
    end
    model.flush_younger(branch, cycle - 1);
    rob_drop(branch);
    void'(model.rewind(branch, user));
    load_user(user);
    presenting = 1'b0;
    gap_left   = 0;
    next_uid   = model.ops[branch].uid + 1'b1;
  endfunction

  function automatic void drive_decode();
    int serial;
    dec_valid = '0;
    for (int k = 0; k < LANES; k++) begin
      dec_uid[k*UID_W +: UID_W]    = UID_W'(random_word());
      dec_opcode[k*OPC_W +: OPC_W] = OPC_W'(random_word());
      dec_class[k*CLS_W +: CLS_W]  = CLS_W'(random_word());
      dec_imm[k*IMM_W +: IMM_W]    = IMM_W'(random_word());
      dec_src1_en[k]               = random_word() % 2;
      dec_src1[k*ARCH_W +: ARCH_W] = ARCH_W'(random_word());
      dec_src2_en[k]               = random_word() % 2;
      dec_src2[k*ARCH_W +: ARCH_W] = ARCH_W'(random_word());
      dec_dst_en[k]                = random_word() % 2;
      dec_dst[k*ARCH_W +: ARCH_W]  = ARCH_W'(random_word());
      if (presenting && present_lane[k] >= 0) begin
        serial                       = present_lane[k];
        dec_valid[k]                 = 1'b1;
        dec_uid[k*UID_W +: UID_W]    = model.ops[serial].uid;
        dec_opcode[k*OPC_W +: OPC_W] = model.ops[serial].opcode;
        dec_class[k*CLS_W +: CLS_W]  = model.ops[serial].cls;
        dec_imm[k*IMM_W +: IMM_W]    = model.ops[serial].imm;
        dec_src1_en[k]               = model.ops[serial].src1_en;
        dec_src1[k*ARCH_W +: ARCH_W] = model.ops[serial].src1;
        dec_src2_en[k]               = model.ops[serial].src2_en;
        dec_src2[k*ARCH_W +: ARCH_W] = model.ops[serial].src2;
        dec_dst_en[k]                = model.ops[serial].dst_en;
        dec_dst[k*ARCH_W +: ARCH_W]  = model.ops[serial].dst;
      end
    end
  endfunction

  // Inputs while the core domain is in reset carry random values, which the
  // partition must ignore
  function automatic void reset_pins();
    dec_valid      = LANES'(random_word());
    for (int k = 0; k < LANES; k++) begin
      dec_uid[k*UID_W +: UID_W]      = UID_W'(random_word());
      dec_opcode[k*OPC_W +: OPC_W]   = OPC_W'(random_word());
      dec_class[k*CLS_W +: CLS_W]    = CLS_W'(random_word());
      dec_imm[k*IMM_W +: IMM_W]      = IMM_W'(random_word());
      dec_src1[k*ARCH_W +: ARCH_W]   = ARCH_W'(random_word());
      dec_src2[k*ARCH_W +: ARCH_W]   = ARCH_W'(random_word());
      dec_dst[k*ARCH_W +: ARCH_W]    = ARCH_W'(random_word());
      rob_free_tag[k*TAG_W +: TAG_W] = TAG_W'(random_word());
    end
    dec_src1_en    = LANES'(random_word());
    dec_src2_en    = LANES'(random_word());
    dec_dst_en     = LANES'(random_word());
    rob_free_valid = LANES'(random_word());
    {res3_valid, res2_valid, res1_valid, res0_valid} = PORTS'(random_word());
    {res3_tag, res2_tag, res1_tag, res0_tag}         = 32'(random_word());
    {res3_data, res2_data, res1_data, res0_data}     = {8{random_word()}};
    br_valid      = random_word() % 2;
    br_mispredict = random_word() % 2;
    br_slot       = SLOT_W'(random_word());
  endfunction

  // ---------------------------------------------------------------------------
  // dec_ready is high whenever every condition holds
  // ---------------------------------------------------------------------------

  // Issues up to this cycle fix the releases up to e_{cycle-3}, so occupancy is
  // settled for cycle n = cycle-2. iq_free_count in cycle n counts the entries
  // invalid in cycle n, so the queue term decides dec_ready in n+1 both ways
  // whenever the other terms allow it. Next to a recovery the count from the
  // pins is not exact, but the quiet window holds dec_ready low there.
  function automatic void check_ready_high();
    int n;
    int occupied;
    n = cycle - 2;
    if (n < 1) return;
    if (history_running[n] == 0 || history_running[n-1] == 0) begin
      occupancy[n] = 0;
      return;
    end
    occupancy[n] = occupancy[n-1] + iq_delta[n-1];
    if (occupancy[n] < 0) begin
      fail($sformatf("bench: queue occupancy %0d in cycle %0d", occupancy[n], n));
    end

    // Flushed ops killed after arbitration are counted until the recovery edge,
    // so the count is exact only away from a recovery
    if (occupancy[n] > iq_depth && history_recoveries[n+1] == history_recoveries[n-1]) begin
      fail($sformatf("the queue holds %0d ops in cycle %0d, more than its %0d entries",
                     occupancy[n], n, iq_depth));
    end
    occupied = occupancy[n];
    if (iq_depth != 0 && history_running[n-1] != 0 && history_running[n+1] != 0 &&
        history_ready_allowed[n] != 0) begin
      if (iq_depth - occupied >= history_lanes[n] + LANES) begin
        cover_ready_armed++;
        if (iq_depth - occupied == history_lanes[n] + LANES) cover_ready_edge++;
        if (history_ready[n+1] == 0) begin
          fail($sformatf("dec_ready low in cycle %0d with every condition met (queue free %0d, %0d needed)",
                         n + 1, iq_depth - occupied, history_lanes[n] + LANES));
        end
      end else begin
        cover_ready_short++;
        if (history_ready[n+1] != 0) begin
          fail($sformatf("dec_ready high in cycle %0d with the queue short (queue free %0d, %0d needed)",
                         n + 1, iq_depth - occupied, history_lanes[n] + LANES));
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Bank counts after a restore
  // ---------------------------------------------------------------------------

  // Register condition of dec_ready on free counts after the group in R1
  function automatic bit regs_allow(int counts [BANKS]);
    bit all_two;
    int spare;
    all_two = 1'b1;
    spare   = 0;
    for (int b = 0; b < BANKS; b++) begin
      if (counts[b] < 2) all_two = 1'b0;
      spare += (counts[b] >= 4) ? 2 : ((counts[b] == 3) ? 1 : 0);
    end
    return all_two || spare >= 4;
  endfunction

  // R1 is empty in the two cycles after a restore edge, so the register
  // condition there rests on the restored counts alone. A cycle counts as a
  // margin when one bank at 3 carries the condition, and as short when one
  // bank at 2 misses it.
  function automatic void sample_stale(bit taken);
    int counts [BANKS];
    int changed [BANKS];
    bit allowed;
    bit margin;
    bit short_by_one;
    bit [3:0] seen;
    restore_age = model.restore_q ? 0 : restore_age + 1;
    if (restore_age != 1 && restore_age != 2) return;
    stale_cycles++;
    stale_free = model.free;
    if (taken) cover_stale_take++;
    seen = '0;
    for (int b = 0; b < BANKS; b++) begin
      counts[b]       = model.bank_free(b);
      stale_counts[b] = counts[b];
      if (counts[b] >= 1 && counts[b] <= 3) seen[counts[b]] = 1'b1;
    end
    for (int c = 1; c <= 3; c++) begin
      if (seen[c]) cover_stale_bank[c]++;
    end
    allowed      = regs_allow(counts);
    margin       = 1'b0;
    short_by_one = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      changed = counts;
      if (allowed && counts[b] == 3) begin
        changed[b] = 2;
        if (!regs_allow(changed)) margin = 1'b1;
      end
      if (!allowed && counts[b] == 2) begin
        changed[b] = 3;
        if (regs_allow(changed)) short_by_one = 1'b1;
      end
    end
    if (margin) cover_stale_margin++;
    if (short_by_one) cover_stale_short++;
  endfunction

  // ---------------------------------------------------------------------------
  // One core cycle (runs at the falling edge, inside the cycle)
  // ---------------------------------------------------------------------------

  int take_lane [LANES];

  task automatic core_step();
    bit               pin;
    bit               was_running;
    bit               in_reset_last;
    int               branch;
    bit               take;
    int               issued_now;
    int               renamed_now;
    logic [TAG_W-1:0] free_tags [LANES];

    cycle++;
    iq_delta.push_back(0);
    occupancy.push_back(0);
    history_ready.push_back(0);
    history_ready_allowed.push_back(0);
    history_lanes.push_back(0);

    // Core reset pin, with the two-flop synchronizer's delay
    pin = 1'b1;
    if (core_reset_hold > 0) begin
      pin = 1'b0;
      core_reset_hold--;
    end
    core_rst_n    = pin;
    in_reset_last = !core_pin_history[2];
    was_running   = running;
    running       = pin && core_pin_history[0] && core_pin_history[1];

    // Registered outputs reset at the previous edge
    if (in_reset_last && cycle > 4) begin
      if (dec_ready !== 1'b0 || rob_valid !== '0 ||
          {iss0_valid, iss1_valid, iss2_valid, iss3_valid} !== '0) begin
        fail($sformatf("outputs active after a reset edge: dec_ready %b rob_valid %b iss %b",
                       dec_ready, rob_valid, {iss3_valid, iss2_valid, iss1_valid, iss0_valid}));
      end
    end

    if (!running) begin
      if (was_running || cycle == 1) begin
        abandon_traffic();
        core_resets++;
      end
      reset_pins();
      model.core_reset();
      model.now = cycle;
      if (pin && core_pin_history[0]) reset_exit_cycle = cycle + 1;
    end else begin
      // Outputs of this cycle
      sample_issue();
      if (dec_ready === 1'bx || (dec_ready && !model.ready_ok)) begin
        fail($sformatf("dec_ready %b while not allowed (registers %0d, checkpoints %0d, quiet window %b)",
                       dec_ready, model.ready_regs_ok, model.ready_ckpt_ok,
                       model.mispredict_history));
      end
      check_rob();
      for (int k = 0; k < LANES; k++) begin
        if (model.rob_lane[k] >= 0) iq_delta[cycle - 1]++;
      end

      // A live mispredict starts a recovery in this cycle
      branch = model.recovery_branch();
      if (branch >= 0) begin
        recover_front(branch);
      end

      // Issue ports
      issued_now = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (port_valid[p] === 1'b1) begin
          handle_issue(p);
          issued_now++;
        end else if (port_valid[p] !== 1'b0) begin
          fail($sformatf("iss%0d_valid is %b", p, port_valid[p]));
        end
      end

      // Flushed entries that did not issue leave by the recovery edge
      foreach (flushed_now[i]) begin
        if (!model.ops[flushed_now[i]].issued) iq_delta[cycle]--;
      end
      flushed_now.delete();

      // Inputs of this cycle
      scan_in = 12'(random_word());
      rob_commit();
      deliver();
      if (!presenting) next_group();
      if (presenting && !dec_ready) cover_wait_low++;
      drive_decode();
      take = presenting && dec_ready;
      for (int k = 0; k < LANES; k++) begin
        take_lane[k] = -1;
        if (take && present_lane[k] >= 0) begin
          take_lane[k] = present_lane[k];
          uid_table[model.ops[present_lane[k]].uid] = present_lane[k];
        end
      end
      if (take) presenting = 1'b0;

      // Clock edge of the reference model
      for (int k = 0; k < LANES; k++) begin
        free_tags[k] = rob_free_tag[k*TAG_W +: TAG_W];
      end
      renamed_now = 0;
      for (int k = 0; k < LANES; k++) begin
        if (rob_valid[k]) renamed_now++;
        if (model.r2_lane[k] >= 0) history_lanes[cycle]++;
        if (model.d_lane[k] >= 0)  history_lanes[cycle]++;
        if (take_lane[k] >= 0)     history_lanes[cycle]++;
      end
      history_ready[cycle] = int'(dec_ready);
      sample_stale(take);
      model.clock_edge(cycle, take, take_lane, rob_free_valid, free_tags, br_valid,
                       br_mispredict, br_slot);
      total_renamed    += model.renamed_now;
      total_recoveries += model.recoveries_now;
      history_ready_allowed[cycle] = int'(model.ready_ok);
      check_ready_high();

      // Sustained-rate window
      if (window_cycles > 0 && cycle >= window_start && cycle < window_start + window_cycles) begin
        window_renamed += renamed_now;
        window_issued  += issued_now;
        if ((renamed_now != 4 || issued_now != 4) && window_first_bubble < 0) begin
          window_first_bubble = cycle;
          window_bubble = $sformatf("renamed %0d issued %0d dec_ready %b", renamed_now,
                                    issued_now, dec_ready);
        end
      end

      // Progress watchdog
      if (in_flight.size() == 0) last_progress = cycle;
      if (cycle - last_progress > 3000) begin
        fail($sformatf("no commit for 3000 cycles; oldest uid %0d class %0d rob %0d issue %0d result %0d resolution %0d",
                       model.ops[in_flight[0]].uid, model.ops[in_flight[0]].cls,
                       model.ops[in_flight[0]].rob_cycle, model.ops[in_flight[0]].issue_cycle,
                       model.ops[in_flight[0]].result_cycle, model.ops[in_flight[0]].resolve_cycle));
        last_progress = cycle;
      end
    end
    core_pin_history = {core_pin_history[1:0], pin};

    history_renamed.push_back(total_renamed);
    history_issued.push_back(total_issued);
    history_recoveries.push_back(total_recoveries);
    history_free.push_back(model.free_count());
    history_live.push_back(int'(model.live_count()));
    history_running.push_back(int'(running));
    history_cycles.push_back(history_cycles[history_cycles.size()-1] + int'(running));

    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: the run passed %0d cycles", max_cycles));
    end
    if (model.errors != 0 && fail_count == 0) begin
      fail(model.first_error);
    end
    if (fail_count != 0) begin
      fail_linger++;
      if (fail_linger > 4) end_run();
    end
  endtask

  always @(negedge core_clk) core_step();

  // ---------------------------------------------------------------------------
  // Register port host
  // ---------------------------------------------------------------------------

  logic [31:0] last_rdata;
  int          last_start;
  int          last_end;
  int          iq_depth;

  // Full four-phase access; start_now raises the request at this falling edge
  task automatic cfg_access(input bit we, input logic [7:0] addr, input logic [31:0] wdata,
                            input bit start_now = 1'b0);
    int waited;
    if (!start_now) @(negedge reg_clk);
    cfg_we     = we;
    cfg_addr   = addr;
    cfg_wdata  = wdata;
    cfg_req    = 1'b1;
    last_start = cycle;
    waited     = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > 300) begin
        fail($sformatf("register port: no acknowledge for address %02x", addr));
        end_run();
      end
    end while (cfg_ack !== 1'b1);
    last_rdata = cfg_rdata;
    last_end   = cycle;
    cfg_req    = 1'b0;
    waited     = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > 300) begin
        fail("register port: acknowledge stays high");
        end_run();
      end
    end while (cfg_ack !== 1'b0);
  endtask

  task automatic cfg_read(input logic [7:0] addr, output logic [31:0] data);
    cfg_access(1'b0, addr, 32'h0);
    data = last_rdata;
  endtask

  task automatic cfg_write(input logic [7:0] addr, input logic [31:0] data);
    cfg_access(1'b1, addr, data);
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    cfg_read(addr, data);
    if (data !== expected) begin
      fail($sformatf("register %02x reads %08x, expected %08x", addr, data, expected));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Register port monitor
  // ---------------------------------------------------------------------------

  bit [2:0]    core_pin_at_reg;
  bit [2:0]    reg_pin_at_reg;
  bit          monitor_on;
  logic        ack_last;
  logic [31:0] rdata_last;
  logic        req_at_edge;

  always @(posedge reg_clk) begin
    core_pin_at_reg <= {core_pin_at_reg[1:0], core_rst_n};
    reg_pin_at_reg  <= {reg_pin_at_reg[1:0], reg_rst_n};
    req_at_edge     <= cfg_req;
  end

  // cfg_ack after an edge follows the reset pins as sampled two edges earlier
  always @(negedge reg_clk) begin
    if (monitor_on) begin
      if (cfg_ack === 1'b1 && !core_pin_at_reg[2]) begin
        fail("cfg_ack high while the core domain is in reset");
      end
      if (cfg_ack === 1'b1 && !reg_pin_at_reg[2]) begin
        fail("cfg_ack high while the register domain is in reset");
      end
      if (cfg_ack !== 1'b0 && cfg_ack !== 1'b1) begin
        fail("cfg_ack unknown");
      end
      if (cfg_ack === 1'b1 && ack_last === 1'b0 && !req_at_edge) begin
        fail("cfg_ack rose without a request");
      end
      if (cfg_ack === 1'b0 && ack_last === 1'b1 && req_at_edge && reg_pin_at_reg[0] &&
          core_pin_at_reg[0]) begin
        fail("cfg_ack fell while the request is high");
      end
      if (cfg_ack === 1'b1 && ack_last === 1'b1 && cfg_rdata !== rdata_last) begin
        fail("cfg_rdata changed while cfg_ack is high");
      end
    end
    ack_last   = cfg_ack;
    rdata_last = cfg_rdata;
  end

  // ---------------------------------------------------------------------------
  // Sequencing
  // ---------------------------------------------------------------------------

  task automatic wait_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic wait_running();
    while (!running) @(posedge core_clk);
  endtask

  task automatic wait_script();
    while (!script_done() || presenting || gap_left != 0) @(posedge core_clk);
  endtask

  task automatic wait_drained();
    int waited;
    waited = 0;
    while (!(script_done() && drained())) begin
      @(posedge core_clk);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("drain did not finish (%0d ops in flight, oldest uid %0d)", in_flight.size(),
                       in_flight.size() != 0 ? int'(model.ops[in_flight[0]].uid) : -1));
        end_run();
      end
    end
    wait_cycles(10);
  endtask

  task automatic core_reset(int cycles);
    @(posedge core_clk);
    core_reset_hold = cycles;
    while (core_reset_hold != 0) @(posedge core_clk);
  endtask

  task automatic reg_reset(int cycles);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (cycles) @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  // Bounds of a counter from the bench's own history
  function automatic int history_at(ref int history [$], input int index);
    if (index < 0) return 0;
    if (index >= history.size()) return history[history.size()-1];
    return history[index];
  endfunction

  // The read lies in [read_first, read_last] and the last clear or reset in
  // [since_first, since_last], each widened by three cycles
  function automatic void check_counter(string name, logic [31:0] value, ref int history [$],
                                        input int since_first, input int since_last,
                                        input int read_first, input int read_last);
    int low;
    int high;
    low  = history_at(history, read_first - 3) - history_at(history, since_last + 3);
    high = history_at(history, read_last + 3) - history_at(history, since_first - 3);
    if (low < 0) low = 0;
    if (int'(value) < low || int'(value) > high) begin
      fail($sformatf("%s reads %0d, expected %0d..%0d", name, value, low, high));
    end
  endfunction

  // Free queue entries in the cycle after c, as history_free counts cycles
  function automatic int queue_free_at(int c);
    if (c + 1 < 0 || c + 1 >= occupancy.size()) return -1;
    return iq_depth - occupancy[c + 1];
  endfunction

  // Ops killed in the issue stages are counted until the recovery edge, and
  // flushed entries are counted free one edge late, so the queue count from
  // the pins is not exact next to a recovery
  function automatic bit near_recovery(int c);
    return history_at(history_recoveries, c + 3) != history_at(history_recoveries, c - 3);
  endfunction

  // Status fields must match the reference in one cycle around the core
  // access, which lies about 35 ns (the acknowledge crossing) before the host
  // sees cfg_ack
  task automatic check_status_live();
    logic [31:0] data;
    bit          found;
    int          back;
    cfg_read(8'h02, data);
    wait_cycles(3);
    back  = int'(35.0 / period_ns);
    found = 1'b0;
    for (int c = last_end - back - 2; c <= last_end - back + 3; c++) begin
      if (history_at(history_free, c) == int'(data[8:0]) &&
          history_at(history_live, c) == int'(data[29:24]) &&
          (queue_free_at(c) == int'(data[21:16]) || near_recovery(c))) begin
        found = 1'b1;
      end
    end
    if (!found) begin
      fail($sformatf("STATUS %08x matches no cycle from %0d to %0d, where the access samples it",
                     data, last_end - back - 1, last_end - back + 4));
      for (int c = last_end - back - 2; c <= last_end - back + 3; c++) begin
        $display("  cycle %0d: free %0d, queue %0d, live %0d", c + 1, history_at(history_free, c),
                 queue_free_at(c), history_at(history_live, c));
      end
    end
  endtask

  // Drained: 224 free, none held twice, map as the reference has it
  task automatic check_drained(int map_reads);
    logic [31:0] data;
    int          held_count;
    bit          seen [PHYS_REGS];
    int          index;
    wait_drained();
    held_count = 0;
    for (int t = 0; t < PHYS_REGS; t++) begin
      held_count += int'(held[t]);
      seen[t]     = 1'b0;
    end
    if (held_count != ARCH_REGS) fail($sformatf("drained with %0d tags held", held_count));
    if (model.free_count() != PHYS_REGS - ARCH_REGS) begin
      fail($sformatf("reference: drained with %0d free", model.free_count()));
    end
    for (int i = 0; i < ARCH_REGS; i++) begin
      if (seen[model.map[i]]) fail($sformatf("reference: tag %02x mapped twice", model.map[i]));
      seen[model.map[i]] = 1'b1;
      if (model.map[i] != commit_map[i]) begin
        fail($sformatf("x%0d maps to %02x in the reference, %02x committed", i, model.map[i],
                       commit_map[i]));
      end
    end
    cfg_read(8'h02, data);
    if (data[8:0] != 9'd224 || int'(data[21:16]) != iq_depth || data[29:24] != 6'd0) begin
      fail($sformatf("drained STATUS %08x: free %0d (224), queue %0d (%0d), live %0d (0)", data,
                     data[8:0], data[21:16], iq_depth, data[29:24]));
    end
    for (int i = 0; i < map_reads; i++) begin
      index = (map_reads >= ARCH_REGS) ? i : pick(ARCH_REGS);
      cfg_read(8'h20 + 8'(index), data);
      if (data !== {24'h0, model.map[index]}) begin
        fail($sformatf("MAP x%0d reads %08x, expected %02x", index, data, model.map[index]));
      end
    end
  endtask

  // ID, CTRL and STATUS just after a reset
  task automatic check_after_reset();
    logic [31:0] data;
    expect_read(8'h00, 32'h5252_4901);
    expect_read(8'h01, 32'h0000_0001);
    cfg_read(8'h02, data);
    if (data[8:0] != 9'd224 || data[29:24] != 6'd0 || data[21:16] < 6'd32 ||
        data[21:16] > 6'd48) begin
      fail($sformatf("STATUS %08x after reset", data));
    end
    iq_depth = int'(data[21:16]);
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  logic [7:0] unmapped [6] = '{8'h03, 8'h09, 8'h1F, 8'h40, 8'h80, 8'hFF};
  logic [7:0] counters [5] = '{8'h04, 8'h05, 8'h06, 8'h07, 8'h08};

  task automatic set_mix_default();
    mix_full_percent       = 60;
    mix_branch_percent     = 14;
    mix_mul_percent        = 18;
    mix_mispredict_percent = 25;
    mix_chain_percent      = 60;
    mix_gap_percent        = 8;
  endtask

  // Sustained workload: four ALU ops a group, no bank conflicts
  task automatic run_workload();
    logic [31:0] data;
    real         renames;
    real         issues;
    commit_mode   = COMMIT_FULL;
    workload_mode = 1'b1;
    front_stop    = 1'b0;
    wait_cycles(150);
    window_start        = cycle + 1;
    window_cycles       = 2000;
    window_renamed      = 0;
    window_issued       = 0;
    window_first_bubble = -1;

    // STATUS is read while four ops leave the queue every cycle
    fork
      wait_cycles(2002);
      repeat (20) check_status_live();
    join
    front_stop = 1'b1;
    renames    = real'(window_renamed) / real'(window_cycles);
    issues     = real'(window_issued) / real'(window_cycles);
    $display("FIGURE renames_per_cycle %0.3f", renames);
    $display("FIGURE issues_per_cycle %0.3f", issues);
    $display("FIGURE cycles %0d", window_cycles);
    if (window_first_bubble >= 0) begin
      fail($sformatf("sustained rate below 4.0: first bubble in cycle %0d (%s)",
                     window_first_bubble, window_bubble));
    end
    workload_mode = 1'b0;
    check_drained(ARCH_REGS);
    cfg_read(8'h07, data);
    if (data != 0) fail($sformatf("REPLAYS reads %0d after the conflict-free workload", data));
  endtask

  // Random traffic in phases, with drains and counter reads
  task automatic run_random();
    logic [31:0] data;
    set_mix_default();
    front_stop = 1'b0;
    random_on  = 1'b1;
    for (int phase = 0; phase < 6; phase++) begin
      case (phase % 3)
        0: begin
          commit_mode            = COMMIT_RANDOM;
          mix_mispredict_percent = 25;
        end
        1: begin
          commit_mode            = COMMIT_FULL;
          mix_mispredict_percent = 60;
          mix_branch_percent     = 25;
        end
        default: begin
          commit_mode            = COMMIT_RANDOM;
          mix_mispredict_percent = 15;
          mix_branch_percent     = 12;
          mix_mul_percent        = 30;
        end
      endcase
      for (int step = 0; step < 4; step++) begin
        wait_cycles(100 + pick(150));
        if (chance(40)) begin
          apply_knob(KNOB_COMMIT_HOLD, 60 + pick(120));
        end
        if (chance(40)) check_status_live();
      end
      random_on = 1'b0;
      check_drained(phase == 5 ? ARCH_REGS : 4);
      set_mix_default();
      random_on = 1'b1;
    end
    random_on = 1'b0;
    cfg_read(8'h05, data);
    check_counter("RENAMED", data, history_renamed, 0, reset_exit_cycle, last_start, last_end);
    cfg_read(8'h08, data);
    check_counter("RECOVERIES", data, history_recoveries, 0, reset_exit_cycle, last_start,
                  last_end);
    cfg_read(8'h06, data);
    check_counter("ISSUED", data, history_issued, 0, reset_exit_cycle, last_start, last_end);
    cfg_read(8'h07, data);
    if (data == 0) fail("REPLAYS reads 0 after random traffic with bank conflicts");
    $display("random: %0d ops renamed, %0d recoveries, %0d replays, %0d withdrawn, %0d discarded takes",
             total_renamed, total_recoveries, data, cover_withdrawn, cover_discarded_take);
  endtask

  // Register map, counters and the clear rule
  task automatic run_regport();
    logic [31:0] data;
    logic [31:0] first;
    int          clear_lo;
    int          clear_hi;

    // Read-only and unmapped registers
    front_stop = 1'b0;
    wait_drained();
    expect_read(8'h00, 32'h5252_4901);
    cfg_write(8'h00, 32'hFFFF_FFFF);
    expect_read(8'h00, 32'h5252_4901);
    cfg_write(8'h02, 32'h0);
    cfg_read(8'h02, data);
    if (data[8:0] != 9'd224) fail($sformatf("STATUS %08x after a write", data));
    foreach (unmapped[i]) begin
      cfg_write(unmapped[i], 32'hA5A5_A5A5);
      expect_read(unmapped[i], 32'h0);
    end
    for (int i = 0; i < ARCH_REGS; i += 5) begin
      cfg_write(8'h20 + 8'(i), 32'hFF);
      expect_read(8'h20 + 8'(i), {24'h0, model.map[i]});
    end

    // CTRL: bit 0 read-write, bit 1 reads 0
    cfg_write(8'h01, 32'hFFFF_FFFC);
    expect_read(8'h01, 32'h0);
    cfg_read(8'h04, first);
    wait_cycles(50);
    expect_read(8'h04, first);
    cfg_write(8'h01, 32'h1);
    expect_read(8'h01, 32'h1);
    cfg_read(8'h04, data);
    if (data <= first) fail($sformatf("CYCLES %0d does not count on from %0d", data, first));

    // Clear with counting off reads zero; clear with counting on restarts
    set_mix_default();
    random_on = 1'b1;
    wait_cycles(200);
    cfg_write(8'h01, 32'h2);
    foreach (counters[i]) begin
      expect_read(counters[i], 32'h0);
    end
    expect_read(8'h01, 32'h0);
    cfg_write(8'h01, 32'h3);
    clear_lo = last_start;
    clear_hi = last_end;
    expect_read(8'h01, 32'h1);
    wait_cycles(300);
    cfg_read(8'h04, data);
    check_counter("CYCLES", data, history_cycles, clear_lo, clear_hi, last_start, last_end);
    cfg_read(8'h05, data);
    check_counter("RENAMED", data, history_renamed, clear_lo, clear_hi, last_start, last_end);
    cfg_read(8'h06, data);
    check_counter("ISSUED", data, history_issued, clear_lo, clear_hi, last_start, last_end);
    cfg_read(8'h08, data);
    check_counter("RECOVERIES", data, history_recoveries, clear_lo, clear_hi, last_start, last_end);
    check_status_live();
    check_status_live();

    // Counting off freezes every counter while traffic runs
    cfg_write(8'h01, 32'h0);
    cfg_read(8'h05, first);
    wait_cycles(150);
    expect_read(8'h05, first);
    cfg_read(8'h06, first);
    wait_cycles(100);
    expect_read(8'h06, first);
    cfg_write(8'h01, 32'h1);
    random_on = 1'b0;
    check_drained(ARCH_REGS);
    cfg_read(8'h07, data);
    $display("regport: REPLAYS %0d, RECOVERIES model %0d", data, total_recoveries);
  endtask

  // Core reset in mid-traffic, with accesses across and just after it
  task automatic run_reset_core();
    logic [31:0] data;
    set_mix_default();
    front_stop = 1'b0;
    for (int round = 0; round < 4; round++) begin
      random_on   = 1'b1;
      commit_mode = COMMIT_RANDOM;
      wait_cycles(250 + pick(200));
      if (round % 2 == 0) begin
        // A read outstanding across the reset is performed after it
        fork
          core_reset(core_reset_min + pick(30));
          begin
            repeat (1 + pick(3)) @(negedge reg_clk);
            expect_read(8'h00, 32'h5252_4901);
          end
        join
      end else begin
        // A request in the first reg_clk cycle after the pin rises
        core_reset(core_reset_min + pick(30));
        while (core_rst_n !== 1'b1) @(posedge core_clk);
        @(negedge reg_clk);
        cfg_access(1'b0, 8'h01, 32'h0, 1'b1);
        if (last_rdata !== 32'h1) fail($sformatf("CTRL %08x just after a core reset", last_rdata));
      end
      wait_cycles(200);
      cfg_read(8'h04, data);
      check_counter("CYCLES", data, history_cycles, reset_exit_cycle, reset_exit_cycle,
                    last_start, last_end);
      check_status_live();
      random_on = 1'b0;
      check_drained(8);
    end
  endtask

  // Register-port reset in mid-traffic; the core runs on untouched
  task automatic run_reset_reg();
    logic [31:0] data;
    logic [31:0] previous;
    set_mix_default();
    front_stop  = 1'b0;
    random_on   = 1'b1;
    commit_mode = COMMIT_RANDOM;
    for (int round = 0; round < 4; round++) begin
      wait_cycles(150 + pick(150));
      cfg_read(8'h04, previous);
      if (round % 2 == 0) begin
        // A read outstanding across the reset is performed after it
        fork
          begin
            repeat (pick(6)) @(negedge reg_clk);
            reg_reset(4 + pick(4));
          end
          begin
            cfg_read(8'h00, data);
            if (data !== 32'h5252_4901) fail($sformatf("ID %08x across a register reset", data));
          end
        join
      end else begin
        // A request in the reg_clk cycle in which the pin rises
        reg_reset(4 + pick(4));
        cfg_access(1'b0, 8'h04, 32'h0, 1'b1);
        if (last_rdata <= previous) begin
          fail($sformatf("CYCLES %0d after a register reset, %0d before", last_rdata, previous));
        end
        check_counter("CYCLES", last_rdata, history_cycles, reset_exit_cycle,
                      reset_exit_cycle, last_start, last_end);
      end
      check_status_live();
    end
    random_on = 1'b0;
    check_drained(ARCH_REGS);
  endtask

  // Minimum-length resets, alone and together, in each cycle of a transfer
  task automatic run_reset_min();
    logic [31:0] data;
    set_mix_default();
    for (int which = 0; which < 3; which++) begin
      for (int offset = 0; offset < 14; offset++) begin
        fork
          begin
            cfg_read(offset % 2 == 0 ? 8'h00 : 8'h02, data);
          end
          begin
            repeat (offset) @(negedge reg_clk);
            if (which != 1) core_reset_hold = core_reset_min;
            if (which != 0) reg_reset(4);
          end
        join
        if (offset % 2 == 0 && data !== 32'h5252_4901) begin
          fail($sformatf("ID %08x with a reset at transfer cycle %0d", data, offset));
        end
        if (offset % 2 == 1 && (data[8:0] != 9'd224 || data[29:24] != 0 ||
                                int'(data[21:16]) != iq_depth)) begin
          fail($sformatf("STATUS %08x with a reset at transfer cycle %0d", data, offset));
        end
        while (core_reset_hold != 0 || !running) @(posedge core_clk);
        if (which != 1) begin
          while (core_rst_n !== 1'b1) @(posedge core_clk);
          @(negedge reg_clk);
        end
        cfg_access(1'b1, 8'h01, 32'h1, 1'b1);
        expect_read(8'h00, 32'h5252_4901);
        if (offset % 5 == 0 && which != 1) begin
          // Traffic after the core reset, then drained
          front_stop = 1'b0;
          random_on  = 1'b1;
          wait_cycles(120);
          random_on  = 1'b0;
          check_drained(2);
          front_stop = 1'b1;
        end
      end
    end
  endtask

  // Groups whose last destination lands in the target bank, from the given
  // rotating start: k destinations from start s end in bank s+k-1
  function automatic void put_bank_groups(int count, int start, int target = 0);
    int    k;
    int    arch;
    lane_op_t [3:0] lanes;
    arch = 0;
    for (int g = 0; g < count; g++) begin
      k = (target - (start + g) % BANKS + BANKS) % BANKS + 1;
      lanes = '0;
      for (int lane = 0; lane < k; lane++) begin
        lanes[lane] = (lane == k - 1) ? fill(arch) : alu(31, 31, -1);
      end
      arch = (arch + 1) % 31;
      put_group(lanes[0], lanes[1], lanes[2], lanes[3]);
    end
  endfunction

  // Rename cases: chains, frees at recovery events, bank pressure
  task automatic run_rename_cases();
    // Cross-group chains at full rate
    commit_mode = COMMIT_FULL;
    front_stop  = 1'b0;
    for (int g = 0; g < 150; g++) begin
      put_group(alu(pick(8), 8 + pick(4), pick(8)), alu(8 + pick(4), pick(8), pick(8)),
                alu(pick(12), pick(8), 8 + pick(4)), mul(12 + pick(4), pick(12), pick(8)));
    end
    put_drain();
    wait_script();
    check_drained(4);

    // Frees in recovery, restore, row-build and row-write cycles
    for (int round = 0; round < 2; round++) begin
      put_knob(KNOB_COMMIT, COMMIT_HOLD);
      for (int g = 0; g < 10; g++) begin
        put_group(alu(pick(32), pick(32), -1), alu(pick(32), -1, pick(32)),
                  alu(pick(32), pick(32), pick(32)), alu(pick(32), -1, -1));
      end
      put_gap(8);
      put_knob(KNOB_COMMIT, round == 0 ? COMMIT_DRIP : COMMIT_RANDOM);
      for (int g = 0; g < 40; g++) begin
        put_group(alu(pick(32), pick(32), -1), branch(pick(32), g % 3 == 1),
                  alu(pick(32), pick(32), pick(32)), alu(pick(32), -1, pick(32)));
        if (g % 5 == 4) begin
          put_knob(KNOB_COMMIT, COMMIT_HOLD);
          put_gap(2);
          put_knob(KNOB_COMMIT, round == 0 ? COMMIT_DRIP : COMMIT_RANDOM);
        end
      end
      put_knob(KNOB_COMMIT, COMMIT_FULL);
      put_drain();
      wait_script();
      check_drained(8);
    end

    // Bank pressure. With start s a group of k destinations ends in bank s+k-1, so
    // k = 1, 4, 3, 2 for s = 0..3 puts its last destination in bank 0. The last lanes
    // write x0..x30 and the others x31, which leaves the committed map in bank 0; then
    // commits are held until bank 0 runs empty.
    for (int round = 0; round < 2; round++) begin
      put_bank_groups(32, int'(model.bank_start));
      put_drain();
      wait_script();
      check_drained(4);
      put_knob(KNOB_COMMIT_HOLD, 160);
      put_bank_groups(44, int'(model.bank_start));
      put_knob(KNOB_COMMIT, COMMIT_FULL);
      put_drain();
      wait_script();
      check_drained(ARCH_REGS);
    end
    commit_mode = COMMIT_FULL;

    $display("rename cases: frees at recovery %0d, restore %0d, row build %0d, row write %0d",
             model.cover_free_in_recovery, model.cover_free_in_restore, model.cover_free_in_row_build,
             model.cover_free_in_row_write);
    $display("rename cases: second-round picks %0d, empty banks skipped %0d, waits at decode %0d",
             model.cover_second_round, model.cover_bank_skipped, cover_wait_low);
    if (model.cover_free_in_recovery == 0 || model.cover_free_in_restore == 0 ||
        model.cover_free_in_row_build == 0 || model.cover_free_in_row_write == 0) begin
      fail("coverage: commit frees missed a recovery, restore or checkpoint cycle");
    end
    if (model.cover_second_round == 0 || model.cover_bank_skipped == 0) begin
      fail("coverage: no second-round pick or no empty bank skipped");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Free stamps
  // ---------------------------------------------------------------------------

  // Branches that keep x0..x30 mapped while the positions pass more than a
  // full wrap, with a recovery every spacing branches
  function automatic void put_branch_stream(int count, int spacing);
    for (int g = 0; g < count; g++) begin
      put_group(branch(-1, g % spacing == spacing - 1), alu(31, 31, -1), no_op(), no_op());
    end
  endfunction

  // x0..x31 are overwritten with commits held, then a correct branch waits on
  // a multiply chain and a mispredict waits on the branch's source. Commits
  // resume only after the mispredict is renamed, so every old tag is freed
  // after its checkpoint, and the head moves before the recovery.
  function automatic void put_free_window();
    put_knob(KNOB_COMMIT, COMMIT_HOLD);
    for (int g = 0; g < 8; g++) begin
      put_group(fill(4 * g), fill(4 * g + 1), fill(4 * g + 2), fill(4 * g + 3));
    end
    for (int g = 0; g < 3; g++) begin
      put_group(mul(1, 1, 2), mul(1, 1, 2), mul(1, 1, 2), mul(1, 1, 2));
    end
    put_group(branch(1, 1'b0), mul(3, 1, 2), mul(3, 3, 2), no_op());
    put_knob(KNOB_COMMIT_HOLD, 8);
    put_group(branch(3, 1'b1), no_op(), no_op(), no_op());
    put_drain();
  endfunction

  // Stamp cases: for each bank the committed map is moved into the bank, first
  // at its lowest free registers and then, after the bank runs empty with
  // commits held, at its highest. Each map is held through a recovery every
  // twelve positions over a full wrap, then freed after a checkpoint and
  // restored.
  task automatic run_stamp_cases();
    commit_mode       = COMMIT_FULL;
    commit_after_hold = COMMIT_FULL;
    front_stop        = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int round = 0; round < 2; round++) begin
        put_bank_groups(31, int'(model.bank_start), bank);
        put_drain();
        wait_script();
        check_drained(4);
        if (round == 1) begin
          put_knob(KNOB_COMMIT, COMMIT_HOLD);
          put_bank_groups(model.bank_free(bank), int'(model.bank_start), bank);
          put_knob(KNOB_COMMIT, COMMIT_FULL);
          put_drain();
          wait_script();
          check_drained(4);
        end
        put_branch_stream(72, 12);
        put_drain();
        wait_script();
        check_drained(4);
        put_free_window();
        wait_script();
        check_drained(ARCH_REGS);
      end
    end

    $display("stamp cases: registers freed by their stamp at a restore %0d, held through restores 32 apart %0d",
             $countones(model.cover_stamp_restored), $countones(model.cover_held_restored));
    $display("stamp cases: recoveries %0d", model.cover_recoveries);
    if ($countones(model.cover_stamp_restored) < 240 || $countones(model.cover_held_restored) < 224) begin
      fail("coverage: fewer than 240 registers freed by their stamp, or 224 held through restores");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Free-list counts after a restore
  // ---------------------------------------------------------------------------

  // Group sizes that bring each bank to its target with commits held. Every
  // group takes one register from each bank of its run, which starts at the
  // rotating start, so a bank must keep one register for each later group
  // that starts there. A target of -1 keeps at least floor_free. The
  // register condition is checked before each group as if it came alone.
  function automatic bit shape_try(int free_now [BANKS], int start, int target [BANKS],
                                   int floor_free, int groups);
    int counts [BANKS];
    int later [BANKS];
    bit allowed [BANKS];
    int first;
    int rest;
    int offset;
    int size;
    int bank;
    counts = free_now;
    shape_sizes.delete();
    for (int g = 0; g < groups; g++) begin
      if (!regs_allow(counts)) return 1'b0;
      first = (start + g) % BANKS;
      rest  = groups - g - 1;
      for (int b = 0; b < BANKS; b++) begin
        offset     = (b - first - 1 + 2 * BANKS) % BANKS;
        later[b]   = (rest > offset) ? (rest - offset + BANKS - 1) / BANKS : 0;
        allowed[b] = (target[b] < 0) ? (counts[b] - 1 >= floor_free + later[b])
                                     : (counts[b] - target[b] > later[b]);
      end
      if (!allowed[first]) return 1'b0;

      // A bank without a target is passed only on the way to one with
      size = 1;
      while (size < BANKS) begin
        bank = (first + size) % BANKS;
        if (target[bank] >= 0 && allowed[bank]) begin
          size++;
        end else if (target[bank] < 0 && allowed[bank] && size + 1 < BANKS &&
                     target[(bank + 1) % BANKS] >= 0 && allowed[(bank + 1) % BANKS]) begin
          size += 2;
        end else begin
          break;
        end
      end
      for (int i = 0; i < size; i++) counts[(first + i) % BANKS]--;
      shape_sizes.push_back(size);
    end
    for (int b = 0; b < BANKS; b++) begin
      if (target[b] >= 0 && counts[b] != target[b]) return 1'b0;
      if (target[b] < 0 && counts[b] < floor_free) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Fewest groups that reach the targets; with branch_inside the last group
  // leaves a lane for the branch
  function automatic bit shape_plan(int free_now [BANKS], int start, int target [BANKS],
                                    int floor_free, bit branch_inside);
    for (int groups = 1; groups <= 240; groups++) begin
      if (shape_try(free_now, start, target, floor_free, groups) &&
          (!branch_inside || shape_sizes[groups-1] < LANES)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Free-list cases. For each bank in turn the committed map is moved to the
  // bank's 31 highest registers, so that its last free registers lie in the
  // middle of the bank. With commits held, groups bring this bank to 3 free
  // and the others to 1, to 3 or 2, and to at least 8. A mispredicted branch
  // takes its checkpoint there, a wrong-path group allocates after it, and the
  // restore brings the counts back in the two cycles in which the bank
  // counters are stale. At 1, 3, 3 the register condition holds by one
  // register, and at 1, 2, 3 it fails by one.
  task automatic run_freelist_cases();
    int             others [3];
    int             free_now [BANKS];
    int             target [BANKS];
    int             home;
    int             count;
    int             last;
    int             wrong;
    int             base;
    int             stale_base;
    int             waited;
    bit             short_case;
    bit             found;
    bit             branch_inside;
    bit             missed;
    lane_op_t [3:0] lanes;
    commit_mode        = COMMIT_FULL;
    commit_after_hold  = COMMIT_FULL;
    front_stop         = 1'b0;
    wide_window        = 1'b1;
    mix_branch_percent = 0;
    put_drain();
    wait_script();
    check_drained(4);

    for (int round = 0; round < 2 * BANKS; round++) begin
      home       = round / 2;
      short_case = (round % 2 == 1);

      // Committed map into the next bank, then to the top of the home bank
      put_bank_groups(ARCH_REGS - 1, int'(model.bank_start), (home + 1) % BANKS);
      put_drain();
      wait_script();
      check_drained(4);
      commit_mode = COMMIT_HOLD;
      put_bank_groups(model.bank_free(home), int'(model.bank_start), home);
      wait_script();
      commit_mode = COMMIT_FULL;
      put_drain();
      wait_script();
      check_drained(4);

      // Targets, in the first order of the other banks that a plan reaches
      count = 0;
      for (int b = 0; b < BANKS; b++) begin
        free_now[b] = model.bank_free(b);
        if (b != home) begin
          others[count] = b;
          count++;
        end
      end
      found = 1'b0;
      for (int one = 0; one < 3 && !found; one++) begin
        for (int low = 0; low < 3 && !found; low++) begin
          if (low != one) begin
            target[home]                  = 3;
            target[others[one]]           = 1;
            target[others[low]]           = short_case ? 2 : 3;
            target[others[3 - one - low]] = -1;
            found = shape_plan(free_now, int'(model.bank_start), target, 8, short_case);
          end
        end
      end
      if (!found) begin
        fail($sformatf("bench: no group plan from free counts %0d %0d %0d %0d", free_now[0],
                       free_now[1], free_now[2], free_now[3]));
        end_run();
      end

      // Groups with commits held, the branch after the last allocation
      commit_mode   = COMMIT_HOLD;
      base          = total_recoveries;
      stale_base    = stale_cycles;
      last          = shape_sizes.size() - 1;
      branch_inside = shape_sizes[last] < LANES;
      wrong         = put_wrong(fill(0), fill(1), fill(2), fill(3));
      for (int g = 0; g <= last; g++) begin
        lanes = '0;
        for (int lane = 0; lane < shape_sizes[g]; lane++) begin
          lanes[lane] = alu(pick(ARCH_REGS), pick(ARCH_REGS), -1);
        end
        if (g == last && branch_inside) begin
          lanes[shape_sizes[g]] = branch(-1, 1'b1);
          put_group_wrong(lanes[0], lanes[1], lanes[2], lanes[3], wrong, 1);
        end else begin
          put_group(lanes[0], lanes[1], lanes[2], lanes[3]);
        end
      end
      if (!branch_inside) put_group_wrong(branch(-1, 1'b1), no_op(), no_op(), no_op(), wrong, 1);

      // Right path, renamed after the restore
      put_group(fill(4), fill(5), fill(6), fill(7));
      put_group(alu(8, 4, 5), alu(9, 6, 7), alu(10, 8, -1), alu(11, 9, 10));

      // Commits resume once the stale cycles are over
      waited = 0;
      while (total_recoveries == base) begin
        @(posedge core_clk);
        waited++;
        if (waited > 5000) begin
          fail($sformatf("bench: no recovery in free-list round %0d", round));
          end_run();
        end
      end
      wait_cycles(8);
      missed = (stale_cycles != stale_base + 2);
      for (int b = 0; b < BANKS; b++) begin
        if (target[b] >= 0 && stale_counts[b] != target[b]) missed = 1'b1;
        if (target[b] < 0 && stale_counts[b] < 8) missed = 1'b1;
      end
      $display("freelist round %0d: bank %0d home, %0d groups, free %0d %0d %0d %0d after the restore (targets %0d %0d %0d %0d), bank %0d free vector %016x",
               round, home, last + 1, stale_counts[0], stale_counts[1], stale_counts[2],
               stale_counts[3], target[0], target[1], target[2], target[3], home,
               stale_free[home*BANK_REGS +: BANK_REGS]);
      if (missed) begin
        fail($sformatf("coverage: free-list round %0d missed its counts after the restore (%0d stale cycles)",
                       round, stale_cycles - stale_base));
      end
      commit_mode = COMMIT_FULL;
      put_drain();
      wait_script();
      check_drained(4);
    end
    wide_window = 1'b0;
    set_mix_default();
    check_drained(ARCH_REGS);

    $display("freelist cases: stale cycles %0d, with a bank at 1 free %0d, at 2 %0d, at 3 %0d",
             stale_cycles, cover_stale_bank[1], cover_stale_bank[2], cover_stale_bank[3]);
    $display("freelist cases: stale cycles decided by a bank at 3 %0d, by a bank at 2 %0d, groups taken in them %0d",
             cover_stale_margin, cover_stale_short, cover_stale_take);
    if (cover_stale_bank[1] == 0 || cover_stale_bank[2] == 0 || cover_stale_bank[3] == 0 ||
        cover_stale_margin == 0 || cover_stale_short == 0 || cover_stale_take == 0) begin
      fail("coverage: no stale cycle with a bank at 1, 2 or 3 free, none decided by one, or no group taken in one");
    end
  endtask

  // One reuse case. A multiply chain on x9 holds back a ladder of consumers
  // (x20..x27), each reading the consumer before it and a producer (x12..x19)
  // of its own group or of one of the three groups before. Producers have no
  // waiting sources, so they are released before, at or after their
  // consumers' dispatch edge, while the consumers wait. Producers thin out
  // along the ladder, so the queue fills up, and released entries are reused
  // by later ops in any order. Every later consumer
  // depends on the waiting ones, so a dependency left on a released entry
  // would sooner or later wait on a new occupant that waits on it.
  function automatic void put_reuse_case(int length, int mul_percent);
    lane_op_t [3:0] lanes;
    int             last;
    int             producer;
    int             consumer;
    int             group_of [8];
    int             source;
    int             back;
    for (int g = 0; g < 2 + length / 6; g++) begin
      put_group(mul(9, 9, 10), mul(9, 9, 10), mul(9, 9, 10), mul(9, 9, 10));
    end
    last     = 9;
    producer = 0;
    consumer = 0;
    for (int i = 0; i < 8; i++) group_of[i] = -10;
    for (int g = 0; g < length; g++) begin
      lanes = '0;
      for (int k = 0; k < LANES; k++) begin
        if (g < length - 4 && (g == 0 || chance(g < length / 2 ? 60 : 30))) begin
          lanes[k] = chance(mul_percent) ? mul(12 + producer, 2, -1) : alu(12 + producer, 2, -1);
          group_of[producer] = g;
          producer = (producer + 1) % 8;
        end else begin
          // A producer two or three groups back is released at about this dispatch edge
          back   = chance(50) ? 2 + pick(2) : pick(4);
          source = pick(8);
          for (int i = 0; i < 8; i++) begin
            if (group_of[i] == g - back) source = i;
          end
          lanes[k] = alu(20 + consumer, last, 12 + source);
          last     = 20 + consumer;
          consumer = (consumer + 1) % 8;
        end
      end
      put_group(lanes[0], lanes[1], lanes[2], lanes[3]);
    end
    for (int g = 0; g < 3; g++) begin
      put_group(alu(4, last, -1), alu(5, last, 4), mul(6, last, -1), alu(7, 5, last));
    end
  endfunction

  // One burst case. Ops without destinations wait in the queue behind four
  // producers, one per lane, whose tags lie in the four banks and which wait
  // on a multiply chain. Once the producers are granted the waiting ops
  // issue up to four a cycle with no bank or booking conflict, three single
  // passes a cycle when lane 3 holds multiplies, while later groups keep the
  // queue at dec_ready's limit. Pad ops shift the entries that each port
  // uses, and groups without lane 3 shift the free count against the limit.
  function automatic void put_burst_case(bit mul_lane, int pads, int groups);
    put_group(mul(9, 9, 10), mul(9, 9, 10), mul(9, 9, 10), mul(9, 9, 10));
    put_group(mul(9, 9, 10), mul(9, 9, 10), mul(9, 9, 10), mul(9, 9, 10));
    for (int g = 0; g < pads; g++) begin
      put_group(alu(-1, 2, -1), no_op(), no_op(), no_op());
    end
    put_group(alu(12, 9, -1), alu(13, 9, -1), alu(14, 9, -1), alu(15, 9, -1));
    put_knob(KNOB_ORDERED, 1);
    for (int g = 0; g < groups; g++) begin
      put_group(alu(-1, 12, -1), alu(-1, 13, -1), alu(-1, 14, -1),
                chance(25) ? no_op() : mul_lane ? mul(-1, 15, -1) : alu(-1, 15, -1));
    end
    put_knob(KNOB_ORDERED, 0);
    put_drain();
  endfunction

  // Queue cases: reuse and burst cases of every shape, with STATUS read while
  // the queue is nearly full
  task automatic run_queue_cases();
    commit_mode = COMMIT_FULL;
    front_stop  = 1'b0;
    max_cycles  = 150000;
    for (int n = 0; n < 64; n++) begin
      put_burst_case(n % 3 == 2, pick(6), 12 + pick(12));
      while (!script_done()) check_status_live();
    end
    check_drained(2);
    for (int n = 0; n < 640; n++) begin
      put_reuse_case(8 + pick(16), n % 4 * 10);
      if (n % 8 == 7) begin
        put_drain();
        while (!script_done()) check_status_live();
        check_drained(2);
      end
    end
    $display("queue cases: dec_ready low for the queue in %0d cycles, high at the limit in %0d",
             cover_ready_short, cover_ready_edge);
    $display("queue cases: consumers held past their producer's release by the other source: %0d",
             cover_release_wait);
    $display("queue cases: ops checked for age order on their port: %0d", cover_ordered);
    if (cover_ready_short == 0 || cover_ready_edge == 0 || cover_release_wait < 6000) begin
      fail("coverage: the queue never limited dec_ready, or fewer than 6000 consumers held past a release");
    end
  endtask

  // Issue cases: late multiply consumers, port-3 collision, release-cycle
  // dispatch, starvation
  task automatic run_issue_cases();
    logic [31:0] data;
    commit_mode = COMMIT_FULL;
    front_stop  = 1'b0;

    // Multiply consumers dispatched from the cycle after to ten cycles later
    for (int delay = 0; delay <= 10; delay++) begin
      put_group(mul(1, 2, 3), no_op(), no_op(), no_op());
      put_gap(delay);
      put_group(alu(4, 1, 5), alu(6, 7, 1), no_op(), no_op());
      put_gap(14);
      put_group(mul(1, 2, 3), alu(8, 9, -1), no_op(), no_op());
      put_gap(delay);
      put_group(alu(10, 11, -1), alu(12, 13, -1), alu(4, 1, 1), alu(14, 1, 15));
      put_gap(14);
    end

    // Multiply then single-cycle ops on port 3
    for (int gap = 0; gap <= 3; gap++) begin
      put_group(mul(16, 17, 18), no_op(), no_op(), no_op());
      put_gap(gap);
      put_group(alu(19, 20, -1), alu(21, 22, -1), alu(23, 24, -1), alu(25, 26, -1));
      put_gap(14);
      put_group(mul(16, 17, 18), mul(27, 16, 17), no_op(), no_op());
      put_gap(gap);
      put_group(alu(19, 20, -1), alu(21, 22, -1), alu(23, 24, -1), alu(25, 26, -1));
      put_gap(14);
    end
    put_drain();
    wait_script();
    check_drained(4);
    cfg_read(8'h07, data);
    if (data == 0) fail("REPLAYS reads 0 after multiply and ALU results collided on port 3");

    // Consumer dispatched in its producer's release cycle, then the entry reused
    for (int gap = 0; gap <= 4; gap++) begin
      for (int kind = 0; kind < 2; kind++) begin
        put_group(kind == 0 ? alu(1, 2, -1) : mul(1, 2, 3), no_op(), no_op(), no_op());
        put_gap(gap);
        put_group(alu(3, 1, -1), no_op(), no_op(), no_op());
        put_group(alu(1, 3, -1), no_op(), no_op(), no_op());
        put_group(alu(5, 1, 3), alu(6, 5, -1), no_op(), no_op());
        put_gap(12);
      end
    end

    // Dense dependencies with multiplies
    for (int g = 0; g < 200; g++) begin
      put_group(mul(pick(6), pick(6), pick(6)), alu(pick(6), pick(6), pick(6)),
                alu(pick(6), pick(6), -1),
                g % 3 == 0 ? mul(pick(6), pick(6), -1) : alu(pick(6), pick(6), pick(6)));
    end
    put_drain();
    wait_script();
    check_drained(ARCH_REGS);

    $display("issue cases: multiply consumers issued at R-1..R+3: %0d %0d %0d %0d %0d",
             cover_mul_consumer[0], cover_mul_consumer[1], cover_mul_consumer[2], cover_mul_consumer[3],
             cover_mul_consumer[4]);
    $display("issue cases: consumers dispatched in their producer's release cycle: %0d",
             cover_release_dispatch);
    if (cover_mul_consumer[1] == 0 || cover_mul_consumer[2] == 0) begin
      fail("coverage: no multiply consumer issued one or two cycles late");
    end
    if (cover_release_dispatch == 0) fail("coverage: no dispatch in a producer's release cycle");

    run_starve_cases();
  endtask

  // ---------------------------------------------------------------------------
  // Forward progress
  // ---------------------------------------------------------------------------

  // The oldest ready op loses arbitration only to a booking of an earlier
  // cycle, and for its result cycle that is a multiply granted two cycles
  // before it. When select grants no younger multiply in the cycle after a
  // replay, only the multiplies granted with its first two tries can still
  // book its result cycle. Two replays of two cycles each and four cycles
  // from select to the pins give the limit.
  localparam int STARVE_LIMIT = 8;

  // One starvation case. The old op writes the bank of the lane after a
  // chain of two or three multiplies, on which it waits. Groups then arrive
  // every second cycle, each with one multiply that writes the same bank and
  // three ALU ops that take the other banks, none with a source, so only the
  // multiplies' bookings can meet the old op. The shift moves the
  // multiplies' grants against the old op's first try.
  function automatic void put_starve_case(int length, int shift);
    lane_op_t [3:0] lanes;
    int             lane;
    lanes = '0;
    for (int k = 0; k < length; k++) lanes[k] = mul(9, 9, -1);
    lanes[length] = alu(21, 9, -1);
    put_knob(KNOB_MARK, 0);
    put_group(lanes[0], lanes[1], lanes[2], lanes[3]);
    put_gap(shift);

    // Lane k of group g takes bank start+g+k while every bank has a register.
    // The old op holds up commit, so 28 groups keep the front end inside its
    // window of 120 uids.
    for (int g = 1; g <= 28; g++) begin
      lane = (length - g) & 3;
      for (int k = 0; k < LANES; k++) begin
        lanes[k] = (k == lane) ? mul(24 + g % 4, -1, -1) : alu(28 + k, -1, -1);
      end
      put_group(lanes[0], lanes[1], lanes[2], lanes[3]);
      put_gap(1);
    end
    put_drain();
  endfunction

  // Starvation cases: the old op must reach its port within STARVE_LIMIT
  // cycles of becoming ready, whatever the multiplies' phase. The misses are
  // collected so that every case reports before the run fails.
  task automatic run_starve_cases();
    logic [31:0] replays_start;
    logic [31:0] replays_end;
    int          old_op;
    int          producer;
    int          ready;
    int          delay;
    int          worst;
    int          misses;
    int          bank;
    int          offset;
    string       grants;
    string       first_miss;
    commit_mode = COMMIT_FULL;
    front_stop  = 1'b0;
    worst       = 0;
    misses      = 0;
    for (int length = 2; length <= 3; length++) begin
      for (int shift = 0; shift < 4; shift++) begin
        cfg_read(8'h07, replays_start);
        put_starve_case(length, shift);
        wait_script();
        check_drained(2);
        cfg_read(8'h07, replays_end);

        // The case must hold what it claims before its delay means anything
        old_op   = mark_serial + length;
        producer = model.ops[old_op].src1_producer;
        bank     = int'(model.ops[old_op].dst_tag[7:6]);
        if (model.ops[old_op].cls != CLS_ALU || model.ops[old_op].port != 0 || producer < 0 ||
            model.ops[producer].cls != CLS_MUL) begin
          fail("bench: the starvation case lost its old op or its producer");
          return;
        end

        // Dependants of a multiply are selected from three cycles after its
        // grant, one cycle before it reaches the pins
        ready  = model.ops[producer].issue_cycle - 1;
        delay  = model.ops[old_op].issue_cycle - ready;
        grants = "";
        for (int serial = mark_serial; serial < model.ops.size(); serial++) begin
          if (serial < old_op && model.ops[serial].issue_cycle - 4 >= ready) begin
            fail($sformatf("bench: uid %0d, older than the old op, was granted after it was ready",
                           model.ops[serial].uid));
          end
          if (serial > old_op && model.ops[serial].cls == CLS_MUL) begin
            if (int'(model.ops[serial].dst_tag[7:6]) != bank) begin
              fail($sformatf("bench: multiply uid %0d writes bank %0d, not the old op's bank %0d",
                             model.ops[serial].uid, model.ops[serial].dst_tag[7:6], bank));
            end
            offset = model.ops[serial].issue_cycle - 4 - ready;
            if (offset >= -2 && offset < delay - 4) grants = $sformatf("%s %0d", grants, offset);
          end
        end
        $display("starve cases: chain %0d shift %0d, uid %0d on port 0 %0d cycles after ready, bank %0d multiplies granted at%s, REPLAYS rose by %0d",
                 length, shift, model.ops[old_op].uid, delay, bank, grants,
                 replays_end - replays_start);
        if (delay > worst) worst = delay;
        if (delay > STARVE_LIMIT) begin
          if (misses == 0) begin
            first_miss = $sformatf("chain %0d shift %0d, uid %0d %0d cycles", length, shift,
                                   model.ops[old_op].uid, delay);
          end
          misses++;
        end
      end
    end

    if (misses != 0) begin
      fail($sformatf("the oldest ready op waited more than %0d cycles for its port in %0d of 8 cases (first: %s)",
                     STARVE_LIMIT, misses, first_miss));
    end
    if (worst <= 4) fail("coverage: no multiply booking ever replayed the old op");
  endtask

  // Branch cases: slots after a mispredict, full queue, stale mispredicts, waiting groups
  task automatic run_branch_cases();
    int wrong;
    int count;
    int waiting;
    bit recovered;
    commit_mode = COMMIT_FULL;
    front_stop  = 1'b0;

    // One mispredict, then 40 branches
    put_group(alu(1, 2, -1), branch(1, 1'b1), no_op(), no_op());
    for (int g = 0; g < 40; g++) begin
      put_group(branch(pick(32), 1'b0), alu(pick(32), pick(32), -1), no_op(), no_op());
    end
    put_drain();
    wait_script();
    check_drained(4);

    // 32 live: the oldest branch waits on a multiply chain, younger ones resolve.
    // Round 0 mispredicts the oldest, round 1 the youngest that fits.
    for (int round = 0; round < 3; round++) begin
      for (int g = 0; g < 7; g++) begin
        put_group(mul(1, 1, 2), mul(1, 1, 2), mul(1, 1, 2), mul(1, 1, 2));
      end
      wrong = wrong_items.size();
      for (int g = 0; g < 36; g++) begin
        if (round == 0) begin
          void'(put_wrong(branch(-1, 1'b0), alu(pick(32), pick(32), -1), no_op(), no_op()));
        end
      end
      put_group_wrong(branch(1, round == 0), alu(3, 4, -1), no_op(), no_op(), wrong, 36);
      for (int g = 0; g < 36; g++) begin
        put_group(branch(-1, round == 1 && g == 30), alu(pick(32), pick(32), -1), no_op(), no_op());
      end
      put_drain();
      while (model.live_count() != SLOTS && !script_done()) @(posedge core_clk);
      if (model.live_count() == SLOTS) check_status_live();
      wait_script();
      check_drained(4);
    end
    if (model.cover_full_queue == 0) fail("coverage: the checkpoint queue never held 32 live");

    // A flushed branch's late mispredict, and nested recoveries
    put_knob(KNOB_BRANCH_DELAY, 1);
    put_knob(KNOB_STALE, 1100);
    for (int round = 0; round < 4; round++) begin
      wrong = put_wrong(branch(-1, 1'b1), alu(pick(32), pick(32), -1), no_op(), no_op());
      void'(put_wrong(alu(pick(32), pick(32), -1), branch(-1, 1'b1), no_op(), no_op()));
      if (round % 2 == 0) begin
        put_group_wrong(branch(-1, 1'b1), no_op(), no_op(), no_op(), wrong, 2);
      end else begin
        put_group(mul(5, 6, 7), no_op(), no_op(), no_op());
        put_group_wrong(branch(5, 1'b1), no_op(), no_op(), no_op(), wrong, 2);
      end
      put_gap(20);
    end
    put_knob(KNOB_BRANCH_DELAY, 0);
    put_knob(KNOB_STALE, 50);
    put_drain();
    wait_script();
    check_drained(4);
    if (model.cover_ignored_mispredict == 0) begin
      fail("coverage: no late mispredict of a flushed branch");
    end

    // A wrong-path group waits at decode when the mispredict arrives
    for (int round = 0; round < 2; round++) begin
      wrong = wrong_items.size();
      for (int g = 0; g < 10; g++) begin
        void'(put_wrong(alu(pick(32), 1, -1), alu(pick(32), 1, 2), alu(pick(32), 1, -1),
                     alu(pick(32), 1, 3)));
      end
      put_group(mul(1, 1, 2), mul(1, 1, 2), mul(1, 1, 2), mul(1, 1, 2));
      put_group(mul(1, 1, 2), mul(1, 1, 2), mul(1, 1, 2), mul(1, 1, 2));
      put_group_wrong(branch(1, 1'b1), no_op(), no_op(), no_op(), wrong, 10);
      put_group(alu(4, 1, -1), no_op(), no_op(), no_op());
      put_drain();
      wait_script();
      check_drained(4);
    end
    if (cover_withdrawn == 0) fail("coverage: no waiting group withdrawn at a mispredict");

    // An op waits while more than 32 branches pass, then a recovery
    for (int g = 0; g < 6; g++) begin
      put_group(mul(1, 1, 2), mul(1, 1, 2), mul(1, 1, 2), mul(1, 1, 2));
    end
    put_group(branch(-1, 1'b0), alu(9, 1, -1), no_op(), no_op());
    put_knob(KNOB_MARK, 0);
    for (int g = 0; g < 40; g++) begin
      put_group(branch(-1, 1'b0), no_op(), no_op(), no_op());
    end
    put_group(branch(-1, 1'b1), alu(10, 11, -1), no_op(), no_op());
    put_group(alu(12, 9, -1), no_op(), no_op(), no_op());
    put_drain();
    wait_script();
    waiting   = mark_serial - 1;
    count     = 0;
    recovered = 1'b0;
    for (int serial = mark_serial; serial < model.ops.size(); serial++) begin
      if (model.ops[serial].cls == CLS_BRANCH && !model.ops[serial].flushed &&
          model.ops[serial].resolve_cycle >= 0 &&
          model.ops[serial].resolve_cycle < model.ops[waiting].issue_cycle) begin
        count++;
        if (model.ops[serial].mispredict) recovered = 1'b1;
      end
    end
    $display("branch cases: %0d branches resolved while uid %0d waited in the queue%s", count,
             model.ops[waiting].uid, recovered ? ", the last with a recovery" : "");
    if (count <= SLOTS || !recovered) begin
      fail($sformatf("coverage: %0d branches and %0d recoveries passed the waiting op", count,
                     recovered));
    end
    check_drained(ARCH_REGS);

    $display("branch cases: recoveries %0d (second in window %0d, full queue %0d), ignored mispredicts %0d, max live %0d",
             model.cover_recoveries, model.cover_second_recovery, model.cover_recovery_full_queue,
             model.cover_ignored_mispredict, model.cover_max_live);
    $display("branch cases: withdrawn groups %0d, discarded takes %0d", cover_withdrawn,
             cover_discarded_take);
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    prng_state     = 64'h1234_5678_9ABC_DEF0 ^ longint'(seed) * 64'h1000_0000_0000_0001;
    core_reset_min = int'($ceil(40.0 / period_ns));

    model = new();
    history_cycles.push_back(0);
    history_renamed.push_back(0);
    history_issued.push_back(0);
    history_recoveries.push_back(0);
    history_free.push_back(0);
    history_live.push_back(0);
    history_running.push_back(0);
    iq_delta.push_back(0);
    occupancy.push_back(0);
    history_ready.push_back(0);
    history_ready_allowed.push_back(0);
    history_lanes.push_back(0);

    cycle                  = 0;
    fail_count             = 0;
    fail_linger            = 0;
    first_fail             = "";
    max_cycles             = 60000;
    core_reset_hold        = 50;
    core_pin_history       = '0;
    running                = 1'b0;
    reset_exit_cycle       = 0;
    core_resets            = 0;
    total_renamed          = 0;
    total_issued           = 0;
    total_recoveries       = 0;
    window_cycles          = 0;
    window_first_bubble    = -1;
    presenting             = 1'b0;
    gap_left               = 0;
    next_uid               = UID_W'(seed * 37);
    script_pos             = 0;
    workload_mode          = 1'b0;
    random_on              = 1'b0;
    front_stop             = 1'b1;
    recent_pos             = 0;
    mark_serial            = -1;
    ordered_on             = 1'b0;
    cover_ordered          = 0;
    cover_withdrawn        = 0;
    cover_discarded_take   = 0;
    cover_wait_low         = 0;
    cover_ready_armed      = 0;
    cover_ready_edge       = 0;
    cover_ready_short      = 0;
    cover_release_dispatch = 0;
    cover_release_wait     = 0;
    wide_window            = 1'b0;
    restore_age            = 100;
    stale_cycles           = 0;
    cover_stale_margin     = 0;
    cover_stale_short      = 0;
    cover_stale_take       = 0;
    for (int i = 0; i < 4; i++) cover_stale_bank[i] = 0;
    for (int b = 0; b < BANKS; b++) stale_counts[b] = 0;
    for (int i = 0; i < 5; i++) cover_mul_consumer[i] = 0;
    commit_mode       = COMMIT_FULL;
    commit_hold_left  = 0;
    commit_after_hold = COMMIT_FULL;
    last_progress     = 0;
    branch_delay_mode = 0;
    stale_percent     = 50;
    stale_mispredict  = 1'b0;
    iq_depth          = 0;
    monitor_on        = 1'b0;
    ack_last          = 1'b0;
    rdata_last        = '0;
    core_pin_at_reg   = '0;
    reg_pin_at_reg    = '0;
    req_at_edge       = 1'b0;
    set_mix_default();
    abandon_traffic();

    scan_en    = 1'b0;
    scan_in    = '0;
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    cfg_req    = 1'b0;
    cfg_we     = 1'b0;
    cfg_addr   = '0;
    cfg_wdata  = '0;
    reset_pins();

    // Both resets at power-up
    repeat (6) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    wait_running();
    repeat (4) @(negedge reg_clk);
    monitor_on = 1'b1;
    check_after_reset();

    case (test_name)
      "workload":       run_workload();
      "random":         run_random();
      "regport":        run_regport();
      "reset_core":     run_reset_core();
      "reset_reg":      run_reset_reg();
      "reset_min":      run_reset_min();
      "rename_cases":   begin
                          run_freelist_cases();
                          run_rename_cases();
                        end
      "issue_cases":    run_issue_cases();
      "branch_cases":   run_branch_cases();
      "stamp_cases":    run_stamp_cases();
      "freelist_cases": run_freelist_cases();
      "queue_cases":    run_queue_cases();
      "starve_cases":   run_starve_cases();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

endmodule

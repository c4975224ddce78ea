// -----------------------------------------------------------------------------
// rri_freelist.sv  Free vector, free stamps and register picks
// -----------------------------------------------------------------------------

module rri_freelist
  import rri_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          test_en,

  input  logic [LANES-1:0]              rob_free_valid,
  input  logic [LANES-1:0][TAG_W-1:0]   rob_free_tag,

  input  logic [LANES-1:0]              alloc_valid,
  // Only the bank bits are read, because a bank's first taker gets its
  // lowest free register and a second taker the next one
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANES-1:0][TAG_W-1:0]   alloc_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LANES-1:0]              alloc_in_row,
  output logic [BANKS-1:0][INDEX_W-1:0] pick_first,
  output logic [BANKS-1:0][INDEX_W-1:0] pick_second,
  output logic [BANKS-1:0]              bank_has1,
  output logic [BANKS-1:0]              bank_has2,
  output logic [BANKS-1:0][6:0]         bank_count,
  output logic [8:0]                    free_count,
  output logic [PHYS_REGS-1:0]          row_free,

  input  logic [POS_W-1:0]              head,
  input  logic                          head_adv,
  input  logic [POS_W-1:0]              tail_next,
  input  logic                          recover,
  // The clamp works from the registered restore position instead
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [POS_W-1:0]              recover_pos,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                          restore,
  input  logic [POS_W-1:0]              restore_pos,
  input  logic [PHYS_REGS-1:0]          restore_free
);

  localparam int STAMP_GROUP = 8;

  // ---------------------------------------------------------------------------
  // Functions
  // ---------------------------------------------------------------------------

  // The reset map's registers are allocated, every other one is free
  function automatic logic [PHYS_REGS-1:0] reset_free();
    reset_free = '1;
    for (int arch = 0; arch < ARCH_REGS; arch++) begin
      reset_free[reset_tag(arch)] = 1'b0;
    end
  endfunction

  function automatic logic [BANK_REGS-1:0] decode_index(input logic [INDEX_W-1:0] index);
    logic [7:0] high;
    logic [7:0] low;
    for (int i = 0; i < 8; i++) begin
      high[i] = index[5:3] == 3'(i);
      low[i]  = index[2:0] == 3'(i);
    end
    for (int bit_index = 0; bit_index < BANK_REGS; bit_index++) begin
      decode_index[bit_index] = high[bit_index / 8] & low[bit_index % 8];
    end
  endfunction

  // One-hot of a tag through two 16-way predecodes
  function automatic logic [PHYS_REGS-1:0] decode_tag(input logic [TAG_W-1:0] tag);
    logic [15:0] high;
    logic [15:0] low;
    for (int i = 0; i < 16; i++) begin
      high[i] = tag[7:4] == 4'(i);
      low[i]  = tag[3:0] == 4'(i);
    end
    for (int phys = 0; phys < PHYS_REGS; phys++) begin
      decode_tag[phys] = high[phys / 16] & low[phys % 16];
    end
  endfunction

  typedef struct packed {
    logic               has1;
    logic               has2;
    logic               has3;
    logic               has4;
    logic [INDEX_W-1:0] first;
    logic [INDEX_W-1:0] second;
  } pick_t;

  // Lowest and second-lowest free index of two halves, low half first, and
  // whether they hold at least one to four free registers
  function automatic pick_t pick_merge(input pick_t low,
                                       input pick_t high);
    pick_merge.has1   = low.has1 | high.has1;
    pick_merge.has2   = low.has2 | high.has2 | (low.has1 & high.has1);
    pick_merge.has3   = low.has3 | high.has3 | (low.has2 & high.has1) | (low.has1 & high.has2);
    pick_merge.has4   = low.has4 | high.has4 | (low.has3 & high.has1) | (low.has2 & high.has2) |
                        (low.has1 & high.has3);
    pick_merge.first  = low.has1 ? low.first : high.first;
    pick_merge.second = low.has2 ? low.second : (low.has1 ? high.first : high.second);
  endfunction

  // ---------------------------------------------------------------------------
  // Commit free registers
  // ---------------------------------------------------------------------------

  logic [LANES-1:0]            commit_valid;
  logic [LANES-1:0][TAG_W-1:0] commit_tag;
  logic                        commit_gclk;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_valid <= '0;
    end else begin
      commit_valid <= rob_free_valid;
    end
  end

  rri_clock_gate u_commit_gate (
    .clk     (clk),
    .en      (|rob_free_valid),
    .test_en (test_en),
    .gclk    (commit_gclk)
  );

  always_ff @(posedge commit_gclk) begin
    commit_tag <= rob_free_tag;
  end

  // ---------------------------------------------------------------------------
  // Register masks
  // ---------------------------------------------------------------------------

  logic [PHYS_REGS-1:0] commit_mask;

  always_comb begin
    commit_mask = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      commit_mask = commit_mask | (decode_tag(commit_tag[lane]) & {PHYS_REGS{commit_valid[lane]}});
    end
  end

  // Allocations are taken from one-hots of this unit's own picks and the
  // bank bits of the tags, which keeps the picked index and its decode out
  // of the free vector's loop
  logic [PHYS_REGS-1:0] alloc_mask;
  logic [PHYS_REGS-1:0] row_alloc_mask;
  logic [BANKS-1:0]     bank_take_first;
  logic [BANKS-1:0]     bank_take_second;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_alloc_bank
    logic [LANES-1:0]     takers;
    logic [LANES-1:0]     row_takers;
    logic                 take_first;
    logic                 take_second;
    logic                 row_first;
    logic                 row_second;
    logic [BANK_REGS-1:0] first_onehot;
    logic [BANK_REGS-1:0] second_onehot;

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        takers[lane] = alloc_valid[lane] & (alloc_tag[lane][TAG_W-1:INDEX_W] == 2'(bank));
      end
    end

    assign row_takers    = takers & alloc_in_row;
    assign take_first    = |takers;
    assign take_second   = |(takers & (takers - LANES'(1)));
    assign row_first     = |row_takers;
    assign row_second    = |(row_takers & (row_takers - LANES'(1)));
    assign first_onehot  = decode_index(pick_first[bank]);
    assign second_onehot = decode_index(pick_second[bank]);

    assign bank_take_first[bank]  = take_first;
    assign bank_take_second[bank] = take_second;

    assign alloc_mask[bank*BANK_REGS +: BANK_REGS]     = (first_onehot & {BANK_REGS{take_first}}) | (second_onehot & {BANK_REGS{take_second}});
    assign row_alloc_mask[bank*BANK_REGS +: BANK_REGS] = (first_onehot & {BANK_REGS{row_first}}) | (second_onehot & {BANK_REGS{row_second}});
  end

  // ---------------------------------------------------------------------------
  // Free vector
  // ---------------------------------------------------------------------------

  logic [PHYS_REGS-1:0] free;
  logic [PHYS_REGS-1:0] restore_merge;

  // Allocations of a group flushed by a recovery are dropped
  always_ff @(posedge clk) begin
    if (rst) begin
      free <= reset_free();
    end else if (restore) begin
      free <= restore_free | restore_merge | commit_mask;
    end else if (recover) begin
      free <= free | commit_mask;
    end else begin
      free <= (free & ~alloc_mask) | commit_mask;
    end
  end

  // Row for a branch in R1: frees taken in this cycle are not in it
  assign row_free = free & ~row_alloc_mask;

  // ---------------------------------------------------------------------------
  // Free stamps
  // ---------------------------------------------------------------------------

  // A recovery's clamp is applied in its restore cycle, from the registered
  // position, so that the 256 compares start at a register. The free vector
  // comes out the same, because frees of the recovery cycle already carry
  // c+1 and no stamp is read in between. The stamps after c are then those
  // at or after c+1.
  //
  // Valid stamps and c+1 lie within 32 positions after the head, so a stamp
  // is at or after c+1 when stamp - (c+1), modulo 64, has its top bit clear.
  logic [POS_W-1:0] clamp_pos;

  assign clamp_pos = restore_pos + POS_W'(1);

  for (genvar group = 0; group < PHYS_REGS / STAMP_GROUP; group++) begin : g_stamp_group
    logic enable;
    logic gclk;

    assign enable = rst | restore | head_adv | (|commit_mask[group*STAMP_GROUP +: STAMP_GROUP]);

    rri_clock_gate u_gate (
      .clk     (clk),
      .en      (enable),
      .test_en (test_en),
      .gclk    (gclk)
    );

    for (genvar member = 0; member < STAMP_GROUP; member++) begin : g_stamp
      localparam int PHYS = group * STAMP_GROUP + member;

      logic             valid;
      logic [POS_W-1:0] pos;
      logic [POS_W-1:0] distance;
      logic             from_clamp;
      logic             passed;

      assign distance   = pos - clamp_pos;
      assign from_clamp = valid & ~distance[POS_W-1];
      assign passed     = head_adv & (pos == head);

      always_ff @(posedge gclk) begin
        if (rst) begin
          valid <= 1'b0;
        end else begin
          valid <= commit_mask[PHYS] | (valid & ~passed);
        end
      end

      // A free in this cycle wins over the clamp
      always_ff @(posedge gclk) begin
        if (commit_mask[PHYS]) begin
          pos <= tail_next;
        end else if (restore & from_clamp) begin
          pos <= clamp_pos;
        end
      end

      assign restore_merge[PHYS] = from_clamp;
    end
  end

  // ---------------------------------------------------------------------------
  // Picks and counts per bank
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0][3:0] tree_has;
  logic [BANKS-1:0][6:0] tree_count;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar level = 0; level <= INDEX_W; level++) begin : g_level
      localparam int NODES = BANK_REGS >> level;

      pick_t [NODES-1:0]           pick;
      logic  [NODES-1:0][level:0]  count;

      for (genvar node = 0; node < NODES; node++) begin : g_node
        if (level == 0) begin : g_leaf
          assign pick[node].has1   = free[bank*BANK_REGS + node];
          assign pick[node].has2   = 1'b0;
          assign pick[node].has3   = 1'b0;
          assign pick[node].has4   = 1'b0;
          assign pick[node].first  = INDEX_W'(node);
          assign pick[node].second = INDEX_W'(node);
          assign count[node]       = free[bank*BANK_REGS + node];
        end else begin : g_merge
          assign pick[node]  = pick_merge(g_level[level-1].pick[2*node], g_level[level-1].pick[2*node+1]);
          assign count[node] = {1'b0, g_level[level-1].count[2*node]} + {1'b0, g_level[level-1].count[2*node+1]};
        end
      end
    end

    assign pick_first[bank]  = g_level[INDEX_W].pick[0].first;
    assign pick_second[bank] = g_level[INDEX_W].pick[0].second;
    assign tree_has[bank]    = {g_level[INDEX_W].pick[0].has4, g_level[INDEX_W].pick[0].has3,
                                g_level[INDEX_W].pick[0].has2, g_level[INDEX_W].pick[0].has1};
    assign tree_count[bank]  = g_level[INDEX_W].count[0];
  end

  // ---------------------------------------------------------------------------
  // Bank counters
  // ---------------------------------------------------------------------------

  // The counts for rename come from registers. The population count of the
  // vector only loads pop_q, which gives the status total one cycle late as
  // before and resumes the counters after a restore.
  localparam logic [6:0] RESET_COUNT = 7'(BANK_REGS - ARCH_REGS / BANKS);

  logic [BANKS-1:0][6:0] count_q;
  logic [BANKS-1:0][6:0] pop_q;
  logic [BANKS-1:0][2:0] commit_count;
  logic [BANKS-1:0][2:0] commit_count_q;
  logic                  restored;
  logic                  resumed;
  logic                  count_stale;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      commit_count[bank] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        commit_count[bank] = commit_count[bank] +
                             3'(commit_valid[lane] & (commit_tag[lane][TAG_W-1:INDEX_W] == 2'(bank)));
      end
    end
  end

  // A restore loads a vector whose count is not known in time, so the
  // counters are stale in the two cycles after it. pop_q holds the restored
  // count in the second one, and the frees of both cycles are added to it.
  // The quiet window keeps R1 empty in both cycles, so nothing is allocated.
  always_ff @(posedge clk) begin
    if (rst) begin
      restored       <= 1'b0;
      resumed        <= 1'b0;
      commit_count_q <= '0;
    end else begin
      restored       <= restore;
      resumed        <= restored & ~restore;
      commit_count_q <= commit_count;
    end
  end

  assign count_stale = restored | resumed;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_counter
    logic [6:0] base;

    assign base = count_q[bank] + 7'(commit_count[bank]);

    always_ff @(posedge clk) begin
      if (rst) begin
        count_q[bank] <= RESET_COUNT;
      end else if (resumed & ~restore) begin
        count_q[bank] <= pop_q[bank] + 7'(commit_count_q[bank]) + 7'(commit_count[bank]);
      end else if (recover | restore | restored) begin
        count_q[bank] <= base;
      end else if (bank_take_second[bank]) begin
        count_q[bank] <= base - 7'd2;
      end else if (bank_take_first[bank]) begin
        count_q[bank] <= base - 7'd1;
      end else begin
        count_q[bank] <= base;
      end
    end

    always_ff @(posedge clk) begin
      pop_q[bank] <= tree_count[bank];
    end

    // With R1 empty, dec_ready only asks whether a bank holds two, three or
    // four, which the pick tree gives in the stale cycles
    always_comb begin
      if (count_stale) begin
        bank_count[bank] = tree_has[bank][3] ? 7'd4 :
                           tree_has[bank][2] ? 7'd3 :
                           tree_has[bank][1] ? 7'd2 : 7'(tree_has[bank][0]);
      end else begin
        bank_count[bank] = count_q[bank];
      end
    end

    // Wrong in the stale cycles, where R1 is empty
    assign bank_has1[bank] = count_q[bank] != 7'd0;
    assign bank_has2[bank] = count_q[bank] >= 7'd2;
  end

  assign free_count = (9'(pop_q[0]) + 9'(pop_q[1])) + (9'(pop_q[2]) + 9'(pop_q[3]));

  // ---------------------------------------------------------------------------
  // Counter checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!count_stale || !(|alloc_valid));
      for (int bank = 0; bank < BANKS; bank++) begin
        assert (count_stale || count_q[bank] == tree_count[bank]);
      end
    end
  end

endmodule

// -----------------------------------------------------------------------------
// rri_rename.sv  Decode registers, register map and rename stage
// -----------------------------------------------------------------------------

module rri_rename
  import rri_pkg::*;
#(
  parameter  int IQ_DEPTH = 32,
  localparam int IQ_CNT_W = $clog2(IQ_DEPTH + 1)
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          test_en,

  input  logic [LANES-1:0]              dec_valid,
  input  dec_op_t [LANES-1:0]           dec_op,
  input  logic                          br_valid_pin,
  input  logic                          br_mispredict_pin,
  output logic                          dec_ready,

  input  logic [BANKS-1:0][INDEX_W-1:0] pick_first,
  input  logic [BANKS-1:0][INDEX_W-1:0] pick_second,
  input  logic [BANKS-1:0]              bank_has1,
  input  logic [BANKS-1:0]              bank_has2,
  input  logic [BANKS-1:0][6:0]         bank_count,
  // The total is for the status register, dec_ready works from bank_count
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]                    free_count,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [LANES-1:0]              alloc_valid,
  output logic [LANES-1:0][TAG_W-1:0]   alloc_tag,
  output logic [LANES-1:0]              alloc_in_row,

  input  logic [POS_W-1:0]              head,
  input  logic [POS_W-1:0]              tail,
  input  logic                          head_adv,
  input  logic [5:0]                    live_count,
  output logic                          alloc_branch,
  output logic [ARCH_REGS*TAG_W-1:0]    row_map,
  input  logic                          recover,
  input  logic                          restore,
  input  logic [ARCH_REGS*TAG_W-1:0]    restore_map,

  input  logic [IQ_CNT_W-1:0]           iq_free_count,
  output logic [LANES-1:0]              r2_valid,
  output ren_op_t [LANES-1:0]           r2_op,

  input  logic [ARCH_W-1:0]             dbg_arch,
  output logic [TAG_W-1:0]              dbg_tag,
  output logic [2:0]                    renamed_count
);

  // ---------------------------------------------------------------------------
  // Functions
  // ---------------------------------------------------------------------------

  // One-hot of the highest set bit
  function automatic logic [LANES-1:0] newest_lane(input logic [LANES-1:0] hits);
    for (int lane = 0; lane < LANES; lane++) begin
      newest_lane[lane] = hits[lane] & ~(|(hits >> (lane + 1)));
    end
  endfunction

  function automatic logic [TAG_W-1:0] select_tag(input logic [LANES-1:0]            select,
                                                  input logic [LANES-1:0][TAG_W-1:0] tags);
    select_tag = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      select_tag = select_tag | ({TAG_W{select[lane]}} & tags[lane]);
    end
  endfunction

  // Positions below an index, for lanes and for rotated banks alike
  function automatic logic [LANES-1:0] below(input int index);
    below = (LANES'(1) << index) - LANES'(1);
  endfunction

  function automatic logic [2:0] lane_count(input logic [LANES-1:0] lanes);
    lane_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_count = lane_count + 3'(lanes[lane]);
    end
  endfunction

  // Free registers beyond two that a bank keeps after its used ones, at most two
  function automatic logic [1:0] spare_regs(input logic [6:0] count,
                                            input int         used);
    if (count >= 7'(used + 4)) begin
      spare_regs = 2'd2;
    end else if (count >= 7'(used + 3)) begin
      spare_regs = 2'd1;
    end else begin
      spare_regs = 2'd0;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Decode registers
  // ---------------------------------------------------------------------------

  logic                take;
  logic                dec_gclk;
  logic [LANES-1:0]    r1_valid;
  dec_op_t [LANES-1:0] r1_op;

  assign take = dec_ready & (|dec_valid);

  rri_clock_gate u_dec_gate (
    .clk     (clk),
    .en      (take),
    .test_en (test_en),
    .gclk    (dec_gclk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      r1_valid <= '0;
    end else if (take) begin
      r1_valid <= dec_valid;
    end else begin
      r1_valid <= '0;
    end
  end

  always_ff @(posedge dec_gclk) begin
    r1_op <= dec_op;
  end

  // ---------------------------------------------------------------------------
  // Group lanes
  // ---------------------------------------------------------------------------

  logic [LANES-1:0]            lane_dst;
  logic [LANES-1:0]            lane_branch;
  logic [LANES-1:0]            after_branch;
  logic [LANES-1:0][2:0]       dst_rank;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_dst[lane]    = r1_valid[lane] & r1_op[lane].dst_en;
      lane_branch[lane] = r1_valid[lane] & (r1_op[lane].cls == CLS_BRANCH);
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      dst_rank[lane]     = lane_count(lane_dst & below(lane));
      after_branch[lane] = |(lane_branch & below(lane));
      alloc_in_row[lane] = |(lane_branch >> lane);
    end
  end

  assign alloc_branch = |lane_branch;

  // ---------------------------------------------------------------------------
  // Bank choice
  // ---------------------------------------------------------------------------

  // Destination d of the group takes the d-th bank, in rotated order, that
  // has a free register. Destinations beyond those banks take the second
  // register of the banks with two, in the same order. Selections stay
  // one-hot over the rotated positions so that the picks remain shallow.
  logic [1:0]                         bank_start;
  logic [BANKS-1:0][1:0]              rotated_bank;
  logic [BANKS-1:0]                   rotated_has1;
  logic [BANKS-1:0]                   rotated_has2;
  logic [LANES-1:0][BANKS-1:0]        first_nth;
  logic [LANES-1:0][BANKS-1:0]        second_nth;
  logic [BANKS:0]                     first_total;
  logic [LANES-1:0][LANES-1:0]        dst_ordinal;
  logic [LANES-1:0][BANKS-1:0]        lane_first;
  logic [LANES-1:0][BANKS-1:0]        lane_second;
  logic [BANKS-1:0]                   taken_first;
  logic [BANKS-1:0]                   taken_second;

  always_comb begin
    for (int i = 0; i < BANKS; i++) begin
      rotated_bank[i] = bank_start + 2'(i);
      rotated_has1[i] = bank_has1[rotated_bank[i]];
      rotated_has2[i] = bank_has2[rotated_bank[i]];
    end
  end

  // n-th set bit of each round, and the number of banks in the first round
  always_comb begin
    for (int nth = 0; nth < LANES; nth++) begin
      for (int i = 0; i < BANKS; i++) begin
        first_nth[nth][i]  = rotated_has1[i] & (lane_count(rotated_has1 & below(i)) == 3'(nth));
        second_nth[nth][i] = rotated_has2[i] & (lane_count(rotated_has2 & below(i)) == 3'(nth));
      end
    end
    for (int count = 0; count <= BANKS; count++) begin
      first_total[count] = lane_count(rotated_has1) == 3'(count);
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int nth = 0; nth < LANES; nth++) begin
        dst_ordinal[lane][nth] = lane_dst[lane] & (dst_rank[lane] == 3'(nth));
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_first[lane]  = '0;
      lane_second[lane] = '0;
      for (int nth = 0; nth < LANES; nth++) begin
        lane_first[lane] = lane_first[lane] | ({BANKS{dst_ordinal[lane][nth]}} & first_nth[nth]);
        for (int count = 0; count <= nth; count++) begin
          lane_second[lane] = lane_second[lane] | ({BANKS{dst_ordinal[lane][nth] & first_total[count]}} & second_nth[nth - count]);
        end
      end
    end
  end

  always_comb begin
    taken_first  = '0;
    taken_second = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      taken_first  = taken_first | lane_first[lane];
      taken_second = taken_second | lane_second[lane];
      alloc_valid[lane] = (|lane_first[lane]) | (|lane_second[lane]);
      alloc_tag[lane]   = '0;
      for (int i = 0; i < BANKS; i++) begin
        alloc_tag[lane] = alloc_tag[lane] | ({TAG_W{lane_first[lane][i]}} & {rotated_bank[i], pick_first[rotated_bank[i]]});
        alloc_tag[lane] = alloc_tag[lane] | ({TAG_W{lane_second[lane][i]}} & {rotated_bank[i], pick_second[rotated_bank[i]]});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_start <= '0;
    end else if ((|lane_dst) & ~recover) begin
      bank_start <= bank_start + 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  logic [ARCH_REGS-1:0][TAG_W-1:0] map;

  for (genvar entry = 0; entry < ARCH_REGS; entry++) begin : g_map
    logic [LANES-1:0] writers;
    logic [LANES-1:0] row_writers;
    logic             enable;
    logic             gclk;
    logic [TAG_W-1:0] next_tag;
    logic [TAG_W-1:0] tag;

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        writers[lane] = lane_dst[lane] & (r1_op[lane].dst == ARCH_W'(entry));
      end
    end

    assign row_writers = writers & alloc_in_row;
    assign enable      = rst | restore | ((|writers) & ~recover);

    // A later lane's write wins
    always_comb begin
      if (rst) begin
        next_tag = reset_tag(entry);
      end else if (restore) begin
        next_tag = restore_map[entry*TAG_W +: TAG_W];
      end else begin
        next_tag = select_tag(newest_lane(writers), alloc_tag);
      end
    end

    rri_clock_gate u_gate (
      .clk     (clk),
      .en      (enable),
      .test_en (test_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      tag <= next_tag;
    end

    assign map[entry] = tag;

    // Checkpoint row: the map after the lanes up to the branch
    assign row_map[entry*TAG_W +: TAG_W] = (|row_writers) ? select_tag(newest_lane(row_writers), alloc_tag) : tag;
  end

  assign dbg_tag = map[dbg_arch];

  // ---------------------------------------------------------------------------
  // Source and old tags
  // ---------------------------------------------------------------------------

  // Architectural compares start from the decode registers, in parallel with
  // the bank choice, so only the last mux waits for the new tags
  logic [LANES-1:0][LANES-1:0] src1_older;
  logic [LANES-1:0][LANES-1:0] src2_older;
  logic [LANES-1:0][LANES-1:0] dst_older;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int older = 0; older < LANES; older++) begin
        src1_older[lane][older] = (older < lane) & lane_dst[older] & (r1_op[older].dst == r1_op[lane].src1);
        src2_older[lane][older] = (older < lane) & lane_dst[older] & (r1_op[older].dst == r1_op[lane].src2);
        dst_older[lane][older]  = (older < lane) & lane_dst[older] & (r1_op[older].dst == r1_op[lane].dst);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // R2 register
  // ---------------------------------------------------------------------------

  ren_op_t [LANES-1:0] r1_result;
  logic                r2_gclk;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      r1_result[lane].uid      = r1_op[lane].uid;
      r1_result[lane].opcode   = r1_op[lane].opcode;
      r1_result[lane].cls      = r1_op[lane].cls;
      r1_result[lane].imm      = r1_op[lane].imm;
      r1_result[lane].src1_en  = r1_op[lane].src1_en;
      r1_result[lane].src2_en  = r1_op[lane].src2_en;
      r1_result[lane].dst_en   = r1_op[lane].dst_en;
      r1_result[lane].dst_arch = r1_op[lane].dst;
      r1_result[lane].dst_tag  = alloc_tag[lane];

      if (|src1_older[lane]) begin
        r1_result[lane].src1_tag = select_tag(newest_lane(src1_older[lane]), alloc_tag);
      end else begin
        r1_result[lane].src1_tag = map[r1_op[lane].src1];
      end

      if (|src2_older[lane]) begin
        r1_result[lane].src2_tag = select_tag(newest_lane(src2_older[lane]), alloc_tag);
      end else begin
        r1_result[lane].src2_tag = map[r1_op[lane].src2];
      end

      if (|dst_older[lane]) begin
        r1_result[lane].old_tag = select_tag(newest_lane(dst_older[lane]), alloc_tag);
      end else begin
        r1_result[lane].old_tag = map[r1_op[lane].dst];
      end

      // Lanes after the branch belong to the branch's own slot
      if (after_branch[lane]) begin
        r1_result[lane].pos  = tail;
        r1_result[lane].spec = spec_next(1'b1, tail, head_adv, head);
      end else begin
        r1_result[lane].pos  = tail - POS_W'(1);
        r1_result[lane].spec = spec_next(live_count != '0, tail - POS_W'(1), head_adv, head);
      end
    end
  end

  rri_clock_gate u_r2_gate (
    .clk     (clk),
    .en      (|r1_valid),
    .test_en (test_en),
    .gclk    (r2_gclk)
  );

  always_ff @(posedge r2_gclk) begin
    r2_op <= r1_result;
  end

  // A recovery flushes the group in R1
  always_ff @(posedge clk) begin
    if (rst) begin
      r2_valid <= '0;
    end else begin
      r2_valid <= r1_valid & ~{LANES{recover}};
    end
  end

  // The group in R2 is dropped by dispatch in a recovery cycle
  assign renamed_count = recover ? 3'd0 : lane_count(r2_valid);

  // ---------------------------------------------------------------------------
  // Decode ready
  // ---------------------------------------------------------------------------

  // Free registers per bank after this cycle's allocation, in rotated order
  logic [BANKS-1:0][6:0] rotated_count;
  logic [BANKS-1:0]      bank_keeps_two;
  logic [BANKS-1:0][1:0] bank_spare;
  logic [3:0]            spare_total;
  logic                  banks_ok;

  always_comb begin
    spare_total = '0;
    for (int i = 0; i < BANKS; i++) begin
      rotated_count[i] = bank_count[rotated_bank[i]];
      case ({taken_second[i], taken_first[i]})
        2'b00: begin
          bank_keeps_two[i] = rotated_count[i] >= 7'd2;
          bank_spare[i]     = spare_regs(rotated_count[i], 0);
        end
        2'b01: begin
          bank_keeps_two[i] = rotated_count[i] >= 7'd3;
          bank_spare[i]     = spare_regs(rotated_count[i], 1);
        end
        default: begin
          bank_keeps_two[i] = rotated_count[i] >= 7'd4;
          bank_spare[i]     = spare_regs(rotated_count[i], 2);
        end
      endcase
      spare_total = spare_total + 4'(bank_spare[i]);
    end
  end

  assign banks_ok = (&bank_keeps_two) | (spare_total >= 4'd4);

  // Queue entries for the groups in R2, R1, the one taken now and one more
  logic [LANES-1:0] taken_lanes;
  logic             taken_branch;
  logic [4:0]       queue_need;
  logic             queue_ok;

  always_comb begin
    taken_branch = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      taken_lanes[lane] = take & dec_valid[lane];
      taken_branch      = taken_branch | (taken_lanes[lane] & (dec_op[lane].cls == CLS_BRANCH));
    end
  end

  assign queue_need = 5'(lane_count(r2_valid)) + 5'(lane_count(r1_valid)) + 5'(lane_count(taken_lanes)) + 5'd4;
  assign queue_ok   = 8'(iq_free_count) >= 8'(queue_need);

  // Checkpoint slots
  logic slots_ok;

  assign slots_ok = 7'(live_count) + 7'(alloc_branch) + 7'(taken_branch) + 7'd1 <= 7'(SLOTS);

  // Quiet window after a mispredict on the pins
  logic                    mispredict_pin;
  logic [QUIET_CYCLES-2:0] mispredict_seen;
  logic                    quiet;

  assign mispredict_pin = br_valid_pin & br_mispredict_pin;

  always_ff @(posedge clk) begin
    if (rst) begin
      mispredict_seen <= '0;
    end else begin
      mispredict_seen <= {mispredict_seen[QUIET_CYCLES-3:0], mispredict_pin};
    end
  end

  assign quiet = mispredict_pin | (|mispredict_seen);

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_ready <= 1'b0;
    end else begin
      dec_ready <= banks_ok & queue_ok & slots_ok & ~quiet;
    end
  end

endmodule

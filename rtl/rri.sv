// -----------------------------------------------------------------------------
// rri.sv  Integer rename, register file and issue partition
// -----------------------------------------------------------------------------

module rri
  import rri_pkg::*;
#(
  parameter int IQ_DEPTH = 32
) (
  input  logic                      core_clk,
  input  logic                      reg_clk,
  input  logic                      core_rst_n,
  input  logic                      reg_rst_n,

  input  logic                      scan_en,
  // Read only by the chains that layout stitches
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]               scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]               scan_out,

  input  logic [LANES-1:0]          dec_valid,
  output logic                      dec_ready,
  input  logic [LANES*UID_W-1:0]    dec_uid,
  input  logic [LANES*OPC_W-1:0]    dec_opcode,
  input  logic [LANES*CLS_W-1:0]    dec_class,
  input  logic [LANES*IMM_W-1:0]    dec_imm,
  input  logic [LANES-1:0]          dec_src1_en,
  input  logic [LANES*ARCH_W-1:0]   dec_src1,
  input  logic [LANES-1:0]          dec_src2_en,
  input  logic [LANES*ARCH_W-1:0]   dec_src2,
  input  logic [LANES-1:0]          dec_dst_en,
  input  logic [LANES*ARCH_W-1:0]   dec_dst,

  output logic [LANES-1:0]          rob_valid,
  output logic [LANES*UID_W-1:0]    rob_uid,
  output logic [LANES-1:0]          rob_dst_en,
  output logic [LANES*ARCH_W-1:0]   rob_dst_arch,
  output logic [LANES*TAG_W-1:0]    rob_dst_tag,
  output logic [LANES*TAG_W-1:0]    rob_old_tag,
  input  logic [LANES-1:0]          rob_free_valid,
  input  logic [LANES*TAG_W-1:0]    rob_free_tag,

  output logic                      iss0_valid,
  output logic [UID_W-1:0]          iss0_uid,
  output logic [OPC_W-1:0]          iss0_opcode,
  output logic [CLS_W-1:0]          iss0_class,
  output logic [IMM_W-1:0]          iss0_imm,
  output logic                      iss0_dst_en,
  output logic [TAG_W-1:0]          iss0_dst_tag,
  output logic [SLOT_W-1:0]         iss0_slot,
  output logic                      iss0_src1_en,
  output logic [TAG_W-1:0]          iss0_src1_tag,
  output logic                      iss0_src1_fwd,
  output logic [DATA_W-1:0]         iss0_src1_data,
  output logic                      iss0_src2_en,
  output logic [TAG_W-1:0]          iss0_src2_tag,
  output logic                      iss0_src2_fwd,
  output logic [DATA_W-1:0]         iss0_src2_data,

  output logic                      iss1_valid,
  output logic [UID_W-1:0]          iss1_uid,
  output logic [OPC_W-1:0]          iss1_opcode,
  output logic [CLS_W-1:0]          iss1_class,
  output logic [IMM_W-1:0]          iss1_imm,
  output logic                      iss1_dst_en,
  output logic [TAG_W-1:0]          iss1_dst_tag,
  output logic [SLOT_W-1:0]         iss1_slot,
  output logic                      iss1_src1_en,
  output logic [TAG_W-1:0]          iss1_src1_tag,
  output logic                      iss1_src1_fwd,
  output logic [DATA_W-1:0]         iss1_src1_data,
  output logic                      iss1_src2_en,
  output logic [TAG_W-1:0]          iss1_src2_tag,
  output logic                      iss1_src2_fwd,
  output logic [DATA_W-1:0]         iss1_src2_data,

  output logic                      iss2_valid,
  output logic [UID_W-1:0]          iss2_uid,
  output logic [OPC_W-1:0]          iss2_opcode,
  output logic [CLS_W-1:0]          iss2_class,
  output logic [IMM_W-1:0]          iss2_imm,
  output logic                      iss2_dst_en,
  output logic [TAG_W-1:0]          iss2_dst_tag,
  output logic [SLOT_W-1:0]         iss2_slot,
  output logic                      iss2_src1_en,
  output logic [TAG_W-1:0]          iss2_src1_tag,
  output logic                      iss2_src1_fwd,
  output logic [DATA_W-1:0]         iss2_src1_data,
  output logic                      iss2_src2_en,
  output logic [TAG_W-1:0]          iss2_src2_tag,
  output logic                      iss2_src2_fwd,
  output logic [DATA_W-1:0]         iss2_src2_data,

  output logic                      iss3_valid,
  output logic [UID_W-1:0]          iss3_uid,
  output logic [OPC_W-1:0]          iss3_opcode,
  output logic [CLS_W-1:0]          iss3_class,
  output logic [IMM_W-1:0]          iss3_imm,
  output logic                      iss3_dst_en,
  output logic [TAG_W-1:0]          iss3_dst_tag,
  output logic [SLOT_W-1:0]         iss3_slot,
  output logic                      iss3_src1_en,
  output logic [TAG_W-1:0]          iss3_src1_tag,
  output logic                      iss3_src1_fwd,
  output logic [DATA_W-1:0]         iss3_src1_data,
  output logic                      iss3_src2_en,
  output logic [TAG_W-1:0]          iss3_src2_tag,
  output logic                      iss3_src2_fwd,
  output logic [DATA_W-1:0]         iss3_src2_data,

  input  logic                      res0_valid,
  input  logic [TAG_W-1:0]          res0_tag,
  input  logic [DATA_W-1:0]         res0_data,
  input  logic                      res1_valid,
  input  logic [TAG_W-1:0]          res1_tag,
  input  logic [DATA_W-1:0]         res1_data,
  input  logic                      res2_valid,
  input  logic [TAG_W-1:0]          res2_tag,
  input  logic [DATA_W-1:0]         res2_data,
  input  logic                      res3_valid,
  input  logic [TAG_W-1:0]          res3_tag,
  input  logic [DATA_W-1:0]         res3_data,

  input  logic                      br_valid,
  input  logic                      br_mispredict,
  input  logic [SLOT_W-1:0]         br_slot,

  input  logic                      cfg_req,
  input  logic                      cfg_we,
  input  logic [7:0]                cfg_addr,
  input  logic [31:0]               cfg_wdata,
  output logic                      cfg_ack,
  output logic [31:0]               cfg_rdata
);

  localparam int IQ_CNT_W = $clog2(IQ_DEPTH + 1);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_rst_n_sync;
  logic reg_rst_n_sync;
  logic core_rst;
  logic reg_rst;

  rri_sync u_core_rst_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_sync)
  );

  rri_sync u_reg_rst_sync (
    .clk (reg_clk),
    .d   (reg_rst_n),
    .q   (reg_rst_n_sync)
  );

  assign core_rst = ~core_rst_n_sync;
  assign reg_rst  = ~reg_rst_n_sync;

  // Scan chains are stitched in layout
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Pin bundles
  // ---------------------------------------------------------------------------

  dec_op_t [LANES-1:0]             dec_op;
  logic [LANES-1:0][TAG_W-1:0]     rob_free_tag_lane;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_dec_lane
    assign dec_op[lane].uid     = dec_uid[lane*UID_W +: UID_W];
    assign dec_op[lane].opcode  = dec_opcode[lane*OPC_W +: OPC_W];
    assign dec_op[lane].cls     = dec_class[lane*CLS_W +: CLS_W];
    assign dec_op[lane].imm     = dec_imm[lane*IMM_W +: IMM_W];
    assign dec_op[lane].src1_en = dec_src1_en[lane];
    assign dec_op[lane].src1    = dec_src1[lane*ARCH_W +: ARCH_W];
    assign dec_op[lane].src2_en = dec_src2_en[lane];
    assign dec_op[lane].src2    = dec_src2[lane*ARCH_W +: ARCH_W];
    assign dec_op[lane].dst_en  = dec_dst_en[lane];
    assign dec_op[lane].dst     = dec_dst[lane*ARCH_W +: ARCH_W];
    assign rob_free_tag_lane[lane] = rob_free_tag[lane*TAG_W +: TAG_W];
  end

  logic [PORTS-1:0]                res_valid_port;
  logic [PORTS-1:0][TAG_W-1:0]     res_tag_port;
  logic [PORTS-1:0][DATA_W-1:0]    res_data_port;

  assign res_valid_port = {res3_valid, res2_valid, res1_valid, res0_valid};
  assign res_tag_port   = {res3_tag, res2_tag, res1_tag, res0_tag};
  assign res_data_port  = {res3_data, res2_data, res1_data, res0_data};

  // ---------------------------------------------------------------------------
  // Rename
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0][INDEX_W-1:0]   pick_first;
  logic [BANKS-1:0][INDEX_W-1:0]   pick_second;
  logic [BANKS-1:0]                bank_has1;
  logic [BANKS-1:0]                bank_has2;
  logic [BANKS-1:0][6:0]           bank_count;
  logic [8:0]                      free_count;
  logic [LANES-1:0]                alloc_valid;
  logic [LANES-1:0][TAG_W-1:0]     alloc_tag;
  logic [LANES-1:0]                alloc_in_row;

  logic [POS_W-1:0]                ckpt_head;
  logic [POS_W-1:0]                ckpt_tail;
  logic [POS_W-1:0]                ckpt_tail_next;
  logic                            head_adv;
  logic [5:0]                      live_count;
  logic                            alloc_branch;
  logic [ARCH_REGS*TAG_W-1:0]      row_map;
  logic [PHYS_REGS-1:0]            row_free;
  logic                            recover;
  logic [POS_W-1:0]                recover_pos;
  logic                            restore;
  logic [POS_W-1:0]                restore_pos;
  logic [ARCH_REGS*TAG_W-1:0]      restore_map;
  logic [PHYS_REGS-1:0]            restore_free;

  logic [IQ_CNT_W-1:0]             iq_free_count;
  logic [LANES-1:0]                r2_valid;
  ren_op_t [LANES-1:0]             r2_op;
  logic [ARCH_W-1:0]               dbg_arch;
  logic [TAG_W-1:0]                dbg_tag;
  logic [2:0]                      renamed_count;

  rri_rename #(
    .IQ_DEPTH (IQ_DEPTH)
  ) u_rename (
    .clk              (core_clk),
    .rst              (core_rst),
    .test_en          (scan_en),
    .dec_valid        (dec_valid),
    .dec_op           (dec_op),
    .br_valid_pin     (br_valid),
    .br_mispredict_pin(br_mispredict),
    .dec_ready        (dec_ready),
    .pick_first       (pick_first),
    .pick_second      (pick_second),
    .bank_has1        (bank_has1),
    .bank_has2        (bank_has2),
    .bank_count       (bank_count),
    .free_count       (free_count),
    .alloc_valid      (alloc_valid),
    .alloc_tag        (alloc_tag),
    .alloc_in_row     (alloc_in_row),
    .head             (ckpt_head),
    .tail             (ckpt_tail),
    .head_adv         (head_adv),
    .live_count       (live_count),
    .alloc_branch     (alloc_branch),
    .row_map          (row_map),
    .recover          (recover),
    .restore          (restore),
    .restore_map      (restore_map),
    .iq_free_count    (iq_free_count),
    .r2_valid         (r2_valid),
    .r2_op            (r2_op),
    .dbg_arch         (dbg_arch),
    .dbg_tag          (dbg_tag),
    .renamed_count    (renamed_count)
  );

  // ---------------------------------------------------------------------------
  // Free list
  // ---------------------------------------------------------------------------

  rri_freelist u_freelist (
    .clk            (core_clk),
    .rst            (core_rst),
    .test_en        (scan_en),
    .rob_free_valid (rob_free_valid),
    .rob_free_tag   (rob_free_tag_lane),
    .alloc_valid    (alloc_valid),
    .alloc_tag      (alloc_tag),
    .alloc_in_row   (alloc_in_row),
    .pick_first     (pick_first),
    .pick_second    (pick_second),
    .bank_has1      (bank_has1),
    .bank_has2      (bank_has2),
    .bank_count     (bank_count),
    .free_count     (free_count),
    .row_free       (row_free),
    .head           (ckpt_head),
    .head_adv       (head_adv),
    .tail_next      (ckpt_tail_next),
    .recover        (recover),
    .recover_pos    (recover_pos),
    .restore        (restore),
    .restore_pos    (restore_pos),
    .restore_free   (restore_free)
  );

  // ---------------------------------------------------------------------------
  // Checkpoints and branch port
  // ---------------------------------------------------------------------------

  rri_ckpt u_ckpt (
    .clk           (core_clk),
    .rst           (core_rst),
    .test_en       (scan_en),
    .br_valid      (br_valid),
    .br_mispredict (br_mispredict),
    .br_slot       (br_slot),
    .alloc_branch  (alloc_branch),
    .row_map       (row_map),
    .row_free      (row_free),
    .head          (ckpt_head),
    .tail          (ckpt_tail),
    .tail_next     (ckpt_tail_next),
    .head_adv      (head_adv),
    .live_count    (live_count),
    .recover       (recover),
    .recover_pos   (recover_pos),
    .restore       (restore),
    .restore_pos   (restore_pos),
    .restore_map   (restore_map),
    .restore_free  (restore_free)
  );

  // ---------------------------------------------------------------------------
  // Dispatch
  // ---------------------------------------------------------------------------

  logic [IQ_DEPTH-1:0]             iq_valid;
  logic [IQ_DEPTH-1:0][TAG_W-1:0]  iq_dst_tag;
  logic [IQ_DEPTH-1:0]             iq_dst_en;
  logic [LANES-1:0]                wr_valid;
  logic [LANES-1:0][IQ_DEPTH-1:0]  wr_entry;
  iq_payload_t [LANES-1:0]         wr_payload;
  logic [LANES-1:0][1:0]           wr_port;
  logic [LANES-1:0][IQ_DEPTH-1:0]  wr_dep;
  logic [LANES-1:0]                wr_spec;

  rri_dispatch #(
    .IQ_DEPTH (IQ_DEPTH)
  ) u_dispatch (
    .clk          (core_clk),
    .rst          (core_rst),
    .test_en      (scan_en),
    .r2_valid     (r2_valid),
    .r2_op        (r2_op),
    .recover      (recover),
    .head         (ckpt_head),
    .head_adv     (head_adv),
    .iq_valid     (iq_valid),
    .iq_dst_tag   (iq_dst_tag),
    .iq_dst_en    (iq_dst_en),
    .wr_valid     (wr_valid),
    .wr_entry     (wr_entry),
    .wr_payload   (wr_payload),
    .wr_port      (wr_port),
    .wr_dep       (wr_dep),
    .wr_spec      (wr_spec),
    .rob_valid    (rob_valid),
    .rob_uid      (rob_uid),
    .rob_dst_en   (rob_dst_en),
    .rob_dst_arch (rob_dst_arch),
    .rob_dst_tag  (rob_dst_tag),
    .rob_old_tag  (rob_old_tag)
  );

  // ---------------------------------------------------------------------------
  // Issue queue
  // ---------------------------------------------------------------------------

  logic [PORTS-1:0]                arb_valid;
  iq_payload_t [PORTS-1:0]         arb_op;
  logic [PORTS-1:0]                arb_spec;
  logic [PORTS-1:0]                arb_pass;
  logic [2:0]                      replay_count;

  rri_iq #(
    .IQ_DEPTH (IQ_DEPTH)
  ) u_iq (
    .clk           (core_clk),
    .rst           (core_rst),
    .test_en       (scan_en),
    .wr_valid      (wr_valid),
    .wr_entry      (wr_entry),
    .wr_payload    (wr_payload),
    .wr_port       (wr_port),
    .wr_dep        (wr_dep),
    .wr_spec       (wr_spec),
    .iq_valid      (iq_valid),
    .iq_dst_tag    (iq_dst_tag),
    .iq_dst_en     (iq_dst_en),
    .iq_free_count (iq_free_count),
    .arb_valid     (arb_valid),
    .arb_op        (arb_op),
    .arb_spec      (arb_spec),
    .arb_pass      (arb_pass),
    .recover       (recover),
    .recover_pos   (recover_pos),
    .head          (ckpt_head),
    .head_adv      (head_adv),
    .replay_count  (replay_count)
  );

  // ---------------------------------------------------------------------------
  // Register file
  // ---------------------------------------------------------------------------

  logic [PORTS-1:0][1:0][2:0]      rd_sel;
  logic [2*BANKS-1:0][DATA_W-1:0]  rd_data;
  logic [PORTS-1:0]                res_q_valid;
  logic [PORTS-1:0][TAG_W-1:0]     res_q_tag;
  logic [PORTS-1:0][DATA_W-1:0]    res_q_data;

  rri_regfile u_regfile (
    .clk       (core_clk),
    .rst       (core_rst),
    .test_en   (scan_en),
    .arb_valid (arb_valid),
    .arb_op    (arb_op),
    .arb_pass  (arb_pass),
    .rd_sel    (rd_sel),
    .rd_data   (rd_data),
    .wr_valid  (res_q_valid),
    .wr_tag    (res_q_tag),
    .wr_data   (res_q_data)
  );

  // ---------------------------------------------------------------------------
  // Operands and issue ports
  // ---------------------------------------------------------------------------

  logic [PORTS-1:0]                iss_valid;
  iq_payload_t [PORTS-1:0]         iss_op;
  logic [PORTS-1:0][SLOT_W-1:0]    iss_slot;
  logic [PORTS-1:0]                iss_src1_fwd;
  logic [PORTS-1:0][DATA_W-1:0]    iss_src1_data;
  logic [PORTS-1:0]                iss_src2_fwd;
  logic [PORTS-1:0][DATA_W-1:0]    iss_src2_data;
  logic [2:0]                      issue_count;

  rri_operand u_operand (
    .clk           (core_clk),
    .rst           (core_rst),
    .test_en       (scan_en),
    .arb_valid     (arb_valid),
    .arb_op        (arb_op),
    .arb_spec      (arb_spec),
    .arb_pass      (arb_pass),
    .rd_sel        (rd_sel),
    .rd_data       (rd_data),
    .recover       (recover),
    .recover_pos   (recover_pos),
    .head          (ckpt_head),
    .head_adv      (head_adv),
    .res_valid     (res_valid_port),
    .res_tag       (res_tag_port),
    .res_data      (res_data_port),
    .res_q_valid   (res_q_valid),
    .res_q_tag     (res_q_tag),
    .res_q_data    (res_q_data),
    .iss_valid     (iss_valid),
    .iss_op        (iss_op),
    .iss_slot      (iss_slot),
    .iss_src1_fwd  (iss_src1_fwd),
    .iss_src1_data (iss_src1_data),
    .iss_src2_fwd  (iss_src2_fwd),
    .iss_src2_data (iss_src2_data),
    .issue_count   (issue_count)
  );

  assign iss0_valid     = iss_valid[0];
  assign iss0_uid       = iss_op[0].uid;
  assign iss0_opcode    = iss_op[0].opcode;
  assign iss0_class     = iss_op[0].cls;
  assign iss0_imm       = iss_op[0].imm;
  assign iss0_dst_en    = iss_op[0].dst_en;
  assign iss0_dst_tag   = iss_op[0].dst_tag;
  assign iss0_slot      = iss_slot[0];
  assign iss0_src1_en   = iss_op[0].src1_en;
  assign iss0_src1_tag  = iss_op[0].src1_tag;
  assign iss0_src1_fwd  = iss_src1_fwd[0];
  assign iss0_src1_data = iss_src1_data[0];
  assign iss0_src2_en   = iss_op[0].src2_en;
  assign iss0_src2_tag  = iss_op[0].src2_tag;
  assign iss0_src2_fwd  = iss_src2_fwd[0];
  assign iss0_src2_data = iss_src2_data[0];

  assign iss1_valid     = iss_valid[1];
  assign iss1_uid       = iss_op[1].uid;
  assign iss1_opcode    = iss_op[1].opcode;
  assign iss1_class     = iss_op[1].cls;
  assign iss1_imm       = iss_op[1].imm;
  assign iss1_dst_en    = iss_op[1].dst_en;
  assign iss1_dst_tag   = iss_op[1].dst_tag;
  assign iss1_slot      = iss_slot[1];
  assign iss1_src1_en   = iss_op[1].src1_en;
  assign iss1_src1_tag  = iss_op[1].src1_tag;
  assign iss1_src1_fwd  = iss_src1_fwd[1];
  assign iss1_src1_data = iss_src1_data[1];
  assign iss1_src2_en   = iss_op[1].src2_en;
  assign iss1_src2_tag  = iss_op[1].src2_tag;
  assign iss1_src2_fwd  = iss_src2_fwd[1];
  assign iss1_src2_data = iss_src2_data[1];

  assign iss2_valid     = iss_valid[2];
  assign iss2_uid       = iss_op[2].uid;
  assign iss2_opcode    = iss_op[2].opcode;
  assign iss2_class     = iss_op[2].cls;
  assign iss2_imm       = iss_op[2].imm;
  assign iss2_dst_en    = iss_op[2].dst_en;
  assign iss2_dst_tag   = iss_op[2].dst_tag;
  assign iss2_slot      = iss_slot[2];
  assign iss2_src1_en   = iss_op[2].src1_en;
  assign iss2_src1_tag  = iss_op[2].src1_tag;
  assign iss2_src1_fwd  = iss_src1_fwd[2];
  assign iss2_src1_data = iss_src1_data[2];
  assign iss2_src2_en   = iss_op[2].src2_en;
  assign iss2_src2_tag  = iss_op[2].src2_tag;
  assign iss2_src2_fwd  = iss_src2_fwd[2];
  assign iss2_src2_data = iss_src2_data[2];

  assign iss3_valid     = iss_valid[3];
  assign iss3_uid       = iss_op[3].uid;
  assign iss3_opcode    = iss_op[3].opcode;
  assign iss3_class     = iss_op[3].cls;
  assign iss3_imm       = iss_op[3].imm;
  assign iss3_dst_en    = iss_op[3].dst_en;
  assign iss3_dst_tag   = iss_op[3].dst_tag;
  assign iss3_slot      = iss_slot[3];
  assign iss3_src1_en   = iss_op[3].src1_en;
  assign iss3_src1_tag  = iss_op[3].src1_tag;
  assign iss3_src1_fwd  = iss_src1_fwd[3];
  assign iss3_src1_data = iss_src1_data[3];
  assign iss3_src2_en   = iss_op[3].src2_en;
  assign iss3_src2_tag  = iss_op[3].src2_tag;
  assign iss3_src2_fwd  = iss_src2_fwd[3];
  assign iss3_src2_data = iss_src2_data[3];

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  rri_regport #(
    .IQ_DEPTH (IQ_DEPTH)
  ) u_regport (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .reg_clk       (reg_clk),
    .reg_rst       (reg_rst),
    .core_rst_n    (core_rst_n),
    .test_en       (scan_en),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .dbg_arch      (dbg_arch),
    .dbg_tag       (dbg_tag),
    .renamed_count (renamed_count),
    .issue_count   (issue_count),
    .replay_count  (replay_count),
    .recover       (recover),
    .free_count    (free_count),
    .iq_free_count (iq_free_count),
    .live_count    (live_count)
  );

endmodule

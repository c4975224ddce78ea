// -----------------------------------------------------------------------------
// rri_pkg.sv  Widths, types and shared functions
// -----------------------------------------------------------------------------

package rri_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int LANES      = 4;
  localparam int PORTS      = 4;
  localparam int ARCH_REGS  = 32;
  localparam int PHYS_REGS  = 256;
  localparam int BANKS      = 4;
  localparam int BANK_REGS  = 64;
  localparam int SLOTS      = 32;

  localparam int ARCH_W     = 5;
  localparam int TAG_W      = 8;
  localparam int INDEX_W    = 6;
  localparam int UID_W      = 8;
  localparam int OPC_W      = 8;
  localparam int CLS_W      = 2;
  localparam int IMM_W      = 20;
  localparam int DATA_W     = 64;
  localparam int SLOT_W     = 5;
  localparam int POS_W      = 6;
  localparam int ROW_W      = 552;
  localparam int CKPT_MACROS = 12;
  localparam int CKPT_BITS  = 46;

  // Cycles from a mispredict on br_ during which dec_ready stays low
  localparam int QUIET_CYCLES = 3;

  // ---------------------------------------------------------------------------
  // Functional class
  // ---------------------------------------------------------------------------

  // ALU ops are decoded as neither branch nor multiply
  /* verilator lint_off UNUSEDPARAM */
  localparam logic [CLS_W-1:0] CLS_ALU    = 2'd0;
  /* verilator lint_on UNUSEDPARAM */
  localparam logic [CLS_W-1:0] CLS_BRANCH = 2'd1;
  localparam logic [CLS_W-1:0] CLS_MUL    = 2'd2;

  // ---------------------------------------------------------------------------
  // Decode lane
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [UID_W-1:0]  uid;
    logic [OPC_W-1:0]  opcode;
    logic [CLS_W-1:0]  cls;
    logic [IMM_W-1:0]  imm;
    logic              src1_en;
    logic [ARCH_W-1:0] src1;
    logic              src2_en;
    logic [ARCH_W-1:0] src2;
    logic              dst_en;
    logic [ARCH_W-1:0] dst;
  } dec_op_t;

  // ---------------------------------------------------------------------------
  // Renamed op, as held in the R2 register
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [UID_W-1:0]  uid;
    logic [OPC_W-1:0]  opcode;
    logic [CLS_W-1:0]  cls;
    logic [IMM_W-1:0]  imm;
    logic              src1_en;
    logic [TAG_W-1:0]  src1_tag;
    logic              src2_en;
    logic [TAG_W-1:0]  src2_tag;
    logic              dst_en;
    logic [ARCH_W-1:0] dst_arch;
    logic [TAG_W-1:0]  dst_tag;
    logic [TAG_W-1:0]  old_tag;
    logic [POS_W-1:0]  pos;
    logic              spec;
  } ren_op_t;

  // ---------------------------------------------------------------------------
  // Queue payload, carried on through the issue stages
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [UID_W-1:0]  uid;
    logic [OPC_W-1:0]  opcode;
    logic [CLS_W-1:0]  cls;
    logic [IMM_W-1:0]  imm;
    logic              src1_en;
    logic [TAG_W-1:0]  src1_tag;
    logic              src2_en;
    logic [TAG_W-1:0]  src2_tag;
    logic              dst_en;
    logic [TAG_W-1:0]  dst_tag;
    logic [POS_W-1:0]  pos;
  } iq_payload_t;

  // ---------------------------------------------------------------------------
  // Checkpoint positions
  // ---------------------------------------------------------------------------

  // Distance of a position from the head, modulo 64
  function automatic logic [POS_W-1:0] pos_offset(input logic [POS_W-1:0] pos,
                                                  input logic [POS_W-1:0] head);
    pos_offset = pos - head;
  endfunction

  // Speculative bit after this cycle's head advance
  function automatic logic spec_next(input logic             spec,
                                     input logic [POS_W-1:0] pos,
                                     input logic             head_adv,
                                     input logic [POS_W-1:0] head);
    spec_next = spec & ~(head_adv & (pos == head));
  endfunction

  // An op is flushed by a recovery to position c when it is speculative and
  // its youngest older branch is c or younger
  function automatic logic flushed_by(input logic             spec,
                                      input logic [POS_W-1:0] pos,
                                      input logic [POS_W-1:0] c,
                                      input logic [POS_W-1:0] head);
    flushed_by = spec & (pos_offset(pos, head) >= pos_offset(c, head));
  endfunction

  // ---------------------------------------------------------------------------
  // Age of two live uids
  // ---------------------------------------------------------------------------

  // Live uids lie within 128 of each other, so the sign of the difference
  // orders them
  function automatic logic uid_older(input logic [UID_W-1:0] a,
                                     input logic [UID_W-1:0] b);
    logic [UID_W-1:0] diff;
    diff = a - b;
    uid_older = diff[UID_W-1];
  endfunction

  // ---------------------------------------------------------------------------
  // Reset map
  // ---------------------------------------------------------------------------

  function automatic logic [TAG_W-1:0] reset_tag(input int arch);
    reset_tag = TAG_W'(((arch % BANKS) << INDEX_W) | (arch / BANKS));
  endfunction

endpackage

// -----------------------------------------------------------------------------
// rri_ckpt.sv  Checkpoint queue, branch port and recovery
// -----------------------------------------------------------------------------

module rri_ckpt
  import rri_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       test_en,

  input  logic                       br_valid,
  input  logic                       br_mispredict,
  input  logic [SLOT_W-1:0]          br_slot,

  input  logic                       alloc_branch,
  input  logic [ARCH_REGS*TAG_W-1:0] row_map,
  input  logic [PHYS_REGS-1:0]       row_free,

  output logic [POS_W-1:0]           head,
  output logic [POS_W-1:0]           tail,
  output logic [POS_W-1:0]           tail_next,
  output logic                       head_adv,
  output logic [5:0]                 live_count,

  output logic                       recover,
  output logic [POS_W-1:0]           recover_pos,
  output logic                       restore,
  output logic [POS_W-1:0]           restore_pos,
  output logic [ARCH_REGS*TAG_W-1:0] restore_map,
  output logic [PHYS_REGS-1:0]       restore_free
);

  localparam int MAP_BITS  = ARCH_REGS * TAG_W;
  localparam int DATA_BITS = MAP_BITS + PHYS_REGS;

  // ---------------------------------------------------------------------------
  // Branch port registers
  // ---------------------------------------------------------------------------

  logic              br_valid_q;
  logic              br_mispredict_q;
  logic [SLOT_W-1:0] br_slot_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      br_valid_q      <= 1'b0;
      br_mispredict_q <= 1'b0;
    end else begin
      br_valid_q      <= br_valid;
      br_mispredict_q <= br_mispredict;
    end
    br_slot_q <= br_slot;
  end

  // ---------------------------------------------------------------------------
  // Resolution and recovery
  // ---------------------------------------------------------------------------

  logic [SLOT_W-1:0] slot_offset;
  logic              slot_live;
  logic              resolve;
  logic [SLOTS-1:0]  resolved;
  logic              allocate;

  assign live_count  = tail - head;
  assign slot_offset = br_slot_q - head[SLOT_W-1:0];
  assign slot_live   = {1'b0, slot_offset} < live_count;
  assign resolve     = br_valid_q & slot_live;
  assign recover     = resolve & br_mispredict_q;
  assign recover_pos = head + POS_W'(slot_offset);

  assign head_adv = (live_count != '0) & resolved[head[SLOT_W-1:0]];

  // A recovery overrides the allocation of the flushed group in R1
  assign allocate = alloc_branch & ~recover;

  always_comb begin
    if (recover) begin
      tail_next = recover_pos + POS_W'(1);
    end else if (allocate) begin
      tail_next = tail + POS_W'(1);
    end else begin
      tail_next = tail;
    end
  end

  // ---------------------------------------------------------------------------
  // Queue positions
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
    end else begin
      if (head_adv) begin
        head <= head + POS_W'(1);
      end
      tail <= tail_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      resolved <= '0;
    end else begin
      if (resolve) begin
        resolved[br_slot_q] <= 1'b1;
      end
      if (allocate) begin
        resolved[tail[SLOT_W-1:0]] <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Row register
  // ---------------------------------------------------------------------------

  logic [DATA_BITS-1:0] row_data;
  logic                 row_gclk;
  logic                 write_pending;
  logic [SLOT_W-1:0]    write_slot;

  rri_clock_gate u_row_gate (
    .clk     (clk),
    .en      (allocate),
    .test_en (test_en),
    .gclk    (row_gclk)
  );

  always_ff @(posedge row_gclk) begin
    row_data <= {row_free, row_map};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= allocate;
    end
    if (allocate) begin
      write_slot <= tail[SLOT_W-1:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Checkpoint macros
  // ---------------------------------------------------------------------------

  // A recovery takes the single port for its read, and the row due in the
  // same cycle belongs to a flushed group, so it is dropped
  logic                 macro_ce;
  logic                 macro_we;
  logic [SLOT_W-1:0]    macro_addr;
  logic [ROW_W-1:0]     macro_wdata;
  // The top bits of a row are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ROW_W-1:0]     macro_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  assign macro_ce    = recover | write_pending;
  assign macro_we    = write_pending & ~recover;
  assign macro_addr  = recover ? br_slot_q : write_slot;
  assign macro_wdata = {(ROW_W - DATA_BITS)'(0), row_data};

  for (genvar macro = 0; macro < CKPT_MACROS; macro++) begin : g_macro
    rri_sram_ckpt u_sram (
      .clk     (clk),
      .test_en (test_en),
      .ce      (macro_ce),
      .we      (macro_we),
      .addr    (macro_addr),
      .wdata   (macro_wdata[macro*CKPT_BITS +: CKPT_BITS]),
      .rdata   (macro_rdata[macro*CKPT_BITS +: CKPT_BITS])
    );
  end

  // ---------------------------------------------------------------------------
  // Restore
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      restore <= 1'b0;
    end else begin
      restore <= recover;
    end
    if (recover) begin
      restore_pos <= recover_pos;
    end
  end

  assign restore_map  = macro_rdata[MAP_BITS-1:0];
  assign restore_free = macro_rdata[DATA_BITS-1:MAP_BITS];

endmodule

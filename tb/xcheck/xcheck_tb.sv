// -----------------------------------------------------------------------------
// xcheck_tb.sv  Unknown control outputs after a minimum reset
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_tb;

  import rri_pkg::*;

  // Minimum reset of both pins, and at least 50 cycles of each clock after it
  localparam realtime RESET_LOW         = 40ns;
  localparam realtime REG_PERIOD        = 10ns;
  localparam int      CORE_CHECK_CYCLES = 540;
  localparam int      REG_CHECK_CYCLES  = 60;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic                      core_clk = 1'b0;
  logic                      reg_clk  = 1'b0;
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

  logic                      iss0_valid,   iss1_valid,   iss2_valid,   iss3_valid;
  logic [UID_W-1:0]          iss0_uid,     iss1_uid,     iss2_uid,     iss3_uid;
  logic [OPC_W-1:0]          iss0_opcode,  iss1_opcode,  iss2_opcode,  iss3_opcode;
  logic [CLS_W-1:0]          iss0_class,   iss1_class,   iss2_class,   iss3_class;
  logic [IMM_W-1:0]          iss0_imm,     iss1_imm,     iss2_imm,     iss3_imm;
  logic                      iss0_dst_en,  iss1_dst_en,  iss2_dst_en,  iss3_dst_en;
  logic [TAG_W-1:0]          iss0_dst_tag, iss1_dst_tag, iss2_dst_tag, iss3_dst_tag;
  logic [SLOT_W-1:0]         iss0_slot,    iss1_slot,    iss2_slot,    iss3_slot;
  logic                      iss0_src1_en,   iss1_src1_en,   iss2_src1_en,   iss3_src1_en;
  logic [TAG_W-1:0]          iss0_src1_tag,  iss1_src1_tag,  iss2_src1_tag,  iss3_src1_tag;
  logic                      iss0_src1_fwd,  iss1_src1_fwd,  iss2_src1_fwd,  iss3_src1_fwd;
  logic [DATA_W-1:0]         iss0_src1_data, iss1_src1_data, iss2_src1_data, iss3_src1_data;
  logic                      iss0_src2_en,   iss1_src2_en,   iss2_src2_en,   iss3_src2_en;
  logic [TAG_W-1:0]          iss0_src2_tag,  iss1_src2_tag,  iss2_src2_tag,  iss3_src2_tag;
  logic                      iss0_src2_fwd,  iss1_src2_fwd,  iss2_src2_fwd,  iss3_src2_fwd;
  logic [DATA_W-1:0]         iss0_src2_data, iss1_src2_data, iss2_src2_data, iss3_src2_data;

  logic                      res0_valid, res1_valid, res2_valid, res3_valid;
  logic [TAG_W-1:0]          res0_tag,   res1_tag,   res2_tag,   res3_tag;
  logic [DATA_W-1:0]         res0_data,  res1_data,  res2_data,  res3_data;

  logic                      br_valid;
  logic                      br_mispredict;
  logic [SLOT_W-1:0]         br_slot;

  logic                      cfg_req;
  logic                      cfg_we;
  logic [7:0]                cfg_addr;
  logic [31:0]               cfg_wdata;
  logic                      cfg_ack;
  logic [31:0]               cfg_rdata;

  rri u_dut (.*);

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  real     period_ns;
  realtime core_half;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    core_half = period_ns * 1ns / 2;
    forever begin
      #(core_half);
      core_clk = ~core_clk;
    end
  end

  // reg_clk edges are kept off core_clk edges
  initial begin
    #(2.777ns);
    forever begin
      reg_clk = ~reg_clk;
      #(REG_PERIOD / 2);
    end
  end

  // ---------------------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------------------

  // core_clk outputs, named from bit 0 up
  localparam int CORE_CONTROLS = 1 + LANES + 4;

  string core_names [CORE_CONTROLS] = '{
    "dec_ready", "rob_valid[0]", "rob_valid[1]", "rob_valid[2]", "rob_valid[3]",
    "iss0_valid", "iss1_valid", "iss2_valid", "iss3_valid"
  };

  logic [CORE_CONTROLS-1:0] core_controls;

  assign core_controls = {iss3_valid, iss2_valid, iss1_valid, iss0_valid, rob_valid, dec_ready};

  int failures = 0;

  // With idle inputs every valid and cfg_ack also stay low, while dec_ready
  // rises once the core leaves reset
  task automatic check_core(int cycle);
    for (int index = 0; index < CORE_CONTROLS; index++) begin
      if ($isunknown(core_controls[index]) || (index > 0 && core_controls[index])) begin
        report(core_names[index], core_controls[index], "core_clk", cycle);
      end
    end
  endtask

  task automatic check_reg(int cycle);
    if ($isunknown(cfg_ack) || cfg_ack !== 1'b0) begin
      report("cfg_ack", cfg_ack, "reg_clk", cycle);
    end
  endtask

  task automatic report(string name, logic value, string clock, int cycle);
    failures++;
    if (failures <= 20) begin
      $display("XCHECK FAIL %s is %b in %s cycle %0d after the reset pins rose", name, value, clock, cycle);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    scan_en        = 1'b0;
    scan_in        = '0;
    dec_valid      = '0;
    dec_uid        = '0;
    dec_opcode     = '0;
    dec_class      = '0;
    dec_imm        = '0;
    dec_src1_en    = '0;
    dec_src1       = '0;
    dec_src2_en    = '0;
    dec_src2       = '0;
    dec_dst_en     = '0;
    dec_dst        = '0;
    rob_free_valid = '0;
    rob_free_tag   = '0;
    {res0_valid, res1_valid, res2_valid, res3_valid} = '0;
    {res0_tag, res1_tag, res2_tag, res3_tag}         = '0;
    {res0_data, res1_data, res2_data, res3_data}     = '0;
    br_valid       = 1'b0;
    br_mispredict  = 1'b0;
    br_slot        = '0;
    cfg_req        = 1'b0;
    cfg_we         = 1'b0;
    cfg_addr       = '0;
    cfg_wdata      = '0;

    // Pins high over an unknown state, so that the reset pulse itself must clear it.
    // The design's assertions judge a reset design, so they wait until the pulse ends.
    $assertoff(0, u_dut);
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    #(RESET_LOW + 0.25ns);
    if (!$isunknown(core_controls) && !$isunknown(cfg_ack)) begin
      $display("XCHECK FAIL the control outputs are known before reset, so the run is not in four states");
      failures++;
    end

    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    #(RESET_LOW);
    $asserton(0, u_dut);
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;

    fork
      for (int cycle = 0; cycle < CORE_CHECK_CYCLES; cycle++) begin
        @(negedge core_clk);
        check_core(cycle);
      end
      for (int cycle = 0; cycle < REG_CHECK_CYCLES; cycle++) begin
        @(negedge reg_clk);
        check_reg(cycle);
      end
    join

    $display("checked %0d core_clk and %0d reg_clk cycles, %0d failures",
             CORE_CHECK_CYCLES, REG_CHECK_CYCLES, failures);
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule

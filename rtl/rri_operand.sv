// -----------------------------------------------------------------------------
// rri_operand.sv  Result bypass, availability, crossbar and issue registers
// -----------------------------------------------------------------------------

module rri_operand
  import rri_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            test_en,

  input  logic [PORTS-1:0]                arb_valid,
  input  iq_payload_t [PORTS-1:0]         arb_op,
  input  logic [PORTS-1:0]                arb_spec,
  input  logic [PORTS-1:0]                arb_pass,

  input  logic [PORTS-1:0][1:0][2:0]      rd_sel,
  input  logic [2*BANKS-1:0][DATA_W-1:0]  rd_data,

  input  logic                            recover,
  input  logic [POS_W-1:0]                recover_pos,
  input  logic [POS_W-1:0]                head,
  input  logic                            head_adv,

  input  logic [PORTS-1:0]                res_valid,
  input  logic [PORTS-1:0][TAG_W-1:0]     res_tag,
  input  logic [PORTS-1:0][DATA_W-1:0]    res_data,
  output logic [PORTS-1:0]                res_q_valid,
  output logic [PORTS-1:0][TAG_W-1:0]     res_q_tag,
  output logic [PORTS-1:0][DATA_W-1:0]    res_q_data,

  output logic [PORTS-1:0]                iss_valid,
  output iq_payload_t [PORTS-1:0]         iss_op,
  output logic [PORTS-1:0][SLOT_W-1:0]    iss_slot,
  output logic [PORTS-1:0]                iss_src1_fwd,
  output logic [PORTS-1:0][DATA_W-1:0]    iss_src1_data,
  output logic [PORTS-1:0]                iss_src2_fwd,
  output logic [PORTS-1:0][DATA_W-1:0]    iss_src2_data,
  output logic [2:0]                      issue_count
);

  localparam int ENTRIES = 3 * PORTS;

  // Registers of the reset map start available
  function automatic logic [PHYS_REGS-1:0] reset_avail();
    reset_avail = '0;
    for (int arch = 0; arch < ARCH_REGS; arch++) begin
      reset_avail[reset_tag(arch)] = 1'b1;
    end
  endfunction

  localparam logic [PHYS_REGS-1:0] AVAIL_RESET = reset_avail();

  // ---------------------------------------------------------------------------
  // Result registers and bypass stages
  // ---------------------------------------------------------------------------

  logic [PORTS-1:0]               d1_valid;
  logic [PORTS-1:0][TAG_W-1:0]    d1_tag;
  logic [PORTS-1:0][DATA_W-1:0]   d1_data;
  logic [PORTS-1:0]               d2_valid;
  logic [PORTS-1:0][TAG_W-1:0]    d2_tag;
  logic [PORTS-1:0][DATA_W-1:0]   d2_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_q_valid <= '0;
      d1_valid    <= '0;
      d2_valid    <= '0;
    end else begin
      res_q_valid <= res_valid;
      d1_valid    <= res_q_valid;
      d2_valid    <= d1_valid;
    end
  end

  always_ff @(posedge clk) begin
    res_q_tag  <= res_tag;
    res_q_data <= res_data;
    d1_tag     <= res_q_tag;
    d1_data    <= res_q_data;
    d2_tag     <= d1_tag;
    d2_data    <= d1_data;
  end

  // Newest first: res_q, d1, d2, lower port first within a stage
  logic [ENTRIES-1:0]               bypass_valid;
  logic [ENTRIES-1:0][TAG_W-1:0]    bypass_tag;
  logic [ENTRIES-1:0][DATA_W-1:0]   bypass_data;

  assign bypass_valid = {d2_valid, d1_valid, res_q_valid};
  assign bypass_tag   = {d2_tag, d1_tag, res_q_tag};
  assign bypass_data  = {d2_data, d1_data, res_q_data};

  // Issue stage state
  logic [PORTS-1:0]         read_valid;
  logic [PORTS-1:0]         read_spec;
  iq_payload_t [PORTS-1:0]  read_op;
  logic [PORTS-1:0]         merge_valid;
  logic [PORTS-1:0]         merge_spec;
  iq_payload_t [PORTS-1:0]  merge_op;

  // ---------------------------------------------------------------------------
  // Availability scoreboard
  // ---------------------------------------------------------------------------

  // A passing op's destination is cleared one edge after its arbitration,
  // from a registered request and the read-stage payload, to keep the late
  // arb_pass off the 256 scoreboard flops. The earliest dependant samples the
  // scoreboard in the producer's A+2, so it still sees the clear, and no
  // reader of the tag's previous value is in flight once the tag has been
  // allocated again.
  logic [PORTS-1:0]      clear_valid;
  logic [PHYS_REGS-1:0]  avail;
  logic [PHYS_REGS-1:0]  avail_set;
  logic [PHYS_REGS-1:0]  avail_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_valid <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        clear_valid[p] <= arb_valid[p] & arb_pass[p] & arb_op[p].dst_en;
      end
    end
  end

  always_comb begin
    avail_set   = '0;
    avail_clear = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (res_q_valid[p]) begin
        avail_set[res_q_tag[p]] = 1'b1;
      end
      if (clear_valid[p]) begin
        avail_clear[read_op[p].dst_tag] = 1'b1;
      end
    end
  end

  // A clear beats a set at the same edge, so a late result of a flushed op
  // cannot mark a register that a new producer has just claimed
  always_ff @(posedge clk) begin
    if (rst) begin
      avail <= AVAIL_RESET;
    end else begin
      avail <= (avail | avail_set) & ~avail_clear;
    end
  end

  // ---------------------------------------------------------------------------
  // Flush checks
  // ---------------------------------------------------------------------------

  logic [PORTS-1:0]  arb_flush;
  logic [PORTS-1:0]  read_flush;
  logic [PORTS-1:0]  merge_flush;

  for (genvar p = 0; p < PORTS; p++) begin : g_flush
    assign arb_flush[p]   = recover & flushed_by(arb_spec[p], arb_op[p].pos, recover_pos, head);
    assign read_flush[p]  = recover & flushed_by(read_spec[p], read_op[p].pos, recover_pos, head);
    assign merge_flush[p] = recover & flushed_by(merge_spec[p], merge_op[p].pos, recover_pos, head);
  end

  // ---------------------------------------------------------------------------
  // Read stage (S+2)
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= '0;
    end else begin
      read_valid <= arb_valid & arb_pass & ~arb_flush;
    end
  end

  // arb_spec already carries this cycle's head advance
  always_ff @(posedge clk) begin
    read_spec <= arb_spec;
  end

  // The payload load follows arb_valid, not arb_pass, to keep the late pass
  // off the clock-gate enable
  for (genvar p = 0; p < PORTS; p++) begin : g_read
    logic         gclk;
    iq_payload_t  op_q;

    rri_clock_gate u_gate (
      .clk     (clk),
      .en      (arb_valid[p]),
      .test_en (test_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      op_q <= arb_op[p];
    end

    assign read_op[p] = op_q;
  end

  // Crossbar and availability sample
  logic [PORTS-1:0][1:0][TAG_W-1:0]   read_src_tag;
  logic [PORTS-1:0][1:0][DATA_W-1:0]  crossbar;
  logic [PORTS-1:0][1:0]              avail_sample;

  for (genvar p = 0; p < PORTS; p++) begin : g_crossbar
    assign read_src_tag[p][0] = read_op[p].src1_tag;
    assign read_src_tag[p][1] = read_op[p].src2_tag;

    for (genvar s = 0; s < 2; s++) begin : g_source
      assign crossbar[p][s]     = rd_data[rd_sel[p][s]];
      assign avail_sample[p][s] = avail[read_src_tag[p][s]];
    end
  end

  // ---------------------------------------------------------------------------
  // Merge stage (S+3)
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_valid <= '0;
    end else begin
      merge_valid <= read_valid & ~read_flush;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      merge_spec[p] <= spec_next(read_spec[p], read_op[p].pos, head_adv, head);
    end
  end

  logic [PORTS-1:0][1:0]              merge_avail;
  logic [PORTS-1:0][1:0][DATA_W-1:0]  merge_data;

  for (genvar p = 0; p < PORTS; p++) begin : g_merge
    logic                    gclk;
    iq_payload_t             op_q;
    logic [1:0]              avail_q;
    logic [1:0][DATA_W-1:0]  data_q;

    rri_clock_gate u_gate (
      .clk     (clk),
      .en      (read_valid[p]),
      .test_en (test_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      op_q    <= read_op[p];
      avail_q <= avail_sample[p];
      data_q  <= crossbar[p];
    end

    assign merge_op[p]    = op_q;
    assign merge_avail[p] = avail_q;
    assign merge_data[p]  = data_q;
  end

  // Bypass merge: a bypass hit gives the data, else a set availability sample
  // gives the crossbar value, else the cluster forwards the operand
  logic [PORTS-1:0][1:0]                merge_src_en;
  logic [PORTS-1:0][1:0][TAG_W-1:0]     merge_src_tag;
  logic [PORTS-1:0][1:0][ENTRIES-1:0]   bypass_match;
  logic [PORTS-1:0][1:0]                operand_fwd;
  logic [PORTS-1:0][1:0][DATA_W-1:0]    operand_data;

  for (genvar p = 0; p < PORTS; p++) begin : g_source_fields
    assign merge_src_en[p][0]  = merge_op[p].src1_en;
    assign merge_src_en[p][1]  = merge_op[p].src2_en;
    assign merge_src_tag[p][0] = merge_op[p].src1_tag;
    assign merge_src_tag[p][1] = merge_op[p].src2_tag;

    for (genvar s = 0; s < 2; s++) begin : g_source
      for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
        assign bypass_match[p][s][entry] = bypass_valid[entry] & (bypass_tag[entry] == merge_src_tag[p][s]);
      end
    end
  end

  // Within a stage the lower port wins, then the newest stage wins. A stage
  // value defaults to its top port, since it matters only with a hit.
  always_comb begin
    logic [2:0]               stage_hit;
    logic [2:0][DATA_W-1:0]   stage_value;
    logic [DATA_W-1:0]        value;
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < 2; s++) begin
        for (int stage = 0; stage < 3; stage++) begin
          stage_hit[stage]   = |bypass_match[p][s][stage*PORTS +: PORTS];
          stage_value[stage] = bypass_data[stage*PORTS + PORTS - 1];
          for (int q = PORTS - 2; q >= 0; q--) begin
            if (bypass_match[p][s][stage*PORTS + q]) begin
              stage_value[stage] = bypass_data[stage*PORTS + q];
            end
          end
        end

        value = merge_data[p][s];
        for (int stage = 2; stage >= 0; stage--) begin
          if (stage_hit[stage]) begin
            value = stage_value[stage];
          end
        end

        operand_fwd[p][s]  = merge_src_en[p][s] & ~(|stage_hit) & ~merge_avail[p][s];
        operand_data[p][s] = merge_src_en[p][s] ? value : '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Issue registers (S+4 on the pins)
  // ---------------------------------------------------------------------------

  logic [PORTS-1:0]  issue_load;

  assign issue_load = merge_valid & ~merge_flush;

  always_ff @(posedge clk) begin
    if (rst) begin
      iss_valid <= '0;
    end else begin
      iss_valid <= issue_load;
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_issue
    logic                    gclk;
    iq_payload_t             op_q;
    logic [SLOT_W-1:0]       slot_q;
    logic [1:0]              fwd_q;
    logic [1:0][DATA_W-1:0]  data_q;

    rri_clock_gate u_gate (
      .clk     (clk),
      .en      (merge_valid[p]),
      .test_en (test_en),
      .gclk    (gclk)
    );

    // A branch's own slot follows its position
    always_ff @(posedge gclk) begin
      op_q   <= merge_op[p];
      slot_q <= merge_op[p].pos[SLOT_W-1:0] + 1'b1;
      fwd_q  <= operand_fwd[p];
      data_q <= operand_data[p];
    end

    assign iss_op[p]        = op_q;
    assign iss_slot[p]      = slot_q;
    assign iss_src1_fwd[p]  = fwd_q[0];
    assign iss_src2_fwd[p]  = fwd_q[1];
    assign iss_src1_data[p] = data_q[0];
    assign iss_src2_data[p] = data_q[1];
  end

  // Ops loaded this cycle
  always_comb begin
    issue_count = '0;
    for (int p = 0; p < PORTS; p++) begin
      issue_count = issue_count + 3'(issue_load[p]);
    end
  end

endmodule

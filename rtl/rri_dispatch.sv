// -----------------------------------------------------------------------------
// rri_dispatch.sv  Queue entry choice, port binding and dependency rows
// -----------------------------------------------------------------------------

module rri_dispatch
  import rri_pkg::*;
#(
  parameter int IQ_DEPTH = 32
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              test_en,

  input  logic [LANES-1:0]                  r2_valid,
  input  ren_op_t [LANES-1:0]               r2_op,
  input  logic                              recover,
  input  logic [POS_W-1:0]                  head,
  input  logic                              head_adv,

  input  logic [IQ_DEPTH-1:0]               iq_valid,
  input  logic [IQ_DEPTH-1:0][TAG_W-1:0]    iq_dst_tag,
  input  logic [IQ_DEPTH-1:0]               iq_dst_en,

  output logic [LANES-1:0]                  wr_valid,
  output logic [LANES-1:0][IQ_DEPTH-1:0]    wr_entry,
  output iq_payload_t [LANES-1:0]           wr_payload,
  output logic [LANES-1:0][1:0]             wr_port,
  output logic [LANES-1:0][IQ_DEPTH-1:0]    wr_dep,
  output logic [LANES-1:0]                  wr_spec,

  output logic [LANES-1:0]                  rob_valid,
  output logic [LANES*UID_W-1:0]            rob_uid,
  output logic [LANES-1:0]                  rob_dst_en,
  output logic [LANES*ARCH_W-1:0]           rob_dst_arch,
  output logic [LANES*TAG_W-1:0]            rob_dst_tag,
  output logic [LANES*TAG_W-1:0]            rob_old_tag
);

  localparam int LEVELS = $clog2(IQ_DEPTH);

  // Sum of two free counts, each held as a thermometer saturated at four
  // (bit n set for at least n+1)
  function automatic logic [3:0] count_add(input logic [3:0] low,
                                           input logic [3:0] high);
    count_add[0] = low[0] | high[0];
    count_add[1] = low[1] | high[1] | (low[0] & high[0]);
    count_add[2] = low[2] | high[2] | (low[1] & high[0]) | (low[0] & high[1]);
    count_add[3] = low[3] | high[3] | (low[2] & high[0]) | (low[1] & high[1]) | (low[0] & high[2]);
  endfunction

  // ---------------------------------------------------------------------------
  // Entry choice
  // ---------------------------------------------------------------------------

  logic [IQ_DEPTH-1:0][3:0]           free_below;
  logic [LANES-1:0][IQ_DEPTH-1:0]     pick;
  logic [LANES-1:0][1:0]              lane_rank;

  // Free entries below each entry, from a log-depth prefix. The node read
  // at each level is never written at that level, so it works in place.
  always_comb begin
    logic [IQ_DEPTH-1:0][3:0] prefix;
    for (int i = 0; i < IQ_DEPTH; i++) begin
      prefix[i] = {3'b000, ~iq_valid[i]};
    end
    for (int l = 0; l < LEVELS; l++) begin
      for (int i = 0; i < IQ_DEPTH; i++) begin
        if (((i >> l) & 1) == 1) begin
          prefix[i] = count_add(prefix[((i >> l) << l) - 1], prefix[i]);
        end
      end
    end
    free_below[0] = 4'b0000;
    for (int i = 1; i < IQ_DEPTH; i++) begin
      free_below[i] = prefix[i-1];
    end
  end

  // The n-th free entry has exactly n free entries below it
  always_comb begin
    for (int i = 0; i < IQ_DEPTH; i++) begin
      pick[0][i] = ~iq_valid[i] & ~free_below[i][0];
      for (int n = 1; n < LANES; n++) begin
        pick[n][i] = ~iq_valid[i] & free_below[i][n-1] & ~free_below[i][n];
      end
    end
  end

  // Valid lanes take entries in lane order
  always_comb begin
    logic [1:0] rank;
    rank = 2'd0;
    for (int k = 0; k < LANES; k++) begin
      lane_rank[k] = rank;
      rank         = rank + 2'(r2_valid[k]);
    end
    for (int k = 0; k < LANES; k++) begin
      wr_valid[k] = r2_valid[k] & ~recover;
      wr_entry[k] = '0;
      for (int n = 0; n < LANES; n++) begin
        wr_entry[k] = wr_entry[k] | (pick[n] & {IQ_DEPTH{lane_rank[k] == 2'(n)}});
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Port binding
  // ---------------------------------------------------------------------------

  logic [LANES-1:0]                   is_branch;
  logic [LANES-1:0]                   is_mul;
  logic [LANES-1:0]                   is_alu;
  logic                               has_branch;
  logic                               has_mul;
  logic [LANES-1:0][1:0]              alu_rank;
  logic [LANES-1:0][1:0]              alu_port;

  // ALU ops share the ports left by the branch and multiplies, wrapping
  always_comb begin
    logic [1:0] rank;
    for (int k = 0; k < LANES; k++) begin
      is_branch[k] = r2_valid[k] & (r2_op[k].cls == CLS_BRANCH);
      is_mul[k]    = r2_valid[k] & (r2_op[k].cls == CLS_MUL);
      is_alu[k]    = r2_valid[k] & ~is_branch[k] & ~is_mul[k];
    end
    has_branch = |is_branch;
    has_mul    = |is_mul;
    rank       = 2'd0;
    for (int k = 0; k < LANES; k++) begin
      alu_rank[k] = rank;
      rank        = rank + 2'(is_alu[k]);
    end
    for (int k = 0; k < LANES; k++) begin
      case ({has_branch, has_mul})
        2'b00:   alu_port[k] = alu_rank[k];
        2'b01:   alu_port[k] = alu_rank[k] % 2'd3;
        2'b10:   alu_port[k] = alu_rank[k] % 2'd3 + 2'd1;
        default: alu_port[k] = alu_rank[k] % 2'd2 + 2'd1;
      endcase
      if (is_branch[k]) begin
        wr_port[k] = 2'd0;
      end
      else if (is_mul[k]) begin
        wr_port[k] = 2'd3;
      end
      else begin
        wr_port[k] = alu_port[k];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Dependency rows
  // ---------------------------------------------------------------------------

  logic [LANES-1:0][IQ_DEPTH-1:0]     queue_match;
  logic [LANES-1:0][LANES-1:0]        lane_match;

  // Producers already in the queue
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      for (int j = 0; j < IQ_DEPTH; j++) begin
        queue_match[k][j] = iq_dst_en[j]
                          & ((r2_op[k].src1_en & (r2_op[k].src1_tag == iq_dst_tag[j]))
                           | (r2_op[k].src2_en & (r2_op[k].src2_tag == iq_dst_tag[j])));
      end
    end
  end

  // Producers in older lanes of the group
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      for (int m = 0; m < LANES; m++) begin
        if (m < k) begin
          lane_match[k][m] = r2_valid[m] & r2_op[m].dst_en
                           & ((r2_op[k].src1_en & (r2_op[k].src1_tag == r2_op[m].dst_tag))
                            | (r2_op[k].src2_en & (r2_op[k].src2_tag == r2_op[m].dst_tag)));
        end
        else begin
          lane_match[k][m] = 1'b0;
        end
      end
    end
  end

  // A producer released at this edge is not masked here. The queue clears
  // its column in the rows written at that edge, which keeps the late
  // arbitration result off this path.
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      wr_dep[k] = queue_match[k] & iq_valid;
      for (int m = 0; m < k; m++) begin
        wr_dep[k] = wr_dep[k] | (wr_entry[m] & {IQ_DEPTH{lane_match[k][m]}});
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Payload
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      wr_payload[k].uid      = r2_op[k].uid;
      wr_payload[k].opcode   = r2_op[k].opcode;
      wr_payload[k].cls      = r2_op[k].cls;
      wr_payload[k].imm      = r2_op[k].imm;
      wr_payload[k].src1_en  = r2_op[k].src1_en;
      wr_payload[k].src1_tag = r2_op[k].src1_tag;
      wr_payload[k].src2_en  = r2_op[k].src2_en;
      wr_payload[k].src2_tag = r2_op[k].src2_tag;
      wr_payload[k].dst_en   = r2_op[k].dst_en;
      wr_payload[k].dst_tag  = r2_op[k].dst_tag;
      wr_payload[k].pos      = r2_op[k].pos;
      wr_spec[k]             = spec_next(r2_op[k].spec, r2_op[k].pos, head_adv, head);
    end
  end

  // ---------------------------------------------------------------------------
  // Reorder-buffer output registers
  // ---------------------------------------------------------------------------

  logic rob_clk;

  rri_clock_gate u_rob_gate (
    .clk     (clk),
    .en      (|r2_valid),
    .test_en (test_en),
    .gclk    (rob_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      rob_valid <= '0;
    end
    else begin
      rob_valid <= r2_valid & {LANES{~recover}};
    end
  end

  always_ff @(posedge rob_clk) begin
    for (int k = 0; k < LANES; k++) begin
      rob_uid[k*UID_W +: UID_W]        <= r2_op[k].uid;
      rob_dst_en[k]                    <= r2_op[k].dst_en;
      rob_dst_arch[k*ARCH_W +: ARCH_W] <= r2_op[k].dst_arch;
      rob_dst_tag[k*TAG_W +: TAG_W]    <= r2_op[k].dst_tag;
      rob_old_tag[k*TAG_W +: TAG_W]    <= r2_op[k].old_tag;
    end
  end

endmodule

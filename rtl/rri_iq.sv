// -----------------------------------------------------------------------------
// rri_iq.sv  Issue queue, oldest-ready select and arbitration control
// -----------------------------------------------------------------------------

module rri_iq
  import rri_pkg::*;
#(
  parameter int IQ_DEPTH = 32
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              test_en,

  input  logic [LANES-1:0]                  wr_valid,
  input  logic [LANES-1:0][IQ_DEPTH-1:0]    wr_entry,
  input  iq_payload_t [LANES-1:0]           wr_payload,
  input  logic [LANES-1:0][1:0]             wr_port,
  input  logic [LANES-1:0][IQ_DEPTH-1:0]    wr_dep,
  input  logic [LANES-1:0]                  wr_spec,

  output logic [IQ_DEPTH-1:0]               iq_valid,
  output logic [IQ_DEPTH-1:0][TAG_W-1:0]    iq_dst_tag,
  output logic [IQ_DEPTH-1:0]               iq_dst_en,
  output logic [$clog2(IQ_DEPTH+1)-1:0]     iq_free_count,

  output logic [PORTS-1:0]                  arb_valid,
  output iq_payload_t [PORTS-1:0]           arb_op,
  output logic [PORTS-1:0]                  arb_spec,
  input  logic [PORTS-1:0]                  arb_pass,

  input  logic                              recover,
  input  logic [POS_W-1:0]                  recover_pos,
  input  logic [POS_W-1:0]                  head,
  input  logic                              head_adv,
  output logic [2:0]                        replay_count
);

  localparam int COUNT_W   = $clog2(IQ_DEPTH + 1);
  localparam int PAYLOAD_W = $bits(iq_payload_t);

  // Same result as rri_pkg::flushed_by. Positions on the same side of the
  // head compare directly, so the late recover_pos meets one comparator
  // instead of a subtraction and a comparator.
  function automatic logic flush_test(input logic             entry_spec,
                                      input logic [POS_W-1:0] entry_pos,
                                      input logic [POS_W-1:0] branch_pos,
                                      input logic [POS_W-1:0] head_pos);
    logic entry_from_head;
    logic branch_from_head;
    entry_from_head  = entry_pos >= head_pos;
    branch_from_head = branch_pos >= head_pos;
    if (entry_from_head == branch_from_head) begin
      flush_test = entry_spec & (entry_pos >= branch_pos);
    end
    else begin
      flush_test = entry_spec & branch_from_head;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Queue writes
  // ---------------------------------------------------------------------------

  logic [IQ_DEPTH-1:0][LANES-1:0]     write_by;
  logic [IQ_DEPTH-1:0]                write;
  logic [IQ_DEPTH-1:0][PAYLOAD_W-1:0] write_payload;
  logic [IQ_DEPTH-1:0][1:0]           write_port;
  logic [IQ_DEPTH-1:0]                write_spec;
  logic [IQ_DEPTH-1:0][IQ_DEPTH-1:0]  write_dep;

  // One-hot lane selects, so that every written field is an AND-OR
  always_comb begin
    for (int i = 0; i < IQ_DEPTH; i++) begin
      write_payload[i] = '0;
      write_port[i]    = '0;
      write_spec[i]    = 1'b0;
      write_dep[i]     = '0;
      for (int k = 0; k < LANES; k++) begin
        write_by[i][k]   = wr_valid[k] & wr_entry[k][i];
        write_payload[i] = write_payload[i] | (wr_payload[k] & {PAYLOAD_W{write_by[i][k]}});
        write_port[i]    = write_port[i] | (wr_port[k] & {2{write_by[i][k]}});
        write_spec[i]    = write_spec[i] | (wr_spec[k] & write_by[i][k]);
        write_dep[i]     = write_dep[i] | (wr_dep[k] & {IQ_DEPTH{write_by[i][k]}});
      end
      write[i] = |write_by[i];
    end
  end

  // ---------------------------------------------------------------------------
  // Entry payload
  // ---------------------------------------------------------------------------

  iq_payload_t [IQ_DEPTH-1:0]         payload;
  logic [IQ_DEPTH-1:0][1:0]           port;

  for (genvar i = 0; i < IQ_DEPTH; i++) begin : g_entry
    logic        entry_clk;
    iq_payload_t entry_payload;
    logic [1:0]  entry_port;

    rri_clock_gate u_gate (
      .clk     (clk),
      .en      (write[i]),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_payload <= write_payload[i];
      entry_port    <= write_port[i];
    end

    assign payload[i] = entry_payload;
    assign port[i]    = entry_port;
  end

  // ---------------------------------------------------------------------------
  // Select
  // ---------------------------------------------------------------------------

  logic [IQ_DEPTH-1:0]                valid;
  logic [IQ_DEPTH-1:0]                issued;
  logic [IQ_DEPTH-1:0][IQ_DEPTH-1:0]  dep;
  logic [IQ_DEPTH-1:0]                woken;
  logic [IQ_DEPTH-1:0][IQ_DEPTH-1:0]  age;
  logic [IQ_DEPTH-1:0][IQ_DEPTH-1:0]  older_same_port;
  logic [IQ_DEPTH-1:0]                ready;
  logic [IQ_DEPTH-1:0]                request;
  logic [IQ_DEPTH-1:0]                grant;
  logic [IQ_DEPTH-1:0]                wakeup;
  logic [PORTS-1:0][IQ_DEPTH-1:0]     grant_port;

  // Ready rows (the diagonal of dep is held at zero)
  always_comb begin
    for (int i = 0; i < IQ_DEPTH; i++) begin
      ready[i] = &(~dep[i] | woken);
    end
  end

  // The age matrix keeps only i < j, set while entry i is the older one.
  // Pairs on different ports never compete, so they are masked here, off
  // the ready-to-grant path.
  always_comb begin
    for (int i = 0; i < IQ_DEPTH; i++) begin
      for (int j = 0; j < IQ_DEPTH; j++) begin
        if (j < i) begin
          older_same_port[i][j] = age[j][i] & (port[j] == port[i]);
        end
        else if (j > i) begin
          older_same_port[i][j] = ~age[i][j] & (port[j] == port[i]);
        end
        else begin
          older_same_port[i][j] = 1'b0;
        end
      end
    end
  end

  // In the cycle after a replay or cancellation, no multiply younger than the
  // returned op is granted. A multiply granted then would book the result
  // cycle that the returned op needs at its next arbitration, and a run of
  // them could hold the oldest op back for good.
  logic [IQ_DEPTH-1:0]                returned_q;
  logic [IQ_DEPTH-1:0]                mul_hold;

  always_comb begin
    for (int i = 0; i < IQ_DEPTH; i++) begin
      mul_hold[i] = 1'b0;
      for (int j = 0; j < IQ_DEPTH; j++) begin
        if (j < i) begin
          mul_hold[i] = mul_hold[i] | (returned_q[j] & age[j][i]);
        end
        else if (j > i) begin
          mul_hold[i] = mul_hold[i] | (returned_q[j] & ~age[i][j]);
        end
      end
      mul_hold[i] = mul_hold[i] & (payload[i].cls == CLS_MUL);
    end
  end

  assign request = valid & ~issued & ready & ~mul_hold;

  // Oldest request on each port
  always_comb begin
    for (int i = 0; i < IQ_DEPTH; i++) begin
      grant[i]  = request[i] & ~|(request & older_same_port[i]);
      wakeup[i] = grant[i] & (payload[i].cls != CLS_MUL);
      for (int p = 0; p < PORTS; p++) begin
        grant_port[p][i] = grant[i] & (port[i] == 2'(p));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Flush and speculation
  // ---------------------------------------------------------------------------

  logic [IQ_DEPTH-1:0]                spec;
  logic [IQ_DEPTH-1:0]                spec_now;
  logic [IQ_DEPTH-1:0]                flush;

  always_comb begin
    for (int i = 0; i < IQ_DEPTH; i++) begin
      spec_now[i] = spec_next(spec[i], payload[i].pos, head_adv, head);
      flush[i]    = recover & flush_test(spec[i], payload[i].pos, recover_pos, head);
    end
  end

  // ---------------------------------------------------------------------------
  // Arbitration stage
  // ---------------------------------------------------------------------------

  logic [PORTS-1:0][IQ_DEPTH-1:0]     grant_q;
  iq_payload_t [PORTS-1:0]            select_op;
  iq_payload_t [PORTS-1:0]            granted_op;
  logic [PORTS-1:0]                   select_spec;
  logic [PORTS-1:0]                   granted_spec;
  logic [PORTS-1:0][OPC_W-1:0]        granted_opcode;
  logic [PORTS-1:0][IMM_W-1:0]        granted_imm;
  logic [PORTS-1:0]                   granted_live;
  logic [PORTS-1:0]                   granted_ready;
  logic [PORTS-1:0]                   granted_flush;
  logic [PORTS-1:0]                   granted_mul;
  logic [PORTS-1:0]                   pass;
  logic [PORTS-1:0]                   pass_single;
  logic [PORTS-1:0]                   pass_mul;
  logic [PORTS-1:0]                   back;

  // The granted payload is read at select and registered beside grant_q, so
  // that arbitration and the release logic start at flops. An entry keeps its
  // payload while valid, and a flushed grant is never presented. Opcode and
  // immediate only travel on, so they are still read in A.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      select_op[p]      = '0;
      select_spec[p]    = |(grant_port[p] & spec_now);
      granted_opcode[p] = '0;
      granted_imm[p]    = '0;
      for (int i = 0; i < IQ_DEPTH; i++) begin
        select_op[p]      = select_op[p] | (payload[i] & {PAYLOAD_W{grant_port[p][i]}});
        granted_opcode[p] = granted_opcode[p] | (payload[i].opcode & {OPC_W{grant_q[p][i]}});
        granted_imm[p]    = granted_imm[p] | (payload[i].imm & {IMM_W{grant_q[p][i]}});
      end
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_granted
    logic [UID_W-1:0]  uid;
    logic [CLS_W-1:0]  cls;
    logic              src1_en;
    logic [TAG_W-1:0]  src1_tag;
    logic              src2_en;
    logic [TAG_W-1:0]  src2_tag;
    logic              dst_en;
    logic [TAG_W-1:0]  dst_tag;
    logic [POS_W-1:0]  pos;

    always_ff @(posedge clk) begin
      if (rst) begin
        granted_spec[p] <= 1'b0;
      end
      else begin
        granted_spec[p] <= select_spec[p];
      end
    end

    always_ff @(posedge clk) begin
      uid      <= select_op[p].uid;
      cls      <= select_op[p].cls;
      src1_en  <= select_op[p].src1_en;
      src1_tag <= select_op[p].src1_tag;
      src2_en  <= select_op[p].src2_en;
      src2_tag <= select_op[p].src2_tag;
      dst_en   <= select_op[p].dst_en;
      dst_tag  <= select_op[p].dst_tag;
      pos      <= select_op[p].pos;
    end

    assign granted_op[p].uid      = uid;
    assign granted_op[p].opcode   = granted_opcode[p];
    assign granted_op[p].cls      = cls;
    assign granted_op[p].imm      = granted_imm[p];
    assign granted_op[p].src1_en  = src1_en;
    assign granted_op[p].src1_tag = src1_tag;
    assign granted_op[p].src2_en  = src2_en;
    assign granted_op[p].src2_tag = src2_tag;
    assign granted_op[p].dst_en   = dst_en;
    assign granted_op[p].dst_tag  = dst_tag;
    assign granted_op[p].pos      = pos;
  end

  assign arb_op = granted_op;

  // Pass, replay or cancel per port. The flush test takes the registered
  // position, so recover_pos meets one compare per port.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      granted_live[p]  = |(grant_q[p] & valid);
      granted_ready[p] = |(grant_q[p] & ready);
      granted_flush[p] = recover & flush_test(granted_spec[p], arb_op[p].pos, recover_pos, head);
      granted_mul[p]   = arb_op[p].cls == CLS_MUL;
      arb_spec[p]      = spec_next(granted_spec[p], arb_op[p].pos, head_adv, head);
      arb_valid[p]     = granted_live[p] & granted_ready[p] & ~granted_flush[p];
    end
  end

  // Kept apart from arb_valid, which the register file turns into arb_pass
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      pass[p]        = arb_valid[p] & arb_pass[p];
      pass_single[p] = pass[p] & ~granted_mul[p];
      pass_mul[p]    = pass[p] & granted_mul[p];
      back[p]        = granted_live[p] & ~granted_flush[p] & ~pass[p];
    end
  end

  // ---------------------------------------------------------------------------
  // Release, replay and flush per entry
  // ---------------------------------------------------------------------------

  logic [IQ_DEPTH-1:0]                late_release;
  logic [IQ_DEPTH-1:0]                release_now;
  logic [IQ_DEPTH-1:0]                release_late;
  logic [IQ_DEPTH-1:0]                revoke;
  logic [IQ_DEPTH-1:0]                leave;

  always_comb begin
    for (int i = 0; i < IQ_DEPTH; i++) begin
      release_now[i]  = late_release[i];
      release_late[i] = 1'b0;
      revoke[i]       = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        release_now[i]  = release_now[i] | (grant_q[p][i] & pass_single[p]);
        release_late[i] = release_late[i] | (grant_q[p][i] & pass_mul[p]);
        revoke[i]       = revoke[i] | (grant_q[p][i] & back[p]);
      end
      leave[i] = release_now[i] | flush[i];
    end
  end

  // ---------------------------------------------------------------------------
  // Entry control
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      valid        <= '0;
      late_release <= '0;
      grant_q      <= '0;
      returned_q   <= '0;
    end
    else begin
      valid        <= write | (valid & ~leave);
      late_release <= release_late;
      grant_q      <= grant_port;
      returned_q   <= revoke;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < IQ_DEPTH; i++) begin
      if (write[i]) begin
        issued[i] <= 1'b0;
        spec[i]   <= write_spec[i];
      end
      else begin
        issued[i] <= (issued[i] | grant[i]) & ~revoke[i];
        spec[i]   <= spec_now[i];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Woken vector
  // ---------------------------------------------------------------------------

  // A single-cycle grant wakes every dependant of its entry. A replay or
  // cancel takes the wakeup back, and a new occupant starts without one.
  always_ff @(posedge clk) begin
    woken <= wakeup | (woken & ~revoke & ~write);
  end

  // ---------------------------------------------------------------------------
  // Dependency and age matrices
  // ---------------------------------------------------------------------------

  // A column is cleared when its entry leaves, in rows written at the same
  // edge too. Lanes take entries in increasing order, so of two entries
  // written together the lower one is older. Flops hold only the bits that
  // are read: dep off the diagonal and age above it.
  for (genvar i = 0; i < IQ_DEPTH; i++) begin : g_row
    for (genvar j = 0; j < IQ_DEPTH; j++) begin : g_col
      if (j == i) begin : g_self
        assign dep[i][j] = 1'b0;
        assign age[i][j] = 1'b0;
      end
      else begin : g_pair
        logic depends;

        always_ff @(posedge clk) begin
          if (write[i]) begin
            depends <= write_dep[i][j] & ~leave[j];
          end
          else begin
            depends <= depends & ~leave[j];
          end
        end

        assign dep[i][j] = depends;

        if (j > i) begin : g_upper
          logic older;

          always_ff @(posedge clk) begin
            older <= write[j] | (older & ~write[i]);
          end

          assign age[i][j] = older;
        end
        else begin : g_lower
          assign age[i][j] = 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Free count
  // ---------------------------------------------------------------------------

  // An up/down counter. Entries flushed at an edge are counted as free one
  // edge later, from a registered vector, which keeps the recovery compare
  // out of the count. dec_ready is held low in that cycle by the mispredict
  // that caused the recovery.
  logic [IQ_DEPTH-1:0]                flushed_q;
  logic [2:0]                         late_count_q;
  logic [COUNT_W-1:0]                 flushed_count;
  logic [COUNT_W-1:0]                 free_base;
  logic [PORTS:0][COUNT_W-1:0]        free_sum;
  logic [COUNT_W-1:0]                 free_next;
  logic [2:0]                         write_count;
  logic [2:0]                         late_count;
  logic [2:0]                         pass_low;
  logic [2:0]                         pass_high;
  logic [PORTS:0]                     pass_exact;

  always_ff @(posedge clk) begin
    if (rst) begin
      flushed_q    <= '0;
      late_count_q <= '0;
    end
    else begin
      flushed_q    <= valid & flush & ~late_release;
      late_count_q <= late_count;
    end
  end

  always_comb begin
    flushed_count = '0;
    for (int i = 0; i < IQ_DEPTH; i++) begin
      flushed_count = flushed_count + COUNT_W'(flushed_q[i]);
    end
    write_count  = '0;
    replay_count = '0;
    late_count   = '0;
    for (int k = 0; k < LANES; k++) begin
      write_count = write_count + 3'(wr_valid[k]);
    end
    for (int p = 0; p < PORTS; p++) begin
      replay_count = replay_count + 3'(back[p]);
      late_count   = late_count + 3'(pass_mul[p]);
    end
    free_base = iq_free_count + flushed_count + COUNT_W'(late_count_q) - COUNT_W'(write_count);
    for (int n = 0; n <= PORTS; n++) begin
      free_sum[n] = free_base + COUNT_W'(n);
    end
  end

  // Single-cycle passes arrive late, so they only pick one of the sums.
  // The exact count is formed from the two port pairs.
  always_comb begin
    pass_low[0]  = ~pass_single[0] & ~pass_single[1];
    pass_low[1]  = pass_single[0] ^ pass_single[1];
    pass_low[2]  = pass_single[0] & pass_single[1];
    pass_high[0] = ~pass_single[2] & ~pass_single[3];
    pass_high[1] = pass_single[2] ^ pass_single[3];
    pass_high[2] = pass_single[2] & pass_single[3];
    pass_exact   = '0;
    for (int a = 0; a < 3; a++) begin
      for (int b = 0; b < 3; b++) begin
        pass_exact[a+b] = pass_exact[a+b] | (pass_low[a] & pass_high[b]);
      end
    end
    free_next = '0;
    for (int n = 0; n <= PORTS; n++) begin
      free_next = free_next | (free_sum[n] & {COUNT_W{pass_exact[n]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      iq_free_count <= COUNT_W'(IQ_DEPTH);
    end
    else begin
      iq_free_count <= free_next;
    end
  end

  // The counter against the entries, apart from those flushed at the last edge
  logic [COUNT_W-1:0] free_check;

  always_comb begin
    free_check = '0;
    for (int i = 0; i < IQ_DEPTH; i++) begin
      free_check = free_check + COUNT_W'(!valid[i] && !flushed_q[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (iq_free_count == free_check);
    end
  end

  // ---------------------------------------------------------------------------
  // Dispatch view
  // ---------------------------------------------------------------------------

  assign iq_valid = valid;

  always_comb begin
    for (int i = 0; i < IQ_DEPTH; i++) begin
      iq_dst_tag[i] = payload[i].dst_tag;
      iq_dst_en[i]  = payload[i].dst_en;
    end
  end

  // ---------------------------------------------------------------------------
  // Write checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(|(write & valid)));
      for (int k = 1; k < LANES; k++) begin
        for (int m = 0; m < k; m++) begin
          assert (!(wr_valid[k] && wr_valid[m] && |wr_entry[k]) || wr_entry[k] > wr_entry[m]);
        end
      end
    end
  end

endmodule

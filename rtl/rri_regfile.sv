// -----------------------------------------------------------------------------
// rri_regfile.sv  Bank arbitration, write booking and register macros
// -----------------------------------------------------------------------------

module rri_regfile
  import rri_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            test_en,

  input  logic [PORTS-1:0]                arb_valid,
  input  iq_payload_t [PORTS-1:0]         arb_op,
  output logic [PORTS-1:0]                arb_pass,

  output logic [PORTS-1:0][1:0][2:0]      rd_sel,
  output logic [2*BANKS-1:0][DATA_W-1:0]  rd_data,

  input  logic [PORTS-1:0]                wr_valid,
  input  logic [PORTS-1:0][TAG_W-1:0]     wr_tag,
  input  logic [PORTS-1:0][DATA_W-1:0]    wr_data
);

  localparam int MACROS  = 2 * BANKS;
  localparam int SUBSETS = 2 ** PORTS;
  localparam int ORDERS  = 24;

  typedef logic [ORDERS-1:0][PORTS-1:0][1:0] order_table_t;

  // Every order of the four ports, oldest first
  function automatic order_table_t all_orders();
    int order;
    all_orders = '0;
    order = 0;
    for (int first = 0; first < PORTS; first++) begin
      for (int second = 0; second < PORTS; second++) begin
        for (int third = 0; third < PORTS; third++) begin
          if (first != second && first != third && second != third) begin
            all_orders[order][0] = 2'(first);
            all_orders[order][1] = 2'(second);
            all_orders[order][2] = 2'(third);
            all_orders[order][3] = 2'(6 - first - second - third);
            order++;
          end
        end
      end
    end
  endfunction

  localparam order_table_t ORDER = all_orders();

  // ---------------------------------------------------------------------------
  // Read and write demand
  // ---------------------------------------------------------------------------

  // The demand is not qualified by arb_valid, to keep arb_valid off the long
  // path. Invalid ops sort after every valid op (see the age order), so their
  // demand never reaches a valid op, and they never pass.
  logic [PORTS-1:0][1:0]               read_en;
  logic [PORTS-1:0][1:0][1:0]          read_bank;
  logic [PORTS-1:0][1:0][INDEX_W-1:0]  read_index;
  logic [PORTS-1:0][1:0][BANKS-1:0]    read_onehot;
  logic [PORTS-1:0][BANKS-1:0]         read_any;
  logic [PORTS-1:0][BANKS-1:0]         read_twice;
  logic [PORTS-1:0]                    write_en;
  logic [PORTS-1:0]                    write_late;
  logic [PORTS-1:0][BANKS-1:0]         write_bank;

  for (genvar p = 0; p < PORTS; p++) begin : g_demand
    assign read_en[p][0]    = arb_op[p].src1_en;
    assign read_en[p][1]    = arb_op[p].src2_en;
    assign read_bank[p][0]  = arb_op[p].src1_tag[TAG_W-1:INDEX_W];
    assign read_bank[p][1]  = arb_op[p].src2_tag[TAG_W-1:INDEX_W];
    assign read_index[p][0] = arb_op[p].src1_tag[INDEX_W-1:0];
    assign read_index[p][1] = arb_op[p].src2_tag[INDEX_W-1:0];

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign read_onehot[p][0][b] = read_en[p][0] & (read_bank[p][0] == 2'(b));
      assign read_onehot[p][1][b] = read_en[p][1] & (read_bank[p][1] == 2'(b));
      assign write_bank[p][b]     = (arb_op[p].dst_tag[TAG_W-1:INDEX_W] == 2'(b));
    end

    assign read_any[p]   = read_onehot[p][0] | read_onehot[p][1];
    assign read_twice[p] = read_onehot[p][0] & read_onehot[p][1];

    // Result cycle A+5, or A+7 for a multiply
    assign write_en[p]   = arb_op[p].dst_en;
    assign write_late[p] = (arb_op[p].cls == CLS_MUL);
  end

  // ---------------------------------------------------------------------------
  // Write booking table
  // ---------------------------------------------------------------------------

  // Only a multiply's booking can meet a booking made in a later cycle (an
  // ALU op two cycles on has the same result cycle), so the table keeps the
  // multiply bookings of the last two cycles and nothing else.
  logic [PORTS-1:0]  late_port_new;
  logic [BANKS-1:0]  late_bank_new;
  logic [PORTS-1:0]  late_port_q1;
  logic [BANKS-1:0]  late_bank_q1;
  logic [PORTS-1:0]  late_port_q2;
  logic [BANKS-1:0]  late_bank_q2;
  logic [PORTS-1:0]  table_free;

  for (genvar p = 0; p < PORTS; p++) begin : g_table
    assign table_free[p] = ~write_en[p] | write_late[p] | ~(late_port_q2[p] | (|(late_bank_q2 & write_bank[p])));
  end

  always_comb begin
    late_port_new = arb_pass & write_en & write_late;
    late_bank_new = '0;
    for (int p = 0; p < PORTS; p++) begin
      late_bank_new = late_bank_new | ({BANKS{late_port_new[p]}} & write_bank[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      late_port_q1 <= '0;
      late_bank_q1 <= '0;
      late_port_q2 <= '0;
      late_bank_q2 <= '0;
    end else begin
      late_port_q1 <= late_port_new;
      late_bank_q1 <= late_bank_new;
      late_port_q2 <= late_port_q1;
      late_bank_q2 <= late_bank_q1;
    end
  end

  // ---------------------------------------------------------------------------
  // Fit against every set of older passing ops
  // ---------------------------------------------------------------------------

  // Two ops of one cycle clash when they book one bank for one result cycle
  logic [PORTS-1:0][PORTS-1:0]  write_clash;

  for (genvar j = 0; j < PORTS; j++) begin : g_clash_row
    for (genvar k = 0; k < PORTS; k++) begin : g_clash
      assign write_clash[j][k] = write_en[j] & write_en[k] & (write_late[j] == write_late[k]) & (|(write_bank[j] & write_bank[k]));
    end
  end

  // fit[k][m]: op k gets its copies and bookings when the ops in set m are
  // exactly the older ops that passed. The table depends on the demand only,
  // so it settles beside the uid compares.
  logic [PORTS-1:0][SUBSETS-1:0]  fit;

  always_comb begin
    logic [BANKS-1:0]  used_once;
    logic [BANKS-1:0]  used_twice;
    logic              clash;
    fit = '0;
    for (int k = 0; k < PORTS; k++) begin
      for (int m = 0; m < SUBSETS; m++) begin
        used_once  = '0;
        used_twice = '0;
        clash      = 1'b0;
        for (int j = 0; j < PORTS; j++) begin
          if (m[j] && j != k) begin
            used_twice = used_twice | read_twice[j] | (used_once & read_any[j]);
            used_once  = used_once | read_any[j];
            clash      = clash | write_clash[j][k];
          end
        end
        fit[k][m] = arb_valid[k] & table_free[k] & ~clash & ~(|(read_twice[k] & used_once)) & ~(|(read_any[k] & used_twice));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Age order
  // ---------------------------------------------------------------------------

  // older[j][k]: op j goes before op k. Invalid ops go last in port order, so
  // the relation is a total order and exactly one of the 24 orders matches.
  logic [PORTS-1:0][PORTS-1:0]  older;

  always_comb begin
    older = '0;
    for (int j = 0; j < PORTS; j++) begin
      for (int k = j + 1; k < PORTS; k++) begin
        older[j][k] = (arb_valid[j] & arb_valid[k]) ? uid_older(arb_op[j].uid, arb_op[k].uid) : ~arb_valid[k];
        older[k][j] = ~older[j][k];
      end
    end
  end

  logic [ORDERS-1:0]  order_hit;

  always_comb begin
    for (int order = 0; order < ORDERS; order++) begin
      order_hit[order] = 1'b1;
      for (int first = 0; first < PORTS; first++) begin
        for (int second = first + 1; second < PORTS; second++) begin
          order_hit[order] = order_hit[order] & older[ORDER[order][first]][ORDER[order][second]];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pass and copy choice
  // ---------------------------------------------------------------------------

  // Each order runs the oldest-first allocation on the fit table, one mux a
  // position, and the age order picks one result. The mux is an AND-OR over
  // every subset, because an indexed read of the row, narrowed to the
  // subsets reachable at a position, leaves synthesis an index out of range.
  logic [ORDERS-1:0][PORTS-1:0]  order_pass;

  always_comb begin
    logic [PORTS-1:0]  passed;
    int                k;
    order_pass = '0;
    for (int order = 0; order < ORDERS; order++) begin
      passed = '0;
      for (int position = 0; position < PORTS; position++) begin
        k                    = int'(ORDER[order][position]);
        order_pass[order][k] = 1'b0;
        for (int m = 0; m < SUBSETS; m++) begin
          order_pass[order][k] = order_pass[order][k] | (fit[k][m] & (passed == PORTS'(m)));
        end
        passed[k]            = order_pass[order][k];
      end
    end
  end

  always_comb begin
    arb_pass = '0;
    for (int order = 0; order < ORDERS; order++) begin
      arb_pass = arb_pass | ({PORTS{order_hit[order]}} & order_pass[order]);
    end
  end

  // A read takes copy 1 when an older passing op, or its own src1, already
  // holds copy 0 of the bank
  logic [PORTS-1:0][BANKS-1:0]  older_reads;
  logic [PORTS-1:0][1:0]        read_copy;

  always_comb begin
    for (int k = 0; k < PORTS; k++) begin
      older_reads[k] = '0;
      for (int j = 0; j < PORTS; j++) begin
        older_reads[k] = older_reads[k] | ({BANKS{older[j][k] & arb_pass[j]}} & read_any[j]);
      end
      read_copy[k][0] = |(older_reads[k] & read_onehot[k][0]);
      read_copy[k][1] = |(older_reads[k] & read_onehot[k][1]) | (|read_twice[k]);
    end
  end

  // ---------------------------------------------------------------------------
  // Macro read ports
  // ---------------------------------------------------------------------------

  // Read enables follow the demand of valid ops, not the pass, to keep them
  // off the long path. A macro read for an op that then loses is harmless.
  logic [BANKS-1:0]                 demand_once;
  logic [BANKS-1:0]                 demand_twice;
  logic [MACROS-1:0]                macro_ren;
  logic [MACROS-1:0][INDEX_W-1:0]   macro_raddr;

  always_comb begin
    demand_once  = '0;
    demand_twice = '0;
    for (int k = 0; k < PORTS; k++) begin
      if (arb_valid[k]) begin
        demand_twice = demand_twice | read_twice[k] | (demand_once & read_any[k]);
        demand_once  = demand_once | read_any[k];
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      macro_ren[2*b]   = demand_once[b];
      macro_ren[2*b+1] = demand_twice[b];
    end
  end

  always_comb begin
    logic  hit;
    macro_raddr = '0;
    for (int macro = 0; macro < MACROS; macro++) begin
      for (int k = 0; k < PORTS; k++) begin
        for (int source = 0; source < 2; source++) begin
          hit                = arb_pass[k] & read_onehot[k][source][macro / 2] & (read_copy[k][source] == 1'(macro % 2));
          macro_raddr[macro] = macro_raddr[macro] | ({INDEX_W{hit}} & read_index[k][source]);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read select register
  // ---------------------------------------------------------------------------

  logic  sel_load;
  logic  sel_gclk;

  assign sel_load = |arb_valid;

  rri_clock_gate u_sel_gate (
    .clk     (clk),
    .en      (sel_load),
    .test_en (test_en),
    .gclk    (sel_gclk)
  );

  // {bank, copy} of each source
  always_ff @(posedge sel_gclk) begin
    for (int p = 0; p < PORTS; p++) begin
      rd_sel[p][0] <= {read_bank[p][0], read_copy[p][0]};
      rd_sel[p][1] <= {read_bank[p][1], read_copy[p][1]};
    end
  end

  // ---------------------------------------------------------------------------
  // Write port
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0]               bank_wen;
  logic [BANKS-1:0][INDEX_W-1:0]  bank_waddr;
  logic [BANKS-1:0][DATA_W-1:0]   bank_wdata;

  // The lower port wins when two results name one bank. Address and data
  // default to the top port, since they matter only with the enable.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_wen[b]   = 1'b0;
      bank_waddr[b] = wr_tag[PORTS-1][INDEX_W-1:0];
      bank_wdata[b] = wr_data[PORTS-1];
      for (int p = PORTS - 1; p >= 0; p--) begin
        if (wr_valid[p] && wr_tag[p][TAG_W-1:INDEX_W] == 2'(b)) begin
          bank_wen[b]   = 1'b1;
          bank_waddr[b] = wr_tag[p][INDEX_W-1:0];
          bank_wdata[b] = wr_data[p];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register macros
  // ---------------------------------------------------------------------------

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar c = 0; c < 2; c++) begin : g_copy
      rri_sram_rf u_macro (
        .clk     (clk),
        .test_en (test_en),
        .rd_en   (macro_ren[2*b+c]),
        .rd_addr (macro_raddr[2*b+c]),
        .rd_data (rd_data[2*b+c]),
        .wr_en   (bank_wen[b]),
        .wr_addr (bank_waddr[b]),
        .wr_data (bank_wdata[b])
      );
    end
  end

endmodule

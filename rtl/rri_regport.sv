// -----------------------------------------------------------------------------
// rri_regport.sv  Register port handshake, counters and status
// -----------------------------------------------------------------------------

module rri_regport
  import rri_pkg::*;
#(
  parameter  int IQ_DEPTH = 32,
  localparam int IQ_CNT_W = $clog2(IQ_DEPTH + 1)
) (
  input  logic                core_clk,
  input  logic                core_rst,
  input  logic                reg_clk,
  input  logic                reg_rst,
  input  logic                core_rst_n,
  input  logic                test_en,

  input  logic                cfg_req,
  input  logic                cfg_we,
  input  logic [7:0]          cfg_addr,
  // Only CTRL is writable, and it uses the two low bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]         cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                cfg_ack,
  output logic [31:0]         cfg_rdata,

  output logic [ARCH_W-1:0]   dbg_arch,
  input  logic [TAG_W-1:0]    dbg_tag,
  input  logic [2:0]          renamed_count,
  input  logic [2:0]          issue_count,
  input  logic [2:0]          replay_count,
  input  logic                recover,
  input  logic [8:0]          free_count,
  input  logic [IQ_CNT_W-1:0] iq_free_count,
  input  logic [5:0]          live_count
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [7:0]  ADDR_ID         = 8'h00;
  localparam logic [7:0]  ADDR_CTRL       = 8'h01;
  localparam logic [7:0]  ADDR_STATUS     = 8'h02;
  localparam logic [7:0]  ADDR_CYCLES     = 8'h04;
  localparam logic [7:0]  ADDR_RENAMED    = 8'h05;
  localparam logic [7:0]  ADDR_ISSUED     = 8'h06;
  localparam logic [7:0]  ADDR_REPLAYS    = 8'h07;
  localparam logic [7:0]  ADDR_RECOVERIES = 8'h08;
  localparam logic [2:0]  ADDR_MAP_PAGE   = 3'b001;

  localparam logic [31:0] ID_VALUE        = 32'h5252_4901;

  localparam int COUNTERS   = 5;
  localparam int CYCLES     = 0;
  localparam int RENAMED    = 1;
  localparam int ISSUED     = 2;
  localparam int REPLAYS    = 3;
  localparam int RECOVERIES = 4;

  // ---------------------------------------------------------------------------
  // Request registers (reg_clk)
  // ---------------------------------------------------------------------------

  logic        request;
  logic        capture;
  logic        request_gclk;
  logic        request_we;
  logic [7:0]  request_addr;
  logic [1:0]  request_wdata;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  // Address and data are loaded with the rising request and not reset, so
  // they stay still for a core access under way when the reg domain resets
  assign capture = cfg_req & ~request;

  rri_clock_gate u_request_gate (
    .clk     (reg_clk),
    .en      (capture),
    .test_en (test_en),
    .gclk    (request_gclk)
  );

  always_ff @(posedge request_gclk) begin
    request_we    <= cfg_we;
    request_addr  <= cfg_addr;
    request_wdata <= cfg_wdata[1:0];
  end

  // ---------------------------------------------------------------------------
  // Core side of the handshake (core_clk)
  // ---------------------------------------------------------------------------

  logic request_core;
  logic ack_flag;
  logic access;

  rri_sync u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_core)
  );

  // The flag follows the request one cycle late, so an access is the first
  // cycle of a request outside reset
  assign access = request_core & ~ack_flag;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ack_flag <= 1'b0;
    end else begin
      ack_flag <= request_core;
    end
  end

  // ---------------------------------------------------------------------------
  // Control register
  // ---------------------------------------------------------------------------

  logic write_ctrl;
  logic count_en;
  logic clear;

  assign write_ctrl = access & request_we & (request_addr == ADDR_CTRL);
  assign clear      = write_ctrl & request_wdata[1];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      count_en <= 1'b1;
    end else if (write_ctrl) begin
      count_en <= request_wdata[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------

  logic                      counting;
  logic [2:0]                renamed_q;
  logic [2:0]                issued_q;
  logic [2:0]                replays_q;
  logic                      recover_q;
  logic [COUNTERS-1:0][2:0]  increment;
  logic [COUNTERS-1:0][31:0] counter;

  // Events are registered before they are added, which keeps the issue and
  // replay logic off the counter adders, so a counter lags by one cycle. A
  // clear also drops the events still held, as they came before it.
  always_ff @(posedge core_clk) begin
    if (core_rst | clear | ~count_en) begin
      counting  <= 1'b0;
      renamed_q <= '0;
      issued_q  <= '0;
      replays_q <= '0;
      recover_q <= 1'b0;
    end else begin
      counting  <= 1'b1;
      renamed_q <= renamed_count;
      issued_q  <= issue_count;
      replays_q <= replay_count;
      recover_q <= recover;
    end
  end

  assign increment[CYCLES]     = 3'(counting);
  assign increment[RENAMED]    = renamed_q;
  assign increment[ISSUED]     = issued_q;
  assign increment[REPLAYS]    = replays_q;
  assign increment[RECOVERIES] = 3'(recover_q);

  // The clear wins over an increment in the same cycle
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        enable;
    logic        gclk;
    logic [31:0] value;

    assign enable = core_rst | clear | (|increment[index]);

    rri_clock_gate u_gate (
      .clk     (core_clk),
      .en      (enable),
      .test_en (test_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      if (core_rst | clear) begin
        value <= '0;
      end else begin
        value <= value + 32'(increment[index]);
      end
    end

    assign counter[index] = value;
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic [31:0] status;
  logic [31:0] read_value;
  logic        read_gclk;
  logic [31:0] read_data;

  // The free count arrives one cycle old, so the other fields are delayed
  // to match and STATUS shows one cycle
  logic [IQ_CNT_W-1:0] iq_free_count_q;
  logic [5:0]          live_count_q;

  always_ff @(posedge core_clk) begin
    iq_free_count_q <= iq_free_count;
    live_count_q    <= live_count;
  end

  always_comb begin
    status                 = '0;
    status[8:0]            = free_count;
    status[16 +: IQ_CNT_W] = iq_free_count_q;
    status[29:24]          = live_count_q;
  end

  assign dbg_arch = request_addr[ARCH_W-1:0];

  always_comb begin
    if (request_addr[7:5] == ADDR_MAP_PAGE) begin
      read_value = {24'b0, dbg_tag};
    end else begin
      case (request_addr)
        ADDR_ID:         read_value = ID_VALUE;
        ADDR_CTRL:       read_value = {31'b0, count_en};
        ADDR_STATUS:     read_value = status;
        ADDR_CYCLES:     read_value = counter[CYCLES];
        ADDR_RENAMED:    read_value = counter[RENAMED];
        ADDR_ISSUED:     read_value = counter[ISSUED];
        ADDR_REPLAYS:    read_value = counter[REPLAYS];
        ADDR_RECOVERIES: read_value = counter[RECOVERIES];
        default:         read_value = '0;
      endcase
    end
  end

  rri_clock_gate u_read_gate (
    .clk     (core_clk),
    .en      (access),
    .test_en (test_en),
    .gclk    (read_gclk)
  );

  always_ff @(posedge read_gclk) begin
    read_data <= read_value;
  end

  // ---------------------------------------------------------------------------
  // Acknowledge and read data (reg_clk)
  // ---------------------------------------------------------------------------

  logic ack_flag_reg;
  logic core_running;
  logic ack_next;
  logic load_rdata;
  logic rdata_gclk;

  rri_sync u_ack_sync (
    .clk (reg_clk),
    .d   (ack_flag),
    .q   (ack_flag_reg)
  );

  rri_sync u_core_rst_sync (
    .clk (reg_clk),
    .d   (core_rst_n),
    .q   (core_running)
  );

  assign ack_next   = ack_flag_reg & core_running;
  assign load_rdata = ack_next & ~cfg_ack;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= ack_next;
    end
  end

  // Read data crosses while the core register is held by the handshake
  rri_clock_gate u_rdata_gate (
    .clk     (reg_clk),
    .en      (reg_rst | load_rdata),
    .test_en (test_en),
    .gclk    (rdata_gclk)
  );

  always_ff @(posedge rdata_gclk) begin
    if (reg_rst) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= read_data;
    end
  end

endmodule

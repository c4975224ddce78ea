# ------------------------------------------------------------------------------
# rev2_rtl.patch  Revision 2 of the register port and rename
# ------------------------------------------------------------------------------

diff --git a/rtl/rri.sv b/rtl/rri.sv
index 1b6164f..112d8dc 100644
--- a/rtl/rri.sv
+++ b/rtl/rri.sv
@@ -227,6 +227,7 @@ module rri
   logic [ARCH_W-1:0]               dbg_arch;
   logic [TAG_W-1:0]                dbg_tag;
   logic [2:0]                      renamed_count;
+  logic                            bank_fixed;
 
   rri_rename #(
     .IQ_DEPTH (IQ_DEPTH)
@@ -234,6 +235,7 @@ module rri
     .clk              (core_clk),
     .rst              (core_rst),
     .test_en          (scan_en),
+    .bank_fixed       (bank_fixed),
     .dec_valid        (dec_valid),
     .dec_op           (dec_op),
     .br_valid_pin     (br_valid),
@@ -555,6 +557,7 @@ module rri
     .cfg_wdata     (cfg_wdata),
     .cfg_ack       (cfg_ack),
     .cfg_rdata     (cfg_rdata),
+    .bank_fixed    (bank_fixed),
     .dbg_arch      (dbg_arch),
     .dbg_tag       (dbg_tag),
     .renamed_count (renamed_count),
diff --git a/rtl/rri_regport.sv b/rtl/rri_regport.sv
index 16f0f87..1dd0bd0 100644
--- a/rtl/rri_regport.sv
+++ b/rtl/rri_regport.sv
@@ -18,12 +18,13 @@ module rri_regport
   input  logic                cfg_req,
   input  logic                cfg_we,
   input  logic [7:0]          cfg_addr,
-  // Only CTRL is writable, and it uses the two low bits
+  // Only CTRL is writable, and it uses the three low bits
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [31:0]         cfg_wdata,
   /* verilator lint_on UNUSEDSIGNAL */
   output logic                cfg_ack,
   output logic [31:0]         cfg_rdata,
+  output logic                bank_fixed,
 
   output logic [ARCH_W-1:0]   dbg_arch,
   input  logic [TAG_W-1:0]    dbg_tag,
@@ -50,7 +51,7 @@ module rri_regport
   localparam logic [7:0]  ADDR_RECOVERIES = 8'h08;
   localparam logic [2:0]  ADDR_MAP_PAGE   = 3'b001;
 
-  localparam logic [31:0] ID_VALUE        = 32'h5252_4901;
+  localparam logic [31:0] ID_VALUE        = 32'h5252_4902;
 
   localparam int COUNTERS   = 5;
   localparam int CYCLES     = 0;
@@ -68,7 +69,7 @@ module rri_regport
   logic        request_gclk;
   logic        request_we;
   logic [7:0]  request_addr;
-  logic [1:0]  request_wdata;
+  logic [2:0]  request_wdata;
 
   always_ff @(posedge reg_clk) begin
     if (reg_rst) begin
@@ -92,7 +93,7 @@ module rri_regport
   always_ff @(posedge request_gclk) begin
     request_we    <= cfg_we;
     request_addr  <= cfg_addr;
-    request_wdata <= cfg_wdata[1:0];
+    request_wdata <= cfg_wdata[2:0];
   end
 
   // ---------------------------------------------------------------------------
@@ -140,6 +141,14 @@ module rri_regport
     end
   end
 
+  always_ff @(posedge core_clk) begin
+    if (core_rst) begin
+      bank_fixed <= 1'b0;
+    end else if (write_ctrl) begin
+      bank_fixed <= request_wdata[2];
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Event counters
   // ---------------------------------------------------------------------------
@@ -237,7 +246,7 @@ module rri_regport
     end else begin
       case (request_addr)
         ADDR_ID:         read_value = ID_VALUE;
-        ADDR_CTRL:       read_value = {31'b0, count_en};
+        ADDR_CTRL:       read_value = {29'b0, bank_fixed, 1'b0, count_en};
         ADDR_STATUS:     read_value = status;
         ADDR_CYCLES:     read_value = counter[CYCLES];
         ADDR_RENAMED:    read_value = counter[RENAMED];
diff --git a/rtl/rri_rename.sv b/rtl/rri_rename.sv
index 2326837..a1303ce 100644
--- a/rtl/rri_rename.sv
+++ b/rtl/rri_rename.sv
@@ -11,6 +11,7 @@ module rri_rename
   input  logic                          clk,
   input  logic                          rst,
   input  logic                          test_en,
+  input  logic                          bank_fixed,
 
   input  logic [LANES-1:0]              dec_valid,
   input  dec_op_t [LANES-1:0]           dec_op,
@@ -230,7 +231,7 @@ module rri_rename
   end
 
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst | bank_fixed) begin
       bank_start <= '0;
     end else if ((|lane_dst) & ~recover) begin
       bank_start <= bank_start + 2'd1;

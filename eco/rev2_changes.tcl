# -----------------------------------------------------------------------------
# rev2_changes.tcl  Revision 2 as spare gates on the 1 GHz base
# -----------------------------------------------------------------------------

# The logic that revision 2 changes, written against the tagged base's
# netlist. The cones of the changed registers in the patched synthesis are
# the base's cones with the terms below added, so each register keeps its
# old data net and takes a spare gate's output instead.
#
# Sources of a gate input:
#   q:REG         the register's QN net (ASAP7 scan flops have QN only)
#   d:REG         the net on the register's data pin in the base
#   pin:INST/PIN  the net on a pin of the base
#   gate:NAME     the output of another gate of this list
#   port:NAME     the net of an input port
#   low           the island's tie-low net, as the spare stands

# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------

# Name in the patched synthesis, clock source, scan domain, data source and
# the base register that the spare flop should stand nearest. The write-data
# bit is loaded on the request's gated reg_clk like bits 0 and 1; bank_fixed
# keeps the core_clk leaf that the tree gave its spare.
set rev2_registers {
  {u_regport.request_wdata[2]$_DFF_P_  pin:u_regport.request_wdata[1]$_DFF_P_/CLK  reg_clk   gate:wdata2_hold
   u_regport.request_wdata[1]$_DFF_P_}
  {u_regport.bank_fixed$_SDFFE_PP0P_   own                                          core_clk  gate:fixed_next
   u_regport.count_en$_SDFFE_PP1P_}
}

# -----------------------------------------------------------------------------
# Gates
# -----------------------------------------------------------------------------

# Name, spare kind, inputs and, where the inputs lie far apart, the base
# instance or port that the spare should stand nearest; otherwise the spare
# nearest the inputs' drivers is taken. The base nets named by pin are those
# of the synthesized netlist:
#   u_regport._1217_/Y   request_addr != CTRL
#   u_regport._1210_/Y   request_addr[7:4] == 0
#   u_regport._1212_/Y   request_addr[3:2] == 0
#   u_regport._1503_/Y   write_ctrl, and u_regport._1502_/Y its inverse
#   u_regport._1505_/C   core reset, low active
# The write-data bit gets a port buffer beside its pin and a second buffer
# beside its register, which pads its hold at FF as the hold buffer of bits
# 0 and 1 does in the base (the port buffer alone left 1.0 ps). The island's
# BUFx4 (kind buf1) drives bank_fixed over the 70 um to bank_start, where the
# scan flop's QN alone gave a slew of 346 ps against the limit of 320 ps.
# A kind with an index names that spare of the island; without it, either.
set rev2_gates {
  {wdata2_port  buf   {A port:cfg_wdata[2]}  cfg_wdata[2]}
  {wdata2_hold  buf   {A gate:wdata2_port}  u_regport.request_wdata[1]$_DFF_P_}

  {fixed_mux    aoi22 {A1 pin:u_regport._1503_/Y  A2 q:u_regport.request_wdata[2]$_DFF_P_
                       B1 pin:u_regport._1502_/Y  B2 q:u_regport.bank_fixed$_SDFFE_PP0P_}}
  {fixed_keep   nand  {A gate:fixed_mux  B pin:u_regport._1505_/C}}
  {fixed_next   inv   {A gate:fixed_keep}}

  {addr_high    nand  {A pin:u_regport._1210_/Y  B pin:u_regport._1212_/Y}}
  {addr_low     nand  {A q:u_regport.request_addr[1]$_DFF_P_  B q:u_regport.request_addr[0]$_DFF_P_}}
  {addr_id      nor   {A gate:addr_high  B gate:addr_low}}

  {read0_old_n  inv   {A d:u_regport.read_data[0]$_DFF_P_}}
  {read0_next   nor   {A gate:read0_old_n  B gate:addr_id}}
  {read1_set_n  nor   {A d:u_regport.read_data[1]$_DFF_P_  B gate:addr_id}}
  {read1_next   inv   {A gate:read1_set_n}}
  {read2_old_n  inv   {A d:u_regport.read_data[2]$_DFF_P_}}
  {read2_next   oai22 {A1 gate:read2_old_n  A2 low  B1 pin:u_regport._1217_/Y  B2 q:u_regport.bank_fixed$_SDFFE_PP0P_}}

  {fixed_far    buf1  {A q:u_regport.bank_fixed$_SDFFE_PP0P_}  u_regport.bank_fixed$_SDFFE_PP0P_}
  {start0_keep  nand  {A d:u_rename.bank_start[0]$_SDFFE_PP0P_  B gate:fixed_far}
   u_rename.bank_start[0]$_SDFFE_PP0P_}
  {start0_next  inv   {A gate:start0_keep}  u_rename.bank_start[0]$_SDFFE_PP0P_}
  {start1_keep  nand  {A d:u_rename.bank_start[1]$_SDFFE_PP0P_  B gate:fixed_far}
   u_rename.bank_start[1]$_SDFFE_PP0P_}
  {start1_next  inv   {A gate:start1_keep}  u_rename.bank_start[1]$_SDFFE_PP0P_}
}

# -----------------------------------------------------------------------------
# Data pins
# -----------------------------------------------------------------------------

# Base registers whose data pin moves to a gate's output
set rev2_data {
  {u_regport.read_data[0]$_DFF_P_       gate:read0_next}
  {u_regport.read_data[1]$_DFF_P_       gate:read1_next}
  {u_regport.read_data[2]$_DFF_P_       gate:read2_next}
  {u_rename.bank_start[0]$_SDFFE_PP0P_  gate:start0_next}
  {u_rename.bank_start[1]$_SDFFE_PP0P_  gate:start1_next}
}

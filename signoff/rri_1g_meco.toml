# -----------------------------------------------------------------------------
# rri_1g_meco.toml  Sign-off of revision 2 in the 1 GHz grade
# -----------------------------------------------------------------------------

include  = "signoff/rri_1g_meco.limits.toml"
design   = "design_1g_meco.json"

# The flat netlist holds about twice the planned cells, so every tool's
# time-out is tripled
patience = 3

# The final layout, without its suffix; -D layout=PATH judges another. The
# design is revision 2, a patched copy of the frozen RTL.
[vars]
layout = "build/1g_meco/layout/final"

[files]
synth = "build/1g_meco/synth/rri.v"
def   = "$layout.def"
gds   = "$layout.gds"

# -----------------------------------------------------------------------------
# Updated kit
# -----------------------------------------------------------------------------

# Liberty without the banned cells and extraction rules with the raised wire
# capacitance, derived from the installed kit by eco/kit_update.py into the
# build folder of revision 2
[[corner]]
name = "SS"
lib  = ["build/1g_meco/kit/lib/*_SS_nldm_*.lib"]
rcx  = "build/1g_meco/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
lib  = ["build/1g_meco/kit/lib/*_TT_nldm_*.lib"]
rcx  = "build/1g_meco/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
lib  = ["build/1g_meco/kit/lib/*_FF_nldm_*.lib"]
rcx  = "build/1g_meco/kit/rcx_patterns.rules"

# -----------------------------------------------------------------------------
# Frozen outline
# -----------------------------------------------------------------------------

# Revision 2 drops into the same core floorplan as the 900 MHz layout, so its
# ports, pins, their order on each edge and the outline stay that layout's.
# The logic is not kept: revision 2 has its own synthesis and layout.
[frozen]
start  = "build/layout/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "every grade and revision drops into the same core floorplan, so revision 2 keeps the ports, pins, pin order and outline of the routed 900 MHz layout"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rri_1g/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rri_1g/shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram_32x46"
model = ["models/fakeram_32x46.sv"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched in layout, and the RTL ties scan_out low"

# -----------------------------------------------------------------------------
# Allowed structures
# -----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between core_clk and reg_clk, open in the low phase of the launching clock"

[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[3]", "cfg_wdata[4]", "cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]",
          "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]",
          "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]",
          "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]",
          "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the only writable register, CTRL, holds three bits in revision 2; the other write data bits are reserved and ignored"

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each into a two-flop synchronizer in every domain that it resets"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regport.request$*"]
reason = "the registered cfg_req enters core_clk through u_regport.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regport.ack_flag*"]
reason = "the core acknowledge flag enters reg_clk through u_regport.u_ack_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_regport.request_we*", "u_regport.request_addr*", "u_regport.request_wdata*", "u_regport.read_data*"]
reason = "request fields are loaded with the rising request and read after it is synchronized; read data is loaded before the flag rises and taken after the flag is synchronized"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# Supply bumps stand on a 21.6 um grid in a checkerboard of VDD and VSS,
# rows from y = 10.8 um, none over the notch. Each bump is fed at three
# points 4 um apart on the M9 strap of its net under its pad. Each row
# below is one bump. The lists are generated by flow/bump_map.py from the
# floorplan and the grid, and make bump-check fails when they differ.
[power]
mode = "func"
sources.VDD = [
  ["M9", 10.16, 6.8], ["M9", 10.16, 10.8], ["M9", 10.16, 14.8],
  ["M9", 10.16, 50.0], ["M9", 10.16, 54.0], ["M9", 10.16, 58.0],
  ["M9", 10.16, 93.2], ["M9", 10.16, 97.2], ["M9", 10.16, 101.2],
  ["M9", 10.16, 136.4], ["M9", 10.16, 140.4], ["M9", 10.16, 144.4],
  ["M9", 10.16, 179.6], ["M9", 10.16, 183.6], ["M9", 10.16, 187.6],
  ["M9", 31.76, 28.4], ["M9", 31.76, 32.4], ["M9", 31.76, 36.4],
  ["M9", 31.76, 71.6], ["M9", 31.76, 75.6], ["M9", 31.76, 79.6],
  ["M9", 31.76, 114.8], ["M9", 31.76, 118.8], ["M9", 31.76, 122.8],
  ["M9", 31.76, 158.0], ["M9", 31.76, 162.0], ["M9", 31.76, 166.0],
  ["M9", 53.36, 6.8], ["M9", 53.36, 10.8], ["M9", 53.36, 14.8],
  ["M9", 53.36, 50.0], ["M9", 53.36, 54.0], ["M9", 53.36, 58.0],
  ["M9", 53.36, 93.2], ["M9", 53.36, 97.2], ["M9", 53.36, 101.2],
  ["M9", 53.36, 136.4], ["M9", 53.36, 140.4], ["M9", 53.36, 144.4],
  ["M9", 53.36, 179.6], ["M9", 53.36, 183.6], ["M9", 53.36, 187.6],
  ["M9", 74.96, 28.4], ["M9", 74.96, 32.4], ["M9", 74.96, 36.4],
  ["M9", 74.96, 71.6], ["M9", 74.96, 75.6], ["M9", 74.96, 79.6],
  ["M9", 74.96, 114.8], ["M9", 74.96, 118.8], ["M9", 74.96, 122.8],
  ["M9", 74.96, 158.0], ["M9", 74.96, 162.0], ["M9", 74.96, 166.0],
  ["M9", 96.56, 6.8], ["M9", 96.56, 10.8], ["M9", 96.56, 14.8],
  ["M9", 96.56, 50.0], ["M9", 96.56, 54.0], ["M9", 96.56, 58.0],
  ["M9", 96.56, 93.2], ["M9", 96.56, 97.2], ["M9", 96.56, 101.2],
  ["M9", 96.56, 136.4], ["M9", 96.56, 140.4], ["M9", 96.56, 144.4],
  ["M9", 96.56, 179.6], ["M9", 96.56, 183.6], ["M9", 96.56, 187.6],
  ["M9", 118.16, 28.4], ["M9", 118.16, 32.4], ["M9", 118.16, 36.4],
  ["M9", 118.16, 71.6], ["M9", 118.16, 75.6], ["M9", 118.16, 79.6],
  ["M9", 118.16, 114.8], ["M9", 118.16, 118.8], ["M9", 118.16, 122.8],
  ["M9", 118.16, 158.0], ["M9", 118.16, 162.0], ["M9", 118.16, 166.0],
  ["M9", 139.76, 6.8], ["M9", 139.76, 10.8], ["M9", 139.76, 14.8],
  ["M9", 139.76, 50.0], ["M9", 139.76, 54.0], ["M9", 139.76, 58.0],
  ["M9", 139.76, 93.2], ["M9", 139.76, 97.2], ["M9", 139.76, 101.2],
  ["M9", 161.36, 28.4], ["M9", 161.36, 32.4], ["M9", 161.36, 36.4],
  ["M9", 161.36, 71.6], ["M9", 161.36, 75.6], ["M9", 161.36, 79.6],
  ["M9", 182.96, 6.8], ["M9", 182.96, 10.8], ["M9", 182.96, 14.8],
  ["M9", 182.96, 50.0], ["M9", 182.96, 54.0], ["M9", 182.96, 58.0],
  ["M9", 182.96, 93.2], ["M9", 182.96, 97.2], ["M9", 182.96, 101.2],
]
sources.VSS = [
  ["M9", 6.16, 28.4], ["M9", 6.16, 32.4], ["M9", 6.16, 36.4],
  ["M9", 6.16, 71.6], ["M9", 6.16, 75.6], ["M9", 6.16, 79.6],
  ["M9", 6.16, 114.8], ["M9", 6.16, 118.8], ["M9", 6.16, 122.8],
  ["M9", 6.16, 158.0], ["M9", 6.16, 162.0], ["M9", 6.16, 166.0],
  ["M9", 27.76, 6.8], ["M9", 27.76, 10.8], ["M9", 27.76, 14.8],
  ["M9", 27.76, 50.0], ["M9", 27.76, 54.0], ["M9", 27.76, 58.0],
  ["M9", 27.76, 93.2], ["M9", 27.76, 97.2], ["M9", 27.76, 101.2],
  ["M9", 27.76, 136.4], ["M9", 27.76, 140.4], ["M9", 27.76, 144.4],
  ["M9", 27.76, 179.6], ["M9", 27.76, 183.6], ["M9", 27.76, 187.6],
  ["M9", 49.36, 28.4], ["M9", 49.36, 32.4], ["M9", 49.36, 36.4],
  ["M9", 49.36, 71.6], ["M9", 49.36, 75.6], ["M9", 49.36, 79.6],
  ["M9", 49.36, 114.8], ["M9", 49.36, 118.8], ["M9", 49.36, 122.8],
  ["M9", 49.36, 158.0], ["M9", 49.36, 162.0], ["M9", 49.36, 166.0],
  ["M9", 70.96, 6.8], ["M9", 70.96, 10.8], ["M9", 70.96, 14.8],
  ["M9", 70.96, 50.0], ["M9", 70.96, 54.0], ["M9", 70.96, 58.0],
  ["M9", 70.96, 93.2], ["M9", 70.96, 97.2], ["M9", 70.96, 101.2],
  ["M9", 70.96, 136.4], ["M9", 70.96, 140.4], ["M9", 70.96, 144.4],
  ["M9", 70.96, 179.6], ["M9", 70.96, 183.6], ["M9", 70.96, 187.6],
  ["M9", 92.56, 28.4], ["M9", 92.56, 32.4], ["M9", 92.56, 36.4],
  ["M9", 92.56, 71.6], ["M9", 92.56, 75.6], ["M9", 92.56, 79.6],
  ["M9", 92.56, 114.8], ["M9", 92.56, 118.8], ["M9", 92.56, 122.8],
  ["M9", 92.56, 158.0], ["M9", 92.56, 162.0], ["M9", 92.56, 166.0],
  ["M9", 114.16, 6.8], ["M9", 114.16, 10.8], ["M9", 114.16, 14.8],
  ["M9", 114.16, 50.0], ["M9", 114.16, 54.0], ["M9", 114.16, 58.0],
  ["M9", 114.16, 93.2], ["M9", 114.16, 97.2], ["M9", 114.16, 101.2],
  ["M9", 114.16, 136.4], ["M9", 114.16, 140.4], ["M9", 114.16, 144.4],
  ["M9", 114.16, 179.6], ["M9", 114.16, 183.6], ["M9", 114.16, 187.6],
  ["M9", 135.76, 28.4], ["M9", 135.76, 32.4], ["M9", 135.76, 36.4],
  ["M9", 135.76, 71.6], ["M9", 135.76, 75.6], ["M9", 135.76, 79.6],
  ["M9", 157.36, 6.8], ["M9", 157.36, 10.8], ["M9", 157.36, 14.8],
  ["M9", 157.36, 50.0], ["M9", 157.36, 54.0], ["M9", 157.36, 58.0],
  ["M9", 157.36, 93.2], ["M9", 157.36, 97.2], ["M9", 157.36, 101.2],
  ["M9", 178.96, 28.4], ["M9", 178.96, 32.4], ["M9", 178.96, 36.4],
  ["M9", 178.96, 71.6], ["M9", 178.96, 75.6], ["M9", 178.96, 79.6],
]

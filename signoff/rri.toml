# -----------------------------------------------------------------------------
# rri.toml  Sign-off configuration of the rri partition
# -----------------------------------------------------------------------------

include  = "signoff/rri.limits.toml"
design   = "design.json"

# The flat netlist holds about twice the planned cells, so every tool's
# time-out is tripled
patience = 3

# The final layout, without its suffix; -D layout=PATH judges another
[vars]
layout = "build/layout/final"

[files]
synth = "build/synth/rri.v"
def   = "$layout.def"
gds   = "$layout.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rri_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rri_shift.sdc"]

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
# Clock-domain crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each into a two-flop synchronizer in every domain that it resets"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "in shift mode the synchronizer flops take their scan inputs, so the reset pins reach no chain"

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

# Supply bumps stand on a 43.2 um grid in a checkerboard of VDD and VSS,
# starting at (0, 21.6) um, none over the notch. A bump's 16 um pad covers
# 16 um of the one M9 strap of its net below it, which is fed at five points
# 4 um apart. Each row below is one bump.
[power]
mode = "func"
sources.VDD = [
  ["M9", 9.36, 13.6], ["M9", 9.36, 17.6], ["M9", 9.36, 21.6], ["M9", 9.36, 25.6], ["M9", 9.36, 29.6],
  ["M9", 9.36, 100.0], ["M9", 9.36, 104.0], ["M9", 9.36, 108.0], ["M9", 9.36, 112.0], ["M9", 9.36, 116.0],
  ["M9", 52.56, 56.8], ["M9", 52.56, 60.8], ["M9", 52.56, 64.8], ["M9", 52.56, 68.8], ["M9", 52.56, 72.8],
  ["M9", 52.56, 143.2], ["M9", 52.56, 147.2], ["M9", 52.56, 151.2], ["M9", 52.56, 155.2], ["M9", 52.56, 159.2],
  ["M9", 95.76, 13.6], ["M9", 95.76, 17.6], ["M9", 95.76, 21.6], ["M9", 95.76, 25.6], ["M9", 95.76, 29.6],
  ["M9", 95.76, 100.0], ["M9", 95.76, 104.0], ["M9", 95.76, 108.0], ["M9", 95.76, 112.0], ["M9", 95.76, 116.0],
  ["M9", 138.96, 56.8], ["M9", 138.96, 60.8], ["M9", 138.96, 64.8], ["M9", 138.96, 68.8], ["M9", 138.96, 72.8],
  ["M9", 182.16, 13.6], ["M9", 182.16, 17.6], ["M9", 182.16, 21.6], ["M9", 182.16, 25.6], ["M9", 182.16, 29.6],
  ["M9", 182.16, 100.0], ["M9", 182.16, 104.0], ["M9", 182.16, 108.0], ["M9", 182.16, 112.0], ["M9", 182.16, 116.0],
]
sources.VSS = [
  ["M9", 6.16, 56.8], ["M9", 6.16, 60.8], ["M9", 6.16, 64.8], ["M9", 6.16, 68.8], ["M9", 6.16, 72.8],
  ["M9", 6.16, 143.2], ["M9", 6.16, 147.2], ["M9", 6.16, 151.2], ["M9", 6.16, 155.2], ["M9", 6.16, 159.2],
  ["M9", 49.36, 13.6], ["M9", 49.36, 17.6], ["M9", 49.36, 21.6], ["M9", 49.36, 25.6], ["M9", 49.36, 29.6],
  ["M9", 49.36, 100.0], ["M9", 49.36, 104.0], ["M9", 49.36, 108.0], ["M9", 49.36, 112.0], ["M9", 49.36, 116.0],
  ["M9", 92.56, 56.8], ["M9", 92.56, 60.8], ["M9", 92.56, 64.8], ["M9", 92.56, 68.8], ["M9", 92.56, 72.8],
  ["M9", 92.56, 143.2], ["M9", 92.56, 147.2], ["M9", 92.56, 151.2], ["M9", 92.56, 155.2], ["M9", 92.56, 159.2],
  ["M9", 135.76, 13.6], ["M9", 135.76, 17.6], ["M9", 135.76, 21.6], ["M9", 135.76, 25.6], ["M9", 135.76, 29.6],
  ["M9", 135.76, 100.0], ["M9", 135.76, 104.0], ["M9", 135.76, 108.0], ["M9", 135.76, 112.0], ["M9", 135.76, 116.0],
  ["M9", 178.96, 56.8], ["M9", 178.96, 60.8], ["M9", 178.96, 64.8], ["M9", 178.96, 68.8], ["M9", 178.96, 72.8],
]

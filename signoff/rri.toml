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
layout = "build/layout/rri"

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

# Feed points on the M9 mesh are provisional until the power grid is built.
# They will be listed here as sources.VDD and sources.VSS, each point
# [layer, x, y] in um on a strap of its net, outside the notch.
[power]
mode = "func"

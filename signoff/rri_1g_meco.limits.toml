# ------------------------------------------------------------------------------
# rri_1g_meco.limits.toml  Turtledove-RRI 1 GHz grade after its metal-only ECO
# ------------------------------------------------------------------------------

# The limits of the 1 GHz grade: a metal-only change on its base must meet
# everything that the base meets. Revision 2 adds the sustained rate with
# the bank choice's start held at bank 0.

kind  = "block"
kit   = "asap7"

# Size-check reference: twice the first estimate of about 48,000 cells. The
# trial syntheses corrected the planned size to about 72,000 at IQ_DEPTH 32.
cells = 96000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Macro power of the 900 MHz grade scaled with the clock
[power]
macro_mw = { fakeregfile_64x64 = 3.33, fakeram_32x46 = 1.11 }

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[timing]
max_delay_ns = 1.0

# The 1 GHz grade: every core_clk port budget is the 900 MHz grade's share
# of the period, since the neighbouring partitions move to the same grade.
# The register port, scan shift and the uncertainty stay as they were.
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "reg_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.033]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "dec_*"
modes     = ["func"]
input_ns  = [0.0, 0.401]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = "rob_*"
modes     = ["func"]
input_ns  = [0.0, 0.401]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = "iss*"
modes     = ["func"]
output_ns = [0.0, 0.351]

[[timing.port]]
name      = "res*"
modes     = ["func"]
input_ns  = [0.0, 0.500]

[[timing.port]]
name      = "br_*"
modes     = ["func"]
input_ns  = [0.0, 0.549]

[[timing.port]]
name      = "cfg_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Twelve fakeram_32x46 and eight fakeregfile_64x64
[[goal]]
figure = "macro_area_um2"
min    = 2689.7
max    = 2689.9

# Sustained workload, steady window
[[goal]]
figure = "bench_renames_per_cycle"
min    = 4.0

[[goal]]
figure = "bench_issues_per_cycle"
min    = 4.0

# The same workload with the bank choice's start held at bank 0 (CTRL bit 2,
# revision 2), from the workload run's lines 'FIGURE renames_fixed_per_cycle'
# and 'FIGURE issues_fixed_per_cycle'
[[goal]]
figure = "bench_renames_fixed_per_cycle"
min    = 4.0

[[goal]]
figure = "bench_issues_fixed_per_cycle"
min    = 4.0

# The outline and pins of the 900 MHz grade, so that either grade drops into
# the same core floorplan. Outline fixed at RTL freeze: a bounding box of
# 192.24 x 192.24 um with a north-east notch of 63.936 x 76.95 um (an L of 32,036.3 um2)
[[goal]]
figure = "die_area_um2"
min    = 36956.0
max    = 36956.5

# ------------------------------------------------------------------------------
# Corners of the updated kit
# ------------------------------------------------------------------------------

# The grade is built and signed off on the updated kit. The configuration
# gives each corner the updated kit's Liberty and extraction rules.
[[corner]]
name = "SS"
role = "slow"
rc   = "max"

[[corner]]
name = "TT"
role = "typical"
rc   = "nom"

[[corner]]
name = "FF"
role = "fast"
rc   = "min"

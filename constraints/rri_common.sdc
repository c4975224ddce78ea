# -----------------------------------------------------------------------------
# rri_common.sdc  Margins, port environment and reset pins
# -----------------------------------------------------------------------------

# Units are those of the ASAP7 Liberty: ps and fF

# -----------------------------------------------------------------------------
# Margins
# -----------------------------------------------------------------------------

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# Both macros have a typical view only, so they carry twice the derate
set macro_cells [get_lib_cells {*/fakeregfile_64x64 */fakeram_32x46}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late  -cell_delay 1.10 $macro_cells

# -----------------------------------------------------------------------------
# Port environment
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------

set reset_ports [get_ports {core_rst_n reg_rst_n}]

# Both resets are asynchronous at the pins and enter two-flop synchronizers,
# so the pin to first stage wire is bounded instead of given a clocked budget
set_max_delay 1000 -ignore_clock_latency -from $reset_ports

# No hold relation exists between an asynchronous pin and the synchronizer
set_false_path -hold -from $reset_ports

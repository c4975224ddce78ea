# -----------------------------------------------------------------------------
# rri_1g/shift.sdc  Scan shift mode constraints of the 1 GHz grade
# -----------------------------------------------------------------------------

# Shift runs both clocks at 10 ns in either grade, so this is ../rri_shift.sdc
# with the path to the shared file

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# The tester drives both clock pins from one source, in phase, so the two
# clocks are timed as one: no clock group, false path or delay bound stands
# between them, and each chain hop through a lockup latch keeps its setup and
# hold check over both trees
create_clock -name core_clk -period 10000 -waveform {0 5000} [get_ports core_clk]
create_clock -name reg_clk  -period 10000 -waveform {0 5000} [get_ports reg_clk]

# Margins, port environment and reset pins
source [file join [file dirname [info script]] .. rri_common.sdc]

# -----------------------------------------------------------------------------
# Test controls
# -----------------------------------------------------------------------------

# Shift mode: every scan flop takes its scan input and every clock gate is
# open. The layout flow may set RRI_SCAN_FREE to leave the enable free, as in
# its functional timing, when it repairs hold in this mode
if {![info exists ::env(RRI_SCAN_FREE)]} {
  set_case_analysis 1 [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Port budgets from the mean clock arrival
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside  [at_mean_arrival reg_clk]

set core_in  [get_ports -filter "direction == input" {dec_* rob_* res* br_* scan_*}]
set core_out [get_ports -filter "direction == output" {dec_* rob_* iss* scan_*}]
set_input_delay  {*}$core_outside -max 4000 $core_in
set_input_delay  {*}$core_outside -min 0    $core_in
set_output_delay {*}$core_outside -max 4000 $core_out
set_output_delay {*}$core_outside -min 0    $core_out

set cfg_in  [get_ports -filter "direction == input"  cfg_*]
set cfg_out [get_ports -filter "direction == output" cfg_*]
set_input_delay  {*}$reg_outside -max 4000 $cfg_in
set_input_delay  {*}$reg_outside -min 0    $cfg_in
set_output_delay {*}$reg_outside -max 4000 $cfg_out
set_output_delay {*}$reg_outside -min 0    $cfg_out

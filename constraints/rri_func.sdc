# -----------------------------------------------------------------------------
# rri_func.sdc  Functional mode constraints
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name core_clk -period 1111  [get_ports core_clk]
create_clock -name reg_clk  -period 10000 [get_ports reg_clk]

# Margins, port environment and reset pins
source [file join [file dirname [info script]] rri_common.sdc]

# -----------------------------------------------------------------------------
# Register port crossings
# -----------------------------------------------------------------------------

set core_clock [get_clocks core_clk]
set reg_clock  [get_clocks reg_clk]

# In this mode the two clocks come from unrelated sources. The request and the
# acknowledge flag pass two-flop synchronizers, and the handshake holds the
# request fields and read data stable while the other side samples them, so
# each crossing wire only needs a bounded delay
set_max_delay 1000 -ignore_clock_latency -from $reg_clock  -to $core_clock
set_max_delay 1000 -ignore_clock_latency -from $core_clock -to $reg_clock

# The two clocks have no phase relation, so no hold check applies across them
set_false_path -hold -from $reg_clock  -to $core_clock
set_false_path -hold -from $core_clock -to $reg_clock

# -----------------------------------------------------------------------------
# Test controls
# -----------------------------------------------------------------------------

# Scan is off in functional mode. The layout flow may set RRI_SCAN_FREE to
# leave the enable free, so that shift paths get hold repair there too
if {![info exists ::env(RRI_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Port budgets from the mean clock arrival
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside  [at_mean_arrival reg_clk]

# Decode link (west)
set dec_in [get_ports -filter "direction == input" dec_*]
set_input_delay  {*}$core_outside -max 445 $dec_in
set_input_delay  {*}$core_outside -min 0   $dec_in
set_output_delay {*}$core_outside -max 500 [get_ports dec_ready]
set_output_delay {*}$core_outside -min 0   [get_ports dec_ready]

# Reorder buffer (north)
set rob_out [get_ports -filter "direction == output" rob_*]
set_output_delay {*}$core_outside -max 500 $rob_out
set_output_delay {*}$core_outside -min 0   $rob_out
set_input_delay  {*}$core_outside -max 445 [get_ports rob_free_*]
set_input_delay  {*}$core_outside -min 0   [get_ports rob_free_*]

# Issue and result ports (east)
set_output_delay {*}$core_outside -max 390 [get_ports iss*]
set_output_delay {*}$core_outside -min 0   [get_ports iss*]
set_input_delay  {*}$core_outside -max 555 [get_ports res*]
set_input_delay  {*}$core_outside -min 0   [get_ports res*]

# Branch port (south)
set_input_delay  {*}$core_outside -max 610 [get_ports br_*]
set_input_delay  {*}$core_outside -min 0   [get_ports br_*]

# Scan ports (south), idle in this mode
set scan_in_ports [get_ports {scan_en scan_in*}]
set_input_delay  {*}$core_outside -max 555 $scan_in_ports
set_input_delay  {*}$core_outside -min 0   $scan_in_ports
set_output_delay {*}$core_outside -max 500 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0   [get_ports scan_out*]

# Register port (south), reg_clk
set cfg_in  [get_ports -filter "direction == input"  cfg_*]
set cfg_out [get_ports -filter "direction == output" cfg_*]
set_input_delay  {*}$reg_outside -max 4000 $cfg_in
set_input_delay  {*}$reg_outside -min 0    $cfg_in
set_output_delay {*}$reg_outside -max 4000 $cfg_out
set_output_delay {*}$reg_outside -min 0    $cfg_out

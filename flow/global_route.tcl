# -----------------------------------------------------------------------------
# global_route.tcl  Global routing and repair on routed estimates
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage_corners cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
check_constraints 1

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $layout_dir/global_route_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin_route

# Setup repair may take out a repair buffer that served as a port's buffer
# and join the port to logic. Where the grade asks for it, such a port gets
# a buffer of its own again, which repair keeps, and setup is repaired around
# it.
if {[info exists repair_port_buffers] && $repair_port_buffers} {
  buffer_logic_ports $port_buffer $clock_ports
  repair_timing -setup -setup_margin $setup_margin_route
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_l_utilization global_route
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 1 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -setup -corner slow -digits 1
report_clock_skew -hold -corner fast -digits 1

# The kit's technology LEF carries no antenna rules, so this reads zero
puts "antenna violations: [check_antennas]"

check_supplies
check_unique_names

save_stage global_route

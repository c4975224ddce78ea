# -----------------------------------------------------------------------------
# detail_route.tcl  Detailed routing of rri
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage_corners global_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

detailed_route -output_drc $layout_dir/detail_route_drc.rpt -verbose 1 \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

drt::check_drc -output_file $layout_dir/detail_route_check.rpt
set channel [open $layout_dir/detail_route_check.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "router violations: $violations"
puts "antenna violations: [check_antennas]"

check_supplies
check_unique_names

save_stage detail_route

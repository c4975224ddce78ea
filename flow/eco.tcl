# -----------------------------------------------------------------------------
# eco.tcl  Timing repair on the routed and extracted database
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage_corners detail_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

extract_for_timing detail_route
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Only the cells that the repair adds or resizes may move, so the rest of the
# routing stands
set cells_before [llength [$block getInsts]]
set standing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend standing $inst
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin_eco

# In shift both clocks come from one source, so a reg_clk launch meets a
# core_clk capture behind the longer core_clk tree. These paths are hold-false
# in func, so their hold is repaired here under the shift constraints.
switch_constraints [shift_constraints]
puts [format "shift hold worst slack before repair %.1f" [worst_slack -min]]
repair_timing -hold -hold_margin $hold_margin_eco
puts [format "shift hold worst slack after repair %.1f" [worst_slack -min]]
switch_constraints $::env(LAYOUT_SDC)

repair_timing -setup -setup_margin $setup_margin_eco

# A port whose buffer a repair took out gets a kept buffer of its own again
buffer_logic_ports $port_buffer $clock_ports

foreach inst $standing {
  $inst setPlacementStatus PLACED
}
set new_cells [expr {[llength [$block getInsts]] - $cells_before}]
detailed_placement
check_placement -verbose
global_route -end_incremental

detailed_route -output_drc $layout_dir/eco_drc.rpt -verbose 1 \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

puts "eco cells added: $new_cells"
extract_for_timing eco
report_l_utilization eco
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay min -corner fast -group_path_count 1 -digits 1

check_supplies
check_unique_names

save_stage eco

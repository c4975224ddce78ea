# -----------------------------------------------------------------------------
# detail_place.tcl  Electrical repair and legal placement of rri
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage scan_stitch
read_constraints
check_constraints 1

# Spare islands, where the grade asks for them, ahead of repair and
# legalization
if {[info exists spare_pitch]} {
  source $flow_dir/spares.tcl
  place_spare_islands
}

# Repair builds the scan enable's buffer tree with the other slew, load and
# fanout fixes, on wires estimated from the global placement
estimate_parasitics -placement
repair_design

detailed_placement

# Setup repair ahead of the tree, because the placed worst paths were chains
# of x1 adders and long unbuffered nets, which sizing, threshold swaps and
# buffers mend
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_l_utilization detail_place
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

set enable_net [[[ord::get_db_block] findBTerm $scan_enable_port] getNet]
puts "scan enable port load pins: [llength [$enable_net getITerms]]"

report_threshold_mix

check_supplies
check_unique_names

save_stage detail_place

# Netlist for the equivalence check, without the taps, which have no function
write_verilog -remove_cells [list $tap_master] $layout_dir/detail_place.v

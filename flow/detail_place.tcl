# -----------------------------------------------------------------------------
# detail_place.tcl  Electrical repair and legal placement of rri
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage scan_stitch
read_constraints

# Repair builds the scan enable's buffer tree with the other slew, load and
# fanout fixes, on wires estimated from the global placement
estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_l_utilization detail_place
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

set enable_net [[[ord::get_db_block] findBTerm $scan_enable_port] getNet]
puts "scan enable port load pins: [llength [$enable_net getITerms]]"

save_stage detail_place

# Netlist for the equivalence check, without the taps, which have no function
write_verilog -remove_cells [list $tap_master] $layout_dir/detail_place.v

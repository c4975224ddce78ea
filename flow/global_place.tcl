# -----------------------------------------------------------------------------
# global_place.tcl  Timing-driven global placement of rri
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage scan_swap
read_constraints
check_constraints 0

global_placement -timing_driven -density $place_density

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_l_utilization global_place
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1

save_stage global_place

# -----------------------------------------------------------------------------
# final.tcl  Fill, final views and extracted timing of rri
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage_corners $::env(LAYOUT_FINAL_FROM)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

# Fillers without decaps: a decap placed after routing can break the spacing
# to wires over it
filler_placement $filler_cells
global_connect
check_placement -verbose

report_l_utilization final
report_threshold_mix
check_supplies
check_unique_names

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches from the
# database
save_stage final
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $layout_dir/final.v

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------

extract_for_timing final
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -setup -corner slow -digits 1
report_clock_skew -hold -corner fast -digits 1
report_clock_latency -corner slow -digits 1
report_clock_latency -corner fast -digits 1

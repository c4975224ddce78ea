# -----------------------------------------------------------------------------
# final.tcl  Refill, views and extracted timing after the ECO
# -----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] common.tcl]

load_eco_stage $layout_dir/repair.odb

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement -verbose

report_l_utilization eco_final
report_threshold_mix
check_supplies
check_unique_names

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

save_stage final
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $layout_dir/final.v

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------

extract_for_timing final
report_timing_summary
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -fields {slew cap fanout} -digits 1
report_clock_skew -setup -corner slow -digits 1
report_clock_skew -hold -corner fast -digits 1
report_clock_latency -corner slow -digits 1
report_clock_latency -corner fast -digits 1

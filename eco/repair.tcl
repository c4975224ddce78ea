# -----------------------------------------------------------------------------
# repair.tcl  Timing and electrical repair under the updated RC
# -----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] common.tcl]

load_eco_stage $layout_dir/swap.odb
set block [ord::get_db_block]
set start [instance_states]

# -----------------------------------------------------------------------------
# Timing on the routed wires
# -----------------------------------------------------------------------------

extract_for_timing repair_start
puts "timing under the updated kit before repair"
report_eco_timing
report_clock_skew -setup -corner slow -digits 1
report_clock_skew -hold -corner fast -digits 1

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Only what the repair adds or resizes may move, so the rest of the routing
# stands. Fillers go first and come back in the final stage.
remove_fillers
set standing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend standing [$inst getName]
    $inst setPlacementStatus LOCKED
  }
}

# Each repair runs only where its limit is missed, so that the ECO makes the
# fewest edits. Hold is repaired only where it is missed, because the router
# pads every endpoint under the margin once asked, and a margin met narrowly
# is met at sign-off too (flow and sign-off hold agreed within 1 ps on the
# frozen layout). Setup is tried first by sizes and thresholds alone, which
# change no net, and only then with buffers. No buffer is taken out.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
                      + [sta::max_fanout_violation_count]}]
set hold_slack [worst_slack -min]
set setup_slack [worst_slack -max]
puts [format "before repair: %d slew, capacitance and fanout violations, hold %.1f ps, setup %.1f ps" \
  $electrical $hold_slack $setup_slack]

global_route -start_incremental
if {$electrical} {
  repair_design
}
if {$hold_slack < 0} {
  repair_timing -hold -hold_margin $eco_hold_margin
}
if {$setup_slack < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_buffer_removal \
    -skip_gate_cloning -skip_pin_swap -skip_last_gasp
  set setup_slack [worst_slack -max]
  puts [format "setup after sizing alone: %.1f ps" $setup_slack]
}
if {$setup_slack < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal -skip_last_gasp
}

# New and resized cells are legalized around the locked rest
foreach name [changed_instances $start] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
check_placement -verbose
foreach name $standing {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "repair removed $name"
  }
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

detailed_route -output_drc $layout_dir/repair_drc.rpt -verbose 1 \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

set changed [changed_instances $start]
puts "eco cells added or changed by the repair: [llength $changed]"
extract_for_timing repair
puts "timing under the updated kit after repair"
report_eco_timing

drt::check_drc -output_file $layout_dir/repair_check.rpt
set channel [open $layout_dir/repair_check.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "router violations: $violations"

check_supplies
check_unique_names

save_stage repair

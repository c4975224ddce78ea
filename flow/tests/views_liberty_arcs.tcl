# -----------------------------------------------------------------------------
# views_liberty_arcs.tcl  Pins and timing arcs of a block's timing model
# -----------------------------------------------------------------------------

read_liberty $::env(VIEWS_LIBERTY)

set cells [get_lib_cells -quiet */$::env(VIEWS_MACRO)]
if {[llength $cells] != 1} {
  error "expected one cell $::env(VIEWS_MACRO), found [llength $cells]"
}
set cell [lindex $cells 0]

set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  puts "port [$port name] [get_property $port direction] [expr {[$port is_pwr_gnd] ? "supply" : "signal"}]"
}
$ports finish

foreach arcs [$cell timing_arc_sets] {
  puts "arc [[$arcs from] name] [[$arcs to] name] [string map {" " _} [$arcs role]] [expr {[$arcs sdf_cond] eq "" ? "-" : "early"}]"
}

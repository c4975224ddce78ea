# -----------------------------------------------------------------------------
# worst_paths.tcl  Worst setup paths of a stage, by launch and capture
# -----------------------------------------------------------------------------

# Writes the worst setup path of each of the PATHS_COUNT worst endpoints at
# SS: slack, clock arrival at the launch and capture registers, pessimism
# removed, the path's depth in cells and its start and end. Environment:
# LAYOUT_DIR, LAYOUT_SDC, PATHS_STAGE (a stage database in LAYOUT_DIR),
# PATHS_COUNT and PATHS_OUT. Before the tree the clocks are ideal and wires
# are placement estimates; from the tree on the clocks are propagated, and
# after routing the stage's SPEF is read.

source [file join [file dirname [info script]] common.tcl]

foreach name {PATHS_STAGE PATHS_COUNT PATHS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set stage $::env(PATHS_STAGE)
set routed [expr {$stage in {detail_route eco final}}]
set built [expr {$stage ni {floorplan power_grid scan_swap global_place scan_stitch detail_place}}]

load_stage $stage
if {$built} {
  set ::clock_tree_built 1
}
read_constraints

# The stages leave the scan enable free; these paths are the functional
# mode's, as the sign-off times them
set_case_analysis 0 [get_ports scan_en]
if {$built} {
  set_propagated_clock [all_clocks]
}
if {$routed} {
  read_spef $layout_dir/$stage.spef
} elseif {$stage eq "global_route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

puts "worst paths of $stage at SS"
report_worst_slack -max -digits 1

proc number {text} {
  if {![string is double -strict $text]} { error "not a number: $text" }
  return $text
}

# The search gives so many paths in each path group; the worst of all are kept
set found [sta::find_timing_paths -path_delay max -group_path_count $::env(PATHS_COUNT) -endpoint_path_count 1 \
  -sort_by_slack]
set ranked [lsort -real -index 0 [lmap path_end $found { list [$path_end slack] $path_end }]]
set ends [lmap item [lrange $ranked 0 [expr {$::env(PATHS_COUNT) - 1}]] { lindex $item 1 }]
if {[llength $ends] < $::env(PATHS_COUNT)} {
  error "[llength $ends] paths found, $::env(PATHS_COUNT) asked"
}

set out [open $::env(PATHS_OUT) w]
puts $out [join {slack launch_clock capture_clock crpr cells startpoint endpoint} \t]
foreach path_end $ends {
  set endpoint [get_full_name [$path_end pin]]
  tee -quiet -variable text [list report_checks -path_delay max -to [$path_end pin] -format full -digits 3]
  set clock_delays {}
  set crpr 0.0
  set slack ""
  set startpoint ""
  set cells 0
  set arrived 0
  foreach line [split $text \n] {
    if {[regexp {^Startpoint: (\S+)} $line -> startpoint]} continue
    if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $line -> value]} {
      lappend clock_delays [number $value]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> value]} {
      set crpr [number $value]
    } elseif {[regexp {data arrival time} $line]} {
      set arrived 1
    } elseif {!$arrived && [regexp {^\s*-?[0-9.]+\s+-?[0-9.]+\s+[v^]\s+\S+/\S+\s+\(} $line]} {
      incr cells
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> value]} {
      set slack [number $value]
    }
  }
  # A path under a delay limit that ignores the clock tree has no clock
  # arrival on either side
  set limited [regexp -line {^\s*-?[0-9.]+\s+-?[0-9.]+\s+max_delay$} $text]
  if {$slack eq "" || [llength $clock_delays] > 2 || ([llength $clock_delays] == 0 && !$limited)} {
    puts $text
    error "cannot read the path to $endpoint"
  }
  if {[llength $clock_delays] == 2} {
    lassign $clock_delays launch capture
  } elseif {[llength $clock_delays] == 1} {
    set launch port
    set capture [lindex $clock_delays 0]
  } else {
    set launch none
    set capture none
  }
  puts $out [join [list $slack $launch $capture $crpr [expr {$cells / 2}] $startpoint $endpoint] \t]
}
close $out
puts "paths written: [llength $ends] ($::env(PATHS_OUT))"

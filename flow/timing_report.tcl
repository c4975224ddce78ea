# -----------------------------------------------------------------------------
# timing_report.tcl  Slack of chosen endpoints on a routed database
# -----------------------------------------------------------------------------

# Times one database at one corner and writes, for each endpoint of a list,
# its worst path's slack, data arrival and required time, the clock arrival
# at its launch and capture registers and the pessimism removed. Environment:
#
#   TIMING_DB       database to time
#   TIMING_KIT      installed, or the folder of the updated kit (eco/kit.mk)
#   TIMING_CORNER   slow (setup is reported) or fast (hold)
#   TIMING_SETUP    stage: as the routed stages time (both corners in one
#                   session, constraints read before the wires, the scan
#                   enable free, the stage's own SPEF in TIMING_SPEF)
#                   signoff: as the sign-off times (this corner alone, the
#                   sign-off's extraction, gate inputs timed one by one,
#                   constraints read after the wires, the scan enable held
#                   at 0 in the functional mode)
#   TIMING_SPEF     stage: the stage's SPEF. signoff: where the extraction
#                   is written, or read if it exists already
#   TIMING_ENDS     file of endpoint pins, one a line
#   TIMING_OUT      results, tab-separated
#   LAYOUT_SDC      functional constraints

source [file join [file dirname [info script]] common.tcl]

foreach name {TIMING_DB TIMING_KIT TIMING_CORNER TIMING_SETUP TIMING_SPEF TIMING_ENDS TIMING_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set corner $::env(TIMING_CORNER)
set setup  $::env(TIMING_SETUP)
set kit    $::env(TIMING_KIT)
if {$corner ni {slow fast}} { error "TIMING_CORNER is $corner, not slow or fast" }
if {$setup ni {stage signoff}} { error "TIMING_SETUP is $setup, not stage or signoff" }

# Liberty, RC file and rules of the installed or the updated kit
if {$kit eq "installed"} {
  set setrc $platform_dir/setRC.tcl
  set rules $platform_dir/rcx_patterns.rules
  proc liberty_files {tag flavour} {
    global platform_dir
    set vt [dict get {R RVT L LVT SL SLVT} $flavour]
    lmap group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      string cat $platform_dir/lib/NLDM/asap7sc7p5t_ [format $group $vt $tag]
    }
  }
} else {
  set setrc $kit/setRC.tcl
  set rules $kit/rcx_patterns.rules
  proc liberty_files {tag flavour} {
    global kit
    set vt [dict get {R RVT L LVT SL SLVT} $flavour]
    lmap group {AO INVBUF OA SIMPLE SEQ} {
      set files [glob -nocomplain $kit/lib/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib]
      if {[llength $files] != 1} { error "expected one $group $vt $tag Liberty in $kit/lib, found [llength $files]" }
      lindex $files 0
    }
  }
}
foreach path [list $setrc $rules] {
  if {![file exists $path]} { error "$path is missing" }
}

proc read_macro_liberty {args} {
  global platform_dir
  read_liberty {*}$args $platform_dir/lib/NLDM/fakeram_32x46.lib
  read_liberty {*}$args $platform_dir/lib/NLDM/fakeregfile_64x64.lib
}

proc read_sdc_checked {} {
  tee -quiet -variable messages [list read_sdc $::env(LAYOUT_SDC)]
  puts -nonewline $messages
  set unmatched [lsearch -all -inline -regexp [split $messages \n] {not found|does nothing}]
  if {[llength $unmatched]} {
    error "[llength $unmatched] constraints match nothing, the first: [lindex $unmatched 0]"
  }
}

read_db $::env(TIMING_DB)
set flavours [flavours_of_block]
set ::clock_tree_built 1

if {$setup eq "stage"} {
  define_corners slow fast
  foreach {name tag} {slow SS fast FF} {
    foreach flavour $flavours {
      foreach file [liberty_files $tag $flavour] { read_liberty -corner $name $file }
    }
    read_macro_liberty -corner $name
  }
  set ::env(RRI_SCAN_FREE) 1
  read_sdc_checked
  source $setrc
  set_propagated_clock [all_clocks]
  if {![file exists $::env(TIMING_SPEF)]} { error "stage SPEF $::env(TIMING_SPEF) is missing" }
  foreach name {slow fast} { read_spef -corner $name $::env(TIMING_SPEF) }
  set corner_words [list -corner $corner]
} else {
  set tag [dict get {slow SS fast FF} $corner]
  foreach flavour $flavours {
    foreach file [liberty_files $tag $flavour] { read_liberty $file }
  }
  read_macro_liberty
  if {![file exists $::env(TIMING_SPEF)]} {
    extract_as_signoff $::env(TIMING_SPEF) $rules $setrc
  }
  read_spef $::env(TIMING_SPEF)
  set flow_timer signoff
  apply_flow_timer
  unset -nocomplain ::env(RRI_SCAN_FREE)
  read_sdc_checked
  source $setrc
  set_propagated_clock [all_clocks]
  set corner_words {}
}

set side [expr {$corner eq "slow" ? "max" : "min"}]
puts "timing of $::env(TIMING_DB) at the $corner corner, $setup setup"
report_worst_slack -$side -digits 2

# -----------------------------------------------------------------------------
# Endpoints
# -----------------------------------------------------------------------------

proc number {text} {
  if {![string is double -strict $text]} { error "not a number: $text" }
  return $text
}

set channel [open $::env(TIMING_ENDS)]
set ends [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel
if {![llength $ends]} { error "$::env(TIMING_ENDS) names no endpoint" }

set out [open $::env(TIMING_OUT) w]
puts $out [join {endpoint slack arrival required launch_clock capture_clock crpr uncertainty startpoint} \t]
foreach name $ends {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { error "endpoint $name is not in the database" }
  tee -quiet -variable text [list report_checks -path_delay $side -to $pin {*}$corner_words -format full -digits 3]
  set clock_delays {}
  set arrival ""
  set required ""
  set slack ""
  set crpr 0.0
  set uncertainty 0.0
  set startpoint ""
  set input_delay ""
  foreach line [split $text \n] {
    if {[regexp {^Startpoint: (\S+)} $line -> startpoint]} continue
    if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $line -> value]} {
      lappend clock_delays [number $value]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> value]} {
      set crpr [number $value]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $line -> value]} {
      set uncertainty [number $value]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+. input external delay} $line -> value]} {
      set input_delay [number $value]
    } elseif {$arrival eq "" && [regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> value]} {
      set arrival [number $value]
    } elseif {$required eq "" && [regexp {^\s*(-?[0-9.]+)\s+data required time} $line -> value]} {
      set required [number $value]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> value]} {
      set slack [number $value]
    }
  }
  if {$slack eq "" || $arrival eq "" || $required eq ""} {
    puts $text
    error "no timed path ends at $name"
  }
  # An input port's path has no launch register; its budget counts from the
  # reference register's arrival, which the report folds into the delay
  if {[llength $clock_delays] == 2} {
    lassign $clock_delays launch capture
  } elseif {[llength $clock_delays] == 1} {
    set launch "port"
    set capture [lindex $clock_delays 0]
  } else {
    puts $text
    error "[llength $clock_delays] clock network delays in the path to $name"
  }
  puts $out [join [list $name $slack $arrival $required $launch $capture $crpr $uncertainty $startpoint] \t]
}
close $out
puts "endpoints reported: [llength $ends]"

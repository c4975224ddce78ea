# -----------------------------------------------------------------------------
# port_skew.tcl  Clock arrival at the port registers of rri
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

if {![info exists ::env(PORT_SKEW_STAGE)] || $::env(PORT_SKEW_STAGE) eq ""} {
  error "PORT_SKEW_STAGE names no stage database to load"
}
set stage $::env(PORT_SKEW_STAGE)
set corner slow
if {[info exists ::env(PORT_SKEW_CORNER)] && $::env(PORT_SKEW_CORNER) ne ""} {
  set corner $::env(PORT_SKEW_CORNER)
}

# Port registers must lie within 5 % of the period or 30 ps of their clock's
# mean arrival. The smaller of the two is held, so that a pass here passes
# under either reading of that rule.
set share_of_period   0.05
set offset_limit_ps   30.0

# A built tree starts with a root buffer at each clock port and ends in
# clusters of sinks, 56 at most on the trees built so far. More than this many
# on one net means the registers still hang on a port or gate net.
set max_leaf_sinks    150

set port_groups {
  dec_   dec_*
  rob_   rob_*
  iss    iss*
  res    res*
  br_    br_*
  cfg_   cfg_*
  scan_  scan_*
  rst    *_rst_n
}

# scan_en is held by case analysis in both modes, so every scan flop it
# reaches starts no timed port path
set static_ports {scan_en}

# -----------------------------------------------------------------------------
# Database and one corner
# -----------------------------------------------------------------------------

# A speed grade's settings may give their own kit's reader
if {[info procs read_fast_liberty] eq ""} {
  proc read_fast_liberty {flavours} {
    global platform_dir
    set lib_dir $platform_dir/lib/NLDM
    foreach flavour $flavours {
      set tag [dict get {R RVT L LVT SL SLVT} $flavour]
      foreach group {AO_%s_FF_nldm_211120.lib.gz INVBUF_%s_FF_nldm_220122.lib.gz OA_%s_FF_nldm_211120.lib.gz
                     SIMPLE_%s_FF_nldm_211120.lib.gz SEQ_%s_FF_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $tag]
      }
    }
    read_liberty $lib_dir/fakeram_32x46.lib
    read_liberty $lib_dir/fakeregfile_64x64.lib
  }
}

switch -- $corner {
  slow {
    load_stage $stage
  }
  fast {
    read_db $layout_dir/$stage.odb
    read_fast_liberty [flavours_of_block]
    set_dont_use $dont_use_cells
  }
  default {
    error "PORT_SKEW_CORNER is $corner, not slow or fast"
  }
}

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

puts "port skew of $stage at the $corner corner"

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------

# Walk each clock from its port through buffers, inverters and clock gates,
# counting the sinks on the port net and on the widest net
set block [ord::get_db_block]
set unbuilt {}
set clock_ports {}
set clock_drivers {}
foreach clock [all_clocks] {
  set clock_name [get_property $clock name]
  foreach port [get_property $clock sources] {
    lappend clock_ports [get_property $port full_name]
    set port_net [[$block findBTerm [get_property $port full_name]] getNet]
    set frontier [list $port_net]
    set widest 0
    set widest_net ""
    set port_sinks 0
    while {[llength $frontier]} {
      set net [lindex $frontier end]
      set frontier [lrange $frontier 0 end-1]
      set sinks 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set clock_drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$net getName]
        }
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        set cell_name [$master getName]
        if {![$master isBlock] && [regexp {^(BUF|INV|CKINV|HB|ICG)} $cell_name]
            && [[$iterm getMTerm] getName] in {A CLK}} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend frontier [$output getNet]
            }
          }
          if {![string match ICG* $cell_name]} continue
        }
        incr sinks
      }
      if {$net eq $port_net} {
        set port_sinks $sinks
      }
      if {$sinks > $widest} {
        set widest $sinks
        set widest_net [$net getName]
      }
    }
    if {$port_sinks} {
      lappend unbuilt "$clock_name port drives $port_sinks clock pins without a root buffer"
    } elseif {$widest > $max_leaf_sinks} {
      lappend unbuilt "$clock_name net $widest_net drives $widest clock pins, over $max_leaf_sinks"
    } else {
      puts "$clock_name tree: its widest net drives $widest clock pins"
    }
  }
}
if {[llength $unbuilt]} {
  foreach line $unbuilt {
    puts "clock tree not built: $line"
  }
  puts "FAIL: the clock tree of $stage is not built, so port register skew cannot be judged"
  exit 1
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

if {[info exists ::env(PORT_SKEW_SPEF)] && $::env(PORT_SKEW_SPEF) ne ""} {
  read_spef $::env(PORT_SKEW_SPEF)
  puts "parasitics read from $::env(PORT_SKEW_SPEF)"
} else {
  estimate_parasitics -placement
  puts "parasitics estimated from the placement"
}

# A clock net left out of a SPEF times as a bare pin and pulls its registers
# early, so every net of the tree below the port must carry parasitics
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts "FAIL: the parasitic annotation report could not be read"
  exit 1
}
set bare {}
foreach line [split $annotation \n] {
  if {[regexp {^\s+(\S+)$} $line -> driver] && [dict exists $clock_drivers $driver]} {
    lappend bare [dict get $clock_drivers $driver]
  }
}
if {[llength $bare]} {
  puts "FAIL: [llength $bare] clock nets have no parasitics, the first: [lindex $bare 0]"
  exit 1
}
puts "parasitics on every clock net below the ports ($unannotated drivers unannotated elsewhere)"

# -----------------------------------------------------------------------------
# Clock arrival at every register
# -----------------------------------------------------------------------------

# Arrival is taken midway between the early and the late clock path, as the
# port budgets take it. Macros and clock gates are no sinks of the mean.
set arrival {}
set clock_of {}
foreach clock [all_clocks] {
  set clock_name [get_property $clock name]
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set pin_name [get_property $pin full_name]
    regsub {/[^/]+$} $pin_name {} inst_name
    if {[[[$block findInst $inst_name] getMaster] isBlock]} continue
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      puts "FAIL: no clock arrival at $pin_name"
      exit 1
    }
    set time [expr {($early + $late) / 2.0}]
    dict set arrival $inst_name $time
    dict set clock_of $inst_name $clock_name
    set total [expr {$total + $time}]
    incr count
  }
  if {!$count} {
    puts "FAIL: $clock_name reaches no register"
    exit 1
  }
  set period [get_property $clock period]
  dict set clock_mean $clock_name [expr {$total / $count}]
  dict set clock_limit $clock_name [expr {min($share_of_period * $period, $offset_limit_ps)}]
  puts [format "%-9s %6d registers  mean %7.1f ps  period %7.1f ps  limit %5.1f ps" $clock_name $count \
    [dict get $clock_mean $clock_name] $period [dict get $clock_limit $clock_name]]
}

# -----------------------------------------------------------------------------
# Port groups
# -----------------------------------------------------------------------------

set grouped {}
set offenders {}
set judged {}
puts [format "%-8s %-9s %9s %8s %8s %8s %8s %10s" group clock registers "min ps" "max ps" "mean ps" \
  "spread" "off mean"]
foreach {label pattern} $port_groups {
  set inputs {}
  set outputs {}
  foreach port [get_ports $pattern] {
    set name [get_property $port full_name]
    if {$name in $clock_ports || $name in $static_ports} continue
    lappend grouped $name
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set cells {}
  if {[llength $outputs]} {
    lappend cells {*}[get_fanin -to $outputs -startpoints_only -only_cells]
  }
  if {[llength $inputs]} {
    lappend cells {*}[get_fanout -from $inputs -endpoints_only -only_cells]
  }
  set members {}
  foreach cell $cells {
    set inst_name [get_property $cell full_name]
    if {[dict exists $arrival $inst_name]} {
      dict set members [dict get $clock_of $inst_name] $inst_name 1
    }
  }
  if {![dict size $members]} {
    puts [format "%-8s %-9s %9d" $label - 0]
    continue
  }
  dict for {clock_name registers} $members {
    set mean [dict get $clock_mean $clock_name]
    set limit [dict get $clock_limit $clock_name]
    set times [lmap inst_name [dict keys $registers] { dict get $arrival $inst_name }]
    set worst 0.0
    foreach inst_name [dict keys $registers] {
      set off [expr {[dict get $arrival $inst_name] - $mean}]
      if {abs($off) > abs($worst)} {
        set worst $off
      }
      if {abs($off) > $limit} {
        dict set offenders $inst_name [list [expr {abs($off)}] $inst_name $clock_name $off]
      }
      dict set judged $inst_name 1
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set group_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "%-8s %-9s %9d %8.1f %8.1f %8.1f %8.1f %+10.1f" $label $clock_name [llength $times] \
      $low $high $group_mean [expr {$high - $low}] $worst]
  }
}

# Every signal port must fall in a group
set strays {}
foreach port [get_ports *] {
  set name [get_property $port full_name]
  if {[[$block findBTerm $name] getSigType] in {POWER GROUND}} continue
  if {$name ni $grouped && $name ni $clock_ports && $name ni $static_ports} {
    lappend strays $name
  }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {[llength $strays]} {
  puts "FAIL: [llength $strays] ports in no group, the first: [lindex $strays 0]"
  exit 1
}
if {![dict size $judged]} {
  puts "FAIL: no register on a port path"
  exit 1
}
if {[dict size $offenders]} {
  foreach offender [lrange [lsort -real -decreasing -index 0 [dict values $offenders]] 0 9] {
    lassign $offender distance inst_name clock_name off
    puts [format "  %+7.1f ps  %s (%s)" $off $inst_name $clock_name]
  }
  puts "FAIL: [dict size $offenders] of [dict size $judged] port registers lie further from their clock's mean\
    than the limit"
  exit 1
}
puts "PASS: all [dict size $judged] port registers lie within the limit of their clock's mean at the $corner corner"

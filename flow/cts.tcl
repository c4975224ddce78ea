# -----------------------------------------------------------------------------
# cts.tcl  Clock trees and post-tree repair of rri
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage_corners detail_place
read_constraints

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Macro clock pins off the tree
# -----------------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers around them. Their clock pins leave the clock
# net here and join the register tree's nearest leaf once it is built. A
# macro clock that runs through a gate of its own leaves with that gate, so
# the gate's clock pin is taken off instead. Each entry: the pin to connect
# again, its clock net, and the macro clock pin that places it.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $macro_clock_pin_names} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set sink $iterm
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set gate [$driver getInst]
      if {[string match ICG* [[$gate getMaster] getName]] && [llength [$net getITerms]] == 2} {
        set sink [$gate findITerm CLK]
        set net [$sink getNet]
      }
    }
    lappend macro_clock_pins [list $sink [$net getName] $iterm]
    $sink disconnect
  }
}
puts "macro clock pins taken off the clock nets: [llength $macro_clock_pins]"

# -----------------------------------------------------------------------------
# Trees
# -----------------------------------------------------------------------------

set_wire_rc -clock -layer $clock_wire_layer

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr $clock_ndr

# -----------------------------------------------------------------------------
# Macro clock pins on the register tree
# -----------------------------------------------------------------------------

# Leaves are nets that drive flop clock pins and that no clock gate precedes,
# so they carry the free-running clock at the registers' polarity
proc ungated_leaves {net_name} {
  set block [ord::get_db_block]
  set frontier [list [$block findNet $net_name]]
  set leaves {}
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    set flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} continue
      if {[$master isSequential]} {
        if {[string match {*DFF*} [$master getName]] || [string match {SDF*} [$master getName]]} {
          incr flops
        }
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend frontier [$output getNet]
        }
      }
    }
    if {$flops} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Each macro gets a buffer of its own beside its clock pins, a sibling of the
# nearest leaf buffer on the same parent net. The macro is then clocked at
# the depth of the registers around it, and no leaf takes on the long wires
# to a row of macros. A macro's own clock gate takes the buffer's place.
set pins_of {}
foreach entry $macro_clock_pins {
  lassign $entry sink net_name anchor
  set inst [$sink getInst]
  set owner [expr {[[$inst getMaster] isBlock] ? "macro [$inst getName]" : "gate [$inst getName]"}]
  dict lappend pins_of $owner $entry
}

set leaves_of {}
dict for {owner entries} $pins_of {
  lassign $owner kind owner_name
  set net_name [lindex $entries 0 1]
  if {![dict exists $leaves_of $net_name]} {
    set leaves {}
    foreach leaf [ungated_leaves $net_name] {
      set driver [net_driver $leaf]
      if {$driver eq "NULL"} continue
      set inputs [lsearch -all -inline -not [lmap pin [[$driver getInst] getITerms] {
        expr {[$pin isInputSignal] ? $pin : ""}}] {}]
      if {[llength $inputs] != 1} continue
      lassign [[$driver getInst] getLocation] x y
      lappend leaves [list [$driver getInst] [[lindex $inputs 0] getNet] $x $y]
    }
    if {![llength $leaves]} {
      error "clock net $net_name has no ungated leaf buffer for the macro clock pins"
    }
    dict set leaves_of $net_name $leaves
  }

  set box [[lindex $entries 0 2] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance inf
  foreach leaf [dict get $leaves_of $net_name] {
    lassign $leaf inst parent x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  lassign $best leaf_inst parent

  if {$kind eq "gate"} {
    set cell [$block findInst $owner_name]
    $cell swapMaster [[ord::get_db] findMaster $macro_clock_gate]
    [lindex $entries 0 0] connect $parent
  } else {
    set name "clkbuf_macro_[string map {. _ [ _ ] _ \\ {}} $owner_name]"
    set cell [odb::dbInst_create $block [$leaf_inst getMaster] $name]
    set clock_net [odb::dbNet_create $block "${name}_clk"]
    $clock_net setSigType CLOCK
    foreach pin [$cell getITerms] {
      if {[$pin isInputSignal]} {
        $pin connect $parent
      } elseif {[$pin isOutputSignal]} {
        $pin connect $clock_net
      }
    }
    foreach entry $entries {
      [lindex $entry 0] connect $clock_net
    }
  }
  $cell setLocation $pin_x $pin_y
  $cell setPlacementStatus PLACED
  puts [format "macro clock %s of %s, a sibling of %s %.1f um away" [[lindex $entries 0 2] getName] \
    [$cell getName] [$leaf_inst getName] [to_microns $best_distance]]
}
global_connect
detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

# Placement repair buffers most ports; the rest, such as inputs that reach a
# single gate and scan outputs that a functional flop drives, get one here
buffer_logic_ports $port_buffer $clock_ports
detailed_placement

# -----------------------------------------------------------------------------
# Port registers near the mean arrival
# -----------------------------------------------------------------------------

# The tree builder may hang a port register on a deep branch, such as a lone
# flop behind a chain of leaf buffers, 30 ps after the mean that the port
# budgets count from. Such a register moves to a free-running leaf nearby
# whose registers arrive nearest the mean. A register behind a clock gate
# stays, since its leaf carries the gated clock.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set clock_port_names {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    lappend clock_port_names [get_property $port full_name]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  set name [get_property $port full_name]
  if {$name ni $clock_port_names && $name ne $scan_enable_port} {
    lappend data_inputs $port
  }
}
set port_registers {}
foreach cell [concat [get_fanout -from $data_inputs -endpoints_only -only_cells] \
                     [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
  dict set port_registers [get_property $cell full_name] 1
}

proc clock_pin_arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

set moved 0
foreach clock [all_clocks] {
  set clock_name [get_property $clock name]
  set arrival {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst_name [file dirname [get_property $pin full_name]]
    if {[[[$block findInst $inst_name] getMaster] isBlock]} continue
    dict set arrival $inst_name [clock_pin_arrival $pin]
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrival]] / [dict size $arrival]}]

  set port_net_name [[[$block findBTerm [get_property [get_property $clock sources] full_name]] getNet] getName]
  set leaf_of {}
  foreach leaf [ungated_leaves $port_net_name] {
    set times {}
    foreach iterm [$leaf getITerms] {
      set name [[$iterm getInst] getName]
      if {[$iterm isInputSignal] && [dict exists $arrival $name]} {
        lappend times [dict get $arrival $name]
      }
    }
    set driver [net_driver $leaf]
    if {![llength $times] || $driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] x y
    dict set leaf_of [$leaf getName] [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $x $y]
  }

  set radius [to_dbu $port_register_radius]
  dict for {inst_name time} $arrival {
    if {![dict exists $port_registers $inst_name]} continue
    set off [expr {$time - $mean}]
    if {abs($off) <= $port_register_skew} continue
    set inst [$block findInst $inst_name]
    set clock_pin [$inst findITerm CLK]
    set net_name [[$clock_pin getNet] getName]
    if {![dict exists $leaf_of $net_name]} {
      puts [format "port register %s %+.1f ps off the %s mean stays behind its clock gate" $inst_name $off $clock_name]
      continue
    }
    lassign [$inst getLocation] x y
    set best ""
    set best_off $off
    dict for {leaf_name leaf} $leaf_of {
      lassign $leaf leaf_time leaf_x leaf_y
      if {$leaf_name eq $net_name || abs($leaf_x - $x) + abs($leaf_y - $y) > $radius} continue
      if {abs($leaf_time - $mean) < abs($best_off)} {
        set best $leaf_name
        set best_off [expr {$leaf_time - $mean}]
      }
    }
    if {$best eq ""} {
      puts [format "port register %s %+.1f ps off the %s mean has no nearer leaf" $inst_name $off $clock_name]
      continue
    }
    $clock_pin disconnect
    $clock_pin connect [$block findNet $best]
    incr moved
    puts [format "port register %s moves from %s (%+.1f ps) to %s (%+.1f ps)" $inst_name $net_name $off $best $best_off]
  }
}
puts "port registers moved to another leaf: $moved"

# -----------------------------------------------------------------------------
# Port budgets and repair on the built tree
# -----------------------------------------------------------------------------

# The SDC is read again so that the port budgets count from the registers'
# mean clock arrival of this tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
check_constraints 1

estimate_parasitics -placement
report_clock_skew -setup -corner slow -digits 1
report_clock_skew -hold -corner fast -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_timing -setup -setup_margin $setup_margin_cts
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_l_utilization cts
report_clock_skew -setup -corner slow -digits 1
report_clock_skew -hold -corner fast -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 1 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

set clock_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW} && [string match clk* [$inst getName]]} {
    incr clock_cells
  }
}
puts "clock tree cells: $clock_cells"

check_supplies
check_unique_names

save_stage cts

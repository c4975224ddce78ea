# -----------------------------------------------------------------------------
# meco.tcl  Revision 2 on the 1 GHz base, wires and vias only
# -----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
source [file join [file dirname [file normalize [info script]]] rev2_changes.tcl]

# The base's routed database, linked beside the results by make
load_stage_corners base
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set changes {}

# One row of the change record: kind, name, detail, and for a used spare
# its former name, master and island
proc record {kind name detail {spare ""} {master ""} {island ""}} {
  lappend ::changes [list $kind $name $detail $spare $master $island]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_centre {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set box [$bterm getBBox]
  list [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "the base has no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

# -----------------------------------------------------------------------------
# Spares
# -----------------------------------------------------------------------------

# Unused spares by kind, from their names: spare_iNN_KIND, where a kind
# with two spares in an island carries an index
set pool {}
foreach inst [$block getInsts] {
  if {![regexp "^${spare_prefix}i(\\d+)_(.+)\$" [$inst getName] -> island kind]} continue
  if {$kind in {tiehi tielo}} continue
  dict lappend pool $kind $inst
  regsub {^(inv|nand|nor|buf)\d$} $kind {\1} kind
  dict lappend pool $kind $inst
}
dict for {kind insts} $pool {
  puts "spares unused at start: $kind [llength $insts]"
}

proc island_of {inst} {
  if {![regexp "^${::spare_prefix}i(\\d+)_" [$inst getName] -> island]} {
    error "[$inst getName] is no spare"
  }
  return $island
}

# The nearest unused spare of a kind, which leaves the pool
proc take_spare {kind x y} {
  global pool
  if {![dict exists $pool $kind] || ![llength [dict get $pool $kind]]} {
    error "no unused spare of kind $kind is left"
  }
  set best ""
  set best_distance inf
  foreach inst [dict get $pool $kind] {
    lassign [centre $inst] sx sy
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  dict for {other insts} $pool {
    dict set pool $other [lsearch -all -inline -not -exact $insts $best]
  }

  # The spare was kept from repair, and its connections now change
  $best setDoNotTouch 0
  return [list $best $best_distance]
}

# -----------------------------------------------------------------------------
# Nets
# -----------------------------------------------------------------------------

set touched {}
set gate_nets {}
set gate_places {}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

# Net and driver place of a source, read before any data pin moves
proc source_net {source} {
  global block gate_nets
  switch -regexp -matchvar parts -- $source {
    {^q:(.+)$} {
      return [pin_net [find_inst [lindex $parts 1]] QN]
    }
    {^d:(.+)$} {
      return [pin_net [find_inst [lindex $parts 1]] D]
    }
    {^pin:(.+)/([^/]+)$} {
      return [pin_net [find_inst [lindex $parts 1]] [lindex $parts 2]]
    }
    {^gate:(.+)$} {
      return [dict get $gate_nets [lindex $parts 1]]
    }
    {^port:(.+)$} {
      set bterm [$block findBTerm [lindex $parts 1]]
      if {$bterm eq "NULL"} {
        error "no port [lindex $parts 1]"
      }
      set net [$bterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [lindex $parts 1]]
        $bterm connect $net
        record net_created [$net getName] port
      }
      return $net
    }
    default {
      error "source $source is not understood"
    }
  }
}

proc source_place {source} {
  global gate_places
  if {[regexp {^gate:(.+)$} $source -> name]} {
    return [dict get $gate_places $name]
  }
  if {[regexp {^port:(.+)$} $source -> name]} {
    return [port_centre $name]
  }
  set net [source_net $source]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    return [port_centre [$bterm getName]]
  }
  error "source $source has no driver"
}

proc place_of {name} {
  if {[[ord::get_db_block] findBTerm $name] ne "NULL"} {
    return [port_centre $name]
  }
  centre [find_inst $name]
}

# Moves one pin from its net to another, and records the tie it leaves
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  foreach changed [list $old $net] {
    if {$changed ne "NULL" && [$changed isDoNotTouch]} {
      $changed setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    if {[string match "${::spare_prefix}*" [$old getName]]} {
      record tie_removed "[$inst getName]/$pin" "from [$old getName]"
    }
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc short_name {register} {
  regsub {\$.*$} $register {} name
  regsub {^u_[a-z]+\.} $name {} name
  string map {[ _ ] {}} $name
}

# -----------------------------------------------------------------------------
# Scan chains of the base
# -----------------------------------------------------------------------------

# Clock port of a register: back through buffers, inverters and clock gates
proc clock_port {inst} {
  set net [pin_net $inst CLK]
  for {set step 0} {$step < 64} {incr step} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    set net [pin_net $driver [expr {[string match ICG* $master] ? "CLK" : "A"}]]
  }
  return ""
}

# Scan inputs and lockup data pins that a net reaches through buffers and
# inverters
proc scan_loads {net} {
  set found {}
  set frontier [list $net]
  set seen {}
  while {[llength $frontier]} {
    set current [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {($pin eq "SI" && [string match SDF* $master]) || ($pin eq "D" && [string match DLL* $master])} {
        lappend found $inst
      } elseif {[regexp {BUF|INV|^HB} $master]} {
        set output [pin_net $inst Y]
        if {$output ne "NULL"} {
          lappend frontier $output
        }
      }
    }
  }
  return $found
}

set chains {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set net [[$block findBTerm "${scan_in_port}\[$index\]"] getNet]
  set chain {}
  for {set step 0} {$step < 20000} {incr step} {
    set next [scan_loads $net]
    if {[llength $next] == 0} break
    if {[llength $next] != 1} {
      error "chain $index forks after [llength $chain] cells"
    }
    set inst [lindex $next 0]
    lappend chain $inst
    set net [pin_net $inst [expr {[string match DLL* [[$inst getMaster] getName]] ? "Q" : "QN"}]]
  }
  lappend chains $chain
}
set lengths [lmap chain $chains {llength [lsearch -all -inline -glob [lmap inst $chain {[$inst getMaster] getName}] SDF*]}]
puts "chain lengths before: $lengths"

# -----------------------------------------------------------------------------
# Incremental routing starts
# -----------------------------------------------------------------------------

global_route -start_incremental

# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------

# Each new register takes the spare flop nearest its anchor, gets the
# patched synthesis's name and a QN net of its own
set register_flops {}
foreach entry $rev2_registers {
  lassign $entry name clock domain data anchor
  lassign [place_of $anchor] x y
  lassign [take_spare flop $x $y] flop distance
  set spare_name [$flop getName]
  set island [island_of $flop]
  # The base's register names escape their brackets, as the netlist's
  # escaped names read back; a bare bracket would read as a bus bit, and the
  # register's nets would lose their parasitics in the sign-off
  $flop rename [string map {[ \\[ ] \\]} $name]
  record spare_used $name "register, [format %.1f $distance] um from $anchor" $spare_name [[$flop getMaster] getName] $island
  set qn [odb::dbNet_create $block "eco_rev2_[short_name $name]_qn"]
  [$flop findITerm QN] connect $qn
  record net_created [$qn getName] "QN of $name"
  touch $qn
  if {$clock ne "own"} {
    move_pin $flop CLK [source_net $clock]
  }
  dict set register_flops $name [list $flop $domain $data]
  puts [format "register %-40s spare %-18s island %s  %.1f um from %s" $name $spare_name $island $distance $anchor]
}

# -----------------------------------------------------------------------------
# Gates
# -----------------------------------------------------------------------------

# Every source is read first, so that a data net is the base's own
set resolved {}
foreach entry $rev2_gates {
  lassign $entry name kind inputs near
  foreach {pin source} $inputs {
    if {$source eq "low" || [string match gate:* $source]} continue
    dict set resolved $source [source_net $source]
  }
}
foreach entry $rev2_data {
  lassign $entry register source
  dict set resolved d:$register [pin_net [find_inst $register] D]
}

foreach entry $rev2_gates {
  lassign $entry name kind inputs near
  if {$near ne ""} {
    lassign [place_of $near] x y
  } else {
    set x 0.0
    set y 0.0
    set count 0
    foreach {pin source} $inputs {
      if {$source eq "low"} continue
      lassign [source_place $source] sx sy
      set x [expr {$x + $sx}]
      set y [expr {$y + $sy}]
      incr count
    }
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
  }
  lassign [take_spare $kind $x $y] gate distance
  set spare_name [$gate getName]
  set island [island_of $gate]
  set low [$block findNet "${spare_prefix}i${island}_low"]

  # Every input is listed, and a listed low stays on the island's tie
  set listed [dict keys $inputs]
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni $listed} {
      error "gate $name leaves input [[$iterm getMTerm] getName] of its $kind spare unlisted"
    }
  }
  $gate rename "eco_rev2_$name"
  foreach {pin source} $inputs {
    if {$source eq "low"} {
      if {[pin_net $gate $pin] ne $low} {
        error "input $pin of $spare_name is not on its island's tie-low net"
      }
      continue
    }
    set net [expr {[string match gate:* $source] ? [source_net $source] :
                   [dict exists $resolved $source] ? [dict get $resolved $source] : [source_net $source]}]
    move_pin $gate $pin $net
  }
  set output [odb::dbNet_create $block "eco_rev2_${name}_y"]
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  record spare_used "eco_rev2_$name" "$kind, [format %.1f $distance] um from its place" $spare_name \
    [[$gate getMaster] getName] $island
  record net_created [$output getName] "output of eco_rev2_$name"
  touch $output
  dict set gate_nets $name $output
  dict set gate_places $name [centre $gate]
  puts [format "gate %-12s %-6s spare %-18s island %s  %.1f um from its place" $name $kind $spare_name $island $distance]
}

# -----------------------------------------------------------------------------
# Data pins
# -----------------------------------------------------------------------------

foreach entry $rev2_data {
  lassign $entry register source
  move_pin [find_inst $register] D [source_net $source]
  record net_rewired [[pin_net [find_inst $register] D] getName] "D of $register, was [[dict get $resolved d:$register] getName]"
}
dict for {name info} $register_flops {
  lassign $info flop domain data
  move_pin $flop D [source_net $data]
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Each new register goes between two flops of its clock domain on a chain of
# the shorter length, a different chain for each, where the detour is least
set short [tcl::mathfunc::min {*}$lengths]
set used_chains {}
set scan_successors {}
dict for {name info} $register_flops {
  lassign $info flop domain data
  lassign [centre $flop] fx fy
  set best {}
  set best_cost inf
  for {set index 0} {$index < [llength $chains]} {incr index} {
    if {[lindex $lengths $index] != $short || $index in $used_chains} continue
    set chain [lindex $chains $index]
    for {set position 0} {$position < [llength $chain] - 1} {incr position} {
      set first [lindex $chain $position]
      set second [lindex $chain [expr {$position + 1}]]
      if {![string match SDF* [[$first getMaster] getName]] || ![string match SDF* [[$second getMaster] getName]]} continue
      lassign [centre $first] ax ay
      lassign [centre $second] bx by
      set cost [expr {hypot($ax - $fx, $ay - $fy) + hypot($bx - $fx, $by - $fy)}]
      if {$cost >= $best_cost} continue
      if {[clock_port $first] ne $domain || [clock_port $second] ne $domain} continue
      set best [list $index $first $second]
      set best_cost $cost
    }
  }
  if {![llength $best]} {
    error "no chain of $short flops has two $domain flops in a row for $name"
  }
  lassign $best index first second
  lappend used_chains $index
  lappend scan_successors [$second getName]
  set into [pin_net $second SI]
  move_pin $flop SI $into
  move_pin $flop SE [pin_net $second SE]
  move_pin $second SI [pin_net $flop QN]
  record scan_inserted $name "chain $index between [$first getName] and [$second getName]"
  puts [format "scan: %s into chain %d between %s and %s (%.1f um of detour)" $name $index [$first getName] [$second getName] $best_cost]
}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Every net whose pins changed loses its wires, and only those are routed
# again
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  record net_rerouted $name "[llength [$net getITerms]] pins"
}
puts "nets rerouted: [dict size $touched]"

global_route -end_incremental
detailed_route -output_drc $layout_dir/meco_drc.rpt -verbose 1 \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer

drt::check_drc -output_file $layout_dir/meco_check.rpt
set channel [open $layout_dir/meco_check.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "router violations: $violations"
puts "antenna violations: [check_antennas]"

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

check_placement -verbose
check_supplies
check_unique_names
report_l_utilization meco

save_stage meco
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $layout_dir/meco.v

set channel [open $layout_dir/meco_changes.csv w]
puts $channel "kind,name,detail,spare,master,island"
foreach change $changes {
  puts $channel [join [lmap field $change {
    expr {[regexp {[,"]} $field] ? "\"[string map {\" \"\"} $field]\"" : $field}
  }] ,]
}
close $channel

extract_for_timing meco
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# The changed registers' paths, setup at SS and hold at FF
set endpoints {}
foreach entry $rev2_data {
  lappend endpoints [get_pins "[lindex $entry 0]/D"]
}
dict for {name info} $register_flops {
  lappend endpoints [get_pins "$name/D"] [get_pins "$name/SI"]
}
foreach name $scan_successors {
  lappend endpoints [get_pins "$name/SI"]
}
foreach endpoint $endpoints {
  report_checks -path_delay max -corner slow -to $endpoint -format end -digits 1
  report_checks -path_delay min -corner fast -to $endpoint -format end -digits 1
}
report_checks -path_delay max -corner slow -group_path_count 3 -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1

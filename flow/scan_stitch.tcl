# -----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains of rri, stitched by placement
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage global_place
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Clock domains
# -----------------------------------------------------------------------------

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

# Clock port behind a flop, through clock gates, buffers and inverters
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return unclocked
    }
    set driver [driver_of $net]
    if {$driver eq {}} {
      return undriven
    }
    lassign $driver kind source
    if {$kind eq "port"} {
      return $source
    }
    set cell [$source getInst]
    set master_name [[$cell getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$cell findITerm CLK] getNet]
      continue
    }
    set inputs [lmap iterm [$cell getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $inputs] != 1} {
      return $master_name
    }
    set net [[lindex $inputs 0] getNet]
  }
  return looped
}

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "[$inst getName] is already on a chain"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set first_stage [string match $sync_first_stage [$inst getName]]
  lappend flops [list [$inst getName] $x $y [clock_root $inst] $first_stage]
}
set domains [lsort -unique [lmap flop $flops { lindex $flop 3 }]]
foreach domain $domains {
  if {[$block findBTerm $domain] eq "NULL"} {
    error "scan flops on a clock that is not a port: $domain"
  }
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

# Columns of equal count from west to east. Each chain runs north through the
# west half of its column and back south through the east half, so both of
# its ends lie near the scan pins on the south edge.
proc run_up_and_down {flops} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  concat [lsort -integer -index 2 [lrange $flops 0 [expr {$half - 1}]]] \
         [lsort -integer -decreasing -index 2 [lrange $flops $half end]]
}

# Within a chain the flops of each clock go together, so that a chain
# changes clock as seldom as it can. The other clocks' flops stand at the
# turn of the largest group, so both ends of the chain, next to the scan
# pins, are on the clock that those pins are timed against. A chain must not
# end on a synchronizer's first stage, whose output would then be a port.
proc order_chain {flops} {
  set groups {}
  foreach flop $flops {
    dict lappend groups [lindex $flop 3] $flop
  }
  set order [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} [dict values $groups]]
  set main [run_up_and_down [lindex $order 0]]
  set turn [expr {([llength $main] + 1) / 2}]
  set chain [lrange $main 0 [expr {$turn - 1}]]
  foreach group [lrange $order 1 end] {
    lappend chain {*}[run_up_and_down $group]
  }
  lappend chain {*}[lrange $main $turn end]
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![lindex $chain $index 4]} break
  }
  if {$index < 0} {
    error "a chain holds only synchronizer first stages"
  }
  set last [lindex $chain $index]
  set chain [lreplace $chain $index $index]
  lappend chain $last

  # Nor may a first stage stand right before a change of clock, where the
  # lockup latch would read it as a second load: the nearest earlier flop of
  # its clock that is no first stage moves to the end of the stretch
  for {set index 0} {$index < [llength $chain] - 1} {incr index} {
    set flop [lindex $chain $index]
    if {![lindex $flop 4] || [lindex $flop 3] eq [lindex $chain $index+1 3]} continue
    for {set earlier [expr {$index - 1}]} {$earlier >= 0} {incr earlier -1} {
      set candidate [lindex $chain $earlier]
      if {[lindex $candidate 3] ne [lindex $flop 3]} {
        set earlier -1
        break
      }
      if {![lindex $candidate 4]} break
    }
    if {$earlier < 0} {
      error "no flop of its clock can take the place of [lindex $flop 0] before a change of clock"
    }
    set moved [lindex $chain $earlier]
    set chain [linsert [lreplace $chain $earlier $earlier] $index $moved]
  }
  return $chain
}

set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
set base [expr {$count / $scan_chains}]
set extra [expr {$count % $scan_chains}]
set members {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  lappend members [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length
}

# A synchronizer's first stage whose column holds no other flop of its clock
# that is no first stage would stand before a change of clock wherever it
# went. It trades chains with the nearest flop of its clock that is no first
# stage, from a column that holds others of that clock, so every chain keeps
# its length.
proc lone_first_stages {members} {
  set lone {}
  set index 0
  foreach column $members {
    set counts {}
    set plain {}
    foreach flop $column {
      dict incr counts [lindex $flop 3]
      if {![lindex $flop 4]} {
        dict incr plain [lindex $flop 3]
      }
    }
    if {[dict size $counts] > 1} {
      foreach flop $column {
        if {[lindex $flop 4] && ![dict exists $plain [lindex $flop 3]]} {
          lappend lone [list $index $flop]
        }
      }
    }
    incr index
  }
  return $lone
}

foreach item [lone_first_stages $members] {
  lassign $item column flop
  lassign $flop name x y domain
  set best {}
  set best_distance {}
  set other 0
  foreach candidates $members {
    set same [lmap candidate $candidates { expr {[lindex $candidate 3] eq $domain ? $candidate : [continue]} }]
    if {$other != $column && [llength $same] > 1} {
      foreach candidate $same {
        if {[lindex $candidate 4]} continue
        set distance [expr {abs([lindex $candidate 1] - $x) + abs([lindex $candidate 2] - $y)}]
        if {$best eq {} || $distance < $best_distance} {
          set best [list $other $candidate]
          set best_distance $distance
        }
      }
    }
    incr other
  }
  if {$best eq {}} {
    error "no chain can take $name, a synchronizer first stage alone on its clock"
  }
  lassign $best target partner
  set here [lindex $members $column]
  set there [lindex $members $target]
  lset members $column [lreplace $here [lsearch -exact $here $flop] [lsearch -exact $here $flop] $partner]
  lset members $target [lreplace $there [lsearch -exact $there $partner] [lsearch -exact $there $partner] $flop]
  puts "scan: $name trades chains with [lindex $partner 0]"
}

set chains [lmap column $members { order_chain $column }]

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

proc net_of_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc net_of_output {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Removes a net that drives nothing, with the cells that then drive nothing
proc remove_dead {net} {
  if {[llength [$net getBTerms]]} return
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    set driver [$iterm getInst]
  }
  odb::dbNet_destroy $net
  if {$driver eq {}} return
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} return
  }
  set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]} }]
  odb::dbInst_destroy $driver
  foreach input $inputs {
    if {$input ne "NULL"} {
      remove_dead $input
    }
  }
}

set lockup [[ord::get_db] findMaster $lockup_master]
set lockups 0
puts [format "%-5s %6s %8s %7s  %s" chain flops lockups length ends]
for {set index 0} {$index < $scan_chains} {incr index} {
  set chain [lindex $chains $index]
  set previous_net [net_of_port "${scan_in_port}\[$index\]"]
  set previous {}
  set length 0
  set chain_lockups 0
  foreach flop $chain {
    lassign $flop name x y domain
    set inst [$block findInst $name]
    if {$previous ne {}} {
      lassign $previous previous_inst previous_x previous_y previous_domain
      set length [expr {$length + abs($x - $previous_x) + abs($y - $previous_y)}]

      # A latch open while the launching clock is low holds the shifted bit
      # through that clock's high phase, so skew between the clocks cannot
      # race it into the next flop
      if {$domain ne $previous_domain} {
        set latch_name "scan_lockup_${index}_[incr chain_lockups]"
        set latch [odb::dbInst_create $block $lockup $latch_name]
        [$latch findITerm D] connect $previous_net
        [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
        set latch_net [odb::dbNet_create $block ${latch_name}_q]
        [$latch findITerm Q] connect $latch_net
        $latch setLocation $previous_x $previous_y
        $latch setPlacementStatus PLACED
        set previous_net $latch_net
      }
    }
    [$inst findITerm SI] connect $previous_net
    set previous_net [net_of_output $inst QN]
    set previous [list $inst $x $y $domain]
  }

  # The scan output's tie-off from the netlist goes, and the last flop
  # drives the port
  set port [$block findBTerm "${scan_out_port}\[$index\]"]
  if {$port eq "NULL"} {
    error "no port ${scan_out_port}\[$index\]"
  }
  set old_net [$port getNet]
  if {$old_net ne "NULL"} {
    $port disconnect
    remove_dead $old_net
  }
  $port connect $previous_net

  incr lockups $chain_lockups
  puts [format "%-5d %6d %8d %7.0f  %s .. %s" $index [llength $chain] $chain_lockups [to_microns $length] \
    [lindex $chain 0 0] [lindex $chain end 0]]
}
global_connect
puts "scan flops [llength $flops] in $scan_chains chains, lockup latches $lockups, clocks $domains"
check_unique_names

save_stage scan_stitch

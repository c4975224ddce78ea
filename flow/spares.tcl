# -----------------------------------------------------------------------------
# spares.tcl  Spare-cell islands for metal-only changes
# -----------------------------------------------------------------------------

# Sourced by the placement stage of a grade that sets spare_pitch. Each
# island is one row of the cells in spare_mix, centred on a point of a
# square grid over the core's L. An island that would overlap a macro's halo
# moves to the nearest place within a pitch where it is clear, and points
# whose island would leave the L are dropped.

proc spare_macro_boxes {} {
  global macro_halo
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[to_microns [$box xMin]] - $macro_halo}] [expr {[to_microns [$box yMin]] - $macro_halo}] \
                        [expr {[to_microns [$box xMax]] + $macro_halo}] [expr {[to_microns [$box yMax]] + $macro_halo}]]
  }
  return $boxes
}

# The island's row, from its centre, inside the core's L
proc spare_island_fits {x y half_width} {
  global core_margin row_height
  lassign [outline] width height corner_x corner_y
  set x0 [expr {$x - $half_width}]
  set x1 [expr {$x + $half_width}]
  set y1 [expr {$y + $row_height}]
  if {$x0 < $core_margin || $y < $core_margin || $x1 > $width - $core_margin || $y1 > $height - $core_margin} {
    return 0
  }
  expr {!($x1 > $corner_x - $core_margin && $y1 > $corner_y - $core_margin)}
}

proc spare_island_clear {x y half_width boxes} {
  global row_height
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x + $half_width > $bx0 && $x - $half_width < $bx1 && $y + $row_height > $by0 && $y < $by1} {
      return 0
    }
  }
  return 1
}

# Nearest centre, in steps of two sites and one row out to a pitch, at which
# the island clears every halo and stays in the L
proc spare_move_off_macros {x y half_width boxes} {
  global spare_pitch row_height
  if {[spare_island_clear $x $y $half_width $boxes]} {
    return [list $x $y]
  }
  set step_x 0.108
  set best {}
  set best_distance inf
  set reach_x [expr {int($spare_pitch / $step_x)}]
  set reach_y [expr {int($spare_pitch / $row_height)}]
  for {set i -$reach_x} {$i <= $reach_x} {incr i} {
    for {set j -$reach_y} {$j <= $reach_y} {incr j} {
      set distance [expr {abs($i) * $step_x + abs($j) * $row_height}]
      if {$distance >= $best_distance} continue
      set mx [expr {$x + $i * $step_x}]
      set my [expr {$y + $j * $row_height}]
      if {![spare_island_fits $mx $my $half_width] || ![spare_island_clear $mx $my $half_width $boxes]} continue
      set best [list $mx $my]
      set best_distance $distance
    }
  }
  return $best
}

proc place_spare_islands {} {
  global spare_pitch spare_prefix spare_mix spare_tie_high spare_tie_low spare_flop_clock
  global core_margin row_height
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Masters and the island's width
  set masters {}
  set width 0.0
  foreach entry [concat $spare_mix [list [list tiehi $spare_tie_high] [list tielo $spare_tie_low]]] {
    lassign $entry kind master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare master $master_name is not in the libraries"
    }
    dict set masters $kind $master
    set width [expr {$width + [to_microns [$master getWidth]]}]
  }
  set half_width [expr {$width / 2}]

  set clock_net [[$block findBTerm $spare_flop_clock] getNet]
  if {$clock_net eq "NULL"} {
    error "clock port $spare_flop_clock has no net for the spare flops"
  }

  # Grid points, half a pitch in from the core's edges
  lassign [outline] die_width die_height corner_x corner_y
  set boxes [spare_macro_boxes]
  set points {}
  for {set y [expr {$core_margin + $spare_pitch / 2}]} {$y < $die_height - $core_margin} {set y [expr {$y + $spare_pitch}]} {
    for {set x [expr {$core_margin + $spare_pitch / 2}]} {$x < $die_width - $core_margin} {set x [expr {$x + $spare_pitch}]} {
      if {![spare_island_fits $x $y $half_width]} continue
      set moved [spare_move_off_macros $x $y $half_width $boxes]
      if {![llength $moved]} {
        puts "spare grid point ([format %.2f $x], [format %.2f $y]) has no free place beside its macro"
        continue
      }
      lappend points $moved
    }
  }

  # One row of cells per island, left to right from its left end. Gate
  # inputs go to the island's tie cells, outputs stay open, and the flop's
  # clock joins the clock net so that the tree builder gives it a leaf.
  set index 0
  set created 0
  foreach point $points {
    lassign $point x y
    set prefix [format "%si%02d_" $spare_prefix $index]
    set cursor [to_dbu [expr {$x - $half_width}]]
    set row_y [to_dbu [expr {round(($y - $core_margin) / $row_height) * $row_height + $core_margin}]]
    set cells {}
    foreach kind [concat tiehi tielo [lmap entry $spare_mix {lindex $entry 0}]] {
      set master [dict get $masters $kind]
      set inst [odb::dbInst_create $block $master "$prefix$kind"]
      $inst setLocation $cursor $row_y
      $inst setPlacementStatus PLACED
      set cursor [expr {$cursor + [$master getWidth]}]
      dict set cells $kind $inst
      incr created
    }
    set high [odb::dbNet_create $block "${prefix}high"]
    set low [odb::dbNet_create $block "${prefix}low"]
    [[dict get $cells tiehi] findITerm H] connect $high
    [[dict get $cells tielo] findITerm L] connect $low
    dict for {kind inst} $cells {
      if {$kind in {tiehi tielo}} continue
      set tie [expr {[regexp {^(nand|aoi)} $kind] ? $high : $low}]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $tie
        }
      }
    }
    incr index
  }
  global_connect

  # Repair must neither size nor remove a spare gate, while the flops stay
  # free for the tree builder
  set kept [lsearch -all -inline -not [lmap entry $spare_mix {lindex $entry 0}] flop]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "${spare_prefix}*" $name]} continue
    if {[regsub {^.*_} $name {}] in [concat $kept tiehi tielo]} {
      set_dont_touch [get_cells $name]
    }
  }
  foreach net [$block getNets] {
    if {[string match "${spare_prefix}*" [$net getName]]} {
      set_dont_touch [get_nets [$net getName]]
    }
  }
  puts [format "spare islands %d  cells %d  pitch %.1f um  island width %.2f um" $index $created $spare_pitch $width]
}

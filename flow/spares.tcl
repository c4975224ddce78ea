# -----------------------------------------------------------------------------
# spares.tcl  Spare-cell islands for metal-only changes
# -----------------------------------------------------------------------------

# Sourced by the placement stage of a grade that sets spare_pitch. Each
# island holds the cells in spare_mix, centred on a point of a square grid
# over the core's L, in one row or, where one row does not fit beside a
# macro, folded into two. An island that would overlap a macro's halo takes
# the nearest place within a pitch where it is clear, and points whose island
# would leave the L are dropped.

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

# The island's rows, from the centre of its lower edge, inside the core's L
proc spare_island_fits {x y half_width rows} {
  global core_margin row_height
  lassign [outline] width height corner_x corner_y
  set x0 [expr {$x - $half_width}]
  set x1 [expr {$x + $half_width}]
  set y1 [expr {$y + $rows * $row_height}]
  if {$x0 < $core_margin || $y < $core_margin || $x1 > $width - $core_margin || $y1 > $height - $core_margin} {
    return 0
  }
  expr {!($x1 > $corner_x - $core_margin && $y1 > $corner_y - $core_margin)}
}

proc spare_island_clear {x y half_width rows boxes} {
  global row_height
  set y1 [expr {$y + $rows * $row_height}]
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x + $half_width > $bx0 && $x - $half_width < $bx1 && $y1 > $by0 && $y < $by1} {
      return 0
    }
  }
  return 1
}

# Nearest place, in steps of two sites and one row out to a pitch, at which
# an island of one or two rows clears every halo and stays in the L. One row
# is kept at equal distance. Returns x, y and the number of rows.
proc spare_move_off_macros {x y shapes boxes} {
  global spare_pitch row_height
  set step_x 0.108
  set reach_x [expr {int($spare_pitch / $step_x)}]
  set reach_y [expr {int($spare_pitch / $row_height)}]
  set best {}
  set best_distance inf
  foreach {rows half_width} $shapes {
    for {set i -$reach_x} {$i <= $reach_x} {incr i} {
      for {set j -$reach_y} {$j <= $reach_y} {incr j} {
        set distance [expr {abs($i) * $step_x + abs($j) * $row_height}]
        if {$distance >= $best_distance} continue
        set mx [expr {$x + $i * $step_x}]
        set my [expr {$y + $j * $row_height}]
        if {![spare_island_fits $mx $my $half_width $rows]
            || ![spare_island_clear $mx $my $half_width $rows $boxes]} continue
        set best [list $mx $my $rows]
        set best_distance $distance
      }
    }
  }
  return $best
}

# The island's cells split into rows of about equal width
proc spare_rows {kinds masters rows} {
  set total 0
  foreach kind $kinds {
    set total [expr {$total + [[dict get $masters $kind] getWidth]}]
  }
  set groups {}
  set group {}
  set filled 0
  foreach kind $kinds {
    set width [[dict get $masters $kind] getWidth]
    if {[llength $groups] < $rows - 1 && $filled + $width / 2.0 > $total / double($rows) * ([llength $groups] + 1)} {
      lappend groups $group
      set group {}
    }
    lappend group $kind
    set filled [expr {$filled + $width}]
  }
  lappend groups $group
  return $groups
}

proc place_spare_islands {} {
  global spare_pitch spare_prefix spare_mix spare_tie_high spare_tie_low spare_flop_clock
  global core_margin row_height
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Masters, and the island as one row or folded into two
  set kinds [concat tiehi tielo [lmap entry $spare_mix {lindex $entry 0}]]
  set masters {}
  foreach entry [concat $spare_mix [list [list tiehi $spare_tie_high] [list tielo $spare_tie_low]]] {
    lassign $entry kind master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare master $master_name is not in the libraries"
    }
    dict set masters $kind $master
  }
  set shapes {}
  foreach rows {1 2} {
    set widest 0
    foreach group [spare_rows $kinds $masters $rows] {
      set width 0
      foreach kind $group {
        set width [expr {$width + [[dict get $masters $kind] getWidth]}]
      }
      set widest [expr {max($widest, $width)}]
    }
    lappend shapes $rows [expr {[to_microns $widest] / 2}]
  }

  set clock_net [[$block findBTerm $spare_flop_clock] getNet]
  if {$clock_net eq "NULL"} {
    error "clock port $spare_flop_clock has no net for the spare flops"
  }

  # Grid points, half a pitch in from the core's edges
  lassign [outline] die_width die_height corner_x corner_y
  set boxes [spare_macro_boxes]
  set points {}
  set one_row [lindex $shapes 1]
  for {set y [expr {$core_margin + $spare_pitch / 2}]} {$y < $die_height - $core_margin} {set y [expr {$y + $spare_pitch}]} {
    for {set x [expr {$core_margin + $spare_pitch / 2}]} {$x < $die_width - $core_margin} {set x [expr {$x + $spare_pitch}]} {
      if {![spare_island_fits $x $y $one_row 1]} continue
      if {[spare_island_clear $x $y $one_row 1 $boxes]} {
        lappend points [list $x $y 1]
        continue
      }
      set moved [spare_move_off_macros $x $y $shapes $boxes]
      if {![llength $moved]} {
        puts "spare grid point ([format %.2f $x], [format %.2f $y]) has no free place beside its macro"
        continue
      }
      lappend points $moved
    }
  }

  # Rows of cells from the island's left edge. Gate inputs go to the
  # island's tie cells, outputs stay open, and the flop's clock joins the
  # clock net so that the tree builder gives it a leaf.
  set index 0
  set created 0
  set folded 0
  foreach point $points {
    lassign $point x y rows
    set prefix [format "%si%02d_" $spare_prefix $index]
    set half_width [dict get $shapes $rows]
    set row_y [expr {round(($y - $core_margin) / $row_height) * $row_height + $core_margin}]
    set cells {}
    set row 0
    foreach group [spare_rows $kinds $masters $rows] {
      set cursor [to_dbu [expr {$x - $half_width}]]
      foreach kind $group {
        set master [dict get $masters $kind]
        set inst [odb::dbInst_create $block $master "$prefix$kind"]
        $inst setLocation $cursor [to_dbu [expr {$row_y + $row * $row_height}]]
        $inst setPlacementStatus PLACED
        set cursor [expr {$cursor + [$master getWidth]}]
        dict set cells $kind $inst
        incr created
      }
      incr row
    }
    if {$rows > 1} {
      incr folded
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
  puts [format "spare islands %d (%d folded in two rows)  cells %d  pitch %.1f um  island width %.2f um" \
    $index $folded $created $spare_pitch [expr {2 * $one_row}]]
}

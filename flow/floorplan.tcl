# -----------------------------------------------------------------------------
# floorplan.tcl  L outline, macros, pins and taps of rri
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_netlist
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# The L is a rectilinear die and core. Rows, taps and the grid then stop at
# the notch, and pins can stand on its faces.
set width    [snap $die_width $macro_step_x]
set height   [snap $die_height $row_height]
set corner_x [snap [expr {$width * (1.0 - $notch_width_share)}] $macro_step_x]
set corner_y [snap [expr {$height * (1.0 - $notch_height_share)}] $row_height]

set m $core_margin
set die_polygon [list 0 0  $width 0  $width $corner_y  $corner_x $corner_y  $corner_x $height  0 $height]
set core_polygon [list $m $m  [expr {$width - $m}] $m  [expr {$width - $m}] [expr {$corner_y - $m}] \
  [expr {$corner_x - $m}] [expr {$corner_y - $m}]  [expr {$corner_x - $m}] [expr {$height - $m}] \
  $m [expr {$height - $m}]]

initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $site_name
odb::dbDoubleProperty_create $block notch_corner_x $corner_x
odb::dbDoubleProperty_create $block notch_corner_y $corner_y
source $platform_dir/openRoad/make_tracks.tcl

# The rectilinear die blocks the notch on every layer right up to its
# faces. On the layer of the notch pins that blockage touches each pin, which
# the detailed router reports as a short and an end-of-line spacing fault at
# every pin. On that layer the notch is blocked 0.1 um above the south face
# instead, more than the 0.04 um end-to-end spacing, and the routed check
# still finds no wire in the notch.
set tech [ord::get_db_tech]
set face_layer [$tech findLayer $pin_layer_vertical]
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $face_layer} {
    odb::dbObstruction_destroy $obstruction
  }
}
odb::dbObstruction_create $block $face_layer [to_dbu $corner_x] [to_dbu [expr {$corner_y + 0.1}]] \
  [to_dbu $width] [to_dbu $height]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

proc grid_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

# Lower-left corner in microns, on the grid; MY turns the west pin edge to
# the east
proc put_macro {name x y orientation} {
  global macro_step_x macro_step_y
  set x [grid_up $x $macro_step_x]
  set y [grid_up $y $macro_step_y]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  list [to_microns [$master getWidth]] [to_microns [$master getHeight]]
}

# A mirrored pair: the west macro in MY and the east one in R0, so that both
# pin edges face one shared channel between their halos. Offsets are whole
# grid steps, rounded up, so that no halo or channel shrinks.
proc pair_offset {macro_width} {
  global macro_halo pin_channel macro_step_x
  grid_up [expr {$macro_width + 2 * $macro_halo + $pin_channel}] $macro_step_x
}

proc pair_width {macro_width} {
  expr {[pair_offset $macro_width] + $macro_width}
}

proc pair_step {macro_width} {
  global macro_halo macro_step_x
  grid_up [expr {[pair_width $macro_width] + 2 * $macro_halo}] $macro_step_x
}

proc put_pair {west east x y macro_width} {
  put_macro $west $x $y MY
  put_macro $east [expr {$x + [pair_offset $macro_width]}] $y R0
}

# Checkpoint macros: two rows of six at the south-west corner, under the map
# and free-list registers, flush with the core so that no short rows remain
set ckpt_macros [macros_of fakeram_32x46]
lassign [master_size fakeram_32x46] ckpt_width ckpt_height
if {[llength $ckpt_macros] != 12} {
  error "expected 12 fakeram_32x46 instances, found [llength $ckpt_macros]"
}
set ckpt_step_x [pair_step $ckpt_width]
set ckpt_step_y [grid_up [expr {$ckpt_height + 2 * $macro_halo}] $macro_step_y]
foreach {west east} $ckpt_macros index {0 1 2 3 4 5} {
  set row [expr {$index / 3}]
  set column [expr {$index % 3}]
  put_pair $west $east [expr {$m + $column * $ckpt_step_x}] [expr {$m + $row * $ckpt_step_y}] $ckpt_width
}
set ckpt_east [expr {$m + 2 * $ckpt_step_x + [pair_width $ckpt_width]}]
set ckpt_north [expr {$m + $ckpt_step_y + $ckpt_height}]

# Register-file banks: four mirrored pairs, two by two, south-west of the
# notch's inside corner. Names sort bank by bank, so neighbours share a bank.
set bank_macros [macros_of fakeregfile_64x64]
lassign [master_size fakeregfile_64x64] bank_width bank_height
if {[llength $bank_macros] != 8} {
  error "expected 8 fakeregfile_64x64 instances, found [llength $bank_macros]"
}
set bank_step_x [pair_step $bank_width]
set bank_step_y [grid_up [expr {$bank_height + 2 * $macro_halo}] $macro_step_y]
set bank_east  [expr {$corner_x - $m - $bank_corner_gap_x}]
set bank_north [expr {$corner_y - $m - $bank_corner_gap_y}]
set bank_west  [grid_up [expr {$bank_east - $bank_step_x - [pair_width $bank_width]}] $macro_step_x]
set bank_south [grid_up [expr {$bank_north - $bank_step_y - $bank_height}] $macro_step_y]
foreach {west east} $bank_macros index {0 1 2 3} {
  set row [expr {$index / 2}]
  set column [expr {$index % 2}]
  put_pair $west $east [expr {$bank_west + $column * $bank_step_x}] \
    [expr {$bank_south + $row * $bank_step_y}] $bank_width
}

# Every macro on the placement grid, inside the core of the L and clear of
# the notch, with no two halos overlapping
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

set step_x [to_dbu $macro_step_x]
set step_y [to_dbu $macro_step_y]
set halo [to_dbu $macro_halo]
lassign [lmap value [list $m $m [expr {$width - $m}] [expr {$height - $m}]] { to_dbu $value }] \
  core_x0 core_y0 core_x1 core_y1
set notch_box [lmap value [list [expr {$corner_x - $m}] [expr {$corner_y - $m}] $width $height] { to_dbu $value }]
set faults {}
set zones {}
foreach name [concat $ckpt_macros $bank_macros] {
  set box [[$block findInst $name] getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  if {$x0 % $step_x || $y0 % $step_y} {
    lappend faults "$name at ([to_microns $x0], [to_microns $y0]) is off the grid"
  }
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    lappend faults "$name lies outside the core"
  }
  if {[overlap [list $x0 $y0 $x1 $y1] $notch_box]} {
    lappend faults "$name reaches into the notch"
  }
  set zone [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  foreach {other other_zone} $zones {
    if {[overlap $zone $other_zone]} {
      lappend faults "$name and its halo overlap $other"
    }
  }
  lappend zones $name $zone
}
if {[llength $faults]} {
  error "[llength $faults] macro faults: [join [lrange $faults 0 4] {; }]"
}
puts "macros: [llength [concat $ckpt_macros $bank_macros]] on the grid, in the L, halos apart"

# -----------------------------------------------------------------------------
# Rows and taps
# -----------------------------------------------------------------------------

# The end caps are tap cells as well, so the short row pieces in the pin
# channels are tied at both ends
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

proc ports_matching {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[string match $pattern [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  lsort -dictionary $found
}

# Track positions of a layer in microns: y of a horizontal layer, x of a
# vertical one
proc tracks {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set positions [$grid getGridY]
  } else {
    set positions [$grid getGridX]
  }
  lmap position $positions { to_microns $position }
}

# Spreads ports evenly from one point to another along an edge, each on its
# nearest track. The pin runs inward from the boundary line: from the die
# edge, or from the notch's south face for port 3.
proc place_ports {ports edge from to boundary} {
  global pin_layer_horizontal pin_layer_vertical pin_length placed_pins
  if {$edge in {west east}} {
    set layer $pin_layer_horizontal
  } else {
    set layer $pin_layer_vertical
  }
  set lines [tracks $layer]
  set first [lindex $lines 0]
  set pitch [expr {[lindex $lines 1] - $first}]
  set spacing [expr {($to - $from) / double([llength $ports])}]
  if {$spacing < 2 * $pitch} {
    error "[llength $ports] pins do not fit between $from and $to um on the $edge edge"
  }
  set width [to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  set index 0
  foreach port $ports {
    set along [expr {$from + ($index + 0.5) * $spacing}]
    set line [lindex $lines [expr {int(round(($along - $first) / $pitch))}]]
    switch $edge {
      west  { set location [list [expr {$boundary + $pin_length / 2}] $line]; set size [list $pin_length $width] }
      east  { set location [list [expr {$boundary - $pin_length / 2}] $line]; set size [list $pin_length $width] }
      south { set location [list $line [expr {$boundary + $pin_length / 2}]]; set size [list $width $pin_length] }
      north { set location [list $line [expr {$boundary - $pin_length / 2}]]; set size [list $width $pin_length] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    dict set placed_pins $port $edge
    incr index
  }
}

set placed_pins {}
set c $pin_corner_clearance

# Decode enters the rename logic from the west, above the checkpoint macros
place_ports [ports_matching dec_*] west [expr {$ckpt_north + $c}] [expr {$height - $c}] 0

# Reorder-buffer ports on the north edge, west of the notch
place_ports [ports_matching rob_*] north $c [expr {$corner_x - $c}] $height

# Issue ports 0 to 2 on the east edge below the notch, each result port next
# to its issue port, port 0 at the south
set east_ports {}
foreach port {0 1 2} {
  lappend east_ports {*}[ports_matching iss${port}_*] {*}[ports_matching res${port}_*]
}
place_ports $east_ports east $c [expr {$corner_y - $c}] $width

# Port 3 on the notch's south face
place_ports [concat [ports_matching iss3_*] [ports_matching res3_*]] north \
  [expr {$corner_x + $c}] [expr {$width - $c}] $corner_y

# Branch, clocks, resets, scan and the register port on the south edge, east
# of the checkpoint macros. Each scan input stands next to its scan output.
set scan_ports {}
foreach index [lsort -integer [lmap port [ports_matching ${scan_in_port}*] { regsub {.*\[(\d+)\]} $port {\1} }]] {
  lappend scan_ports "${scan_in_port}\[$index\]" "${scan_out_port}\[$index\]"
}
set south_ports [concat [ports_matching br_*] core_rst_n core_clk $scan_enable_port $scan_ports \
  reg_clk reg_rst_n [ports_matching cfg_*]]
place_ports $south_ports south [expr {$ckpt_east + $c}] [expr {$width - $c}] 0

foreach port [ports_matching *] {
  if {![dict exists $placed_pins $port]} {
    error "port $port has no place in the floorplan"
  }
}

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

puts [format "die %.3f x %.3f um, notch %.3f x %.3f um, inside corner (%.3f, %.3f)" \
  $width $height [expr {$width - $corner_x}] [expr {$height - $corner_y}] $corner_x $corner_y]
report_l_utilization floorplan

# Side of a square bounding box that would hold the present cells at the
# target, with the same notch shares, margins and macros
set free [free_area]
set taken [expr {$width * $height - ($width - $corner_x) * ($height - $corner_y) - $free}]
set side [expr {sqrt(([std_cell_area] * 100.0 / $utilization_target + $taken) / (1.0 - $notch_width_share * $notch_height_share))}]
puts [format "bounding box for %.0f %% at this cell area: %.1f um" $utilization_target $side]

save_stage floorplan

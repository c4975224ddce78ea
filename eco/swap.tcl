# -----------------------------------------------------------------------------
# swap.tcl  Banned cells swapped in place under the updated kit
# -----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] common.tcl]

# The swaps need the banned cells' functions and no timing, so this stage
# reads the installed Liberty, whose other cells the updated kit keeps as
# they are
read_db $::env(ECO_START)
read_installed_liberty [flavours_of_block]
set block [ord::get_db_block]
set banned [read_banned_cells]
set start [instance_states]

# -----------------------------------------------------------------------------
# Timing before the swaps
# -----------------------------------------------------------------------------

# The updated Liberty has no view of a banned cell, so the layout is timed
# here with the installed views, which equal the updated ones for every other
# cell, and with the updated RC and extraction rules
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
extract_for_timing swap_start
puts "timing under the updated RC before the swap"
report_eco_timing

# -----------------------------------------------------------------------------
# Replacements
# -----------------------------------------------------------------------------

# A cell's function: its inputs, and each output with its Liberty function
proc function_of {master_name} {
  set cell [lindex [get_lib_cells -quiet */$master_name] 0]
  if {$cell eq ""} {
    return ""
  }
  set pins {}
  foreach pin [get_lib_pins -of_objects $cell] {
    switch [get_property $pin direction] {
      input  { lappend pins [get_property $pin name] }
      output { lappend pins "[get_property $pin name]=[get_property $pin function]" }
    }
  }
  lsort $pins
}

proc flavour_of {master_name} {
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> flavour]} {
    return ""
  }
  return $flavour
}

# Allowed cells of the same function: the banned cell's twin of the same name
# in another flavour first, then the same width, then the nearest width, the
# banned cell's own flavour first and then the flavour order. Cells of one
# width differ in drive (ICGx2p67DC to ICGx8DC), so the name decides first.
set allowed_by_function {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[$master getType] ne "CORE" || $name in $banned || [flavour_of $name] eq ""} continue
    set function [function_of $name]
    if {$function ne ""} {
      dict lappend allowed_by_function $function $master
    }
  }
}

proc replacement {master} {
  global allowed_by_function swap_flavour_order
  set function [function_of [$master getName]]
  if {$function eq "" || ![dict exists $allowed_by_function $function]} {
    return NULL
  }
  set order [concat [list [flavour_of [$master getName]]] $swap_flavour_order]
  set base [regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {}]
  set ranked {}
  foreach candidate [dict get $allowed_by_function $function] {
    set other_name [expr {[regsub {_ASAP7_75t_(L|R|SL)$} [$candidate getName] {}] ne $base}]
    set width_step [expr {abs([$candidate getWidth] - [$master getWidth])}]
    set flavour_rank [lsearch $order [flavour_of [$candidate getName]]]
    lappend ranked [list $other_name $width_step $flavour_rank [$candidate getName] $candidate]
  }
  set ranked [lsort -index 3 $ranked]
  foreach key {2 1 0} {
    set ranked [lsort -index $key -integer $ranked]
  }
  lindex $ranked 0 4
}

# -----------------------------------------------------------------------------
# Swaps
# -----------------------------------------------------------------------------

# A replacement of the same width and pin shapes keeps its wires, so no
# routing is opened for it. Any other goes through an incremental route,
# with every other cell locked so that legalization moves only those.
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  lsort $shapes
}

set targets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $banned} {
    lappend targets $inst
  }
}
puts "banned instances: [llength $targets]"

set missing {}
foreach inst $targets {
  if {[replacement [$inst getMaster]] eq "NULL"} {
    lappend missing "[$inst getName] ([[$inst getMaster] getName])"
  }
}
if {[llength $missing]} {
  error "no allowed cell has the function of [llength $missing] banned instances, the first: [lindex $missing 0]"
}

set same_footprint 0
set wider {}
foreach inst $targets {
  set old [$inst getMaster]
  set new [replacement $old]
  if {[$new getWidth] != [$old getWidth] || [pin_shapes $new] ne [pin_shapes $old]} {
    lappend wider $inst
    continue
  }
  $inst swapMaster $new
  incr same_footprint
  puts "swap [$inst getName] [$old getName] -> [$new getName]"
}

set resized [llength $wider]
if {$resized} {
  remove_fillers
  set standing {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend standing $inst
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  foreach inst $wider {
    set old [$inst getMaster]
    set new [replacement $old]
    $inst swapMaster $new
    $inst setPlacementStatus PLACED
    puts "swap [$inst getName] [$old getName] -> [$new getName]"
  }
  detailed_placement
  check_placement -verbose
  foreach inst $standing {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  detailed_route -output_drc $layout_dir/swap_drc.rpt -verbose 1 \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
}

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

set left 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $banned} {
    incr left
  }
}
puts "swapped in place: $same_footprint, rerouted (another width or pin shape): $resized, banned instances left: $left"
if {$left} {
  error "$left banned instances are left"
}
set moved [llength [changed_instances $start]]
puts "instances changed by the swaps: $moved"

extract_for_timing swap
puts "timing under the updated kit after the swap"
report_eco_timing

check_supplies
check_unique_names

save_stage swap

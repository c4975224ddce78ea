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

# Allowed cells of the same function: the same width first, then the nearest
# width, the banned cell's own flavour first and then the flavour order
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
  set ranked {}
  foreach candidate [dict get $allowed_by_function $function] {
    set width_step [expr {abs([$candidate getWidth] - [$master getWidth])}]
    set flavour_rank [lsearch $order [flavour_of [$candidate getName]]]
    lappend ranked [list $width_step $flavour_rank [$candidate getName] $candidate]
  }
  lindex [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $ranked]]] 0 3
}

# -----------------------------------------------------------------------------
# Swaps
# -----------------------------------------------------------------------------

# Every other cell is locked, so that legalization moves only a swapped cell
# whose replacement is wider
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

set resized 0
set same_footprint 0
if {[llength $targets]} {
  remove_fillers
  set standing {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend standing $inst
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  foreach inst $targets {
    set old [$inst getMaster]
    set new [replacement $old]
    $inst swapMaster $new
    if {[$new getWidth] == [$old getWidth]} {
      incr same_footprint
    } else {
      incr resized
      $inst setPlacementStatus PLACED
    }
    puts "swap [$inst getName] [$old getName] -> [$new getName]"
  }
  detailed_placement
  check_placement -verbose
  foreach inst $standing {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  if {$resized} {
    detailed_route -output_drc $layout_dir/swap_drc.rpt -verbose 1 \
      -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
  }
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
puts "swapped in place: $same_footprint, to another width: $resized, banned instances left: $left"
if {$left} {
  error "$left banned instances are left"
}
set moved [llength [changed_instances $start]]
puts "instances changed by the swaps: $moved"

check_supplies
check_unique_names

save_stage swap

# -----------------------------------------------------------------------------
# scan_swap.tcl  Plain flops to scan flops of rri
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage power_grid
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Scan enable net
# -----------------------------------------------------------------------------

set enable_port [$block findBTerm $scan_enable_port]
if {$enable_port eq "NULL"} {
  error "no port $scan_enable_port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  $enable_port connect $enable_net
}

# -----------------------------------------------------------------------------
# Flops and their scan twins
# -----------------------------------------------------------------------------

# Each DFFHQN or DFFLQN has an SDFH or SDFL of the same drive and flavour with
# the same QN, so data keep their polarity. Any other storage cell has no
# twin and stops the stage.
set swaps {}
set strangers {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF(H|L)QNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive flavour]} {
    lappend swaps [list [$inst getName] SDF${edge}x${drive}_ASAP7_75t_${flavour}]
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    lappend strangers "[$inst getName] ($master_name)"
  }
}
if {[llength $strangers]} {
  error "[llength $strangers] storage cells have no scan twin, such as [lrange $strangers 0 4]"
}

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------

# A scan flop has two more pins, so each flop is made anew under its own name.
# SI stays open until the chains are stitched after placement.
set counts {}
foreach swap $swaps {
  lassign $swap name master_name
  set inst [$block findInst $name]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no LEF for $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $enable_net
  dict incr counts $master_name
}
global_connect

dict for {master_name count} $counts {
  puts [format "%-22s %6d" $master_name $count]
}
puts "scan flops: [llength $swaps]"

save_stage scan_swap

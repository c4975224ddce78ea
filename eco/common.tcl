# -----------------------------------------------------------------------------
# common.tcl  Updated kit on top of the frozen layout's helpers
# -----------------------------------------------------------------------------

set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir .. flow common.tcl]
source [file join $eco_dir settings.tcl]

set kit_dir $::env(ECO_KIT_DIR)
foreach path [list $kit_dir/setRC.tcl $kit_dir/rcx_patterns.rules $kit_dir/banned_cells.txt] {
  if {![file exists $path]} {
    error "updated kit file $path is missing"
  }
}

# -----------------------------------------------------------------------------
# Banned cells
# -----------------------------------------------------------------------------

proc read_banned_cells {} {
  global kit_dir
  set channel [open $kit_dir/banned_cells.txt]
  set banned {}
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend banned [lindex $line 0]
  }
  close $channel
  if {![llength $banned]} {
    error "$kit_dir/banned_cells.txt lists no cell"
  }
  return $banned
}

# -----------------------------------------------------------------------------
# Libraries, RC and extraction of the updated kit
# -----------------------------------------------------------------------------

# These replace the frozen flow's procedures of the same name, which read the
# installed kit. The installed Liberty stays at hand for the functions of
# banned cells, which the updated one no longer holds.
rename read_corner_liberty read_installed_liberty
proc read_corner_liberty {flavours} {
  global platform_dir kit_dir kit_corners kit_lib_groups
  define_corners {*}[dict keys $kit_corners]
  dict for {corner tag} $kit_corners {
    foreach flavour $flavours {
      set vt [dict get {R RVT L LVT SL SLVT} $flavour]
      foreach group $kit_lib_groups {
        set files [glob -nocomplain $kit_dir/lib/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib]
        if {[llength $files] != 1} {
          error "expected one updated $group $vt $tag Liberty in $kit_dir/lib, found [llength $files]"
        }
        read_liberty -corner $corner [lindex $files 0]
      }
    }
    read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_32x46.lib
    read_liberty -corner $corner $platform_dir/lib/NLDM/fakeregfile_64x64.lib
  }
}

proc read_constraints {} {
  global kit_dir min_routing_layer max_routing_layer min_clock_routing_layer
  set ::env(RRI_SCAN_FREE) 1
  tee -quiet -variable messages [list read_sdc $::env(LAYOUT_SDC)]
  puts -nonewline $messages
  set unmatched [lsearch -all -inline -regexp [split $messages \n] {not found|does nothing}]
  if {[llength $unmatched]} {
    error "[llength $unmatched] constraints match nothing, the first: [lindex $unmatched 0]"
  }
  source $kit_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
                     -clock $min_clock_routing_layer-$max_routing_layer
}

proc extract_for_timing {name} {
  global layout_dir kit_dir
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $layout_dir/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $layout_dir/$name.spef
  }
}

# A database of this ECO, or the frozen layout's final one to start from
proc load_eco_stage {path} {
  read_db $path
  read_corner_liberty [flavours_of_block]
  set_dont_use [concat $::dont_use_cells [read_banned_cells]]
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
}

proc report_timing_summary {} {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Worst slack and the worst setup and hold path, each alone
proc report_eco_timing {} {
  report_timing_summary
  report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1
}

# Instances whose master, place or orientation differs from the start, and
# new ones, by name
proc changed_instances {start} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
      lappend changed $name
    } elseif {[dict get $start $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      lappend changed $name
    }
  }
  return $changed
}

proc instance_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

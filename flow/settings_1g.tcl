# -----------------------------------------------------------------------------
# settings_1g.tcl  Layout settings and kit of the 1 GHz grade
# -----------------------------------------------------------------------------

# Sourced after flow/settings.tcl and flow/common.tcl. What is not set here
# is the 900 MHz grade's: outline, macros, pins, grid, scan, clock gating,
# tree and routing layers.

# -----------------------------------------------------------------------------
# Updated kit
# -----------------------------------------------------------------------------

# The grade's copy of the updated kit, named by flow/grade_1g.mk
if {![info exists ::env(LAYOUT_KIT_DIR)] || $::env(LAYOUT_KIT_DIR) eq ""} {
  error "LAYOUT_KIT_DIR names no updated kit"
}
set kit_dir $::env(LAYOUT_KIT_DIR)
foreach path [list $kit_dir/setRC.tcl $kit_dir/rcx_patterns.rules $kit_dir/banned_cells.txt] {
  if {![file exists $path]} {
    error "updated kit file $path is missing"
  }
}

set kit_lib_groups {AO INVBUF OA SIMPLE SEQ}

proc kit_liberty {tag flavour} {
  global kit_dir kit_lib_groups
  set vt [dict get {R RVT L LVT SL SLVT} $flavour]
  lmap group $kit_lib_groups {
    set files [glob -nocomplain $kit_dir/lib/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib]
    if {[llength $files] != 1} {
      error "expected one updated $group $vt $tag Liberty in $kit_dir/lib, found [llength $files]"
    }
    lindex $files 0
  }
}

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

# The banned cells keep their LEF views, so repair and sizing must be kept
# off them by name as well
set dont_use_cells [concat $dont_use_cells [read_banned_cells]]

proc read_slow_liberty {flavours} {
  global platform_dir
  foreach flavour $flavours {
    foreach file [kit_liberty SS $flavour] {
      read_liberty $file
    }
  }
  read_liberty $platform_dir/lib/NLDM/fakeram_32x46.lib
  read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib
}

proc read_fast_liberty {flavours} {
  global platform_dir
  foreach flavour $flavours {
    foreach file [kit_liberty FF $flavour] {
      read_liberty $file
    }
  }
  read_liberty $platform_dir/lib/NLDM/fakeram_32x46.lib
  read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib
}

proc read_corner_liberty {flavours} {
  global platform_dir
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach flavour $flavours {
      foreach file [kit_liberty $tag $flavour] {
        read_liberty -corner $corner $file
      }
    }
    read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_32x46.lib
    read_liberty -corner $corner $platform_dir/lib/NLDM/fakeregfile_64x64.lib
  }
}

proc read_constraints {{path {}}} {
  global kit_dir min_routing_layer max_routing_layer min_clock_routing_layer
  if {$path eq ""} {
    set path $::env(LAYOUT_SDC)
  }
  set ::env(RRI_SCAN_FREE) 1
  tee -quiet -variable messages [list read_sdc $path]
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
  apply_flow_timer
}

proc extract_for_timing {name} {
  global layout_dir kit_dir
  extract_as_signoff $layout_dir/$name.spef $kit_dir/rcx_patterns.rules $kit_dir/setRC.tcl
  foreach corner {slow fast} {
    read_spef -corner $corner $layout_dir/$name.spef
  }
}

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

# A port whose repair buffer a later repair removes gets a kept buffer of its
# own again (dec_valid[0] and dec_valid[1] met logic in the first layout with
# spares)
set repair_port_buffers 1

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# Islands on a 21.6 um grid put every register within about 15 um of one.
# Unused spares keep the prefix, which the scan, scan-enable and clock-gating
# checks leave out.
set spare_prefix     spare_
set spare_pitch      21.6
set spare_flop_clock core_clk
set spare_tie_high   TIEHIx1_ASAP7_75t_R
set spare_tie_low    TIELOx1_ASAP7_75t_R
set spare_mix {
  {inv0  INVx2_ASAP7_75t_L}
  {inv1  INVx2_ASAP7_75t_L}
  {nand0 NAND2x1_ASAP7_75t_L}
  {nand1 NAND2x1_ASAP7_75t_L}
  {nor0  NOR2x1_ASAP7_75t_L}
  {nor1  NOR2x1_ASAP7_75t_L}
  {aoi22 AOI22x1_ASAP7_75t_L}
  {oai22 OAI22x1_ASAP7_75t_L}
  {xor   XOR2x1_ASAP7_75t_L}
  {buf0  BUFx2_ASAP7_75t_L}
  {buf1  BUFx4_ASAP7_75t_L}
  {flop  SDFHx1_ASAP7_75t_R}
}

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

# The grade is steered by a timer that agrees with the sign-off
set flow_timer signoff

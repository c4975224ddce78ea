# -----------------------------------------------------------------------------
# common.tcl  Libraries, stage loading and saving, outline helpers
# -----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set layout_dir $::env(LAYOUT_DIR)
file mkdir $layout_dir

set_thread_count [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : 4}]

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# Threshold flavours named in a netlist or a database, RVT always included
# because taps, lockup latches and the port driver are RVT cells
proc flavours_of_netlist {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set found {R}
  foreach {flavour} {L SL} {
    if {[regexp "_ASAP7_75t_${flavour}\\s" $text]} {
      lappend found $flavour
    }
  }
  return $found
}

proc flavours_of_block {} {
  set found {R}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {_ASAP7_75t_(L|SL)$} [$master getName] -> flavour] && $flavour ni $found} {
        lappend found $flavour
      }
    }
  }
  return $found
}

proc read_cell_lefs {flavours} {
  global platform_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour $flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeram_32x46.lef
  read_lef $platform_dir/lef/fakeregfile_64x64.lef
}

# Slow corner only: placement is timed at SS, 0.63 V, 100 C
proc read_slow_liberty {flavours} {
  global platform_dir
  set lib_dir $platform_dir/lib/NLDM
  foreach flavour $flavours {
    set tag [dict get {R RVT L LVT SL SLVT} $flavour]
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
      read_liberty $lib_dir/asap7sc7p5t_[format $group $tag]
    }
  }
  read_liberty $lib_dir/fakeram_32x46.lib
  read_liberty $lib_dir/fakeregfile_64x64.lib
}

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

proc load_netlist {} {
  set flavours [flavours_of_netlist $::env(LAYOUT_NETLIST)]
  read_cell_lefs $flavours
  read_slow_liberty $flavours
  read_verilog $::env(LAYOUT_NETLIST)
  link_design rri
  set_dont_use $::dont_use_cells
}

proc load_stage {stage} {
  global layout_dir
  read_db $layout_dir/$stage.odb
  read_slow_liberty [flavours_of_block]
  set_dont_use $::dont_use_cells
}

# From the clock tree on, setup is repaired at SS and hold at FF, 0.77 V, 0 C
proc read_corner_liberty {flavours} {
  global platform_dir
  set lib_dir $platform_dir/lib/NLDM
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach flavour $flavours {
      set vt [dict get {R RVT L LVT SL SLVT} $flavour]
      foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                     SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $vt $tag]
      }
    }
    read_liberty -corner $corner $lib_dir/fakeram_32x46.lib
    read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
  }
}

proc load_stage_corners {stage} {
  global layout_dir
  read_db $layout_dir/$stage.odb
  read_corner_liberty [flavours_of_block]
  set_dont_use $::dont_use_cells
}

# The scan enable stays free of case analysis, so that the enable tree and
# the shift paths are timed and repaired with the functional paths. An
# object that the SDC names and the netlist lacks stops the stage, because
# the constraint on it would otherwise be dropped with only a warning.
proc read_constraints {{path {}}} {
  global platform_dir min_routing_layer max_routing_layer min_clock_routing_layer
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
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
                     -clock $min_clock_routing_layer-$max_routing_layer
  apply_flow_timer
}

# The shift constraints stand beside the functional ones of the grade
proc shift_constraints {} {
  set path [regsub {func\.sdc$} $::env(LAYOUT_SDC) shift.sdc]
  if {$path eq $::env(LAYOUT_SDC) || ![file exists $path]} {
    error "no shift constraints beside $::env(LAYOUT_SDC)"
  }
  return $path
}

# The loaded constraints give way to those of another mode. Deleting a clock
# also deletes the exceptions and port delays that name it.
proc switch_constraints {path} {
  foreach clock [all_clocks] {
    delete_clock $clock
  }
  read_constraints $path
  set_propagated_clock [all_clocks]
}

# Under the sign-off's timer, the router must time the inputs of a gate that
# carry one signal one by one, as the sign-off does; by default it times them
# as switching together, up to 10 ps later on one complex gate. The router's
# own setting for this stands in the file that LAYOUT_TIMER_SETTINGS names.
proc apply_flow_timer {} {
  global flow_timer
  if {$flow_timer ni {router signoff}} {
    error "flow_timer is $flow_timer, not router or signoff"
  }
  if {$flow_timer eq "signoff" && [info exists ::env(LAYOUT_TIMER_SETTINGS)] && $::env(LAYOUT_TIMER_SETTINGS) ne ""} {
    source $::env(LAYOUT_TIMER_SETTINGS)
  }
}

proc save_stage {stage} {
  global layout_dir
  write_db $layout_dir/$stage.odb
  write_def $layout_dir/$stage.def
}

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# Every endpoint must be timed. check_setup also lists the synchronizer
# inputs that only a set_max_delay from an unclocked reset pin times, so an
# endpoint with a finite slack passes. Before the chains are stitched the
# open scan inputs pass as well.
proc check_constraints {stitched} {
  tee -quiet -variable report {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
    -loops -generated_clocks}
  set block [ord::get_db_block]
  set faults {}
  set section {}
  set excused 0
  set unloaded 0
  foreach line [split $report \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Warning: (.*)$} $line -> section]} {
      if {![string match "*unconstrained endpoint*" $section]} {
        lappend faults $section
      }
      continue
    }
    if {![regexp {^\s+(\S+)$} $line -> name] || $section eq ""} {
      lappend faults "unread line of check_setup: $line"
      continue
    }
    if {![string match "*unconstrained endpoint*" $section]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      lappend faults "unconstrained endpoint $name is no pin or port"
    } elseif {[get_property $pin slack_max] ne "INF"} {
      incr excused
    } elseif {[unloaded_input $name]} {
      incr unloaded
    } elseif {!$stitched && [regexp {^(.*)/SI$} $name -> inst_name]
              && [[[$block findInst $inst_name] findITerm SI] getNet] eq "NULL"} {
      incr excused
    } elseif {[info exists ::spare_prefix] && [string match "${::spare_prefix}*" $name]} {
      # An unused spare flop's data, scan input and enable sit on a tie cell
      incr excused
    } else {
      lappend faults "unconstrained endpoint $name"
    }
  }
  if {[llength $faults]} {
    puts [join [lrange $faults 0 19] \n]
    error "[llength $faults] constraint faults, the first: [lindex $faults 0]"
  }
  puts "constraints: every endpoint timed ($excused listed by check_setup and timed by an exception or not yet stitched,\
    $unloaded input ports that drive nothing)"
}

# An input port that no cell reads starts and ends at itself. The register
# port's write data has such bits, since CTRL holds fewer than 32.
proc unloaded_input {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
    return 0
  }
  set net [$bterm getNet]
  expr {$net eq "NULL" || [llength [$net getITerms]] == 0}
}

# Each supply net's shapes form one grid, and every supply pin is on the
# net of its kind
proc check_supplies {args} {
  global power_net ground_net
  foreach net_name [list $power_net $ground_net] {
    if {![check_power_grid -net $net_name {*}$args]} {
      error "the grid of $net_name is not connected"
    }
  }
  set open {}
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [$iterm getSigType]
      if {$kind ni {POWER GROUND}} continue
      incr count
      set net [$iterm getNet]
      set wanted [expr {$kind eq "POWER" ? $power_net : $ground_net}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] of $count supply pins are not on their net, the first: [lindex $open 0]"
  }
  puts "supplies: $power_net and $ground_net connected, all $count supply pins on their nets"
}

# The netlist writer puts instances and nets in one name space, which a
# reader refuses to share
proc check_unique_names {} {
  set block [ord::get_db_block]
  set shared {}
  foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
      lappend shared [$inst getName]
    }
  }
  if {[llength $shared]} {
    error "[llength $shared] instances share their name with a net, the first: [lindex $shared 0]"
  }

  # A netlist writer joins a net that carries a port's name to that port
  set stray {}
  foreach bterm [$block getBTerms] {
    set named [$block findNet [$bterm getName]]
    if {$named ne "NULL" && $named ne [$bterm getNet]} {
      lappend stray [$bterm getName]
    }
  }
  if {[llength $stray]} {
    error "[llength $stray] inner nets carry a port's name, the first: [lindex $stray 0]"
  }
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

proc snap {value step} {
  expr {round($value / $step) * $step}
}

proc to_microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc to_dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Die bounding box and the notch's inside corner, in microns. The floorplan
# keeps the corner as properties of the block, since the die polygon reads
# back differently in the two tools.
proc outline {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set corner_x [[odb::dbDoubleProperty_find $block notch_corner_x] getValue]
  set corner_y [[odb::dbDoubleProperty_find $block notch_corner_y] getValue]
  list [to_microns [$die xMax]] [to_microns [$die yMax]] $corner_x $corner_y
}

# Area of the core's L, less macros and their halos, in um2
proc free_area {} {
  global core_margin macro_halo
  lassign [outline] width height corner_x corner_y
  set core [expr {($width - 2 * $core_margin) * ($corner_y - 2 * $core_margin)
                  + ($corner_x - 2 * $core_margin) * ($height - $corner_y)}]
  set taken 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {max([to_microns [$box xMin]] - $macro_halo, $core_margin)}]
    set y0 [expr {max([to_microns [$box yMin]] - $macro_halo, $core_margin)}]
    set x1 [expr {[to_microns [$box xMax]] + $macro_halo}]
    set y1 [expr {[to_microns [$box yMax]] + $macro_halo}]
    set taken [expr {$taken + ($x1 - $x0) * ($y1 - $y0)}]
  }
  expr {$core - $taken}
}

# Standard-cell area without taps, fillers and decaps, in um2
proc std_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [string match DECAP* [$master getName]]} continue
    set area [expr {$area + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
  }
  return $area
}

proc report_l_utilization {stage} {
  set cells [std_cell_area]
  set free [free_area]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
      incr count
    }
  }
  puts [format "%-14s cells %6d  cell area %9.1f um2  free L %9.1f um2  utilization %5.1f %%" \
    $stage $count $cells $free [expr {100.0 * $cells / $free}]]
}

# Threshold mix against the SLVT limit
proc report_threshold_mix {} {
  set flavours {L 0 R 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}
        && ![string match DECAP* [$master getName]] && ![string match FILLER* [$master getName]]
        && [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
  }
  set standard [tcl::mathop::+ {*}[dict values $flavours]]
  set shares [dict map {flavour count} $flavours { expr {100.0 * $count / $standard} }]
  set slvt_share [dict get $shares SL]
  puts [format "threshold mix   LVT %5.1f %%  RVT %5.1f %%  SLVT %5.1f %%" \
    [dict get $shares L] [dict get $shares R] $slvt_share]
  if {$slvt_share > $::slvt_max_share} {
    error [format "SLVT cells are %.1f %% of the standard cells, over %.1f %%" $slvt_share $::slvt_max_share]
  }
}

# Extraction reaches the timer through a SPEF, read for each corner; the kit
# has one set of extraction rules. The setting flow_timer chooses the
# extractor (settings.tcl).
proc extract_for_timing {name} {
  global layout_dir platform_dir flow_timer
  if {$flow_timer eq "signoff"} {
    extract_as_signoff $layout_dir/$name.spef $platform_dir/rcx_patterns.rules $platform_dir/setRC.tcl
  } else {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $layout_dir/$name.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $layout_dir/$name.spef
  }
}

# The sign-off's extraction of the database as it stands: OpenROAD's
# extractor on a DEF of it, with model 0 of the rules and the cut
# resistances of the kit's RC file (kilohm there, ohm in the technology).
# The DEF is removed again; an extraction that fails stops the stage.
proc extract_as_signoff {spef rules setrc} {
  global flow_dir platform_dir
  set cuts {}
  set channel [open $setrc]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohm]} {
      lappend cuts $layer [expr {$kilohm * 1000.0}]
    }
  }
  close $channel
  if {![llength $cuts]} {
    error "$setrc sets no cut resistance"
  }
  set def [file rootname $spef].rcx.def
  write_def $def
  set lefs [concat [list $platform_dir/lef/asap7_tech_1x_201209.lef] \
    [lmap flavour {R L SL} { string cat $platform_dir/lef/asap7sc7p5t_28_ $flavour _1x_220121a.lef }] \
    [list $platform_dir/lef/fakeram_32x46.lef $platform_dir/lef/fakeregfile_64x64.lef]]
  set status [catch {
    exec env RCX_DEF=$def RCX_SPEF=$spef RCX_RULES=$rules RCX_LEFS=$lefs RCX_CUTS=$cuts \
      openroad -threads [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : 4}] -no_splash -no_init -exit $flow_dir/extract_rcx.tcl \
      > [file rootname $spef].rcx.log 2>@1
  } message]
  file delete $def
  if {$status || ![file exists $spef]} {
    error "sign-off extraction failed ([file rootname $spef].rcx.log): $message"
  }
  puts "extraction as the sign-off: $spef"
}

# Every port that switches must meet a buffer or an inverter of its own
# before any logic, flop or second load. Ports where the netlist joins logic
# directly get a dont_touch buffer beside them, so that no repair takes it
# out again. Clock ports are left to the tree.
proc buffer_logic_ports {master skip} {
  set block [ord::get_db_block]
  set lib_master [[ord::get_db] findMaster $master]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $skip} continue
    set pins [$net getITerms]
    if {![llength $pins]} continue
    set plain 1
    if {[$bterm getIoType] eq "INPUT"} {
      foreach pin $pins {
        if {![regexp {^(BUF|INV)} [[[$pin getInst] getMaster] getName]]} {
          set plain 0
        }
      }
    } else {
      foreach pin $pins {
        if {[$pin isOutputSignal] && ![regexp {^(BUF|INV)} [[[$pin getInst] getMaster] getName]]} {
          set plain 0
        }
      }
      if {[llength [$net getBTerms]] > 1 || [llength $pins] > 1} {
        set plain 0
      }
    }
    if {$plain} continue

    set name "port_buffer_[string map {[ _ ] {}} [$bterm getName]]"
    set buffer [odb::dbInst_create $block $lib_master $name]
    set inner [odb::dbNet_create $block "${name}_net"]
    foreach pin [$buffer getITerms] {
      if {[$pin isInputSignal]} {
        set input $pin
      } elseif {[$pin isOutputSignal]} {
        set output $pin
      }
    }
    # The port keeps its net, so that no inner net carries a port's name
    foreach pin $pins {
      $pin disconnect
      $pin connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
      $input connect $net
      $output connect $inner
    } else {
      $input connect $inner
      $output connect $net
    }
    set box [$bterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells [$buffer getName]]
    incr added
  }
  global_connect
  puts "port buffers added: $added"
}

# -----------------------------------------------------------------------------
# Speed grade
# -----------------------------------------------------------------------------

# A grade's own settings and kit replace the values and procedures above
if {[info exists ::env(LAYOUT_GRADE_TCL)] && $::env(LAYOUT_GRADE_TCL) ne ""} {
  source $::env(LAYOUT_GRADE_TCL)
}

# -----------------------------------------------------------------------------
# synth.tcl  gatesyn synthesis of rri at the slow corner
# -----------------------------------------------------------------------------

# gatesyn tools/synth.tcl OUT_DIR SDC [IQ_DEPTH], from the project's root, with
# SYNTH_LIBS (cells, then macros) and SYNTH_RTL in the environment
lassign $argv out_dir sdc_file iq_depth
file mkdir $out_dir/reports

set_thread_count 4

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# The first file sets the units (ps, fF), so the macros' ns Liberty comes last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# A kit's own wire resistance and capacitance, where it gives them
if {[info exists ::env(SYNTH_SETRC)] && $::env(SYNTH_SETRC) ne ""} {
  source $::env(SYNTH_SETRC)
}

# Flops without a scan twin, latches and scan cells (swapped in by layout)
# are kept out, and so are the platform's weak x1p and xp sizes, which its
# configuration keeps out to ease congestion. SLVT flops and clock gates are
# open: the later kit release's ban is the ECO's to apply
set_dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_*
  DFFLQ*
  DFFASR*
  DHLx*
  DLLx*
  SDF*
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

# Without a depth the RTL's default stands
if {$iq_depth ne ""} {
  read_rtl -top rri -parameter IQ_DEPTH=$iq_depth {*}$::env(SYNTH_RTL)
} else {
  read_rtl -top rri {*}$::env(SYNTH_RTL)
}

# Registers pair by name with the RTL while it still moves
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay as groups of cells, so that counts and placement can follow them
set_keep_hierarchy -all -min_size 200 -across

# Further enables, not gated in the RTL, go behind the kit gate where it pays
set_clock_gating -auto -cells ICGx1_ASAP7_75t_R -min_bits 4

read_sdc -read_dir /opt/signoff $sdc_file

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# The stages and hints guide the equivalence checker
synthesize -stages $out_dir/stages
write_hints $out_dir/stages

write_netlist -flat -paths $out_dir/rri.v

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

report_results                        > $out_dir/reports/results.txt
report_estimate -path_count 4         > $out_dir/reports/estimate.txt
report_cell_usage -flat               > $out_dir/reports/cells.txt
report_checks -path_count 20 -digits 1 > $out_dir/reports/checks.txt
report_worst_slack -max -digits 1     > $out_dir/reports/worst_slack.txt

# Cells, flops, buffers and area by unit, and the threshold mix, from the
# written netlist, whose names begin with the unit's instance
set columns {cells flops buffers ties macros area}
array set count {}
array set flavour {L 0 R 0 SL 0}
array set master_area {}
set netlist [open $out_dir/rri.v]
while {[gets $netlist text] >= 0} {
  if {![regexp {^\s+(\w+)\s+\\?(\S+)\s+\($} $text -> master name]} {
    continue
  }
  set unit [lindex [split $name .] 0]
  if {$unit eq $name} {
    set unit top
  }
  if {![info exists count($unit,cells)]} {
    foreach column $columns {
      set count($unit,$column) 0
    }
  }
  if {![info exists master_area($master)]} {
    set master_area($master) [get_property [lindex [get_lib_cells */$master] 0] area]
  }
  incr count($unit,cells)
  if {[regexp {^fake} $master]} {
    incr count($unit,macros)
  } elseif {[regexp {^DFF} $master]} {
    incr count($unit,flops)
  } elseif {[regexp {^(BUF|HB)} $master]} {
    incr count($unit,buffers)
  } elseif {[regexp {^TIE} $master]} {
    incr count($unit,ties)
  }
  set count($unit,area) [expr {$count($unit,area) + $master_area($master)}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    incr flavour($vt)
  }
}
close $netlist

set units [lsort [lmap key [array names count *,cells] { lindex [split $key ,] 0 }]]
foreach column $columns {
  set count(total,$column) 0
}
set line "%-14s %8s %8s %8s %8s %6s %6s %10s"
set report [open $out_dir/reports/units.txt w]
puts $report [format $line unit cells logic flops buffers ties macros area_um2]
foreach unit [concat $units total] {
  if {$unit ne "total"} {
    foreach column $columns {
      set count(total,$column) [expr {$count(total,$column) + $count($unit,$column)}]
    }
  }
  set logic [expr {$count($unit,cells) - $count($unit,buffers) - $count($unit,ties) - $count($unit,macros)}]
  puts $report [format $line $unit $count($unit,cells) $logic $count($unit,flops) \
    $count($unit,buffers) $count($unit,ties) $count($unit,macros) [format %.1f $count($unit,area)]]
}
close $report

set standard [expr {$flavour(L) + $flavour(R) + $flavour(SL)}]
set report [open $out_dir/reports/vt.txt w]
foreach vt {L R SL} {
  puts $report [format "%-5s %8d %6.1f%%" ${vt}VT $flavour($vt) [expr {100.0 * $flavour($vt) / $standard}]]
}
close $report

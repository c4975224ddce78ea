# -----------------------------------------------------------------------------
# power_grid.tcl  Rails, straps and M8/M9 mesh of rri
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage floorplan

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net $power_net -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps across the rows, also over the macros' M4 supply pins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $strap_pitch_m5_m6 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch_m5_m6 -offset 0.513

# M6 and M8 both run horizontally, so sparse M7 straps carry the current
# between them and leave most of M7 to signals
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $strap_pitch_m7 -offset 2.0

# Mesh
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_width -pitch $mesh_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_width -pitch $mesh_pitch -offset 4.0

# The stock via arrays from M6 up break the cut spacing rules, hence the cut
# pitches on those connections
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Macro grids
# -----------------------------------------------------------------------------

# The core's M5 straps cross every macro; these add the vias to its M4 pins
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_supplies -floorplanning

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

# Centres of the M9 straps of each net, from which the feed points are chosen
foreach net_name [list $power_net $ground_net] {
  set centres {}
  foreach wire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend centres [format %.3f [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
    }
  }
  puts "$net_name M9 straps at x = [lsort -real -unique $centres] um"
}

save_stage power_grid

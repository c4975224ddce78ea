# -----------------------------------------------------------------------------
# settings.tcl  Layout settings of rri, by stage
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Platform
# -----------------------------------------------------------------------------

set platform_dir   $::env(FLOW_HOME)/platforms/asap7
set site_name      asap7sc7p5t
set row_height     0.270
set tap_master     TAPCELL_ASAP7_75t_R

# The platform's own weak-cell list: the x1p and xp sizes stay out, which the
# platform's configuration keeps out to ease congestion. Every
# other cell of the installed kit, SLVT flops, scan flops and clock gates
# among them, is open to synthesis, repair and sizing within the 25 % SLVT
# limit below; the later kit release's ban is the ECO's to apply (eco/)
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7*}

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Bounding box of the L, sized from the routed IQ_DEPTH = 32 design so that
# the routed standard cells fill 46 % of the L less macros and halos. Areas
# in um2, from the routed run in a 194.4 um box:
#
#   routed standard cells, fill and taps aside              12,321.6
#   free area at 46 %                                       26,786.1
#   macros and their halos inside the core                  + 3,692.4
#   core of the L                                           30,478.5
#
# With a margin m of 2.16 um and the notch's shares, a square box of side s
# has a core L of (s - 2m)(0.6 s - 2m) + (2 s / 3 - 2m)(0.4 s), which gives
# s = 192.52 um, rounded down to 192.24 um, 445 sites and 712 rows. The
# notch's shares then round to the macro grid and the rows (63.936 by
# 76.950 um). The routed design reads 46.2 % in this box.
set die_width      192.24
set die_height     192.24
if {[info exists ::env(LAYOUT_DIE_SIZE)] && $::env(LAYOUT_DIE_SIZE) ne ""} {
  set die_width  $::env(LAYOUT_DIE_SIZE)
  set die_height $::env(LAYOUT_DIE_SIZE)
}

# Notch at the north-east corner, as shares of the bounding box
set notch_width_share   [expr {1.0 / 3.0}]
set notch_height_share  0.4

# Die edge to core, and core edge to the notch. 2.16 um is eight rows and a
# whole number of M4 tracks, so macros flush with the core keep their pins on
# track.
set core_margin    2.16

# Macro halo (no cells), and the hold-buffer channel that the two pin edges
# of a mirrored pair share
set macro_halo     1.0
set pin_channel    4.0

# Placement grid of macros: x on sites and M5 tracks, y on M4 tracks, so that
# every macro pin lies on a track in R0 and MY
set macro_step_x   0.432
set macro_step_y   0.048

# Register-file banks: set back from the notch's inside corner to leave room
# for the read crossbar between the banks and the issue registers
set bank_corner_gap_x  6.0
set bank_corner_gap_y  6.0

# Tap cells every 25 um, so that no cell is over 30 um from one
set tap_distance   25.0

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

set pin_layer_horizontal  M4
set pin_layer_vertical    M5
set pin_length            0.240
set pin_corner_clearance  3.0

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

set power_net      VDD
set ground_net     VSS
set grid_pin_layer M9

# Strap pitches, um. The twenty macros draw most of the current, so the mesh
# is dense and the straps of M8 and M9 take the layers' widest wire.
set strap_pitch_m5_m6  2.7
set strap_pitch_m7     10.8
set mesh_width         2.0
set mesh_pitch         10.8

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set place_density  0.62

# Buffer for ports that the netlist joins to logic directly; the clock ports
# get the root of their tree instead
set port_buffer    BUFx4_ASAP7_75t_R
set clock_ports    {core_clk reg_clk}

# The specification's limit on SLVT cells, in percent of standard cells,
# which the threshold swaps of setup repair must keep
set slvt_max_share 25.0

# Utilization of the L, less macros and halos, at the routed stage
set utilization_target   46.0

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

set scan_chains        12
set scan_enable_port   scan_en
set scan_in_port       scan_in
set scan_out_port      scan_out
set lockup_master      DLLx1_ASAP7_75t_R
set sync_first_stage   *stage1*

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

# LVT buffers keep the insertion delay short. Clock wires are estimated on M5,
# where the tree is routed, rather than with the platform's mean wire. Times
# are in ps.
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer   BUFx16f_ASAP7_75t_L
set clock_wire_layer    M5
set clock_max_skew      30
set clock_max_slew      60
set clock_ndr           root_only

# Clock pins of the macros, which join the register tree after it is built.
# A macro's own clock gate drives its 25 fF clock pin, which the synthesized
# x1 gate does in 80 ps at a 150 ps slew at FF.
set macro_clock_pin_names {clk rclk wclk}
set macro_clock_gate      ICGx4_ASAP7_75t_L

# Port budgets count from the mean clock arrival, and the specification
# holds port registers within 30 ps of it. A port register further off than
# this moves to a free-running leaf within the radius (um) whose registers
# arrive nearest the mean, which keeps room for the kit update's heavier
# clock wires.
set port_register_skew    12
set port_register_radius  30

# Setup is aimed a little past the clock after the tree, for the routing to
# come. Hold keeps a few ps over the uncertainty for the extracted wires.
set setup_margin_cts    10
set hold_margin         5

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

set min_routing_layer        M2
set max_routing_layer        M7
set min_clock_routing_layer  M4

# Share of each layer's tracks that global routing leaves to the detailed
# router, the platform's value
set routing_adjustment       0.25

# Setup repair on global routes aims at the clock itself; the extracted wires
# read a little better than the estimates
set setup_margin_route       0

# Timer of the flow. "router": the router's own extractor on the routed
# stages, and inputs of a gate that carry one signal timed as switching
# together; the recorded 900 MHz databases were built so, and they read about
# 20 ps less setup slack at SS than in the sign-off. "signoff": the
# sign-off's extractor (flow/extract_rcx.tcl, about 8 % less wire
# capacitance) and such inputs timed one by one, as the sign-off's timer
# does (runs/timing-agree.rst).
set flow_timer               router

# The routed database is repaired on its own extracted wires, with a few ps
# of hold in hand against sign-off's extraction
set hold_margin_eco          5
set setup_margin_eco         0

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

# One set per threshold flavour, since rows change implant where the cells do
set filler_cells   {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

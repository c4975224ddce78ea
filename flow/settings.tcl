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

# The kit's weak cells stay out, and so do SLVT flops and clock gates, which
# a later kit release bans
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Bounding box of the L, sized from the IQ_DEPTH = 32 netlist so that the
# routed cells fill 46 % of the L less macros and halos. Areas in um2:
#
#   netlist standard cells                                  10,002.4
#   scan flops, 11,100 x 0.0729                             +  809.2
#   placement and its repairs, 8.0 %                        +  864.9
#   clock tree, hold and setup repair to routing, 7.6 %     +  887.4
#   routed standard cells                                   12,563.9
#   free area at 46 %                                       27,312.9
#   macros and their halos inside the core                  + 3,692.4
#   core of the L                                           31,005.3
#
# With a margin m of 2.16 um and the notch's shares, a square box of side s
# has a core L of (s - 2m)(0.6 s - 2m) + (2 s / 3 - 2m)(0.4 s), which gives
# s = 194.14 um, rounded up to 194.4, a whole number of sites and rows on
# which the notch's shares are exact. The 8.0 % are what a trial placement
# at 193 um added to its scan netlist. The 7.6 % are a tree of about 700
# buffers (0.7), five BUFx2 on each of the 1,260 macro inputs for their
# 50 ps of hold (3.9), one hold buffer on every fourth scan link (1.7) and
# setup repair once the clock is propagated (1.3). At the rounded side the
# placed design should read 11,676.5 / 27,399.2 = 42.6 %.
set die_width      194.4
set die_height     194.4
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

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set place_density  0.62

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
# Routing
# -----------------------------------------------------------------------------

set min_routing_layer        M2
set max_routing_layer        M7
set min_clock_routing_layer  M4

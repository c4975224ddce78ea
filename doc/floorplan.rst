..
   ----------------------------------------------------------------------------
   floorplan.rst  Outline, macro placement, pins and power grid
   ----------------------------------------------------------------------------

=======================================
Turtledove-RRI floorplan and power grid
=======================================

1 Outline
=========

The partition has an L-shaped outline. The execution cluster's multiplier takes
a notch cut from the north-east corner, a third of the width by two fifths of
the height. The bounding box is 192.24 x 192.24 um. It is sized in section 2
from the routed cell area of run route-194-rtl2, and is frozen with the RTL
at commit fcb4679 (46.9% routed in run route-192g).

With the origin at the south-west corner, the outline has the vertices listed
below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Vertex
     - x (um)
     - y (um)
   * - South-west
     - 0
     - 0
   * - South-east
     - 192.24
     - 0
   * - East edge at the notch
     - 192.24
     - 115.29
   * - Inside corner
     - 128.304
     - 115.29
   * - North edge at the notch
     - 128.304
     - 192.24
   * - North-west
     - 0
     - 192.24

The notch spans x from 128.304 to 192.24 um and y from 115.29 to 192.24 um
(63.936 x 76.95 um). It holds no cell, pin, wire or grid metal of the
partition. The side is a whole number of sites (0.054 um), rows (0.270 um) and
macro steps (0.432 um). The notch's corner is snapped to the macro steps and
rows, so its shares are 0.3326 and 0.4003 of the box.

2 Area
======

Utilization is the standard-cell area over the free area, which is the core of
the L less the macros and their halos. The core stands 2.16 um inside the die
and the notch. The 4 um pin channels count as free area. The target is 46% in
the routed database. The areas of the outline are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Quantity
     - Arithmetic
     - um²
   * - Bounding box
     - 194.4 x 194.4
     - 37,791.36
   * - Notch
     - (194.4 / 3) x (194.4 x 2 / 5) = 64.8 x 77.76
     - 5,038.85
   * - L
     - 37,791.36 - 5,038.85
     - 32,752.51
   * - Core of the L
     - 190.08 x 112.32 + 125.28 x 77.76
     - 31,091.56
   * - Checkpoint macros
     - 12 x 6.08 x 11.2 = 12 x 68.096
     - 817.152
   * - Register file macros
     - 8 x 8.36 x 28.0 = 8 x 234.08
     - 1,872.640
   * - Checkpoint halos (1 um)
     - 12 x (8.08 x 13.2 - 68.096) = 12 x 38.56
     - 462.72
   * - Register file halos (1 um)
     - 8 x (10.36 x 30.0 - 234.08) = 8 x 76.72
     - 613.76
   * - Halos in the core margin
     - 2 x 13.2 + 6 x 8.08 - 1
     - 73.88
   * - Macros and halos in the core
     - 2,689.792 + 462.72 + 613.76 - 73.88
     - 3,692.39
   * - Free area
     - 31,091.56 - 3,692.39
     - 27,399.17
   * - Standard-cell area at 46%
     - 0.46 x 27,399.17
     - 12,603.62

The macro area is 2,689.8 um². The halos of the checkpoint macros on the west
and south edges of the core lie in the core margin. No two halos overlap, which
holds with the spacing of section 3 and is checked by the floorplan script.

The routed cell area is taken from the netlist at IQ_DEPTH = 32 (run
synth-iq32-d) with the growth listed below. The netlist's area is that of the
cells' LEF outlines, as the layout counts it. Placement growth is that of a
trial placement at 193 um (run place-193-repair), and the growth from
placement to routing is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 44 36 20

   * - Step
     - Growth
     - um²
   * - Netlist standard cells
     -
     - 10,002.4
   * - Scan flops in place of plain flops
     - 11,100 x 0.0729
     - 10,811.6
   * - Timing-driven placement, electrical and setup repair
     - 8.0%
     - 11,676.5
   * - Clock tree
     - 0.7%, about 700 buffers
     -
   * - Hold at the 1,260 macro inputs (50 ps each)
     - 3.9%, five BUFx2 an input
     -
   * - Hold on the scan links
     - 1.7%, one buffer every fourth link
     -
   * - Setup repair with the propagated clock
     - 1.3%
     -
   * - Routed standard cells
     - 7.6% over placement
     - 12,563.9

The routed design then fills 12,563.9 / 27,399.17 = 45.9% of the free area,
and the placed design 11,676.5 / 27,399.17 = 42.6%, inside the 40 to 45% that
the floorplan check allows after placement.

Run place-194 placed synth-iq32-d in this outline. It grew 6.4% in placement
and read 42.0% after placement.

For a square bounding box of side s (um), the core of the L is
(s - 4.32)(0.6 s - 4.32) + (2 s / 3 - 4.32)(0.4 s) = 0.8667 s² - 8.64 s + 18.66.
A routed cell area A (um²) is held at 46% when this equals A / 0.46 + 3,692.39.
With A = 12,563.9 um² this gives s = 194.14 um, which was rounded up to 194.4
um for the first layout. The table above is that sizing.

Run route-194-rtl2 routed the RTL of commit 4382049 in the 194.4 um box with
A = 12,321.6 um² of routed standard cells (44.9%). With that A the formula
gives s = 192.52 um, rounded down to 192.24 um (445 sites and 712 rows). Run
route-192 routed the same netlist in that box and reads 46.2%, with a free
area of 26,701.7 um². The L's bounding box is 192.24 x 192.24 um, its area
36,955.2 - 4,919.9 = 32,035.3 um².

3 Macro placement
=================

3.1 Orientation and channels
----------------------------

Both macros have every signal pin on M4 along their west edge, and M4 runs
horizontally, so a macro may only be flipped about its vertical axis (R0 or MY)
and never rotated by 90 degrees. Macros stand in mirrored pairs, the western
macro in MY and the eastern in R0, so that both pin edges face one channel. The
pin edges of a pair are at least 6 um apart, which is a 1 um halo on each
macro and a 4 um channel between them. The channel holds the macros' hold
buffers and the fan-out of their shared inputs. Halos hold no cells.

Every macro stands on a grid of 0.432 um in x and 0.048 um in y, so that its
pins lie on tracks in R0 and in MY. The offsets within a pair are rounded up
to that grid, which makes the gap between pin edges 6.016 um in a checkpoint
pair and 6.328 um in a register file pair.

The macro groups are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 14 26 42

   * - Group
     - Macros
     - Footprint with halos
     - Place
   * - Checkpoint
     - 12 fakeram_32x46
     - A pair is 20.176 x 13.2 um. The array of three pairs by two rows is
       60.784 x 26.4 um.
     - Two rows of six at the south-west corner, under the map and free-list
       flops that they save and restore. The channels of the two rows line up
       and open north into that logic.
   * - Register file
     - 8 fakeregfile_64x64
     - A bank pair is 25.048 x 30.0 um.
     - Four bank pairs south and west of the inside corner, copy 0 west and
       copy 1 east in each pair. Both copies of a bank take the same write
       data and address from their channel.

3.2 Channel capacity
--------------------

The channels give 4.328 x 28.0 x 4 = 484.7 um² beside the register file and
4.016 x 11.2 x 6 = 269.9 um² beside the checkpoint macros, 754.6 um² in all.
The macros have 1,260 timed inputs, 78 on each register file macro (read and
write address and enable, 64 data bits, the mask being constant) and 53 on each
checkpoint macro. One HB1xp67_ASAP7_75t_R (0.058 um²) on each takes 73.5 um²,
about a tenth of the channel area.

4 Logic placement
=================

The data flow from west to east. Decode enters on the west edge into the rename
logic, with the map and the free list above the checkpoint macros. Dispatch and
the reorder-buffer output registers sit along the north edge, west of the
notch, and the issue queue fills the middle of the L. The read crossbar and the
bypass sit at the inside corner, between the register file banks and the port
registers. The issue and result registers of ports 0 to 2 line the east edge,
and those of port 3 the notch's south face. The branch port, the register port
with the reg_clk logic, the clocks, the resets and the scan pins are on the
south edge, east of the checkpoint macros.

Timing and congestion are expected to be hardest in three places. They are the
wakeup broadcast down the queue's matrix columns, the 512-bit read crossbar at
the inside corner, and the twelve-port map read.

The base of the 1 GHz grade adds 69 spare-cell islands on a 21.6 um grid
over the L (specification section 15.1), 107.6 um² of cells or 0.4 point of
the L's utilization. Eleven islands beside the checkpoint macros are folded
into two rows, so that they fit the 4.0 um channels between the macros'
halos and reach the registers there.

5 Pins
======

The pins of each interface are placed on one edge, as listed below. Pins on the
west and east edges use M4, and pins on the north and south edges and the
notch's south face use M5. Each span keeps 3 um from the corners and from the
checkpoint array at its ends. The pitch column is the span over the pin
count.

.. list-table::
   :header-rows: 1
   :widths: 30 30 10 14 16

   * - Interface
     - Edge and span
     - Pins
     - Layer
     - Pitch (um)
   * - Decode (``dec_``)
     - West, y 29.56 to 191.4 um
     - 229
     - M4
     - 0.71
   * - Reorder-buffer link (``rob_``)
     - North, x 3.0 to 126.6 um
     - 160
     - M5
     - 0.77
   * - Issue and result ports 0 to 2
     - East, y 3.0 to 113.64 um
     - 822
     - M4
     - 0.13
   * - Issue and result port 3
     - Notch south face, x 132.6 to 191.4 um
     - 274
     - M5
     - 0.21
   * - Branch, register port, clocks, resets, scan
     - South, x 63.94 to 191.4 um
     - 111
     - M5
     - 1.15

Each result port stands beside the issue port of the same number. The east edge
is the densest. At every second M4 track (0.096 um) its 822 pins would take
78.9 um of their 110.64 um span, and the 274 pins of port 3 would take 26.3 um
of their 58.8 um span at every second M5 track. The notch's west face and the
north edge east of x = 129.6 um hold no pin.

6 Power grid
============

6.1 Layers
----------

The grid uses the layers listed below. Each pitch holds one VDD and one VSS
stripe.

.. list-table::
   :header-rows: 1
   :widths: 14 16 24 46

   * - Layers
     - Direction
     - Width and pitch
     - Use
   * - M1, M2
     - Along the rows
     - 0.018 um, 0.54 um
     - Standard-cell rails on the row edges
   * - M5
     - Vertical
     - 0.12 um, 2.7 um
     - Straps across the rows and across every macro's M4 supply pins, with
       at least one VDD and one VSS strap over each macro
   * - M6
     - Horizontal
     - 0.288 um, 2.7 um
     - Straps joining the M5 straps
   * - M7
     - Vertical
     - 0.544 um, 10.8 um
     - Sparse straps joining M6 to M8
   * - M8
     - Horizontal
     - 2.0 um, 10.8 um
     - Main mesh
   * - M9
     - Vertical
     - 2.0 um, 10.8 um
     - Main mesh, carrying the partition's supply pins and feed points

M6 and M8 both run horizontally, so they meet only through M7. The M7 straps
take about 10% of the layer (1.088 um in every 10.8 um) and leave the rest to
signals. The mesh was made this dense after the first IR analysis (runs
signoff-194), because the twenty macros draw most of the current. M8 and M9
straps take the layers' widest wire (2.0 um). Signals are routed on M1 to M7 only, so the specification's limit of
no signal above M7 holds. The grid stops at the edges of the notch.

6.2 Power and IR drop
---------------------

For IR analysis each fakeregfile_64x64 is taken at 3 mW and each fakeram_32x46
at 1 mW, 8 x 3 + 12 x 1 = 36 mW in all, or 51.4 mA at 0.70 V. The standard
cells are taken at the power of the sustained workload's activity, which is
measured on the routed design. The static drop on each rail (VDD and VSS) is at
most 2% of the supply, which is 14 mV at the typical 0.70 V.

The grid is fed at points on the M9 mesh, not at every strap. Supply bumps
stand on a 21.6 um grid in a checkerboard of VDD and VSS, in rows from y =
10.8 um, none over the notch. Each bump is fed at three points 4 um apart on
the M9 strap of its net under its pad. The sign-off configuration lists every
point (35 VDD and 34 VSS bumps), as ``flow/bump_map.py`` derives them from the
floorplan and the grid.

Note that the sign-off command adds these macro powers to the macros' own
Liberty power, which charges every clock edge at a macro clock pin. Every
macro port is therefore clocked through its own gate, opened only by the
port's enable. With the gates, the sign-off counts 54.7 mW for the macros and
73.8 mW in all, and the drop is 1.17% (8.2 mV), within the limit (run
signoff-192g). Without them it counted 106 mW for the macros and read 2.62%
on VDD and 2.08% on VSS at the checkpoint macros (run signoff-pir).

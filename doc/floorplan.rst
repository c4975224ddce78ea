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
the height. The bounding box is first estimated at 165 x 165 um, which allows
for the hold buffers and for 8 to 24% of cell growth from the scan netlist to
routing. The outline is provisional until RTL freeze, when it is fixed from the
figures of the first synthesis and placement.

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
     - 165
     - 0
   * - East edge at the notch
     - 165
     - 99
   * - Inside corner
     - 110
     - 99
   * - North edge at the notch
     - 110
     - 165
   * - North-west
     - 0
     - 165

The notch spans x from 110 to 165 um and y from 99 to 165 um. It holds no cell,
pin, wire or grid metal of the partition.

2 Area
======

Utilization is the standard-cell area over the free area, which is the L less
the macros and their halos. The 4 um pin channels count as free area. The
target is 46% in the routed database. The derivation for the first outline is
listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Quantity
     - Arithmetic
     - um²
   * - Bounding box
     - 165 x 165
     - 27,225.0
   * - Notch
     - (165 / 3) x (165 x 2 / 5) = 55 x 66
     - 3,630.0
   * - L
     - 27,225 - 3,630
     - 23,595.0
   * - Checkpoint macros
     - 12 x 6.08 x 11.2 = 12 x 68.096
     - 817.152
   * - Register file macros
     - 8 x 8.36 x 28.0 = 8 x 234.08
     - 1,872.640
   * - All macros
     - 817.152 + 1,872.640
     - 2,689.792
   * - Checkpoint halos (1 um)
     - 12 x (8.08 x 13.2 - 68.096) = 12 x 38.56
     - 462.72
   * - Register file halos (1 um)
     - 8 x (10.36 x 30.0 - 234.08) = 8 x 76.72
     - 613.76
   * - Macros and halos
     - 2,689.792 + 462.72 + 613.76
     - 3,766.27
   * - Free area
     - 23,595 - 3,766.27
     - 19,828.73
   * - Standard-cell area at 46%
     - 0.46 x 19,828.73
     - 9,121.21

The macro area is 2,689.8 um². The halo figures assume that no two halos
overlap, which holds with the spacing of section 3. The 9,121 um² include the
hold buffers, the clock tree and the repair buffers. With 8 to 24% of growth
from the scan netlist to routing, the scan netlist may hold 9,121.2 / 1.24 =
7,355.8 um² to 9,121.2 / 1.08 = 8,445.6 um² of cells.

At RTL freeze, a routed cell area A (um²) gives the side s of the square
bounding box that keeps 46%. The L is 13/15 of the box, so
s = sqrt((A / 0.46 + 3,766.27) x 15 / 13). With A = 9,121.2 um² this gives
165.0 um.

3 Macro placement
=================

3.1 Orientation and channels
----------------------------

Both macros have every signal pin on M4 along their west edge, and M4 runs
horizontally, so a macro may only be flipped about its vertical axis (R0 or MY)
and never rotated by 90 degrees. Macros stand in mirrored pairs, the western
macro in MY and the eastern in R0, so that both pin edges face one channel. The
pin edges of a pair are 6 um apart, which is a 1 um halo on each macro and a
4 um channel between them. The channel holds the macros' hold buffers and the
fan-out of their shared inputs. Halos hold no cells. Every macro is on the
manufacturing grid.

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
     - A pair is 20.16 x 13.2 um. The array of three pairs by two rows is
       60.48 x 26.4 um.
     - Two rows of six at the south-west corner, under the map and free-list
       flops that they save and restore. The channels of the two rows line up
       and open north into that logic.
   * - Register file
     - 8 fakeregfile_64x64
     - A bank pair is 24.72 x 30.0 um.
     - Four bank pairs south and west of the inside corner, copy 0 west and
       copy 1 east in each pair. Both copies of a bank take the same write
       data and address from their channel.

3.2 Channel capacity
--------------------

The channels give 4 x 28.0 x 4 = 448 um² beside the register file and
4 x 11.2 x 6 = 268.8 um² beside the checkpoint macros, 716.8 um² in all. The
macros have 1,260 timed inputs, 78 on each register file macro (read and write
address and enable, 64 data bits, the mask being constant) and 53 on each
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

5 Pins
======

The pins of each interface are placed on one edge, as listed below. Pins on the
west and east edges use M4, and pins on the north and south edges and the
notch's south face use M5. The pitch column is the edge span over the pin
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
     - West, y 27 to 165 um
     - 229
     - M4
     - 0.60
   * - Reorder-buffer link (``rob_``)
     - North, x 0 to 110 um
     - 160
     - M5
     - 0.69
   * - Issue and result ports 0 to 2
     - East, y 0 to 99 um
     - 822
     - M4
     - 0.12
   * - Issue and result port 3
     - Notch south face, x 110 to 165 um
     - 274
     - M5
     - 0.20
   * - Branch, register port, clocks, resets, scan
     - South, x 61 to 165 um
     - 111
     - M5
     - 0.94

Each result port stands beside the issue port of the same number. The east edge
is the densest. At every second M4 track (0.096 um) its 822 pins take 78.9 um
of the 99 um, and the 274 pins of port 3 take 26.3 um of the notch's 55 um
south face at every second M5 track. The notch's west face and the north edge
east of x = 110 um hold no pin.

6 Power grid
============

6.1 Layers
----------

The grid uses the layers listed below. Signals are routed on M1 to M7 only.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Layers
     - Direction
     - Use
   * - M1, M2
     - Along the rows
     - Standard-cell rails
   * - M5
     - Vertical
     - Straps across the rows and across every macro's M4 supply pins, with
       at least one VDD and one VSS strap over each macro
   * - M6
     - Horizontal
     - Straps joining the M5 straps
   * - M7
     - Vertical
     - Signals only, crossed by the vias from M6 to M8
   * - M8
     - Horizontal
     - Main mesh
   * - M9
     - Vertical
     - Main mesh, carrying the partition's supply pins and feed points

The grid stops at the edges of the notch.

6.2 Power and IR drop
---------------------

For IR analysis each fakeregfile_64x64 is taken at 3 mW and each fakeram_32x46
at 1 mW, 8 x 3 + 12 x 1 = 36 mW in all, or 51.4 mA at 0.70 V. The standard
cells are taken at the power of the sustained workload's activity, which is
measured on the routed design. The static drop on each rail (VDD and VSS) is at
most 2% of the supply, which is 14 mV at the typical 0.70 V.

The grid is fed at points on the M9 mesh, not at every strap. The feed points
are listed below. They are provisional, and the power-grid script states their
locations.

.. list-table::
   :header-rows: 1
   :widths: 16 12 36 36

   * - Net
     - Layer
     - Locations
     - Status
   * - VDD
     - M9
     - On VDD stripes of the mesh, outside the notch, as stated by the
       power-grid script
     - Provisional, not yet stated
   * - VSS
     - M9
     - On VSS stripes of the mesh, outside the notch, as stated by the
       power-grid script
     - Provisional, not yet stated

..
   ----------------------------------------------------------------------------
   integration.rst  Notes for chip integration of rri
   ----------------------------------------------------------------------------

================================
Turtledove-RRI integration notes
================================

1 Partition
===========

``rri`` is the integer rename, register file and issue partition of the server
core, one instance in each of the 64 cores. It is one flat hardened level on
ASAP7 with an L-shaped outline, 20 SRAM macros and two clocks. Its ports and
link rules are given in the interface specification, and its function in the
specification.

Figures marked provisional come from the plan and have not been measured on a
built layout. They are replaced by the figures of the signed-off database.

2 Hand-off views
================

The partition is handed over in the views listed below. Each is built from the
routed database.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - Routed layout of the partition. The kit has only abstract views of
       fakeregfile_64x64 and fakeram_32x46, so the GDS holds them as empty
       cells.
   * - LEF
     - Abstract with the bounding box (192.24 x 192.24 um), the pins
       on their edges, the VDD and VSS pins on M9, and obstructions over the
       L only. The notch carries no obstruction.
   * - Liberty
     - One model for each corner, SS (0.63 V, 100 C), TT (0.70 V, 25 C) and
       FF (0.77 V, 0 C). Arcs through the macros rest on their typical-only
       views with a 10% derate and are estimates.
   * - Netlist
     - Verilog netlist of the routed design, with the scan chains
   * - SPEF
     - Parasitics of the routed design. ASAP7 has one set of extraction rules.
   * - SDC
     - One file a mode, ``func`` and ``shift``

3 Outline, notch and pins
=========================

The bounding box is 192.24 x 192.24 um with the origin at the south-west corner,
frozen with the RTL. The notch spans x from 128.304 to 192.24 um and
y from 115.29 to 192.24 um and is left to the execution cluster's multiplier. The
partition puts no cell, pin, wire or grid metal in it, so the chip may place
and route there freely.

The pins stand on the edges listed below. Exact positions are provisional until
the pin placement of the signed-off database, and the floorplan specification
(section 5) gives their counts and spans.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Edge
     - Interfaces
   * - West
     - Decode input, facing the front end
   * - North, west of the notch
     - Reorder-buffer link
   * - East, below the notch
     - Issue and result ports 0 to 2, facing the execution cluster
   * - Notch south face
     - Issue and result port 3, facing the multiplier
   * - South
     - Branch port, register port, clocks, resets and scan

4 Power
=======

The partition has one supply, VDD and VSS. Standard cells use M1 and M2 rails,
M5 and M6 straps cross the rows and the macros' supply pins, sparse M7 straps
join M6 to M8, and M8 and M9 carry the main mesh. The supply pins are on M9.
Signals inside the partition use M1 to M7, where they share M7 with the
sparse straps, and M8 and M9 are taken by the mesh. The chip routes no signal
over the partition.

The chip connects to the mesh at the M9 feed points of a 21.6 um bump
checkerboard, listed in the sign-off configuration. For IR analysis the
macros draw 36 mW (3 mW for each fakeregfile_64x64 and 1 mW for each
fakeram_32x46). At the activity of the sustained workload the sign-off reads
73.8 mW in all, 54.7 mW of it in the macros because it adds the macros'
Liberty power, and a drop of 1.17% (run signoff-192g).

The partition holds its static drop to 2% of the supply on each rail, 14 mV at
0.70 V, counted from its M9 feed points. The drop in the chip's grid and
package between the bumps and those points adds to it, so the chip's IR-drop
budget must keep the partition's 2% apart from its own share.

5 Clocks and resets
===================

``core_clk`` runs at 900 MHz (1111 ps) and ``reg_clk`` at 100 MHz. The two are
asynchronous in func mode. The partition is timed with 33 ps of setup and 8 ps
of hold uncertainty and a 5% on-chip variation derate. The jitter of the chip's
clocks at the clock pins must fit within that uncertainty. The port budgets count
from the mean clock arrival at the port registers, and the insertion delay to
those registers is in the Liberty models. On the built tree of run route-192g
it is 237 to 277 ps at SS and 137 to 163 ps at FF at the core_clk port
registers.

Both resets are active low and asynchronous at the pin, and each is
synchronized inside. Each must be held low for at least 40 ns with both clocks
running, and either may be asserted alone or with the other, in any order.
What each does alone is given in the specification (section 9). Inside the
partition each reset pin reaches its synchronizer within 1.0 ns.

6 Scan
======

The partition has 12 scan chains, chain k from ``scan_in[k]`` to
``scan_out[k]``, with lengths equal to within one flop. In shift mode
``scan_en`` is 1, which also opens every clock gate, and both ``core_clk`` and
``reg_clk`` must be driven at 100 MHz from one source, in phase, because the
chains pass between the two clocks through lockup latches. The shift budgets are
4 ns in and out. In func mode ``scan_en`` must be held at 0. The stitched
chains hold 950 or 951 flops each, with 4 lockup latches (run route-192g).

7 Obligations of the execution cluster
======================================

The execution cluster must do the following:

* Accept an op on every issue port in every cycle, since the ports have no
  back-pressure.
* Return the result of every op with a destination on the result port of the
  same number, two cycles after issue for an ALU or branch op and four for a
  multiply, with the op's destination tag. It returns nothing for an op
  without a destination and nothing at any other time.
* Supply from its own forwarding every operand flagged ``fwd``. That is every
  result that appears on a result port from one cycle before to one cycle
  after the consumer is on its issue port.
* Resolve every branch driven on ``iss0_`` that it has not discarded, one or
  two cycles after issue, on the branch port with the branch's
  ``iss0_slot``, at most one a cycle.
* After a mispredict in cycle t, discard every op driven up to and including
  cycle t+1 that is younger than the branch by uid. Results and resolutions of
  those ops may still be delivered, in their own cycles, and the partition
  ignores or absorbs them. A resolution of a discarded branch must not redirect
  the front end.

8 Obligations of the front end and the reorder buffer
=====================================================

The front end must do the following:

* Allocate uids in program order and keep every uid still held by the
  partition or the execution cluster within 128 of every other.
* Put at most one branch in a group.
* Hold a presented group until it is taken, except that from the cycle after a
  mispredict it may withdraw or replace a waiting group. It presents right-path
  groups from that cycle on, and sees the mispredict on the branch port in the
  same cycle as the partition.

The reorder buffer must do the following:

* Accept the ``rob_`` outputs in every cycle, since they have no
  back-pressure.
* Discard by uid the ops younger than a mispredicted branch, including those
  shown on ``rob_`` up to one cycle after the mispredict.
* Free the old tag of every committed op with a destination, up to four a
  cycle. It never frees a tag of a flushed op, and never a tag that is already
  free.

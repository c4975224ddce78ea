..
   ----------------------------------------------------------------------------
   place-165.rst  Placement in the first 165 um outline
   ----------------------------------------------------------------------------

=====================================
Placement in the first 165 um outline
=====================================

1 Runs
======

Run place-165 took the IQ_DEPTH = 40 netlist of that time (91,181 instances,
of which 91,161 standard cells with 12,603.2 um² of area) through the layout
stages up to detailed placement, in the first 165 x 165 um bounding box. Run
place-215 placed the same netlist in a 215 um box, given as the die size on
the make command line. Both used the flow of that time, which repaired slew,
load and fan-out after placement but not setup. Cell counts are standard cells
without taps and macros, and area is that of their LEF outlines.

2 Cause
=======

The 165 um box was sized for 9,121 um² of routed cells, which is 46% of the L
less macros and halos. The netlist alone brought 12,603.2 um², and scan flops
and placement repair took it to 14,391.2 um², which is 77.7% of the 18,510.3 um²
free. The placer raised its target density to make room, and the floorplan
stage already gave a box of 193.6 um for this cell area. These lines are from
the logs of place-165.

.. code-block:: text

   floorplan      cells  91161  cell area   12603.2 um2  free L   18510.3 um2  utilization  68.1 %
   bounding box for 46 % at this cell area: 193.6 um
   [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
   Automatically adjusting to uniform density 0.7400.
   detail_place   cells 101670  cell area   14391.2 um2  free L   18510.3 um2  utilization  77.7 %
   worst slack max -188.1
   tns max -35811.9

The worst path of place-165 ran from the free list into the register port's
read data, through 23 cells, most of them full adders:

.. code-block:: text

   Startpoint: u_freelist.free[85]$_SDFF_PP1_
   Endpoint: u_regport.read_data[7]$_DFF_P_
                               1225.1   data arrival time
                               1037.0   data required time
                               -188.1   slack (VIOLATED)

Run place-215 reached 42.0%, inside the band of the floorplan check, but its
worst slack fell to -326.7 ps and its total to -856.5 ns. The wider box spread
the queue's logic, and its worst path ran from ``u_iq.dep[1372]`` to
``u_regport.g_counter[3].value[22]``.

3 Fix
=====

The queue depth went to 32 and the RTL was reduced (record of the trial
synthesis). The box was then derived again from the new netlist's cell area,
to 194.4 um, and the placement stage gained setup repair (record of the resized
placement, run place-194).

The three placements compare as listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - place-165
     - place-215
     - place-194
   * - Bounding box (um)
     - 165.0
     - 215.1
     - 194.4
   * - IQ_DEPTH
     - 40
     - 40
     - 32
   * - Standard cells
     - 101,670
     - 102,786
     - 78,979
   * - Cell area (um²)
     - 14,391.2
     - 14,512.3
     - 11,507.6
   * - Free area of the L (um²)
     - 18,510.3
     - 34,548.3
     - 27,399.2
   * - Utilization of the L
     - 77.7%
     - 42.0%
     - 42.0%
   * - Worst setup slack (ps)
     - -188.1
     - -326.7
     - 40.6
   * - Total negative slack (ns)
     - -35.8
     - -856.5
     - 0.0
   * - Global placement overflow
     - 0.0988
     - 0.0989
     - 0.0995

4 Failed or unchecked
=====================

place-165 failed the utilization band of the floorplan check (40 to 45% after
placement). Neither run reported hold. Their worst hold slacks, -8.1 ps and
-6.5 ps, were read later from their databases with ideal clocks and the present
constraints. Both netlists held lockup latches that shared their names with
nets, such as ``scan_lockup_5_1``, which the sign-off's netlist reader refuses:

.. code-block:: text

   ERROR: Cannot add cell `\scan_lockup_5_1' because a signal with the same name was already created

Neither run was routed, so routing overflow and DRC were not judged.

..
   ----------------------------------------------------------------------------
   place-194.rst  Placement in the resized 194.4 um outline
   ----------------------------------------------------------------------------

=========================================
Placement in the resized 194.4 um outline
=========================================

1 Runs
======

The runs of this record are listed below. All ran at IQ_DEPTH = 32 with four
threads, and every layout run went from the floorplan to detailed placement.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it ran
   * - synth-iq32-b
     - ``make synth IQ_DEPTH=32`` after the first RTL reductions: 71,117 cells.
   * - place-193
     - synth-iq32-b in a 193 um box, with repair of slew, load and fan-out
       after placement but no setup repair.
   * - place-193-repair
     - place-193 with setup repair after legalization. Its growth over the scan
       netlist (8.0%) sizes the box.
   * - synth-iq32-d
     - ``make synth IQ_DEPTH=32`` after later changes to the register port,
       dispatch and register file: 70,837 cells. This is the placed netlist.
   * - place-194-raw
     - synth-iq32-d in the 194.4 um box, with a copy of the detailed placement
       script that leaves setup repair out, so that the paths could be read as
       placement leaves them.
   * - place-194
     - synth-iq32-d through the flow as it stands.

Cell counts of layout runs are standard cells without taps and macros, and
area is that of their LEF outlines. Slack is at the slow corner with ideal
clocks, wires estimated from the placement, 5% derates and 33 ps of setup
uncertainty.

2 Outline
=========

The bounding box of 194.4 um is derived in the layout settings and in the
floorplan document (section 2) from the 10,002.4 um² of synth-iq32-d, the
809.2 um² that the scan flops add, 8.0% of placement growth and 7.6% from
placement to routing. That derivation expects 42.6% after placement. place-194
grew 6.4% in placement and read 42.0%.

.. code-block:: text

   floorplan      cells  70817  cell area   10002.4 um2  free L   27399.2 um2  utilization  36.5 %
   global_place   cells  78463  cell area   11431.9 um2  free L   27399.2 um2  utilization  41.7 %
   detail_place   cells  78979  cell area   11507.6 um2  free L   27399.2 um2  utilization  42.0 %
   threshold mix   LVT  11.6 %  RVT  74.7 %  SLVT  13.7 %

3 Timing as placed
==================

The 20 worst endpoints of place-194-raw are grouped below by the units of
their start and end registers. Levels are cells on the path, cell delay
includes the launching flop, and wire delay is the sum of the net delays. The
length is the Manhattan distance from pin to pin along the path.

.. list-table::
   :header-rows: 1
   :widths: 20 8 14 9 11 10 12 16

   * - Start to end
     - Ends
     - Slack (ps)
     - Levels
     - Cell (ps)
     - Wire (ps)
     - Length (um)
     - Cause
   * - u_freelist to u_freelist
     - 5
     - -207.5 to -120.7
     - 17 to 19
     - 1152 to 1241
     - 3.6 to 5.5
     - 41 to 45
     - logic depth
   * - u_freelist to u_rename
     - 1
     - -147.2
     - 19
     - 1189
     - 6.2
     - 51
     - logic depth
   * - u_iq to u_regfile
     - 12
     - -173.0 to -112.9
     - 26
     - 1040 to 1110
     - 76 to 101
     - 350 to 377
     - both
   * - u_iq to u_iq
     - 2
     - -115.7 to -114.8
     - 35
     - 1089
     - 76
     - 305 to 308
     - both

The free-list groups are the population count of ``u_freelist.free`` into
``free_count[8:3]`` and ``u_rename.dec_ready``. They spend under 1% of their
delay on wires, and their cells are chains of x1 full adders and gates of the
smallest drive, so stronger cells and faster thresholds are what placement can
offer them.

The queue groups start at ``u_iq.grant_q[81]`` and ``u_iq.grant_q[39]``. The
first ends at ``u_regfile.rd_sel[9]`` and at the ``raddr_in`` pins of bank 2
copy 0 and bank 3 copy 1, the second at the dependency flops
``u_iq.g_row[15].g_col[1]`` and ``g_row[8].g_col[1]``. They spend 76 to
101 ps on wires over paths of 300 to 377 um, with nets of up to 59 um. The
register file's arbitration cells stand in the pin channels between the banks,
so the path runs up and down a channel in hops of 28 to 50 um. The last driver
of each read address stands within 29 um of its macro pin, which costs a few
picoseconds. The worst path from or to a port had 44 ps to spare, so the pins
are not at fault.

4 Fix
=====

The paths asked for stronger and faster cells on the adder chains and for
buffers on the long nets, so setup repair now runs after legalization, with
sizing, threshold swaps, buffering and the rebuilding of small cones of logic,
and the placement is legalized again. The SLVT share that the swaps leave is
checked against the limit of 25% of standard cells, and the stage stops above
it. No pin, macro or region was changed. After repair the worst paths are
those of the free list, whose wires take 4 to 6 ps, so moving cells could not
help them.

The worst path of place-194 is the free list's count into ``dec_ready``:

.. code-block:: text

   Startpoint: u_freelist.free[158]$_SDFF_PP1_
   Endpoint: u_rename.dec_ready$_SDFF_PP0_
   worst slack max 40.6
   worst slack min -8.4
   tns max 0.0

The 20 worst endpoints of place-194 are grouped below, as in section 3.

.. list-table::
   :header-rows: 1
   :widths: 20 8 14 9 11 10 12 16

   * - Start to end
     - Ends
     - Slack (ps)
     - Levels
     - Cell (ps)
     - Wire (ps)
     - Length (um)
     - Cause
   * - u_freelist to u_rename
     - 1
     - 40.6
     - 25
     - 1003
     - 4.9
     - 35
     - logic depth
   * - u_freelist to u_freelist
     - 5
     - 41.4 to 77.4
     - 23 to 28
     - 956 to 992
     - 3.6 to 6.1
     - 42 to 48
     - logic depth
   * - u_iq to u_iq, count
     - 4
     - 60.6 to 76.2
     - 22 to 24
     - 970 to 989
     - 4.0 to 4.5
     - 36 to 39
     - logic depth
   * - u_iq to u_iq, matrix and woken
     - 7
     - 76.8 to 79.7
     - 33 to 41
     - 895 to 926
     - 36 to 76
     - 190 to 367
     - both
   * - u_iq to u_regfile
     - 3
     - 78.6 to 79.5
     - 35
     - 874 to 875
     - 74
     - 348 to 350
     - both

The queue's count group runs from ``u_iq.valid[17]`` into
``iq_free_count[5:2]``. In the matrix group the grant's buffer tree still
loops about 160 um round the queue's north half before it reaches the logic,
and 70 to 76 ps of the delay are wire.

5 Paths for the RTL
===================

The paths below keep 22 to 41 levels, which the tree's skew and the routed
wires will eat into. They are listed for pipelining or restructuring.

.. list-table::
   :header-rows: 1
   :widths: 28 30 10 32

   * - From
     - To
     - Levels
     - Change that would cut them
   * - ``u_freelist.free[*]``
     - ``u_freelist.free_count[8:0]``
     - 17 to 28
     - Sum registered bank counts, since free_count only feeds the status
       register and may read a cycle later.
   * - ``u_freelist.free[*]``
     - ``u_rename.dec_ready``
     - 19 to 25
     - Keep each bank's count in a register updated by the cycle's frees and
       picks, or register the flags of one and two free registers a bank.
   * - ``u_iq.valid[*]``, ``u_iq.late_release[*]``
     - ``u_iq.iq_free_count[5:0]``
     - 22 to 24
     - Count up and down by entries written and leaving, in place of a
       population count of 32 entries.
   * - ``u_iq.grant_q[*]``
     - ``u_iq.g_row[i].g_col[j].g_pair.depends``, ``u_iq.woken[*]``
     - 33 to 41
     - Register the class, position and source banks of the granted op at
       select, beside grant_q, so that pass and leave do not wait for the
       32-way payload read.
   * - ``u_iq.grant_q[*]``
     - ``u_regfile.rd_sel[*]``, ``u_regfile.g_bank[b].g_copy[c].u_macro.u_macro/raddr_in[*]``
     - 26 to 35
     - As above, or register the bank arbitration ahead of the macros'
       address pins.

6 Before and after
==================

The runs compare as listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 15 15 15

   * - Figure
     - place-165
     - place-193
     - place-193-repair
     - place-194-raw
     - place-194
   * - Box (um)
     - 165.0
     - 193.1
     - 193.1
     - 194.4
     - 194.4
   * - Standard cells
     - 101,670
     - 79,254
     - 79,839
     - 79,039
     - 78,979
   * - Cell area (um²)
     - 14,391.2
     - 11,481.7
     - 11,704.7
     - 11,458.4
     - 11,507.6
   * - Utilization of the L
     - 77.7%
     - 42.6%
     - 43.4%
     - 41.8%
     - 42.0%
   * - Worst setup slack (ps)
     - -188.1
     - -162.2
     - 41.2
     - -207.5
     - 40.6
   * - Total negative slack (ns)
     - -35.8
     - -18.4
     - 0.0
     - -91.0
     - 0.0
   * - Worst hold slack (ps)
     - -8.1
     - -7.5
     - -7.5
     - -8.4
     - -8.4
   * - SLVT share
     - 9.2%
     - not read
     - 11.8%
     - 9.1%
     - 13.7%

7 Checks
========

The following were run on place-194:

* The floorplan check passed all 14 items, among them utilization 42.0%
  within 40 to 45%, halos, notch, macro grid and 12 chains of 925 flops with
  2 lockup latches.
* The early sign-off passed lock, placement (taps), exceptions, constrained
  and sdc in every mode.
* The equivalence checker proved the placed netlist equal to the RTL, rebuilt
  cones included.
* The placed netlist reads in Yosys, which refused the netlists of place-165.
* A second run of all six stages wrote DEF files identical to the first.
* The stages' own checks passed: every endpoint timed, no constraint without
  its object, macros legal, both supply nets connected and every supply pin on
  its net, and no instance named like a net.

8 Failed or unchecked
=====================

Clocks are ideal and wires are estimates from placement. No clock tree was
built and nothing was routed, so routing overflow, DRC and the 7.6% of growth
to routing are not known yet. Hold is not repaired at this stage, and the
worst hold slack of -8.4 ps is on scan inputs with ideal clocks. Power, IR drop
and the fast corner were not run. Region guidance for the grant's fan-out and
keeping the arbitration cells out of the bank channels were not tried.
place-194-raw was made with a copy of the script, not with the flow.

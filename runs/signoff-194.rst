..
   ----------------------------------------------------------------------------
   signoff-194.rst  First layout to GDS and first whole sign-off
   ----------------------------------------------------------------------------

==========================================
First layout to GDS and first whole sign-off
==========================================

1 Runs
======

The runs of this record are listed below. Every layout run used eight
threads and went from the synthesized netlist to the merged GDS.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it ran
   * - route-194
     - ``make layout`` at commit ea85401 (RTL of synth-iq32-d, 194.4 um box):
       clock trees, global and detailed routing, the routed ECO, fill, GDS.
   * - signoff-194
     - ``make signoff`` on route-194: the project's own checks, then the
       sign-off command in both modes and every corner (31 min 37 s).
   * - route-194-rtl2
     - ``make layout`` after the RTL change of commit 4382049.
   * - grid trials
     - route-194-rtl2 with a denser supply mesh, judged by the sign-off
       command's IR check alone with two bump maps.
   * - route-192
     - The denser mesh in a 192.24 um box (commit dc25f50).

2 First whole sign-off
======================

Run signoff-194 ended in SIGNOFF FAIL with 21 checks passed. Setup slack was
+46.0 ps (func, SS) and hold slack +10.6 ps (FF), clock skew 29.1 ps, port
register skew 15.2 ps, 0 router violations, DRC and the LVS trace clean, and
equivalence of the final netlist to the RTL proved. The own checks passed:
scan shift through 12 chains of 925 flops, the X check, the routed floorplan
targets and the port register skew. The failures were these:

.. code-block:: text

   FAIL  bench        fail run/test=issue_cases: ... the oldest ready op waited
                      more than 8 cycles for its port in 4 of 8 cases
   FAIL  structure    fail latch: 2 latches not listed ... scan_lockup_7_1
                      fail unread_input: 30 unread inputs ... cfg_wdata[10]
   FAIL  crossings    fail other/core_rst_n: ... matches no crossing that an
                      earlier entry has not taken
   ERROR ir           error drop/VDD: power.sources: ['M9', 182.16, 116.0]
                      lies on no wire of VDD
   ERROR record       runs/signoff.csv has no row for rri

The starvation cases (bench, and through it coverage, mutants and gatesim)
were mended by the select rule of commit 4382049. The lockup latches and the
reserved write data bits were listed under [[allow]], the redundant shift-mode
reset crossing was removed, and the two bump points past the strap ends were
moved. The structure and crossings checks then passed (run --only).

3 Supply grid
=============

With the feed points on the M9 straps, the IR check read a static drop of
14.6 % on VDD (102 mV) and 16.6 % on VSS at the checkpoint macros in the
south-west corner, against 2 %. Power was 125 mW, of which the macros drew
106.6 mW (their Liberty power and the limits' macro_mw together), so twelve
checkpoint macros put about 43 mW into 1,800 um2. The trials below were
judged on route-194-rtl2 with the sign-off command's IR check.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Grid and bumps
     - VDD drop
     - VSS drop
   * - M7 0.544 um every 21.6 um, M8/M9 1.6 um every 21.6 um, bumps 43.2 um
     - 14.6 %
     - 16.6 %
   * - M7 every 10.8 um, M8/M9 2.0 um every 10.8 um, bumps 43.2 um
     - 6.9 %
     - 7.5 %
   * - as above, M5/M6 every 2.7 um
     - 4.7 %
     - 5.2 %
   * - as above, bumps 21.6 um from y = 21.6 um
     - 3.3 %
     - 2.9 %

Every point over 2 % in the last trial lay below y = 20 um, over the
checkpoint macros, which the first bump row misses. An M7 pitch of 5.4 um
left 9 router violations beyond those at the notch and was dropped. The
adopted map starts its rows at y = 10.8 um, over the macros.

4 Outline
=========

The routed standard cells of route-194-rtl2 (12,321.6 um2) give a side of
192.52 um for 46 %, rounded down to 192.24 um (445 sites, 712 rows). Run
route-192 reads 46.2 % routed, setup +36.2 ps and hold +10.7 ps at the flow's
extraction, and its routed floorplan check passes. The IR check on route-192
did not run to a figure: its workload failed in gate simulation on the final
netlist,

.. code-block:: text

   ERROR cycle 331: dec_ready low in cycle 330 with every condition met
   (queue free 32, 4 needed)

while the equivalence checker proved the same netlist equal to the RTL from
reset. The cause is not found. It stands open in ``signoff/pending``, with
the drop, the power and the record, and no whole sign-off has run on
route-192.

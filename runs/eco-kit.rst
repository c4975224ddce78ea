..
   ----------------------------------------------------------------------------
   eco-kit.rst  Kit-update ECO on the routed database
   ----------------------------------------------------------------------------

===================================
Kit-update ECO on the routed database
===================================

1 Runs
======

The runs of this record are listed below. Every layout-tool run used eight
threads.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it ran
   * - kit-1
     - ``make kit`` at commit 2e089b9: the updated kit in ``build/kit/`` from
       the installed one, by ``eco/kit_update.py``.
   * - eco-planted
     - The swap stage (``eco/swap.tcl``) on a scratch copy of the pre-ECO
       database in which 64 cells had been changed to banned cells, to
       exercise the swaps that the real database does not need.
   * - eco-1
     - ``make eco`` and ``make eco-checks`` at commit 29fa388 and the swap
       stage of the next commit, from the pre-ECO database of route-192n
       (tag ``rri-pre-eco``, ``runs/rri-pre-eco.rst``).
   * - eco-so-1
     - ``signoff run signoff/rri_eco.toml --record`` at commit f00f926 on the
       database of eco-1, with the updated kit's Liberty and extraction
       rules at SS, TT and FF.

2 Updated kit
=============

The script finds the banned cells by query over the 45 Liberty files that
the flow reads (five groups, three flavours, three corners). A cell is banned
when its name holds ``xp33``, or when an SLVT library gives it an ``ff``
group or the ``clock_gating_integrated_cell`` attribute. Latches stay. The
same 117 cells are banned at every corner, as counted below.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Reason
     - Cells
   * - ``xp33`` (30 in each flavour)
     - 90
   * - SLVT flip-flop
     - 17
   * - SLVT clock gate
     - 10

Wire capacitance rises by 12% on M1 to M3 and by 8% on M4 to M7, resistance
unchanged, in the RC setup (``build/kit/setRC.tcl``) and in every
capacitance column of the extraction rules (``build/kit/rcx_patterns.rules``).
The layer-free ``set_wire_rc`` figures are scaled by the ratio of the summed
layer capacitance over their layer ranges (signal M2 to M7 by 1.0932, clock
M4 to M7 by 1.08). An extraction of route-192n's detailed-route database with
the updated rules read 9.44% more net capacitance in all, each net between
8.0% and 12.0% more, and the same resistance.

3 Banned instances
==================

The pre-ECO database holds no banned instance. Its synthesis and layout keep
every ``xp`` cell and every SLVT flip-flop and clock gate out by their
don't-use list, so the swap stage found nothing to change:

.. code-block:: text

   banned instances: 0
   swapped in place: 0, to another width: 0, banned instances left: 0

Run eco-planted shows the stage on banned cells. 20 LVT scan flops and 4 LVT
clock gates were changed to their SLVT twins, and 40 gates (inverters,
NAND2, NOR2 and AOI21) to their ``xp33`` sizes. The stage swapped each flop
and gate to its LVT twin in place, each ``xp33`` gate of the same width to
the allowed size of that width, and the rest to the nearest allowed width,
which it legalized with every other cell locked and routed again:

.. code-block:: text

   banned instances: 64
   swap u_ckpt.u_row_gate.u_icg ICGx3_ASAP7_75t_SL -> ICGx3_ASAP7_75t_L
   swap _11823_ NAND2xp33_ASAP7_75t_R -> NAND2xp5_ASAP7_75t_R
   swap _14646_ NOR2xp33_ASAP7_75t_R -> NOR2x1_ASAP7_75t_R
   [INFO DRT-0199]   Number of violations = 0.
   swapped in place: 54, to another width: 10, banned instances left: 0

By name, 18 of the 30 ``xp33`` cells of a flavour (A2O1A1I, AOI32, AOI222,
OAI333 and others) have no other size in the kit. The stage stops with the list of such instances
rather than build a replacement network, because none occurs in this design.

4 Timing under the updated kit
==============================

The repair stage extracts the routed wires with the updated rules and times
them with the updated Liberty at SS and FF. Each repair runs only where its
limit is missed, and none was.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure (the flow's extraction)
     - Pre-ECO kit
     - Updated kit
   * - Setup WNS at SS (ps)
     - +28.3
     - +18.6
   * - Hold WNS at FF (ps)
     - +10.2
     - +10.5
   * - Slew, capacitance and fanout violations
     - 0
     - 0
   * - Cells added, removed, resized or moved
     - -
     - 0

The ECO therefore changed no instance, and the post-ECO DEF and GDS have the
same SHA-256 as the pre-ECO ones. The change record ``runs/eco-changes.csv``
holds no row.

5 Own checks after the ECO
==========================

``make eco-checks`` ran each check below on the post-ECO database.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Banned cells in the GDS
     - PASS: 1,918,985 cell references under ``rri``, 290 distinct cells, 0
       of the 117 banned
   * - Macros and pins
     - PASS: 20 macros (origin, orientation, master) and 1,598 pins (layer,
       shape, placement) compared, 0 differences
   * - Standard cells unmoved
     - PASS: 92,802 of 92,802 (100.00%, at least 90% needed). Taps and end
       caps (4,898) are counted, and filler (493,710 before and after) is left
       out of both counts because the final stage places it again.
   * - Scan shift
     - PASS: every chain of the post-ECO netlist, in two and four states
   * - Four-state X check
     - PASS (the RTL, which the ECO leaves as it is)
   * - Routed floorplan targets
     - PASS: utilization of the L 46.9%, SLVT 9.2% of the cells, 68.0% of the
       flops behind clock gates, 12 chains of 950 and 951 flops, notch free
   * - Bump map
     - PASS against ``signoff/rri_eco.toml``
   * - Port register skew
     - PASS: worst -19.9 ps at SS and -13.9 ps at FF off the mean, on wires
       extracted with the updated rules (mean insertion 257.2 ps and
       151.8 ps, against 249.3 ps and 147.5 ps before)

The port skew check reads the installed kit's Liberty. Every cell of the
post-ECO database has the same view in the updated kit, which only drops the
banned cells, so only the extraction differs.

6 Sign-off under the updated kit
================================

Run eco-so-1 judged the post-ECO layout with the updated kit and ended in
SIGNOFF OPEN. Every check passed but one:

.. code-block:: text

   PASS  corners      17 of 17 items passed, 1118 s
           note: SS takes the project's own build/kit/lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib, ...
   PASS  slack        36 of 36 items passed, 1117 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF OPEN rri_eco (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

The frozen check stops before it compares anything:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 23 s
           error run: frozen.start is the final layout itself

Its start is the pre-ECO DEF, and the ECO changed no instance, so the
post-ECO DEF is the same file byte for byte. The check takes that as a
configuration fault. The item stands in ``signoff/pending`` with a reason
that starts with 'tool:', and ``make eco-results`` stands in for it (section
5). No edit was made to the layout to give the check a difference.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off command)
     - rri, signoff-192n
     - rri_eco, eco-so-1
   * - Setup slack, func SS (ps)
     - +52.9
     - +40.3
   * - Hold slack, FF (ps)
     - +9.6
     - +9.9
   * - Clock skew (ps)
     - 44.1
     - 45.6
   * - Port register skew (ps)
     - 17.3
     - 18.5
   * - Clock slew at the registers (ps)
     - 43.7
     - 45.5
   * - Static IR drop
     - 1.17 % (8.2 mV)
     - 1.19 % (8.3 mV)
   * - Power (mW)
     - 73.6
     - 74.1

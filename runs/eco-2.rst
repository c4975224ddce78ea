..
   ----------------------------------------------------------------------------
   eco-2.rst  Kit-update ECO on the installed-kit database
   ----------------------------------------------------------------------------

=============================================
Kit-update ECO on the installed-kit database
=============================================

1 Runs
======

The runs of this record are listed below. Every layout-tool run used eight
threads and started from the pre-ECO database of route-192s (tag
``rri-pre-eco-1.1``, commit f74ba92, ``runs/rri-pre-eco.rst``). The updated
kit is that of run kit-1 (``runs/eco-kit.rst``, section 2): 117 banned cells
and wire capacitance raised by 12% on M1 to M3 and 8% on M4 to M7.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it ran
   * - eco-2a
     - ``make eco`` with the swap stage of release 1.0. It stopped in the
       swap stage (section 3).
   * - eco-2b
     - ``make eco`` and ``make eco-checks`` with swaps that keep the wires.
       The port register skew check failed (section 3).
   * - eco-2
     - ``make eco``, ``make eco-checks`` and ``make eco-record`` at commit
       c01bef1: twins by name, hold repaired only where missed, setup by
       sizes first.
   * - eco-so-2a
     - ``make eco-checks`` and ``signoff run signoff/rri_eco.toml --record``
       in a clean clone at commit edc539d, stopped after 35 minutes when
       three checks had failed (section 7).
   * - eco-so-2
     - ``make eco-checks`` and ``signoff run signoff/rri_eco.toml --record``
       in a clean clone at commit f781751, with the updated kit's Liberty and
       extraction rules at SS, TT and FF (section 8).
   * - eco-frozen-diag
     - The sign-off's frozen check alone on the databases of route-192s and
       eco-2, once with the updated kit and once, in a scratch copy of the
       configuration, with the installed kit (section 6).
   * - eco-frozen-except
     - The sign-off's frozen check alone on the same databases, in a scratch
       copy of the configuration that lists the 205 swapped instances under
       ``frozen.except`` (section 6).

2 Banned instances
==================

The pre-ECO database holds 205 instances of banned cells, all SLVT: 129 scan
flops and 76 clock gates (``runs/route-192s.rst``, section 2). It holds no
``xp33`` cell, because the platform's weak-cell list keeps every xp size out.
The swap stage gave each its LVT twin of the same name, in place:

.. code-block:: text

   banned instances: 205
   swap u_ckpt.u_row_gate.u_icg ICGx8DC_ASAP7_75t_SL -> ICGx8DC_ASAP7_75t_L
   swapped in place: 205, rerouted (another width or pin shape): 0, banned instances left: 0
   instances changed by the swaps: 205

Each twin has the width and pin shapes of the banned cell, so no wire was
touched.

3 Failed runs and their fixes
=============================

Run eco-2a stopped when the swap stage timed its result:

.. code-block:: text

   [WARNING GRT-1278] This incremental session removed the detailed wires of 699 net(s) whose global routes it kept
   [ERROR RCX-0577] 699 faults of the layout; no parasitics are kept.

The stage of release 1.0 swapped every cell inside an incremental global
route, which drops the detailed wires of each net whose pins change, and it
ran the detailed router only where a replacement had another width. A twin
of the same width and pin shapes needs no new wire, so the stage now swaps
such twins outside any routing session, and sends through the incremental
route only a replacement whose width or pin shapes differ. It compares the
pin shapes from the LEF for each pair.

Run eco-2b completed, but the own port skew check failed at SS, with 25
registers of the decode port up to +38.8 ps off the mean against the
specification's 30 ps:

.. code-block:: text

   dec_     core_clk        229    246.0    300.1    285.9     54.1      +38.8
       +38.8 ps  u_rename.r1_op[136]$_DFF_P_ (core_clk)

The R1 register's gate, an ICGx8DC in SLVT, had become an ICGx2p67DC in LVT.
The swap ranked the allowed cells of a banned cell's function by width first,
and ICGx2p67DC, ICGx4DC, ICGx5p33DC, ICGx6p67DC and ICGx8DC all have the same
width, so the first name won and every large gate lost most of its drive.
After that swap setup was -34.9 ps and hold -22.9 ps, and the repair added or
changed 1,529 cells. The stage now takes the twin of the same name first,
and only then ranks by width and flavour.

Run eco-2b also showed that the repair padded far more than it had to: two
endpoints missed the 5 ps hold margin, and the router added 576 hold buffers,
because it pads every endpoint under the margin once asked. The repair stage
now repairs hold only where it is missed, since the flow's hold and the
sign-off's agreed within 1 ps on the layouts of release 1.0, and tries setup
by sizes and thresholds alone before it adds buffers. It takes no buffer out.

4 Timing through the ECO
========================

The table gives the flow's worst slack at each step, on wires extracted with
the updated rules, setup at SS and hold at FF. Before the swap the layout is
timed with the installed Liberty, because the updated one has no view of a
banned cell. Every other cell has the same view in both. The port budgets
are set from the mean clock arrival when the constraints are read, so the
table gives the swapped layout twice: with the constraints read before the
swap (the swap stage), and read again on the swapped tree (the start of the
repair stage).

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Step
     - Slack (ps)
     - Worst path
   * - Setup before the swap
     - -6.8
     - ``u_iq.g_row[12].g_col[24].g_pair.g_upper.older`` to
       ``u_iq.g_granted[3].src1_tag[0]``, launch clock 280.8 ps, capture
       251.1 ps
   * - Hold before the swap
     - +10.2
     - ``u_iq.woken[25]`` to ``u_iq.g_row[0].g_col[6].g_pair.depends``
   * - Setup after the swap
     - -7.0
     - The same path as before the swap
   * - Hold after the swap, budgets as read before it
     - +10.6
     - ``u_iq.returned_q[11]`` to ``u_iq.g_row[28].g_col[15].g_pair.depends``
   * - Hold after the swap, budgets read again
     - +4.6
     - ``dec_imm[44]`` to ``u_rename.r1_op[134]``, capture clock 161.6 ps
       against the mean of 135.0 ps at FF
   * - Setup after repair
     - -2.2
     - ``u_iq.returned_q[17]`` to ``u_iq.g_granted[3].src2_en``, launch clock
       278.4 ps, capture 252.6 ps
   * - Hold after repair
     - +4.5
     - ``dec_imm[44]`` to ``u_rename.r1_op[134]``

The setup miss comes from the raised wire capacitance, not from the swap:
the same path missed by 6.8 ps before it. The worst setup paths start at
registers that the tree clocks 26 to 30 ps after their capture registers.
The swap made the R1 register's gate an LVT ICGx8DC, slower than the SLVT
one, so the decode-port registers behind it, whose inputs have no hold
budget beyond the mean arrival, now lead the hold report.

Hold was met, so it was not repaired. Sizes and thresholds alone left setup
at -7.0 ps, and the repair with buffers then inserted 301 buffers and sized
143 of them, and reached +0.3 ps on its own estimates. The extracted wires
of the new buffers read -2.2 ps. No slew, capacitance or fanout limit was
missed before or after. The detailed router wired the changed nets with 0
violations left, and its own check afterwards found 0 markers.

The swapped layout before repair was later timed by the sign-off itself
(run eco-swap-so, ``runs/timing-agree.rst``, section 4): setup at SS
+22.0 ps and hold at FF +8.4 ps, at every corner with no miss. Under the
sign-off's timing the 301 setup buffers were not needed. The flow's -7.0 ps
came from the router's extractor, which reads about 8 % more wire
capacitance, and from its timing of gate inputs that carry one signal.
Release 1.1 keeps the buffers, and its databases are not rebuilt for this.

5 Change record and results
===========================

``make eco-record`` writes ``runs/eco-changes.csv``, one row for each
instance that the ECO swapped, resized, added, removed or moved, with its
master, place and orientation before and after. Filler is not listed, because
the final stage places it again. The counts by kind are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Change
     - Instances
   * - Swapped to the LVT twin, in place
     - 205
   * - Added (setup repair buffers)
     - 301
   * - Resized
     - 0
   * - Removed
     - 0
   * - Moved
     - 0

``make eco-checks`` ran the own checks and the three results below on the
post-ECO database, and each passed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Banned cells in the GDS
     - 0 of the 117 banned cells among 1,913,586 cell references under
       ``rri`` (289 distinct cells)
   * - Macros and pins
     - 20 macros (origin, orientation, master) and 1,598 pins (layer, shape,
       placement) compared, 0 differences
   * - Standard cells unmoved
     - 90,099 of 90,099 (100.00%, at least 90% needed). Taps and end caps
       (4,898) are counted, a swap in place counts as unmoved, and filler
       (501,690 before, 500,634 after) is left out of both counts.
   * - Scan shift
     - Every chain of the post-ECO netlist shifts in two and four states
   * - Four-state X check
     - PASS on the RTL, which the ECO leaves as it is
   * - Routed floorplan targets
     - Utilization of the L 46.1% (85,502 cells), SLVT 5.3% of the cells
       with no SLVT register or clock gate left and none of the 117 banned
       cells, 68.0% of the flops behind 150 clock gates, 12 chains of 950
       and 951 flops, notch free
   * - Bump map
     - The sources of ``signoff/rri_eco.toml`` match the floorplan and grid
   * - Port register skew
     - Worst +16.7 ps at SS (``br_``) and +11.4 ps at FF (``dec_``) off the
       mean, on wires extracted with the updated rules. Mean insertion
       256.7 ps and 151.3 ps, against 247.0 ps and 146.8 ps before the ECO.

6 The sign-off's frozen check
=============================

``signoff/rri_eco.toml`` holds the post-ECO layout to the pre-ECO DEF in its
ports, logic, pins, pin order and outline. With the updated kit the check
runs, and four of its five items pass. The logic item fails on nearly every
register:

.. code-block:: text

   OPEN  frozen       4 of 5 items passed, 296 s
           fail logic: 11501 changes: iss3_slot[4] (its cell or an input differs),
           scan_lockup_6_1 (its logic differs from u_dispatch.u_rob_gate.u_icg.GCLK on), ...

The check reads the pre-ECO netlist with the configuration's Liberty, which
is the updated kit's and no longer holds the 205 banned cells of that
netlist. Each of them then reads as a cell of unknown function, so every
register behind a swapped clock gate or fed by a swapped flop counts as
changed. Run eco-frozen-diag ran the same check on the same two layouts from
a scratch copy of the configuration without the updated corners, so with the
installed Liberty, and all five items passed:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 252 s

The configuration cannot give the start netlist a Liberty of its own, and
adding the banned cells back to the updated corners would let the sign-off
time a banned cell. The item therefore stands in ``signoff/pending`` as
``rri_eco:frozen:logic`` with a reason that starts with 'tool:'. The
sign-off's equiv and rtl checks of the same run hold the post-ECO netlist to
the synthesized netlist and the RTL, and ``make eco-results`` holds the
macros, pins and cell places (section 5).

The item was tried again with each later sign-off command, last with
signoff 1.6d in the release run rel-rri-eco-1.2 (``runs/release-1.2.rst``),
and stayed open with the same 11,501 changes. Run eco-frozen-except then
listed the 205 swapped instances under ``frozen.except`` in a scratch copy
of the configuration (``--only frozen`` with its own ``--out``, on the
databases of eco-2). The check allowed the 205 changes and still failed the
logic item on 11,296, each a register or latch that a swapped cell feeds or
clocks, since the start netlist's swapped cells still read as cells of
unknown function:

.. code-block:: text

   FAIL  frozen       5 of 6 items passed, 210 s
           fail logic: 11296 changes: iss3_slot[4] (its cell or an input differs),
           scan_lockup_6_1 (its logic differs from u_dispatch.u_rob_gate.u_icg.GCLK on), ...
           note: logic: frozen.except allows 205 changes

Listing those 11,296 would excuse nearly every register from the check, so
the configuration keeps no ``except`` and the item stays open.

7 The synthesized netlist under the updated kit
===============================================

Run eco-so-2a failed three checks that read ``files.synth``, then the frozen
synthesis of the RTL, which holds 54 SLVT flip-flops:

.. code-block:: text

   FAIL  size         1 of 2 items passed, 62 s
           fail mapped: 2 cell types with no Liberty and no [[macro]] entry: DFFHQNx1_ASAP7_75t_SL, DFFHQNx2_ASAP7_75t_SL
   ERROR equiv        0 of 1 items passed, 89 s
   ERROR gatesim      12 of 13 items passed, 826 s

The updated kit has no view of those cells, so the synthesized netlist must
pass through the kit update as the layout does. ``make eco`` now also writes
``build/eco/synth.v``, the frozen synthesis with each banned cell taken to
its twin of the same name by ``eco/swap_netlist.py`` (54 flops, from
DFFHQNx1 and DFFHQNx2 in SLVT to LVT), and ``signoff/rri_eco.toml`` names it
as ``files.synth``. Its equiv check then compares the post-ECO netlist with
that netlist, and its rtl check with the RTL. The other checks of eco-so-2a
that had ended passed, slack among them (36 of 36 items).

8 Sign-off under the updated kit
================================

Run eco-so-2 ended in SIGNOFF OPEN. Every check passed but the frozen
check's logic item, which stands in ``signoff/pending`` (section 6):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 778 s
   OPEN  frozen       4 of 5 items passed, 373 s
   SIGNOFF OPEN rri_eco (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

The frozen check counted 301 cells added, 205 resized (the swaps), none moved
or removed, and 1,079 nets rerouted. The table sets the sign-off's figures
of the post-ECO layout against those of the pre-ECO layout.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off command)
     - rri, signoff-192s
     - rri_eco, eco-so-2
   * - Setup slack, func SS (ps)
     - +40.6
     - +16.7
   * - Hold slack, FF (ps)
     - +8.5
     - +7.0
   * - Clock skew (ps)
     - 40.9
     - 36.1
   * - Port register skew (ps)
     - 19.8
     - 16.3
   * - Clock slew at the registers (ps)
     - 46.7
     - 48.3
   * - Mean core_clk insertion, SS / FF (ps)
     - 245.8 / 146.8
     - 255.3 / 151.3
   * - Static IR drop
     - 1.16 % (8.1 mV)
     - 1.16 % (8.1 mV)
   * - Power (mW)
     - 73.0
     - 73.4

The flow read -2.2 ps of setup after repair and the sign-off +16.7 ps. The
two differ by about 20 ps on every layout of this block (+20.5 against
+40.6 ps on route-192s), so the repair's target of 0 ps in the flow leaves
that much in hand at sign-off.

..
   ----------------------------------------------------------------------------
   route-1g.rst  The 1 GHz grade on the updated kit
   ----------------------------------------------------------------------------

=================================
The 1 GHz grade on the updated kit
=================================

1 Runs
======

The grade ``rri_1g`` is the frozen RTL (commit fcb4679) synthesized and laid
out at 1000 ps on the updated kit, in the outline and with the pins of
``rri``. Every layout run used eight threads. The runs of this record are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it ran
   * - synth-1g
     - ``make GRADE=1g synth`` at commit ff86467: the grade's copy of the
       updated kit, and synthesis against ``constraints/rri_1g/func.sdc``
       with the kit's Liberty and wire resistance and capacitance.
   * - route-1g-a
     - ``make GRADE=1g layout`` at commit 476e14e, on the sign-off's timer
       (``flow_timer signoff``, ``runs/timing-agree.rst``).
   * - signoff-1g-a
     - ``make GRADE=1g signoff SIGNOFF_FLAGS=--record`` on route-1g-a in a
       clean clone at commit ea10dd6, with the locked limits beside it.
       SIGNOFF FAIL on the crossing check alone (section 3).
   * - route-1g
     - ``make GRADE=1g layout`` at commit 11905fa, with the scan stitching
       fixed. Stages before it were not redone.
   * - so-1g-quick
     - ``signoff run signoff/rri_1g.toml --only crossings,slack`` on
       route-1g in the working checkout.
   * - ta-1g
     - ``make GRADE=1g timing-agree`` against so-1g-quick.
   * - signoff-1g
     - ``make GRADE=1g layout``, ``make layout`` (the frozen start of the
       pins and outline) and ``make GRADE=1g signoff SIGNOFF_FLAGS=--record``
       in a clean clone at commit 11905fa, with the locked limits beside it
       (section 7). The clone's database, DEF and GDS had the sums of the
       working checkout's.

One attempt at the timing was made. It met 1000 ps at SS at placement,
after routing and in the sign-off, so no second attempt was needed, no macro
moved, no useful skew was built and no RTL change is named. The second
layout only mends the scan chains.

2 Synthesis and placement
=========================

Synthesis against 1000 ps with the updated kit gave the netlist below
(``build/1g/synth/reports``). Its own estimate met the clock with 2 ps to
spare. The same RTL synthesized against 1111 ps with the installed kit had
71,929 standard cells and 12,742.5 um2, and missed by 3 ps by the same
estimate.

.. code-block:: text

   [FLOW-040] 71767 cells, 11404 of them registers, area 12803.6; the clock
   of 1000 ps is met with 2 ps to spare, by an estimate of the layout
   LVT  6825  9.5%    RVT 60063 83.7%    SLVT 4859  6.8%

Placement of route-1g, with scan flops, clock gates, the 5 % derates and
33 ps of setup uncertainty in and the clocks still ideal, read as follows
(detail_place stage):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Standard cells, cell area
     - 79,387, 11,722.4 um2 (43.9 % of the L)
   * - Threshold mix
     - LVT 19.2 %, RVT 67.7 %, SLVT 13.1 %
   * - Worst setup slack at SS
     - +31.6 ps
   * - Worst hold slack at FF (repaired after the tree)
     - -6.7 ps

The 20 worst setup paths at placement (``make GRADE=1g worst-paths
PATHS_STAGE=detail_place``) all start at the queue's ``woken`` vector, save
one. No path of the operand crossbar, the map read or the free list is among
them.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Paths
     - Worst slack
     - Kind and units
   * - 15
     - +40.2 ps
     - Issue select: ``u_iq.woken`` through the age matrix and grant to the
       register-file read addresses
   * - 3
     - +31.6 ps
     - Issue queue: ``u_iq.woken`` to the free-entry count
   * - 1
     - +40.3 ps
     - Issue wakeup: ``u_iq.woken`` to an entry's valid bit
   * - 1
     - +46.7 ps
     - Port: ``dec_valid[2]`` to the ``dec_ready`` register

3 The first layout and the crossing check
=========================================

Route-1g-a met timing, and signoff-1g-a passed 28 checks with setup +29.7 ps
at SS and hold +10.4 ps at FF, but failed the crossing check:

.. code-block:: text

   FAIL  crossings    5 of 6 items passed, 657 s
           fail reset/core_rst_n: core_rst_n to u_regport.u_core_rst_sync.stage1:
           stage 1 of 2 (u_regport.u_core_rst_sync.stage1) must feed one
           flip-flop of its own clock and nothing else, and feeds
           scan_lockup_7_2, u_regport.u_core_rst_sync.q

The chains are cut into columns of equal count from west to east, and column
7 held one reg_clk flop, the first stage of that synchronizer. Wherever it
stood, it was followed by a core_clk flop, so a lockup latch read its output.
The stitching already kept a first stage off the end of a chain, but not off
the flop before a change of clock. It now keeps a first stage from standing
there, and a first stage alone on its clock in a column trades chains with
the nearest flop of its clock from a column that has more of them, so every
chain keeps its length. Here it traded with the synchronizer's own second
stage. The 900 MHz layouts had no such flop, and route-192s rebuilt with the
same sums after the change (``runs/rri-pre-eco.rst``, section 3).

4 Routing
=========

The routed layout of route-1g, from the stage logs and the own checks, beside
route-1g-a:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - route-1g
     - route-1g-a
   * - Standard cells
     - 87,137 (+2.3 % over route-192s's 85,201)
     - 85,856
   * - Cell area
     - 12,548.2 um2 (+2.3 % over route-192s's 12,268.5)
     - 12,370.6 um2
   * - Utilization of the L (band 44 to 48 %)
     - 47.0 %
     - 46.3 %
   * - Threshold mix (route-192s: LVT 10.8, RVT 83.8, SLVT 5.4)
     - LVT 15.8 %, RVT 73.2 %, SLVT 11.0 %
     - LVT 14.5 %, RVT 73.1 %, SLVT 12.4 %
   * - SLVT scan flops, flip-flops, clock gates; banned cells
     - 0, 0, 0; none of the 117
     - 0, 0, 0; none of the 117
   * - Flow's setup at SS, hold at FF
     - +41.7 ps, +11.4 ps
     - +39.8 ps, +10.7 ps
   * - Router's own check
     - 0 violations
     - 0 violations
   * - Hold buffers after the tree, global and detailed routing
     - 3,217, 1,198, 1,213
     - 2,550, 1,323, 994

The repair after detailed routing met hold and then padded the endpoints
that met it narrowly, as the router does for coupling and variation under
any hold margin of zero or more: 1,213 buffers in route-1g. The stage scripts
read the port budgets with both corners loaded, so their hold at the decode
port can read up to 7 ps better than the sign-off's (``runs/timing-agree.rst``,
section 3). The padding was kept for that reason and not tried without.

Run ta-1g compared the flow with so-1g-quick on the 20 worst setup and 10
worst hold endpoints: the largest difference was 0.6 ps for setup and 0.0 ps
for hold.

.. code-block:: text

   sign-off timer, setup at SS: flow against sign-off, ps (limit 5)
     u_regfile.g_bank[2].g_copy[0].u_macro.u_macro/raddr_in[3]   41.7   42.2   -0.6
     u_regfile.g_bank[2].g_copy[1].u_macro.u_macro/raddr_in[3]   49.8   49.7   +0.0
     20 endpoints, largest difference 0.6 ps
   sign-off timer, hold at FF: flow against sign-off, ps (limit 5)
     10 endpoints, largest difference 0.0 ps
   TIMING AGREE

5 Limiting paths and clock arrivals
===================================

The worst routed path of route-1g is the select half of the wakeup-select
loop, from ``woken`` through the age matrix and the grant to a register-file
read address, at +41.7 ps in the flow and +42.2 ps in so-1g-quick. The free
list's pick follows at +52.0 ps and the wakeup half at +54.2 ps. Neither the
select paths that end at the granted registers nor the ``dec_ready`` path is
among the 300 worst (all under +77.4 ps). In route-1g-a the ``dec_ready``
path, which the plan names, was the worst at +29.7 ps in the sign-off: it
runs from the decode inputs and the free-list count to a port register held
to the mean arrival, where skew cannot help, and its place moves with the
placement of the rename stage.

The table gives the clock arrival at the launch and the capture register of
the worst path of each kind, before (route-192s, 1111 ps, installed kit, the
router's timer) and after (route-1g), at SS, from ``make worst-paths`` with
300 paths. A positive difference means that the launch register is clocked
later than the capture register, which costs the path that much.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Path
     - Slack before
     - Launch, capture before
     - Launch later by
     - Slack after
     - Launch, capture after
     - Launch later by
   * - Select, to the grant
     - +20.5 ps
     - 273.1, 244.5
     - 28.6 ps
     - over +77.4 ps
     - -
     - -
   * - Select, to a read address
     - +27.1 ps
     - 268.5, 266.3
     - 2.1 ps
     - +41.7 ps
     - 303.7, 300.1
     - 3.6 ps
   * - Wakeup, to the dependency bits
     - +53.9 ps
     - 272.2, 221.6
     - 50.6 ps
     - +54.2 ps
     - 307.2, 261.6
     - 45.6 ps
   * - Free list, pick
     - +32.9 ps
     - 258.6, 226.6
     - 31.9 ps
     - +52.0 ps
     - 310.6, 258.1
     - 52.5 ps
   * - ``dec_ready``
     - +57.3 ps
     - 262.4, 219.7
     - 42.7 ps
     - over +77.4 ps
     - -
     - -

The wakeup half and the free list still launch 45 to 53 ps later than they
capture: the tree clocks the queue's dependency rows and ``woken`` before the
grant registers that feed them, and the free vector after ``pop_q``. Skew
that moved the rows later would give the wakeup half's time to the select
paths that end at the rows and take it back on those that start there, so it
was not built while 1000 ps was met without it. It remains the first lever
for a faster bin. The mean core_clk insertion at SS rose from 252.7 ps in
route-1g-a to 283.2 ps in route-1g.

6 Own checks
============

The own checks on route-1g, in the working checkout and again in the clean
clone of signoff-1g:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Check
     - Result
   * - ``routed-check``
     - 16 of 16 items passed with the banned list: 47.0 % of the L, no
       SLVT register or clock gate, 12 chains of 950 to 951 flops with 4
       lockup latches, 68.0 % of 11,404 flops behind 150 clock gates,
       signals up to M7
   * - ``port-skew``
     - All 1,560 port registers within 30 ps of the mean: furthest
       -11.5 ps at SS (decode port) and -8.2 ps at FF
   * - ``bump-check``
     - The configuration's 69 bumps and 207 feed points equal the map of
       the grid
   * - ``views-tests``
     - 7 of 7 tests passed on the grade's views, each failing on its
       broken copy
   * - ``scan``, ``xcheck``, ``gate-check``
     - Shift through the 12 chains in two and four states, no unknown
       output after reset, and the clock-gate rule on three workloads,
       failing on its mutant in each

7 Recorded sign-off
===================

Run signoff-1g, ``make GRADE=1g signoff SIGNOFF_FLAGS=--record`` in a clean
clone at commit 11905fa with the locked limits beside it, passed its seven
own checks and then the sign-off command in both modes and every corner:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  frozen       4 of 4 items passed      ports, pins, pin_order, outline: 0 changes
   PASS  crossings    6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed      81.4 mW; the workload runs core_clk at 0.996 ns
   PASS  ir           2 of 2 items passed      VDD 1.2674 % (8.87 mV), VSS 1.1344 %
   PASS  goals        6 of 6 items passed
   figures: ... power_mw=81.405 period_ns=1 setup_slack_ns=0.042245 hold_slack_ns=0.011481
   SIGNOFF PASS rri_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures are listed below beside those of the 900 MHz grade after the
ECO (eco-so-2), which is on the same kit.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - signoff-1g (1000 ps)
     - eco-so-2 (1111 ps)
   * - Setup at SS, worst path
     - +42.2 ps, ``u_iq.woken[17]`` to a register-file read address
     - +16.7 ps
   * - Hold at SS, at FF
     - +31.7 ps, +11.5 ps
     - +7.0 ps at FF
   * - Clock skew, port-register skew
     - 31.4 ps, 11.4 ps
     - 36.1 ps, 16.3 ps
   * - Mean core_clk insertion at SS, TT, FF
     - 283.2, 209.6, 168.7 ps
     - 255.3, 188.1, 151.3 ps
   * - Mean reg_clk insertion at SS, TT, FF
     - 107.9, 78.5, 62.2 ps
     - 97.9, 70.4, 55.2 ps
   * - Power (workload, TT), macros' share
     - 81.4 mW, 59.4 mW
     - 73.4 mW
   * - Static IR drop
     - 1.27 % (8.9 mV) on VDD
     - 1.16 % (8.1 mV)
   * - Mutants, coverage
     - 100 % and 95 % (19 of 20), 100 % of lines and branches
     - the same
   * - DRC, LVS, router
     - 0 violations, clean, 0 violations
     - the same

The one control mutant that survives is the R2 register's clock-gate
enable, as in every run of the 900 MHz grade; ``make gate-check`` catches it
outside the testbench. The recorded figures are in ``runs/signoff.csv``
under ``rri_1g``.

The run signoff-1g-a of the first layout passed the same checks but the
crossing check (section 3), with setup +29.7 ps and hold +10.4 ps.

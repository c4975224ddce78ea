..
   ----------------------------------------------------------------------------
   mend-2.rst  Replay mend of select, laid out in every configuration
   ----------------------------------------------------------------------------

==========================================================
Replay mend of select, laid out once in each configuration
==========================================================

1 Fault and cause
=================

After the mend of ``runs/mend-1.rst`` a stream of ALU ops whose groups read
one bank twice still lost its rate for good after a single replay. In the
stream below every group has four ALU ops with destinations among x8 to x31
and sources only among x0 to x7, which the stream never writes, so each
source stays in its bank. Lane 0 of even groups and lane 1 of odd groups
read x0 and x4, both in bank 0. One group in which lane 1 reads x0 as well
replays lane 1 once, as intended (specification section 7.2). From then on
ports 0 and 1 carried ops of different groups in one cycle, and whenever both
read bank 0 twice the younger was replayed.

The replayed op was granted again two cycles later as the oldest op of its
port, while the other ports had already taken the next group's ops. The bank
arbitration takes reads oldest first, so the younger op found both copies of
bank 0 taken by the op of the other group, was replayed in turn and carried
the offset on. The bound bank choice of mend-1 removed this for the write
bookings only.

The mend, ``eco/mend_replay_rtl.patch``, applies the hold of specification
section 6.5 to every op and not only to multiplies. In the cycle after a
replay or cancellation no op younger than the returned op is granted on any
port (``returned_hold`` in ``rri_iq.sv``, the former multiply hold without
its class term), so only the returned op and older ones are granted in that
cycle and the ports carry one group at a time again. The rule's bound on the
oldest op's wait is unchanged.

2 Tests
=======

The testbench change, ``eco/mend_replay_tb.patch``, was written from the
specification by a different author than the RTL change. The workload run
gets two more conflict streams beside the ALU and branch streams of mend-1:

- pair: the stream above, lane 0 or lane 1 of alternate groups reading x0
  and x4;
- spread: lane k of group g reads two registers of bank (k + g) mod 4, eight
  reads a group and two in each bank; in the conflict group lane 1 reads a
  third register of lane 0's bank.

Before each read stream a few workload groups write x0 to x7 from the lane
of their bank, and the run fails unless the reference map then holds xi in
bank i mod 4. Every stream, the two older ones included, must hold four
renames and four issues in every cycle of 200 cycles before its conflict
with no replay, and in every cycle of the 2,000 cycles after it, with
REPLAYS up by exactly one. In the read streams no op younger than the
replayed op may issue in the cycle in which it issues. Revision 2 runs all
four streams with ``bank_fixed`` at 0 and at 1.

The bench runs of this record are listed below. Each is the sign-off's bench
check (``signoff run ... --only bench``) in a scratch clone at commit
45d2a6c, with the patch list of its grade, or that list without
``mend_replay_rtl.patch``.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Run
     - Copy
     - Result
   * - tb-r1
     - revision 1, mended
     - bench passed, 16 of 16 items. All four streams at 4.000 renames and
       4.000 issues before and after the conflict, REPLAYS up by one each
   * - tb-r2
     - revision 2, mended
     - bench passed, 16 of 16 items. All eight streams (``bank_fixed`` 0
       and 1) at 4.000 and 4.000, REPLAYS up by one each
   * - tb-r1-before
     - revision 1 without the replay mend
     - bench failed on the workload run: ALU and branch streams 4.000, pair
       stream 3.202 renames and 3.201 issues a cycle with REPLAYS up by 817
       in the window. The run stops at that failure
   * - tb-r2-before
     - revision 2 without the replay mend
     - bench failed on the workload run: ALU and branch streams 4.000, pair
       stream 3.202 and 3.201 with REPLAYS up by 816. The run stops at that
       failure
   * - tb-r1-diag
     - revision 1 without the replay mend, diagnostic copy
     - the copy of tb-r1-before with the workload run going on after a
       failure: pair stream 3.202 and 3.201 (817 replays), spread stream
       2.000 and 2.000 (4,072 replays); in both an op younger than the
       replayed op issued in its cycle
   * - tb-r2-diag
     - revision 2 without the replay mend, diagnostic copy
     - the same for revision 2: pair stream 3.202 and 3.201 (816 replays)
       and spread stream 2.000 and 2.000 (4,066 replays), with
       ``bank_fixed`` at 0 and at 1 alike; ALU and branch streams 4.000

The diagnostic copies changed only the copied testbench (a failed window no
longer stops the run), so that every stream's figure was printed. They are
not part of the project.

The first whole sign-off of revision 2 (so-m2-r2) failed its gate-level
simulation on ``rename_cases`` with the initial values of seeds 2 and 3 and
all ones, and the RTL did the same under ``+verilator+rand+reset+2
+verilator+seed+2``, with or without the replay mend. The last free-list
round held commits until a mispredicted branch recovered, but the branch
was never presented: the bench's plan took 275 ops for that round, its
reorder window holds 248 uids, and the front end stopped at 246 ops in
flight with ``dec_ready`` high. The plan depends on the bench's random
stream, and that stream shifted because the clocks were first assigned 0 at
time 0, which is a falling edge when the initial value is 1 and adds one
core step. The RTL and the reference model agreed throughout. The fault is
the testbench's, and ``eco/mend_bench_tb.patch`` (written apart from the
RTL) declares the clocks low and skips a plan whose ops up to the branch and
the wrong-path group do not fit in the window. With it ``rename_cases``
passed for seeds 1 to 12 with zero initial values and with those of seeds 2
and 3, and the free-list rounds are still reported. The same plan, with a
bound of 200 instead of 248, failed at once with "no group plan" rather than
stopping.

3 Layouts
=========

Every configuration was laid out again from the mended RTL of commit
84f4330 with the pinned four threads, and the eco stage of route-m2 was
rerun at commit 878cd2f (below). The flow's own
figures at the end of each run are listed below. The 900 MHz runs use the
router's timer, which reads about 20 ps of setup less than the sign-off
(``runs/timing-agree.rst``), and the 1 GHz runs the sign-off's extraction.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 12 14 12 24

   * - Run
     - Cells
     - Setup
     - Hold
     - Utilization
     - Router
     - Shift hold repair
   * - route-m2
     - 87,534
     - -1.2 ps
     - +9.0 ps
     - 46.5%
     - 0
     - -67.4 to +9.0 ps, 190 buffers
   * - eco-m2
     - 87,927
     - -2.8 ps
     - +7.0 ps
     - 46.7%
     - 0
     - none (swap and setup repair)
   * - route-1gm2
     - 89,586
     - +5.8 ps
     - +10.5 ps
     - 47.3%
     - 0
     - -98.0 to +10.5 ps, 254 buffers
   * - route-r2b
     - 89,303
     - +0.5 ps
     - +10.3 ps
     - 47.6%
     - 0
     - -116.3 to +10.3 ps, 226 buffers

The first sign-off run of route-m2 failed the electrical check's port
buffer item: ``dec_valid[2]`` met logic with no buffer between. Synthesis
had put a buffer there, so the clock tree stage added no kept buffer, and a
later repair took the synthesized one out. The 1 GHz settings already gave
such a port a kept buffer again in the last repair stage, and the eco stage
now does so in every grade. Route-m2 was rerun from its eco stage with one
buffer added (setup and hold unchanged), and the 1 GHz databases repeated
byte for byte. The table gives the rerun.

Synthesis gave 72,865 cells for revision 1 at 1111 ps (72,691 before the
replay mend), 72,925 at 1000 ps on the updated kit and 72,120 for revision 2.
The ECO swapped 149 banned instances in place (87 SLVT scan flops and 62
SLVT clock gates) and its setup repair added 393 cells, with none resized,
moved or removed (``runs/eco-changes.csv``). In route-r2b the two hold
repairs of the last stage, functional and then shift, took the flow's setup
from +24.9 ps to -11.9 ps on ``u_regport.renamed_q[2]``, and the setup repair
that follows them brought it back to +0.5 ps by one threshold swap.

The own checks passed on every layout: the routed floorplan check, bump map,
port register skew, spare check (1 GHz grade and revision 2) and scan shift
in two and four states, and ``make eco-checks`` on eco-m2 (no banned cell
among 1,944,847 GDS cell references, 20 macros and 1,598 pins unchanged,
92,432 of 92,432 standard cells unmoved).

4 Sign-off
==========

The layouts were judged by the sign-off command in a clone of main with a
copy of the build folder and the locked limits beside it. Whole runs went
one at a time. The runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 13 10 61

   * - Run
     - Configuration
     - Commit
     - Result
   * - so-m2-rri-a
     - ``rri``
     - 7eabb41
     - whole run, stopped after the electrical check failed its port buffer
       item on ``dec_valid[2]`` (section 3); the 18 other checks that had
       ended had passed
   * - so-m2-r2
     - ``rri_1g_meco``
     - 7eabb41
     - whole run with the testbench before ``mend_bench_tb.patch``: 23
       checks passed, gatesim failed on ``rename_cases`` (section 2); killed
       for memory by the machine in its last audit processes, so no verdict
       and no record
   * - so-m2-r2-tb
     - ``rri_1g_meco``
     - 3757690
     - ``--only bench,gatesim,mutants,coverage`` with the mended testbench:
       all four passed (gatesim 24 of 24, mutants 100% and 95%, lines and
       branches 100%)
   * - so-chk-1g, so-chk-r2
     - ``rri_1g``, ``rri_1g_meco``
     - ad26824
     - ``--only slack``: setup +5.8 ps and +0.7 ps at 1000 ps, hold
       +10.5 ps and +10.3 ps, in both modes
   * - so-m2-eco-frozen
     - ``rri_eco``
     - 3757690
     - ``--only frozen``: ports, pins, pin order and outline passed, logic
       open on the listed tool item with 11,496 changes
   * - so-m2-eco-timing
     - ``rri_eco``
     - 31d0382
     - ``--only slack,electrical,parasitics,corners``: all passed, setup
       +12.1 ps, hold +9.5 ps at FF in func and shift
   * - so-m2-1g-part
     - ``rri_1g``
     - 709b915
     - ``--only bench,gatesim,mutants,coverage,frozen``: all passed (every
       rate 4.000, gatesim 24 of 24, mutants 100% and 95%, lines and
       branches 100%, frozen ports, pins, pin order and outline)
   * - so-m2-1g-rest
     - ``rri_1g``
     - 31d0382
     - ``--only lock,design,size,structure,placement,crossings,equiv,rtl,
       macros,grid,routing,drc,lvs``: all 13 passed
   * - so-m2-1g-sta
     - ``rri_1g``
     - 31d0382
     - ``--only electrical,parasitics,corners,power,ir``: all passed, IR
       drop 1.45% (10.1 mV) at 95.5 mW
   * - so-m2-rri
     - ``rri``
     - 9659037
     - whole run with ``--record``: SIGNOFF PASS, 28 checks passed, setup
       +15.1 ps, hold +8.8 ps, clock skew 45.5 ps, port register skew
       22.7 ps, IR drop 1.31% (9.2 mV) at 85.7 mW
   * - so-m3-r2
     - ``rri_1g_meco``
     - d925c26
     - whole run with ``--record``: SIGNOFF PASS, 29 checks passed, setup
       +0.7 ps at 1000 ps, hold +10.3 ps, clock skew 37.1 ps, port register
       skew 22.7 ps, gatesim 24 of 24, IR drop 1.48% (10.3 mV) at 96.7 mW
   * - so-m3-eco
     - ``rri_eco``
     - d925c26
     - whole run with ``--record``: SIGNOFF OPEN, 28 checks passed, frozen
       logic open on the listed tool item (11,496 changes), setup +12.1 ps,
       hold +9.5 ps, clock skew 45.2 ps, port register skew 21.2 ps, IR drop
       1.31% (9.2 mV) at 86.1 mW
   * - so-m3-1g
     - ``rri_1g``
     - d925c26
     - whole run with ``--record`` and ``-j 4``: ended by a stop of the
       machine before its verdict, with 24 checks passed and the clocks,
       sdc, constrained and exceptions checks still running; no record
   * - so-m4-eco-frozen
     - ``rri_eco``
     - a53f90a
     - ``--only frozen`` on the rebuilt eco-m2: ports, pins, pin order and
       outline passed, logic open on the listed tool item with 11,496
       changes, as before
   * - so-m4-1g
     - ``rri_1g``
     - a53f90a
     - whole run with ``--record`` on the rebuilt route-1gm2: SIGNOFF PASS,
       29 checks passed, setup +5.8 ps at 1000 ps, hold +10.5 ps, clock
       skew 43.6 ps, port register skew 15.1 ps, gatesim 24 of 24, IR drop
       1.45% (10.1 mV) at 95.5 mW

The first whole runs of ``rri_eco``, ``rri_1g`` and ``rri_1g_meco`` did
not fit in the time left after the two faults above, and the one of
revision 2 (so-m2-r2) was killed for memory while ``--only`` runs and the
CI run shared the machine. Their whole runs so-m3-r2, so-m3-eco and
so-m3-1g were started at commit d925c26, which changes no input of a check
against 9659037: only the README, run records and ``runs/signoff.csv``
differ, and the removed pending row named the CI time. Each ran in a clone
of main with a copy of the build folder (hard links for so-m3-eco) and the
locked limits beside it. so-m3-r2 ran alone at the full core count, and
so-m3-eco and so-m3-1g ran side by side with ``-j 4`` each. When free
memory fell to 2 GB, the run so-m3-eco was stopped for six minutes
(09:56 to 10:02) and a 24 GB swap file was added; no check of either run
failed or timed out. so-m3-1g was ended by a stop of the machine before its
verdict.

The machine was then replaced, and the build folder with it. In a clone of
main at commit a53f90a, which changes only documents, run records and the
``rri_eco`` row of ``signoff/pending`` against d925c26, ``make layout`` and
``make GRADE=1g layout`` rebuilt route-m2 and route-1gm2 from the committed
files, side by side at the pinned four threads, and ``make eco`` rebuilt
eco-m2. Each gave the flow figures of the table in section 3 again (cells,
setup, hold and utilization), and the ECO again swapped 149 instances and
added 393 cells. so-m4-1g then ran alone at the full core count (15 cores)
and ended in SIGNOFF PASS after 5,949 s; its timing audits took most of
that. The own checks of the grade (scan in two and four states, X check,
routed floorplan, bump map, port skew, views, gate-level netlist and
spares) passed on the rebuilt databases. ``runs/signoff.csv`` holds the
records of so-m2-rri, so-m3-eco, so-m3-r2 and so-m4-1g.

The lines below are from the report of so-m2-rri, from the logs of
so-m2-r2 and so-m2-eco-frozen, and from the verdicts of so-m3-r2,
so-m3-eco and so-m4-1g.

.. code-block:: text

   SIGNOFF PASS rri: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=85.669 period_ns=1.111 setup_slack_ns=0.015129 hold_slack_ns=0.008804 timed_endpoints=50316 exceptions=8 excepted_endpoints=510
   FAIL  gatesim      22 of 24 items passed, 1593 s
           fail synth/test=rename_cases: fails from seed2, seed3, ones: BENCH FAIL: 1 errors, first at cycle 17046: no commit for 3000 cycles; ...
   OPEN  frozen       4 of 5 items passed, 344 s
           fail logic: 11496 changes: cfg_rdata[16] (its cell or an input differs), dec_ready (its logic differs from u_core_rst_sync.q$_DFF_P_.QN on), ...
   SIGNOFF PASS rri_1g_meco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN rri_eco (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rri_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The sign-off's power of ``rri`` rose from 80.8 mW (so-m-rri) to 85.7 mW and
its clock skew fell from 63.6 ps to 45.5 ps. The workload run that gives the
activity holds two more conflict streams now; neither change was traced
further.

..
   ----------------------------------------------------------------------------
   meco-1.rst  Revision 2 by a metal-only ECO on the 1 GHz base
   ----------------------------------------------------------------------------

================================================
Revision 2 by a metal-only ECO on the 1 GHz base
================================================

1 Runs
======

Revision 2 (interface specification, section 8.4) is taken on the tagged
base of the 1 GHz grade (``runs/spare-base.rst``) by ``eco/meco.tcl``, as the
configuration ``rri_1g_meco``. Every layout session used eight threads. The
runs of this record are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it ran
   * - tb-r2
     - The testbench patch on the patched and on the frozen RTL, with the
       Makefile's bench build, in a scratch folder, and copies of it for
       diagnosis (section 2).
   * - meco-1
     - ``make GRADE=1g_meco meco`` at commit 01e790d on the base of
       route-1gs, then the own checks one by one (section 4). The same ECO
       on the earlier base route-1gs-b took the same spares and made the
       same change record; on route-1gs-a two gates took other islands.
   * - meco-refusal
     - The same with one comment line added to the base's final DEF, its
       date kept (section 3.4).
   * - meco-so-1
     - ``make GRADE=1g views``, ``make GRADE=1g_meco meco`` and ``make
       GRADE=1g_meco signoff SIGNOFF_FLAGS=--record`` in a clean clone at
       commit b92933b, with an empty HOME and the locked limits beside it
       (section 5). A first try at commit 3ceb87a stopped when the machine's
       disk filled, and judged nothing.
   * - meco-2
     - ``make GRADE=1g_meco meco`` at commit b80666a, with the two fixes of
       section 5.
   * - meco-so-2
     - ``make GRADE=1g views`` and ``make GRADE=1g_meco signoff
       SIGNOFF_FLAGS=--record`` in a clean clone at commit 2cb2cc6, with an
       empty HOME and the locked limits beside it, from 06:15 to 06:57 UTC on
       2026-12-25 (section 5.3).
   * - count-proof-1
     - ``make GRADE=1g_meco count-proof`` at commit d6b8d79 in the clone of
       meco-so-2, on its netlists (section 6).
   * - count-proof-2
     - The same with the proof's files of commit d443eda (cones in sorted
       order, so that a run repeats exactly) in the clone of the release run
       rel-1.3, on its netlists, after the call (``runs/release-1.3.rst``).
   * - meco-fix
     - ``signoff run signoff/rri_1g_meco.toml --only parasitics,electrical,
       slack,frozen,structure,routing`` on meco-2 in the working checkout.
   * - meco-q1, meco-fn, meco-eq
     - ``signoff run signoff/rri_1g_meco.toml --only ...`` on meco-1 in the
       working checkout, each with its own ``--out``: design, structure,
       crossings, frozen, constrained and slack (meco-q1, on the first ECO
       of route-1gs-a); lock, bench, coverage, mutants and goals (meco-fn);
       size, rtl, equiv and gatesim (meco-eq).

2 Revision 2 as patches
=======================

``eco/rev2_rtl.patch`` changes ``rri_regport.sv``, ``rri_rename.sv`` and
``rri.sv``: the ID, the third registered write-data bit, the ``bank_fixed``
register with the write enable of ``count_en``, its read-back in CTRL, and
the held ``bank_start``. ``eco/rev2_tb.patch`` was written from the interface
specification by a different author. make applies both to a copy in
``build/1g_meco/src`` (``eco/patch_copy.py``). The frozen RTL, testbench and
scripts are unchanged, and the synthesis of the copy on the updated kit has
71,780 cells (71,767 for the frozen RTL) and is proved equal to the patched
RTL (``make GRADE=1g_meco equivalence``, verdict EQUIVALENT).

The testbench patch has 33 hunks. It changes two expectations, the ID value
and the CTRL read after a write of 0xFFFF_FFFC (now 0x4), and removes or
loosens no check. What its hunks add is listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - What it adds
   * - Reference model
     - ``bank_fixed``, cleared by a core reset, and ``bank_start`` held at 0
       while it is 1. Coverage counts of recoveries with the bit set, of
       groups held at bank 0 where the rotation would differ, and of skipped
       banks and second-round picks with the held start.
   * - CTRL writes
     - The bench applies a CTRL write to the model in the core cycle of the
       access, two core cycles after the cycle of the reg_clk edge that
       registers the request, and checks that it is not acknowledged before.
   * - ``workload``
     - A second steady window with the bit set, printing
       ``renames_fixed_per_cycle`` and ``issues_fixed_per_cycle``, then nine
       writes flipping the bit during traffic, a drain and REPLAYS read at 0.
   * - ``regport``
     - 24 writes alternating 0x5 and 0x1 during random traffic, each read
       back, and a write of 0x7 that reads back 0x5 and clears the counters.
   * - ``reset_core``, ``reset_reg``
     - The bit set before each domain's reset. CTRL reads 1 after a core
       reset and keeps the bit across a reg reset.
   * - ``rename_cases``, ``branch_cases``
     - A bank-pressure round and four rounds of recoveries, nested ones
       included, with the bit set.

On the patched RTL all twelve runs pass (run tb-r2), and the workload run
prints the figures below.

.. code-block:: text

   FIGURE renames_per_cycle 4.000
   FIGURE issues_per_cycle 4.000
   FIGURE cycles 2000
   FIGURE renames_fixed_per_cycle 4.000
   FIGURE issues_fixed_per_cycle 4.000

On the frozen RTL the patched bench fails in every run, and only at the ID
check, because each run reads ID in its first access:

.. code-block:: text

   register 00 reads 52524901, expected 52524902

With the ID expectation set back in a diagnostic copy (not part of the
patch), the six runs that write CTRL bit 2 fail first at its read-back
(``register 01 reads 00000001, expected 00000005``) and then at tag checks,
and the other six pass. The locked bench on the patched RTL fails every run at
the ID alone.

3 The metal-only ECO
====================

3.1 Logic and spares
--------------------

``eco/rev2_changes.tcl`` writes the logic that revision 2 adds as gates on the
base's nets, and keeps the base's cones of the changed registers. Each gate
takes the unused spare of its kind nearest the mean of its inputs' drivers,
or nearest the register that it feeds where those lie far apart, and each new
register the island flop nearest a base register of its function. The
assignment of meco-1 is listed below, from ``build/1g_meco/layout/logs/
meco.log``. Islands 04 and 05 lie beside the register port, 07 between it
and the ``cfg_wdata`` pins, 12 north of it, and 20 beside ``bank_start``.

.. list-table::
   :header-rows: 1
   :widths: 20 14 18 48

   * - Gate or register
     - Spare
     - Distance
     - Function
   * - ``request_wdata[2]``
     - i05 flop
     - 9.2 um
     - Write-data bit on the request's gated reg_clk
   * - ``bank_fixed``
     - i04 flop
     - 12.3 um
     - Core register, on its own core_clk leaf
   * - ``wdata2_port``
     - i07 buf0
     - 16.6 um
     - Port buffer of ``cfg_wdata[2]``
   * - ``wdata2_hold``
     - i05 buf0
     - 8.0 um
     - Hold buffer before the register
   * - ``fixed_mux``
     - i05 aoi22
     - 7.9 um
     - Write of CTRL ? bit 2 : ``bank_fixed``
   * - ``fixed_keep``, ``fixed_next``
     - i05 nand0, inv1
     - 10.8, 0.3 um
     - And the core reset (low active)
   * - ``addr_high``, ``addr_low``, ``addr_id``
     - i04 nand1, i05 nand1, i04 nor1
     - 9.2, 9.9, 9.9 um
     - Address is ID
   * - ``read0_old_n``, ``read0_next``
     - i04 inv0, nor0
     - 6.9, 0.3 um
     - ``read_data[0]``: old and not ID
   * - ``read1_set_n``, ``read1_next``
     - i05 nor0, inv0
     - 20.1, 1.2 um
     - ``read_data[1]``: old or ID
   * - ``read2_old_n``, ``read2_next``
     - i12 inv0, i04 oai22
     - 8.1, 9.3 um
     - ``read_data[2]``: old or (CTRL and ``bank_fixed``)
   * - ``fixed_far`` (meco-2)
     - i04 buf1
     - 0.9 um
     - BUFx4 that drives ``bank_fixed`` to ``bank_start``
   * - ``start0_keep`` to ``start1_next``
     - i20 nand1, inv1, nand0, inv0
     - 10.9 to 12.2 um
     - ``bank_start[1:0]``: old and not ``bank_fixed``

Island 04 and 05 gave up all their NOR2 gates and inverters but one, so
``read1_set_n`` took island 05's last NOR2 at 20.1 um, and ``read2_old_n``
went to island 12. No gate lacked a spare of its kind.

3.2 Scan
--------

Each new register goes between two flops of its clock on a chain of 950
flops, a different chain for each, where the detour is least:

.. code-block:: text

   scan: u_regport.request_wdata[2]$_DFF_P_ into chain 8 between
         u_regport.cfg_rdata\[31\]$_DFF_P_ and u_regport.cfg_rdata\[30\]$_DFF_P_
   scan: u_regport.bank_fixed$_SDFFE_PP0P_ into chain 7 between
         u_regport.g_counter\[3\].value\[1\]$_SDFF_PP0_ and
         u_regport.g_counter\[3\].value\[0\]$_SDFF_PP0_

The reg_clk register stands in chain 8's reg_clk stretch, so no lockup latch
is added, and the chains are six of 950 and six of 951 flops.

3.3 Wires
---------

The ECO routed only the 48 nets whose pins changed (incremental global
routing, then detailed routing), and changed no cell, place or filler:

.. code-block:: text

   nets rerouted: 48
   router violations: 0
   antenna violations: 0
   meco           cells  87806  cell area   12573.6 um2  free L   26701.7 um2  utilization  47.1 %
   worst slack max 33.4
   worst slack min 9.2

The change record ``runs/meco-changes.csv`` (meco-2) holds 21 spares used,
21 nets created (19 gate outputs and two QN nets), 5 data nets rewired, 38
tie inputs removed, 2 scan insertions and 49 nets rerouted. Meco-1 used 20
spares and rerouted 48 nets, without ``fixed_far``. The picture
``doc/layout_routed_1g_meco.png`` shows the rerouted nets and the used
spares. The flow's timing of the changed endpoints, setup at SS and hold at
FF in the functional mode, is listed below (ps).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Endpoint
     - Setup
     - Hold
   * - ``read_data[0]``, ``[1]``, ``[2]``
     - +172.8, +179.9, +97.1
     - +123.1, +90.6, +73.2
   * - ``bank_start[0]``, ``[1]``
     - +288.4, +246.1
     - +92.1, +101.5
   * - ``bank_fixed`` data, scan input
     - +495.8, +805.6
     - +82.4, +17.2
   * - ``request_wdata[2]`` data, scan input
     - +5,850.2, +9,844.5 (reg_clk)
     - +11.5, +15.2
   * - Scan inputs after the new registers
     - +9,805.3, +638.9
     - +29.8, +66.8

With the port buffer alone, the write-data bit met hold at FF by 1.0 ps, so a
second spare buffer pads it, as a hold buffer pads bits 0 and 1 in the base.

3.4 The base's sums
-------------------

make runs the ECO only on a base whose database, DEF and GDS have the sums in
``eco/meco_base.sha256``. Run meco-refusal changed the base's DEF by one
comment line:

.. code-block:: text

   build/1g/layout/final.def: FAILED
   sha256sum: WARNING: 1 computed checksum did NOT match
   the base in build/1g/layout differs from the tagged base (eco/meco_base.sha256); the ECO does not run on it
   make: *** [eco/meco.mk:26: meco-base] Error 1

4 Own checks
============

The own checks were first run one by one with ``make GRADE=1g_meco`` on the
same ECO of route-1gs-b, and all passed; meco-so-1 repeated them on route-1gs
(section 5):

.. code-block:: text

   PASS  spare count        946 spares in 69 islands (20 used)
   PASS  register distance  16.89 um, limit 20 um
   PASS  spare ties         1687 inputs on their island's tie nets, 67 flop clocks on the core_clk tree
   PASS  utilization        47.1 % ... band 44 to 48 %
   PASS  scan chains        12 chains of 950 to 951 flops, 4 lockup latches, 67 spare flops spare_* left out
   PASS  scan enable        scan_en drives 1 pins, its tree reaches 11406 of 11406 scan flops
   PASS bump map
   PASS  base layers        584561 instances before, 584561 after, 0 removed, moved or changed, 0 added; 20 renamed in place
   PASS: all 1561 port registers lie within the limit of their clock's mean at the slow corner
   PASS: all 1561 port registers lie within the limit of their clock's mean at the fast corner
   SCAN PASS
   12 chains pass in four states

5 Recorded sign-off
===================

5.1 Run meco-so-1
-----------------

Run meco-so-1 built the kit, the synthesis, the base and the ECO from nothing
in a clean clone at commit b92933b. The base came out with the tagged sums
and the ECO with the committed change record of meco-1, and all nine own
checks passed (scan, xcheck, routed, bump-map, port-skew, views, gate,
spare-check, meco-results). The own scan shift passed in two and four
states, with chains 7 and 8 at 951 flops, and the own port-register check
read 20.8 ps at SS and 17.2 ps at FF. The sign-off then failed on four checks
besides its listed equivalence item:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 359 s
   PASS  mutants      2 of 2 items passed, 429 s
   OPEN  equiv        5 of 6 items passed, 628 s
   PASS  rtl          7 of 7 items passed, 630 s
   FAIL  electrical   11 of 13 items passed, 713 s
           fail slew/func/SS: 6 pins over; worst eco_rev2_start1_keep/B 0.3462 ns (at most 0.32),
           eco_rev2_start0_keep/B 0.3461 ns (at most 0.32)
   FAIL  parasitics   0 of 3 items passed, 715 s
           fail SS: 5 of 88977 loaded nets have no or partial parasitics (unrouted or open?):
           _02423_, eco_rev2_request_wdata_2_qn, eco_rev2_wdata2_hold_y, net6187, u_regport._0238_
   PASS  slack        36 of 36 items passed, 718 s
   ERROR power        0 of 1 items passed, 1220 s
           error run: the parasitics do not fit the layout (instance
           u_regport.request_wdata\[2\]$_DFF_P_:SI not found)

5.2 Causes and fixes
--------------------

The five nets without parasitics are the clock, data, scan input, scan
enable and output of the new write-data register. The ECO had renamed its
spare flop ``u_regport.request_wdata[2]$_DFF_P_`` with bare brackets, while
every register of the base is named with escaped brackets, so the DEF wrote
a bus bit and the extraction and the power check could not find the
register's pins. The ECO now escapes the brackets as the base does. The
routing check and LVS had passed, since the wires themselves were whole.

The slew misses are on the ``bank_fixed`` net, which the spare scan flop's QN
(SDFHx1) drove over about 70 um from island 04 to the ``bank_start`` gates at
island 20, 346 ps at SS against 320 ps. The island's BUFx4 beside the flop
now drives the far gates (``fixed_far``). Neither fix moves a cell.

Run meco-fix judged meco-2 with the fixed script:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 77 s
   PASS  frozen       5 of 5 items passed, 244 s
   PASS  electrical   13 of 13 items passed, 742 s
   PASS  parasitics   3 of 3 items passed, 743 s
   PASS  slack        36 of 36 items passed, 744 s
   PASS  routing      6 of 6 items passed, 839 s

Setup is +33.6 ps at SS at 1000 ps and hold +9.0 ps at FF, in both modes. The
frozen check counts 21 cells added and 21 removed by name (the renamed
spares), none resized or moved, and passes its base-layers item.

5.3 Run meco-so-2
-----------------

Run meco-so-2 built the kit, both syntheses, the base and the ECO from
nothing in a clean clone at commit 2cb2cc6. The base came out with the
tagged sums and the ECO with the committed change record (21 spares, 49
nets), and all nine own checks passed (scan, xcheck, routed, bump-map,
port-skew, views, gate, spare-check, meco-results). The sign-off passed 28
checks and left one open, its listed tool item:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 356 s
   PASS  mutants      2 of 2 items passed, 411 s
   PASS  rtl          7 of 7 items passed, 625 s
   OPEN  equiv        5 of 6 items passed, 644 s
           error registers: 11 of 11436 registers' next states are undecided: u_freelist.pop_q[10],
           u_freelist.pop_q[11], u_freelist.pop_q[12], u_freelist.pop_q[15], u_freelist.pop_q[16] and 6 more
   PASS  parasitics   3 of 3 items passed, 757 s
   PASS  electrical   13 of 13 items passed, 757 s
   PASS  slack        36 of 36 items passed, 760 s
   PASS  power        4 of 4 items passed, 1034 s
   PASS  ir           2 of 2 items passed, 1175 s
   PASS  sdc          23 of 23 items passed, 2021 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF OPEN rri_1g_meco (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

Setup is +33.6 ps at SS (``u_freelist.free[30]`` to ``pop_q[6]``, a path of
the base) and hold +9.0 ps at FF (``cfg_wdata[1]`` to its request register),
in both modes. Clock skew is 44.3 ps and the port registers' 20.7 ps at SS;
IR drop is 1.33% (9.3 mV) at 83.2 mW; the goals hold both fixed-start rates
at 4.0 and the die and macro areas of the base. The frozen check counts 21
cells added and 21 removed by name (the renamed spares), none resized or
moved, and 51 nets rerouted by its own count, against the 49 of the change
record (the difference of two nets was not traced), and passes ports, pins,
pin order, outline and base layers. The run wrote the
18 main figures to ``runs/signoff.csv``.

The ECO's results of meco-so-2 have the same SHA-256 sums as meco-2's in the
working checkout (commit b80666a), so the stage repeats exactly; the base's
are those of ``eco/meco_base.sha256``:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - SHA-256
   * - ``build/1g_meco/layout/meco.odb``
     - 1170edbb791d99433529f3e7e2106ef68f1acae7edd6c42fdc5d7285508f3e0a
   * - ``build/1g_meco/layout/meco.def``
     - 8db0226bb3ef5852a445dcbf8e220de0ad68a5e7f48c32b4800150c1c2dcadd9
   * - ``build/1g_meco/layout/meco.gds``
     - d9cbc897b8e0cb9c90ee0d2a966a4b1f0ca16a3f5b6bbffd8737e3319f786988

6 The free list's population counts
===================================

The equivalence check compares the ECO's netlist, which carries the base's
synthesis, with the synthesis of the patched RTL. The free list is the same
RTL in both, but the two syntheses mapped each bank's population count
(``pop_q``, seven bits that count 64 free registers) to different trees of
full adders, and the check leaves 11 of the 28 bits undecided, here and with
patience 9. The project's own equivalence tool was inconclusive at its
3,600 s budget, and a SAT-based check of the cones alone with the open tools
(a miter of the 28 next states over 281 inputs) stayed undecided after 15
minutes, as did building its BDD.

``eco/prove_counts.py`` proves the counts without comparing the trees: for
each bank it rewrites the word-level statement, the sum of 2^k times the
next state of ``pop_q[k]`` less the sum of the bank's 64 free registers,
replacing each cell's output by its exact multilinear polynomial (from the
Liberty function), outputs first and both outputs of a cell together, until
only registers and ports remain. Over 0 and 1 a multilinear polynomial is
zero everywhere only if every coefficient is, so a remainder of zero proves
the statement for all 2^64 values, and a non-zero remainder names an input
that breaks it. A register's value is taken in its data sense, the scan
enable is held at 0 and its buffered copies enter as constants. Run
count-proof-1 (20 seconds):

.. code-block:: text

   PROVED build/1g_meco/layout/meco.v group 0: u_freelist.pop_q[0]$_DFF_P_ .. u_freelist.pop_q[6]$_DFF_P_ = count of 64 registers; 346 nets rewritten, at most 125 terms
   PROVED build/1g_meco/layout/meco.v group 1: ... pop_q[7] .. pop_q[13] ...; 336 nets rewritten, at most 121 terms
   PROVED build/1g_meco/layout/meco.v group 2: ... pop_q[14] .. pop_q[20] ...; 347 nets rewritten, at most 122 terms
   PROVED build/1g_meco/layout/meco.v group 3: ... pop_q[21] .. pop_q[27] ...; 338 nets rewritten, at most 121 terms
   PROVED build/1g_meco/synth/rri.v group 0 to 3: 337, 342, 340 and 341 nets rewritten, at most 125 terms
   PASS: every one of 8 groups proved (4 in each of 2 netlists)
   mutate: u_freelist._21716_ (FAx1_ASAP7_75t_L, outputs CON and SN swapped), the driver of u_freelist.pop_q[15]$_DFF_P_/D
   changed copy: FAIL build/1g_meco/count_proof/mutated.v group 2: undecided, more than 2000000 terms

(The lines of the synthesis and of groups 1 to 3 are shortened here.) Both
netlists therefore load into every ``pop_q`` bit the count that the RTL's
``tree_count`` gives, so the 28 bits, the 11 undecided among them, agree
between the two netlists whenever their free registers agree, which the
check's other items prove. The proof does not judge the registers' clocks
(the clocks item of the check does) nor any other register. On the copy with
one adder's outputs swapped it fails, as the target requires; there the
rewriting does not cancel and ends at its term budget, which the proof
counts as a failure. Its 15 tests (``make count-tests``, in CI) give it
small netlists with a wrong gate, swapped adder outputs, a free scan enable,
a missing register, an unknown cell, a black box, an unparsed line and a
missing Liberty file, and each fails; on the wrong gate it names the input
at which the statement breaks.

Run count-proof-2 gave the same lines on the release run's netlists, whose
patched synthesis has the same SHA-256 sum as meco-so-2's. The item stays
open in ``signoff/pending`` with its reason, which now names
this proof as the own check that stands in. ``make GRADE=1g_meco signoff``
runs it among the own checks from commit d6b8d79 on; the release run
rel-1.3, at commit 1ad90ee, did not.

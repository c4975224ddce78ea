..
   ----------------------------------------------------------------------------
   design_review.rst  Design review findings and their fixes
   ----------------------------------------------------------------------------

=============================
Turtledove-RRI design review
=============================

1 Plan review
=============

The plan was reviewed before design work, against the requirements alone, by
working concrete cases through it. Each finding is listed below with its
failing case, its severity, the fix or the reason for none, and the test or run
assigned to it. The results of those tests and runs are recorded in runs/, and
this table claims none of them.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 1
     - Group A picks register 65 for x1 in R1. Group B, one cycle behind,
       reads x1 while the map was only written at the end of R2, so B gets
       x1's old tag and can pick register 65 again.
     - High
     - The map and the free vector are updated at the end of R1, and R2 and
       the next R1 work from that registered state.
     - ``+test=workload`` and ``+test=rename_cases`` with dependency chains
       across groups, and the check in every run that no tag is allocated
       while another op holds it
   * - 2
     - A multiply selected in cycle 0 returns on ``res3_`` in cycle 8. A
       consumer issued in cycle 8 or 9 was outside a forwarding window counted
       from issue, and the bypass had not seen the result yet.
     - High
     - The window is counted from the producer's result cycle R. The
       execution cluster forwards to ops issued from R-1 to R+1 and the
       partition supplies the rest.
     - ``+test=issue_cases`` with multiply consumers issued one and two
       cycles late, ``model/issue.m``
   * - 3
     - A multiply on port 3 selected in cycle s and an ALU op on port 3
       selected in s+2 are both due on ``res3_`` in s+8, because only banks
       were booked.
     - High
     - Arbitration books the result port together with the bank, and the
       later op is replayed.
     - ``+test=issue_cases`` with a multiply and ALU ops on port 3, and the
       execution-model check of one result a port a cycle in every run
   * - 4
     - Producer P in entry 7 is released at the edge where consumer C is
       written with bit 7 set. N then takes entry 7, and C waits on N while N
       may wait on C.
     - High
     - Dispatch matches only valid entries, and a release or flush clears
       the producer's column in every row, rows written at the same edge
       included.
     - ``model/issue.m``, ``+test=issue_cases`` with consumers dispatched in
       their producer's release cycle and the entry reused, under the
       progress watchdog of every run
   * - 5
     - Only a correct resolution marked a slot resolved. After a mispredict
       the head stopped at that slot, and 31 later branches filled the queue
       for good.
     - High
     - Every resolution marks its slot resolved, and allocation clears the
       mark.
     - ``model/ownership.m``, ``+test=branch_cases`` with one mispredict and
       then 40 branches
   * - 6
     - A free in the restore cycle of a recovery to position 1 took the old
       tail 3 as its stamp and escaped the clamp. A later recovery to 2 then
       freed a register that a right-path op held. A free in a row-write cycle
       could leak in the same way.
     - High
     - A free is stamped with the first position whose row will show it free,
       the tail after that cycle's allocation or recovery. A free in a restore
       cycle is merged into the restored vector.
     - ``model/ownership.m``, ``+test=rename_cases`` with commit frees in
       recovery, restore, row-build and row-write cycles, and
       ``+test=random`` with the drain check (224 free, none held twice)
   * - 7
     - With 32 live slots the tail equals the head modulo 32, so the queue
       looks empty and a stamp taken then reads as before every slot.
     - Medium
     - Head, tail and stamps are 6-bit positions with a wrap bit.
     - ``model/ownership.m``, ``+test=branch_cases`` with 32 branches live
   * - 8
     - The port budgets named ``iss_*`` and ``res_*``, but the ports are
       ``iss0_`` to ``iss3_`` and ``res0_`` to ``res3_``. The 390 ps budget
       was held nowhere and the unmatched entries fail.
     - High
     - The entries are ``iss*`` and ``res*``.
     - ``signoff run --early`` in CI from the first synthesized netlist
   * - 9
     - A goal of 3.95 renames and issues a cycle passes a design that loses a
       group every 80 cycles, while the requirement is a sustained four.
     - Medium
     - Both goals are 4.0 over a steady window of whole cycles.
     - ``+test=workload`` figures held to the goals
   * - 10
     - The size check's ceiling of 96,000 cells is twice the planned size and
       reads as a relaxed target.
     - Not changed
     - The ceiling only bounds the size check, and synthesis settings alone
       move the count by half. The planned size is reached by setting
       ``IQ_DEPTH`` from the first synthesis count.
     - Run record Trial synthesis at three queue depths
   * - 11
     - The free stamps (1,792 flops with their compares) need about 10,000
       cells, not 5,000. About 1,300 macro inputs need hold buffers, and cell
       area grows 8 to 24% from the scan netlist to routing. In a 155 um
       outline the routed design would sit at 52 to 62% utilization.
     - Medium
     - The free list is estimated at 10,000 cells, the first outline is 165
       um, and the 4 um pin channels hold cells and count as free area.
     - Run record Trial synthesis at three queue depths (section 3), and the
       floorplan check's utilization after placement in CI

Findings 10 and 11 were overtaken by the first synthesis. Every allowed depth
counted far above the planned 48,000 cells, ``IQ_DEPTH`` was set to 32, and the
outline was sized again to 194.4 um from the netlist at that depth. The counts
are given in the specification (section 10) and the outline in the floorplan
specification (section 2).

2 Recovery review
=================

The changes to branch recovery were reviewed in the same way, and three cases
were found. They are listed below with the fix taken in the link rules and the
rename pipeline. In each case a mispredict is on the branch port in cycle t.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 12
     - A branch that the recovery flushes is already on ``iss0_`` in cycle
       t+1 and resolves in t+3. Its mispredict would start a second recovery
       to a flushed slot. If its slot has been given to a new branch by then,
       the stale resolution marks that branch resolved before it executes and
       the head passes it.
     - High
     - A resolution for a slot that is not live is ignored. ``dec_ready`` is
       low for three cycles after every mispredict, so no flushed slot is
       given out again before cycle t+6, after the last stale resolution has
       been ignored in t+4.
     - ``+test=branch_cases`` with late mispredicts of flushed branches, and
       ``+test=random`` with late resolutions of flushed branches, with and
       without a mispredict
   * - 13
     - An op waits in the queue while its youngest older branch, at position
       9, resolves and the head moves to 10. The op's offset from the head
       wraps to 63, so a recovery to position 12 flushes the op although it is
       older than that branch.
     - High
     - Every op carries the position of its youngest older branch and a
       speculative bit, which every stage clears when the head passes that
       position. Only speculative ops are flushed.
     - ``+test=branch_cases`` with an op held while more than 32 branches
       resolve and a younger branch mispredicts, and ``+test=random``
   * - 14
     - A wrong-path group waits at the decode port in cycle t. The link rule
       made the front end hold it until taken, so it was accepted after the
       recovery and renamed as right path. A group taken at edge t also
       escaped the flush.
     - High
     - A group taken at edge t is discarded when the resolution starts a
       recovery. ``dec_ready`` is low in t+1 to t+3, and the front end may
       withdraw or replace a waiting group from t+1.
     - ``+test=branch_cases`` with wrong-path groups waiting at decode across
       a mispredict, and ``+test=random``

3 Review of the first sign-off
==============================

The first recorded sign-off (run signoff-192r) and its layout were read
again before the kit-update ECO. The findings are listed below with the fix
and the run or test that shows it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Finding
     - Severity
     - Fix or reason for none
     - Test or run
   * - 15
     - The router's own check reported 548 markers at the notch pins while
       the sign-off's routing check read none. Real faults could hide among
       them.
     - Medium
     - The die's own notch blockage touched every pin end on M5. The
       floorplan blocks that layer 0.1 um above the face instead.
     - route-192n (0 markers), ``make routed-check`` (notch free)
   * - 16
     - A port register sat 29.9 ps off the mean against the 30 ps limit, and
       the kit update makes clock wires heavier.
     - Medium
     - A lone register behind a chain of leaf buffers. The tree step now
       moves a free-running port register more than 12 ps off the mean to a
       leaf nearer the mean.
     - ``make port-skew`` on route-192n (18.6 ps) and eco-1 (19.9 ps),
       signoff-192n (17.3 ps)
   * - 17
     - The R2 gate enable stuck at 1 survives the mutation check and was only
       argued equivalent.
     - Low
     - It changes only clock activity, and the sign-off's bench may not reach
       inside the design, so the rule is checked outside it. The mutant still
       counts as a survivor in the sign-off's figure.
     - ``make gate-check`` (passes on the RTL, fails on the mutant)
   * - 18
     - The free-count cases read the 128-uid window as binding only held
       ops, which the specification did not say.
     - Low
     - The specification now says so where the free lists are sized
       (section 5.4).
     - ``+test=freelist_cases``
   * - 19
     - The size row gave no account of the 72,035 cells against the first
       estimate.
     - Low
     - The README gives the first estimate, the corrected size and the units
       that account for the difference.
     - synthesis at RTL freeze
   * - 20
     - The picture showed no routing, so pins and the free notch could not be
       seen.
     - Low
     - A routed picture with enlarged pin markers opens the README.
     - ``make layout-picture-routed`` on route-192n
   * - 21
     - The GDS of a rebuilt layout differed from the first, so a tagged
       database could not be checked by its sum.
     - Low
     - The GDS is written without time stamps.
     - ``runs/rri-pre-eco.rst`` (three builds, equal sums)

4 Review of release 1.0
=======================

Release 1.0 and its ECO were read again before release 1.1. The findings are
listed below with the fix and the run or test that shows it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Finding
     - Severity
     - Fix or reason for none
     - Test or run
   * - 22
     - The pre-ECO layout kept SLVT flops and clock gates out ahead of the
       kit update, so the ECO had nothing to change and its results held
       trivially.
     - High
     - Synthesis and layout keep out only the platform's weak x1p and xp
       sizes. The pre-ECO layout holds 205 SLVT scan flops and clock gates,
       which the ECO swaps.
     - route-192s, eco-2
   * - 23
     - The swap ranked replacements by width first, and the ICG sizes from
       x2p67DC to x8DC share one width, so an ICGx8DC became an ICGx2p67DC.
     - High
     - The twin of the same name comes first.
     - eco-2b (port skew +38.8 ps), eco-2 (+16.7 ps)
   * - 24
     - Swaps inside an incremental route dropped the wires of every swapped
       cell's nets, and only swaps to another width were routed again.
     - Medium
     - Twins of the same width and pin shapes are swapped outside any
       routing session.
     - eco-2a (stopped), eco-2 (0 router markers)
   * - 25
     - The hold repair padded every endpoint under its margin once asked,
       576 buffers for 2 endpoints.
     - Medium
     - Hold is repaired only where it is missed, and setup by sizes first.
     - eco-2 (301 cells added, none for hold)
   * - 26
     - The clock-gate rule check ran one workload, without recovery cycles.
     - Low
     - It runs the workload, a random run and the branch cases, and fails a
       recovery run that holds no recovery cycle.
     - ``make gate-check`` (148 and 6 recovery cycles checked)
   * - 27
     - The routed picture's legend label ran into the next marker.
     - Low
     - One legend entry a row.
     - ``make layout-picture-routed`` on eco-2
   * - 28
     - The integration notes did not say which constraints the timing models
       leave out.
     - Low
     - A table gives each such constraint and how a parent covers it.
     - ``doc/integration.rst`` section 8

5 Review of release 1.1 and of the 1 GHz grade
==============================================

Release 1.1 and the plan of the 1 GHz grade were read before release 1.2.
The findings keep the numbers that this review gave them (13 to 20), which
sections 1 to 4 do not share. Each is listed with the fix and the run or
test that answers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Finding
     - Severity
     - Fix or reason for none
     - Test or run
   * - 13
     - The flow read about 20 ps less setup slack than the sign-off on every
       900 MHz layout, so the ECO added 301 buffers that the sign-off did
       not need.
     - High
     - The setting ``flow_timer signoff`` extracts as the sign-off does and
       times a gate's inputs one by one. The default keeps the recorded
       databases.
     - ta-192s, ta-eco2 and eco-swap-so (``runs/timing-agree.rst``),
       ``make timing-agree``
   * - 14
     - The tree clocks the issue queue's launch registers 26 to 30 ps after
       their capture registers on the worst paths.
     - Medium
     - Not fixed: the grade met 1000 ps without useful skew, and both halves
       of the wakeup-select loop launch late, so skew on the rows would move
       slack from one half to the other. Listed as the first lever for a
       faster bin.
     - route-1g, section 5 (arrivals before and after)
   * - 15
     - ``make signoff`` of release 1.1 ran as two halves in two clean clones.
     - Medium
     - ``make signoff`` runs the own checks and the sign-off of ``rri``, the
       ECO and the 1 GHz grade in one call.
     - rel-1.2: one call of ``make signoff SIGNOFF_FLAGS=--release`` from a
       clean clone (``runs/release-1.2.rst``)
   * - 16
     - The grade's bench and power workload would have run at 1111 ps.
     - High
     - ``design_1g.json`` gives core_clk 997 ps, which the bench runs as
       996 ps, so the reg_clk phase steps by 40 ps.
     - signoff-1g (bench, power and IR checks of the grade)
   * - 17
     - The grade's utilization was not held.
     - Medium
     - The grade keeps the band of 44 to 48 % of the L.
     - route-1g, ``make GRADE=1g routed-check`` (47.0 %)
   * - 18
     - The plan understated the gap at 1000 ps and overrated skew, and did
       not name the ``dec_ready`` path.
     - Medium
     - The specification (section 14) states the gap and names the path. It
       was the worst path of the grade's first layout, on a port register
       that skew cannot help.
     - route-1g, section 5; signoff-1g-a; signoff-1g
   * - 19
     - Nothing held the grade's pins and outline to those of ``rri``.
     - High
     - ``signoff/rri_1g.toml`` keeps ports, pins, pin order and outline of
       the routed DEF of ``rri`` in a [frozen] table.
     - signoff-1g (frozen check)
   * - 20
     - Shared flow changes could move the released databases.
     - High
     - Every shared change sits behind a setting whose default is the
       former behaviour, but for a scan stitching rule that moves no flop of
       ``rri``.
     - ``runs/rri-pre-eco.rst``, section 3 (the sums of route-192s rebuilt
       at commits ea10dd6 and 11905fa)

6 Review of a power-recovery plan and of release 1.3
=====================================================

Two plans were read after release 1.2. A plan to cut the 1 GHz grade's cell
power by 10% was withdrawn before it was filed, because the review showed
that its goal had no measured basis. Its findings (21 to 25) are not taken up
in release 1.3 and stand for a later power job. The plan of spare cells and a
metal-only change (specification section 15) gave findings 26 to 30, each
listed with its fix and the run or test that answers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Finding
     - Severity
     - Fix or reason for none
     - Test or run
   * - 21
     - The power goal averaged a mostly idle run, of which the busy window
       is about 40%.
     - Medium
     - Not taken up in release 1.3. A power job measures the steady window
       before it sets a bound.
     - None
   * - 22
     - Leakage was overstated tenfold (BUFx24 figures quoted as BUFx2).
     - Medium
     - Not taken up in release 1.3. Threshold swaps serve leakage at SS
       only.
     - None
   * - 23
     - The cause of the 1,213 post-route hold buffers was misread.
     - Medium
     - Not taken up in release 1.3. The padding stays listed in the README.
     - None
   * - 24
     - A locked power goal would pull against an unlocked setup floor.
     - Low
     - Not taken up in release 1.3.
     - None
   * - 25
     - Nothing recorded supported a saving of 10%.
     - Medium
     - Not taken up in release 1.3. A power job records the breakdown first.
     - None
   * - 26
     - Spare flops with tied clocks would be unclocked registers, and the own
       scan checks would count them as flops on no chain.
     - High
     - The spare flop's clock joins core_clk before the tree, so the tree
       builder gives it a leaf. Unused spares share the prefix ``spare_``,
       which the own scan, scan-enable and clock-gating checks leave out under
       the grade's setting.
     - route-1gs and signoff-1gs (``runs/spare-base.rst``), ``make GRADE=1g
       spare-check`` and ``spare-tests``
   * - 27
     - The ECO's start was not pinned to the masks.
     - High
     - The base is tagged with the SHA-256 sums of its database, DEF and GDS
       (``eco/meco_base.sha256``), make refuses the ECO on another base, and
       the [frozen] start is the base's final DEF with filler.
     - signoff-1gs (sums rebuilt in a clean clone), meco-refusal
       (``runs/meco-1.rst``)
   * - 28
     - The ECO's testbench change had no guard and no room for a run.
     - High
     - ``eco/rev2_tb.patch`` is its own file, written from the interface
       specification (section 8.4) apart from the RTL patch. It changes only
       the ID and CTRL bit 2 expectations and puts the ``bank_fixed`` cases
       into existing runs.
     - tb-r2 (``runs/meco-1.rst``, section 2: hunks, and the patched bench
       on the frozen RTL)
   * - 29
     - Nothing held the sustained rate with the fixed bank start.
     - Medium
     - The workload run prints ``renames_fixed_per_cycle`` and
       ``issues_fixed_per_cycle`` over a second steady window, which the
       locked limits of ``rri_1g_meco`` hold at 4.0.
     - meco-so-1 and meco-so-2 (goals: both rates 4.0)
   * - 30
     - The spare mix and stop rule covered setup only: ``cfg_wdata[2]`` needs
       a port buffer, the new flops' input and scan paths are short hold
       paths, and both new registers could fall into one chain.
     - High
     - Islands hold two buffers, and the write-data bit takes a port buffer
       and a hold buffer. The reg_clk register joins a reg_clk stretch, and
       the two registers go into two different chains of 950 flops. The stop
       rule covers hold at FF and the scan rules.
     - meco-1 (own scan shift and chain lengths), meco-so-1 and meco-so-2
       (hold +9.0 ps at FF in both modes)

7 Faults found after release 1.3
================================

Four faults of the design and two weakened checks were found after release
1.3, each with a failing case. Findings 31 to 35 are mended in one change
(``runs/mend-1.rst``) and finding 36 in a second (``runs/mend-2.rst``), and
every configuration carries both as a new layout. The bank choice of finding
31 changes the architecture of rename (specification section 4.3), and the
select rule of finding 36 that of the issue queue (section 6.5). The table
gives each finding with its fix and the test or run that answers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Finding
     - Severity
     - Fix or reason for none
     - Test or run
   * - 31
     - One replay in a conflict-free stream of ALU ops leaves every later
       cycle passing two ops and replaying two, because a destination's bank
       follows its lane and the rotating start while its port follows the
       group's classes.
     - High
     - A destination takes the bank of its bound issue port, with the
       rotating start as the fallback for a short bank or a shared port.
     - ``workload``: one conflict and a window of 2,000 cycles for an ALU and
       a branch stream, at 4.0 (revision 2 also with ``bank_fixed`` set)
   * - 32
     - A register read acknowledged just before a core reset loads the reset
       state into ``cfg_rdata``, because the access is not gated with the
       reset.
     - High
     - The access and the CTRL write are gated with the synchronized core
       reset.
     - ``reset_core``: MAP, STATUS and CYCLES read across a reset that falls
       just after the acknowledge is sampled
   * - 33
     - ``dec_ready``, ``rob_valid``, ``issP_valid`` and ``cfg_ack`` are 1 in
       the first cycle of their domain's reset, and a group is taken then.
     - High
     - Each output is its register gated with the synchronized reset.
     - Every run checks the first reset cycle, ``reset_core`` under full-rate
       traffic
   * - 34
     - Shift mode took the crossing exceptions of func, so no hop between the
       two clocks had a hold check in shift.
     - Medium
     - The exceptions apply in func only, and shift times both clocks as one
       source. The layout repairs hold in shift too.
     - ``runs/shift-hold.rst``, so-m-rri and the other recorded runs (slack in
       shift)
   * - 35
     - CI ran no coverage and nothing of revision 2 but its design check.
     - Medium
     - CI runs lock, design, bench, mutants and coverage on ``rri`` and on
       revision 2.
     - ``make ci`` (jobs ``function`` and ``revision-2``)
   * - 36
     - After one replay the four ports carry ops of different groups in one
       cycle for good, so a stream that reads a bank twice in each group
       replays in every such cycle (3.2 or 2.0 renames and issues a cycle).
     - High
     - In the cycle after a replay or cancellation no op younger than the
       returned op is granted on any port (specification section 6.5).
     - ``workload``: pair and spread read streams, one conflict and a window
       of 2,000 cycles each at 4.0 (revision 2 also with ``bank_fixed`` set)

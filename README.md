# Turtledove-RRI

Turtledove-RRI is the integer rename, register file and issue partition of a
64-core server processor, one instance in each core. It renames up to four
operations a cycle onto 256 physical registers in four banks, checkpoints the
map for up to 32 branches in twelve 32x46 macros, holds the renamed operations
in an issue queue with dependency and age matrices, reads operands from eight
64x64 register-file macros through a 512-bit crossbar, and drives four issue
ports. It is one flat level, `rri`, on ASAP7 at 900 MHz in an L-shaped outline
whose north-east notch belongs to the execution cluster's multiplier. A
1 GHz grade, `rri_1g`, is the same RTL laid out again on the updated kit, in
the same outline and with the same pins. Its base holds spare-cell islands,
and revision 2 of the register port and rename (ID 0x5252_4902, CTRL bit 2
`bank_fixed`) is taken on that base by a change of wires and vias alone, as
`rri_1g_meco`.

![Routed layout of rri after the kit-update ECO, run eco-2](doc/layout_routed.png)

The picture is the routed layout of run eco-2, the post-ECO database that
`rri_eco` signs off: the wire density on M2 to M7, the twelve checkpoint
macros at the south-west, the four register-file bank pairs south and west of
the notch's inside corner, the pins on every edge and on the notch's south
face (markers enlarged), and the free notch at the north-east.
`doc/layout.png` shows the pre-ECO layout's placement density and clock trees,
and `doc/layout_1g.png` the same view of the 1 GHz grade (run route-1g).
`doc/layout_routed_1g.png` is the grade's base with its 69 spare islands
(run route-1gs), and `doc/layout_routed_1g_meco.png` the nets and spares that
revision 2 changed (run meco-1).

## Targets and measured results

The table gives each target of the specification against the measurement of
the four sign-off configurations. `rri` is the layout on the installed kit
(run route-192s, tagged `rri-pre-eco-1.1` at commit f74ba92). `rri_eco` is
that layout after the kit-update ECO (run eco-2), judged with the updated
kit. The sign-off figures are those of the recorded runs signoff-192s
(`signoff run signoff/rri.toml --record` in a clean clone at commit f74ba92,
after the own checks) and eco-so-2 (`make eco-checks` and then `signoff run
signoff/rri_eco.toml --record` in a clean clone at commit f781751), which the
release runs of releases 1.1 and 1.2 repeat. `rri_1g` is the 1 GHz grade on the
updated kit (run route-1g), and its figures are those of the recorded run
signoff-1g (`make GRADE=1g signoff SIGNOFF_FLAGS=--record` in a clean clone
at commit 11905fa, own checks included), which the release run of release
1.2 repeats. The grade's figures below are those of its base with spare
cells (run route-1gs), recorded in signoff-1gs (`make GRADE=1g signoff
SIGNOFF_FLAGS=--record` in a clean clone at commit 01e790d, own checks
included); signoff-1g's are in `runs/route-1g.rst`. `rri_1g_meco` is
revision 2 on that base by the metal-only ECO (runs meco-1 and meco-2),
recorded in meco-so-2 (`make GRADE=1g_meco signoff SIGNOFF_FLAGS=--record`
in a clean clone at commit 2cb2cc6, own checks included), which ended in
SIGNOFF OPEN on its one listed tool item; the first recorded run, meco-so-1,
failed on two faults of the ECO that were then fixed (below). Where
the 1 GHz limit differs it is given in the grade's column. Runs are described in `runs/`.

| Target | Limit | rri (signoff-192s) | rri_eco (eco-so-2) | rri_1g (signoff-1gs) | rri_1g_meco (meco-so-2) |
|---|---|---|---|---|---|
| core_clk setup at SS, 0.63 V, 100 C | 1111 ps (1000 ps for rri_1g), 33 ps uncertainty, 5% OCV | +40.6 ps | +16.7 ps | +33.6 ps at 1000 ps | +33.6 ps at 1000 ps |
| Hold at SS and FF | 8 ps uncertainty | +8.5 ps | +7.0 ps | +10.5 ps | +9.0 ps |
| Clock skew | sign-off's bound | 40.9 ps | 36.1 ps | 44.3 ps | 44.3 ps |
| Skew at port registers | 5% of the period or 30 ps | 19.8 ps; own check 20.3 ps (SS), 10.1 ps (FF) | 16.3 ps; own check 16.7 ps (SS), 11.4 ps (FF) | 20.8 ps; own check 20.8 ps (SS), 17.2 ps (FF) | 20.7 ps; own check 20.8 ps (SS), 17.2 ps (FF) |
| Size | about 48,000 cells (first estimate), corrected to about 72,000 at IQ_DEPTH 32 | 71,929 cells | the same netlist, its 54 SLVT flops taken to their LVT twins | 71,747 cells, its own synthesis at 1000 ps on the updated kit | 71,760 cells, the synthesis of the patched RTL; the layout keeps the base's cells and uses 21 spares |
| Queue depth | 32 to 48, nearest the planned size | 32 | 32 | 32 | 32 |
| Sustained renames and issues a cycle | 4.0 | 4.000 and 4.000 over 2,000 cycles | the same RTL | 4.000 and 4.000 over 2,000 cycles at 996 ps | 4.000 and 4.000, and 4.000 and 4.000 with `bank_fixed` set |
| Utilization of the L | 46% | 45.9% routed (band 44 to 48%) | 46.1% | 47.1% | 47.1% |
| SLVT share | at most 25% of cells | 5.4% | 5.3% | 11.6% | 11.6% |
| SLVT scan flops, flip-flops and clock gates | none after the ECO (updated kit) | 129, 0 and 76 | 0, 0 and 0 | 0, 0 and 0 | 0, 0 and 0 |
| Scan | 12 balanced chains | 12 chains of 950 and 951 flops, 6 lockup latches; shift passes in two and four states | the same, shift passes | 12 chains of 950 and 951 flops, 4 lockup latches; shift passes in two and four states | 12 chains, six of 950 and six of 951 flops, the two new registers on chains 7 and 8; shift passes in two and four states |
| Clock gating | the RTL's enables | 68.0% of 11,404 flops behind 150 gates, and every macro port | the same | 68.0% of 11,404 flops behind 150 gates, and every macro port | 68.0% of 11,406 flops behind 150 gates, and every macro port |
| Mutants caught | 85% of 30, 70% of 20 | 100% and 95% (19 of 20) | 100% and 95% (19 of 20) | 100% and 95% (19 of 20) | 100% and 95% (19 of 20) |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% |
| Static IR drop | 2% per rail | 1.16% (8.1 mV) at 73.0 mW | 1.16% (8.1 mV) at 73.4 mW | 1.27% (8.9 mV) at 80.5 mW, macros at 3.33 mW and 1.11 mW | 1.33% (9.3 mV) at 83.2 mW |
| DRC, LVS, antennas | no error beyond a stock block's | clean; the kit has no antenna rules | clean | clean | clean |
| Router's own check | none | 0 markers | 0 markers | 0 markers | 0 markers after the ECO |
| Die area (goal of the frozen outline) | 36,956.0 to 36,956.5 um2 | 36,956.2 um2 | 36,956.2 um2 | 36,956.2 um2 | 36,956.2 um2 |
| ECO changes | fewest edits | - | 205 swapped in place to LVT twins (129 scan flops, 76 clock gates), 301 buffers added, 0 resized, moved or removed | - | 21 spares used (19 gates, 2 flops), 49 nets rerouted; no cell added, resized or moved |
| No banned instance in the GDS | none of the 117 banned cells | - | 0 of 1,913,586 cell references | no banned cell in the layout (routed check) | no banned cell in the layout (routed check) |
| Macros and pins where they were | every macro and pin | - | 20 macros and 1,598 pins unchanged | - | the base's pins and outline (frozen check) |
| Standard cells unmoved | at least 90% | - | 100% (90,099 of 90,099) | - | 100%: every instance of the base, filler included, in place (base layers) |
| Frozen design (sign-off) | ports, logic, pins, pin order, outline | - | ports, pins, pin order and outline pass; logic open (tool item, below) | ports, pins, pin order and outline of `rri` pass (0 changes); logic not kept | ports, pins, pin order, outline and base layers of the tagged base pass |
| Spare cells | islands of one mix, about 1% of instances, every register within about 20 um | - | - | 966 in 69 islands, 1.10% of instances, every register within 16.9 um | 945 left unused after 21 used |
| Sustained rate with `bank_fixed` set (revision 2) | 4.0 | - | - | - | 4.000 and 4.000 over 2,000 cycles |

The size row counts the synthesized standard cells of the frozen RTL as the
sign-off counts them (the synthesis report's 71,949 holds the 20 macros). The
first estimate of about 48,000 cells was made unit by unit before synthesis.
Trial synthesis at the smallest allowed queue depth gave the corrected
planned size of about 72,000. The units that account for the difference are
the issue queue (26,048 cells against 17,000 estimated at 40 entries), the
operand unit (16,237 against 9,000) and the free list with its stamps (13,051
against 10,000), from `build/synth/reports/units.txt` (`runs/synth-trials.rst`
has the trials).

The ECO's flow timing before the swap, after it and after repair, with the
worst paths, is in `runs/eco-2.rst`.

The design is one flat level, so no timing across a hierarchy applies.

The 1 GHz grade's synthesis, placement, routing, limiting paths and clock
arrivals are in `runs/route-1g.rst`, and the flow's timing against the
sign-off's, cause by cause, in `runs/timing-agree.rst`.

## Release

Release 1.3 (spare cells in the 1 GHz grade's base and revision 2 on metal)
is recorded in `runs/release-1.3.rst` and tagged `v1.3` at commit 1c95eff,
which adds that record. Run rel-1.3 was one call of `make signoff
SIGNOFF_FLAGS=--release` in a clean clone at commit 1ad90ee, with an empty
build folder and the locked limits beside it, from 07:04 to 10:26 UTC on
2026-12-25. It built every database from nothing, with the SHA-256 sums of
the recorded ones (the grade's base those of `eco/meco_base.sha256`, the
ECO's those of meco-so-2), and ran the own checks and the release run of
each configuration in turn. `rri` (rel-rri-1.3) and `rri_1g`
(rel-rri-1g-1.3) ended in SIGNOFF PASS with the lock and record checks;
`rri_eco` (rel-rri-eco-1.3) ended in SIGNOFF FAIL on the frozen check's
logic item and `rri_1g_meco` (rel-rri-1g-meco-1.3) on the equivalence
check's registers item, its listed misses (below), with all their other
checks passed. Every own check passed, and the figures of the four runs
equal those in the table above. The call's status is therefore a failure,
from those two listed misses alone. The own population-count proof that
stands in for the second joined the own checks after that commit; run
count-proof-2 ran it on the call's netlists afterwards, and it passed.

Release 1.2 adds the 1 GHz grade, and is recorded in `runs/release-1.2.rst`
and tagged `v1.2` at commit 40215fa, which adds that record. Run rel-1.2 was one call of `make signoff
SIGNOFF_FLAGS=--release` in a clean clone at commit 7d99496, with an empty
build folder and the locked limits beside it. It built every database from
nothing, with the SHA-256 sums of the recorded ones, and ran the own checks
and the release run of each configuration in turn. `rri` (rel-rri-1.2) and
`rri_1g` (rel-rri-1g-1.2) ended in SIGNOFF PASS with the lock and record
checks, and `rri_eco` (rel-rri-eco-1.2) in SIGNOFF FAIL on its one listed
miss, the frozen check's logic item (below), with its other 29 checks
passed. Every own check passed, and the figures of the three runs equal
those in the table above. The call's status is therefore a failure, from
that listed miss alone.

Release 1.1 is recorded in `runs/release-1.1.rst` and tagged `v1.1` at
commit 3492a95, which adds that record. The release run of `rri` (rel-rri-1.1,
`signoff run signoff/rri.toml --release` in a clean clone at commit 3e5becd,
with the locked limits beside it) ended in SIGNOFF PASS, 29 checks passed
with the lock and record checks. The release run of `rri_eco`
(rel-rri-eco-1.1, in a clean clone at commit e7eded0) ended in SIGNOFF FAIL
on its one listed miss, the frozen check's logic item (below), and its other
29 checks passed. The figures of both release runs equal those in the table
above. `make signoff` was not run in one call from a clean checkout for this
release; its two halves were run in clean clones (signoff-192s, eco-so-2).

Release 1.2 stays buildable at `v1.2` (commit 40215fa). Beside the current
lock, which adds `rri_1g_meco.limits.toml`, its checkout fails the lock check
on that file alone (`runs/release-1.2.rst`, section 6).

Release 1.1 stays buildable at commit ef9a589: `make layout` and `make eco`
there rebuild the databases with the sums of `runs/rri-pre-eco.rst`, and the
same sums come out of today's scripts. Its release runs compared the
project's copies with a lock of two limits files. Beside the current lock,
which adds `rri_1g.limits.toml`, a checkout of ef9a589 fails the lock check
on that file (`runs/release-1.1.rst`).

Release 1.0 (tag `v1.0`, commit c62b0c9, `runs/release-1.0.rst`) signed off
`rri` on a layout that kept SLVT flops and clock gates out ahead of the kit
update, so its ECO changed nothing. It stays buildable: a checkout of commit
c62b0c9 holds its scripts, and `runs/rri-pre-eco.rst` gives the SHA-256 sums
that its `make layout` rebuilds.

## Status

RTL freeze is declared at commit fcb4679, and the outline is fixed with it: a
bounding box of 192.24 x 192.24 um (36,956.2 um2) with a north-east notch of
63.936 x 76.95 um, an L of 32,036.3 um2. The limits hold its area as a goal.

`rri` is signed off. Run signoff-192s, the own checks and then the sign-off
command from a clean clone at commit f74ba92, ended in SIGNOFF PASS in both
modes and every corner (27 checks passed, the rest had nothing to judge), and
the own checks passed. Its lock check had nothing to compare in that clone,
which had no copy of the locked limits beside it; the release run checks it.
The database is tagged `rri-pre-eco-1.1` (`runs/rri-pre-eco.rst`).

`rri_eco` is that layout after the kit-update ECO (`runs/eco-2.rst`). The
layout held 205 instances of cells that the updated kit bans, SLVT scan flops
and clock gates, and the ECO swapped each for its LVT twin in place. Under
the raised wire capacitance three setup paths missed by up to 7.0 ps in the
flow, and the setup repair added 301 buffers. Run eco-so-2, `make eco-checks` and then the
sign-off command with the updated Liberty and extraction rules at SS, TT and
FF from a clean clone at commit f781751, ended in SIGNOFF OPEN: 28 checks
passed in both modes and every corner, and the only open item is the logic
item of the frozen check (below). Its ports, pins, pin order and outline
items passed, and it counted 301 cells added, 205 resized (the swaps), none
moved or removed, and 1,079 nets rerouted. The own checks passed on the
post-ECO layout. `rri_eco` is therefore not signed off by the command.

`rri_1g` is signed off. Run signoff-1g, `make GRADE=1g signoff
SIGNOFF_FLAGS=--record` in a clean clone at commit 11905fa with the locked
limits beside it, passed the seven own checks and ended in SIGNOFF PASS in
both modes and every corner (29 checks passed), at 1000 ps on the updated
kit, with the frozen ports, pins, pin order and outline of `rri`. Its base with spare cells (run route-1gs, `runs/spare-base.rst`) is
signed off too: run signoff-1gs, the same call in a clean clone at commit
01e790d, rebuilt the base with the sums of `eco/meco_base.sha256`, passed the
eight own checks, the spare check among them, and ended in SIGNOFF PASS (29
checks passed). The base holds 966 spares in 69 islands, 1.10% of its
instances, with every register within 16.9 um of an island, and is tagged
`rri-1g-base-1.3` at commit 01e790d. Its first signed-off layout failed the
electrical check on two ports whose buffers a repair had removed, which the
flow now restores. Its first
layout, route-1g-a, failed only the crossing check (a scan lockup latch read
a synchronizer's first stage), which the scan stitching now prevents
(`runs/route-1g.rst`, section 3). One attempt at the timing met 1000 ps, so
no macro moved, no useful skew was built and no RTL change is named.

`rri_1g_meco` is not signed off. Run meco-so-1, `make GRADE=1g_meco signoff
SIGNOFF_FLAGS=--record` in a clean clone at commit b92933b with the locked
limits beside it, rebuilt the base with the tagged sums and the ECO with the
committed change record, passed the nine own checks (the spare check and the
ECO's change record and base layers among them) and 24 sign-off checks,
among them frozen with base layers, slack in both modes and every corner,
rtl, gatesim, goals with both fixed-start rates at 4.0, DRC and LVS. It ended
in SIGNOFF FAIL on electrical (slew on the long `bank_fixed` net),
parasitics, power and IR (the new write-data register named with bare
brackets, so its nets lost their parasitics), with equiv open on its listed
tool item (`runs/meco-1.rst`, section 5). The ECO now escapes the name and
drives the far gates from the island's BUFx4. On that layout (meco-2) run
meco-fix passed electrical, parasitics, slack, frozen, structure and
routing, and run meco-fix2 passed power, IR (1.33%, 9.3 mV at 83.2 mW)
and LVS. Run meco-so-2, the same call in a clean clone at commit 2cb2cc6,
rebuilt the base with the tagged sums and meco-2's layout with the committed
change record, passed the nine own checks and 28 sign-off checks, and ended
in SIGNOFF OPEN: the equivalence check's registers item, listed below, is its
only open item. Setup is +33.6 ps at 1000 ps, hold +9.0 ps at FF, in both
modes; both fixed-start rates are 4.0 and the base layers unchanged
(`runs/meco-1.rst`, section 5.3). `rri_1g_meco` is therefore recorded but not
signed off by the command.

Items open, weaknesses and what was not done, stated plainly:

- The recorded figures above were signed off under shift constraints that
  carried the functional crossing exceptions, so no path between the two
  clocks had a hold check in shift. Under the corrected constraints the
  recorded layouts of `rri` and `rri_1g` fail shift hold on the register
  port's paths from reg_clk to core_clk (-87.4 ps and -117.5 ps at SS,
  runs shift-so-a and shift-so-1g-a), while every lockup-latch hop keeps
  about 5 ns of hold. The layout now repairs hold in shift as well, and the
  repaired 900 MHz layout passes the slack check at a cost of 26.7 ps of
  functional setup (+13.9 ps at SS, run shift-so-b). Every configuration
  must be laid out and signed off again (`runs/shift-hold.rst`).
- The 1 GHz grade's synthesis cannot read `constraints/rri_common.sdc`,
  which its constraints source from the folder above, so it runs without the
  shared margins and derates. Since the crossing exceptions moved into the
  grade's own func constraints it sees those, and its netlist changed from
  71,747 to 71,978 cells.
- The complete `make ci` is over its aim of 20 minutes. Two runs in a clean
  clone with an empty home, on a machine shared with other builds, passed
  all 17 checks in 2,480 s (commit b0c911c) and 1,845 s (commit d428075).
  In the second the function checks of `rri` took 541 s and those of
  revision 2 628 s beside the build chain, which took the whole 1,845 s, 474
  s of it in the layout and 544 s in the early run. The early run needs only
  the placed layout and could run beside the routed checks, which was not
  tried.
- `rri_1g_meco:equiv:registers` stands in `signoff/pending` with a reason
  that starts with 'tool:'. The equivalence check leaves 11 of 11,436
  registers undecided, the free list's population counts
  (`u_freelist.pop_q`), because the ECO's netlist carries the base's
  synthesis of those adder trees and the patched synthesis mapped them
  otherwise, although the free list's RTL is unchanged. Patience 9 and the
  recorded run meco-so-2 left the same 11, and the project's own equivalence
  tool ended inconclusive at its 3,600 s budget. The own proof `make
  GRADE=1g_meco count-proof` (`eco/prove_counts.py`) stands in: rewriting
  the word-level statement, the sum of 2^k times pop_q[k] less the sum of
  the bank's 64 free registers, over the cells' exact polynomials leaves
  zero in both the ECO's netlist and the patched synthesis, for all four
  banks, in 20 seconds (runs count-proof-1 and, on the release run's
  netlists, count-proof-2); it fails on a copy with one
  adder's outputs swapped, and 15 tests on broken netlists run in CI. It
  proves the 28 counts equal given equal free registers, which the check's
  other items prove, and does not judge their clocks. It joined the own
  checks of `rri_1g_meco` after the commit of the release run rel-1.3,
  which therefore did not run it (`runs/meco-1.rst`, section 6). The
  release run left the same 11 undecided and so failed the item under the
  release bars.
- The testbench patch times a CTRL write for an access two core cycles after
  the cycle of the registering reg_clk edge, the RTL's own crossing; the
  interface allows two to three, so a correct design one stage slower would
  fail the write-during-traffic cases. Six of the twelve runs never set
  `bank_fixed`, and a CTRL write held open across a reset is refused by the
  bench rather than modelled.
- Findings 21 to 25 of the review (a power-recovery plan that was not filed)
  are not taken up in release 1.3 (`doc/design_review.rst`, section 6).
- The 1 GHz grade's tree still clocks the issue queue's wakeup half and the
  free list's pick 45 to 53 ps later at launch than at capture. Useful skew
  was not built, since the grade met 1000 ps without it; it is the first
  lever for a faster bin (`runs/route-1g.rst`, section 5).
- The grade's repair after detailed routing padded 1,213 endpoints that met
  hold narrowly in route-1g, and inserted 1,218 hold buffers in the base
  route-1gs (the router does so under any hold margin of zero or more).
  It was kept, because the stage scripts read the port budgets before the
  extracted wires and with both corners loaded, which reads the decode
  port's hold up to 7 ps better than the sign-off (`runs/timing-agree.rst`).
- `rri_eco:frozen:logic` stands in `signoff/pending` with a reason that
  starts with 'tool:'. The sign-off's frozen check reads the pre-ECO netlist
  with the updated kit's Liberty, which no longer holds the 205 cells that
  the ECO swapped, so it sees every register behind a swapped gate as changed
  (11,501 changes). The same check of the same two layouts with the installed
  Liberty passed all five items (run eco-frozen-diag). Tried again in the
  release runs rel-rri-eco-1.2 (signoff 1.6d, commit 7d99496) and
  rel-rri-eco-1.3 (signoff 1.6d, commit 1ad90ee), the item stayed open with
  the same 11,501 changes. With the 205 swaps listed under
  `frozen.except` (run eco-frozen-except, a scratch configuration), 11,296
  changes remained, the registers and latches that the swapped cells feed or
  clock, so no exception is kept (`runs/eco-2.rst`, section 6). The run's equiv and rtl
  checks hold the post-ECO netlist to the synthesized netlist and the RTL,
  and `make eco-results` stands in for the rest.
- One control mutant survives in the sign-off's count: the R2 register's
  clock-gate enable stuck at 1 (`rri_rename.sv:363`). It changes no value at
  the pins, only clock activity, and the sign-off's testbench may not reach
  inside the design. A bench assertion with a gated-clock edge count was tried
  and caught it, but the sign-off's design check refuses such a bench and its
  mutation check cannot build it. The same rule runs as the own check `make
  gate-check`, outside the testbench, on the sustained workload, a random run
  with mispredicts and recoveries (148 recovery cycles with R1 busy) and the
  branch cases (6). It passes on the RTL and fails on the mutant in each.
- The cell count is 1.5 times the first estimate (size row above).
- The ECO's flow timing ends at -2.2 ps of setup after repair, and the
  sign-off reads the same layout at +16.7 ps (eco-so-2). The flow's timer read
  about 20 ps of setup less than the sign-off's on every 900 MHz layout,
  because the router's extractor reads about 8% more wire capacitance and it
  times a gate's inputs that carry one signal as switching together. Under
  `flow_timer signoff` the two agree within 1 ps on the 20 worst setup and 10
  worst hold endpoints of route-192s and eco-2 (`runs/timing-agree.rst`). The
  900 MHz databases keep the router's timer so that they rebuild bit for bit,
  and the swapped layout of eco-2 met setup in the sign-off before its 301
  repair buffers (+22.0 ps).
- Power and IR drop count each macro at its Liberty power plus the limits'
  macro power (the sign-off's rule), above the plan's 3 mW and 1 mW a macro,
  so both figures are on the high side.
- The ECO stops, rather than build a replacement network, on a banned cell
  that has no allowed cell of its function (18 of the 30 xp33 cells of a
  flavour). The layout holds no xp cell, so this did not occur.

## Building and testing

`make` builds and tests the hand-off views of the 900 MHz databases into
`build/views/pre/` and `build/views/post/`, of the 1 GHz grade into
`build/1g/views/grade/`, and of its revision 2 into
`build/1g_meco/views/meco/` (with the base's LEF): GDS, a LEF abstract of the L with the notch free, a
Liberty timing model for SS, TT and FF (each written with that corner alone),
the netlist with and without physical cells, SPEF for each corner and SDC
for each mode. `doc/integration.rst` says how to use them.

The frozen RTL (`rtl/`) and testbench (`tb/rri_tb.sv`, `tb/rri_ref_pkg.sv`)
stay as they are. Every configuration builds from a copy in its build folder
to which make applies the patches of `eco/`: `mend_rtl.patch` and
`mend_tb.patch` for `rri`, `rri_eco` and `rri_1g`, and after them
`rev2_rtl.patch`, `rev2_tb.patch` and `mend_rev2_tb.patch` for
`rri_1g_meco` (`doc/spec.rst`, section 15.3).

`GRADE=1g` on any target below builds the 1 GHz grade in `build/1g/`, from
its own copy of the updated kit, design file (`design_1g.json`),
constraints (`constraints/rri_1g/`), layout settings (`flow/settings_1g.tcl`)
and sign-off configuration (`signoff/rri_1g.toml`). Everything the two grades
share keeps the 900 MHz behaviour by default. `GRADE=1g_meco` builds
revision 2 in `build/1g_meco/` in the same way as the grade, with
`design_1g_meco.json` and `signoff/rri_1g_meco.toml`.

The metal-only ECO that took revision 2 onto the grade's earlier base
(`eco/meco.tcl`, `eco/meco.mk`, `eco/rev2_changes.tcl`, `eco/meco_base.sha256`),
its own proof of the population counts (`eco/prove_counts.py`,
`eco/tests/test_prove_counts.py`, `eco/tests/mutate_driver.py`) and its
change record `runs/meco-changes.csv` stay in the tree outside the build and
CI. They run at commit 33515a7, where `make GRADE=1g_meco meco` and `make
GRADE=1g_meco count-proof` build and prove that ECO (`runs/meco-1.rst`).

The test command is `make ci`, which `.ci/run` calls after installing what a
fresh machine lacks. It runs three groups of jobs side by side, each group's
jobs one after another:

- the sign-off command's function checks of `rri` (lock, design, bench,
  mutants and coverage);
- the same checks of revision 2 (`rri_1g_meco`) on its patched copy of the
  RTL and testbench, after `make GRADE=1g_meco kit`;
- the design check of the 1 GHz grade's configuration, the four-state X
  check, the clock-gate rule check (`tb/gates/`), synthesis, the layout to
  GDS, the equivalence check of the final netlist against the RTL, the
  sign-off command's early run, the placed and routed floorplan checks
  (`flow/check_floorplan.py`), the bump map (`flow/bump_map.py`), the port
  register skew (`flow/port_skew.tcl`), the scan shift simulation
  (`tb/scan/`), the tests that break each own layout check, the spare check
  and the timing comparison (`flow/tests/`), and the tests of the kit update,
  the ECO's netlist swap and the ECO result checks (`eco/tests/`).

Each job leaves one line in `build/ci/results.txt`, PASS or FAIL with its
seconds, and any FAIL fails the run. The two function groups need only the
sources and use the cores that the layout's pinned thread count leaves.

Other targets:

| Target | Result |
|---|---|
| `make synth` | synthesized netlist and reports in `build/synth/` |
| `make layout` | one database and DEF a stage in `build/layout/`, and `final.gds` |
| `make kit` | the updated kit in `build/kit/` (Liberty without the banned cells, raised wire capacitance) |
| `make eco` | the kit-update ECO on the routed database, a database a stage in `build/eco/`, its GDS, and the synthesized netlist under the updated kit |
| `make eco-checks` | the own checks and the three ECO results on the post-ECO layout |
| `make eco-record` | the change record `runs/eco-changes.csv` |
| `make views`, `make views-tests` | the hand-off views and the tests that hold them to each other |
| `make bench` | every testbench run in Verilator |
| `make equivalence` | synthesized netlist against the RTL |
| `make early` | sign-off early run on the placed DEF |
| `make model` | the two Murphi models (`model/`), outside CI |
| `make signoff` | the own checks and the whole sign-off of `rri`, then the ECO, its checks and the whole sign-off of `rri_eco`, then those of `rri_1g` and `rri_1g_meco`, outside CI (about four and a half hours); `GRADE=1g` or `GRADE=1g_meco` signs off one configuration alone; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make GRADE=1g spare-check`, `make spare-tests` | the spare islands (count by cell, distance from every register, tied inputs and open outputs), and the tests that break them |
| `make timing-agree` | the flow's timing of a routed database against a sign-off run, endpoint by endpoint (`runs/timing-agree.rst`) |
| `make worst-paths` | the worst setup paths of a stage by kind and unit, with their clock arrivals |
| `make scan`, `make xcheck`, `make gate-check`, `make port-skew`, `make routed-check`, `make bump-check` | the own sign-off checks one by one |
| `make layout-picture`, `make layout-picture-routed` | the two layout pictures in `doc/` |

The project needs these installed tools:

- `signoff`, the machine's sign-off command, which judges the design from
  `signoff/rri.toml`, `signoff/rri_eco.toml`, `signoff/rri_1g.toml` and
  `signoff/rri_1g_meco.toml` and
  the specification's limits in the matching `*.limits.toml` files;
- the team's synthesis, layout, simulation and equivalence tools, whose
  versions and steps are in `tools/README.rst`;
- Verilator, OpenROAD (for the density picture and for the sign-off's
  extraction under the flow's sign-off timer), KLayout's Python module (for
  the GDS and the routed picture), Python 3, and `rumur` for the models.

Where the sign-off command cannot judge an item, `signoff/pending` lists it
with a reason that starts with 'tool:', and the own check named there stands
in.

`build/` may be a link to a cache folder; `make` creates it as a plain folder
when it is missing, and every result rebuilds from the committed files. The
layout repeats exactly at the pinned thread count of `tools/tools.mk`.

## Contents

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file |
| `models/` | behavioural models of the two macros, with the LEF's pins |
| `tb/` | top-level testbench and reference model, scan, X and clock-gate checks |
| `tests/cases/` | small inputs that the tests of the own checks write themselves |
| `model/` | Murphi models of register ownership and of the issue pipeline |
| `constraints/` | SDC by mode (`func`, `shift`), the 1 GHz grade's in `rri_1g/` |
| `flow/` | layout stages, floorplan check, pictures and hand-off views |
| `eco/` | kit update, ECO stages and the ECO result checks; revision 2's patches, change list and metal-only ECO |
| `tools/` | tool layer: command lines, synthesis script, versions |
| `signoff/` | sign-off configuration, limits and open items |
| `doc/` | specification, interface, floorplan, clocking, integration notes, review table |
| `runs/` | table of runs and a record of each run that decided something |

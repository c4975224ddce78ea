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
the same outline and with the same pins and with spare-cell islands.
Revision 2 of the register port and rename (ID 0x5252_4902, CTRL bit 2
`bank_fixed`) is laid out in that grade as `rri_1g_meco`. Every configuration
carries the mend of three design faults (bank choice by issue port, the
register-port access gated with the core reset, and outputs low from the
first cycle of a reset) and the replay mend of select (no op younger than a
replayed one granted in the next cycle), applied as patches to a copy of the
frozen RTL and testbench.

![Routed layout of rri after the kit-update ECO, run eco-m2](doc/layout_routed.png)

The picture is the routed layout of run eco-m2, the post-ECO database that
`rri_eco` signs off: the wire density on M2 to M7, the twelve checkpoint
macros at the south-west, the four register-file bank pairs south and west of
the notch's inside corner, the pins on every edge and on the notch's south
face (markers enlarged), and the free notch at the north-east.
`doc/layout.png` shows the pre-ECO layout's placement density and clock trees
(run route-m2), and `doc/layout_1g.png` and `doc/layout_1g_meco.png` the same
view of the 1 GHz grade (run route-1gm2) and of revision 2 (run route-r2b).
`doc/layout_routed_1g.png` and `doc/layout_routed_1g_meco.png` show their
routed layouts with the 69 spare islands.

## Targets and measured results

The table gives each target of the specification against the measurement of
the four sign-off configurations, all laid out from the mended RTL of
commit 84f4330 with the layout scripts of commit 878cd2f (`runs/mend-2.rst`). `rri` is the layout on the installed kit (run
route-m2), `rri_eco` that layout after the kit-update ECO (run eco-m2)
judged with the updated kit, `rri_1g` the 1 GHz grade on the updated kit
(run route-1gm2), and `rri_1g_meco` revision 2 in the same grade (run
route-r2b). Each was judged by `signoff run signoff/NAME.toml --record` in
a clone of main with the locked limits beside it: `rri` at commit 9659037
(run so-m2-rri, SIGNOFF PASS), `rri_eco` and `rri_1g_meco` at commit
d925c26 (runs so-m3-eco, SIGNOFF OPEN on its listed tool item, and
so-m3-r2, SIGNOFF PASS), and `rri_1g` at commit a53f90a on its layout
rebuilt from the same files (run so-m4-1g, SIGNOFF PASS). The own checks
ran on the same databases. Where the 1 GHz limit differs it is given in the
grade's column. 'not run' stands where no check gave the figure.

| Target | Limit | rri (so-m2-rri) | rri_eco (so-m3-eco) | rri_1g (so-m4-1g) | rri_1g_meco (so-m3-r2) |
|---|---|---|---|---|---|
| core_clk setup at SS, 0.63 V, 100 C | 1111 ps (1000 ps for the 1 GHz grade), 33 ps uncertainty, 5% OCV | +15.1 ps | +12.1 ps | +5.8 ps at 1000 ps | +0.7 ps at 1000 ps |
| Hold at SS and FF, func and shift | 8 ps uncertainty | +8.8 ps | +9.5 ps | +10.5 ps | +10.3 ps |
| Clock skew | sign-off's bound | 45.5 ps | 45.2 ps | 43.6 ps | 37.1 ps |
| Skew at port registers | 5% of the period or 30 ps | 22.7 ps; own check within 23.6 ps (SS) and 16.3 ps (FF) of the mean | 21.2 ps; own check within 22.3 ps (SS) and 16.3 ps (FF) of the mean | 15.1 ps; own check within 13.2 ps (SS) and 15.1 ps (FF) of the mean | 22.7 ps; own check within 22.7 ps (SS) and 17.3 ps (FF) of the mean |
| Size | about 48,000 cells (first estimate), corrected to about 72,000 at IQ_DEPTH 32 | 72,845 cells | the same netlist, its SLVT flops taken to their LVT twins | 72,905 cells | 72,100 cells |
| Queue depth | 32 to 48, nearest the planned size | 32 | 32 | 32 | 32 |
| Sustained renames and issues a cycle | 4.0 | 4.000 and 4.000 over 2,000 cycles | 4.000 and 4.000 | 4.000 and 4.000 | 4.000 and 4.000 |
| Sustained rate after one replay (ALU, branch, pair and spread streams) | 4.0 | all four streams 4.000 and 4.000 over 2,000 cycles after one bank conflict | all four streams 4.000 and 4.000 | all four streams 4.000 and 4.000 over 2,000 cycles after one bank conflict | all four streams 4.000 and 4.000, with `bank_fixed` at 0 and at 1, over 2,000 cycles after one bank conflict |
| Utilization of the L | 46% | 46.5% routed (band 44 to 48%) | 46.7% | 47.3% | 47.6% |
| SLVT share | at most 25% of cells | 5.6% | 5.6% | 11.0% | 9.2% |
| SLVT scan flops, flip-flops and clock gates | none after the ECO (updated kit) | 87, 0 and 62 | 0, 0 and 0 | 0, 0 and 0 | 0, 0 and 0 |
| Scan | 12 balanced chains | 12 chains of 950 and 951 flops, 6 lockup latches; shift passes in two and four states | 12 chains of 950 and 951 flops, 6 lockup latches; shift passes in two and four states | 12 chains of 950 and 951 flops, 4 lockup latches; shift passes in two and four states | 12 chains of 950 and 951 flops, 4 lockup latches; shift passes in two and four states |
| Clock gating | the RTL's enables | 68.0% of 11,404 flops behind 150 gates, and every macro port | 68.0% of 11,404 flops behind 150 gates, and every macro port | 68.0% of 11,404 flops behind 150 gates, and every macro port | 68.0% of 11,406 flops behind 150 gates, and every macro port |
| Mutants caught | 85% of 30, 70% of 20 | 100% and 95% (19 of 20) | 100% and 95% | 100% and 95% | 100% and 95% |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% |
| Static IR drop | 2% per rail | 1.31% (9.2 mV) at 85.7 mW | 1.31% (9.2 mV) at 86.1 mW | 1.45% (10.1 mV) at 95.5 mW | 1.48% (10.3 mV) at 96.7 mW |
| DRC, LVS, antennas | no error beyond a stock block's | clean; the kit has no antenna rules | clean | clean | clean |
| Router's own check | none | 0 markers | 0 markers | 0 markers | 0 markers |
| Die area (goal of the frozen outline) | 36,956.0 to 36,956.5 um2 | 36,956.2 um2 | 36,956.2 um2 | 36,956.2 um2 | 36,956.2 um2 |
| ECO changes | fewest edits | - | 149 swapped in place to LVT twins (87 scan flops, 62 clock gates), 393 cells added by the setup repair, 0 resized, moved or removed | - | - |
| No banned instance in the GDS | none of the 117 banned cells | - | 0 of 1,944,847 cell references | no banned cell in the layout (routed check) | no banned cell in the layout (routed check) |
| Macros and pins where they were | every macro and pin | - | 20 macros and 1,598 pins unchanged | - | - |
| Standard cells unmoved | at least 90% | - | 100% (92,432 of 92,432) | - | - |
| Frozen design (sign-off) | ports, logic, pins, pin order, outline | - | ports, pins, pin order and outline pass; logic open (tool item, below) | ports, pins, pin order and outline of `rri` pass; logic not kept | ports, pins, pin order and outline of `rri` pass; logic not kept |
| Spare cells | islands of one mix, about 1% of instances, every register within about 20 um | - | - | 966 in 69 islands, 1.08% of instances, every register within 17.1 um | 966 in 69 islands, 1.08% of instances, every register within 17.2 um |
| Sustained rate with `bank_fixed` set (revision 2) | 4.0 | - | - | - | 4.000 and 4.000 over 2,000 cycles |

The size row counts the synthesized standard cells of the mended RTL as the
sign-off counts them. The first estimate of about 48,000 cells was made unit
by unit before synthesis. Trial synthesis at the smallest allowed queue depth
gave the corrected planned size of about 72,000. The units that account for
the difference are the issue queue, the operand unit and the free list with
its stamps (`runs/synth-trials.rst` has the trials).

The design is one flat level, so no timing across a hierarchy applies.

## Release

No release carries the mend yet. Releases 1.0 to 1.3 were signed off on the
frozen RTL without it, under shift constraints that carried the functional
crossing exceptions, so their figures are those of their own records and not
of the table above.

Release 1.3 (spare cells in the 1 GHz grade's base and revision 2 on metal)
is recorded in `runs/release-1.3.rst` and tagged `v1.3` at commit 1c95eff.
Run rel-1.3 was one call of `make signoff SIGNOFF_FLAGS=--release` in a
clean clone at commit 1ad90ee. `rri` and `rri_1g` ended in SIGNOFF PASS,
`rri_eco` in SIGNOFF FAIL on the frozen check's logic item and `rri_1g_meco`
on the equivalence check's registers item, their listed misses at the time.
The metal-only ECO of that release and its scripts run at commit 33515a7
(below).

Release 1.2 adds the 1 GHz grade, and is recorded in `runs/release-1.2.rst`
and tagged `v1.2` at commit 40215fa. Release 1.1 is recorded in
`runs/release-1.1.rst` and tagged `v1.1` at commit 3492a95, and stays
buildable at commit ef9a589 with the sums of `runs/rri-pre-eco.rst`. Release
1.0 (tag `v1.0`, commit c62b0c9, `runs/release-1.0.rst`) stays buildable at
that commit. Beside the current lock each older checkout fails the lock check
on the limits files added after it (`runs/release-1.2.rst`, section 6, and
`runs/release-1.1.rst`).

## Status

RTL freeze is declared at commit fcb4679, and the outline is fixed with it: a
bounding box of 192.24 x 192.24 um (36,956.2 um2) with a north-east notch of
63.936 x 76.95 um, an L of 32,036.3 um2. The limits hold its area as a goal.
The frozen RTL and testbench stay as they are. The mend of
`eco/mend_rtl.patch` (`runs/mend-1.rst`) and the replay mend of
`eco/mend_replay_rtl.patch` (`runs/mend-2.rst`), with their testbench
changes, are carried by every configuration as one new layout each.

`rri` is signed off. Run so-m2-rri, `signoff run signoff/rri.toml --record`
at commit 9659037 on the layout of run route-m2, ended in SIGNOFF PASS in
both modes and every corner (28 checks passed, the rest had nothing to
judge), with the lock check against the locked limits: setup +15.1 ps,
hold +8.8 ps, every rate at 4.000 with the four conflict streams, mutants
100% and 95%, coverage 100% and 100%, IR drop 1.31% at 85.7 mW. The own
checks passed on the same layout. An earlier whole run of this layout
before its port buffer was restored (so-m2-rri-a) was stopped when its
electrical check failed (`runs/mend-2.rst`, section 3).

`rri_eco` is that layout after the kit-update ECO (run eco-m2). The layout
held 149 instances of cells that the updated kit bans, 87 SLVT scan flops
and 62 SLVT clock gates, and the ECO swapped each for its LVT twin in place.
Under the raised wire capacitance the setup repair added 393 cells. Run
so-m3-eco, `signoff run signoff/rri_eco.toml --record` at commit d925c26,
ended in SIGNOFF OPEN: 28 checks passed and the frozen check's logic item
stayed open on its listed tool item (11,496 changes, below), with the ports,
pins, pin order and outline items passed. Under the updated kit it read
setup +12.1 ps, hold +9.5 ps at FF in func and shift, clock skew 45.2 ps,
port register skew 21.2 ps, every rate at 4.000 with the four conflict
streams, mutants 100% and 95%, coverage 100% and 100%, IR drop 1.31%
(9.2 mV) at 86.1 mW, DRC and LVS clean. The own checks (`make eco-checks`)
passed, with the three ECO results: no banned cell among 1,944,847 GDS cell
references, the 20 macros and 1,598 pins unchanged, and all 92,432 standard
cells unmoved. `rri_eco` is therefore not signed off: its one open item is
the tool item.

`rri_1g` is the 1 GHz grade with its 69 spare islands (run route-1gm2),
judged at 1000 ps on the updated kit with the frozen ports, pins, pin order
and outline of `rri`. It is signed off. Run so-m4-1g, `signoff run
signoff/rri_1g.toml --record` at commit a53f90a on that layout rebuilt from
the same files, ended in SIGNOFF PASS in both modes and every corner (29
checks passed, the rest had nothing to judge): setup +5.8 ps at 1000 ps,
hold +10.5 ps at FF, clock skew 43.6 ps, port register skew 15.1 ps, every
rate at 4.000 with the four conflict streams, gatesim 24 of 24, mutants
100% and 95%, coverage 100% and 100%, IR drop 1.45% (10.1 mV) at 95.5 mW,
DRC and LVS clean. The own checks passed on the same databases (scan in two
and four states, X check, routed floorplan, bump map, port skew, views,
gate-level netlist and spares).

`rri_1g_meco` is revision 2 in the 1 GHz grade (run route-r2b), laid out
from its own synthesis with the grade's settings and spare islands, with the
frozen ports, pins, pin order and outline of `rri`. It is signed off. Run
so-m3-r2, `signoff run signoff/rri_1g_meco.toml --record` at commit
d925c26 on that layout, ended in SIGNOFF PASS in both modes and every
corner (29 checks passed, the rest had nothing to judge): setup +0.7 ps at
1000 ps, hold +10.3 ps at FF, clock skew 37.1 ps, port register skew
22.7 ps, every rate at 4.000 with the four conflict streams and with
`bank_fixed` at 0 and at 1, gatesim 24 of 24, mutants 100% and 95%,
coverage 100% and 100%, IR drop 1.48% (10.3 mV) at 96.7 mW. The own
checks passed as for `rri_1g`. An earlier whole run of this layout
(so-m2-r2) failed gatesim on the testbench fault that
`eco/mend_bench_tb.patch` now mends (`runs/mend-2.rst`, section 2) and was
killed for memory before its end.

Items open, weaknesses and what was not done, stated plainly:

- `rri_eco:frozen:logic` stands in `signoff/pending` with a reason that
  starts with 'tool:'. The sign-off's frozen check reads the pre-ECO netlist
  with the updated kit's Liberty, which no longer holds the cells that the
  ECO swapped, so it sees every register behind a swapped gate as changed.
  Runs so-m2-eco-frozen, so-m3-eco and so-m4-eco-frozen (the last on the
  rebuilt eco-m2, with the same sign-off version 1.6d) counted 11,496
  changes on the layouts of `runs/mend-2.rst` (10,680 in so-m-eco and 11,501
  on those of release 1.3). The same check of the release 1.1 layouts with
  the installed Liberty passed all five items (run eco-frozen-diag), and
  listing the swaps under `frozen.except` left the registers that they feed
  or clock (run
  eco-frozen-except, `runs/eco-2.rst`, section 6). The run's equiv and rtl
  checks hold the post-ECO netlist to the synthesized netlist and the RTL,
  and `make eco-results` stands in for the rest.
- The sustained rate after a replay is shown by the bench for the four
  conflict streams of the workload run (`runs/mend-2.rst`), on revision 1
  and on revision 2 with `bank_fixed` at 0 and at 1. Specification section
  6.5 argues it for every stream of ALU and branch ops that depend on no op
  of their own group and whose sources read no bank more than twice in a
  group, but no proof or random bench run covers that whole class. The
  protocol model of the issue queue (`model/README.rst`) holds only younger
  multiplies after a replay, so it does not check the rule of section 6.5
  for ALU and branch ops.
- The 1 GHz layouts meet setup by thin margins: +5.8 ps (`rri_1g`) and
  +0.7 ps (`rri_1g_meco`) in the sign-off's slack check. The shift hold
  repair puts its buffers at the core_clk registers that the register
  port's reg_clk flops reach, which costs functional setup on the paths into
  them. In route-r2b the two hold repairs took the flow's setup from
  +24.9 ps to -11.9 ps, and the setup repair brought it back to +0.5 ps. A
  delay on the crossing wires alone might avoid that and was not tried.
- The 1 GHz grade's synthesis cannot read `constraints/rri_common.sdc`,
  which its constraints source from the folder above, so it runs without the
  shared margins and derates. The layout and the sign-off read them.
- One control mutant survives in the sign-off's count: the R2 register's
  clock-gate enable stuck at 1 (`rri_rename.sv`). It changes no value at
  the pins, only clock activity, and the sign-off's testbench may not reach
  inside the design. The same rule runs as the own check `make gate-check`,
  outside the testbench, on the sustained workload, a random run with
  mispredicts and recoveries and the branch cases. It passes on the RTL and
  fails on the mutant in each.
- The test of the register read across a core reset relies on the
  interface's rule that `cfg_rdata` is held in a core reset, and checks one
  phase of the reset against the reg_clk edges. The margin case of the
  decode acceptance covers one layout of free counts.
- The testbench patch of revision 2 times a CTRL write for an access two
  core cycles after the cycle of the registering reg_clk edge, the RTL's own
  crossing; the interface allows two to three, so a correct design one stage
  slower would fail the write-during-traffic cases. A CTRL write held open
  across a reset is refused by the bench rather than modelled.
- Findings 21 to 25 of the review (a power-recovery plan that was not filed)
  are not taken up (`doc/design_review.rst`, section 6).
- Useful skew is not built. The 1 GHz grade met 1000 ps without it.
- The repair after detailed routing pads endpoints that meet hold narrowly
  (658 to 1,253 hold buffers in the functional repair of the three
  layouts), because the stage scripts read the port budgets before the
  extracted wires and with both corners loaded (`runs/timing-agree.rst`).
- The cell count is 1.5 times the first estimate (size row above).
- Power and IR drop count each macro at its Liberty power plus the limits'
  macro power (the sign-off's rule), above the plan's 3 mW and 1 mW a macro,
  so both figures are on the high side. The sign-off's power of `rri` is
  85.7 mW (so-m2-rri), against 80.8 mW in so-m-rri and 73.0 mW in
  signoff-192s; it is 86.1 mW after the ECO (so-m3-eco), 95.5 mW for the
  1 GHz grade (so-m4-1g), and
  96.7 mW for revision 2 (so-m3-r2). The workload run that gives the
  activity now also holds the four conflict streams at full rate, which is
  the likely cause; it was not traced further. The sign-off's clock skew is
  45.5 ps for `rri` (63.6 ps in so-m-rri), 45.2 ps for `rri_eco`,
  43.6 ps for `rri_1g` and 37.1 ps for `rri_1g_meco`, each within its
  bound.
- The ECO stops, rather than build a replacement network, on a banned cell
  that has no allowed cell of its function (18 of the 30 xp33 cells of a
  flavour). The layout holds no xp cell, so this did not occur.
- The testbench checks the hold of specification section 6.5 only through
  its effects: the starvation cases' cycle limit and, in the two read
  streams, no op younger than the replayed op issuing in its cycle. It sees
  the pins and not the grants, so no assertion covers every replay. The read
  streams draw random numbers, which shifts the random sequence of the rest
  of the workload run.
- The free-list cases take the fewest groups for each order of target
  banks and skip an order whose plan does not fit in the reorder window,
  rather than search for a longer plan of that order, so a seed could end in
  a reported "no group plan" failure. None did in the runs of
  `runs/mend-2.rst`.

## Building and testing

`make` builds and tests the hand-off views of the 900 MHz databases into
`build/views/pre/` and `build/views/post/`, of the 1 GHz grade into
`build/1g/views/grade/`, and of its revision 2 into
`build/1g_meco/views/grade/`: GDS, a LEF abstract of the L with the notch free, a
Liberty timing model for SS, TT and FF (each written with that corner alone),
the netlist with and without physical cells, SPEF for each corner and SDC
for each mode. `doc/integration.rst` says how to use them.

The frozen RTL (`rtl/`) and testbench (`tb/rri_tb.sv`, `tb/rri_ref_pkg.sv`)
stay as they are. Every configuration builds from a copy in its build folder
to which make applies the patches of `eco/`: `mend_rtl.patch`,
`mend_replay_rtl.patch`, `mend_tb.patch`, `mend_replay_tb.patch` and
`mend_bench_tb.patch` for `rri`, `rri_eco` and `rri_1g`, and with them
`rev2_rtl.patch`,
`rev2_tb.patch` and `mend_rev2_tb.patch` for `rri_1g_meco`, in the order of
`doc/spec.rst`, section 15.3.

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
fresh machine lacks. Its jobs run in groups, each group's jobs one after
another and the groups side by side:

- the sign-off command's function checks of `rri` (lock, design, bench,
  mutants and coverage);
- the same checks of revision 2 (`rri_1g_meco`) on its patched copy of the
  RTL and testbench, after `make GRADE=1g_meco kit`;
- the checks of the sources alone: the design check of the 1 GHz grade's
  configuration, the four-state X check and the clock-gate rule check
  (`tb/gates/`);
- the build chain: synthesis and placement, then the layout to GDS, and then
  three groups side by side: the equivalence check of the final netlist
  against the RTL, the placed and routed floorplan checks
  (`flow/check_floorplan.py`), the bump map (`flow/bump_map.py`) and the port
  register skew (`flow/port_skew.tcl`); the scan shift simulation
  (`tb/scan/`); and the tests that break each own layout check, the spare
  check and the timing comparison (`flow/tests/`), with the tests of the kit
  update, the ECO's netlist swap and the ECO result checks (`eco/tests/`);
- the sign-off command's early run on the placed layout, from the end of
  placement on, beside the rest of the layout.

Each job leaves one line in `build/ci/results.txt`, PASS or FAIL with its
seconds, and any FAIL fails the run. In a clean clone with an empty home,
`.ci/run` passed all 18 jobs in 946 s at commit 827b5fc (run ci-r1), in
1,076 s at commit 9659037 (run ci-r2) and in 853 s at commit adeabaa (run
ci-r3), within the aim of 20 minutes, with sign-off runs beside it, and on
a 15-core machine in 634 s at commit a53f90a (run ci-r4, beside two layout
runs and then a sign-off run) and in 623 s at commit d7966ad (run ci-r5,
alone). Its longest chain is synthesis, placement and the early run (741 s
in ci-r2).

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
| `make signoff` | the own checks and the whole sign-off of `rri`, then the ECO, its checks and the whole sign-off of `rri_eco`, then those of `rri_1g` and `rri_1g_meco`, outside CI (several hours: the whole sign-off of `rri_1g` alone took 1 h 39 min on 15 cores in so-m4-1g); `GRADE=1g` or `GRADE=1g_meco` signs off one configuration alone; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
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
| `rtl/` | SystemVerilog RTL as frozen, one module a file |
| `models/` | behavioural models of the two macros, with the LEF's pins |
| `tb/` | top-level testbench and reference model as frozen, scan, X and clock-gate checks |
| `tests/cases/` | small inputs that the tests of the own checks write themselves |
| `model/` | Murphi models of register ownership and of the issue pipeline |
| `constraints/` | SDC by mode (`func`, `shift`), the 1 GHz grade's in `rri_1g/` |
| `flow/` | layout stages, floorplan check, pictures and hand-off views |
| `eco/` | the mend and revision 2 as patches of the frozen RTL and testbench, kit update, ECO stages and the ECO result checks; the metal-only ECO of release 1.3, outside the build |
| `tools/` | tool layer: command lines, synthesis script, versions |
| `signoff/` | sign-off configuration, limits and open items |
| `doc/` | specification, interface, floorplan, clocking, integration notes, review table |
| `runs/` | table of runs and a record of each run that decided something |

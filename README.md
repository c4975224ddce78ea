# Turtledove-RRI

Turtledove-RRI is the integer rename, register file and issue partition of a
64-core server processor, one instance in each core. It renames up to four
operations a cycle onto 256 physical registers in four banks, checkpoints the
map for up to 32 branches in twelve 32x46 macros, holds the renamed operations
in an issue queue with dependency and age matrices, reads operands from eight
64x64 register-file macros through a 512-bit crossbar, and drives four issue
ports. It is one flat level, `rri`, on ASAP7 at 900 MHz in an L-shaped outline
whose north-east notch belongs to the execution cluster's multiplier.

![Routed layout of rri, run route-192n](doc/layout_routed.png)

The picture is the routed layout of run route-192n, the signed-off database
and the start of the kit-update ECO: the wire density on M2 to M7, the twelve
checkpoint macros at the south-west, the four register-file bank pairs south
and west of the notch's inside corner, the pins on every edge and on the
notch's south face (markers enlarged), and the free notch at the north-east.
`doc/layout.png` shows the same layout's placement density and clock trees.

## Targets and measured results

The table gives each target of the specification against the measurement of
the two sign-off configurations: `rri`, the layout on the installed kit, and
`rri_eco`, the same layout after the kit-update ECO, judged with the updated
kit. Figures of `rri` come from run signoff-192n (`make signoff` at commit
c79d80e, the tagged database `rri-pre-eco`), and those of `rri_eco` from run
eco-so-1 (`signoff run signoff/rri_eco.toml --record` at commit f00f926, on the ECO database of eco-1). Runs are described in `runs/`.

| Target | Limit | rri (signoff-192n) | rri_eco (eco-so-1) |
|---|---|---|---|
| core_clk setup at SS, 0.63 V, 100 C | 1111 ps, 33 ps uncertainty, 5% OCV | +52.9 ps | +40.3 ps |
| Hold at SS and FF | 8 ps uncertainty | +9.6 ps | +9.9 ps |
| Clock skew | sign-off's bound | 44.1 ps | 45.6 ps |
| Skew at port registers | 5% of the period or 30 ps | 17.3 ps; own check 18.6 ps (SS), 13.7 ps (FF) | 18.5 ps; own check 19.9 ps (SS), 13.9 ps (FF) |
| Size | about 48,000 cells (first estimate), corrected to about 72,000 at IQ_DEPTH 32 | 72,035 cells | the same netlist |
| Queue depth | 32 to 48, nearest the planned size | 32 | 32 |
| Sustained renames and issues a cycle | 4.0 | 4.000 and 4.000 over 2,000 cycles | the same RTL |
| Utilization of the L | 46% | 46.9% routed (band 44 to 48%) | 46.9% |
| SLVT share | at most 25% of cells | 9.2% | 9.2% |
| Scan | 12 balanced chains | 12 chains of 950 and 951 flops, 4 lockup latches; shift passes in two and four states | the same, shift passes |
| Clock gating | the RTL's enables | 68.0% of 11,404 flops behind 150 gates, and every macro port | the same |
| Mutants caught | 85% of 30, 70% of 20 | 100% and 95% (19 of 20) | 100% and 95% (19 of 20) |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% |
| Static IR drop | 2% per rail | 1.17% (8.2 mV) at 73.6 mW | 1.19% (8.3 mV) at 74.1 mW |
| DRC, LVS, antennas | no error beyond a stock block's | clean; the kit has no antenna rules | clean |
| Router's own check | none | 0 markers | 0 markers |
| Die area (goal of the frozen outline) | 36,956.0 to 36,956.5 um2 | 36,956.2 um2 | 36,956.2 um2 |
| No banned instance in the GDS | none of the 117 banned cells | - | 0 of 1,918,985 cell references |
| Macros and pins where they were | every macro and pin | - | 20 macros and 1,598 pins unchanged |
| Standard cells unmoved | at least 90% | - | 100% (92,802 of 92,802) |

The size row counts the synthesized standard cells of the frozen RTL. The
first estimate of about 48,000 cells was made unit by unit before synthesis.
Trial synthesis at the smallest allowed queue depth gave the corrected
planned size of about 72,000, and 72,035 at RTL freeze. The units that
account for the difference are the issue queue (26,072 cells against 17,000
estimated at 40 entries), the operand unit (16,222 against 9,000) and the free
list with its stamps (13,135 against 10,000), from `build/synth/reports/units.txt`
of the freeze (`runs/synth-trials.rst` has the trials).

The design is one flat level, so no timing across a hierarchy applies.

## Release

Release 1.0 is tagged `v1.0` (`runs/release-1.0.rst`). At commit 6a06f01 the
release run of `rri` (`signoff run signoff/rri.toml --release`) ended in
SIGNOFF PASS, 29 checks passed with the record check. The release run of
`rri_eco` ended in SIGNOFF FAIL on its one open item, the frozen check that
the sign-off command cannot run on the unchanged post-ECO layout; its other
29 checks passed. The figures in the table above are those of both release
runs.

## Status

RTL freeze is declared at commit fcb4679, and the outline is fixed with it: a
bounding box of 192.24 x 192.24 um (36,956.2 um2) with a north-east notch of
63.936 x 76.95 um, an L of 32,036.3 um2. The limits hold its area as a goal.

`rri` is signed off. The whole sign-off of run signoff-192n, one `make signoff
SIGNOFF_FLAGS=--record` from a clean clone, ended in SIGNOFF PASS in both
modes and every corner (28 checks passed, 6 had nothing to judge), and the
own checks passed. Its database is tagged `rri-pre-eco`
(`runs/rri-pre-eco.rst`).

`rri_eco` is the same layout after the kit-update ECO (`runs/eco-kit.rst`).
The updated kit bans 117 cells, none of which the layout uses, and the
layout meets every limit with the raised wire capacitance, so the ECO changed
no instance and its change record (`runs/eco-changes.csv`) is empty. Run eco-so-1 judged it with the updated Liberty and extraction
rules at SS, TT and FF and ended in SIGNOFF OPEN: 28 checks passed, and the
only open item is the frozen check, which the sign-off command cannot run on
an unchanged layout (below). `rri_eco` is therefore not signed off by the
command, and the ECO's own result checks stand in for that item.

Items open, weaknesses and what was not done, stated plainly:

- `rri_eco:frozen` stands in `signoff/pending` with a reason that starts with
  'tool:'. The sign-off's frozen check refuses a post-ECO DEF that is
  byte-identical to the pre-ECO one ("frozen.start is the final layout
  itself"). The own checks of `make eco-results` stand in: macros and pins
  unchanged, every standard cell unmoved, no banned cell in the GDS.
- One control mutant survives in the sign-off's count: the R2 register's
  clock-gate enable stuck at 1 (`rri_rename.sv:363`). It changes no value at
  the pins, only clock activity, and the sign-off's testbench may not reach
  inside the design. A bench assertion with a gated-clock edge count was tried
  and caught it (BENCH FAIL at cycle 53), but the sign-off's design check
  refuses such a bench and its mutation check cannot build it. The same rule
  now runs as the own check `make gate-check`, outside the testbench, which
  passes on the RTL and fails on the mutant in every run. It runs one
  workload, which has no recovery cycle.
- The cell count is 1.5 times the first estimate (size row above).
- Port register skew is 17.3 ps at sign-off (18.6 ps by the own check). The
  spread left comes from the gated branches of the tree: the register-port
  counters on their gates arrive early and the issue payload registers below
  their port gates late (`runs/route-192n.rst`).
- Power and IR drop count each macro at its Liberty power plus the limits'
  macro power (the sign-off's rule), above the plan's 3 mW and 1 mW a macro,
  so both figures are on the high side.
- The ECO's swap stage ran on real banned cells only in a planted scratch copy
  (run eco-planted). It stops, rather than build a replacement network, on a
  banned cell that has no allowed cell of its function.

## Building and testing

`make` builds the hand-off views of both databases into `build/views/pre/`
and `build/views/post/`: GDS, a LEF abstract of the L with the notch free, a
Liberty timing model for SS, TT and FF (each written with that corner alone),
the netlist with and without physical cells, SPEF for each corner and SDC
for each mode. `doc/integration.rst` says how to use them.

The test command is `make ci`, which `.ci/run` calls after installing what a
fresh machine lacks. It runs the sign-off command's function checks (lock,
design, bench and mutants), the four-state X check, the clock-gate rule check
(`tb/gates/`), synthesis, the layout to GDS, the equivalence check of the
final netlist against the RTL, the sign-off command's early run, the placed
and routed floorplan checks (`flow/check_floorplan.py`), the bump map
(`flow/bump_map.py`), the port register skew (`flow/port_skew.tcl`), the scan
shift simulation (`tb/scan/`), the tests that break each own layout check
(`flow/tests/`), and the tests of the kit update and of the ECO result checks
(`eco/tests/`).

Other targets:

| Target | Result |
|---|---|
| `make synth` | synthesized netlist and reports in `build/synth/` |
| `make layout` | one database and DEF a stage in `build/layout/`, and `final.gds` |
| `make kit` | the updated kit in `build/kit/` (Liberty without the banned cells, raised wire capacitance) |
| `make eco` | the kit-update ECO on the routed database, a database a stage in `build/eco/`, and its GDS |
| `make eco-checks` | the own checks and the three ECO results on the post-ECO layout |
| `make eco-record` | the change record `runs/eco-changes.csv` |
| `make views`, `make views-tests` | the hand-off views and the tests that hold them to each other |
| `make bench` | every testbench run in Verilator |
| `make equivalence` | synthesized netlist against the RTL |
| `make early` | sign-off early run on the placed DEF |
| `make model` | the two Murphi models (`model/`), outside CI |
| `make signoff` | the own checks and the whole sign-off of `rri`, then the ECO, its checks and the whole sign-off of `rri_eco`, outside CI (about two hours); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make scan`, `make xcheck`, `make gate-check`, `make port-skew`, `make routed-check`, `make bump-check` | the own sign-off checks one by one |
| `make layout-picture`, `make layout-picture-routed` | the two layout pictures in `doc/` |

The project needs these installed tools:

- `signoff`, the machine's sign-off command, which judges the design from
  `signoff/rri.toml` and `signoff/rri_eco.toml` and the specification's
  limits in `signoff/rri.limits.toml` and `signoff/rri_eco.limits.toml`;
- the team's synthesis, layout, simulation and equivalence tools, whose
  versions and steps are in `tools/README.rst`;
- Verilator, OpenROAD (for the density picture), KLayout's Python module (for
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
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | layout stages, floorplan check, pictures and hand-off views |
| `eco/` | kit update, ECO stages and the ECO result checks |
| `tools/` | tool layer: command lines, synthesis script, versions |
| `signoff/` | sign-off configuration, limits and open items |
| `doc/` | specification, interface, floorplan, clocking, integration notes, review table |
| `runs/` | table of runs and a record of each run that decided something |

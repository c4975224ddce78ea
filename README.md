# Turtledove-RRI

Turtledove-RRI is the integer rename, register file and issue partition of a
64-core server processor, one instance in each core. It renames up to four
operations a cycle onto 256 physical registers in four banks, checkpoints the
map for up to 32 branches in twelve 32x46 macros, holds the renamed operations
in an issue queue with dependency and age matrices, reads operands from eight
64x64 register-file macros through a 512-bit crossbar, and drives four issue
ports. It is one flat level, `rri`, on ASAP7 at 900 MHz in an L-shaped outline
whose north-east notch belongs to the execution cluster's multiplier.

![Routed layout of rri, run route-192g](doc/layout.png)

The picture is run route-192g in the 192.24 um L: the placement density with
the routed clock trees over it, the notch at the north-east, the
register-file bank pairs south and west of its inside corner, and the
checkpoint macros at the south-west.

## Targets and measured results

The table gives each target of the specification against the latest
measurement, with the run that made it. Runs are described in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup at SS, 0.63 V, 100 C | 1111 ps, 33 ps uncertainty, 5% OCV | +67.8 ps by the sign-off command; +35.2 ps by the flow's extraction | signoff-192r, route-192g |
| Hold at FF | 8 ps uncertainty | +9.5 ps by the sign-off command | signoff-192r |
| Size | about 48,000 cells | 72,055 cells at IQ_DEPTH = 32, 1.5 times the plan | synthesis of commit fcb4679 |
| Queue depth | 32 to 48, nearest the planned size | 32 | synth-trial-iq32, -iq40 |
| Sustained renames and issues a cycle | 4.0 | 4.000 and 4.000 over 2,000 cycles | bench `+test=workload`, signoff-192r |
| Utilization of the L | 46% | 46.9% routed in the 192.24 um box (band 44 to 48%) | route-192g |
| SLVT share | at most 25% of cells | 11.3% | route-192g |
| Scan | 12 balanced chains | 12 chains of 950 and 951 flops, 4 lockup latches; shift simulation passes in two and four states | signoff-192r |
| Skew at port registers | 5% of the period or 30 ps | 29.9 ps worst off the mean (issue ports, SS); 29.8 ps by the sign-off command | signoff-192r |
| Clock gating | the RTL's enables | 68.0% of 11,404 flops behind 150 gates, and every macro port | route-192g |
| Mutants caught | 85% of 30, 70% of 20 | 100% and 95% (19 of 20) | signoff-192r |
| Coverage | 90% of lines and branches | 100% and 100% | signoff-192r |
| Static IR drop | 2% per rail | 1.17% (8.2 mV) at 73.8 mW | signoff-192r |
| DRC, LVS, antennas | no error beyond a stock block's | clean; the kit has no antenna rules | signoff-192r |

The design is one flat level, so no timing across a hierarchy applies.

## Status

RTL freeze is declared at commit fcb4679. After it, an RTL change needs a
reason from a report, a review or a failing test. The outline that the 46%
utilization gives is that of route-192g: a bounding box of 192.24 x 192.24 um
(36,956.2 um2) with a north-east notch of 63.936 x 76.95 um, so an L of
32,036.3 um2 (`runs/signoff-192.rst`, section 5).

The whole sign-off of run signoff-192r, one `make signoff` at commit 90e7111
on the frozen RTL, ended in SIGNOFF PASS in both modes and every corner: 28
checks passed and 6 had nothing to judge (frozen, antenna, rebuilt, levels,
faults, and record, whose figures it wrote to `runs/signoff.csv`). The own
checks passed too, and `signoff/pending` is empty. The last RTL changes and
their reasons are these:

- Registered free counts for `dec_ready`, an up/down queue free count and a
  registered select payload, from the placement timing of run place-194.
- The select rule against multiply starvation (specification section 6.5),
  from the starvation cases of `+test=issue_cases` in signoff-194.
- A clock gate on every macro port, opened by the port's enable, from the IR
  drop of 2.62% in run signoff-pir. The macros' Liberty views charge their
  clock pins on every cycle, so power fell from 125.3 to 73.8 mW.

Weaknesses and items not done, stated plainly:

- The cell count is 1.5 times the plan.
- One control mutant survives: the R2 register's clock-gate enable stuck at
  1 (`rri_rename.sv:363`). It is argued, not proved, to change no value at
  the pins, because the register's contents are read only while its valid
  bits are set, so a bench can only see it as clock activity.
- `+test=freelist_cases` (the start of `+test=rename_cases`) reads the
  interface's 128-uid bound as binding only the uids that the partition and
  the execution cluster hold, so completed ops that wait for commit span up
  to 248 uids in it. Under the narrower reading its states lie outside the
  contract.
- The router's own check reports 548 markers between the notch ports and the
  notch obstruction; the sign-off routing check passes with 0.
- Power and IR drop count each macro at its Liberty power plus the limits'
  macro power (the sign-off's rule), above the plan's 3 mW and 1 mW a macro,
  so both figures are on the high side.
- The ECO for the kit update has not started.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what a
fresh machine lacks. It runs the sign-off command's function checks (lock,
design, bench and mutants), the four-state X check, synthesis, the layout to
GDS, the equivalence check of the final netlist against the RTL, the
sign-off command's early run, the placed and routed floorplan checks
(`flow/check_floorplan.py`), the bump map (`flow/bump_map.py`), the port
register skew (`flow/port_skew.tcl`),
the scan shift simulation (`tb/scan/`) and the tests that break each own
check (`flow/tests/`).

Other targets:

| Target | Result |
|---|---|
| `make synth` | synthesized netlist and reports in `build/synth/` |
| `make layout` | one database and DEF a stage in `build/layout/`, and `final.gds` |
| `make bench` | every testbench run in Verilator |
| `make equivalence` | synthesized netlist against the RTL |
| `make early` | sign-off early run on the placed DEF |
| `make model` | the two Murphi models (`model/`), outside CI |
| `make signoff` | the own checks, then the whole sign-off in both modes, outside CI (about 50 minutes); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make scan`, `make xcheck`, `make port-skew`, `make routed-check`, `make bump-check` | the own sign-off checks one by one |

The project needs these installed tools:

- `signoff`, the machine's sign-off command, which judges the design from
  `signoff/rri.toml` and the specification's limits in
  `signoff/rri.limits.toml`;
- the team's synthesis, layout, simulation and equivalence tools, whose
  versions and steps are in `tools/README.rst`;
- Verilator, OpenROAD (for the picture), Python 3, and `rumur` for the models.

`build/` may be a link to a cache folder; `make` creates it as a plain folder
when it is missing, and every result rebuilds from the committed files.

## Contents

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file |
| `models/` | behavioural models of the two macros, with the LEF's pins |
| `tb/` | top-level testbench and reference model |
| `model/` | Murphi models of register ownership and of the issue pipeline |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | layout stages, floorplan check and picture script |
| `tools/` | tool layer: command lines, synthesis script, versions |
| `signoff/` | sign-off configuration, limits and open items |
| `doc/` | specification, interface, floorplan, clocking, integration notes, review table |
| `runs/` | table of runs and a record of each run that decided something |

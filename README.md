# Turtledove-RRI

Turtledove-RRI is the integer rename, register file and issue partition of a
64-core server processor, one instance in each core. It renames up to four
operations a cycle onto 256 physical registers in four banks, checkpoints the
map for up to 32 branches in twelve 32x46 macros, holds the renamed operations
in an issue queue with dependency and age matrices, reads operands from eight
64x64 register-file macros through a 512-bit crossbar, and drives four issue
ports. It is one flat level, `rri`, on ASAP7 at 900 MHz in an L-shaped outline
whose north-east notch belongs to the execution cluster's multiplier.

![Routed layout of rri, run route-192](doc/layout.png)

The picture is run route-192 in the 192.24 um L: the placement density with
the routed clock trees over it, the notch at the north-east, the
register-file bank pairs south and west of its inside corner, and the
checkpoint macros at the south-west.

## Targets and measured results

The table gives each target of the specification against the latest
measurement, with the run that made it. Runs are described in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup at SS, 0.63 V, 100 C | 1111 ps, 33 ps uncertainty, 5% OCV | +46.0 ps by the sign-off command; +36.2 ps by the flow's extraction on route-192 | signoff-194, route-192 |
| Hold at FF | 8 ps uncertainty | +10.6 ps by the sign-off command | signoff-194 |
| Size | about 48,000 cells | 71,236 cells at IQ_DEPTH = 32, 1.5 times the plan | synthesis of commit 4382049 |
| Queue depth | 32 to 48, nearest the planned size | 32 | synth-trial-iq32, -iq40 |
| Sustained renames and issues a cycle | 4.0 | 4.000 and 4.000 over 2,000 cycles | bench `+test=workload` |
| Utilization of the L | 46% | 46.2% routed in the 192.24 um box | route-192 |
| SLVT share | at most 25% of cells | 13.4% | route-194 |
| Scan | 12 balanced chains | 12 chains of 925, 2 lockup latches; shift simulation passes | signoff-194 |
| Skew at port registers | 5% of the period or 30 ps | 15.2 ps | signoff-194 |
| Mutants caught | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 | CI function check of commit 6974bf4 |
| Coverage | 90% of lines and branches | 100% and 100% before the RTL change | signoff run --only coverage |
| Static IR drop | 2% per rail | 3.3% VDD, 2.9% VSS (miss) | grid trials, runs/signoff-194.rst |
| DRC, LVS, antennas | no error beyond a stock block's | clean; the kit has no antenna rules | signoff-194 |

The design is one flat level, so no timing across a hierarchy applies.

## Status

The design is not signed off, and RTL freeze is not declared. The layout
runs from the synthesized netlist to a merged GDS in about two minutes, and
the first whole sign-off (signoff-194) passed timing, clocks, electrical
rules, routing, DRC, LVS, equivalence and the structure checks. What it
failed is recorded in `runs/signoff-194.rst` and was mended except for these
items, which stand in `signoff/pending`:

- Static IR drop is 3.3% on VDD and 2.9% on VSS at the checkpoint macros,
  over the 2% limit, after the supply mesh was made denser.
- On the 192.24 um layout the workload fails in gate simulation right after
  reset, although that netlist is proved equal to the RTL. The cause is not
  found, so power, IR drop and the gate simulations of that layout have no
  figure, and no whole sign-off has run on it.
- The cell count is 1.5 times the plan.
- Three mutants survive: a free-list pick term (`rri_freelist.sv:97`, new
  with the RTL change), a rename bookkeeping bit argued unreachable within
  the contract, and the R2 register's clock-gate enable. The first needs a
  better test. Coverage was last measured before the RTL change (100% of
  lines and branches).

The select rule against multiply starvation (specification section 6.5) is
in the RTL and its testbench cases pass within the 8-cycle bound. The ECO for
the kit update has not started.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what a
fresh machine lacks. It runs the sign-off command's function checks (lock,
design, bench and mutants), the four-state X check, synthesis, the layout to
GDS, the equivalence check of the final netlist against the RTL, the
sign-off command's early run, the placed and routed floorplan checks
(`flow/check_floorplan.py`), the port register skew (`flow/port_skew.tcl`),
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
| `make signoff` | the own checks, then the whole sign-off in both modes, outside CI (about 35 minutes) |
| `make scan`, `make xcheck`, `make port-skew`, `make routed-check` | the own sign-off checks one by one |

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

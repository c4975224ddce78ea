# Turtledove-RRI

Turtledove-RRI is the integer rename, register file and issue partition of a
64-core server processor, one instance in each core. It renames up to four
operations a cycle onto 256 physical registers in four banks, checkpoints the
map for up to 32 branches in twelve 32x46 macros, holds the renamed operations
in an issue queue with dependency and age matrices, reads operands from eight
64x64 register-file macros through a 512-bit crossbar, and drives four issue
ports. It is one flat level, `rri`, on ASAP7 at 900 MHz in an L-shaped outline
whose north-east notch belongs to the execution cluster's multiplier.

![Placed layout of rri, run place-194](doc/layout.png)

The picture is the placement density of run place-194 over the 194.4 um L:
the notch at the north-east, the register-file bank pairs south and west of
its inside corner, and the checkpoint macros at the south-west.

## Targets and measured results

The table gives each target of the specification against the latest
measurement, with the run that made it. Runs are described in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup at SS, 0.63 V, 100 C | 1111 ps, 33 ps uncertainty, 5% OCV | +40.6 ps worst slack after placement, ideal clocks | place-194, repeated by ci-a52f722 |
| Hold at SS and FF | 8 ps uncertainty | not measured: no clock tree yet | - |
| Size | about 48,000 cells | 70,837 cells at IQ_DEPTH = 32, 1.5 times the plan | synth-iq32-d, ci-a52f722 |
| Queue depth | 32 to 48, nearest the planned size | 32 (73,741 cells at 32, 89,028 at 40) | synth-trial-iq32, -iq40 |
| Sustained renames a cycle | 4.0 | 4.000 over 2,000 cycles | bench `+test=workload` |
| Sustained issues a cycle | 4.0 | 4.000 over 2,000 cycles | bench `+test=workload` |
| Utilization of the L | 46% of the area that macros, halos and the notch leave | 42.0% placed (about 46% expected routed) | place-194 |
| SLVT share | at most 25% of cells | 13.7% | place-194 |
| Scan | 12 balanced chains | 12 chains within one flop, lockup latches at clock changes | place-194 |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 27 of 30, 19 of 20 | CI run of a52f722 |
| Macro area | 2,689.7 to 2,689.9 um2 | 2,689.8 um2 (8 x 234.08 + 12 x 68.096) | floorplan |
| Static IR drop | 2% per rail | not measured: no routed database | - |
| Port budgets, skew at port registers | specification's limits | not measured: no clock tree | - |
| DRC, LVS, antennas | no error beyond a stock block's | not run | - |

## Status

The design is not signed off. The RTL of every unit is written, passes the
top-level testbench in all twelve runs and is proved equal to the placed
netlist. Four mutants still survive (the queue's free-entry sum, a
second-round bank pick of bank 0, one age-matrix update and the R2 register's
clock-gate enable) and need better tests. A variant of the issue-pipeline
model shows that multiplies booking one bank every second cycle can keep
replaying the oldest ALU op (`model/README.rst`, case C). The specification
and the RTL now hold back younger multiplies in the cycle after a replay,
which bounds the oldest op to two replays; the testbench has no case for it
yet. The flow runs through detailed placement on the L outline, with the
scan chains stitched and timing met at the slow corner with ideal clocks.
Clock trees, routing, the fast corner, power, IR drop and the decks have not
run yet, and the ECO for the kit update has not started. The cell count is
about 1.5 times the plan even at the smallest queue depth; the record
`runs/synth-trials.rst` shows where the cells go. Open items stand in
`signoff/pending`.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what a
fresh machine lacks. It runs the sign-off command's function checks (lock,
design, bench and mutants), synthesis, the layout stages through detailed
placement, the equivalence check of the placed netlist against the RTL, the
sign-off command's early run on the placed DEF, and the floorplan and scan
check (`flow/check_floorplan.py`).

Other targets:

| Target | Result |
|---|---|
| `make synth` | synthesized netlist and reports in `build/synth/` |
| `make layout` | one database and DEF a stage in `build/layout/` |
| `make bench` | every testbench run in Verilator |
| `make equivalence` | synthesized netlist against the RTL |
| `make early` | sign-off early run on the placed DEF |
| `make model` | the two Murphi models (`model/`), outside CI |
| `make signoff` | the whole sign-off, outside CI |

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

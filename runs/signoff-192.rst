..
   ----------------------------------------------------------------------------
   signoff-192.rst  Gate simulation, macro clock gates and RTL freeze
   ----------------------------------------------------------------------------

=================================================
Gate simulation, macro clock gates and RTL freeze
=================================================

1 Runs
======

The runs of this record are listed below. Every layout run used eight
threads and went from the synthesized netlist to the merged GDS.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it ran
   * - route-192p
     - ``make layout`` at commit d938af0: route-192 with output port buffers
       that leave the port on its own net.
   * - signoff-pir
     - ``signoff run --only gatesim,power,ir`` on route-192p.
   * - route-192g
     - ``make layout`` at commit 2edb1ad: the RTL with a clock gate on every
       macro port, and the gate as the macro's clock cell in the tree.
   * - signoff-192g
     - ``make signoff`` on route-192g (commit 2edb1ad and the testbench of
       2287f60): own checks, then the sign-off command in both modes.
   * - signoff-192r
     - ``make signoff SIGNOFF_FLAGS=--record`` at commit 041e2d5, the run
       recorded in ``runs/signoff.csv``.

2 Gate simulation of the final netlist
======================================

On route-192 every bench run failed in gate simulation of the final netlist
from the first cycles after reset, while the equivalence checker proved the
same netlist equal to the RTL. The sign-off command writes its own netlist
from the final DEF. In that DEF the inner net of the ``dec_ready`` port buffer
still carried the name ``dec_ready``, while the port sat on the buffer's output
net. The written netlist joined the two by name, so the port buffer drove its
own input:

.. code-block:: text

   assign n_so9 = n_so9;        // port_buffer_dec_ready
   assign n_so9 = ~n_so4357;    // rebuffer8531

``dec_ready`` then held its start value in simulation. The flow's own
netlist names the inner net ``net_dec_ready``, which is why the equivalence
check passed. The port buffer of an output now moves the cells onto a new net,
as for an input, and the final checks refuse any net that carries a port's
name but is not that port's net (the check fails on the route-192 database:
1 inner net, ``dec_ready``). In signoff-pir the gate simulations then passed
from three random starts and from all ones, on both netlists.

3 Static IR drop
================

With the workload running, signoff-pir read 125.3 mW and a static drop of
2.62 % on VDD and 2.08 % on VSS, both at the checkpoint macros of the south
row, against 2 %. The macros drew 106 mW of it. Each macro's Liberty view
charges 2.69 pJ at each clock pin on every cycle, enabled or not, which is
2.42 mW for a checkpoint macro and 4.84 mW for a register-file macro at
900 MHz, and the sign-off adds the limits' 1 mW and 3 mW to that. The
workload never accesses the checkpoint macros, and it reads and writes the
register file in 41 % of its cycles.

Every macro port was therefore given its own clock gate in the RTL, opened
by the port's enable (commit fcb4679). The macro acts on the same edges as
before, and all bench runs pass. In the tree, the synthesized x1 gate drove
the 25 fF macro clock pin in 80 ps at a 150 ps slew, which left hold at the
macro pins 146 ps short before repair and cost 5,975 hold buffers. The tree
script now sizes each macro gate to ICGx4_ASAP7_75t_L and places it beside
the macro as the sibling of the nearest ungated leaf, where the macro's own
buffer stood before. Hold before repair was then -37.3 ps, as before the
gates.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - route-192p (signoff-pir)
     - route-192g (signoff-192g)
     - Limit
   * - Power
     - 125.3 mW
     - 73.8 mW
     - none
   * - Macro power
     - 106 mW
     - 54.7 mW
     - none
   * - Worst static drop
     - 2.62 % VDD, 2.08 % VSS
     - 1.17 % (8.2 mV)
     - 2 %
   * - Cells after routing
     - 85,478
     - 87,611
     - none
   * - Utilization of the L
     - 45.9 %
     - 46.9 %
     - 44 to 48 %

4 Whole sign-off
================

Run signoff-192g passed 27 checks and failed one. The own checks passed:
scan shift through 12 chains of 950 and 951 flops with 4 lockup latches, the
four-state X check, the routed floorplan targets, the bump map and the port
register skew. The failure was the number of bench runs:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 60 s
           fail bench/runs: 13 runs (at most 12)

The free-count cases had been added as a thirteenth run. They now end the
``rename_cases`` run. The main figures of signoff-192g are these:

.. code-block:: text

   PASS  slack        36 of 36 items passed      setup +67.8 ps (func, SS)
                                                 hold +9.5 ps (FF)
   PASS  clocks       16 of 16 items passed      skew 44.9 ps, port skew 29.8 ps
   PASS  ir           2 of 2 items passed        1.17 %, 8.2 mV
   PASS  power        4 of 4 items passed        73.8 mW
   PASS  coverage     3 of 3 items passed        100 % lines, 100 % branches
   PASS  mutants      2 of 2 items passed        100 %, control 95 %
           note: survivor 109 (control): rtl/rri_rename.sv:363:
                 u_rename.u_r2_gate.en stuck at 1
   PASS  drc, lvs, routing, equiv, rtl, gatesim, crossings, structure
   SIGNOFF FAIL rri (not signed off): 27 passed; failed: design

The timing audit of the constraints took 44 minutes of the 47. The result of
signoff-192r is in section 6.

5 Outline at RTL freeze
=======================

The RTL is frozen at commit fcb4679. The outline that the 46 % utilization
gives is the one of route-192g, listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Bounding box
     - 192.24 x 192.24 um (36,956.2 um2), 445 sites by 712 rows
   * - Notch (north-east)
     - 63.936 x 76.950 um, inside corner at (128.304, 115.290)
   * - Area of the L
     - 32,036.3 um2
   * - Core of the L less macros and halos
     - 26,701.7 um2
   * - Routed standard cells (fill and taps aside)
     - 12,535.1 um2, 46.9 % of the above

6 Recorded run
==============

Run signoff-192r repeated the whole sign-off at commit 90e7111, after the
free-count cases were moved into ``rename_cases``, with ``--record``. The
layout was that of route-192g. It took 47 minutes and ended as below.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed        100 % lines, 100 % branches
   PASS  mutants      2 of 2 items passed        100 %, control 95 %
   PASS  gatesim      24 of 24 items passed
   PASS  slack        36 of 36 items passed      setup +67.8 ps, hold +9.5 ps
   PASS  power        4 of 4 items passed        73.8 mW
   PASS  ir           2 of 2 items passed        1.17 %, 8.2 mV
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rri: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

The own checks (scan, X check, routed floorplan, bump map, port register
skew) passed in the same run. Its figures are those of signoff-192g, apart
from the bench and mutation runs, whose counts changed with the testbench.

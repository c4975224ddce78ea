..
   ----------------------------------------------------------------------------
   clocking.rst  Clock trees, gating, crossings, resets, scan and 1 GHz grade
   ----------------------------------------------------------------------------

================================
Turtledove-RRI clocking and test
================================

1 Clock trees
=============

The partition has two clocks, each with its own tree. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Clock
     - Period (func, shift)
     - Sinks
   * - ``core_clk``
     - 1111 ps, 10 ns
     - Every core-domain register, every clock gate of the core domain, and
       through a gate of their own the clock pins of all 20 macros (``rclk``
       and ``wclk`` of the eight register file macros, ``clk`` of the twelve
       checkpoint macros)
   * - ``reg_clk``
     - 10 ns, 10 ns
     - The ``cfg`` input registers, the acknowledge synchronizer, the
       synchronizers of ``core_rst_n`` and ``reg_rst_n`` on reg_clk,
       ``cfg_ack`` and ``cfg_rdata``, 51 flops in all, and the clock gates
       of the input and read-data registers

The macros are sinks of the same core_clk tree as the registers, balanced with
them, with no separate tree and no offset. Each macro clock pin is driven by
its own clock gate, which the tree step sizes to ICGx4_ASAP7_75t_L and places
beside the pin as a sibling of the nearest ungated leaf buffer. Their read and write paths are then
ordinary one-cycle paths. The port registers of each interface are balanced
about their mean arrival, because the port budgets count from it. Clock slew at
every clock pin is at most 60 ps at the typical corner. The reg_clk tree is
small and stays near the south edge beside the register-port pins.

2 Clock gating
==============

Clock gating is used throughout. Every register group with a load enable of 8
bits or more is clocked through ``rri_clock_gate``, which holds the kit cell
ICGx1_ASAP7_75t_R (pins CLK, ENA, SE and GCLK). Its test enable SE is
``scan_en``, so every gate passes the clock in shift mode. A gate's enable must
meet the gate's setup at its own clock pin, which the clock reaches before the
registers behind it, so the enable logic has less than a full cycle. The gates
are therefore placed beside the registers they feed. Synthesis maps the gate
to the RVT cell, and the layout may size it and change its threshold. The
kit update bans SLVT clock gates, so the ECO takes each SLVT gate to its LVT
twin of the same size.

A gate is open in exactly the cycles in which its register group loads. The
rename pipeline's R2 register loads the group that R1 holds, so its gate is
open in every cycle in which R1 holds a group, recovery cycles included
(specification section 3.1), and closed otherwise. A gate that opens in more
cycles changes no value at the pins, only the clock activity, so the
testbench at the pins cannot see it. ``make gate-check`` holds the R2 gate to
this rule from outside the testbench.

Every macro port has a gate of its own, opened by the port's enable: ``ce`` of
a checkpoint macro, and the read and the write enable of a register file
macro. The macro's Liberty view charges each clock edge at its clock pin
(2.69 pJ a cycle a pin), whether or not the port is enabled, so an idle port
must not see the clock. The macro acts on exactly the edges that the gate
passes, so the function is unchanged.

3 Clock-domain crossings
========================

Every signal that passes between the two clocks is listed below. The map, the
status and the counters are read inside the core domain, so none of them
crosses.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Signal
     - Direction
     - Crossing
   * - Registered ``cfg_req``
     - reg to core
     - ``rri_sync`` on core_clk
   * - Registered ``cfg_we``, ``cfg_addr``, ``cfg_wdata[1:0]``
     - reg to core
     - Qualified by the synchronized request. They are stable from the edge
       that registers the request and are used at least two core cycles
       (2.2 ns) later.
   * - Acknowledge flag
     - core to reg
     - ``rri_sync`` on reg_clk
   * - Read-data register
     - core to reg
     - Qualified by the synchronized flag. It is stable from two reg_clk
       cycles (20 ns) before ``cfg_rdata`` loads it.
   * - ``core_rst_n``
     - pin to both
     - ``rri_sync`` on core_clk, and a second ``rri_sync`` on reg_clk that
       gates ``cfg_ack``
   * - ``reg_rst_n``
     - pin to reg
     - ``rri_sync`` on reg_clk

The timing exceptions for the crossings are listed below. Each carries its
reason in the constraints too. The exceptions between the two clocks apply in
func mode alone, because in shift mode both clocks come from one source
(section 5).

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Exception
     - Paths
     - Reason
   * - Maximum delay of 1.0 ns ignoring clock latency, and a false path for
       hold (func only)
     - Every path between a reg_clk register and a core_clk register, both
       ways
     - The clocks are asynchronous in func mode. Single bits end on a synchronizer, and
       the 1.0 ns bound keeps each bit of a qualified bus well inside its
       window of 2.2 ns or 20 ns.
   * - The same bound and the false path for hold (both modes)
     - From ``core_rst_n`` and ``reg_rst_n`` to the first synchronizer stage
     - The pins are asynchronous and end on a synchronizer.
   * - Case analysis on ``scan_en``
     - 0 in func, 1 in shift
     - Defines the mode.

4 Reset distribution
====================

Each synchronizer sits in its own domain's logic. The synchronized resets are
applied synchronously. They are ordinary data signals with a fan-out of
several thousand flops in the core domain. They are buffered by placement and
timed as one-cycle paths in their own clock. The synchronizers themselves have
no reset.

5 Scan test
===========

Every flop is in one of 12 full-scan chains. Chain k runs from ``scan_in[k]``
to ``scan_out[k]``, and the chain lengths differ by at most one flop. The RTL
has no chains and ties ``scan_out`` to 0. The chains are stitched in layout in
placement order, and the netlist is compared with the RTL with ``scan_en`` held
at 0 and the scan outputs left out.

In shift mode ``scan_en`` is 1 and both clock pins are driven at 100 MHz from
one source, in phase. A chain that passes from a flop on one clock to a flop on
the other has a lockup latch between them, transparent while the launching
clock is low, so the data are held for half a cycle against the skew of the
two trees. This works only because both clocks come from one source in shift
mode.

The shift constraints therefore time the two clocks as one source. Both have
a 10 ns period with the rising edge at 0 and the falling edge at 5 ns, and no
clock group, false path or delay bound stands between them. Every chain hop
keeps its setup and hold check over both clock trees, the hop from a lockup
latch to the first flop of the other clock included. That hop is launched
when the latch opens at the falling edge of the launching clock and is
captured at the next rising edge of the other clock, so it has half a period
of setup and of hold, less the difference of the two trees' insertion delays.

The register port's paths from reg_clk to core_clk, from the request, its
fields and the write data into the synchronizer and the core registers, are
timed in shift too, since the sign-off times a scan flop's data input in both
modes. They are hold-false in func. In shift the reg_clk tree reaches its
registers about 175 ps before the core_clk tree at SS, so these paths need
hold delay. The layout's last repair stage (``flow/eco.tcl``) therefore
repairs hold under the shift constraints after the functional repair, with
``scan_en`` left free as in the flow's functional timing.

No chain ends on the first stage of a synchronizer. That stage can go
metastable when it captures an asynchronous input, and it would then drive
``scan_out`` directly. A chain keeps the second stage after the first, and an
unknown value is resolved inside the chain. The shift budgets are 4 ns in and
out. ``make scan`` shifts a pattern through every chain of the final netlist
in simulation.

6 The 1 GHz grade
=================

The 1 GHz grade, ``rri_1g``, is the same top module ``rri`` on the updated
kit. Its files are ``signoff/rri_1g.toml``, ``design_1g.json`` and
``constraints/rri_1g/``. Its clocking differs from sections 1 to 5 only in the
core_clk period and the core_clk port budgets. Both are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 900 MHz (``rri``, ``rri_eco``)
     - 1 GHz (``rri_1g``)
   * - core_clk period in the SDC (func)
     - 1111 ps
     - 1000 ps
   * - core_clk period in the bench and the power workload
     - 1.111 ns (``design.json``)
     - 0.997 ns (``design_1g.json``)
   * - reg_clk period (func)
     - 10 ns
     - 10 ns
   * - Both clocks in shift
     - 10 ns, in phase
     - 10 ns, in phase
   * - Clock uncertainty, setup and hold
     - 33 ps, 8 ps
     - 33 ps, 8 ps
   * - Derates, early and late
     - 5% on cells and nets, 10% on the macros
     - 5% on cells and nets, 10% on the macros
   * - Bound on crossings and reset pins
     - 1.0 ns
     - 1.0 ns

Uncertainty, derates, the port environment and the reset pins' exceptions
come from the shared ``constraints/rri_common.sdc``, which every mode of both
grades sources. The crossing exceptions stand in each grade's func
constraints alone. The
qualified buses of section 3 are used at least two core cycles after the edge
that loads them, 2.0 ns in this grade, and the 1.0 ns bound lies inside that
window.

The SDC sets core_clk at 1000 ps. The testbench and the power workload take
the clock from ``design_1g.json``, which gives 0.997 ns, for two reasons:

- 0.997 ns is within 1% of the SDC's 1000 ps and slightly faster, so the
  power reads a little high, never low.
- At exactly 1000 ps every 10 ns reg_clk edge would meet the core clock at the
  same phase, because 10 ns is a whole number of core periods. At a period a
  little shorter the phase moves by a fixed step each reg_clk cycle and sweeps
  the whole core period, so the register port and its synchronizers see every
  phase.

The bench rounds the core half period to an even number of picoseconds
(``tb/rri_tb.sv``), so 0.997 ns runs as 996 ps. The phase then steps by 40 ps
each reg_clk cycle (10000 mod 996 = 40) and sweeps the core period in 25
reg_clk cycles. 996 ps is 0.4% faster than the SDC's period. The grade's
bench runs the same tests as the 900 MHz grade's, none dropped or shortened.

The port budgets are listed below, in ps from the mean clock arrival at the
port registers (``at_mean_arrival``), with a minimum of 0 for every port.
Each core_clk budget of the 1 GHz grade is the 900 MHz budget's share of the
period, because the neighbouring partitions move to the same grade.

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 18 18

   * - Ports (edge)
     - Direction
     - 900 MHz
     - 1 GHz
     - Share of the period
   * - ``dec_*`` (west)
     - in
     - 445
     - 401
     - 40.1%
   * - ``dec_ready`` (west)
     - out
     - 500
     - 450
     - 45.0%
   * - ``rob_*`` (north)
     - out
     - 500
     - 450
     - 45.0%
   * - ``rob_free_*`` (north)
     - in
     - 445
     - 401
     - 40.1%
   * - ``iss*`` (east)
     - out
     - 390
     - 351
     - 35.1%
   * - ``res*`` (east)
     - in
     - 555
     - 500
     - 50.0%
   * - ``br_*`` (south)
     - in
     - 610
     - 549
     - 54.9%
   * - ``scan_en``, ``scan_in*`` (south, idle in func)
     - in
     - 555
     - 500
     - 50.0%
   * - ``scan_out*`` (south, idle in func)
     - out
     - 500
     - 450
     - 45.0%
   * - ``cfg_*`` (south), reg_clk
     - in and out
     - 4000
     - 4000
     - 40% of 10 ns
   * - Every port in shift
     - in and out
     - 4000
     - 4000
     - 40% of 10 ns

As in the 900 MHz grade, ``scan_en`` is held at 0 in func unless the layout
flow sets ``RRI_SCAN_FREE``, and at 1 in shift.

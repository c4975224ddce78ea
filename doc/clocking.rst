..
   ----------------------------------------------------------------------------
   clocking.rst  Clock trees, gating, crossings, resets and scan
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
reason in the constraints too.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Exception
     - Paths
     - Reason
   * - Maximum delay of 1.0 ns ignoring clock latency, and a false path for
       hold
     - Every path between a reg_clk register and a core_clk register, both
       ways
     - The clocks are asynchronous. Single bits end on a synchronizer, and
       the 1.0 ns bound keeps each bit of a qualified bus well inside its
       window of 2.2 ns or 20 ns.
   * - The same bound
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

No chain ends on the first stage of a synchronizer. That stage can go
metastable when it captures an asynchronous input, and it would then drive
``scan_out`` directly. A chain keeps the second stage after the first, and an
unknown value is resolved inside the chain. The shift budgets are 4 ns in and
out. A scan shift simulation that passes a pattern through every chain is
still to be added.

..
   ----------------------------------------------------------------------------
   integration.rst  Notes for chip integration of rri
   ----------------------------------------------------------------------------

================================
Turtledove-RRI integration notes
================================

1 Partition
===========

``rri`` is the integer rename, register file and issue partition of the server
core, one instance in each of the 64 cores. It is one flat hardened level on
ASAP7 with an L-shaped outline, 20 SRAM macros and two clocks. Its ports and
link rules are given in the interface specification, and its function in the
specification.

The figures below come from the layouts of the mended RTL
(``runs/mend-2.rst``): the pre-ECO database of run route-m2 (recorded
sign-off so-m2-rri), its kit-update ECO (run eco-m2, recorded sign-off
so-m3-eco), the 1 GHz grade (run route-1gm2, recorded sign-off so-m4-1g),
and revision 2 in that grade (run route-r2b, recorded sign-off so-m3-r2).
The 1 GHz grade has the same
outline, pins and pin order, so either grade drops into the same core
floorplan.

2 Hand-off views
================

``make`` (the ``views`` target) writes the views listed below for the pre-ECO
database (route-m2) into ``build/views/pre/`` and for the post-ECO database
(eco-m2) into ``build/views/post/``. The post-ECO views are timed with the updated kit.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - ``rri.gds``
     - Routed layout. The kit has only abstract views of fakeregfile_64x64
       and fakeram_32x46, so the GDS holds them as empty cells.
   * - ``rri.lef``
     - Abstract of the L: the 192.24 x 192.24 um bounding box as a CLASS
       BLOCK, 1,596 signal pins on their edges and on the notch face, VDD on
       its 17 and VSS on its 18 M9 straps, and obstructions over the L on M1
       to M9 that leave each pin open from its edge. The notch carries no
       obstruction.
   * - ``rri_SS.lib``, ``rri_TT.lib``, ``rri_FF.lib``
     - Timing models of SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C), each written in a session with that corner alone.
       Arcs through the macros rest on their typical-only views and are
       estimates.
   * - ``rri.v``, ``rri_physical.v``
     - Netlist without and with taps, fill and supply connections
   * - ``rri_SS.spef``, ``rri_TT.spef``, ``rri_FF.spef``
     - Parasitics. ASAP7 has one set of extraction rules, so the three files
       are equal.
   * - ``rri_func.sdc``, ``rri_shift.sdc``
     - Constraints of each mode as read on the database, with the clock
       reference resolved to a register pin, so no helper script is needed

``make GRADE=1g`` writes the same views of the 1 GHz grade's database (run
route-1gm2) into ``build/1g/views/grade/``, timed with the updated kit. Its
SPEF is the extraction that its final stage wrote the way the sign-off
extracts, so that its views and its timing agree.

``make views-tests`` holds the views to each other: LEF pins against the
netlist's ports, the notch free of obstructions, every model read back with
its arcs, every clock-to-output arc faster from SS to TT to FF (a fast model
with the slow corner's delays fails it), every routed net in each SPEF, and
each SDC read back on the database.

3 Outline, notch and pins
=========================

The bounding box is 192.24 x 192.24 um with the origin at the south-west
corner, frozen with the RTL. The notch spans x from 128.304 to 192.24 um and y
from 115.29 to 192.24 um and is left to the execution cluster's multiplier.
The partition puts no cell, pin, wire or grid metal in it, so the multiplier
may place and route there freely. It abuts the partition along the notch's
west face (x = 128.304 um) and south face (y = 115.29 um).

The pins stand on the edges listed below. The floorplan specification
(section 5) gives each interface's span and pitch, and the LEF gives every
position.

.. list-table::
   :header-rows: 1
   :widths: 34 40 12 14

   * - Edge
     - Interfaces
     - Pins
     - Layer
   * - West
     - Decode input (``dec_``), facing the front end
     - 229
     - M4
   * - North, west of the notch
     - Reorder-buffer link (``rob_``)
     - 160
     - M5
   * - East, below the notch
     - Issue and result ports 0 to 2, facing the execution cluster
     - 822
     - M4
   * - Notch south face
     - Issue and result port 3, facing the multiplier
     - 274
     - M5
   * - South
     - Branch port, register port, clocks, resets and scan
     - 111
     - M5

The port 3 pins end on the notch's south face, and the multiplier's wires
meet them there on M5 from the north. Its other M5 shapes must keep the
end-of-line spacing of 0.04 um from the pin ends.

4 Port budgets
==============

The port budgets below count from the mean clock arrival at the partition's
registers, which the timing models carry. The chip must deliver each input
within its budget after the clock edge at the port registers and capture each
output no earlier than its budget leaves. The 1 GHz grade keeps each
core_clk budget's share of the period, since its neighbours move to the same
grade.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Ports
     - Clock
     - 900 MHz (``rri``, ``rri_eco``)
     - 1 GHz (``rri_1g``)
   * - ``dec_`` inputs, ``rob_free_`` inputs
     - core_clk
     - 445 ps in
     - 401 ps in
   * - ``dec_ready``, ``rob_`` outputs
     - core_clk
     - 500 ps out
     - 450 ps out
   * - ``res*`` inputs
     - core_clk
     - 555 ps in
     - 500 ps in
   * - ``iss*`` outputs
     - core_clk
     - 390 ps out
     - 351 ps out
   * - ``br_`` inputs
     - core_clk
     - 610 ps in
     - 549 ps in
   * - ``cfg_`` inputs and outputs
     - reg_clk
     - 4 ns in and out
     - 4 ns in and out

Inputs are driven by a BUFx4 of the RVT library and outputs see 10 fF. Every
port register lies within 30 ps of its clock's mean arrival at every corner.
The sign-off's worst is 22.7 ps before the ECO (so-m2-rri), 21.2 ps after
it (so-m3-eco), 15.1 ps in the 1 GHz grade (so-m4-1g) and 22.7 ps for
revision 2 in that grade (so-m3-r2). The own check finds every port register within 23.6 ps at SS and
16.3 ps at FF of the mean before the ECO, within 22.3 ps and 16.3 ps on the
post-ECO layout with the updated extraction, within 13.2 ps and 15.1 ps in
the 1 GHz grade and within 22.7 ps and 17.3 ps for revision 2.

5 Power
=======

The partition has one supply, VDD and VSS. Standard cells use M1 and M2 rails,
M5 and M6 straps cross the rows and the macros' supply pins, sparse M7 straps
join M6 to M8, and M8 and M9 carry the main mesh. The supply pins are the M9
straps. Signals inside the partition use M1 to M7, where they share M7 with
the sparse straps, and M8 and M9 are taken by the mesh. The chip routes no
signal over the partition.

The chip feeds the mesh at the M9 points of a 21.6 um bump checkerboard, 35
VDD and 34 VSS bumps with three points each, listed in the sign-off
configuration and derived by ``flow/bump_map.py``. For IR analysis the macros
draw 36 mW (3 mW for each fakeregfile_64x64 and 1 mW for each
fakeram_32x46). At the activity of the sustained workload the sign-off reads
85.7 mW in all before the ECO, most of it in the macros because it adds the
macros' Liberty power, and a static drop of 1.31% (9.2 mV) (so-m2-rri), and
after the ECO 86.1 mW and 1.31% (9.2 mV) (so-m3-eco). The 1 GHz grade counts
the macros at 3.33 mW and 1.11 mW. It reads 95.5 mW and 1.45% (10.1 mV)
(so-m4-1g), and revision 2 in that grade 96.7 mW and 1.48% (10.3 mV)
(so-m3-r2).

The partition's IR budget is 2% of the supply on each rail, 14 mV at 0.70 V,
counted from its M9 feed points. The drop in the chip's grid and package
between the bumps and those points adds to it, so the chip's IR budget must
keep the partition's 2% apart from its own share.

6 Clocks and resets
===================

``core_clk`` runs at 900 MHz (1111 ps) and ``reg_clk`` at 100 MHz. The two are
asynchronous in func mode. The partition is timed with 33 ps of setup and 8 ps
of hold uncertainty and a 5% on-chip variation derate. The jitter of the
chip's clocks at the clock pins must fit within that uncertainty. The
sign-off's mean insertion delay to the core_clk port registers is 238.0 ps
at SS, 174.7 ps at TT and 140.6 ps at FF, and to the reg_clk port registers
101.6 ps, 74.4 ps and 59.6 ps, before the ECO (so-m2-rri), and 248.0 ps,
181.4 ps and 145.5 ps, and 107.5 ps, 77.9 ps and 61.8 ps after it
(so-m3-eco). The 1 GHz grade runs ``core_clk`` at 1000 ps. There the
sign-off reads 263.5 ps, 190.5 ps and 151.2 ps to the core_clk port
registers and 96.0 ps, 69.4 ps and 54.7 ps to the reg_clk ones
(so-m4-1g), and for revision 2 246.0 ps, 179.7 ps and 143.3 ps, and
92.6 ps, 67.0 ps and 52.9 ps (so-m3-r2). The timing models carry these
delays, so the chip balances its tree to the port of each clock, not to the
registers.

Both resets are active low and asynchronous at the pin, and each is
synchronized inside. Each must be held low for at least 40 ns with both clocks
running, and either may be asserted alone or with the other, in any order.
What each does alone is given in the specification (section 9). Inside the
partition each reset pin reaches its synchronizer within 1.0 ns.

7 Scan
======

The partition has 12 scan chains, chain k from ``scan_in[k]`` to
``scan_out[k]``, with 950 or 951 flops each and 6 lockup latches in all. In shift
mode ``scan_en`` is 1, which also opens every clock gate, and both
``core_clk`` and ``reg_clk`` must be driven at 100 MHz from one source, in
phase, because the chains pass between the two clocks through lockup latches.
The shift budgets are 4 ns in and out. In func mode ``scan_en`` must be held
at 0.

The shift constraints (``rri_shift.sdc``) declare both clocks at 10 ns with
the same waveform and set no clock group, false path or delay bound between
them. A parent must time its own shift mode the same way, with both clock
pins on one source, so that the hops between the two clocks keep their hold
checks. The asynchronous clock groups of section 8 belong to func mode alone.

8 Timing models
===============

Each model describes the partition at one corner, with the clock ports, the
setup and hold of each input against its clock and the clock-to-output of
each output, including the insertion delay. Use the model of the corner that
the chip's analysis runs, one corner a session. A session with several
corners loaded can give the fast corner the slow clock-to-output, which hides
hold misses. Each model here is written in a session with its corner alone.
At FF the partition's own worst hold slack is +8.8 ps at 900 MHz (run
so-m2-rri), +9.5 ps after the kit update (so-m3-eco), +10.5 ps for
the 1 GHz grade (so-m4-1g) and +10.3 ps for revision 2 in that grade
(so-m3-r2), in func and shift. A flat analysis of a parent with this netlist and its
SPEF, which was not run here, can read hold inside a block a few picoseconds
worse than the block alone; that is the margin left for it.

A model holds only arcs that start or end at a port. The models are written
from the functional constraints without ``set_driving_cell``, with
``scan_en`` left free as in the layout, so the scan ports keep their arcs.
The constraints below have no arc to carry, and the table gives how a parent
that reads the models still covers each one.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Constraint of the partition
     - In the models
     - Covered at the parent by
   * - ``set_max_delay 1000 -ignore_clock_latency`` between ``reg_clk`` and
       ``core_clk``, both ways, in func mode only (the ``cfg_`` request, acknowledge and data
       crossings inside ``u_regport``)
     - Left out. The paths start and end on registers inside the partition.
     - The partition's own sign-off, which times them in the path-delay
       group at every corner. The bound ignores clock latency, so it does
       not depend on the parent's tree. In its func mode the parent declares
       ``core_clk`` and ``reg_clk`` asynchronous (``set_clock_groups
       -asynchronous``), so it times no path of its own between them.
   * - ``set_false_path -hold`` between ``reg_clk`` and ``core_clk``
     - Left out, as above
     - The same clock groups at the parent, in func mode
   * - ``set_max_delay 1000 -ignore_clock_latency`` and
       ``set_false_path -hold`` from ``core_rst_n`` and ``reg_rst_n``
     - Each reset pin has setup and hold arcs against the clock of its
       synchronizer, drawn as if it were a synchronous input.
     - The parent treats both resets as asynchronous. It bounds its own
       reset distribution to the pins and sets no hold check on them. The
       pin to synchronizer wire inside is held to 1.0 ns by the partition's
       sign-off.
   * - ``set_case_analysis 0`` on ``scan_en`` (func mode) and 1 (shift mode)
     - ``scan_en`` is free, so the arcs of both modes are present
     - The parent's own case analysis on ``scan_en`` in each of its modes

The 30 reserved ``cfg_wdata`` bits have no arc because they drive nothing.

9 Kit-update ECO and the tagged databases
=========================================

The pre-ECO database of release 1.1 is tagged ``rri-pre-eco-1.1`` at commit
f74ba92, and ``make layout`` at that commit, at the pinned thread count,
rebuilds it with the SHA-256 sums of ``runs/rri-pre-eco.rst``. The database
of the mended RTL is that of run route-m2 (``runs/mend-2.rst``), which
``make layout`` rebuilds today.

The kit update bans every xp33 cell and every SLVT flip-flop and clock gate,
and raises wire capacitance by 12% on M1 to M3 and 8% on M4 to M7.
``make kit`` derives it from the installed kit into ``build/kit/``, and
``make eco`` runs the ECO on the pre-ECO database. The table gives its change
counts on route-m2 from ``runs/eco-changes.csv``.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Change
     - Instances
   * - SLVT scan flops swapped in place to their LVT twins
     - 87
   * - SLVT clock gates swapped in place to their LVT twins
     - 62
   * - Cells added by the setup repair
     - 393
   * - Cells resized, moved or removed
     - 0

No banned cell is left in the GDS, the 20 macros and 1,598 pins are where
they were, and all 92,432 standard cells of the pre-ECO layout are unmoved.
The chip takes the post-ECO views, written with the updated kit, for its
own analysis under the updated kit.

10 Obligations of the execution cluster
=======================================

The execution cluster must do the following:

* Accept an op on every issue port in every cycle, since the ports have no
  back-pressure.
* Return the result of every op with a destination on the result port of the
  same number, two cycles after issue for an ALU or branch op and four for a
  multiply, with the op's destination tag. It returns nothing for an op
  without a destination and nothing at any other time.
* Supply from its own forwarding every operand flagged ``fwd``. That is every
  result that appears on a result port from one cycle before to one cycle
  after the consumer is on its issue port.
* Resolve every branch driven on ``iss0_`` that it has not discarded, one or
  two cycles after issue, on the branch port with the branch's
  ``iss0_slot``, at most one a cycle.
* After a mispredict in cycle t, discard every op driven up to and including
  cycle t+1 that is younger than the branch by uid. Results and resolutions of
  those ops may still be delivered, in their own cycles, and the partition
  ignores or absorbs them. A resolution of a discarded branch must not redirect
  the front end.

11 Obligations of the front end and the reorder buffer
======================================================

The front end must do the following:

* Allocate uids in program order and keep every uid still held by the
  partition or the execution cluster within 128 of every other.
* Put at most one branch in a group.
* Hold a presented group until it is taken, except that from the cycle after a
  mispredict it may withdraw or replace a waiting group. It presents right-path
  groups from that cycle on, and sees the mispredict on the branch port in the
  same cycle as the partition.

The reorder buffer must do the following:

* Accept the ``rob_`` outputs in every cycle, since they have no
  back-pressure.
* Discard by uid the ops younger than a mispredicted branch, including those
  shown on ``rob_`` up to one cycle after the mispredict.
* Free the old tag of every committed op with a destination, up to four a
  cycle. It never frees a tag of a flushed op, and never a tag that is already
  free.

12 Revision 2 in the 1 GHz grade
================================

Revision 2 of the register port and rename is laid out in the 1 GHz grade
from its own synthesis, as ``rri_1g_meco``, with the grade's kit,
constraints, layout settings and spare islands, and with the outline and pins
of ``rri``. Its register-map change is listed below. The interface
specification (section 8.4) gives the rules.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Register
     - Revision 1
     - Revision 2
   * - ID (0x00)
     - 0x5252_4901
     - 0x5252_4902
   * - CTRL (0x01) bit 2
     - Reads 0, writes ignored
     - ``bank_fixed``, RW, reset 0: while it is 1, a group that takes its
       banks in the rotating order starts at bank 0

Software tells the revisions apart by the ID. ``cfg_wdata[2]`` is read, and
29 reserved ``cfg_wdata`` bits remain without an arc. The pins and outline
are those of ``rri``, so no floorplan change follows, and ``make
GRADE=1g_meco`` writes the views of revision 2 in
``build/1g_meco/views/grade/``. The chip takes the revision 2 views where it
takes revision 2. The islands keep 966 unused spares for a later change on
metal.

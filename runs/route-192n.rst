..
   ----------------------------------------------------------------------------
   route-192n.rst  Notch pin markers and port register skew
   ----------------------------------------------------------------------------

==========================================
Notch pin markers and port register skew
==========================================

1 Runs
======

The runs of this record are listed below. Both layout runs used eight threads
and went from the synthesized netlist of the frozen RTL to the merged GDS.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it ran
   * - route-192g
     - ``make layout`` at commit 2edb1ad, the layout of the first recorded
       sign-off (``runs/signoff-192.rst``).
   * - route-192n
     - ``make layout`` at commit c79d80e: the notch blockage of section 2 and
       the port register step of section 3. A second ``make layout`` of the
       same commit from a clean checkout wrote a database and DEF with the
       same SHA-256 sums.
   * - signoff-192n
     - ``make signoff SIGNOFF_FLAGS=--record`` at commit c79d80e in a clean
       clone with an empty build folder: synthesis, layout, the own checks
       and the sign-off command in both modes, the run recorded in
       ``runs/signoff.csv``.

2 Router markers at the notch pins
==================================

The router's own check (``drt::check_drc`` after detailed routing) reported
548 markers on route-192g, while the sign-off's routing check reported none.
They came in pairs, one pair at each of the 274 pins on the notch's south
face, all on M5:

.. code-block:: text

   violation type: Short
           srcs: net:iss3_class[0] obstruction:
           bbox = (131.3760, 115.2890) - (131.4000, 115.2910) on Layer M5
   violation type: Lef58SpacingEndOfLine
           srcs: net:iss3_class[0] obstruction:
           bbox = (131.3360, 115.2900) - (131.4400, 115.2900) on Layer M5

The obstruction in these markers is not the one that the floorplan script
draws 0.1 um above the face. The rectilinear die makes the layout tool block
the notch on every layer right up to its faces, from (128.304, 115.29) um to
the die's corner, and on M5 that blockage touches the end of each pin. The
router reads the touching edge as a short and the pin end as an end of line
0 um from a shape. The floorplan script now removes the die's own blockage on
the notch pins' layer and blocks that layer 0.1 um above the face, which is
more than the 0.04 um end-to-end spacing. Every other layer keeps the die's
blockage.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - route-192g
     - route-192n
   * - Router markers (shorts, end-of-line spacing)
     - 548 (274, 274)
     - 0
   * - Wires, cells, rows, pins or grid in the notch (``make routed-check``)
     - none
     - none
   * - Notch pins on the south face
     - 274
     - 274

3 Port register skew
====================

``make port-skew`` reads the clock arrival, midway between early and late, at
every register on a port path, on the final database and its extracted wires,
and holds it to the mean of all registers of its clock. On route-192g the
worst register was 29.9 ps late at the slow corner against the 30 ps limit.
It was one register, ``u_operand.iss_valid[3]``, clocked through a chain of
four leaf buffers under the level-two buffer of the east half; the next worst
was 13.9 ps off. The registers of each edge sit at the depths below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port group
     - Place in the core_clk tree (route-192n)
   * - ``dec_``, ``rob_``
     - Free-running leaves, four or five buffers below the root.
   * - ``iss``, ``res``
     - Issue payload registers behind the clock gate of their port, with a
       root buffer and leaves of their own below the gate; valid and result
       registers on free-running leaves.
   * - ``scan_``, ``rst``
     - Register-port counters and read data directly on their clock gates,
       one level shallower than the rest.

The clock tree step now moves a free-running port register that lies more
than 12 ps from its clock's mean after the tree is built (on placement
estimates) to the nearest leaf within 30 um whose registers arrive nearest
the mean. A register behind a clock gate stays, since only its gate's leaves
carry its clock. In route-192n the new tree had no such register, and the
step moved none. The remaining spread comes from the gated branches: the
register-port counters on their gates arrive early, and the issue payload
registers below their port gates arrive late.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure (``make port-skew``, func)
     - route-192g SS
     - route-192n SS
     - route-192g FF
     - route-192n FF
   * - Worst port register off the mean (ps)
     - +29.9
     - -18.6
     - +19.1
     - -13.7
   * - Group of that register
     - ``iss``
     - ``scan_``
     - ``iss``
     - ``scan_``
   * - Mean insertion delay of core_clk (ps)
     - 246.8
     - 249.3
     - 144.3
     - 147.5
   * - Mean insertion delay of reg_clk (ps)
     - 75.4
     - 62.8
     - 43.7
     - 36.5

The own check judges the functional mode. The shift mode's port registers
are those of the scan ports, which the ``scan_`` row covers. The sign-off's
figure for both modes is in ``runs/signoff.csv``.

4 Timing of the flow
====================

The figures below are the flow's own, on its extraction at the end of each
run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - route-192g
     - route-192n
   * - Setup WNS at SS (ps)
     - +35.2
     - +28.3
   * - Hold WNS at FF (ps)
     - +10.2
     - +10.2
   * - Cells placed
     - 87,611
     - 87,904
   * - Utilization of the L
     - 46.9 %
     - 46.9 %

The threshold mix of route-192n is LVT 11.3 %, RVT 79.5 % and SLVT 9.2 %
(``make routed-check``). The README gave 11.3 % as the SLVT share of
route-192g, which was most likely its LVT share. Its database is no longer
kept, so it was not read again.

The tree of route-192n differs from route-192g because the placement saw the
new blockage. Its skew at the registers is 25.1 ps, latency 237.0 to 262.1 ps
(tree builder's report).

5 Sign-off
==========

Run signoff-192n ended in SIGNOFF PASS in both modes and every corner, with
the die-area goal of the frozen outline in the limits:

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
   PASS  slack        36 of 36 items passed, 1035 s
   PASS  clocks       16 of 16 items passed, 3506 s
   SIGNOFF PASS rri: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its own checks (scan, X check, routed floorplan, bump map, port skew) passed
first. The main figures are listed below against the first recorded run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off command)
     - signoff-192r
     - signoff-192n
   * - Setup slack, func SS (ps)
     - +67.8
     - +52.9
   * - Hold slack, FF (ps)
     - +9.5
     - +9.6
   * - Clock skew (ps)
     - 44.9
     - 44.1
   * - Port register skew (ps)
     - 29.8
     - 17.3
   * - Router violations
     - 0
     - 0
   * - Static IR drop
     - 1.17 %
     - 1.17 % (8.2 mV)
   * - Power (mW)
     - 73.8
     - 73.6
   * - Die area (um2)
     - 36,956.2
     - 36,956.2
   * - Mutants, design and control
     - 100 %, 95 %
     - 100 %, 95 %

The control mutant that survives is still ``rri_rename.sv:363``, the R2
register's clock-gate enable stuck at 1, listed in the README with what was tried.

..
   ----------------------------------------------------------------------------
   spare-base.rst  Spare cells in the base of the 1 GHz grade
   ----------------------------------------------------------------------------

==========================================
Spare cells in the base of the 1 GHz grade
==========================================

1 Runs
======

The base is ``rri_1g`` laid out again with spare-cell islands (specification
section 15.1), in the outline and with the pins, period, kit and limits of
route-1g. Every layout run used eight threads. The runs of this record are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it ran
   * - route-1gs-a
     - ``make GRADE=1g layout`` at commit c587056: islands of one row, 68
       islands. Three grid points beside the checkpoint macros found no
       place within a pitch and were dropped.
   * - route-1gs-b
     - ``make GRADE=1g layout`` at commit e02504b: an island folds into two
       rows where one row does not fit beside a macro. Stages before the
       placement stage were not redone.
   * - signoff-1gs-a
     - ``make GRADE=1g signoff SIGNOFF_FLAGS=--record`` on route-1gs-b in a
       clean clone at commit d5ea1c0. It failed the electrical check and
       was stopped after the IR check (section 4).
   * - route-1gs
     - ``make GRADE=1g layout`` at commit 01e790d, with port buffers kept
       after global-route repair. Stages before global routing were not
       redone. This is the base.
   * - signoff-1gs
     - ``make GRADE=1g layout``, ``make layout`` (the frozen start of the pins
       and outline) and ``make GRADE=1g signoff SIGNOFF_FLAGS=--record`` in a
       clean clone at commit 01e790d, with an empty HOME and the locked
       limits beside it (section 5).

2 Islands
=========

Route-1gs-a placed 68 islands of one row. The own spare check (``make
GRADE=1g spare-check``) failed it on the distance from the registers to
the islands:

.. code-block:: text

   FAIL  register distance  25.97 um from u_ckpt.row_data\[33\]$_DFF_P_ to
         island 01 at (36.23, 27.81), limit 20 um; 48 registers over 20 um

All 48 were ``u_ckpt.row_data`` flops in the two channels between the
checkpoint macros, 4.0 um wide between halos, where a row of 5.78 um does
not fit, so the islands of that grid row were pushed north above the macros.
An island now folds into two rows of about 3 um where that is the nearer
clear place, and stays one row otherwise. Route-1gs-b and route-1gs have 69
islands, 11 of them folded, and the own check passes (route-1gs):

.. code-block:: text

   PASS  spare count        966 spares in 69 islands, 1.10 % of 87826
                            instances (standard cells and macros, fill, tap
                            and decap cells left out), 107.6 um2 or 0.86 % of
                            12573.6 um2 of standard-cell area
   PASS  island mix         69 islands of 14 cells each, as the settings list them
   PASS  register distance  16.89 um from u_operand.g_issue\[3\].op_q\[66\]$_DFF_P_
                            to the centre of island 43 at (164.11, 99.50),
                            limit 20 um, 11408 flops and latches outside the spares
   PASS  spare ties         1725 inputs on their island's tie nets, 69 flop
                            clocks on the core_clk tree, 966 outputs open or on
                            their tie nets

The spares by cell are 138 each of INVx2, NAND2x1 and NOR2x1 (LVT) and 69
each of AOI22x1, OAI22x1, XOR2x1, BUFx2, BUFx4 (LVT), SDFHx1, TIEHIx1 and
TIELOx1 (RVT). The routed picture ``doc/layout_routed_1g.png`` shows them as
69 boxes.

3 Layout
========

The routed layout of route-1gs, from the stage logs and the own checks,
beside route-1g:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - route-1gs
     - route-1g
   * - Standard cells
     - 87,806, of which 966 spares
     - 87,137
   * - Cell area
     - 12,573.6 um2
     - 12,548.2 um2
   * - Utilization of the L (band 44 to 48 %)
     - 47.1 %
     - 47.0 %
   * - Threshold mix
     - LVT 16.3 %, RVT 72.1 %, SLVT 11.6 %
     - LVT 15.8 %, RVT 73.2 %, SLVT 11.0 %
   * - SLVT scan flops, flip-flops, clock gates; banned cells
     - 0, 0, 0; none of the 117
     - 0, 0, 0; none of the 117
   * - Placement: cells, utilization, setup at SS, hold at FF
     - 80,631, 44.4 %, +54.4 ps, -6.7 ps
     - 79,387, 43.9 %, +31.6 ps, -6.7 ps
   * - Clock tree cells
     - 699
     - not recorded
   * - Flow's setup at SS, hold at FF
     - +33.4 ps, +10.7 ps
     - +41.7 ps, +11.4 ps
   * - Router's own check
     - 0 violations
     - 0 violations

The spares take 0.4 point of the L's utilization. The other differences come
from placing and repairing the netlist again around the islands: the same
synthesized netlist of 71,747 cells goes in.

4 Port buffers after repair
===========================

Signoff-1gs-a passed the own checks and every sign-off check up to the IR
drop but one:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 988 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between:
           dec_valid[0], dec_valid[1]

At the clock tree both inputs drove a repair buffer, which served as their
port buffer, so the tree stage gave them none of their own. The setup repair
of the global-route stage then took those buffers out on the path to the
registered ``dec_ready`` and joined each pin to an AND2 and an OR4. Route-1g
had kept them by chance. Under the grade's setting ``repair_port_buffers``
the global-route stage now gives such a port a kept buffer of its own after
the setup repair and repairs setup around it, and the ECO stage does the same
after its repair. Route-1gs added 2 buffers there and none in the ECO stage,
and every input now meets a buffer. The 900 MHz databases rebuilt with their
recorded sums after the change. The database, DEF and GDS of route-1gs are
the base's sums in ``eco/meco_base.sha256``:

.. code-block:: text

   2be1b84efb9797c6dae7c76bad1384c279e337b4501f0905710c5f9c3d515979  build/1g/layout/final.odb
   2fb5c09c1d3ae86418fa8fd573ae8940f24aa5498008900c2cc2087c58a8c9c1  build/1g/layout/final.def
   cd02224631153f70e35d42691a9bd3e6a3ca5bbdede1a2de330eecbea67c6104  build/1g/layout/final.gds

5 Recorded sign-off
===================

Run signoff-1gs built the kit, the synthesis, route-1gs and the 900 MHz
layout from nothing in a clean clone at commit 01e790d, and the base's
database, DEF and GDS came out with the sums above (``sha256sum -c
eco/meco_base.sha256`` passed). The own checks and the sign-off passed:

.. code-block:: text

   PASS scan
   PASS xcheck
   PASS routed
   PASS bump-map
   PASS port-skew
   PASS views
   PASS gate
   PASS spare-check
   PASS  frozen       4 of 4 items passed, 453 s
   PASS  electrical   13 of 13 items passed, 962 s
   PASS  slack        36 of 36 items passed, 978 s
   PASS  ir           2 of 2 items passed, 1614 s
   PASS  clocks       16 of 16 items passed, 2489 s
   SIGNOFF PASS rri_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures are those of ``rri_1g`` in ``runs/signoff.csv``, beside signoff-1g
of route-1g:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - signoff-1gs
     - signoff-1g
   * - Setup at SS, 1000 ps
     - +33.6 ps
     - +42.2 ps
   * - Hold (FF)
     - +10.5 ps
     - +11.5 ps
   * - Clock skew, port-register skew
     - 44.3 ps, 20.8 ps
     - 31.4 ps, 11.4 ps
   * - Own port-register check, SS and FF (largest distance from the mean)
     - 20.8 ps, 17.2 ps (issue ports)
     - 11.5 ps, 8.2 ps
   * - Power, IR drop
     - 80.5 mW, 1.27 % (8.9 mV)
     - 81.4 mW, 1.27 % (8.9 mV)
   * - Cells placed, cell area
     - 87,806, 12,573.6 um2
     - 87,137, 12,548.2 um2

The base is tagged ``rri-1g-base-1.3`` at commit 01e790d. The issue ports'
registers spread further about their mean in this tree than in route-1g's
(29.4 ps at SS across the 804 registers), and stay within the 30 ps bound of
the mean.

..
   ----------------------------------------------------------------------------
   route-192s.rst  Pre-ECO layout on the installed kit
   ----------------------------------------------------------------------------

=====================================
Pre-ECO layout on the installed kit
=====================================

1 Runs
======

The runs of this record are listed below. Every layout run used eight
threads and went from the synthesized netlist of the frozen RTL (commit
fcb4679) to the merged GDS. The outline, floorplan, macro places and pins
are those of route-192n.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it ran
   * - route-192n
     - The layout of release 1.0 (``runs/route-192n.rst``), whose synthesis
       and layout kept every SLVT flip-flop, scan flop and clock gate out.
   * - route-192s
     - ``make layout`` at commit 12453e7, with only the platform's weak-cell
       list (the x1p and xp sizes) kept out. A second ``make layout`` from a
       clean clone at commit f74ba92 wrote a database, DEF and GDS with the
       same SHA-256 sums (``runs/rri-pre-eco.rst``).
   * - signoff-192s
     - ``signoff run signoff/rri.toml --record`` in that clean clone, after
       the own checks, at commit f74ba92.

2 Cells that the later kit bans
===============================

Release 1.0 kept SLVT flip-flops and clock gates out of synthesis and layout
because a later kit release bans them. The specification has that release
reach the block after the first sign-off, so the ban is the ECO's to apply,
and the installed kit allows them. Synthesis and layout now keep out only
the platform's own weak-cell list, the x1p and xp sizes, which the platform's
configuration keeps out to ease congestion. No run showed another reason to
keep an SLVT register or clock gate out: hold at FF, leakage and every own
check passed with them in.

Synthesis mapped 54 registers to SLVT flip-flops and every clock gate to the
RVT cell that it names. The layout's repair and sizing then took more
registers and clock gates to SLVT. The routed layout holds the SLVT
sequential cells below, from ``make routed-check``. Every register is a scan
flop after the scan swap, so no plain SLVT flip-flop remains.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Unit
     - SLVT scan flops
     - SLVT flip-flops
     - SLVT clock gates
   * - ``u_ckpt``
     - 18
     - 0
     - 1
   * - ``u_core_rst_sync``
     - 1
     - 0
     - 0
   * - ``u_dispatch``
     - 0
     - 0
     - 1
   * - ``u_freelist``
     - 0
     - 0
     - 24
   * - ``u_iq``
     - 104
     - 0
     - 29
   * - ``u_operand``
     - 0
     - 0
     - 12
   * - ``u_regport``
     - 1
     - 0
     - 2
   * - ``u_rename``
     - 5
     - 0
     - 7
   * - Total
     - 129
     - 0
     - 76

By size, the 76 SLVT clock gates are 39 ICGx2, 4 ICGx3, 2 ICGx4, 1
ICGx5p33DC, 2 ICGx6p67DC and 28 ICGx8DC cells.

3 Results
=========

The table gives the flow's figures of both layouts.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure (the flow's own timing and checks)
     - route-192n
     - route-192s
   * - Synthesized cells (SLVT share)
     - 72,035 (-)
     - 71,949 (5.7%)
   * - Routed cells, taps and fill aside
     - 87,904
     - 85,201
   * - Utilization of the L
     - 46.9%
     - 45.9%
   * - Threshold mix, LVT / RVT / SLVT
     - 11.3% / 79.5% / 9.2%
     - 10.8% / 83.8% / 5.4%
   * - Setup WNS at SS after the last repair (ps)
     - +28.3
     - +20.5
   * - Hold WNS at FF (ps)
     - +10.2
     - +10.0
   * - Router's own check after detailed routing
     - 0 markers
     - 0 markers
   * - Port register skew, worst off the mean, SS / FF (ps)
     - 18.6 / 13.7
     - 20.3 / 10.1

With SLVT registers allowed the repair needed fewer buffers and fewer SLVT
gates, so the routed design is 2,703 cells smaller and its SLVT share fell
from 9.2% to 5.4%. The worst port register off its clock's mean at SS is
``br_`` (+20.3 ps), a branch-port register behind a gate, within the
specification's 30 ps and the 25 ps aimed at for this database.

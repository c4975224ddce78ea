..
   ----------------------------------------------------------------------------
   rri-pre-eco.rst  Tagged pre-ECO databases of rri
   ----------------------------------------------------------------------------

===============================
Tagged pre-ECO databases of rri
===============================

1 Databases
===========

Each pre-ECO database is the routed layout that a recorded sign-off of
``rri`` judged and that the kit-update ECO starts from. ``make layout`` at its
commit, with the thread count below, rebuilds it. A checkout of main carries
no tags, so each tag is given with its commit. The table lists the database,
DEF and GDS of each with their SHA-256 sums.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Release 1.1 (route-192s)
     - Release 1.0 (route-192n)
   * - Tag and commit
     - ``rri-pre-eco-1.1``, f74ba92
     - ``rri-pre-eco``, c50a0a4
   * - Recorded sign-off
     - signoff-192s
     - signoff-192n
   * - Layout threads
     - 8
     - 8
   * - ``build/layout/final.odb``
     - 806681a28e130f05275ec3de2cffa950b7597d78d61bb51fee6e62f58d519885
     - 3c9f8aa9cfc872ce8142846e1c76e0b532d797694f05377bc446d064d2d6d39b
   * - ``build/layout/final.def``
     - f8ad5bb1ead6219f27bdaff7bdcf055be3373257705ed61c6e5a3e64b213c75d
     - 42e3a9ff015b8fd37eecfcb8954dd5b5096d67f318bf691b9ce69b1b98f8b6c6
   * - ``build/layout/final.gds``
     - 2fc1b35f42a45760cf8f87b68e726e61e0f6ee1b5f27715842bbd628a6b6c75e
     - 57b8499668c0dc460815a03f1267e160f1a9e2647c96184ebf8c4c0c8db3f4fd

The thread count is ``THREADS`` in the tools' make include. Every stage
hashes the router's command line, so another count is another layout.

2 Release 1.1
=============

Two builds gave the sums of route-192s. The first was ``make layout`` in the
working checkout at commit 12453e7. The second was a clean clone at commit
f74ba92 with an empty build folder, in which ``make layout`` ran before the
own checks and the recorded sign-off signoff-192s. The one commit between
them changes only the own routed check, its tests and the ECO's make
include, none of which the layout reads.

3 Rebuild after the 1 GHz grade's changes
==========================================

The 1 GHz grade changed scripts that ``rri`` shares: the flow's common
script (the ``flow_timer`` setting, the sign-off's extraction and a hook for
a grade's settings), the layout make include (a grade's extra stage inputs),
the synthesis script (a kit's RC file), the scan stitching (a synchronizer's
first stage before a change of clock) and the top Makefile. Each change sits
behind a setting whose default is the former behaviour, but for the scan
stitching's rule, which moves no flop of ``rri``. Four builds gave the
recorded sums of route-192s for the database, DEF and GDS:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Build
     - What ran
   * - Working checkout, scripts of commit ff86467
     - ``make layout eco``: synthesis and every layout and ECO stage again.
       The post-ECO database, DEF and GDS of eco-2 also came out with their
       recorded sums (277845c6…, 23d5490a…, c5b52981…).
   * - Clean clone at commit ea10dd6
     - ``make layout`` from an empty build folder, before the grade's run
       signoff-1g-a (``runs/route-1g.rst``), which needs this DEF for its
       frozen pins and outline.
   * - Working checkout at commit 11905fa, after the last shared change
     - ``make layout eco``: the scan stitching ran again and wrote the same
       database, so no later layout or ECO stage had new inputs. All six
       sums stayed as recorded.
   * - Clean clone at commit 11905fa
     - ``make layout`` from an empty build folder, before the recorded
       sign-off signoff-1g.

4 Release 1.0
=============

Three builds gave the sums of route-192n. The first was ``make layout`` in
the working checkout. The second was a clean clone at commit c79d80e, built
from an empty build folder by ``make signoff`` (run signoff-192n), whose
database and DEF had the same sums. Its GDS differed only in the time stamps
of its 291 cell records, so the GDS writer now leaves them out (commit
c50a0a4). The third was that clone checked out at c50a0a4, where ``make
layout`` redid only the GDS and gave the sum above. The flow scripts of
c79d80e and c50a0a4 differ only in that GDS writer, so the sign-off of
signoff-192n holds for the database at c50a0a4. Release 1.0 stays buildable
at commit c62b0c9 (tag ``v1.0``).

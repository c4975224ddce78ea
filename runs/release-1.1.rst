..
   ----------------------------------------------------------------------------
   release-1.1.rst  Release 1.1 of rri and rri_eco
   ----------------------------------------------------------------------------

===============================
Release 1.1 of rri and rri_eco
===============================

1 Runs
======

Release 1.1 signs off the pre-ECO layout on the installed kit (route-192s)
and judges its kit-update ECO (eco-2) under the updated kit. The release runs
of the sign-off command were made in clean clones with an empty build folder
and the locked limits beside them, with the release bars applied
(``--release``: nothing may be open, and the main figures must lie within 2%
of ``runs/signoff.csv``). The tag ``v1.1`` marks commit 3492a95, which adds
this record, and a checkout of main carries no tags.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it ran
   * - signoff-192s
     - The record of ``rri``: the own checks and ``signoff run
       signoff/rri.toml --record`` in a clean clone at commit f74ba92
   * - eco-so-2
     - The record of ``rri_eco``: ``make eco-checks`` and ``signoff run
       signoff/rri_eco.toml --record`` in a clean clone at commit f781751
   * - rel-rri-1.1
     - ``signoff run signoff/rri.toml --release`` in a clean clone at commit
       3e5becd, after ``make layout views eco-checks``
   * - rel-rri-eco-1.1
     - ``make eco-checks`` and ``signoff run signoff/rri_eco.toml --release`` in
       the clean clone of eco-so-2, brought to commit e7eded0, which adds the
       record of eco-so-2

The databases of the three clean clones and of the working checkout had the
same SHA-256 sums: the pre-ECO database, DEF and GDS of
``runs/rri-pre-eco.rst``, and the post-ECO database, DEF and GDS below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - SHA-256
   * - ``build/eco/final.odb``
     - 277845c66ae727e11d786127c8daea67d9c0e77b2763405674ed3a40f061b61f
   * - ``build/eco/final.def``
     - 23d5490a46231dbdac5ec63c8a39299c635472ff6f8c3eddecf34dc44f714038
   * - ``build/eco/final.gds``
     - c5b529812fc971ff5490f13d1f1292336484b6c9b964cb380f998a29f8b30c3a

2 Results
=========

Run rel-rri-1.1 ended in SIGNOFF PASS. Its figures equal those of the
recorded run signoff-192s, against which the record check held them, and the
lock check found the locked limits unchanged:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rri: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run rel-rri-eco-1.1 ended in SIGNOFF FAIL. Under the release bars an open
item fails, and its one open item is the logic item of the frozen check,
listed in ``signoff/pending``:

.. code-block:: text

   FAIL  frozen       4 of 5 items passed, 571 s
           fail logic: 11501 changes: iss3_slot[4] (its cell or an input differs), ...
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL rri_eco (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults

The other 29 checks passed, lock and record among them, and the figures
equal those of eco-so-2. The miss and its reason are those of
``signoff/pending``. The frozen check reads the pre-ECO netlist with the
updated kit's Liberty, which lacks the 205 cells that the ECO swapped, and
the same check with the installed Liberty passed all five items
(``runs/eco-2.rst``, section 6). ``make eco-results`` stands in for it: no
banned cell in the GDS, the 20 macros and 1,598 pins unchanged, and all
90,099 standard cells unmoved.

The table gives the main figures of both release runs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - rel-rri-1.1
     - rel-rri-eco-1.1
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL (frozen logic, listed)
   * - Setup slack (ps)
     - +40.6
     - +16.7
   * - Hold slack (ps)
     - +8.5
     - +7.0
   * - Power (mW)
     - 73.0
     - 73.4
   * - Cell area (um2)
     - 12,268.5
     - 12,300.2

``make signoff`` in one call was not run from a clean checkout for this
release. Its two halves were: the own checks and the sign-off of ``rri``
(signoff-192s), and ``make eco-checks`` with the sign-off of ``rri_eco``
(eco-so-2), each in a clean clone, and the release runs repeated their
figures.

Lock of these runs
==================

Both release runs compared the project's copies with a lock of two limits
files, ``rri.limits.toml`` and ``rri_eco.limits.toml``, and no locked
testbench (``PASS lock 2 of 2 items``). The lock now also holds
``rri_1g.limits.toml`` and the testbench of this release (``tb/rri_tb.sv``,
``tb/rri_ref_pkg.sv``). A checkout of release 1.1 (commit ef9a589) still
builds its databases, but its lock check fails beside the current lock,
because that checkout has no copy of the grade's limits file. Run at commit
ef9a589 beside the current lock, ``signoff run signoff/rri.toml --only
lock`` gave:

.. code-block:: text

   FAIL  lock         2 of 3 items passed, 0 s
           fail files: 1 of 5 locked files are missing or changed: signoff/rri_1g.limits.toml

The release runs of release 1.1 stand on the lock of two files.

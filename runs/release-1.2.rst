..
   ----------------------------------------------------------------------------
   release-1.2.rst  Release 1.2 of rri, rri_eco and rri_1g
   ----------------------------------------------------------------------------

========================================
Release 1.2 of rri, rri_eco and rri_1g
========================================

1 Run
=====

Release 1.2 adds the 1 GHz grade ``rri_1g`` on the updated kit to the two
configurations of release 1.1: ``rri``, the 900 MHz layout on the installed
kit (route-192s), and ``rri_eco``, its kit-update ECO (eco-2). All three
release runs of the sign-off command came from one call of ``make signoff``
in one clean clone, with the release bars applied (``--release``: nothing may
be open, and the main figures must lie within 2% of ``runs/signoff.csv``).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it ran
   * - rel-1.2
     - ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of main at
       commit 7d99496, with an empty build folder, an empty HOME and the
       locked limits beside it, from 19:40 to 23:08 UTC on 2026-12-24. In
       this order, from nothing built: synthesis and layout of ``rri``, its
       seven own checks, the sign-off of ``rri`` (rel-rri-1.2); the ECO, its
       six own checks (``make eco-checks``), the sign-off of ``rri_eco``
       (rel-rri-eco-1.2); the grade's kit, synthesis and layout, its seven
       own checks and the sign-off of ``rri_1g`` (rel-rri-1g-1.2)
   * - rel-rri-1.2
     - ``signoff run signoff/rri.toml --release``, within rel-1.2
   * - rel-rri-eco-1.2
     - ``signoff run signoff/rri_eco.toml --release``, within rel-1.2
   * - rel-rri-1g-1.2
     - ``signoff run signoff/rri_1g.toml --release``, within rel-1.2

The call ran every part after a failed one, as ``make signoff`` does, and
its status is a failure if any part failed. Its one failure is the listed
miss of ``rri_eco`` (section 2). Against commit 11905fa, at which the
grade was recorded (signoff-1g), commit 7d99496 changes documents and run
records, adds the grade's figures to ``runs/signoff.csv``, and adds one test
to ``make views-tests``: every clock-to-output arc of the timing models must
get faster from SS to TT to FF. That test ran among the own checks of
``rri`` (on the pre- and post-ECO views) and of ``rri_1g``, and passed on
all 1,948 tables of each:

.. code-block:: text

   pre: 1948 clock-to-output tables; SS 166.9 to 613.2 ps, TT 119.1 to 417.8 ps, FF 91.3 to 309.2 ps
   post: 1948 clock-to-output tables; SS 173.8 to 639.7 ps, TT 123.0 to 435.0 ps, FF 93.7 to 321.3 ps
   grade: 1948 clock-to-output tables; SS 166.2 to 604.5 ps, TT 121.2 to 420.2 ps, FF 94.5 to 318.2 ps

The databases that the call built had the same SHA-256 sums as the recorded
ones: the pre-ECO database, DEF and GDS of ``runs/rri-pre-eco.rst``, the
post-ECO ones of ``runs/release-1.1.rst``, and the grade's of the recorded
run signoff-1g (clean clone at commit 11905fa):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - SHA-256
   * - ``build/layout/final.odb``
     - 806681a28e130f05…, as ``runs/rri-pre-eco.rst``
   * - ``build/eco/final.odb``
     - 277845c66ae727e11d786127c8daea67d9c0e77b2763405674ed3a40f061b61f
   * - ``build/eco/final.def``
     - 23d5490a46231dbdac5ec63c8a39299c635472ff6f8c3eddecf34dc44f714038
   * - ``build/eco/final.gds``
     - c5b529812fc971ff5490f13d1f1292336484b6c9b964cb380f998a29f8b30c3a
   * - ``build/1g/layout/final.odb``
     - 65ab6ab8b6a163115e8033b83a65cd3138a76c778160e51ef8e5b0b3199f9dcf
   * - ``build/1g/layout/final.def``
     - 5fb736cfd43bbf31e2cb6fba0e9bfd69389254c25be47b13774cdf26a8a68d73
   * - ``build/1g/layout/final.gds``
     - 884b6699432e3b5642ccdf68f2c3a9add63ca7492b5106344a1fdec64e829851

2 Results
=========

Run rel-rri-1.2 ended in SIGNOFF PASS, after the own checks scan, xcheck,
routed, bump-map, port-skew, views and gate had passed. The lock check found
the three locked limits files and the locked testbench unchanged, and the
record check held its figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  sdc          23 of 23 items passed, 4076 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rri: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run rel-rri-eco-1.2 ended in SIGNOFF FAIL, after the own checks scan,
xcheck, routed, bump-map, port-skew and results had passed. Under the
release bars an open item fails, and its one open item is the logic item of
the frozen check, listed in ``signoff/pending`` with a reason that starts
with 'tool:'. This run was also that item's try with the current sign-off
command (signoff 1.6d), and it stayed open with the same 11,501 changes:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   FAIL  frozen       4 of 5 items passed, 456 s
           fail logic: 11501 changes: iss3_slot[4] (its cell or an input differs), ...
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL rri_eco (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults

The other 29 checks passed, and the figures equal those of eco-so-2. Listing
the 205 swapped instances under ``frozen.except`` was tried as well (run
eco-frozen-except, ``runs/eco-2.rst`` section 6): 11,296 changes remained,
the registers and latches that the swapped cells feed or clock, so no
exception is kept. ``make eco-results``, which passed within rel-1.2, stands
in for the item: no banned cell in the GDS, the 20 macros and 1,598 pins
unchanged, and all 90,099 standard cells unmoved.

Run rel-rri-1g-1.2 ended in SIGNOFF PASS at 1000 ps on the updated kit,
after the own checks scan, xcheck, routed, bump-map, port-skew, views and
gate had passed. Its frozen check held the ports, pins, pin order and outline
to the routed DEF of ``rri`` that the same call had built:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 398 s
   PASS  sdc          23 of 23 items passed, 3196 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rri_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults

The recorded run signoff-1g counted 29 passed checks, with the record check
not applicable there (``--record`` writes the figures that it reads); here
the record check passed as the thirtieth.

The call's own status was a failure (``make: *** [Makefile:255: signoff]
Error 1``), from the one listed miss of ``rri_eco`` alone: every own check of
the three parts passed, and the other two sign-offs passed.

3 Against the README
====================

The table gives the main figures of the three release runs beside the
README's targets table, which names the recorded runs signoff-192s,
eco-so-2 and signoff-1g.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - rel-rri-1.2
     - rel-rri-eco-1.2
     - rel-rri-1g-1.2
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL (frozen logic, listed)
     - SIGNOFF PASS
   * - Period (ps)
     - 1111
     - 1111
     - 1000
   * - Setup slack at SS (ps)
     - +40.6
     - +16.7
     - +42.2
   * - Hold slack (ps, at FF)
     - +8.5
     - +7.0
     - +11.5
   * - Clock skew (ps)
     - 40.9
     - 36.1
     - 31.4
   * - Port-register skew (ps)
     - 19.8
     - 16.3
     - 11.4
   * - Power (mW)
     - 73.0
     - 73.4
     - 81.4
   * - Static IR drop
     - 1.16% (8.1 mV)
     - 1.16% (8.1 mV)
     - 1.27% (8.9 mV)
   * - Synthesized cells
     - 71,929
     - 71,929
     - 71,747
   * - Cell area (um2)
     - 12,268.5
     - 12,300.2
     - 12,548.2
   * - Mutants, control mutants
     - 100%, 95%
     - 100%, 95%
     - 100%, 95%
   * - Lines and branches covered
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%

Every figure equals the README's for the recorded run of the same
configuration (signoff-192s, eco-so-2, signoff-1g), and the record check of
each run held its main figures within 2% of ``runs/signoff.csv``. The
verdicts are those that the README states: ``rri`` and ``rri_1g`` signed
off, ``rri_eco`` open on the frozen check's logic item alone.

4 Lock of these runs
====================

The three release runs compared the project's copies with the lock of three
limits files (``rri.limits.toml``, ``rri_eco.limits.toml``,
``rri_1g.limits.toml``) and the testbench of release 1.1 (``tb/rri_tb.sv``,
``tb/rri_ref_pkg.sv``), five files in all. Release 1.1's runs stood on a lock
of two files (``runs/release-1.1.rst``).

5 Tag
=====

The tag ``v1.2`` marks commit 40215fa, which adds this record. The commits between 7d99496 and it change only documents, run
records and the wording of the reason in ``signoff/pending``
(``git diff --stat 7d99496 v1.2``), so the release runs stand for it. A
checkout of main carries no tags.

6 Beside a later lock
=====================

Release 1.3 adds ``rri_1g_meco.limits.toml`` to the lock. A clean checkout of
40215fa (tag ``v1.2``), with the lock of 2026-12-25 beside it, fails the lock
check on that file alone (``signoff lock``, run lock-v1.2):

.. code-block:: text

   fail files: 1 of 6 locked files are missing or changed: signoff/rri_1g_meco.limits.toml
   pass pending: 0 pending rows are not on the locked list
   LOCK FAIL

Its databases still rebuild at the tag, and the runs of this record used the
lock of five files listed in section 4.

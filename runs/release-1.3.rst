..
   ----------------------------------------------------------------------------
   release-1.3.rst  Release 1.3 of rri, rri_eco, rri_1g and rri_1g_meco
   ----------------------------------------------------------------------------

======================================================
Release 1.3 of rri, rri_eco, rri_1g and rri_1g_meco
======================================================

1 Run
=====

Release 1.3 gives the 1 GHz grade's base spare-cell islands (``rri_1g``,
route-1gs) and takes revision 2 of the register port and rename on that base
by a metal-only ECO, as the fourth configuration ``rri_1g_meco`` (meco-2).
The other two configurations are those of release 1.2: ``rri``, the 900 MHz
layout on the installed kit (route-192s), and ``rri_eco``, its kit-update ECO
(eco-2). All four release runs of the sign-off command came from one call of
``make signoff`` in one clean clone, with the release bars applied
(``--release``: nothing may be open, and the main figures must lie within 2%
of ``runs/signoff.csv``).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it ran
   * - rel-1.3
     - ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of main at
       commit 1ad90ee, with an empty build folder, an empty HOME and the
       locked limits beside it, from 07:04 to 10:26 UTC on 2026-12-25. In
       this order, from nothing built: synthesis and layout of ``rri``, its
       seven own checks, the sign-off of ``rri`` (rel-rri-1.3); the ECO, its
       six own checks (``make eco-checks``), the sign-off of ``rri_eco``
       (rel-rri-eco-1.3); the grade's kit, synthesis and layout with the
       spare islands, its eight own checks and the sign-off of ``rri_1g``
       (rel-rri-1g-1.3); the patched copy of revision 2, its synthesis, the
       metal-only ECO on the base that the call had just built, its nine own
       checks and the sign-off of ``rri_1g_meco`` (rel-rri-1g-meco-1.3)
   * - rel-rri-1.3
     - ``signoff run signoff/rri.toml --release``, within rel-1.3
   * - rel-rri-eco-1.3
     - ``signoff run signoff/rri_eco.toml --release``, within rel-1.3
   * - rel-rri-1g-1.3
     - ``signoff run signoff/rri_1g.toml --release``, within rel-1.3
   * - rel-rri-1g-meco-1.3
     - ``signoff run signoff/rri_1g_meco.toml --release``, within rel-1.3

The call ran every part after a failed one, as ``make signoff`` does, and
its status is a failure if any part failed. Its two failures are the listed
misses of ``rri_eco`` and ``rri_1g_meco`` (section 2). Commit 1ad90ee adds
the 18 figures of the recorded run meco-so-2 to ``runs/signoff.csv`` to
commit 2cb2cc6, at which ``rri_1g_meco`` was recorded; it changes nothing
else.

The databases that the call built have the SHA-256 sums of the recorded
ones: the pre-ECO database of ``runs/rri-pre-eco.rst``, the post-ECO ones
of ``runs/release-1.1.rst``, the grade's base of ``eco/meco_base.sha256``
(the tagged base of signoff-1gs) and the ECO's of meco-so-2
(``runs/meco-1.rst``, section 5.3):

.. list-table::
   :header-rows: 1
   :widths: 34 66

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
     - 2be1b84efb9797c6dae7c76bad1384c279e337b4501f0905710c5f9c3d515979
   * - ``build/1g/layout/final.def``
     - 2fb5c09c1d3ae86418fa8fd573ae8940f24aa5498008900c2cc2087c58a8c9c1
   * - ``build/1g/layout/final.gds``
     - cd02224631153f70e35d42691a9bd3e6a3ca5bbdede1a2de330eecbea67c6104
   * - ``build/1g_meco/layout/meco.odb``
     - 1170edbb791d99433529f3e7e2106ef68f1acae7edd6c42fdc5d7285508f3e0a
   * - ``build/1g_meco/layout/meco.def``
     - 8db0226bb3ef5852a445dcbf8e220de0ad68a5e7f48c32b4800150c1c2dcadd9
   * - ``build/1g_meco/layout/meco.gds``
     - d9cbc897b8e0cb9c90ee0d2a966a4b1f0ca16a3f5b6bbffd8737e3319f786988

2 Results
=========

Run rel-rri-1.3 ended in SIGNOFF PASS, after the own checks scan, xcheck,
routed, bump-map, port-skew, views and gate had passed. The lock check found
the six locked files unchanged, and the record check held its figures to
``runs/signoff.csv``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  sdc          23 of 23 items passed, 3278 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rri: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run rel-rri-eco-1.3 ended in SIGNOFF FAIL, after the own checks scan,
xcheck, routed, bump-map, port-skew and results had passed. Under the
release bars an open item fails, and its one open item is the logic item of
the frozen check, listed in ``signoff/pending`` with a reason that starts
with 'tool:'. The run was that item's next try (signoff 1.6d), and it stayed
open with the same 11,501 changes:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   FAIL  frozen       4 of 5 items passed, 342 s
           fail logic: 11501 changes: iss3_slot[4] (its cell or an input differs), ...
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL rri_eco (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults

The other 29 checks passed, and ``make eco-results`` (the own check
``results``) stands in for the item as before.

Run rel-rri-1g-1.3 ended in SIGNOFF PASS at 1000 ps on the updated kit, on
the base with spare cells, after the own checks scan, xcheck, routed,
bump-map, port-skew, views, gate and spare-check had passed. The spare
check counted 966 spares in 69 islands, 1.10% of 87,826 instances, with
every register within 16.89 um of an island. Its frozen check held the
ports, pins, pin order and outline to the routed DEF of ``rri`` that the
same call had built:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 325 s
   PASS  sdc          23 of 23 items passed, 2010 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rri_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults

Run rel-rri-1g-meco-1.3 ended in SIGNOFF FAIL, after the own checks scan,
xcheck, routed, bump-map, port-skew, views, gate, spare-check and
meco-results had passed; the last found every one of the base's 584,493
instances in place and 21 spares renamed in place, and the spare check 945
spares left. Its one failed check is its listed tool item, the equivalence
check's registers item, whose undecided points fail under the release bars
as they are open in a plain run; they are the same 11 population counts as
in meco-so-2:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 377 s
   ERROR equiv        5 of 6 items passed, 667 s
           error registers: 11 of 11436 registers' next states are undecided: u_freelist.pop_q[10],
           u_freelist.pop_q[11], u_freelist.pop_q[12], u_freelist.pop_q[15], u_freelist.pop_q[16] and 6 more
   PASS  rtl          7 of 7 items passed, 673 s
   PASS  sdc          23 of 23 items passed, 2183 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL rri_1g_meco (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults

The frozen check passed ports, pins, pin order, outline and base layers
against the base's final DEF that the same call had built, and the goals
held both fixed-start rates at 4.0. The own population-count proof that
stands in for the equivalence item (``make GRADE=1g_meco count-proof``,
``runs/meco-1.rst`` section 6) joined the own checks at commit d6b8d79,
after this call's commit, so the call did not run it. Run count-proof-2,
``make GRADE=1g_meco count-proof`` in the same clone after the call, with
the proof's files of commit d443eda, proved all 28 counts on this call's
two netlists and failed on the changed copy:

.. code-block:: text

   count-proof: PASS: every one of 8 groups proved (4 in each of 2 netlists)
   count-proof: mutate: u_freelist._21716_ (FAx1_ASAP7_75t_L, outputs CON and SN swapped), the driver of u_freelist.pop_q[15]$_DFF_P_/D
   count-proof: changed copy: FAIL count_proof/mutated.v group 2: undecided, more than 2000000 terms

The call's own status was a failure (``make: *** [Makefile:273: signoff]
Error 1``), from the two listed misses alone: every own check of the four
parts passed, and the other two sign-offs passed.

3 Against the README
====================

The table gives the main figures of the four release runs beside the
README's targets table, which names the recorded runs signoff-192s,
eco-so-2, signoff-1gs and meco-so-2.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Figure
     - rel-rri-1.3
     - rel-rri-eco-1.3
     - rel-rri-1g-1.3
     - rel-rri-1g-meco-1.3
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL (frozen logic, listed)
     - SIGNOFF PASS
     - SIGNOFF FAIL (equiv registers, listed)
   * - Period (ps)
     - 1111
     - 1111
     - 1000
     - 1000
   * - Setup slack at SS (ps)
     - +40.6
     - +16.7
     - +33.6
     - +33.6
   * - Hold slack (ps, at FF)
     - +8.5
     - +7.0
     - +10.5
     - +9.0
   * - Clock skew (ps)
     - 40.9
     - 36.1
     - 44.3
     - 44.3
   * - Port-register skew (ps)
     - 19.8
     - 16.3
     - 20.8
     - 20.7
   * - Power (mW)
     - 73.0
     - 73.4
     - 80.5
     - 83.2
   * - Static IR drop
     - 1.16% (8.1 mV)
     - 1.16% (8.1 mV)
     - 1.27% (8.9 mV)
     - 1.33% (9.3 mV)
   * - Synthesized cells
     - 71,929
     - 71,929
     - 71,747
     - 71,760
   * - Cell area (um2)
     - 12,268.5
     - 12,300.2
     - 12,573.6
     - 12,573.6
   * - Sustained renames and issues a cycle
     - 4.0, 4.0
     - 4.0, 4.0
     - 4.0, 4.0
     - 4.0, 4.0; with ``bank_fixed`` 4.0, 4.0
   * - ECO changes (frozen check)
     - -
     - 301 added, 205 resized, 1,079 nets rerouted
     - -
     - 21 added and 21 removed by name (renamed spares), none resized or moved, 51 nets rerouted
   * - Mutants, control mutants
     - 100%, 95%
     - 100%, 95%
     - 100%, 95%
     - 100%, 95%
   * - Lines and branches covered
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%

Every figure equals the README's for the recorded run of the same
configuration (signoff-192s, eco-so-2, signoff-1gs, meco-so-2), and the
record check of each run held its main figures within 2% of
``runs/signoff.csv``. The verdicts are those that the README states: ``rri``
and ``rri_1g`` signed off, ``rri_eco`` open on the frozen check's logic item
alone, and ``rri_1g_meco`` open on the equivalence check's registers item
alone.

4 Lock of these runs
====================

The four release runs compared the project's copies with the lock of four
limits files (``rri.limits.toml``, ``rri_eco.limits.toml``,
``rri_1g.limits.toml``, ``rri_1g_meco.limits.toml``) and the testbench of
release 1.1 (``tb/rri_tb.sv``, ``tb/rri_ref_pkg.sv``), six files in all, and
found none missing or changed. Release 1.2's runs stood on a lock of five
files, and its checkout fails beside this lock on the new limits file alone
(``runs/release-1.2.rst``, section 6).

5 Tag
=====

The tag ``v1.3`` marks commit 1c95eff, which adds this record. Between 1ad90ee and
it, commits d6b8d79 and d443eda add the own population-count proof with its
tests, its make targets and its place among the own checks of
``rri_1g_meco``; they change no source, constraint, layout script or
sign-off configuration, so no database, view or sign-off result of the four
configurations changes.
The other commits change documents, run records and the wording of a
reason in ``signoff/pending`` (``git diff --stat 1ad90ee v1.3``). A checkout
of main carries no tags.

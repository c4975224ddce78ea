..
   ----------------------------------------------------------------------------
   release-1.0.rst  Release 1.0 of rri and rri_eco
   ----------------------------------------------------------------------------

===============================
Release 1.0 of rri and rri_eco
===============================

1 Runs
======

Release 1.0 is tagged ``v1.0``. The release runs of the sign-off command were
made on the databases listed below, at commit 6a06f01, with the release bars
applied (``--release``: nothing may be open, and the main figures must lie
within 2% of ``runs/signoff.csv``).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it ran
   * - rel-rri
     - ``signoff run signoff/rri.toml --release`` on the tagged pre-ECO
       database (``rri-pre-eco``, route-192n)
   * - rel-rri-eco
     - ``signoff run signoff/rri_eco.toml --release`` on the post-ECO
       database of eco-1, with the updated kit

2 Results
=========

Run rel-rri ended in SIGNOFF PASS. Its figures equal those of the recorded
run signoff-192n, against which the record check held them:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rri: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run rel-rri-eco ended in SIGNOFF FAIL. Under the release bars an open item
fails, and its one open item is the frozen check of ``signoff/pending``:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 227 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL rri_eco (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults

The other 29 checks passed, the record check included. The listed miss and
its reason are those of ``signoff/pending``. The ECO changed no instance, so
the post-ECO DEF is the pre-ECO DEF byte for byte, and the frozen check
refuses to compare a layout with itself. ``make eco-results`` stands in: no
banned cell in the GDS, the 20 macros and 1,598 pins unchanged, and all
92,802 standard cells unmoved (``runs/eco-kit.rst``).

..
   ----------------------------------------------------------------------------
   rri-pre-eco.rst  Tagged pre-ECO database of rri
   ----------------------------------------------------------------------------

==============================
Tagged pre-ECO database of rri
==============================

The pre-ECO database is the routed layout of run route-192n, which the
recorded sign-off signoff-192n judged (``runs/route-192n.rst``). Its commit
carries the tag ``rri-pre-eco``, and ``make layout`` at that commit with the
thread count below rebuilds it. The database, DEF and GDS are listed below
with their SHA-256 sums.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Tag and commit
     - ``rri-pre-eco``, c50a0a4
   * - Layout threads
     - 8 (``THREADS`` in the tools' make include; every stage hashes the
       router's command line, so another count is another layout)
   * - ``build/layout/final.odb``
     - 3c9f8aa9cfc872ce8142846e1c76e0b532d797694f05377bc446d064d2d6d39b
   * - ``build/layout/final.def``
     - 42e3a9ff015b8fd37eecfcb8954dd5b5096d67f318bf691b9ce69b1b98f8b6c6
   * - ``build/layout/final.gds``
     - 57b8499668c0dc460815a03f1267e160f1a9e2647c96184ebf8c4c0c8db3f4fd

Three builds gave these sums. The first was ``make layout`` in the working
checkout. The second was a clean clone at commit c79d80e, built from an empty
build folder by ``make signoff`` (run signoff-192n), whose database and DEF
had the same sums. Its GDS differed only in the time stamps of its 291 cell
records, so the GDS writer now leaves them out (commit c50a0a4). The third
was that clone checked out at the tagged commit, where ``make layout`` redid
only the GDS and gave the sum above. The flow scripts of c79d80e and c50a0a4
differ only in that GDS writer, so the sign-off of signoff-192n holds for the
tagged database.

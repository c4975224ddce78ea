..
   ----------------------------------------------------------------------------
   mend-1.rst  Mend of three design faults, laid out in every configuration
   ----------------------------------------------------------------------------

================================================================
Mend of three design faults, laid out once in each configuration
================================================================

1 Faults and causes
===================

Three faults of the frozen RTL were found after release 1.3 and mended in one
change, ``eco/mend_rtl.patch``, with its testbench change
``eco/mend_tb.patch`` (and ``eco/mend_rev2_tb.patch`` for revision 2). Each is
listed below with its cause and mend.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Fault
     - Cause
     - Mend
   * - One replay in a conflict-free stream of ALU ops leaves every later
       cycle passing two ops and replaying two (2.000 renames and issues a
       cycle), for as long as the stream lasts. With ``bank_fixed`` set, a
       stream with branches drops to about 3.33 after one replay.
     - A destination's bank followed its lane and the rotating
       ``bank_start``, while its issue port followed the group's classes.
       The replayed op, now oldest on its port, was granted with ops of the
       next group, and one of them booked the same bank for the same result
       cycle. The younger op lost, and the same offset carried on.
     - A destination takes the bank of the port that its op is bound to
       (specification section 4.3), so ops granted in one cycle never book
       one bank, whichever groups they come from. The rotating start remains
       for a group whose bound banks are short or whose destinations share a
       port.
   * - A register read acknowledged just before a core reset loads
       ``cfg_rdata`` with the reset state instead of the value at the access.
     - The access was not gated with the core reset. The reset cleared the
       acknowledge flag while the host still held the request, so the read
       gate reloaded the read-data register at each core edge of the reset,
       while the acknowledge already crossed to reg_clk.
     - The access (and with it the CTRL write) is gated with the
       synchronized core reset (specification section 8).
   * - ``dec_ready``, ``rob_valid`` and ``issP_valid`` are 1 in the first
       cycle of a core reset, and a group on the decode pins is taken then.
       ``cfg_ack`` is 1 in the first cycle of a reg reset in the same way.
     - The outputs were registers with a synchronous reset, cleared only at
       the first edge at which the synchronized reset is high.
     - Each output is its register gated with the synchronized reset of its
       domain (specification section 9.1).

2 Tests
=======

The testbench change was written from the specification by a different
author than the RTL change. Its reference model binds ports in R1 and takes
the bound choice of section 4.3, with the rotating start as the fallback.
The new tests are listed below. Each fails on the frozen RTL and passes on
the mended one.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Added checks
   * - ``workload``
     - After the steady window, an ALU stream (four ALU ops a group, each with
       a destination and no source) and a branch stream (a branch in lane 0 in
       one group of three and in lane 1 in another) each get one bank
       conflict (lane 0 reads two registers of bank 0, lane 1 a third) and
       then a steady window of 2,000 cycles. Renames and issues must be 4.0 a
       cycle there, with no bubble, and REPLAYS must rise by exactly one. In
       revision 2 both streams run again with ``bank_fixed`` set
       (``mend_rev2_tb.patch``).
   * - ``reset_core``
     - MAP 0x26, STATUS and CYCLES are each read across a core reset whose
       pin falls 50 ps after the first reg_clk edge that samples the
       acknowledge flag. The acknowledge must come with the value of the
       access cycle, and the request still held must be performed once after
       the reset. Six core resets fall during full-rate traffic with a group
       on the decode pins in every cycle.
   * - Every run
     - ``dec_ready``, ``rob_valid`` and every ``issP_valid`` are 0 in the
       first cycle of each core reset, and ``cfg_ack`` in the first cycle of
       each reg reset (``reset_reg`` adds three reg resets that fall while
       ``cfg_ack`` is high).

The bench runs of this record are listed below (run tb-m, in a scratch
build folder with the sign-off's simulator options, and the sign-off's own
bench, coverage and mutation checks with their own output folders).

.. list-table::
   :header-rows: 1
   :widths: 46 14 40

   * - Sources
     - Period
     - Result
   * - Frozen RTL with ``mend_tb.patch``
     - 1.111 ns
     - 12 of 12 runs fail
   * - Frozen RTL and ``rev2_rtl.patch`` with the three testbench patches
     - 0.997 ns
     - 12 of 12 runs fail
   * - Mended RTL with ``mend_tb.patch`` (revision 1)
     - 1.111 ns
     - 12 of 12 pass
   * - Mended revision 2 with the three testbench patches
     - 0.997 ns
     - 12 of 12 pass, the four windows after a conflict at 4.000

On the frozen RTL every run stops first at a tag, because the reference
follows the bound choice. A diagnostic copy of the testbench with the
rotating reference and runs that go on past an error (not part of the
patches) showed each fault on the frozen RTL, as listed below.

.. code-block:: text

   ALU stream after one conflict       2.000 renames and issues a cycle, 4,066 replays
   branch stream, bank_fixed set (r2)  3.000 renames and issues a cycle, 2,036 replays
   register 26 read across a core reset returns 00000081, 00000008 at its access
   outputs active in the first cycle of a core reset: dec_ready 1 ... rob_valid 0111 iss 0010
   cfg_ack high in the first cycle of a register-domain reset

The branch stream of revision 1 stays at 4.000 on the frozen RTL, so on
revision 1 only the ALU stream shows the first fault. The second fault was
shown for the MAP read alone, because the failure ends the diagnostic run.

3 Layouts
=========

Every configuration was laid out again from the mended RTL, at the pinned
eight threads, with the layout scripts of commit 467578d (the shift hold
repair of ``runs/shift-hold.rst`` included). The runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - What it ran
   * - route-m
     - ``make layout``: the 900 MHz layout on the installed kit
   * - eco-m
     - ``make eco`` on route-m: the kit-update ECO under the updated kit
   * - route-1gm
     - ``make GRADE=1g layout``: the 1 GHz grade with its spare islands
   * - route-r2
     - ``make GRADE=1g_meco layout``: revision 2 in the 1 GHz grade

The table gives the flow's own figures at the end of each run. The 900 MHz
runs use the router's timer, which reads about 20 ps of setup less than the
sign-off (``runs/timing-agree.rst``), and the 1 GHz runs the sign-off's
extraction.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 12 14 12 24

   * - Run
     - Cells
     - Setup
     - Hold
     - Utilization
     - Router
     - Shift hold repair
   * - route-m
     - 88,888
     - +3.0 ps
     - +7.9 ps
     - 47.2%
     - 0
     - -120.5 to +7.9 ps, 190 buffers
   * - eco-m
     - 89,243
     - -1.4 ps
     - +8.6 ps
     - 47.3%
     - 0
     - none (swap and setup repair)
   * - route-1gm
     - 89,264
     - +20.7 ps
     - +11.2 ps
     - 47.3%
     - 0
     - -95.7 to +11.2 ps, 545 buffers
   * - route-r2
     - 89,413
     - +4.7 ps
     - +11.2 ps
     - 47.3%
     - 0
     - -109.2 to +11.2 ps, 168 buffers

The ECO swapped 225 banned instances in place (162 SLVT scan flops and 63
SLVT clock gates) and its setup repair added 355 cells, with none resized,
moved or removed (``runs/eco-changes.csv``). The shift hold repair puts its
buffers at the core_clk registers that the register port's reg_clk flops
reach, which costs functional setup on the paths into those registers. In
route-r2 the flow's setup fell from +33.2 ps before that repair to +4.7 ps
after it.

Two faults of the scripts stopped the first attempts and were mended before
the runs above. The 1 GHz settings define their own constraint reader, which
took no file, so the shift hold repair stopped there with a wrong number of
arguments. The scan stitching of the mended 1 GHz layout met a column whose
only reg_clk flops were two synchronizer first stages, and stopped because no
flop of that clock could end the stretch; such first stages now trade
chains, as a lone one did. Neither change moves a flop of route-m, whose
scan stage repeated with the same database.

4 Sign-off
==========

Each configuration was signed off by ``signoff run signoff/CONFIG.toml
--record`` in a clone of main that held a copy of the build folder of the
layouts above and had the locked limits beside it, one run at a time. The
runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 13 10 23 10 10 20

   * - Run
     - Configuration
     - Commit
     - Verdict
     - Setup
     - Hold
     - IR drop and power
   * - so-m-rri
     - ``rri``
     - fb49f38
     - SIGNOFF PASS, 28 checks
     - +31.9 ps
     - +7.7 ps
     - 1.20%, 80.8 mW
   * - so-m-eco
     - ``rri_eco``
     - 6791592
     - SIGNOFF OPEN, 28 checks, frozen logic open (listed)
     - +14.1 ps
     - +8.5 ps
     - 1.21%, 81.2 mW
   * - so-m-r2
     - ``rri_1g_meco``
     - 6791592
     - no verdict: 24 checks passed, clocks, sdc, constrained, exceptions
       and goals still running when this record was written
     - +5.0 ps
     - +10.8 ps
     - 1.36% (VDD)
   * - so-m-1g-part, so-m-1g-timing
     - ``rri_1g``
     - 7733d44
     - ``--only``: bench, frozen, slack, electrical, parasitics and corners
       passed; no whole run
     - +20.9 ps
     - +11.2 ps
     - not run

The two runs at commit fb49f38 and 6791592 differ only in the testbench:
the first version of ``mend_tb.patch`` let three control mutants survive in
so-m-rri (96.7% and 90%), the taken-second count of the fallback's decode
acceptance, the reg_rst term of the read-data gate's enable, and the known
R2 gate enable. Commit 6791592 adds a case at the margin of the decode
acceptance with a fallback group and a register read across a core reset
that checks ``cfg_rdata`` held, which catch the first two. For ``rri`` the
second version ran in the clean-clone CI run ci-m1 at commit 0fb0c8f (lock,
design, bench, mutants 100% and 95%, coverage 100% and 100%) and in run
so-m-rri-gatesim at commit fa4c091 (gatesim, 24 of 24 items passed).

The lines below are from the reports of so-m-rri and so-m-eco.

.. code-block:: text

   SIGNOFF PASS rri: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  frozen       4 of 5 items passed, 1045 s
           fail logic: 10680 changes: dec_ready (its logic differs from u_core_rst_sync.q$_DFF_P_.QN on), ...
   SIGNOFF OPEN rri_eco (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

The sign-off's clock skew rose from 40.9 ps (signoff-192s) to 63.6 ps in
so-m-rri, within its bound. The cause was not traced. The power rose from
73.0 mW to 80.8 mW. The workload run that gives the activity now also holds
the two conflict streams at full rate, which is the likely cause, but it was
not traced further.

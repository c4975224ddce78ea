..
   ----------------------------------------------------------------------------
   shift-hold.rst  Hold between the two clocks in shift mode
   ----------------------------------------------------------------------------

==========================================
Hold between the two clocks in shift mode
==========================================

1 Runs
======

The shift constraints used to carry the functional crossing exceptions, so
no path between core_clk and reg_clk had a hold check in shift. Commit
f9ab604 times the two clocks in shift as the one source that they are. The
runs below read the layouts of both grades under those constraints and then
under the repair that followed. Each is ``signoff run CONFIG --only slack``
with its own ``--out`` folder, on layouts of the frozen RTL built at the
pinned thread count.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What was timed
   * - shift-so-a
     - ``make layout`` of commit 33515a7, whose GDS has the sum of
       route-192s (2fc1b35f…), under ``signoff/rri.toml`` of commit 4f25b2b
   * - shift-so-1g-a
     - ``make GRADE=1g layout`` of commit 33515a7 (71,747 cells from
       synthesis), under ``signoff/rri_1g.toml`` of commit 4f25b2b
   * - shift-so-b
     - ``make layout`` at commit b0c911c, with the hold repair in shift,
       under ``signoff/rri.toml``

2 Cause
=======

Every chain hop between the clocks meets its checks. Each hop from a lockup
latch to the first flop of the other clock has about 5 ns of hold and 4.5 ns
of setup at SS and FF, because the latch opens at the falling edge of the
launching clock. The table lists the hops of shift-so-a and shift-so-1g-a,
slack in ns, from the sign-off's timing facts.

.. list-table::
   :header-rows: 1
   :widths: 14 16 34 9 9 9 9

   * - Grade
     - Latch
     - Endpoint
     - Hold SS
     - Hold FF
     - Setup SS
     - Setup FF
   * - 900 MHz
     - scan_lockup_6_1
     - ``u_regport.request_wdata[1]/SI``
     - 5.310
     - 5.175
     - 4.537
     - 4.718
   * - 900 MHz
     - scan_lockup_6_2
     - ``u_dispatch.rob_uid[2]/SI``
     - 5.046
     - 4.989
     - 4.789
     - 4.904
   * - 900 MHz
     - scan_lockup_7_1
     - ``u_reg_rst_sync.stage1/SI``
     - 5.313
     - 5.175
     - 4.534
     - 4.718
   * - 900 MHz
     - scan_lockup_7_2
     - ``u_dispatch.rob_uid[31]/SI``
     - 5.019
     - 4.985
     - 4.825
     - 4.912
   * - 900 MHz
     - scan_lockup_8_1
     - ``u_regport.cfg_rdata[13]/SI``
     - 5.320
     - 5.171
     - 4.525
     - 4.724
   * - 900 MHz
     - scan_lockup_8_2
     - ``u_iq.g_entry[19].entry_payload[38]/SI``
     - 4.969
     - 4.959
     - 4.879
     - 4.938
   * - 1 GHz
     - scan_lockup_7_1
     - ``u_regport.u_core_rst_sync.q/SI``
     - 5.344
     - 5.185
     - 4.499
     - 4.709
   * - 1 GHz
     - scan_lockup_7_2
     - ``u_dispatch.rob_uid[13]/SI``
     - 5.039
     - 4.991
     - 4.801
     - 4.904
   * - 1 GHz
     - scan_lockup_8_1
     - ``u_regport.cfg_rdata[7]/SI``
     - 5.307
     - 5.169
     - 4.541
     - 4.726
   * - 1 GHz
     - scan_lockup_8_2
     - ``u_iq.g_granted[0].dst_tag[1]/SI``
     - 4.978
     - 4.972
     - 4.872
     - 4.927

The hop from a flop into its lockup latch is timed in one clock and held
+65 to +99 ps at SS and +27 to +38 ps at FF in both grades.

Shift hold still failed, on the register port's data paths from reg_clk to
core_clk. The sign-off times a scan flop's data input in shift too, and in
shift the reg_clk tree reaches the request registers at 84 ps (SS) while the
core_clk tree reaches the synchronizer at 260 ps. These paths are hold-false
in func, and the layout repaired hold under the functional constraints only,
so they were never padded. From shift-so-a:

.. code-block:: text

   FAIL  slack        33 of 36 items passed, 2993 s
         fail hold/shift/SS: -0.087414 ns (at least 0), u_regport.request$_SDFF_PP0_/QN
              to u_regport.u_request_sync.stage1$_DFF_P_/D; 3 of 24181 endpoints miss
         fail hold/shift/FF: -0.069205 ns (at least 0), ...; 27 of 24181 endpoints miss

shift-so-1g-a failed the same way, 7 endpoints at SS (worst -117.5 ps) and 28
at FF (worst -77.0 ps). The other endpoints at FF are the request fields and
write data into the period counters and the read-data register.

3 Fix
=====

The eco stage (``flow/eco.tcl``) repairs hold a second time after the
functional repair. It loads the grade's shift constraints with ``scan_en``
free, repairs hold at the same margin, and loads the functional constraints
again before the setup repair. On the 900 MHz layout the stage read a shift
hold of -84.8 ps on 28 endpoints before the repair and +10.0 ps after it,
with 320 buffers and 13 cells resized. The setup repair then resized two
cells on the enable of a period counter's clock gate
(``u_regport.g_counter[3]``), which the new buffers had taken to -10.1 ps.
The 1 GHz grade's eco stage read -116.3 ps before the repair and +9.5 ps
after it.

The lockup-latch hops of shift-so-b have the slacks of shift-so-a within
0.1 ps. The functional setup at SS fell by 26.7 ps. Its worst item is now
the 1.0 ns bound from ``u_regport.request_addr[0]`` to the clock-gate enable
of ``u_regport.g_counter[3]``, which carries five of the new hold buffers
(132 ps) and arrives at 890 ps. The worst core_clk path, into a register
file macro's read address, fell from +40.6 ps to +14.5 ps. The cause of that
change was not traced.

4 Results
=========

The table compares shift-so-a with shift-so-b.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - shift-so-a
     - shift-so-b
   * - Cells added by the eco stage
     - 602
     - 922
   * - Routed utilization of the L
     - 45.9%
     - 46.0%
   * - Flow's setup slack after the eco stage
     - +20.5 ps
     - +0.6 ps
   * - Shift hold at SS, TT, FF
     - -87.4, -74.2, -69.2 ps
     - +22.4, +15.6, +9.8 ps
   * - Shift endpoints that miss hold at SS, TT, FF
     - 3, 3, 27
     - 0, 0, 0
   * - Hold into ``u_request_sync.stage1/D`` at SS, FF
     - -87.4, -69.2 ps
     - +163.1, +45.2 ps
   * - Hold into ``count_en/D`` at SS, FF
     - -72.5, -59.2 ps
     - +153.5, +43.8 ps
   * - Hold into ``recover_q/D`` at SS, FF
     - -46.1, -51.4 ps
     - +136.3, +34.6 ps
   * - Shift setup at SS
     - +902.7 ps
     - +902.7 ps
   * - Func setup at SS
     - +40.6 ps
     - +13.9 ps
   * - Func hold at FF
     - +8.5 ps
     - +9.8 ps
   * - Slack check
     - FAIL, 33 of 36 items
     - PASS, 36 of 36 items

5 Not checked
=============

The shift repair pads every path under the hold margin in shift, so it also
adds buffers where the data path is shared with functional logic, which cost
the functional setup 26.7 ps at SS in shift-so-b. A delay on the crossing
wires alone, ahead of any core_clk logic, was not tried.

The repaired 1 GHz layout (``make GRADE=1g layout`` at commit d428075) was not
timed by the sign-off. Its run was stopped to leave the machine to CI. It is
also not comparable with shift-so-1g-a. The grade's synthesis cannot read
``../rri_common.sdc`` (its log warns of the unread file), so before commit
f9ab604 it saw no crossing exception, and since then it sees the exceptions
that moved into ``constraints/rri_1g/func.sdc`` but still none of the shared
margins. Its netlist went from 71,747 to 71,978 cells, the layout has six
lockup latches instead of four, and the eco stage added 1,729 cells, for a
routed utilization of 48.4%, above the band of 44 to 48%.

The sign-off's sdc, constrained and exceptions checks passed on the new
constraints in both modes in CI's early run on the placed 900 MHz layout. Its
electrical and clock checks were not run on the repaired layouts. Each slack
run took 38 to 51 minutes on a machine shared with other builds.

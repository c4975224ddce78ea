..
   ----------------------------------------------------------------------------
   timing-agree.rst  Flow timing against the sign-off's
   ----------------------------------------------------------------------------

=====================================
Flow timing against the sign-off's
=====================================

1 Runs
======

Every 900 MHz layout read about 20 ps less setup slack at SS in the flow
than in the sign-off. The runs below time the same routed databases both
ways, endpoint by endpoint: the 20 worst setup endpoints at SS and the 10
worst hold endpoints at FF of the sign-off run, in the functional mode.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What was timed
   * - ta-192s
     - The pre-ECO database of route-192s (``build/layout/final.odb``,
       DEF f8ad5bb1…), against sign-off run signoff-192s
   * - ta-eco2
     - The post-ECO database of eco-2 (``build/eco/final.odb``, DEF
       23d5490a…), against the sign-off of release run rel-rri-eco-1.1, on
       the updated kit
   * - eco-swap-so
     - The swapped, unrepaired database of eco-2 (``build/eco/swap.def``)
       under the sign-off alone, ``signoff run --only slack`` on a scratch
       copy of ``signoff/rri_eco.toml`` that names that layout (section 4)

The flow's side was run by ``flow/timing_report.tcl`` at commit ebb3b30,
eight sessions of four threads, and compared by ``flow/timing_compare.py``;
``make timing-agree`` runs both (``TIMING_AGREE_DB``, ``TIMING_AGREE_KIT``
and ``TIMING_AGREE_SIGNOFF`` choose the database, kit and sign-off run).

2 Causes
========

The two timers were brought together one cause at a time on the
route-192s database, each step checked on the same endpoints.

Extraction. The router's own extractor reads about 8 % more wire
capacitance than the extractor that the sign-off runs: 163.0 pF against
150.7 pF summed over the nets that both SPEF files name, with resistance
within 2 %. With the sign-off's SPEF read into the flow's session, the
worst setup slack at SS went from +20.5 ps to +39.1 ps, against +40.6 ps in
the sign-off. The sign-off's extraction is OpenROAD's, with model 0 of the
rules and the cut resistances of the kit's RC file. Run that way on a DEF of
the database, it gives the sign-off's SPEF byte for byte, less the date line
(``flow/extract_rcx.tcl``).

Inputs that carry one signal. With the SPEF equal, one endpoint still read
11.4 ps worse (``u_iq.g_granted[3].src1_tag[0]``). Stage by stage, the
difference lay in one OA332x1 gate, 92.8 ps in the flow's timer and 82.5 ps
in the sign-off's, where one inverter drives two of its inputs. The router's
timer treats such inputs as switching together, the sign-off's one at a
time. With the router's setting for the latter (in ``tools/``), that gate
reads 82.5 ps and the endpoint +53.3 ps against +53.7 ps.

Port budgets. The budgets of the decode port count from the register
nearest the mean clock arrival, which the constraints choose when they are
read. The stages read them before the extracted wires, and with both corners
loaded they choose the register nearest the mean at either corner. At FF
this put the hold slack of the decode-port registers 7 ps above the
sign-off's on route-192s. On eco-2, whose repair stage read the
constraints again on the swapped tree, they read 2.6 ps below it. Read after the wires with one corner loaded, as the sign-off
does, they agree within 0.6 ps.

Scan enable. The stages leave the enable free, so that shift paths get hold
repair in the functional session. The comparison holds it at 0, as the
sign-off's functional mode does.

Clock arrivals, derates, uncertainty and pessimism removal were the same
in both: 33 ps of setup uncertainty, 5 % derates and 9.6 ps of pessimism
removed on the worst path, with launch and capture arrivals within 1 ps.

3 Result
========

``flow_timer`` in ``flow/settings.tcl`` chooses the flow's timer. Its
default, ``router``, is the one the recorded 900 MHz databases were built
with, so that they rebuild bit for bit. ``signoff`` extracts and times as
above, and the 1 GHz grade uses it. The table gives the largest difference
from the sign-off on the listed endpoints, flow minus sign-off.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Run
     - Timer
     - Setup at SS, 20 endpoints
     - Hold at FF, 10 endpoints
   * - ta-192s
     - Stage (before)
     - -13.5 to -33.2 ps
     - +0.2 to +7.1 ps
   * - ta-192s
     - Sign-off (after)
     - -0.1 to -1.0 ps
     - 0.0 to -0.2 ps
   * - ta-eco2
     - Stage (before)
     - -11.6 to -27.6 ps
     - -2.1 to -2.6 ps
   * - ta-eco2
     - Sign-off (after)
     - -0.0 to -0.9 ps
     - +0.6 ps

The first lines of the comparison on route-192s, under the sign-off's
timer:

.. code-block:: text

   setup at SS: flow against sign-off, ps (limit 5)
     u_regfile.g_bank[1].g_copy[0].u_macro.u_macro/raddr_in[3]   39.6  40.6  -1.0
     u_freelist.pop_q[26]$_DFF_P_/D                               43.1  43.3  -0.2
     u_iq.g_granted[1].uid[4]$_DFF_P_/D                           50.2  50.7  -0.5
     u_iq.g_granted[3].src1_tag[0]$_DFF_P_/D                      53.3  53.7  -0.5
     20 endpoints, largest difference 1.0 ps
   hold at FF: flow against sign-off, ps (limit 5)
     u_rename.r1_op[80]$_DFF_P_/D                                  8.3   8.5  -0.2
     10 endpoints, largest difference 0.2 ps
   TIMING AGREE

The stage scripts still read the constraints before the wires with both
corners loaded, so under either timer their hold slack at the decode port
can read up to 7 ps better than the sign-off's. The grade keeps its hold
margin for that, and its records give the comparison above, not the stage
logs, as the flow's figure.

4 The swapped layout under the sign-off
=======================================

The ECO's repair added 301 buffers because the flow read -7.0 ps of setup
after the swap. Run eco-swap-so timed the swapped layout before repair with
the sign-off's timing at every corner:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 762 s
   figures: period_ns=1.111 setup_slack_ns=0.022012 hold_slack_ns=0.008367

Setup at SS was +22.0 ps (``u_iq.returned_q[20]`` to
``u_iq.g_granted[1].cls[1]``) and hold at FF +8.4 ps (``dec_imm[44]`` to
``u_rename.r1_op[134]``). Under the sign-off's timing the 301 buffers were
not needed. Release 1.1 keeps them, and its databases are not rebuilt for
this.

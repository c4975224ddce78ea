..
   ----------------------------------------------------------------------------
   synth-trials.rst  Trial synthesis at three queue depths
   ----------------------------------------------------------------------------

=====================================
Trial synthesis at three queue depths
=====================================

1 Runs
======

Runs synth-trial-iq32, synth-trial-iq40 and synth-trial-iq48 synthesized one
copy of the RTL at IQ_DEPTH = 32, 40 and 48, with the functional constraints
at the slow corner. Run synth-iq40 is the ``make synth`` of a later RTL at its
default depth of 40, which was the netlist in use when the outline was first
placed. Cell counts include the 20 macros. Standard-cell area is the netlist's
Liberty area less the 2,689.8 um² of the macros. Slack is that of synthesis,
with ideal clocks and wires by fan-out, before any repair.

The figures of the four runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 16 14 14

   * - Run
     - Cells
     - Registers
     - Cell area (um²)
     - WNS (ps)
     - TNS (ns)
   * - synth-trial-iq32
     - 73,741
     - 12,069
     - 10,349.2
     - -223.7
     - -120.4
   * - synth-trial-iq40
     - 89,028
     - 14,145
     - 12,298.4
     - -344.1
     - -801.0
   * - synth-trial-iq48
     - 100,776
     - 16,541
     - 14,203.8
     - -458.1
     - -776.8
   * - synth-iq40
     - 87,123
     - 14,157
     - 12,151.9
     - -258.7
     - not kept

2 Cause and fix
===============

Every depth lies far above the 48,000 cells of the plan, and 32 comes nearest.
From 32 to 40 entries the queue grows by about 1,900 cells an entry, and from
40 to 48 by about 1,500, part of it counted under top. The free list (about
12,200 cells) and the operand unit (16,300 to 17,100) hardly change with the
depth, and together they are already 28,500 cells, so no depth in the allowed
range reaches the plan.

The RTL default was set to 32, and the issue queue, dispatch and register port
were reduced. The netlists that were placed from then on are synth-iq32-b
(71,117 cells) and synth-iq32-d (70,837 cells), which the record of the
resized placement describes.

3 Cells by unit
===============

The cells of each unit at the depth of 32, from synth-trial-iq32, are listed
below. Logic that synthesis moved across unit borders is counted under top.

.. code-block:: text

   unit              cells    logic    flops  buffers   ties macros   area_um2
   top               11192    10661        0      530      1      0     1063.3
   u_ckpt             2544     2531      576        1      0     12     1100.1
   u_dispatch          182      182      124        0      0      0       39.1
   u_freelist        12208    12182     2093       26      0      0     1811.4
   u_iq              24579    24473     5110      106      0      0     3713.4
   u_operand         16335    16320     3044       15      0      0     2500.6
   u_regfile          1163     1149       40        5      1      8     1978.6
   u_regport          1188     1187      245        1      0      0      165.9
   u_rename           4346     4346      833        0      0      0      665.3
   total             73741    73035    12069      684      2     20    13039.0

The same table at the depth of 40, from synth-trial-iq40, follows.

.. code-block:: text

   unit              cells    logic    flops  buffers   ties macros   area_um2
   top               14059    13153        0      905      1      0     1327.6
   u_ckpt             2483     2470      576        1      0     12     1098.7
   u_dispatch          183      183      124        0      0      0       39.2
   u_freelist        12191    12164     2093       27      0      0     1805.9
   u_iq              36393    36302     7186       91      0      0     5325.8
   u_operand         16834    16813     3044       21      0      0     2571.3
   u_regfile          1271     1252       40       10      1      8     1984.3
   u_regport          1207     1205      245        2      0      0      166.8
   u_rename           4403     4403      833        0      0      0      667.5
   total             89028    87949    14145     1057      2     20    14988.2

Run synth-iq40, on the later RTL at 40, gave the counts below.

.. code-block:: text

   unit              cells    logic    flops  buffers   ties macros   area_um2
   top               13779    13116        0      662      1      0     1301.5
   u_ckpt             2600     2582      576        6      0     12     1103.6
   u_dispatch          182      182      124        0      0      0       39.1
   u_freelist        12471    12431     2093       40      0      0     1834.6
   u_iq              34462    33960     7186      502      0      0     5168.8
   u_operand         16879    16811     3044       68      0      0     2577.2
   u_regfile          1182     1160       40       13      1      8     1979.9
   u_regport          1196     1195      257        1      0      0      169.8
   u_rename           4368     4365      833        0      0      0      665.9
   total             87123    85806    14157     1295      2     20    14841.7

The two reset synchronizers (2 cells each) are left out of these tables.

4 Unchecked
===========

None of the trial netlists was placed. The total negative slack of synth-iq40
was not kept, because the next synthesis overwrote its reports. The slacks of
all four runs are before placement and repair, so they rank the depths and
predict no layout.

..
   ----------------------------------------------------------------------------
   spec.rst  Turtledove-RRI partition specification
   ----------------------------------------------------------------------------

============================
Turtledove-RRI specification
============================

1 Design
========

Turtledove-RRI is the integer rename, register file and issue partition of
the server core. Each of the 64 cores holds one instance. The partition is
implemented on ASAP7 at 900 MHz as one flat level with 20 SRAM macros in an
L-shaped outline. It was planned at about 48,000 cells, and its netlist is
about half as large again (section 10).

The front end hands over up to four decoded operations (ops) a cycle. Rename
maps their architectural registers to physical tags, resolves dependencies
inside the group and takes each destination from the free list of a register
bank, so that the group's results spread across the four banks. A group may
hold one branch, which saves a checkpoint of the map and the free vector.
Renamed ops go to the reorder buffer and into the issue queue. A dependency
matrix wakes them, and an age matrix picks the oldest ready op for each of the
four issue ports. Bank arbitration reads the operands from a register file of
256 registers of 64 bits, recent results are merged in, and the op is driven on
its issue port. Results come back on four result ports and are written into the
register file. A mispredicted branch starts a recovery that restores its
checkpoint and flushes the younger ops. A request and acknowledge register
port on its own clock gives configuration, event counters and debug reads of
the map.

The sustained rate is four renames and four issues a cycle for a stream of ALU
and branch ops that depend on no op of their own group and whose sources read
no bank more than twice in a group, also after a replay. The main sizes are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Size
   * - Decode lanes, issue ports, result ports
     - 4 each
   * - Architectural registers
     - 32
   * - Physical registers
     - 256 of 64 bits, in 4 banks of 64, tag ``{bank[1:0], index[5:0]}``
   * - Register file macros
     - 8 fakeregfile_64x64, two copies of each bank
   * - Checkpoints
     - 32 slots, one 552-bit row each, in 12 fakeram_32x46
   * - Issue queue
     - 32 entries (``IQ_DEPTH``), 40 planned, 32 to 48 allowed (section 10)
   * - Reorder-buffer index (uid)
     - 8 bits, live uids within 128 of each other

1.1 Units
---------

The RTL holds one module a file. The units are listed below with their first
size estimates and their counts at the first synthesis at ``IQ_DEPTH`` = 32
(run synth-trial-iq32). The estimates add up to 52,000 cells at ``IQ_DEPTH`` =
40. The counts include the macros, and logic that synthesis moved across unit
borders is counted under the top level.

.. list-table::
   :header-rows: 1
   :widths: 16 50 17 17

   * - Unit
     - Contents
     - First estimate (cells)
     - synth-trial-iq32 (cells)
   * - ``rri_rename``
     - Decode input register (D), ``dec_ready`` register, 32 x 8 map with 12
       read ports and a debug read, R1 logic, R2 register
     - 6,000
     - 4,346
   * - ``rri_freelist``
     - Commit-free input registers, 256-bit free vector, per-register stamps,
       free-register picks
     - 10,000
     - 12,208
   * - ``rri_ckpt``
     - Branch input registers, head, tail and resolved bits, checkpoint row
       register, 12 checkpoint macros
     - 1,500
     - 2,544
   * - ``rri_dispatch``
     - R2 logic (entry choice, port binding, dependency rows), reorder-buffer
       output registers
     - 4,000
     - 182
   * - ``rri_iq``
     - ``IQ_DEPTH`` entries with payload, valid, issued and speculative bits,
       dependency and age matrices, woken vector, four pickers,
       arbitration-stage control
     - 17,000
     - 24,579
   * - ``rri_regfile``
     - Bank arbitration, write reservation, 8 register file macros
     - 3,000
     - 1,163
   * - ``rri_operand``
     - Result input registers and bypass, availability scoreboard, 512-bit
       read crossbar, issue registers
     - 9,000
     - 16,335
   * - ``rri_regport``
     - reg_clk request and acknowledge, clock crossing, control, status and
       counter registers, map debug read
     - 1,500
     - 1,188
   * - Top level
     - Logic moved out of the units by synthesis
     -
     - 11,192
   * - Total
     -
     - 52,000
     - 73,741

The two reset synchronizers (4 cells) make up the rest of the total. The
issue queue, the free list and the operand unit are well above their
estimates and together hold 53,122 cells at this depth. The dispatch unit
keeps only its 124 reorder-buffer output flops and 58 other cells, and the
rest of its logic is counted elsewhere.

1.2 Wrappers and macros
-----------------------

Macros, clock gates and synchronizers sit behind wrappers. ``rri_sram_rf``
holds one fakeregfile_64x64 with a clock gate on each of its clock pins,
``rri_sram_ckpt`` one fakeram_32x46 with a clock gate on its clock pin,
``rri_clock_gate`` the kit cell ICGx1_ASAP7_75t_R and ``rri_sync`` two flops
in series (parameter ``WIDTH``, default 1). The project models both macros
itself with the pins of their LEF views, because the kit's models do not match
those pins or the write behaviour. The behaviour that the design relies on is
listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Macro
     - Size (um)
     - Behaviour at the rising clock edge
   * - fakeregfile_64x64
     - 8.36 x 28.0
     - With ``ren_in``, ``rdata_out`` takes the word at ``raddr_in``. A read of
       the word being written at the same edge returns the old data. With
       ``wen_in``, the word at ``waddr_in`` takes ``wdata_in`` under
       ``wmask_in``. ``rclk`` and ``wclk`` are both core_clk and the mask is
       all ones. Without ``ren_in``, ``rdata_out`` holds.
   * - fakeram_32x46
     - 6.08 x 11.2
     - With ``ce_in``, ``rd_out`` takes the word at ``addr_in`` as it was
       before the edge, and with ``we_in`` the word is also replaced by
       ``wd_in``. The write is a plain write and does not OR into the old
       word. Without ``ce_in``, ``rd_out`` holds.

2 Levels, clocks and modes
==========================

The partition is one flat level. Its names are used by the sign-off limits and
the constraints, and are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - Item
     - Name
     - Value
   * - Level and top module
     - ``rri``
     - Flat, no hardened sub-blocks
   * - ECO configuration
     - ``rri_eco``
     - The same limits, with its own frozen table (section 13)
   * - Core clock
     - ``core_clk``
     - 900 MHz, 1111 ps period
   * - Register-port clock
     - ``reg_clk``
     - 100 MHz, 10 ns period, asynchronous to core_clk
   * - Functional mode
     - ``func``
     - Both clocks at speed, ``scan_en`` held at 0
   * - Scan shift mode
     - ``shift``
     - Both clocks at 100 MHz, ``scan_en`` held at 1
   * - Resets
     - ``core_rst_n``, ``reg_rst_n``
     - Active low and asynchronous at the pin, synchronized in their own
       domain and applied synchronously (section 9)

All cycles are core_clk cycles unless stated. Edge n is the rising edge of
core_clk that ends cycle n. A value registered at edge n is seen in cycle
n+1. Lane and port buses on the pins are flattened, with lane k at bits
``[k*W +: W]``.

3 Pipeline
==========

3.1 Rename
----------

A group taken at edge n moves through rename as shown below. The D register
holds the group during R1, and R1 works on it combinationally.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Cycle
     - Stage
     - Work
   * - n
     - D
     - The group is on the decode pins and is taken into the D register at
       edge n when ``dec_ready`` and any ``dec_valid`` bit are high.
   * - n+1
     - R1
     - Map read, intra-group bypass, bank choice, free-register pick,
       positions. The map, the free vector and the checkpoint tail are updated
       and a branch's checkpoint row is captured at edge n+1.
   * - n+2
     - R2
     - Entry choice, port binding, dependency rows, checkpoint row written to
       the macros. Queue entries and the reorder-buffer output registers are
       loaded at edge n+2.
   * - n+3
     - S
     - The ops can be selected. The ``rob_`` pins show the group.

3.2 Issue
---------

An op selected in cycle S moves through the issue stages as shown below.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Cycle
     - Stage
     - Work
   * - S
     - Select
     - Ready from the dependency rows and the woken vector, oldest ready op
       for each port. A granted ALU or branch op wakes its dependants at edge
       S.
   * - S+1 (A)
     - Arbitrate
     - Payload read, bank arbitration and write reservation, replay or
       cancellation. The macros capture the read addresses at edge S+1.
   * - S+2
     - Read
     - Macro read data through the 512-bit crossbar, availability sample,
       captured at edge S+2.
   * - S+3
     - Bypass
     - Merge of recent results, forward flags. The issue registers are loaded
       at edge S+3.
   * - S+4 (T)
     - Port
     - The op is driven on its issue port.
   * - R
     - Result
     - The result is on the result port, R = T+2 for an ALU or branch op and
       R = T+4 for a multiply. It is registered at edge R.
   * - R+1
     - Write
     - The result is written into both macros of its bank at edge R+1.

3.3 Latencies
-------------

The latencies below follow from the two pipelines. They are the shortest, with
no stall, replay or bank conflict.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Path
     - Latency
   * - Group taken to first select
     - 3 cycles (edge n to cycle n+3)
   * - Group taken to issue port
     - 7 cycles (edge n to cycle n+7)
   * - Select to issue port
     - 4 cycles
   * - Select of an ALU or branch op to select of its dependant
     - 1 cycle
   * - Select of a multiply to select of its dependant
     - 3 cycles
   * - Issue port to result port
     - 2 cycles (ALU, branch), 4 cycles (multiply)
   * - Branch on ``iss0`` to resolution on ``br_``
     - 1 or 2 cycles (set by the execution cluster)
   * - Mispredict on ``br_`` (cycle t) to recovery
     - Recovery in t+1, restore in t+2
   * - Mispredict to first right-path group taken
     - Edge t+4 at the earliest
   * - Mispredict to first right-path op on an issue port
     - Cycle t+11 at the earliest

4 Rename
========

4.1 Tags and reset state
------------------------

A physical tag is ``{bank[1:0], index[5:0]}``. After reset, architectural
register i maps to bank i mod 4, index i div 4. Those 32 registers are
allocated and the other 224 are free. No stamp is valid, the checkpoint head
and tail are both 0, no slot is resolved and ``bank_start`` is 0.

4.2 Map read and intra-group bypass
-----------------------------------

R1 reads the map for each lane's two sources and its destination, twelve reads
in all. A source, and the old tag of a destination, take the newest
destination tag of an older lane of the same group with the same architectural
register. The old tag is the tag that the destination mapped to before this op,
and it is freed when the op commits.

4.3 Bank choice
---------------

A destination takes a register of the bank whose number is the issue port of
its op. R1 binds the group's ops to ports by the rule that dispatch applies in
R2 (section 6.1), so every op issued on port p writes bank p, and ops granted
in one cycle never book one bank for one result cycle, whichever groups they
come from. This bound choice is taken when every bound bank of the group's
destinations has a free register and no two destinations are bound to one
port. Each destination then takes the lowest free index of its bank.

Otherwise the group takes banks in lane order from a rotating start,
``bank_start``. The first round gives one register from each bank that has at
least one free register, in the order start, start+1, start+2, start+3 (mod 4),
skipping empty banks. A second round is needed only when destinations remain,
which happens only when some bank is empty. It gives the second register of
each bank with at least two free, in the same order. Within a bank the lowest
free index is taken first, then the second lowest. ``bank_start`` advances by 1
after every group that has at least one destination and is not flushed,
whichever choice the group took. It advances at the edge that ends the group's
R1 cycle unless a recovery is in that cycle, and a recovery does not restore
it.

For example, a group of a branch and three ALU ops binds the branch to port 0
and the ALU ops to ports 1, 2 and 3, so its three destinations take banks 1, 2
and 3. With ``bank_start`` = 2 and bank 3 empty, a group of four ALU
destinations falls back to the rotating start and takes banks 2, 0 and 1 in
the first round and the second free register of bank 2 in the second round.
Two multiplies in one group share port 3, so that group also falls back.

The free list gives, for each bank, the lowest and second-lowest free index and
whether the bank has at least one and at least two free registers. These come
from the registered free vector.

4.4 Map and free-vector update
------------------------------

The map and the free vector are updated at the end of R1. An allocation clears
its free bit. When two lanes of a group write the same architectural register,
the later lane's tag is kept in the map. R2 and the next group's R1 both work
from this registered state.

4.5 Decode acceptance
---------------------

``dec_ready`` is a registered output. It is computed in cycle n for cycle n+1
and is high only when all four conditions below hold. Each condition covers the
groups that can still allocate before the next group taken is checked: the
group in R1, the group taken at edge n and the group that ``dec_ready`` admits.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Resource
     - Condition for cycle n+1
   * - Registers
     - Let g\ :sub:`b` be the free count of bank b after the allocation of the
       group in R1. The frees applied in cycle n are not counted. Either
       every g\ :sub:`b` is at least 2, or the sum over the
       banks of min(max(g\ :sub:`b` - 2, 0), 2) is at least 4. Two more
       groups can allocate before the next check, and each takes at most two
       registers from a bank.
   * - Queue entries
     - ``iq_free_count`` is at least the valid lanes in R2, plus the valid
       lanes in R1, plus the valid lanes taken at edge n, plus 4.
   * - Checkpoints
     - The live count, plus 1 if R1 holds a branch, plus 1 if the group taken
       at edge n holds a branch, plus 1, is at most 32.
   * - Quiet window
     - No mispredict (``br_valid`` and ``br_mispredict`` both high) was on the
       pins in cycles n, n-1 or n-2.

The quiet window (``QUIET_CYCLES`` = 3) holds ``dec_ready`` low in cycles t+1,
t+2 and t+3 after a mispredict on the pins in cycle t, whether or not the
resolution starts a recovery. ``dec_ready`` is also low in reset (section 9).

``iq_free_count`` counts the entries that a recovery flushes at edge X = t+1
only from edge X+1 (section 6.2). It is then too low in cycle t+2 alone, and
the ``dec_ready`` computed in that cycle is for cycle t+3, which the quiet
window holds low anyway.

4.6 Positions and the speculative bit
-------------------------------------

Each op carries the position of its youngest older branch (``pos``, 6 bits)
and a speculative bit (``spec``). In R1 an op takes pos = tail - 1, with the
tail as it stands after the slot allocation of older lanes of its group. spec
is 1 when that position is live. Before the group's branch this means that the
live count is not 0, and lanes after the branch always have spec = 1. The
branch itself takes pos = tail - 1 before its own allocation, and its own slot
is pos[4:0] + 1.

An op is flushed by a recovery to position c when it is speculative and its
pos is c or younger, measured from the head (``rri_pkg::flushed_by``). The
head can pass an op's branch while the op still waits, and the 6-bit offset of
that position from the head then wraps to the top of its range. A recovery
would then flush an op that is older than the mispredicted branch. To avoid
this, each stage that holds an op (R1, R2, the queue and the issue stages)
clears spec in a cycle in which the head advances past the op's pos
(``rri_pkg::spec_next``), and an op with spec = 0 is never flushed.

5 Checkpoints and recovery
==========================

5.1 Checkpoint queue
--------------------

The 32 checkpoint slots form a circular queue in program order. Head and tail
are 6-bit positions, a 5-bit slot with a wrap bit on top, so that a full queue
of 32 live slots is told from an empty one. The live count is tail - head (0
to 32). A slot s is live when (s - head[4:0]) mod 32 is less than the live
count. For two positions a and c, a is after c when
(a - head) mod 64 is greater than (c - head) mod 64.

A branch in R1 takes a slot at edge R1 when there is no recovery in that cycle.
Its slot is tail[4:0], the slot's resolved bit is cleared and the tail advances
by 1. The checkpoint row is captured in the row register at the same edge and
written to the twelve macros in R2. Macro k holds row bits ``[46k+45:46k]``. The
row format is listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Contents
   * - 255:0
     - Map after the lanes up to and including the branch, entry i at bits
       ``[8i+7:8i]``
   * - 511:256
     - Free vector after the allocations of those lanes, register r at bit
       256 + r. It is built from the registered free vector, and frees
       applied in the same cycle are not in it.
   * - 551:512
     - Zero

5.2 Resolution and head advance
-------------------------------

The branch inputs are registered at edge t. In cycle t+1, a registered
resolution whose slot is live marks the slot resolved, with or without a
mispredict. A resolution whose slot is not live is ignored entirely. This
covers a late resolution of a branch that an older recovery has already
flushed.

In any cycle with a live count other than 0 and the head slot resolved, the
head advances by one position. It passes at most one slot a cycle. A head
advance and an allocation can happen in the same cycle.

5.3 Recovery and restore
------------------------

A live resolution with a mispredict starts a recovery to c, the live position
of its slot, in cycle X = t+1. The recovery does the following in cycle X:

* The tail becomes c + 1, overriding any allocation in that cycle.
* The macros read row c (``ce_in`` high, ``we_in`` low, address c[4:0]). The
  macros are single-ported, and a row write due in cycle X is dropped. It
  belongs to the group in R2, which is younger than the branch and flushed.
* The ops younger than the branch in slot c are flushed at edge X. The group in
  R1 and the group in R2 are younger and are discarded whole. They are not
  written to the queue, the reorder-buffer output or the macros. Queue entries
  and ops in the issue stages are flushed when ``flushed_by(spec, pos, c,
  head)`` holds.

In cycle X+1 (restore) the map takes the map part of row c and the free vector
is rebuilt as described in section 5.4.

Because of the quiet window the rename pipeline is empty in cycle X+1, and no
allocation meets the restore. It also keeps the slots after c free until all
late resolutions have arrived. Ops driven on the issue ports up to cycle t+1
are not recalled, and a branch among them resolves by cycle t+3, which is
registered and ignored in cycle t+4. The first group after the window is taken
at edge t+4, allocates at edge t+5, and its slot is live from cycle t+6.

A second recovery in the quiet window of the first is handled in the same way.
It can only be to an older slot that is still live, because no slot after c
is live any more.

5.4 Free list and stamps
------------------------

Each bank's free list holds one bit for each of its 64 registers. The 128-uid
window of the interface binds only the ops that the partition and the
execution cluster still hold. A completed op that waits for its commit keeps
its old tag until the reorder buffer frees it, and such ops may span more
than 128 uids, so a bank's free list can run dry. ``dec_ready`` is then low
until commits free registers in that bank (section 4.5). These states are
inside the contract, and ``+test=freelist_cases`` drives them.

The reorder buffer frees the old tag of each committed op with a destination,
up to four a cycle. The ``rob_free`` inputs are registered at edge n and applied
in cycle n+1, where they set their free bits at edge n+1.

Each bank keeps its free count in a register, which its allocations decrease
and its commit frees increase at each edge. A recovery cycle adds the frees
only, because its allocations are dropped. The count of a restored vector is
not known in time, so the counters are stale in the two cycles after a
restore edge and are loaded again from the population count of the vector,
registered one cycle late, plus the frees of those two cycles. The quiet
window keeps R1 empty in both cycles (section 5.3), so no allocation needs the
counts there, and ``dec_ready`` then takes its register condition from
whether each bank holds at least two, three or four free registers, which the
pick tree gives. The register condition of section 4.5 is therefore exact in
every cycle. The total over the four banks feeds only the STATUS register and
is the sum of the registered population counts, so it shows the cycle before
(section 8).

A checkpointed free vector alone leaks registers. A register that a commit frees
after a checkpoint is taken, and that a wrong-path op then allocates, is
allocated in the row and in the live vector, and the reorder buffer never frees
a flushed op's tag. The case below shows the leak. Register 71 (bank 1, index 7)
is the old tag of an op A that is older than branch B.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Event
   * - 10
     - B is in R1 and takes position 2. Row 2 shows register 71 allocated,
       because A has not committed. The tail becomes 3.
   * - 12
     - A commits, and the free of 71 is registered at edge 12.
   * - 13
     - Free bit 71 is set. No branch allocates in this cycle, so its stamp
       becomes 3, the tail after the cycle.
   * - 14
     - A wrong-path op younger than B takes 71 in R1.
   * - 21
     - B's mispredict starts a recovery to position 2.
   * - 22
     - Row 2 and the live vector both show 71 allocated. Without the stamp,
       71 is lost for good. Its stamp 3 lies after 2, so the restore frees it.

If the recovery were instead to a branch in position 3, whose row was built
after cycle 13, stamp 3 would not lie after 3 and row 3 would decide. Register
71 then stays allocated if an op older than that branch holds it.

Each register therefore has a stamp, made of a valid bit and a 6-bit position.
The position is the first checkpoint position whose row will show the register
free. The rules are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Event
     - Effect on free bits and stamps
   * - Commit free in cycle n+1
     - The free bit is set at edge n+1, and the stamp becomes valid with the
       tail after that cycle's slot allocation or recovery.
   * - Allocation in R1
     - The free bit is cleared at edge R1. The stamp is not changed.
   * - Head passes position h
     - The stamps equal to h are cleared. A stamp behind the head would
       otherwise read as after every live position.
   * - Recovery to c in cycle X
     - Frees in cycle X are stamped c + 1, the tail after the cycle. No other
       stamp changes.
   * - Restore in cycle X+1
     - The free vector becomes the union of row c's free part, the
       registers with a valid stamp after c and the registers freed in cycle
       X+1. Valid stamps after c + 1 are set to c + 1, which is the first
       position that a new row can take. Frees in cycle X+1 are stamped
       c + 1.

The clamp to c + 1 works from the recovery position registered at edge X, so
that its 256 compares start at a register. Clamping in cycle X+1 rather than
in cycle X leaves the restored free vector the same, because the frees of
cycle X already carry c + 1, and a head advance in cycle X+1 cannot reach a
stamp after c.

A free in the cycle of a checkpoint's R1 or row write is stamped with the
position after that checkpoint and is restored correctly although the row
does not show it. Recovery never clears a free bit that the live vector holds,
because such a register is either free in row c or carries a stamp after c.

6 Dispatch and issue queue
==========================

6.1 Dispatch
------------

R2 writes the group into the queue at edge R2 unless there is a recovery in R2.
The valid lanes take, in lane order, the lowest-numbered entries that are
invalid at the start of the cycle. An entry released in the same cycle is not
reused in it. Each op is bound to an issue port by the rule of the interface
specification (section 5). The reorder-buffer output registers are loaded at the
same edge, with ``rob_valid`` set for valid lanes when there is no recovery.

The dependency row of lane k has bit j set when an enabled source tag of lane k
equals the destination tag of entry j, entry j has a destination, and entry j
is valid in this cycle. Entries given to older lanes of the same group are
added in the same way. An entry that is released or flushed at the same edge
is not masked here, to keep the late arbitration result out of dispatch.
The queue clears its bit as it writes the row instead (section 6.4). A source
whose producer is not in the queue needs no wakeup. The written spec bit is
``spec_next`` of the R2 value.

6.2 Entry state
---------------

Each entry holds a valid bit, an issued bit (selected and in flight), the spec
bit, its port (2 bits), the payload (uid, opcode, class, immediate, source
enables and tags, destination enable and tag, pos), a dependency row
``dep[i][*]`` and a woken bit ``woken[i]``. The woken bit belongs to the entry
as a producer and is shared by all its dependants. An age matrix orders the
entries. An entry written at an edge is younger than every entry valid before
it, the lanes of one group are ordered by lane, and a replayed entry keeps its
age.

``iq_free_count`` is the registered count of invalid entries. It is kept by
an up/down counter, which takes the writes and releases of each edge. Entries
released at an edge are counted at that edge, but entries flushed at an edge
are counted one edge later from a registered flush vector, which keeps the
recovery compare out of the count. The count is exact in every cycle other
than the one after a flush.

6.3 Select and wakeup
---------------------

Entry i is ready when, for every j, ``dep[i][j]`` is clear or ``woken[j]`` is
set. In cycle S each port grants the oldest entry that is valid, not issued,
ready and bound to that port, and not held by the rule of section 6.5. A
granted entry sets its issued bit at edge S. The granted op's payload and spec
bit are registered at edge S beside the grant, for use in cycle A.

A granted ALU or branch op in entry j sets ``woken[j]`` at edge S, so its
dependants, rows written at that edge included, can be selected in S+1.
``woken[j]`` is cleared at a replay or cancellation of entry j and when entry
j is written again. It stays set after a release, when column j of the
dependency matrix is already clear. A multiply sets nothing at grant. Its
dependants become ready when it is released (section 6.4) and can be selected
from S+3.

6.4 Arbitration, replay, cancellation and release
-------------------------------------------------

In cycle A = S+1 each port presents the op granted at S, unless its entry was
flushed in cycle S or is flushed in cycle A, or the op is cancelled. An op is
cancelled when its entry is not ready in cycle A, which happens when a
producer's wakeup was revoked at edge S. The register file answers pass or
replay in the same cycle (section 7.2). The outcomes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Outcome
     - Effect
   * - Pass, ALU or branch
     - Released at edge A. The valid bit is cleared and column i of the
       dependency matrix is cleared in every row, rows written at edge A
       included.
   * - Pass, multiply
     - The entry stays issued and is released at edge A+1, with its column
       cleared then.
   * - Replay or cancellation
     - The issued bit is cleared at edge A and the entry returns to the
       queue with its age. ``woken[i]`` is cleared, which revokes its wakeup,
       so a dependant selected in A is cancelled in A+1.

The rule of section 6.5 holds the dependants of a cancelled op in the cycle of
the cancellation, so a cancellation never leads to another. When an entry
leaves the queue, released or flushed, its column is cleared at that
edge in every row, rows written at the same edge included. Dispatch never
writes in a recovery cycle, so only a release can meet a written row. A
consumer therefore never waits on the next occupant of an entry that has
left.

6.5 Forward progress
--------------------

The oldest op in the queue is always ready and wins every port and bank copy
that it asks for, but a booking of an earlier cycle can still make it lose.
Only a multiply books a result cycle that a later op can need: a multiply
that passes arbitration in cycle A-2 holds the result cycle of an ALU or
branch op arbitrated in A, for the same bank or result port. Multiplies that
write one bank and are granted every second cycle could thus replay the
oldest op indefinitely. A replayed op is also granted again two cycles later,
and if younger ops were granted on the other ports meanwhile, ops of
different groups would meet in one cycle's bank arbitration from then on, so
a stream that reads a bank twice in each group could replay in every such
cycle. To avoid both, select applies the rule below.

In the cycle after edge A at which entry j is replayed or cancelled, no op
younger than j is granted on any port. The rule holds for every replay and
cancellation, whatever its cause, and an op older than j is not held. Only
j and older ops are granted in that cycle, so from the next cycle on the ports
carry one group at a time again, and a stream of ALU and branch ops that
depend on no op of their own group and whose sources read no bank more than
twice in a group meets no further bank conflict after a replay.

The rule bounds the wait of the oldest op. Let op X be the oldest valid entry
of the queue and not issued in cycle c. X is granted in c and arbitrated in
c+1. If it is replayed, it is granted in c+2 and arbitrated in c+3, where it
can lose only to a multiply that passed in c+1, granted in c. If it is
replayed again, it is granted in c+4 and arbitrated in c+5. The only booking
that it can meet there is that of a multiply granted in c+2, which the rule
holds back after the replay at edge c+1. X therefore passes arbitration in
cycle c+5 at the latest, after at most two replays. A multiply that is the
oldest entry is never held and passes at its first arbitration. Ops that are
not the oldest have no bound of their own, but each of them becomes the
oldest in turn.

6.6 Flush
---------

A recovery to c in cycle X invalidates at edge X the entries for which
``flushed_by(spec, pos, c, head)`` holds, and clears their columns of the
dependency matrix. Each issue-stage register drops its op under the same
condition in cycle X.

7 Register file and operands
============================

7.1 Banks and copies
--------------------

Bank b is held in two macros, copy 0 (macro 2b) and copy 1 (macro 2b+1). Both
are written together and each gives one read a cycle. The register file
thus gives eight reads and four writes a cycle. Register file contents are not
reset.

7.2 Bank arbitration and write reservation
------------------------------------------

In cycle A the ops from the four ports are taken oldest first by uid
(``rri_pkg::uid_older``). Each enabled source is a read of bank
``tag[7:6]``, taken in age order with src1 before src2. The first read of a
bank goes to copy 0 and the second to copy 1.

An op with a destination books its result port and the bank of its destination
tag for its result cycle, A+5 for an ALU or branch op and A+7 for a multiply.
The table keeps the bookings of earlier cycles. An op passes when each of its
reads gets a copy and neither booking collides with a booking of an earlier
cycle or of an older op of this cycle. A losing op is replayed and uses no copy
and no booking. The copy chosen for source s of port p is registered at edge A
as ``rd_sel[p][s]`` = ``{bank, copy}``.

7.3 Write port
--------------

Results are registered at the pins at edge R (``res_q``) and written in cycle
R+1 to both macros of bank ``res_q_tag[7:6]``, at index ``tag[5:0]``. Each
result that arrives is written, including a late result of a flushed op. The
arbitration never lets two results name one bank in one cycle. If the execution
cluster breaks this, the lower-numbered port wins.

7.4 Operand sources and the forward window
------------------------------------------

The bypass is sized by the macro's read-during-write behaviour. The macro
captures the read address at edge S+1 and a result is written at edge R+1. A
result with R at most S-1 is written before the read and comes from the macro.
A result with R = S is written at the read's own edge, and the macro returns
the old data. Results with R = S, S+1 and S+2 are therefore taken from three
bypass registers, which hold ``res_q`` for two more cycles (d1 and d2). A macro
that returned new data would need only two. A result with R at least S+3 has
not been registered by edge S+3, and the execution cluster forwards it.

The availability scoreboard ``avail`` has one bit a register. It is set at edge
R+1 for each registered result. It is cleared for the destination of each op
that passes arbitration at edge A+1, one edge after the pass, from a
registered pass and the read-stage payload. This keeps the late pass off the
256 scoreboard flops. The earliest dependant samples ``avail`` in the
producer's A+2, so it still sees the clear. A clear wins over a set at the
same edge, and the clear also wipes a late write of a flushed op. After reset
the 32 reset-map registers are set and the others are clear. ``avail`` is
sampled in S+2.

In S+3 each enabled source takes its value as shown below, newest first.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Producer's result cycle
     - Source of the operand
     - Issue-port flag and data
   * - R = S+2 (T-2)
     - ``res_q``
     - fwd = 0, data from the bypass
   * - R = S+1 (T-3)
     - d1
     - fwd = 0, data from the bypass
   * - R = S (T-4)
     - d2
     - fwd = 0, data from the bypass
   * - R at most S-1
     - Macro through the crossbar (``avail`` set)
     - fwd = 0, data from the register file
   * - R = S+3 to S+5 (T-1 to T+1)
     - Execution cluster
     - fwd = 1, data don't care

A result can never fall later than T+1. A dependant of an ALU or branch op is
selected no earlier than S+1 of its producer, which puts the producer's R no
later than the dependant's T+1. A multiply's dependant is selected no earlier
than S+3 of the multiply, with the same result.

A late result of a flushed op cannot land on the value of the register's next
owner. A flushed op was driven no later than cycle t+1, and its result arrives
by cycle t+5 and is written at edge t+6. The register's next owner is renamed
at edge t+5 at the earliest and passes arbitration at edge t+8 at the
earliest, clearing ``avail`` at edge t+9, after that write.

8 Register port
===============

The configuration, status and counter registers and the map's debug window
live in the core domain. The host's handshake, the register map and the
timing at the pins are given in the interface specification (section 8).

The ``cfg_`` inputs are registered in reg_clk first. ``cfg_we``, ``cfg_addr``
and the two low bits of ``cfg_wdata``, which are all that CTRL takes, are
loaded at the edge that registers a rising request. They are not reset, so
they hold still for a core access under way when the reg domain resets. The
registered request crosses to core_clk through ``rri_sync``. The core-side
acknowledge flag follows the synchronized request one cycle late and is held
low in a core reset. The access is performed in the one cycle in which the
synchronized request is high, the flag is still low and the core domain is
not in reset, and it loads the core read-data register. A core reset clears
the flag while the host may still hold the request, so the access is gated
with the reset. The read data of an access that came before the reset then
stays in the register while its acknowledge crosses, and a request still held
after the reset is performed once, after it. The flag crosses back through an
``rri_sync`` on reg_clk, and ``cfg_ack`` is a reg_clk register that follows
the synchronized flag. ``cfg_ack`` is held low while the core domain is in
reset as seen in reg_clk, through a third ``rri_sync`` of ``core_rst_n`` on
reg_clk. ``cfg_rdata`` is a reg_clk register loaded from the core read-data
register in the reg_clk cycle in which ``cfg_ack`` rises, and held while
``cfg_ack`` is high. The core register is then stable from two reg_clk cycles
before, which makes the read data a qualified crossing.

The synchronized request rises within three core cycles of the reg_clk edge
that registers the request, and the flag is set at the next core edge. That is
at most about 4.4 ns, well inside one reg_clk period. The flag then passes two
reg_clk flops and the ``cfg_ack`` register. ``cfg_ack`` therefore rises at the
third reg_clk edge after the edge that registers ``cfg_req`` high, and falls at
the third reg_clk edge after the edge that registers it low, when the core
domain is out of reset.

The free list registers its total of free registers, which keeps the sum off
the path into the read data, and the register port delays the queue's free
count and the live count by one cycle to match. The three STATUS fields
therefore all show the cycle before the access. Each counter registers the
events of a cycle before adding them, which keeps the issue and replay logic
off the counter adders, so a counter lags its events by one cycle. The rules
that follow at the port are given in the interface specification (section
8.3).

9 Resets
========

9.1 Reset of each domain
------------------------

Each reset pin passes through a two-flop synchronizer in its own domain, and
the synchronized reset (``core_rst``, ``reg_rst``, active high) is applied
synchronously. ASAP7's scan flops have no asynchronous reset. A domain is in
reset from two of its cycles after its pin falls until two of its cycles after
the pin rises. What each reset does alone is listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - Effect in its own domain
     - Effect seen from the other domain
   * - ``core_rst_n``
     - Rename, free list, checkpoints, queue, issue stages, scoreboard and the
       core side of the register port are reset. ``dec_ready``,
       ``rob_valid`` and every ``iss*_valid`` are 0. The ``rob_free``, ``res``
       and ``br_`` inputs are ignored. The acknowledge flag is held low and
       CTRL and the counters take their reset values.
     - ``cfg_ack`` is low from three reg_clk cycles after the pin falls. A
       request outstanding across the reset is performed after the reset ends,
       because the host keeps ``cfg_req`` high until ``cfg_ack``.
   * - ``reg_rst_n``
     - The registered request, ``cfg_ack`` and ``cfg_rdata`` are reset. The
       registers of ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and the
       synchronizers are not.
     - The registered request falls, so the core side clears its flag. The
       core domain is otherwise unaffected.

No port accepts a transfer while the logic behind it is in reset.
``dec_ready``, ``rob_valid`` and every ``iss*_valid`` are registers cleared by
the synchronized core reset and gated with it at the pin, so they are low in
every cycle of a core reset, the first included, and ``dec_ready`` also in the
first cycle after it. ``cfg_ack`` is gated with the synchronized reg reset in
the same way. Register file
contents and checkpoint rows are not reset. An architectural register's value is
undefined until an op writes it. Only the valid, ready and acknowledge outputs
are defined in and after reset. Data fields are defined only with their valid
bit.

9.2 Minimum lengths
-------------------

Both resets must be held low for at least 40 ns. For ``core_rst_n`` this is 36
core_clk cycles and 4 reg_clk cycles, and for ``reg_rst_n`` 4 reg_clk cycles.
Both clocks must run during a reset, because the synchronizers have no reset
of their own.

A core reset must be seen by the reg_clk side, whose synchronizer and
``cfg_ack`` register take three reg_clk edges. A low pulse of 40 ns contains
four reg_clk edges, and at least three of them sample it clearly whatever its
phase, and ``cfg_ack`` is always gated. The core side needs only two cycles to
enter reset and one to clear its pipelines, which 36 cycles cover many times.

A reg reset must clear the request register and the core-side flag before
``cfg_ack`` leaves reset. The request register is reset by the third reg_clk
edge after the pin falls, at most 30 ns after the fall. The core sees the
request fall and clears its flag within four core cycles, about 4.4 ns, plus
the 1.0 ns bound on the crossing. ``cfg_ack`` is held in reset up to the
second reg_clk edge after the pin rises. Its first sample after that is the
flag as the acknowledge synchronizer took it at the first edge after the
rise, at least 40 ns after the fall, which is the cleared flag.

10 Sizing
=========

``IQ_DEPTH`` is the sizing parameter of the partition. It is 40 in the plan,
and 32 to 48 are allowed. The queue's matrices grow with the square of the
depth and the rate does not depend on it, so the depth moves area more than
anything else. The cells were counted at the first synthesis, and
``IQ_DEPTH`` was then set within that range to come nearest 48,000 cells.
Nothing is added to reach a size. The hold buffers at the macro inputs, the
clock tree and the repair buffers come on top of that count.

The counts of the first syntheses are listed below, from the run record
Trial synthesis at three queue depths (section 1). Cell counts include the
20 macros, and the standard-cell area leaves them out.

.. list-table::
   :header-rows: 1
   :widths: 28 16 22 34

   * - Run
     - ``IQ_DEPTH``
     - Cells
     - Standard-cell area (um²)
   * - synth-trial-iq32
     - 32
     - 73,741
     - 10,349.2
   * - synth-trial-iq40
     - 40
     - 89,028
     - 12,298.4
   * - synth-trial-iq48
     - 48
     - 100,776
     - 14,203.8
   * - synth-iq40
     - 40
     - 87,123
     - 12,151.9

``IQ_DEPTH`` is therefore 32, the allowed depth nearest the plan. No allowed
depth reaches the planned 48,000 cells, and the count at 32 is about half as
large again. The free list (12,208 cells in synth-trial-iq32) and the operand
unit (16,335) hardly change with the depth and together hold 28,543 cells. The
queue grows by about 1,900 cells an entry from 32 to 40 entries and by about
1,500 from 40 to 48. After later reductions of the RTL, the netlist placed in
run place-194 (run synth-iq32-d) has 70,837 cells, still 48% above the plan.
The frozen RTL, with the select rule of section 6.5, the registered free
counts and the macro clock gates, synthesizes to 72,055 cells (run
route-192g). The per-unit counts of section 1.1 are those of synth-trial-iq32, the last run
recorded by unit.

11 Timing budgets
=================

11.1 Clocks and corners
-----------------------

The clock targets are the specification's limits and are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 14 16 16 36

   * - Clock
     - Mode
     - Period
     - Uncertainty (setup, hold)
     - Corners
   * - ``core_clk``
     - func
     - 1111 ps
     - 33 ps, 8 ps
     - Setup at SS (0.63 V, 100 C), hold at SS and FF (0.77 V, 0 C)
   * - ``reg_clk``
     - func
     - 10 ns
     - 33 ps, 8 ps
     - As core_clk
   * - Both
     - shift
     - 10 ns
     - 33 ps, 8 ps
     - As core_clk

Cells and nets carry a 5% on-chip variation derate, early and late. The
SRAM macros have a typical view only. Their arcs carry a 10% derate at all
corners, and any figure that rests on them is an estimate. With that derate a
macro's read data arrive 240 ps after its clock (218 ps typical) and its inputs
need 55 ps of setup and of hold (50 ps typical). The crossbar stage thus has
1111 - 33 - 240 = 838 ps less the capturing flop's setup time, as an estimate.
SLVT cells are at most 25% of all cells, and LVT cells are not limited.

11.2 Port budgets
-----------------

Every port is driven by BUFx4_ASAP7_75t_R and loaded with 10 fF. A budget is
the delay that the outside uses, counted from the mean clock arrival at the
interface's port registers. The clock tree's insertion delay therefore does
not eat into it. An input budget is the latest arrival of the input after that clock,
and an output budget is how long before the next clock the outside needs the
output. The minimum input and output delay is 0 ps throughout. Every port is
registered inside, and the block's share is a single stage. The budgets are the
specification's limits, and the share left to the block is derived below as
the period less the budget less the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 20 20

   * - Interface
     - Direction
     - Budget
     - Clock
     - Left to the block
   * - ``dec_`` inputs
     - In
     - 445 ps
     - core_clk
     - 1111 - 445 - 33 = 633 ps
   * - ``dec_ready``
     - Out
     - 500 ps
     - core_clk
     - 1111 - 500 - 33 = 578 ps
   * - ``rob_`` outputs
     - Out
     - 500 ps
     - core_clk
     - 578 ps
   * - ``rob_free`` inputs
     - In
     - 445 ps
     - core_clk
     - 633 ps
   * - ``iss0_`` to ``iss3_``
     - Out
     - 390 ps
     - core_clk
     - 1111 - 390 - 33 = 688 ps
   * - ``res0_`` to ``res3_``
     - In
     - 555 ps
     - core_clk
     - 1111 - 555 - 33 = 523 ps
   * - ``br_``
     - In
     - 610 ps
     - core_clk
     - 1111 - 610 - 33 = 468 ps
   * - ``cfg_``
     - In and out
     - 4 ns
     - reg_clk
     - 10000 - 4000 - 33 = 5967 ps
   * - Other ports in func
     - In, out
     - 555 ps, 500 ps
     - core_clk
     - 523 ps, 578 ps
   * - Every port in shift
     - In and out
     - 4 ns
     - Shift clock
     - 5967 ps

The reset pins are asynchronous. Each path from a reset pin to its
synchronizer, and in func mode each path between the two clocks, is bounded by
a maximum delay of 1.0 ns (the specification's limit) with no hold check. In
shift mode both clocks come from one source, in phase, so every path between
them keeps its setup and hold check. The crossings and their windows are
described in the clocking specification (section 3).

12 Verification
===============

A SystemVerilog reference model of the function above comes before the RTL.
Two Murphi models, ``model/ownership.m`` and ``model/issue.m``, stand beside
it and are run by ``make model``. A counterexample of a model becomes a
testbench case.

The self-checking testbench is written from this specification, apart from the
RTL. It runs an execution-cluster model and a reorder-buffer model. In every
run it checks the reorder-buffer outputs, each op on an issue port and each
operand and forward flag against the reference model. It fails when a tag is
allocated while another op holds it, when two results fall on one result port
or one bank in a cycle, and when no op commits for 3,000 cycles. The runs are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run
     - Contents
   * - ``+test=workload``
     - Sustained traffic of four ALU ops a group, with dependency chains
       across groups and no bank conflicts. It prints
       ``FIGURE renames_per_cycle`` and ``FIGURE issues_per_cycle`` over a
       steady window of 2,000 cycles, where the specification's limit is 4.0
       for both, and fails at the first cycle of the window with fewer than
       four renames or issues. STATUS is read during the window, and
       REPLAYS must read 0 afterwards. Then four streams each take one bank
       conflict: an ALU stream and a stream with a branch in two of every
       three groups (lane 0 reads two registers of bank 0, lane 1 a third),
       and two streams of ALU ops that read only x0 to x7, one reading x0
       and x4 in lane 0 or lane 1 of alternate groups and one reading two
       registers of bank (k + g) mod 4 in lane k of group g (lane 1 of the
       conflict group reads a third register of lane 0's bank). Each stream
       must hold four renames and four issues in every cycle of 200 cycles
       without a replay before the conflict, and of 2,000 cycles after it,
       with REPLAYS up by exactly one. In the two read streams no op younger
       than the replayed op may issue in its cycle. The sign-off command's
       power check takes its switching activity from this run on the final
       netlist.
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - Random traffic in six phases with branches, recoveries, replays, bank
       conflicts, commit holds and late results and resolutions of flushed
       ops. Each phase ends with a drain check that 224 registers are free,
       none is held twice and the map reads as the reference has it. STATUS is
       read during traffic. At the end RENAMED, ISSUED and RECOVERIES are
       checked against the testbench's counts, and REPLAYS must not read 0.
   * - ``+test=regport``
     - ID, CTRL, STATUS, the counters other than REPLAYS and every MAP entry,
       writes to read-only and unmapped registers, both CTRL bits, a counter
       clear with counting off and on, counting off during traffic, and
       STATUS during traffic.
   * - ``+test=reset_core``
     - Four core resets in mid-traffic, each followed by a drain. Two have a
       read outstanding across the reset, and two have a request in the first
       reg_clk cycle after the pin rises. Reads of MAP, STATUS and CYCLES
       across a reset whose pin falls just after the acknowledge flag is
       sampled must return the value of the access, and six resets fall
       during full-rate traffic with a group on the decode pins. In every run
       ``dec_ready``, ``rob_valid`` and every ``iss*_valid`` must be 0 in the
       first cycle of a core reset, and ``cfg_ack`` in the first cycle of a
       reg reset.
   * - ``+test=reset_reg``
     - Four reg resets in mid-traffic, while the core runs on. Two have a read
       outstanding across the reset, and two have a request in the reg_clk
       cycle in which the pin rises.
   * - ``+test=reset_min``
     - A core reset, a reg reset and both together, each at its minimum
       length, at each of 14 reg_clk offsets from the start of a read of ID
       or STATUS, with traffic and a drain after some of the core resets.
   * - ``+test=rename_cases``
     - Dependency chains across groups at full rate, commit frees in recovery,
       restore, row-build and row-write cycles, and bank pressure that empties
       a bank. It fails when no free falls in one of those cycles, when no
       second-round pick occurs or when no empty bank is skipped. The run
       ends with the free-count cases, which ``+test=freelist_cases`` also
       runs alone.
   * - ``+test=issue_cases``
     - Consumers of a multiply dispatched 0 to 10 cycles after it, a multiply
       and ALU ops that meet on ``res3_``, consumers dispatched in their
       producer's release cycle with the entry then reused, and dense
       dependencies with multiplies. It fails when no multiply consumer issues
       one cycle late or none two cycles late, when REPLAYS reads 0 after the
       port-3 cases, or when no consumer is dispatched in a release cycle.
       The run ends with the starvation cases, which ``+test=starve_cases``
       runs alone. In each, an ALU op waits on a chain of two or three
       multiplies and becomes the oldest entry while groups arrive every
       second cycle, each with a multiply that writes the ALU op's bank. The
       eight cases shift the multiplies' grants by 0 to 3 cycles against the
       ALU op's first grant. The run fails when the ALU op reaches port 0
       more than 8 cycles after it becomes ready (two replays and the four
       cycles from select to the pins), or when no case replays it.
   * - ``+test=branch_cases``
     - One mispredict and then 40 branches, 32 branches live with a recovery
       to the oldest and to a younger slot, late mispredicts of flushed
       branches and nested recoveries, wrong-path groups waiting at decode
       across a mispredict, and an op held in the queue while more than 32
       branches resolve before a recovery. It fails when the queue never holds
       32 live, when no late mispredict of a flushed branch arrives, when no
       waiting group is withdrawn, or when fewer than 33 branches resolve
       while the held op waits or none of them mispredicts.
   * - ``+test=stamp_cases``
     - For each bank, the committed map is moved into the bank, first at its
       lowest free registers and then, after the bank runs empty with commits
       held, at its highest. Each map is held through a branch stream with a
       recovery every twelve positions over more than a full wrap, then its
       registers are freed after a checkpoint that is later restored. It
       fails when fewer than 240 registers are freed by their stamp at a
       restore or fewer than 224 are held through restores 32 positions
       apart.
   * - ``+test=freelist_cases`` (the end of ``rename_cases``)
     - Free counts brought back by a restore. For each bank in turn the
       committed map is moved to the bank's 31 highest registers. With
       commits held, groups then bring that bank to 3 free registers and the
       other banks to 1, to 3 or 2, and to at least 8. A mispredicted branch
       takes its checkpoint in that state and a wrong-path group allocates
       after it. The restore brings the counts back in the two cycles in
       which the bank counters are stale, where the register condition holds
       by one register (1, 3, 3) or misses by one (1, 2, 3). Only the
       partition and the cluster are bound to 128 uids, so in this run the
       ops that wait for their commit may span up to 248 uids. A plan whose
       ops up to its branch and the wrong-path group do not fit in that span
       is not taken. It fails when a round's counts after the restore differ
       from its targets, when no
       stale cycle has a bank at 1, 2 or 3 free, when no stale cycle is
       decided by a bank at 3 or by a bank at 2, or when no right-path group
       is taken in a stale cycle.
   * - ``+test=queue_cases``
     - Burst cases, in which ops without destinations issue up to four a
       cycle in age order on each port while later groups hold the queue at
       the dec_ready limit, and reuse cases, in which a multiply chain holds
       back a ladder of consumers while their producers are released around
       the consumers' dispatch edge and the entries are reused. STATUS is
       read throughout. It fails when an op issues after a younger one on
       its port, when the queue never holds dec_ready low or never lets it
       rise at the limit, or when fewer than 6,000 consumers are held past
       their producer's release by their other source.

``make scan`` shifts a pattern through each scan chain of the final netlist
in simulation, and ``make xcheck`` runs a short four-state simulation in which
no control output may be unknown after reset. What each run and model found is
recorded in runs/.

13 Kit update
=============

After the first sign-off, the kit is updated by a script at build time. The
update bans every xp33 cell and every SLVT flop and clock gate, and raises wire
capacitance by 12% on M1 to M3 and by 8% on M4 to M7, in both the RC setup and
the extraction rules. The ECO works on the tagged routed database of the first
sign-off and has its own sign-off configuration, ``rri_eco``, with the same
limits and a frozen table. It swaps each banned cell in place for its twin of
the same name in another flavour, LVT first, and places a replacement of
another width in nearby free sites. It must show that no banned
instance is in its GDS, that macros and pins have not moved and that at least
90% of standard-cell instances are unmoved, and it must pass sign-off under the
updated kit.

14 The 1 GHz speed grade
========================

The core adds a top bin at 1 GHz. The partition then has a second
implementation, ``rri_1g``, of the same top module and RTL, in the
outline and with the pins of ``rri``, so that either grade drops into the
same core floorplan. It is synthesized and laid out on the updated kit of
section 13, so it holds no xp33 cell, no SLVT flip-flop, scan flop or clock
gate, and its wires carry the raised capacitance.

The values that differ from the 900 MHz grade are listed below. Every
core_clk port budget keeps its share of the period, since the neighbouring
partitions move to the same grade, and the macros' power scales with the
clock. Scan, clock gating, the uncertainty and derates, IR drop, hold at SS
and FF, the port-register skew bound, the outline, the throughput goals and
the 44 to 48% band of the L are those of ``rri``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - ``rri``, ``rri_eco``
     - ``rri_1g``
   * - core_clk period
     - 1111 ps
     - 1000 ps
   * - Decode and commit-free inputs, ``dec_ready`` and reorder outputs
     - 445 ps, 500 ps
     - 401 ps, 450 ps
   * - Issue outputs, result inputs, branch inputs
     - 390 ps, 555 ps, 610 ps
     - 351 ps, 500 ps, 549 ps
   * - Macro power for IR (fakeregfile_64x64, fakeram_32x46)
     - 3 mW, 1 mW
     - 3.33 mW, 1.11 mW
   * - Kit
     - installed (``rri``), updated (``rri_eco``)
     - updated, from synthesis on

On the updated kit the 900 MHz layout read +16.7 ps of setup at 1111 ps in
the sign-off, which is about -94 ps at 1000 ps. The critical paths of the
900 MHz layouts are the select half of the wakeup-select loop (age matrix to
grant and to the granted source tags), the free-list count into the
registered ``dec_ready``, the operand crossbar and the map read. Clock skew
only moves slack around a loop, so it is judged by both halves of each loop.
It cannot help ``dec_ready``, whose register is a port register held to the
mean arrival. The flow must time as the sign-off does before it steers this
work (``flow_timer signoff``).

15 Spare cells and revision 2
=============================

15.1 Spare cells of the 1 GHz base
----------------------------------

The database of ``rri_1g`` is the one that goes forward, and a change after
its masks can only be taken on metal. Its base therefore holds spare cells in
islands of one fixed mix, listed below. Every spare is an RVT or LVT cell that
the updated kit allows. An island is one row of 14 cells, 5.78 um wide.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Cells of an island
     - Masters
     - Inputs
   * - 2 inverters, 2 NAND2, 2 NOR2
     - INVx2, NAND2x1, NOR2x1 (LVT)
     - Tied, NAND2 high and the others low
   * - 1 AOI22, 1 OAI22, 1 XOR2
     - AOI22x1, OAI22x1, XOR2x1 (LVT)
     - Tied, AOI22 high and the others low
   * - 2 buffers
     - BUFx2, BUFx4 (LVT)
     - Tied low
   * - 1 scan flip-flop
     - SDFHx1 (RVT)
     - D, SI and SE tied low, CLK on a core_clk leaf
   * - 2 tie cells
     - TIEHIx1, TIELOx1 (RVT)
     - None

The islands are centred on a square grid of 21.6 um over the core's L, half a
pitch in from its edges, so that a register is never more than about 15 um
from one. An island that would overlap a macro's halo moves to the nearest
clear place within a pitch, and one with no such place is left out. The
islands are created after global placement, before repair, legalization and
the clock tree. Outputs are left open. A tied clock pin would leave an
unclocked register, so the flop's clock joins core_clk and the tree builder
gives it a leaf. The placement stage keeps repair off the spare gates and
their tie nets.

Unused spares are named ``spare_iNN_KIND`` (island NN), and their tie nets
``spare_iNN_high`` and ``spare_iNN_low``. The scan, scan-enable and
clock-gating checks of the grade leave this prefix out. A spare that a change
uses is renamed, so that the prefix always means unused.

15.2 Revision 2
---------------

Revision 2 of the register port and rename sets ID to 0x5252_4902 and makes
CTRL bit 2 ``bank_fixed``. The register-map rules are given in the interface
specification (section 8.4). In the core domain ``bank_fixed`` is a register
with a synchronous reset to 0 and the write enable of ``count_en``. While it
is 1, the input of the ``bank_start`` register is held at 0. Bit 2 of the
write data is registered with bits 0 and 1 on the request's gated reg_clk,
so one register is added in each domain, and ``cfg_wdata[2]`` gets a port
buffer. It crosses to the core domain as a qualified crossing, as bits 0 and
1 do.

Revision 2 is laid out as the 1 GHz grade is, with the grade's kit,
constraints, layout settings and spare islands, and signed off as
``rri_1g_meco``.

15.3 Sources after freeze
-------------------------

The frozen RTL and testbench stay as they are, and each change after freeze is
a patch in ``eco/`` that make applies to a copy in the grade's build folder.
The copies are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Configurations
     - Patches, in order
   * - ``rri``, ``rri_eco``, ``rri_1g``
     - ``mend_rtl.patch``, ``mend_replay_rtl.patch``, ``mend_tb.patch``,
       ``mend_replay_tb.patch``, ``mend_bench_tb.patch``
   * - ``rri_1g_meco``
     - ``mend_rtl.patch``, ``mend_replay_rtl.patch``, ``rev2_rtl.patch``,
       ``mend_tb.patch``, ``rev2_tb.patch``, ``mend_rev2_tb.patch``,
       ``mend_replay_tb.patch``, ``mend_bench_tb.patch``

``mend_rtl.patch`` holds the bank choice of section 4.3, the access gating of
section 8 and the outputs gated with the reset of section 9.1, and
``mend_tb.patch`` the testbench and reference model that go with them.
``mend_replay_rtl.patch`` holds the select rule of section 6.5, and
``mend_replay_tb.patch`` the read streams of the workload run, and
``mend_bench_tb.patch`` starts the testbench's clocks low and keeps the
free-list plans within the reorder window.
``rev2_rtl.patch`` and ``rev2_tb.patch`` hold revision 2, and
``mend_rev2_tb.patch`` the conflict streams of revision 2 with ``bank_fixed`` set.

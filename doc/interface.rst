..
   ----------------------------------------------------------------------------
   interface.rst  Ports, link rules and register map of rri
   ----------------------------------------------------------------------------

======================================
Turtledove-RRI interface specification
======================================

1 Interfaces
============

The partition ``rri`` has 1,596 signal pins in eight interfaces. Each
interface has its own prefix, edge and budget, as listed below. The placement
of the pins is given in the floorplan specification (section 5).

.. list-table::
   :header-rows: 1
   :widths: 30 20 32 18

   * - Interface
     - Prefix
     - Edge
     - Pins
   * - Clocks and resets
     - none
     - South
     - 4
   * - Scan
     - ``scan_``
     - South
     - 25
   * - Decode input
     - ``dec_``
     - West
     - 229
   * - Reorder-buffer link
     - ``rob_``
     - North, west of the notch
     - 160
   * - Issue ports
     - ``iss0_`` to ``iss3_``
     - East (0 to 2), notch south face (3)
     - 804
   * - Result ports
     - ``res0_`` to ``res3_``
     - Beside the issue port of the same number
     - 292
   * - Branch port
     - ``br_``
     - South
     - 7
   * - Register port
     - ``cfg_``
     - South
     - 75

All cycles are core_clk cycles unless stated. Edge n is the rising edge of
core_clk that ends cycle n. Lane and port buses are flattened, lane k at bits
``[k*W +: W]`` of a bus with W bits a lane. A budget is the delay used outside
the partition, counted from the mean clock arrival at the interface's port
registers. An input budget is the latest arrival after the clock edge, and an
output budget is how long before the next edge the outside needs the value.
The minimum delay is 0 ps on every port. The derivation of the block's share is
in the specification (section 11.2). A field is don't care when its valid bit,
or its enable, is low.

2 Clocks, resets and scan
=========================

The clock, reset and scan ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 12 22 34

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``core_clk``
     - In
     - 1
     - 
     - 1111 ps period
     - Core clock, also the clock of all 20 macros
   * - ``reg_clk``
     - In
     - 1
     - 
     - 10 ns period
     - Register-port clock, asynchronous to core_clk
   * - ``core_rst_n``
     - In
     - 1
     - Async
     - 1.0 ns to its synchronizer
     - Core-domain reset, active low, at least 40 ns
   * - ``reg_rst_n``
     - In
     - 1
     - Async
     - 1.0 ns to its synchronizer
     - Register-port reset, active low, at least 40 ns
   * - ``scan_en``
     - In
     - 1
     - Shift clock
     - 4 ns in shift, held at 0 in func
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - In
     - 12
     - Shift clock
     - 4 ns in shift, 555 ps in func
     - Chain k input at bit k
   * - ``scan_out``
     - Out
     - 12
     - Shift clock
     - 4 ns in shift, 500 ps in func
     - Chain k output at bit k. The RTL ties it to 0 and the chains are
       stitched in layout.

3 Decode link
=============

3.1 Ports
---------

The decode ports are listed below. Every input is registered in the D
register.

.. list-table::
   :header-rows: 1
   :widths: 18 8 12 12 10 40

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``dec_valid``
     - In
     - 4
     - core_clk
     - 445 ps
     - Lane k holds an op
   * - ``dec_ready``
     - Out
     - 1
     - core_clk
     - 500 ps
     - The group on the pins is taken at the end of this cycle. Registered.
   * - ``dec_uid``
     - In
     - 4 x 8
     - core_clk
     - 445 ps
     - Reorder-buffer index of the op
   * - ``dec_opcode``
     - In
     - 4 x 8
     - core_clk
     - 445 ps
     - Opcode, passed through to the issue port unchanged
   * - ``dec_class``
     - In
     - 4 x 2
     - core_clk
     - 445 ps
     - 0 ALU, 1 branch, 2 multiply. 3 is treated as ALU.
   * - ``dec_imm``
     - In
     - 4 x 20
     - core_clk
     - 445 ps
     - Immediate, passed through unchanged
   * - ``dec_src1_en``
     - In
     - 4
     - core_clk
     - 445 ps
     - First source is used
   * - ``dec_src1``
     - In
     - 4 x 5
     - core_clk
     - 445 ps
     - First source architectural register
   * - ``dec_src2_en``
     - In
     - 4
     - core_clk
     - 445 ps
     - Second source is used
   * - ``dec_src2``
     - In
     - 4 x 5
     - core_clk
     - 445 ps
     - Second source architectural register
   * - ``dec_dst_en``
     - In
     - 4
     - core_clk
     - 445 ps
     - The op writes a destination
   * - ``dec_dst``
     - In
     - 4 x 5
     - core_clk
     - 445 ps
     - Destination architectural register

3.2 Rules
---------

A group is taken at edge n when ``dec_ready`` and any ``dec_valid`` bit are
high in cycle n. The lanes are in program order from lane 0 to lane 3, and any
subset of them may be valid. An invalid lane is a bubble. A group holds at most
one branch, and a group with two branches is outside the contract. Once a group
is presented it stays on the pins unchanged until it is taken, except after a
mispredict as described below.

The front end allocates uids in program order. Every uid that the partition or
the execution cluster still holds lies within 128 of every other, so the order
of two uids is their age order. ``dec_ready`` is registered and its conditions
are given in the specification (section 4.5).

A mispredict is a cycle t with ``br_valid`` and ``br_mispredict`` both high on
the pins. ``dec_ready`` is then low in cycles t+1, t+2 and t+3, whether or not
the resolution starts a recovery. When the resolution starts a recovery, a
group taken at edge t is discarded. When it is ignored (section 7), a group
taken at edge t is kept. The front end presents right-path groups from cycle
t+1 on, and may withdraw or replace a waiting group from cycle t+1 on, which is
an exception to the rule above. The first right-path group can be taken at edge
t+4.

4 Reorder-buffer link
=====================

4.1 Ports
---------

The reorder-buffer ports are listed below. The outputs come from registers, and
the free inputs are registered at the pin.

.. list-table::
   :header-rows: 1
   :widths: 20 8 12 12 10 38

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``rob_valid``
     - Out
     - 4
     - core_clk
     - 500 ps
     - Lane k holds a renamed op
   * - ``rob_uid``
     - Out
     - 4 x 8
     - core_clk
     - 500 ps
     - uid of the op
   * - ``rob_dst_en``
     - Out
     - 4
     - core_clk
     - 500 ps
     - The op writes a destination
   * - ``rob_dst_arch``
     - Out
     - 4 x 5
     - core_clk
     - 500 ps
     - Destination architectural register
   * - ``rob_dst_tag``
     - Out
     - 4 x 8
     - core_clk
     - 500 ps
     - New physical tag of the destination
   * - ``rob_old_tag``
     - Out
     - 4 x 8
     - core_clk
     - 500 ps
     - Tag that the destination mapped to before this op
   * - ``rob_free_valid``
     - In
     - 4
     - core_clk
     - 445 ps
     - Lane k frees a tag
   * - ``rob_free_tag``
     - In
     - 4 x 8
     - core_clk
     - 445 ps
     - Tag freed on lane k

4.2 Rules
---------

The ``rob_`` outputs show a group in the cycle after its R2 cycle, in the lane
positions it had at decode, with no back-pressure. For a group taken at edge n
this is cycle n+3. ``rob_valid[k]`` is high for a valid lane unless a recovery
happened in the group's R2 cycle. ``rob_old_tag`` includes the intra-group
bypass. When two lanes write the same register, the later lane's old tag is
the earlier lane's new tag.

After a mispredict in cycle t that starts a recovery, ``rob_`` can still show
ops younger than the branch up to and including cycle t+1. ``rob_valid`` is
low from cycle t+2 until the first right-path group, which appears in cycle t+7
at the earliest. The reorder buffer discards the younger ops by uid.

The reorder buffer frees the old tag of every committed op with a destination,
up to four a cycle on any lanes. Frees are registered at edge n and applied in
cycle n+1, all lanes together, and a freed register can be allocated again from
cycle n+2. The reorder buffer never frees a tag of a flushed op, because those
tags return through the checkpoint restore. Freeing a tag that is already free,
including one tag on two lanes in a cycle, is outside the contract.

5 Issue ports
=============

5.1 Ports
---------

Each issue port P (0 to 3) has the outputs listed below, all driven from the
issue registers.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 10 40

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``issP_valid``
     - Out
     - 1
     - core_clk
     - 390 ps
     - An op is on the port in this cycle
   * - ``issP_uid``
     - Out
     - 8
     - core_clk
     - 390 ps
     - uid of the op
   * - ``issP_opcode``
     - Out
     - 8
     - core_clk
     - 390 ps
     - Opcode as decoded
   * - ``issP_class``
     - Out
     - 2
     - core_clk
     - 390 ps
     - Class as decoded
   * - ``issP_imm``
     - Out
     - 20
     - core_clk
     - 390 ps
     - Immediate as decoded
   * - ``issP_dst_en``
     - Out
     - 1
     - core_clk
     - 390 ps
     - The op returns a result
   * - ``issP_dst_tag``
     - Out
     - 8
     - core_clk
     - 390 ps
     - Destination tag, to be returned with the result
   * - ``issP_slot``
     - Out
     - 5
     - core_clk
     - 390 ps
     - For a branch, its own checkpoint slot. Don't care for other ops.
   * - ``issP_src1_en``
     - Out
     - 1
     - core_clk
     - 390 ps
     - First source is used
   * - ``issP_src1_tag``
     - Out
     - 8
     - core_clk
     - 390 ps
     - First source tag
   * - ``issP_src1_fwd``
     - Out
     - 1
     - core_clk
     - 390 ps
     - The execution cluster supplies the first operand from its forwarding
   * - ``issP_src1_data``
     - Out
     - 64
     - core_clk
     - 390 ps
     - First operand when ``issP_src1_fwd`` is 0
   * - ``issP_src2_en``
     - Out
     - 1
     - core_clk
     - 390 ps
     - Second source is used
   * - ``issP_src2_tag``
     - Out
     - 8
     - core_clk
     - 390 ps
     - Second source tag
   * - ``issP_src2_fwd``
     - Out
     - 1
     - core_clk
     - 390 ps
     - The execution cluster supplies the second operand
   * - ``issP_src2_data``
     - Out
     - 64
     - core_clk
     - 390 ps
     - Second operand when ``issP_src2_fwd`` is 0

5.2 Port binding
----------------

Ports are bound at dispatch. A branch goes to port 0 and a multiply to port 3.
The valid ALU ops of the group take the ports that the group's branch and
multiplies leave, in lane order and in increasing port order. Invalid lanes
take no port. With at most one branch in a group, the ALU ops never outnumber
the ports left, and no port is given twice to ALU ops of one group. Some groups
and their ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Lanes 0 to 3
     - Ports
   * - ALU, ALU, ALU, ALU
     - 0, 1, 2, 3
   * - Branch, ALU, multiply, ALU
     - 0, 1, 3, 2
   * - Multiply, multiply, ALU, ALU
     - 3, 3, 0, 1
   * - Bubble, ALU, branch, ALU
     - none, 1, 0, 2

Ops of one port are driven oldest ready first, not in program order. Each op is
driven at most once.

5.3 Operands and the forward flag
---------------------------------

Let the op be on its issue port in cycle T and the producer of an enabled
source return its result on the result pins in cycle R. The forward flag is 1
exactly when R is at least T-1, and the partition guarantees that R is at most
T+1. With the flag at 1, the data are don't care and the execution cluster
supplies the operand from its own forwarding. With the flag at 0, the data are
the register's value. For a disabled source the flag is 0 and the data are
don't care.

Seen from the producer, the execution cluster forwards its result to ops
issued in cycles R-1, R and R+1. That is T+1 to T+3 after an ALU or branch
producer issued in T, and T+3 to T+5 after a multiply.

5.4 Recovery
------------

Ops driven on the issue ports up to and including cycle t+1 after a mispredict
in cycle t are not recalled. The execution cluster discards those younger than
the mispredicted branch by uid, and their results and resolutions may still
arrive. From cycle t+2 on, no op younger than the branch is driven.

6 Result ports
==============

6.1 Ports
---------

Each result port P (0 to 3) has the inputs listed below, registered at the pin.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 10 42

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``resP_valid``
     - In
     - 1
     - core_clk
     - 555 ps
     - A result is on the port in this cycle
   * - ``resP_tag``
     - In
     - 8
     - core_clk
     - 555 ps
     - Destination tag of the op
   * - ``resP_data``
     - In
     - 64
     - core_clk
     - 555 ps
     - Result value

6.2 Rules
---------

An op driven on ``issP_`` in cycle T with a destination returns its result on
``resP_`` in cycle T+2 for an ALU or branch op and T+4 for a multiply, with
``resP_tag`` equal to ``issP_dst_tag``. An op without a destination returns
no result. The partition books every result port and every register bank, so
the execution cluster never has two results for one port in a cycle, and never
two results for one bank in a cycle. A result at any other time is outside the
contract. The execution cluster may deliver the results of ops that it
discards after a mispredict, in their own result cycles, and the partition
writes every result that arrives into the register file.

7 Branch port
=============

7.1 Ports
---------

The branch port is listed below. Its inputs are registered at the pin.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 10 42

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``br_valid``
     - In
     - 1
     - core_clk
     - 610 ps
     - A branch resolves in this cycle
   * - ``br_mispredict``
     - In
     - 1
     - core_clk
     - 610 ps
     - The branch was mispredicted
   * - ``br_slot``
     - In
     - 5
     - core_clk
     - 610 ps
     - Checkpoint slot of the branch, as driven on ``iss0_slot``

7.2 Rules
---------

There is at most one resolution a cycle. A branch driven on ``iss0_`` in cycle
T resolves in cycle T+1 or T+2, never later. Every branch that the execution
cluster has not discarded must resolve, with or without a mispredict, or the
checkpoint queue fills and ``dec_ready`` stays low.

A slot is live when it lies between the head and the tail of the checkpoint
queue (specification, section 5.1). A resolution whose slot is not live is
ignored entirely. It marks nothing resolved and starts no recovery, although a
mispredict still opens the quiet window of section 3.2. This covers the late
resolution of a branch that an older recovery has flushed.

A live mispredict in cycle t starts a recovery in cycle t+1, and the
checkpoint is restored in cycle t+2. The first right-path op can be on an issue
port in cycle t+11. A second mispredict in the quiet window can only be for an
older branch that is still live, and it is handled in the same way.

8 Register port
===============

8.1 Ports
---------

The register port is listed below. Every input is registered in reg_clk
first, ``cfg_wdata`` only in the two low bits that CTRL takes (three in
revision 2, section 8.4), and the outputs are reg_clk registers.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 10 44

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``cfg_req``
     - In
     - 1
     - reg_clk
     - 4 ns
     - Request
   * - ``cfg_we``
     - In
     - 1
     - reg_clk
     - 4 ns
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - In
     - 8
     - reg_clk
     - 4 ns
     - Register index
   * - ``cfg_wdata``
     - In
     - 32
     - reg_clk
     - 4 ns
     - Write data
   * - ``cfg_ack``
     - Out
     - 1
     - reg_clk
     - 4 ns
     - Acknowledge
   * - ``cfg_rdata``
     - Out
     - 32
     - reg_clk
     - 4 ns
     - Read data, valid while ``cfg_ack`` is high after a read

8.2 Handshake
-------------

The port uses a four-phase request and acknowledge handshake. The host raises
``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable and holds
them stable until ``cfg_ack`` is high. It then drops ``cfg_req`` and waits for
``cfg_ack`` to be low before the next request. A change of the other inputs
while ``cfg_req`` is high and ``cfg_ack`` low is outside the contract.

When the core domain is out of reset, ``cfg_ack`` rises at the third reg_clk
edge after the edge that registers ``cfg_req`` high, and falls at the third
reg_clk edge after the edge that registers it low. ``cfg_rdata`` is loaded at
the edge at which ``cfg_ack`` rises and held while ``cfg_ack`` is high. After a
write its value is not defined. The access itself is done in one core cycle
inside that window, and a read returns the value that the register holds in
that cycle. STATUS and the counters hold values one cycle old (section 8.3).
That core cycle follows the reg_clk edge that registers the request by two to
three core cycles, and a test that compares ``CYCLES`` allows for that range.

8.3 Register map
----------------

The registers are 32 bits wide and ``cfg_addr`` is a register index. They are
listed below. Writes to read-only or unmapped registers are ignored, and reads
of unmapped registers return 0.

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 64

   * - Index
     - Name
     - Access
     - Contents
   * - 0x00
     - ID
     - RO
     - 0x5252_4901
   * - 0x01
     - CTRL
     - RW
     - Bit 0 is ``count_en``, reset 1. Writing bit 1 as 1 clears every
       counter, and bit 1 reads 0. Other bits read 0.
   * - 0x02
     - STATUS
     - RO
     - Bits 8:0 free physical registers, bits 21:16 free queue entries, bits
       29:24 live checkpoints, all three as they were in the cycle before the
       access. Other bits read 0.
   * - 0x04
     - CYCLES
     - RO
     - Core cycles out of reset
   * - 0x05
     - RENAMED
     - RO
     - Ops that leave R2 for the queue, that is ops shown with ``rob_valid``
   * - 0x06
     - ISSUED
     - RO
     - Ops driven on the issue ports, counted when loaded into the issue
       registers in the cycle before they are driven
   * - 0x07
     - REPLAYS
     - RO
     - Ops replayed or cancelled in arbitration
   * - 0x08
     - RECOVERIES
     - RO
     - Recoveries started
   * - 0x20 to 0x3F
     - MAP
     - RO
     - ``{24'b0, map[addr[4:0]]}``, the current speculative map entry

The counters are 32 bits wide and wrap. An event is added one cycle after the
cycle in which it happens, so a read in core cycle a shows the events up to
cycle a-2. The counters count only events in cycles in which ``count_en`` is
1, and a write of ``count_en`` takes effect from the next cycle. After a clear
in cycle a, a counter holds only the events from cycle a+1 on, and the events
of cycles a-1 and a are dropped. After a core reset, CTRL reads 1 and every
counter reads 0.

The queue counts the entries flushed by a recovery as free one edge late, so
the free-entry count of STATUS misses them for one cycle and is exact
otherwise. STATUS after reset reads 224 free registers, ``IQ_DEPTH`` (32) free
entries and 0 live checkpoints.

8.4 Revision 2
--------------

Revision 2 of the register port and rename is the register-map change that
the 1 GHz grade carries as ``rri_1g_meco`` (specification section 15).
``rri``, ``rri_eco`` and ``rri_1g`` are revision 1. Revision 2 differs
from it only in the two registers below, and every other rule of this
document holds for both.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Register
     - Revision 1
     - Revision 2
   * - ID (0x00)
     - 0x5252_4901
     - 0x5252_4902
   * - CTRL (0x01) bit 2
     - Reads 0, writes are ignored
     - ``bank_fixed``, RW, reset 1'b0

In revision 2 the three low bits of ``cfg_wdata`` are registered with the
request. A CTRL write sets ``count_en``, the counter clear and ``bank_fixed``
from one write value, and takes effect from the core cycle after the access,
as for ``count_en``. A CTRL read returns ``count_en`` in bit 0 and
``bank_fixed`` in bit 2, and bits 1 and 31:3 read 0.

While ``bank_fixed`` is 1, ``bank_start`` (specification section 4.3) is
loaded with 0 at every core edge, whatever the group in that cycle. The group
of the cycle in which ``bank_fixed`` becomes 1 still takes its banks from the
current start, and every later group that takes the rotating order
(specification section 4.3) starts at bank 0. When
``bank_fixed`` returns to 0, ``bank_start`` is 0 and advances from there as in
revision 1. The bank choice is otherwise unchanged, so the register tags that
a group receives follow the rules of section 4.3 with a start of 0. The
sustained rate stays four renames and four issues a cycle with ``bank_fixed``
at 0 and at 1, when the banks are not short of free registers.

The cases below follow from these rules.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A CTRL write of bit 2 while groups are renamed in every cycle
     - The groups up to and including the one in the cycle after the access
       see the old start. From the second cycle after the access on, every
       group that takes the rotating order starts at bank 0 when the bit was
       written 1, or at a start that advances from 0 when it was written 0.
   * - A recovery while ``bank_fixed`` is 1
     - ``bank_fixed`` is unchanged and ``bank_start`` stays 0. The restored
       map and free vector are those of revision 1.
   * - A core reset while ``bank_fixed`` is 1
     - ``bank_fixed`` and ``bank_start`` return to 0, and CTRL reads 1
       (``count_en`` only) after the reset.
   * - A reg reset while ``bank_fixed`` is 1
     - ``bank_fixed`` is unchanged, because it lives in the core domain. The
       registered write data is not reset.
   * - A read of CTRL after a write of 0x7
     - Reads 0x5: ``count_en`` and ``bank_fixed`` are 1, the clear bit reads
       0 and the counters were cleared.

9 Reset behaviour at the ports
==============================

A reset of one domain affects the ports as listed below. Section 9 of the
specification gives the reset sequence and the minimum lengths. The core
domain is in reset from two core cycles after ``core_rst_n`` falls until two
core cycles after it rises.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Ports
     - Core reset
     - Reg reset
   * - ``dec_ready``
     - 0 in reset and in the first cycle after it. It can be 1 from the
       second cycle after it.
     - Not affected
   * - ``dec_`` inputs
     - Not taken, because ``dec_ready`` is 0
     - Not affected
   * - ``rob_valid``, ``issP_valid``
     - 0 in reset and in the first cycle after it
     - Not affected
   * - ``rob_free_``, ``resP_``, ``br_``
     - Ignored in reset, and a mispredict opens no quiet window. Taken from
       the first cycle after it.
     - Not affected
   * - ``cfg_ack``
     - 0 from the third reg_clk edge after ``core_rst_n`` falls, or from
       the fourth when the fall is too close to the first edge to be sampled
       by it. It rises again no earlier than the third reg_clk edge after
       ``core_rst_n`` rises, and by the fourth when a request is pending.
     - 0 while the reg domain is in reset, and until the next request is
       acknowledged
   * - ``cfg_rdata``
     - Held
     - 0
   * - ``cfg_`` inputs
     - A pending request is held and performed after the reset ends
     - Not registered while the reg domain is in reset

No port accepts a transfer while the logic behind it is in reset. The data
fields of each output are defined only with their valid bit, and only
``dec_ready``, ``rob_valid``, ``issP_valid`` and ``cfg_ack`` are defined in
reset. ``cfg_rdata`` is the exception: it holds its value through a core
reset, as the table gives.

10 Requests that meet
=====================

The table below gives the outcome wherever two requests can meet on one
address or resource, or says that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Two ops in one arbitration cycle book one bank, or one result port,
       for one result cycle
     - The older op by uid passes and the younger is replayed.
   * - An op books a bank or result port that an earlier arbitration cycle
       booked for the same result cycle (for example a multiply on port 3
       and an ALU op on port 3 selected two cycles later)
     - The earlier booking stands, so the op is replayed even when it is
       older. In the cycle after a replay no younger op is selected, which
       bounds the oldest op to two replays (specification, section 6.5).
   * - A third read of a bank in one cycle
     - Reads are given in age order, src1 before src2, copy 0 then copy 1.
       The op whose read finds no copy is replayed and takes no copy or
       booking, so a younger op can still use them.
   * - Both sources of one op in one bank
     - They use copy 0 and copy 1, if both are left.
   * - A read of a register at the edge that writes it
     - The macro returns the old value and the bypass supplies the new one.
       The port shows the new value with the forward flag at 0.
   * - A recovery and a checkpoint row write in one cycle
     - The write is dropped. It belongs to a younger, flushed group, and the
       read of the recovery's row goes ahead.
   * - A recovery and a slot allocation in one cycle
     - The tail is set to c + 1 and the allocating group is flushed.
   * - A head advance and an allocation or a recovery in one cycle
     - Both take effect.
   * - A resolution for the slot being allocated in the same cycle
     - The slot is not live until the next cycle, and the resolution is
       ignored.
   * - A commit free and an allocation in one cycle
     - The allocation picks from the registered free vector, so the freed
       register can be allocated from the next cycle.
   * - A commit free and a checkpoint capture or row write in one cycle
     - The row does not show the free. The free is stamped with a position
       after that checkpoint, so a recovery to it frees the register.
   * - A commit free and a recovery in one cycle
     - The free is stamped c + 1 and is therefore merged into the restored
       free vector.
   * - A commit free and a restore in one cycle
     - The free is merged into the restored free vector and stamped c + 1.
   * - A commit free and a head advance in one cycle
     - The new stamp is the tail after the cycle, which is never the position
       that the head leaves, and it is kept.
   * - Commit frees of different tags on several lanes
     - Applied together, order free.
   * - A resolution for a slot that is not live
     - Ignored. A mispredict still holds ``dec_ready`` low for three cycles.
   * - A mispredict while a group waits at decode
     - ``dec_ready`` is low in t+1 to t+3. A group taken at edge t is
       discarded when a recovery starts and kept when the resolution is
       ignored. The front end may withdraw or replace the waiting group from
       t+1, and a group on the pins at t+4 is taken as right path.
   * - A second mispredict in the quiet window
     - A recovery to the older live slot, with its own quiet window.
   * - A replay and a wakeup of one entry
     - The replay revokes the wakeup at edge A. A dependant selected in cycle
       A on that wakeup is cancelled in A+1. No younger op is selected in A+1
       (specification section 6.5), so the cancellation goes no further.
   * - A release and a dispatch match in one cycle
     - The release clears the entry's column in every row, the rows written
       at that edge included. The consumer does not wait on the entry.
   * - A release and a new write of one entry in one cycle
     - The entry is not reused until the next cycle.
   * - An entry granted in a recovery cycle and flushed by it
     - It does not arbitrate in the next cycle.
   * - An entry flushed in its arbitration cycle
     - It does not arbitrate, books nothing and leaves ``avail`` unchanged.
   * - A recovery in a dispatch cycle
     - The group in R2 is not written.
   * - Two results naming one bank in one cycle
     - Outside the contract. The lower-numbered port is written.
   * - A late result of a flushed op
     - Written into the register file. It arrives before the register can
       have a new owner that has passed arbitration, so it never overwrites a
       newer value.
   * - A register-port access during a core reset
     - Performed after the reset ends. When the request was already performed
       before the reset and ``cfg_req`` is still high, it is performed again,
       so its effect is that of one access after the reset.
   * - A register-port transfer during a reg reset
     - Abandoned, and ``cfg_ack`` is 0. A write may or may not have taken
       effect, and the host repeats the transfer after the reset.
   * - A CTRL counter clear and an event in the same cycle or the cycle
       before
     - The clear wins, and the event is not counted.
   * - A MAP or STATUS read near a recovery in cycle X (restore in X+1)
     - A MAP read up to cycle X+1 may show the map left by the flushed
       groups, and from X+2 on it shows the restored map. A STATUS read up to
       cycle X+2 may show state left by the flushed groups, and from X+3 on it
       shows the restored state.
   * - A group with two branches, a free of a free tag, or live uids more than
       128 apart
     - Outside the contract.

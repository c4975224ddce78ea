-- -----------------------------------------------------------------------------
-- ownership.m  Physical-register ownership across rename and recovery
-- -----------------------------------------------------------------------------

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

const
  ARCH_REGS     : 2;
  PHYS_REGS     : 4;
  SLOTS         : 2;
  POSITIONS     : 4;      -- 2 x SLOTS: slot number and wrap bit
  ROB_DEPTH     : 3;
  CLUSTER_DEPTH : 3;
  QUIET_CYCLES  : 3;

  FLUSHED       : ROB_DEPTH;
  COMMITTED     : ROB_DEPTH + 1;

type
  ArchT    : 0..ARCH_REGS-1;
  PhysT    : 0..PHYS_REGS-1;
  SlotT    : 0..SLOTS-1;
  PosT     : 0..POSITIONS-1;
  IndexT   : 0..ROB_DEPTH-1;
  CountT   : 0..ROB_DEPTH;
  RefT     : 0..COMMITTED;
  ClusterT : 0..CLUSTER_DEPTH-1;
  QuietT   : 0..QUIET_CYCLES-1;
  KindT    : enum { ALU, BRANCH };

  OpT : record
    kind   : KindT;
    dst_en : boolean;
    dst    : ArchT;
  end;

  -- ---------------------------------------------------------------------------
  -- Block state
  -- ---------------------------------------------------------------------------

  StampT : record
    valid : boolean;
    pos   : PosT;
  end;

  RowT : record
    map  : array [ArchT] of PhysT;
    free : array [PhysT] of boolean;
  end;

  DecodeT : record
    valid : boolean;
    op    : OpT;
    ref   : RefT;
  end;

  RenamedT : record
    valid : boolean;
    op    : OpT;
    tag   : PhysT;
    old   : PhysT;
    pos   : PosT;
    spec  : boolean;
    ref   : RefT;
  end;

  RobOutT : record
    valid : boolean;
    op    : OpT;
    tag   : PhysT;
    old   : PhysT;
    ref   : RefT;
  end;

  EntryT : record
    valid : boolean;
    kind  : KindT;
    pos   : PosT;
    spec  : boolean;
    ref   : RefT;
  end;

  FreeInT : record
    valid : boolean;
    tag   : PhysT;
  end;

  BranchInT : record
    valid      : boolean;
    mispredict : boolean;
    slot       : SlotT;
    ref        : RefT;
  end;

  RestoreT : record
    valid : boolean;
    pos   : PosT;
  end;

  BlockT : record
    dec_ready : boolean;
    quiet     : QuietT;
    d         : DecodeT;
    r2        : RenamedT;
    rob       : RobOutT;
    map       : array [ArchT] of PhysT;
    free      : array [PhysT] of boolean;
    stamp     : array [PhysT] of StampT;
    head      : PosT;
    tail      : PosT;
    resolved  : array [SlotT] of boolean;
    row       : array [SlotT] of RowT;
    owner     : array [SlotT] of RefT;
    queue     : array [IndexT] of EntryT;
    free_in   : FreeInT;
    br_in     : BranchInT;
    restore   : RestoreT;
  end;

  -- ---------------------------------------------------------------------------
  -- Front end, reorder buffer and execution cluster
  -- ---------------------------------------------------------------------------

  RobEntryT : record
    op      : OpT;
    alloc   : boolean;
    tag     : PhysT;
    old     : PhysT;
    renamed : boolean;
    done    : boolean;
  end;

  InFlightT : record
    valid : boolean;
    ref   : RefT;
    slot  : SlotT;
    age   : 0..2;
  end;

  CoreT : record
    waiting   : boolean;    -- a group is held on the decode pins
    count     : CountT;
    rob       : array [IndexT] of RobEntryT;
    arch      : array [ArchT] of PhysT;
    cluster   : array [ClusterT] of InFlightT;
    truncated : boolean;
  end;

var
  b    : BlockT;
  core : CoreT;

-- -----------------------------------------------------------------------------
-- Positions
-- -----------------------------------------------------------------------------

function Offset(pos: PosT; head: PosT): PosT;
begin
  return (pos + POSITIONS - head) % POSITIONS;
end;

function LiveCount(var blk: BlockT): PosT;
begin
  return Offset(blk.tail, blk.head);
end;

function SlotLive(var blk: BlockT; slot: SlotT): boolean;
begin
  return (slot + SLOTS - blk.head % SLOTS) % SLOTS < Offset(blk.tail, blk.head);
end;

function SlotPos(var blk: BlockT; slot: SlotT): PosT;
begin
  return (blk.head + (slot + SLOTS - blk.head % SLOTS) % SLOTS) % POSITIONS;
end;

function SpecNext(spec: boolean; pos: PosT; head_adv: boolean; head: PosT): boolean;
begin
  return spec & !(head_adv & pos = head);
end;

function FlushedBy(spec: boolean; pos: PosT; c: PosT; head: PosT): boolean;
begin
  return spec & Offset(pos, head) >= Offset(c, head);
end;

-- -----------------------------------------------------------------------------
-- Ownership from the core's point of view
-- -----------------------------------------------------------------------------

function Owners(r: PhysT): 0..ARCH_REGS+ROB_DEPTH;
var
  n : 0..ARCH_REGS+ROB_DEPTH;
begin
  n := 0;
  for a : ArchT do
    if core.arch[a] = r then n := n + 1; end;
  end;
  for k : IndexT do
    if k < core.count then
      if core.rob[k].alloc & core.rob[k].op.dst_en then
        if core.rob[k].tag = r then n := n + 1; end;
      end;
    end;
  end;
  return n;
end;

function HeldRight(r: PhysT): boolean;
var
  n : 0..ARCH_REGS+ROB_DEPTH;
begin
  n := Owners(r);
  return n = 0 | (n = 1 & !b.free[r]);
end;

-- Speculative map that the renamed ops leave behind
function ExpectedMap(a: ArchT): PhysT;
var
  t : PhysT;
begin
  t := core.arch[a];
  for k : IndexT do
    if k < core.count then
      if core.rob[k].alloc & core.rob[k].op.dst_en then
        if core.rob[k].op.dst = a then t := core.rob[k].tag; end;
      end;
    end;
  end;
  return t;
end;

-- Mapping that an op at index k found at rename
function ExpectedOld(var cr: CoreT; k: IndexT; a: ArchT): PhysT;
var
  t : PhysT;
begin
  t := cr.arch[a];
  for j : IndexT do
    if j < k then
      if cr.rob[j].op.dst_en then
        if cr.rob[j].op.dst = a then t := cr.rob[j].tag; end;
      end;
    end;
  end;
  return t;
end;

function Drained(var blk: BlockT; var cr: CoreT): boolean;
begin
  return cr.count = 0
       & !blk.d.valid & !blk.r2.valid & !blk.rob.valid
       & !blk.free_in.valid & !blk.br_in.valid & !blk.restore.valid
       & !cr.truncated
       & (forall i : IndexT do !blk.queue[i].valid end)
       & (forall i : ClusterT do !cr.cluster[i].valid end);
end;

-- -----------------------------------------------------------------------------
-- Reference renumbering
-- -----------------------------------------------------------------------------

-- The reorder buffer is kept oldest first, so a commit shifts every
-- reference down and a truncation marks the younger ones flushed.
function Remap(ref: RefT; truncated: boolean; at: IndexT; committed: boolean): RefT;
begin
  if ref >= FLUSHED then return ref; end;
  if truncated & ref > at then return FLUSHED; end;
  if committed then
    if ref = 0 then return COMMITTED; end;
    return ref - 1;
  end;
  return ref;
end;

-- -----------------------------------------------------------------------------
-- Front-end group
-- -----------------------------------------------------------------------------

-- 1 and 2 write x0 and x1, 3 is a branch, 4 a branch that writes x0
function OpFor(choice: 1..4): OpT;
var
  op : OpT;
begin
  op.kind := (choice <= 2) ? ALU : BRANCH;
  op.dst_en := choice != 3;
  undefine op.dst;
  if choice = 1 | choice = 4 then op.dst := 0; end;
  if choice = 2 then op.dst := 1; end;
  return op;
end;

-- -----------------------------------------------------------------------------
-- One core_clk cycle
-- -----------------------------------------------------------------------------

-- A resolution choice is a cluster entry and a mispredict flag
const
  NO_RESOLVE : 2 * CLUSTER_DEPTH;

type
  ResolveT : 0..NO_RESOLVE;

function Allowed(present: 0..4; drive: 0..ROB_DEPTH; resolve: ResolveT): boolean;
var
  i : ClusterT;
begin
  -- A waiting group stays on the pins. Its content is seen only in the
  -- cycle it is taken, so it is chosen afresh every cycle.
  if core.waiting & present = 0 then return false; end;
  if !core.waiting & present != 0 & core.count = ROB_DEPTH then return false; end;
  if drive < ROB_DEPTH then
    if !b.queue[drive].valid then return false; end;
  end;
  if resolve < NO_RESOLVE then
    i := resolve / 2;
    if !core.cluster[i].valid then return false; end;
    if core.cluster[i].age = 0 then return false; end;
  end;
  -- a right-path branch at the end of its window must resolve now
  if core.cluster[0].valid then
    if core.cluster[0].age = 2 & core.cluster[0].ref < FLUSHED then
      if resolve / 2 != 0 then return false; end;
    end;
  end;
  return true;
end;

procedure Cycle(var b: BlockT; var core: CoreT;
                present: 0..4; drive: 0..ROB_DEPTH; resolve: ResolveT);
var
  commit       : boolean;
  mispredict   : boolean;
  resolve_at   : ClusterT;
  nb           : BlockT;
  nc           : CoreT;
  count        : PosT;
  taken        : boolean;
  taken_op     : OpT;
  br_valid     : boolean;
  br_ref       : RefT;
  br_slot      : SlotT;
  free_valid   : boolean;
  free_tag     : PhysT;
  recover      : boolean;
  c            : PosT;
  slot         : SlotT;
  head_adv     : boolean;
  found        : boolean;
  new_tag      : PhysT;
  old_tag      : PhysT;
  pos          : PosT;
  spec         : boolean;
  tail_next    : PosT;
  flushed      : boolean;
  free_regs    : 0..PHYS_REGS;
  ckpt_need    : 0..POSITIONS+2;
  reg_need     : 1..2;
  misp_pins    : boolean;
  restore_slot : SlotT;
  truncated    : boolean;
  trunc_at     : IndexT;
  k            : IndexT;
  drive_branch : boolean;
  drive_ref    : RefT;
  drive_slot   : SlotT;
  kept         : CountT;
begin
  nb := b;
  nc := core;
  count := LiveCount(b);

  -- ---------------------------------------------------------------------------
  -- Pins driven by the core
  -- ---------------------------------------------------------------------------

  taken := b.dec_ready & present != 0;
  undefine taken_op;
  if present != 0 then
    taken_op := OpFor(present);
    nc.waiting := !taken;
  end;

  -- The reorder buffer commits its oldest op as soon as it is complete
  commit := false;
  if core.count > 0 then
    commit := core.rob[0].renamed & core.rob[0].done;
  end;

  free_valid := false;
  undefine free_tag;
  if commit then
    if core.rob[0].op.dst_en then
      free_valid := true;
      free_tag := core.rob[0].old;
    end;
  end;

  br_valid := resolve < NO_RESOLVE;
  mispredict := false;
  undefine br_ref;
  undefine br_slot;
  undefine resolve_at;
  if br_valid then
    resolve_at := resolve / 2;
    mispredict := resolve % 2 = 1;
    br_ref := core.cluster[resolve_at].ref;
    br_slot := core.cluster[resolve_at].slot;
  end;
  misp_pins := br_valid & mispredict;

  -- ---------------------------------------------------------------------------
  -- Resolution from the registered br_ pins
  -- ---------------------------------------------------------------------------

  recover := false;
  undefine c;
  if b.br_in.valid then
    slot := b.br_in.slot;
    if SlotLive(b, slot) then
      if b.owner[slot] != b.br_in.ref then
        error "a resolution reached a slot that another branch holds";
      end;
      nb.resolved[slot] := true;
      if b.br_in.mispredict then
        recover := true;
        c := SlotPos(b, slot);
      end;
    elsif b.br_in.ref < FLUSHED then
      error "a right-path branch resolved after its slot was retired";
    end;
  end;

  if recover != core.truncated then
    error "the block and the reorder buffer disagree on a flush";
  end;

  -- Ops that the reorder buffer has flushed must leave in this cycle
  if !recover then
    if b.d.valid & b.d.ref = FLUSHED then error "decode register holds a flushed op"; end;
    if b.r2.valid & b.r2.ref = FLUSHED then error "R2 holds a flushed op"; end;
    for i : IndexT do
      if b.queue[i].valid & b.queue[i].ref = FLUSHED then
        error "queue holds a flushed op";
      end;
    end;
  else
    if b.d.valid & b.d.ref != FLUSHED then error "recovery drops a right-path group in R1"; end;
    if b.r2.valid & b.r2.ref != FLUSHED then error "recovery drops a right-path group in R2"; end;
  end;

  -- ---------------------------------------------------------------------------
  -- Head advance
  -- ---------------------------------------------------------------------------

  head_adv := false;
  if count != 0 then
    head_adv := b.resolved[b.head % SLOTS];
  end;
  if head_adv then
    nb.head := (b.head + 1) % POSITIONS;
    undefine nb.resolved[b.head % SLOTS];
    undefine nb.owner[b.head % SLOTS];
    undefine nb.row[b.head % SLOTS];
    for r : PhysT do
      if b.stamp[r].valid & b.stamp[r].pos = b.head then
        nb.stamp[r].valid := false;
        undefine nb.stamp[r].pos;
      end;
    end;
  end;

  -- ---------------------------------------------------------------------------
  -- R1: map read, pick, map and free update, checkpoint allocation
  -- ---------------------------------------------------------------------------

  undefine new_tag;
  undefine old_tag;
  if b.d.valid then
    if b.restore.valid then
      error "a group is in R1 in a restore cycle";
    end;

    pos := (b.tail + POSITIONS - 1) % POSITIONS;
    spec := SpecNext(count != 0, pos, head_adv, b.head);

    if b.d.op.dst_en then
      old_tag := b.map[b.d.op.dst];
      found := false;
      for r : PhysT do
        if !found & b.free[r] then
          new_tag := r;
          found := true;
        end;
      end;
      if !found then
        error "no free register for a destination in R1";
      end;
      nb.map[b.d.op.dst] := new_tag;
      nb.free[new_tag] := false;
    end;

    if b.d.op.kind = BRANCH then
      if count = SLOTS then
        error "no checkpoint slot for a branch in R1";
      end;
      if !recover then
        slot := b.tail % SLOTS;
        nb.tail := (b.tail + 1) % POSITIONS;
        nb.resolved[slot] := false;
        nb.owner[slot] := b.d.ref;
        nb.row[slot].map := nb.map;
        nb.row[slot].free := b.free;
        if b.d.op.dst_en then
          nb.row[slot].free[new_tag] := false;
        end;
      end;
    end;

    if !recover then
      nb.r2.valid := true;
      nb.r2.op := b.d.op;
      undefine nb.r2.tag;
      undefine nb.r2.old;
      if b.d.op.dst_en then
        nb.r2.tag := new_tag;
        nb.r2.old := old_tag;
      end;
      nb.r2.pos := pos;
      nb.r2.spec := spec;
      nb.r2.ref := b.d.ref;
      if b.d.op.dst_en then
        nc.rob[b.d.ref].alloc := true;
        nc.rob[b.d.ref].tag := new_tag;
      else
        nc.rob[b.d.ref].alloc := true;
      end;
    else
      undefine nb.r2;
      nb.r2.valid := false;
    end;
  else
    undefine nb.r2;
    nb.r2.valid := false;
  end;

  -- ---------------------------------------------------------------------------
  -- Queue: flush, drive, spec update
  -- ---------------------------------------------------------------------------

  -- The queue is kept compact and oldest first, so its entry numbers
  -- carry no information.
  drive_branch := false;
  undefine drive_ref;
  undefine drive_slot;
  for i : IndexT do
    undefine nb.queue[i];
    nb.queue[i].valid := false;
  end;
  kept := 0;
  for i : IndexT do
    if b.queue[i].valid then
      flushed := false;
      if recover then
        flushed := FlushedBy(b.queue[i].spec, b.queue[i].pos, c, b.head);
        if flushed != (b.queue[i].ref = FLUSHED) then
          error "flushed_by disagrees with program order";
        end;
      end;
      if flushed then
        -- dropped
      elsif drive = i then
        if b.queue[i].kind = BRANCH then
          drive_branch := true;
          drive_ref := b.queue[i].ref;
          drive_slot := (b.queue[i].pos + 1) % SLOTS;
        else
          nc.rob[b.queue[i].ref].done := true;
        end;
      else
        nb.queue[kept] := b.queue[i];
        nb.queue[kept].spec := SpecNext(b.queue[i].spec, b.queue[i].pos, head_adv, b.head);
        kept := kept + 1;
      end;
    end;
  end;

  -- ---------------------------------------------------------------------------
  -- R2: queue write and rob_ registers
  -- ---------------------------------------------------------------------------

  undefine nb.rob;
  nb.rob.valid := false;
  if b.r2.valid & !recover then
    if kept = ROB_DEPTH then
      error "no queue entry for the R2 group";
    end;
    nb.queue[kept].valid := true;
    nb.queue[kept].kind := b.r2.op.kind;
    nb.queue[kept].pos := b.r2.pos;
    nb.queue[kept].spec := SpecNext(b.r2.spec, b.r2.pos, head_adv, b.head);
    nb.queue[kept].ref := b.r2.ref;
    nb.rob.valid := true;
    nb.rob.op := b.r2.op;
    nb.rob.ref := b.r2.ref;
    if b.r2.op.dst_en then
      nb.rob.tag := b.r2.tag;
      nb.rob.old := b.r2.old;
    end;
  end;

  -- ---------------------------------------------------------------------------
  -- Recovery: tail, stamp clamp, slots after c
  -- ---------------------------------------------------------------------------

  undefine nb.restore;
  nb.restore.valid := false;
  if recover then
    nb.tail := (c + 1) % POSITIONS;
    for r : PhysT do
      if b.stamp[r].valid then
        if Offset(b.stamp[r].pos, b.head) > Offset((c + 1) % POSITIONS, b.head) then
          nb.stamp[r].pos := (c + 1) % POSITIONS;
        end;
      end;
    end;
    for s : SlotT do
      if SlotLive(b, s) then
        if Offset(SlotPos(b, s), b.head) > Offset(c, b.head) then
          undefine nb.resolved[s];
          undefine nb.owner[s];
          undefine nb.row[s];
        end;
      end;
    end;
    nb.restore.valid := true;
    nb.restore.pos := c;
  end;

  -- ---------------------------------------------------------------------------
  -- Commit frees
  -- ---------------------------------------------------------------------------

  tail_next := nb.tail;
  if b.free_in.valid then
    if b.free[b.free_in.tag] then
      error "a commit freed a register that is already free";
    end;
    nb.free[b.free_in.tag] := true;
    nb.stamp[b.free_in.tag].valid := true;
    nb.stamp[b.free_in.tag].pos := tail_next;
  end;

  -- ---------------------------------------------------------------------------
  -- Restore from row c
  -- ---------------------------------------------------------------------------

  if b.restore.valid then
    restore_slot := b.restore.pos % SLOTS;
    nb.map := b.row[restore_slot].map;
    for r : PhysT do
      nb.free[r] := b.row[restore_slot].free[r];
      if b.stamp[r].valid then
        if Offset(b.stamp[r].pos, b.head) > Offset(b.restore.pos, b.head) then
          nb.free[r] := true;
        end;
      end;
      if b.free_in.valid & b.free_in.tag = r then
        nb.free[r] := true;
      end;
    end;
  end;

  -- ---------------------------------------------------------------------------
  -- dec_ready for the next cycle
  -- ---------------------------------------------------------------------------

  free_regs := 0;
  for r : PhysT do
    if b.free[r] then free_regs := free_regs + 1; end;
  end;
  if b.d.valid & b.d.op.dst_en then
    free_regs := free_regs - 1;
  end;

  -- Slots are counted after this cycle's allocation, head advance and
  -- recovery. With two slots the registered count would hold decode shut
  -- for a cycle after every recovery and hide a short quiet window.
  ckpt_need := Offset(nb.tail, nb.head) + 1;
  if taken & taken_op.kind = BRANCH then ckpt_need := ckpt_need + 1; end;

  -- The group taken at the end of this cycle is counted exactly, and one
  -- more group must still find a register. This is looser than two whole
  -- groups, so a pass also holds for the stricter rule.
  reg_need := 1;
  if taken & taken_op.dst_en then reg_need := 2; end;
  nb.dec_ready := free_regs >= reg_need & ckpt_need <= SLOTS & !misp_pins & b.quiet = 0;
  if misp_pins then
    nb.quiet := QUIET_CYCLES - 1;
  elsif b.quiet > 0 then
    nb.quiet := b.quiet - 1;
  end;

  -- ---------------------------------------------------------------------------
  -- Input registers
  -- ---------------------------------------------------------------------------

  undefine nb.free_in;
  nb.free_in.valid := free_valid;
  if free_valid then nb.free_in.tag := free_tag; end;

  undefine nb.br_in;
  nb.br_in.valid := br_valid;
  if br_valid then
    nb.br_in.mispredict := mispredict;
    nb.br_in.slot := br_slot;
    nb.br_in.ref := br_ref;
  end;

  -- ---------------------------------------------------------------------------
  -- Reorder buffer: rob_ lanes
  -- ---------------------------------------------------------------------------

  if b.rob.valid then
    if b.rob.ref = FLUSHED then
      -- The R2 group of the mispredict cycle reaches rob_ in the next
      -- cycle, so the reorder buffer drops it by uid.
      if !core.truncated then
        error "rob_ shows a flushed op outside the cycle after its mispredict";
      end;
    else
      k := b.rob.ref;
      if core.rob[k].renamed then
        error "rob_ shows an op twice";
      end;
      if b.rob.op.dst_en then
        if b.rob.tag != core.rob[k].tag then
          error "rob_dst_tag differs from the allocated register";
        end;
        if b.rob.old != ExpectedOld(core, k, b.rob.op.dst) then
          error "rob_old_tag is not the previous mapping";
        end;
        nc.rob[k].old := b.rob.old;
      end;
      nc.rob[k].renamed := true;
    end;
  end;

  -- ---------------------------------------------------------------------------
  -- Reorder buffer: resolution and truncation
  -- ---------------------------------------------------------------------------

  truncated := false;
  trunc_at := 0;
  if br_valid then
    if br_ref < FLUSHED then
      nc.rob[br_ref].done := true;
      if mispredict then
        truncated := true;
        trunc_at := br_ref;
        for j : IndexT do
          if j > br_ref then undefine nc.rob[j]; end;
        end;
        nc.count := br_ref + 1;
        nc.waiting := false;
      end;
    end;
    undefine nc.cluster[resolve_at];
    nc.cluster[resolve_at].valid := false;
  end;

  -- ---------------------------------------------------------------------------
  -- Reorder buffer: commit
  -- ---------------------------------------------------------------------------

  if commit then
    if core.rob[0].op.dst_en then
      if core.arch[core.rob[0].op.dst] != core.rob[0].old then
        error "commit frees a register that the architectural map does not hold";
      end;
      nc.arch[core.rob[0].op.dst] := core.rob[0].tag;
    end;
    for j : IndexT do
      if j < ROB_DEPTH - 1 then
        nc.rob[j] := nc.rob[j + 1];
      end;
    end;
    undefine nc.rob[ROB_DEPTH - 1];
    nc.count := nc.count - 1;
  end;

  -- ---------------------------------------------------------------------------
  -- Execution cluster
  -- ---------------------------------------------------------------------------

  -- Kept compact and oldest first, as the queue
  kept := 0;
  for i : ClusterT do
    if nc.cluster[i].valid & nc.cluster[i].age < 2 then
      nc.cluster[kept] := nc.cluster[i];
      nc.cluster[kept].age := nc.cluster[i].age + 1;
      kept := kept + 1;
    end;
  end;
  for i : ClusterT do
    if i >= kept then
      undefine nc.cluster[i];
      nc.cluster[i].valid := false;
    end;
  end;
  if drive_branch then
    if kept = CLUSTER_DEPTH then
      error "execution cluster overflow";
    end;
    nc.cluster[kept].valid := true;
    nc.cluster[kept].ref := drive_ref;
    nc.cluster[kept].slot := drive_slot;
    nc.cluster[kept].age := 0;
  end;

  -- ---------------------------------------------------------------------------
  -- Renumber references
  -- ---------------------------------------------------------------------------

  if nb.d.valid then nb.d.ref := Remap(nb.d.ref, truncated, trunc_at, commit); end;
  if nb.r2.valid then nb.r2.ref := Remap(nb.r2.ref, truncated, trunc_at, commit); end;
  if nb.rob.valid then nb.rob.ref := Remap(nb.rob.ref, truncated, trunc_at, commit); end;
  if nb.br_in.valid then nb.br_in.ref := Remap(nb.br_in.ref, truncated, trunc_at, commit); end;
  for i : IndexT do
    if nb.queue[i].valid then
      nb.queue[i].ref := Remap(nb.queue[i].ref, truncated, trunc_at, commit);
    end;
  end;
  for s : SlotT do
    if !isundefined(nb.owner[s]) then
      nb.owner[s] := Remap(nb.owner[s], truncated, trunc_at, commit);
    end;
  end;
  for i : ClusterT do
    if nc.cluster[i].valid then
      nc.cluster[i].ref := Remap(nc.cluster[i].ref, truncated, trunc_at, commit);
    end;
  end;

  -- ---------------------------------------------------------------------------
  -- Decode take
  -- ---------------------------------------------------------------------------

  undefine nb.d;
  nb.d.valid := false;
  if taken then
    nb.d.valid := true;
    nb.d.op := taken_op;
    if truncated then
      nb.d.ref := FLUSHED;
    else
      nb.d.ref := nc.count;
      nc.rob[nc.count].op := taken_op;
      nc.rob[nc.count].alloc := false;
      nc.rob[nc.count].renamed := false;
      nc.rob[nc.count].done := false;
      nc.count := nc.count + 1;
    end;
  end;
  nc.truncated := truncated;

  b := nb;
  core := nc;
end;

-- -----------------------------------------------------------------------------
-- Drain
-- -----------------------------------------------------------------------------

-- From the current state, the front end presents nothing new (a waiting
-- group stays until taken), the block drives its oldest entry and the
-- cluster resolves its oldest branch without a mispredict. Everything must
-- retire and decode must reopen within DRAIN_LIMIT cycles.
const
  DRAIN_LIMIT : 9;

function DrainsQuietly(): boolean;
var
  sb      : BlockT;
  sc      : CoreT;
  present : 0..4;
  drive   : 0..ROB_DEPTH;
  resolve : ResolveT;
begin
  sb := b;
  sc := core;
  for step := 1 to DRAIN_LIMIT do
    if Drained(sb, sc) & LiveCount(sb) = 0 & sb.dec_ready then
      return true;
    end;
    present := sc.waiting ? 1 : 0;
    drive := sb.queue[0].valid ? 0 : ROB_DEPTH;
    resolve := NO_RESOLVE;
    if sc.cluster[0].valid then
      if sc.cluster[0].age >= 1 then resolve := 0; end;
    end;
    Cycle(sb, sc, present, drive, resolve);
  end;
  return Drained(sb, sc) & LiveCount(sb) = 0 & sb.dec_ready;
end;

-- -----------------------------------------------------------------------------
-- Reset
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  undefine b;
  b.dec_ready := false;
  b.quiet := 0;
  b.d.valid := false;
  b.r2.valid := false;
  b.rob.valid := false;
  for a : ArchT do
    b.map[a] := a;
  end;
  for r : PhysT do
    b.free[r] := r >= ARCH_REGS;
    b.stamp[r].valid := false;
  end;
  b.head := 0;
  b.tail := 0;
  for i : IndexT do
    b.queue[i].valid := false;
  end;
  b.free_in.valid := false;
  b.br_in.valid := false;
  b.restore.valid := false;

  undefine core;
  core.waiting := false;
  core.count := 0;
  for a : ArchT do
    core.arch[a] := a;
  end;
  for i : ClusterT do
    core.cluster[i].valid := false;
  end;
  core.truncated := false;
end;

-- -----------------------------------------------------------------------------
-- Transitions
-- -----------------------------------------------------------------------------

ruleset present : 0..4 do
ruleset drive : 0..ROB_DEPTH do
ruleset resolve : ResolveT do
  rule "cycle"
    Allowed(present, drive, resolve)
  ==>
  begin
    Cycle(b, core, present, drive, resolve);
  end;
end; end; end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "no register held twice, none both free and held"
  forall r : PhysT do HeldRight(r) end;

invariant "no leak after a drain"
  Drained(b, core) -> forall r : PhysT do b.free[r] = (Owners(r) = 0) end;

invariant "map equals the right-path map"
  (!b.restore.valid & !core.truncated)
  -> forall a : ArchT do b.map[a] = ExpectedMap(a) end;

invariant "live slots are exactly the held slots"
  LiveCount(b) <= SLOTS
  & forall s : SlotT do SlotLive(b, s) = !isundefined(b.owner[s]) end;

invariant "every unresolved branch holds a live slot"
  forall k : IndexT do
    (k < core.count & core.rob[k].op.kind = BRANCH & core.rob[k].alloc & !core.rob[k].done)
    -> exists s : SlotT do SlotLive(b, s) & b.owner[s] = k end
  end;

invariant "stamps lie between head and tail"
  forall r : PhysT do
    b.stamp[r].valid -> Offset(b.stamp[r].pos, b.head) <= LiveCount(b)
  end;

-- Every state reaches one with an empty queue and cluster under the same
-- quiet policy, so the drain is run from those states only.
invariant "drains under a quiet front end"
  ((forall i : IndexT do !b.queue[i].valid end)
   & (forall i : ClusterT do !core.cluster[i].valid end))
  -> DrainsQuietly();

-- -----------------------------------------------------------------------------
-- Reached collisions
-- -----------------------------------------------------------------------------

cover "full checkpoint queue"
  LiveCount(b) = SLOTS;

cover "recovery with a commit free in the same cycle"
  core.truncated & b.free_in.valid;

cover "restore with a commit free in the same cycle"
  b.restore.valid & b.free_in.valid;

cover "second recovery in the restore cycle"
  b.restore.valid & core.truncated;

cover "late resolution of a flushed branch"
  b.br_in.valid & b.br_in.ref = FLUSHED;

cover "late mispredict of a flushed branch while slots are live"
  b.br_in.valid & b.br_in.ref = FLUSHED & b.br_in.mispredict & LiveCount(b) > 0;

cover "rob_ lane of a flushed op"
  b.rob.valid & b.rob.ref = FLUSHED;

cover "queue op with a retired position waits across a wrap"
  exists i : IndexT do
    b.queue[i].valid & !b.queue[i].spec & b.queue[i].kind = ALU
    & LiveCount(b) > 0 & Offset(b.queue[i].pos, b.head) >= SLOTS
  end;

cover "group taken in the mispredict cycle"
  core.truncated & b.d.valid;

cover "R1 branch beside a commit free"
  b.d.valid & b.d.op.kind = BRANCH & b.free_in.valid;

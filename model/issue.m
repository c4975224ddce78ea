-- -----------------------------------------------------------------------------
-- issue.m  Issue pipeline from select to result, cycle by cycle
-- -----------------------------------------------------------------------------

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

const
  ENTRIES      : 3;
  PORTS        : 2;       -- port 1 also takes multiplies
  BANKS        : 2;
  TAGS         : 3;       -- tags 0 and 1 in bank 0, tag 2 in bank 1
  COPIES       : 2;
  ALU_RESULT   : 5;       -- result cycle after arbitration
  MUL_RESULT   : 7;
  STAGES       : MUL_RESULT;
  -- One replay is the most seen at this size. A longer run of multiplies
  -- that write the oldest op's bank needs more entries and registers.
  REPLAY_LIMIT : 1;

  QUEUED       : 8;       -- producer not yet past arbitration
  DONE         : -4;      -- result older than the bypass

type
  EntryT  : 0..ENTRIES-1;
  PortT   : 0..PORTS-1;
  BankT   : 0..BANKS-1;
  TagT    : 0..TAGS-1;
  SrcT    : 0..1;
  StageT  : 1..STAGES;
  AheadT  : 1..STAGES;
  RtimeT  : DONE..QUEUED;

  SourceT : record
    en  : boolean;
    tag : TagT;
  end;

  OpT : record
    mul : boolean;
    dst : TagT;
    src : array [SrcT] of SourceT;
  end;

  EntryStateT : record
    valid  : boolean;
    issued : boolean;
    port   : PortT;
    op     : OpT;
  end;

  EntryRefT : record
    valid : boolean;
    entry : EntryT;
  end;

  -- An op after arbitration. macro_ok is the ghost of the register-file
  -- read captured at the end of A, avail the scoreboard sample of S+2.
  StageOpT : record
    valid    : boolean;
    op       : OpT;
    macro_ok : array [SrcT] of boolean;
    avail    : array [SrcT] of boolean;
  end;

  ResultT : record
    valid : boolean;
    tag   : TagT;
  end;

  OldestT : record
    valid   : boolean;
    entry   : EntryT;
    replays : 0..REPLAY_LIMIT+1;
  end;

var
  -- queue
  q         : array [EntryT] of EntryStateT;
  dep       : array [EntryT] of array [EntryT] of boolean;
  woken     : array [EntryT] of array [EntryT] of boolean;
  older     : array [EntryT] of array [EntryT] of boolean;

  -- arbitration stage, delayed multiply release, and the entries replayed or
  -- cancelled at the last edge
  arb       : array [PortT] of EntryRefT;
  release   : array [PortT] of EntryRefT;
  returned  : array [EntryT] of boolean;

  -- stage k holds the op that passed arbitration k cycles ago
  pipe      : array [PortT] of array [StageT] of StageOpT;

  -- result registers and bypass
  res_q     : array [PortT] of ResultT;
  d1        : array [PortT] of ResultT;
  d2        : array [PortT] of ResultT;
  avail     : array [TagT] of boolean;

  -- write reservation, indexed by cycles ahead
  book_port : array [PortT] of array [AheadT] of boolean;
  book_bank : array [BankT] of array [AheadT] of boolean;

  -- ghosts: producer result cycle relative to now, and the oldest entry
  rtime     : array [TagT] of RtimeT;
  oldest    : OldestT;

-- -----------------------------------------------------------------------------
-- Functions
-- -----------------------------------------------------------------------------

function BankOf(t: TagT): BankT;
begin
  return t / 2;
end;

function Ready(i: EntryT): boolean;
begin
  return forall j : EntryT do !dep[i][j] | woken[i][j] end;
end;

function ResultAhead(op: OpT): AheadT;
begin
  return op.mul ? MUL_RESULT : ALU_RESULT;
end;

-- A tag may take a new producer once its last result has left the bypass
-- and no queue entry names it. A reader already past arbitration finishes
-- before a new producer can pass arbitration.
function TagFree(t: TagT): boolean;
begin
  if rtime[t] != DONE then return false; end;
  for i : EntryT do
    if q[i].valid then
      if q[i].op.dst = t then return false; end;
      for s : SrcT do
        if q[i].op.src[s].en & q[i].op.src[s].tag = t then return false; end;
      end;
    end;
  end;
  return true;
end;

-- Tags of one bank are alike, so the lowest free one is taken
function FreeTagIn(bank: BankT): TagT;
var
  t : TagT;
begin
  undefine t;
  for x : TagT do
    if isundefined(t) & BankOf(x) = bank & TagFree(x) then t := x; end;
  end;
  return t;
end;

function HasFreeTag(bank: BankT): boolean;
begin
  return exists x : TagT do BankOf(x) = bank & TagFree(x) end;
end;

-- Source pairs without order: none, one tag, or two tags with repeats
const
  PAIRS : 1 + TAGS + TAGS * (TAGS + 1) / 2;

type
  PairT : 0..PAIRS-1;

function PairSource(pair: PairT; s: SrcT): SourceT;
var
  src : SourceT;
  n   : 0..PAIRS;
begin
  src.en := false;
  undefine src.tag;
  if pair = 0 then return src; end;
  if pair <= TAGS then
    if s = 0 then
      src.en := true;
      src.tag := pair - 1;
    end;
    return src;
  end;
  n := TAGS + 1;
  for a : TagT do
    for c : TagT do
      if c >= a then
        if n = pair then
          src.en := true;
          src.tag := (s = 0) ? a : c;
        end;
        n := n + 1;
      end;
    end;
  end;
  return src;
end;

-- -----------------------------------------------------------------------------
-- One core_clk cycle
-- -----------------------------------------------------------------------------

-- kind: 0 no dispatch, 1 ALU on port 0, 2 ALU on port 1, 3 multiply on port 1
function DispatchAllowed(kind: 0..3; pair: PairT; bank: BankT): boolean;
var
  src : SourceT;
begin
  if kind = 0 then return pair = 0 & bank = 0; end;
  if !exists i : EntryT do !q[i].valid end then return false; end;
  if !HasFreeTag(bank) then return false; end;
  -- a renamed destination is never one of its own sources
  for s : SrcT do
    src := PairSource(pair, s);
    if src.en then
      if src.tag = FreeTagIn(bank) then return false; end;
    end;
  end;
  return true;
end;

procedure Cycle(kind: 0..3; pair: PairT; bank: BankT);
var
  ready      : array [EntryT] of boolean;
  hold       : array [EntryT] of boolean;
  grant      : array [PortT] of EntryRefT;
  pass       : array [PortT] of boolean;
  take_part  : array [PortT] of boolean;
  released   : array [EntryT] of boolean;
  revoke     : array [EntryT] of boolean;
  copies     : array [BankT] of 0..COPIES;
  trial      : array [BankT] of 0..2*COPIES;
  port_now   : array [PortT] of array [AheadT] of boolean;
  bank_now   : array [BankT] of array [AheadT] of boolean;
  order      : array [0..1] of PortT;
  parts      : 0..2;
  p          : PortT;
  e          : EntryT;
  ahead      : AheadT;
  ok         : boolean;
  t          : TagT;
  res        : array [PortT] of ResultT;
  res_bank   : array [BankT] of boolean;
  new_entry  : EntryT;
  have_new   : boolean;
  new_op     : OpT;
  new_port   : PortT;
  nq         : array [EntryT] of EntryStateT;
  ndep       : array [EntryT] of array [EntryT] of boolean;
  nwoken     : array [EntryT] of array [EntryT] of boolean;
  nolder     : array [EntryT] of array [EntryT] of boolean;
  npipe      : array [PortT] of array [StageT] of StageOpT;
  nrtime     : array [TagT] of RtimeT;
  navail     : array [TagT] of boolean;
  first      : EntryRefT;
begin

  -- ---------------------------------------------------------------------------
  -- Select (S)
  -- ---------------------------------------------------------------------------

  for i : EntryT do
    ready[i] := false;
    if q[i].valid then ready[i] := Ready(i); end;
  end;

  -- no multiply younger than an op replayed or cancelled at the last edge
  for i : EntryT do
    hold[i] := false;
    if q[i].valid & q[i].op.mul then
      hold[i] := exists j : EntryT do returned[j] & j != i & older[j][i] end;
    end;
    cover "a multiply held back after a replay"
      hold[i] & !q[i].issued & ready[i];
  end;

  for pp : PortT do
    undefine grant[pp];
    grant[pp].valid := false;
    for i : EntryT do
      if q[i].valid & !q[i].issued & ready[i] & !hold[i] & q[i].port = pp then
        if !grant[pp].valid then
          grant[pp].valid := true;
          grant[pp].entry := i;
        elsif older[i][grant[pp].entry] then
          grant[pp].entry := i;
        end;
      end;
    end;
  end;

  -- ---------------------------------------------------------------------------
  -- Arbitration (A = S+1), oldest first
  -- ---------------------------------------------------------------------------

  for i : EntryT do
    released[i] := false;
    revoke[i] := false;
  end;
  for bb : BankT do
    copies[bb] := 0;
    for k : AheadT do bank_now[bb][k] := false; end;
  end;
  for pp : PortT do
    pass[pp] := false;
    take_part[pp] := false;
    for k : AheadT do port_now[pp][k] := false; end;
    if arb[pp].valid then
      if ready[arb[pp].entry] then
        take_part[pp] := true;
      else
        -- cancelled: a producer's wakeup was revoked at the end of S
        revoke[arb[pp].entry] := true;
        cover "cancel of a dependant" true;
      end;
    end;
  end;

  parts := 0;
  undefine order;
  if take_part[0] & take_part[1] then
    if older[arb[1].entry][arb[0].entry] then
      order[0] := 1; order[1] := 0;
    else
      order[0] := 0; order[1] := 1;
    end;
    parts := 2;
  elsif take_part[0] then
    order[0] := 0; parts := 1;
  elsif take_part[1] then
    order[0] := 1; parts := 1;
  end;

  for n : 0..1 do
    if n < parts then
      p := order[n];
      e := arb[p].entry;
      ok := true;

      for bb : BankT do trial[bb] := copies[bb]; end;
      for s : SrcT do
        if q[e].op.src[s].en then
          trial[BankOf(q[e].op.src[s].tag)] := trial[BankOf(q[e].op.src[s].tag)] + 1;
        end;
      end;
      for bb : BankT do
        if trial[bb] > COPIES then ok := false; end;
      end;
      cover "replay on a bank read conflict" !ok;

      ahead := ResultAhead(q[e].op);
      if book_port[p][ahead] | port_now[p][ahead] then
        cover "replay on a result-port booking" ok;
        ok := false;
      end;
      if book_bank[BankOf(q[e].op.dst)][ahead] | bank_now[BankOf(q[e].op.dst)][ahead] then
        cover "replay on a bank-write booking" ok;
        cover "replay of an ALU op on an earlier multiply's booking"
          ok & !q[e].op.mul & book_bank[BankOf(q[e].op.dst)][ahead];
        ok := false;
      end;

      if ok then
        pass[p] := true;
        for bb : BankT do copies[bb] := trial[bb]; end;
        port_now[p][ahead] := true;
        bank_now[BankOf(q[e].op.dst)][ahead] := true;
        if !q[e].op.mul then released[e] := true; end;
      else
        revoke[e] := true;
      end;
    end;
  end;

  -- Multiplies that passed in the previous cycle
  for pp : PortT do
    if release[pp].valid then released[release[pp].entry] := true; end;
  end;

  -- ---------------------------------------------------------------------------
  -- Results on res pins and the operand checks of S+3
  -- ---------------------------------------------------------------------------

  for bb : BankT do res_bank[bb] := false; end;
  for pp : PortT do
    undefine res[pp];
    res[pp].valid := false;
    for k : StageT do
      if pipe[pp][k].valid & k = ResultAhead(pipe[pp][k].op) then
        if res[pp].valid then
          error "two results on one result port in a cycle";
        end;
        res[pp].valid := true;
        res[pp].tag := pipe[pp][k].op.dst;
      end;
    end;
    if res[pp].valid then
      cover "results on both ports in one cycle" pp = 1 & res[0].valid;
      if res_bank[BankOf(res[pp].tag)] then
        error "two results for one register bank in a cycle";
      end;
      res_bank[BankOf(res[pp].tag)] := true;
    end;
  end;

  for pp : PortT do
    if pipe[pp][2].valid then
      for s : SrcT do
        if pipe[pp][2].op.src[s].en then
          t := pipe[pp][2].op.src[s].tag;
          if exists x : PortT do res_q[x].valid & res_q[x].tag = t end then
            cover "operand from res_q" true;
            if rtime[t] != -1 then error "operand bypassed from res_q is not its producer's result"; end;
          elsif exists x : PortT do d1[x].valid & d1[x].tag = t end then
            cover "operand from d1" true;
            if rtime[t] != -2 then error "operand bypassed from d1 is not its producer's result"; end;
          elsif exists x : PortT do d2[x].valid & d2[x].tag = t end then
            cover "operand from d2" true;
            if rtime[t] != -3 then error "operand bypassed from d2 is not its producer's result"; end;
          elsif pipe[pp][2].avail[s] then
            cover "operand from the register file" true;
            if !pipe[pp][2].macro_ok[s] then error "operand read from the register file before its write"; end;
          else
            cover "operand forwarded, R = T-1" rtime[t] = 0;
            cover "operand forwarded, R = T" rtime[t] = 1;
            cover "operand forwarded, R = T+1" rtime[t] = 2;
            -- forwarded by the cluster, which covers R from T-1 to T+1
            if rtime[t] < 0 | rtime[t] > 2 then
              error "forwarded operand outside the cluster's window";
            end;
          end;
        end;
      end;
    end;
  end;

  -- ---------------------------------------------------------------------------
  -- Dispatch (R2): lowest entry invalid at the start of the cycle
  -- ---------------------------------------------------------------------------

  have_new := kind != 0;
  undefine new_entry;
  undefine new_op;
  undefine new_port;
  if have_new then
    for i : EntryT do
      if isundefined(new_entry) & !q[i].valid then new_entry := i; end;
    end;
    new_op.mul := kind = 3;
    new_op.dst := FreeTagIn(bank);
    for s : SrcT do new_op.src[s] := PairSource(pair, s); end;
    new_port := (kind = 1) ? 0 : 1;
  end;

  -- ---------------------------------------------------------------------------
  -- Queue update at the end of the cycle
  -- ---------------------------------------------------------------------------

  nq := q;
  ndep := dep;
  nwoken := woken;
  nolder := older;

  for pp : PortT do
    if arb[pp].valid then
      if !pass[pp] then nq[arb[pp].entry].issued := false; end;
    end;
    if grant[pp].valid then nq[grant[pp].entry].issued := true; end;
  end;

  -- revoke wakeups of replayed and cancelled ops
  for j : EntryT do
    if revoke[j] then
      for i : EntryT do nwoken[i][j] := false; end;
    end;
  end;

  -- single-cycle wakeup at grant
  for pp : PortT do
    if grant[pp].valid then
      if !q[grant[pp].entry].op.mul then
        for i : EntryT do nwoken[i][grant[pp].entry] := true; end;
      end;
    end;
  end;

  -- release with column clear
  for j : EntryT do
    if released[j] then
      undefine nq[j];
      nq[j].valid := false;
      for i : EntryT do ndep[i][j] := false; end;
    end;
  end;

  -- new entry, masked against entries that leave in this cycle
  if have_new then
    nq[new_entry].valid := true;
    nq[new_entry].issued := false;
    nq[new_entry].port := new_port;
    nq[new_entry].op := new_op;
    for j : EntryT do
      ndep[new_entry][j] := false;
      for s : SrcT do
        if q[j].valid & new_op.src[s].en & new_op.src[s].tag = q[j].op.dst then
          cover "dispatch beside the release of its producer" released[j];
          cover "dispatch behind a multiply that passed arbitration" !released[j] & q[j].issued & q[j].op.mul;
          if !released[j] then ndep[new_entry][j] := true; end;
        end;
      end;
      nwoken[new_entry][j] := false;
      for pp : PortT do
        if grant[pp].valid & grant[pp].entry = j & !q[j].op.mul then
          nwoken[new_entry][j] := true;
          cover "dispatch woken by a grant at its write edge" ndep[new_entry][j];
        end;
      end;
      nolder[j][new_entry] := q[j].valid & !released[j];
      nolder[new_entry][j] := false;
    end;
  end;

  -- idle rows, and woken bits that no dependency reads
  for i : EntryT do
    for j : EntryT do
      if !nq[i].valid then
        undefine ndep[i][j];
        undefine nwoken[i][j];
        undefine nolder[i][j];
      else
        if !ndep[i][j] then nwoken[i][j] := false; end;
        if !nq[j].valid then nolder[i][j] := false; end;
      end;
    end;
  end;

  -- ---------------------------------------------------------------------------
  -- Stages after arbitration
  -- ---------------------------------------------------------------------------

  nrtime := rtime;
  for x : TagT do
    if nrtime[x] != QUEUED & nrtime[x] != DONE then nrtime[x] := nrtime[x] - 1; end;
  end;

  for pp : PortT do
    for k : StageT do
      undefine npipe[pp][k];
      npipe[pp][k].valid := false;
    end;

    -- S+2: scoreboard sample
    if pipe[pp][1].valid then
      npipe[pp][2] := pipe[pp][1];
      for s : SrcT do
        if pipe[pp][1].op.src[s].en then
          npipe[pp][2].avail[s] := avail[pipe[pp][1].op.src[s].tag];
        end;
      end;
    end;

    -- S+3 onwards carry only the destination
    for k : StageT do
      if k >= 2 & k < STAGES & pipe[pp][k].valid & k < ResultAhead(pipe[pp][k].op) then
        npipe[pp][k + 1].valid := true;
        npipe[pp][k + 1].op.mul := pipe[pp][k].op.mul;
        npipe[pp][k + 1].op.dst := pipe[pp][k].op.dst;
        for s : SrcT do npipe[pp][k + 1].op.src[s].en := false; end;
      end;
    end;

    -- A: register-file read captured at this edge
    if pass[pp] then
      e := arb[pp].entry;
      npipe[pp][1].valid := true;
      npipe[pp][1].op := q[e].op;
      for s : SrcT do
        if q[e].op.src[s].en then
          t := q[e].op.src[s].tag;
          npipe[pp][1].macro_ok[s] := rtime[t] != QUEUED & rtime[t] <= -2;
        end;
      end;
      nrtime[q[e].op.dst] := ResultAhead(q[e].op) - 1;
    end;
  end;

  if have_new then
    nrtime[new_op.dst] := QUEUED;
  end;

  -- ---------------------------------------------------------------------------
  -- Scoreboard, result registers and bypass
  -- ---------------------------------------------------------------------------

  navail := avail;
  for pp : PortT do
    if res_q[pp].valid then navail[res_q[pp].tag] := true; end;
  end;
  for pp : PortT do
    if pass[pp] then navail[q[arb[pp].entry].op.dst] := false; end;
  end;

  for pp : PortT do
    d2[pp] := d1[pp];
    d1[pp] := res_q[pp];
    res_q[pp] := res[pp];
  end;

  -- ---------------------------------------------------------------------------
  -- Write reservation
  -- ---------------------------------------------------------------------------

  for k : AheadT do
    for pp : PortT do
      if k < STAGES then
        book_port[pp][k] := book_port[pp][k + 1] | port_now[pp][k + 1];
      else
        book_port[pp][k] := false;
      end;
    end;
    for bb : BankT do
      if k < STAGES then
        book_bank[bb][k] := book_bank[bb][k + 1] | bank_now[bb][k + 1];
      else
        book_bank[bb][k] := false;
      end;
    end;
  end;

  -- ---------------------------------------------------------------------------
  -- Arbitration stage and multiply release for the next cycle
  -- ---------------------------------------------------------------------------

  for i : EntryT do returned[i] := revoke[i]; end;

  for pp : PortT do
    undefine release[pp];
    release[pp].valid := false;
    if pass[pp] & q[arb[pp].entry].op.mul then
      release[pp].valid := true;
      release[pp].entry := arb[pp].entry;
    end;
    arb[pp] := grant[pp];
  end;

  -- ---------------------------------------------------------------------------
  -- Oldest entry and its waiting time
  -- ---------------------------------------------------------------------------

  undefine first;
  first.valid := false;
  for i : EntryT do
    if nq[i].valid then
      if !exists j : EntryT do nq[j].valid & j != i & nolder[j][i] end then
        first.valid := true;
        first.entry := i;
      end;
    end;
  end;
  if first.valid & oldest.valid then
    if first.entry = oldest.entry then
      if revoke[first.entry] & oldest.replays <= REPLAY_LIMIT then
        oldest.replays := oldest.replays + 1;
      end;
    else
      oldest.entry := first.entry;
      oldest.replays := 0;
    end;
  elsif first.valid then
    oldest.valid := true;
    oldest.entry := first.entry;
    oldest.replays := 0;
  else
    undefine oldest;
    oldest.valid := false;
  end;

  q := nq;
  dep := ndep;
  woken := nwoken;
  older := nolder;
  pipe := npipe;
  rtime := nrtime;
  avail := navail;
end;

-- -----------------------------------------------------------------------------
-- Reset
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  for i : EntryT do
    undefine q[i];
    q[i].valid := false;
    for j : EntryT do
      undefine dep[i][j];
      undefine woken[i][j];
      undefine older[i][j];
    end;
  end;
  for i : EntryT do returned[i] := false; end;
  for p : PortT do
    undefine arb[p];
    arb[p].valid := false;
    undefine release[p];
    release[p].valid := false;
    for k : StageT do
      undefine pipe[p][k];
      pipe[p][k].valid := false;
    end;
    undefine res_q[p];
    res_q[p].valid := false;
    undefine d1[p];
    d1[p].valid := false;
    undefine d2[p];
    d2[p].valid := false;
    for k : AheadT do book_port[p][k] := false; end;
  end;
  for bb : BankT do
    for k : AheadT do book_bank[bb][k] := false; end;
  end;
  for t : TagT do
    avail[t] := true;
    rtime[t] := DONE;
  end;
  undefine oldest;
  oldest.valid := false;
end;

-- -----------------------------------------------------------------------------
-- Transitions
-- -----------------------------------------------------------------------------

ruleset kind : 0..3 do
ruleset pair : PairT do
ruleset bank : BankT do
  rule "cycle"
    DispatchAllowed(kind, pair, bank)
  ==>
  begin
    Cycle(kind, pair, bank);
  end;
end; end; end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

-- The oldest entry is ready, so it is selected whenever it is not in
-- flight and it can lose only arbitration. Bounding its replays bounds
-- its stay in the queue.
invariant "the oldest entry is ready"
  forall i : EntryT do
    (q[i].valid & !exists j : EntryT do q[j].valid & j != i & older[j][i] end)
    -> Ready(i)
  end;

invariant "the oldest entry is replayed at most REPLAY_LIMIT times"
  oldest.valid -> oldest.replays <= REPLAY_LIMIT;

-- riversdale-bisf slice pipeline, one clock edge per "clock" rule

const
  HostCount: 2;
  LineCount: 2;
  WayCount: 1;
  WriteTrackers: 2;
  ReadTrackers: 1;
  InboxDepth: 4;

  -- rule switches, each false gives a known counterexample
  VictimCompareEveryPass: true;
  PredecessorEarlierOnly: true;
  SetLock: true;
  PredecessorChain: true;

type
  Host: 0..HostCount-1;
  Line: 0..LineCount-1;
  Way: 0..WayCount-1;
  Tracker: 0..WriteTrackers+ReadTrackers-1;
  Offset: 0..WriteTrackers;
  InboxIndex: 0..InboxDepth-1;
  InboxCount: 0..InboxDepth;

  CacheState: enum { CacheI, CacheS, CacheE };
  FilterState: enum { FilterS, FilterE };
  Phase: enum {
    Free,
    Ready,
    WaitPred,
    WaitVictim,
    WaitHold,
    WaitLine,
    Lookup,
    Snooping,
    Evicting,
    UpdateReady,
    Updating,
    CommitReady,
    WriteDone,
    CompleteReady
  };
  MessageKind: enum { SnpInv, SnpData, Tracked };
  Response: enum { NoRsp, RspI, RspS };

  Entry: record
    valid: boolean;
    tag: Line;
    state: FilterState;
    sharers: array [Host] of boolean;
  end;

  -- values are offsets from the memory's own value, so a commit carries 1
  TrackerEntry: record
    phase: Phase;
    line: Line;
    value: Offset;
    passed: boolean;
    pred: Tracker;
    waitOn: Tracker;
    beat1: boolean;
    held: boolean;
    heldWay: Way;
    pending: array [Host] of boolean;
    kept: array [Host] of boolean;
    host: Host;
    own: boolean;
    exclusive: boolean;
    victim: Line;
  end;

  Stage: record
    valid: boolean;
    tracker: Tracker;
    update: boolean;
    data: array [Way] of Entry;
  end;

  Message: record
    kind: MessageKind;
    line: Line;
    tracker: Tracker;
    own: boolean;
  end;

var
  way: array [Way] of Entry;
  tracker: array [Tracker] of TrackerEntry;
  older: array [Tracker] of array [Tracker] of boolean;
  arrived: array [Line] of Offset;
  lock: Tracker;
  -- the read queue has the turn at L0
  readTurn: boolean;
  stage0: Stage;
  stage1: Stage;
  stage2: Stage;

  cache: array [Host] of array [Line] of CacheState;
  reading: array [Host] of boolean;
  inbox: array [Host] of array [InboxIndex] of Message;
  inboxCount: array [Host] of InboxCount;
  response: array [Host] of array [Tracker] of Response;

function IsWrite(t: Tracker): boolean;
begin
  return t < WriteTrackers;
end;

function Active(t: Tracker): boolean;
begin
  return tracker[t].phase != Free;
end;

function OnLine(t: Tracker; l: Line): boolean;
begin
  return Active(t) & tracker[t].line = l;
end;

function Taken(t: Tracker): boolean;
begin
  return Active(t) & tracker[t].passed;
end;

function Queued(t: Tracker): boolean;
begin
  return Active(t) & !tracker[t].passed;
end;

function InProgress(t: Tracker): boolean;
begin
  return tracker[t].phase = Lookup
       | tracker[t].phase = Snooping
       | tracker[t].phase = Evicting
       | tracker[t].phase = UpdateReady
       | tracker[t].phase = Updating
       | tracker[t].phase = CommitReady
       | tracker[t].phase = WriteDone
       | tracker[t].phase = CompleteReady;
end;

function Holds(t: Tracker; w: Way): boolean;
begin
  return Active(t) & tracker[t].held & tracker[t].heldWay = w;
end;

function WayHeld(w: Way): boolean;
begin
  return exists t: Tracker do Holds(t, w) end;
end;

function VictimOf(t: Tracker; l: Line): boolean;
begin
  return Active(t) & !isundefined(tracker[t].victim) & tracker[t].victim = l;
end;

function TrackedInFlight(h: Host; l: Line): boolean;
begin
  return exists i: InboxIndex do
    i < inboxCount[h] & inbox[h][i].kind = Tracked & inbox[h][i].line = l
  end;
end;

function MayHold(h: Host; l: Line): boolean;
begin
  return cache[h][l] != CacheI | TrackedInFlight(h, l);
end;

function Quiet(): boolean;
begin
  return forall t: Tracker do !Active(t) end
       & !stage0.valid & !stage1.valid & !stage2.valid
       & forall h: Host do !reading[h] end;
end;

procedure Send(h: Host; kind: MessageKind; l: Line; t: Tracker);
begin
  assert inboxCount[h] < InboxDepth "host inbox overflow";
  alias m: inbox[h][inboxCount[h]] do
    m.kind := kind;
    m.line := l;
    if kind = Tracked then
      m.own := tracker[t].own;
    else
      m.tracker := t;
    end;
  end;
  inboxCount[h] := inboxCount[h] + 1;
end;

procedure ClearStage(var s: Stage);
begin
  undefine s;
  s.valid := false;
end;

procedure ClearWay(w: Way);
begin
  undefine way[w];
  way[w].valid := false;
end;

procedure Release(t: Tracker);
begin
  for u: Tracker do
    if tracker[u].phase = WaitPred then
      if tracker[u].pred = t then
        undefine tracker[u].pred;
        tracker[u].phase := Ready;
      end;
    end;
    older[u][t] := false;
    older[t][u] := false;
  end;
  undefine tracker[t];
  tracker[t].phase := Free;
end;

procedure Commit(t: Tracker);
var l: Line;
begin
  l := tracker[t].line;
  assert tracker[t].value = 1 "commit out of arrival order";
  for h: Host do
    assert !MayHold(h, l) "write commits while a host may hold the line";
  end;
  for u: Tracker do
    if OnLine(u, l) & u != t then
      if IsWrite(u) then
        assert tracker[u].value > 1 "two writes carry one position";
        tracker[u].value := tracker[u].value - 1;
      elsif tracker[u].passed then
        -- a read still in its queue will follow this write
        assert tracker[u].value > 0 "write commits ahead of an earlier host read";
        tracker[u].value := tracker[u].value - 1;
      end;
    end;
  end;
  arrived[l] := arrived[l] - 1;
  tracker[t].phase := WriteDone;
end;

-- a tracker allocated at arrival stands for its queue entry and is ordered only
-- within its own queue until it passes L0

procedure Allocate(t: Tracker; l: Line);
begin
  for u: Tracker do
    older[u][t] := Taken(u) | (Queued(u) & IsWrite(u) = IsWrite(t));
    older[t][u] := false;
  end;
  tracker[t].phase := Ready;
  tracker[t].line := l;
  tracker[t].passed := false;
  tracker[t].held := false;
end;

procedure Snoop(t: Tracker; w: Way; d: Entry; kind: MessageKind; all: boolean);
begin
  tracker[t].held := true;
  tracker[t].heldWay := w;
  for h: Host do
    tracker[t].pending[h] := d.sharers[h] & (all | h != tracker[t].host);
    if tracker[t].pending[h] then
      Send(h, kind, d.tag, t);
    end;
  end;
end;

-- wake on level conditions; a freed predecessor wakes its successor in Release

procedure Wake();
var l: Line;
begin
  for t: Tracker do
    if tracker[t].phase = WaitVictim then
      if !VictimOf(tracker[t].waitOn, tracker[t].line) then
        undefine tracker[t].waitOn;
        tracker[t].phase := Ready;
      end;
    elsif tracker[t].phase = WaitHold then
      if exists w: Way do !WayHeld(w) end then
        tracker[t].phase := Ready;
      end;
    elsif tracker[t].phase = WaitLine then
      l := tracker[t].line;
      if !exists u: Tracker do u != t & OnLine(u, l) & InProgress(u) end then
        tracker[t].phase := Ready;
      end;
    end;
  end;
end;

function QueueHead(t: Tracker): boolean;
begin
  return Queued(t) & !exists u: Tracker do Queued(u) & older[u][t] end;
end;

-- first pass: the request leaves its queue and takes its place in the arrival order

procedure Pass(t: Tracker);
var count: Offset;
begin
  if tracker[t].passed then
    return;
  end;
  for u: Tracker do
    if u != t then
      older[u][t] := Taken(u);
      older[t][u] := Queued(u);
    end;
  end;
  if !IsWrite(t) then
    count := 0;
    for u: Tracker do
      if IsWrite(u) & Taken(u) & tracker[u].line = tracker[t].line & tracker[u].phase != WriteDone then
        count := count + 1;
      end;
    end;
    tracker[t].value := count;
  end;
  readTurn := IsWrite(t);
  tracker[t].passed := true;
end;

-- L0: one operation per cycle, updates first, then woken requests by lowest
-- index, then the heads of the read and write queues in turn

procedure StageL0(var next: Stage);
var chosen: Tracker;
    readHead: Tracker;
    writeHead: Tracker;
    found: boolean;
    p: Tracker;
    l: Line;
begin
  ClearStage(next);
  undefine chosen;
  for t: Tracker do
    if isundefined(chosen) & tracker[t].phase = UpdateReady then
      chosen := t;
    end;
  end;
  for t: Tracker do
    if isundefined(chosen) & tracker[t].phase = Ready & tracker[t].passed then
      chosen := t;
    end;
  end;

  -- queue heads in turn
  if isundefined(chosen) then
    undefine readHead;
    undefine writeHead;
    for t: Tracker do
      if QueueHead(t) then
        if IsWrite(t) then
          writeHead := t;
        else
          readHead := t;
        end;
      end;
    end;
    if !isundefined(readHead) & (readTurn | isundefined(writeHead)) then
      chosen := readHead;
    elsif !isundefined(writeHead) then
      chosen := writeHead;
    else
      return;
    end;
  end;

  if tracker[chosen].phase = UpdateReady then
    if SetLock & !isundefined(lock) then
      if lock != chosen then
        return;
      end;
    end;
    tracker[chosen].phase := Updating;
    if SetLock then lock := chosen; end;
    next.valid := true;
    next.tracker := chosen;
    next.update := true;
    return;
  end;

  l := tracker[chosen].line;

  -- same-line compare
  if PredecessorChain then
    found := false;
    for u: Tracker do
      if u != chosen & OnLine(u, l) & Taken(u) & (older[u][chosen] | !PredecessorEarlierOnly) then
        if !exists v: Tracker do
             v != chosen & v != u & OnLine(v, l) & Taken(v)
             & (older[v][chosen] | !PredecessorEarlierOnly) & older[u][v]
           end then
          p := u;
          found := true;
        end;
      end;
    end;
    if found then
      Pass(chosen);
      tracker[chosen].pred := p;
      tracker[chosen].phase := WaitPred;
      return;
    end;
  else
    if exists u: Tracker do u != chosen & OnLine(u, l) & InProgress(u) end then
      Pass(chosen);
      tracker[chosen].phase := WaitLine;
      return;
    end;
  end;

  -- victim compare
  if VictimCompareEveryPass | !tracker[chosen].passed then
    for u: Tracker do
      if VictimOf(u, l) then
        tracker[chosen].waitOn := u;
      end;
    end;
    if !isundefined(tracker[chosen].waitOn) then
      Pass(chosen);
      tracker[chosen].phase := WaitVictim;
      return;
    end;
  end;

  -- set lock
  if SetLock & !isundefined(lock) then
    return;
  end;

  Pass(chosen);
  tracker[chosen].phase := Lookup;
  if SetLock then lock := chosen; end;
  next.valid := true;
  next.tracker := chosen;
  next.update := false;
end;

-- L3: decide on the words read at L1 and the held-way mask of the table now

procedure StageL3();
var t: Tracker;
    l: Line;
    h: Host;
    hit: boolean;
    w: Way;
    free: boolean;
    victim: boolean;
    others: boolean;
begin
  if !stage2.valid then
    return;
  end;
  t := stage2.tracker;
  l := tracker[t].line;

  hit := false;
  for v: Way do
    if stage2.data[v].valid then
      if stage2.data[v].tag = l then
        hit := true;
        w := v;
      end;
    end;
  end;

  if IsWrite(t) then
    if hit then
      Snoop(t, w, stage2.data[w], SnpInv, true);
      tracker[t].phase := Snooping;
    else
      tracker[t].phase := CommitReady;
    end;
  else
    h := tracker[t].host;
    if hit then
      for g: Host do
        tracker[t].kept[g] := stage2.data[w].sharers[g];
      end;
      others := exists g: Host do g != h & stage2.data[w].sharers[g] end;
      if tracker[t].own & others then
        Snoop(t, w, stage2.data[w], SnpInv, false);
        tracker[t].phase := Snooping;
      elsif !tracker[t].own & stage2.data[w].state = FilterE & !stage2.data[w].sharers[h] then
        Snoop(t, w, stage2.data[w], SnpData, false);
        for g: Host do
          tracker[t].kept[g] := false;
        end;
        tracker[t].phase := Snooping;
      else
        tracker[t].held := true;
        tracker[t].heldWay := w;
        tracker[t].phase := UpdateReady;
      end;
      tracker[t].exclusive := tracker[t].own
        | (tracker[t].phase = UpdateReady & stage2.data[w].state = FilterE);
    else
      tracker[t].exclusive := tracker[t].own;
      for g: Host do
        tracker[t].kept[g] := false;
      end;
      free := false;
      for v: Way do
        if !free & !stage2.data[v].valid & !WayHeld(v) then
          free := true;
          w := v;
        end;
      end;
      victim := false;
      for v: Way do
        if !free & !victim & stage2.data[v].valid & !WayHeld(v) then
          victim := true;
          w := v;
        end;
      end;
      if free then
        tracker[t].held := true;
        tracker[t].heldWay := w;
        tracker[t].phase := UpdateReady;
      elsif victim then
        tracker[t].victim := stage2.data[w].tag;
        Snoop(t, w, stage2.data[w], SnpInv, true);
        tracker[t].phase := Evicting;
      else
        tracker[t].phase := WaitHold;
      end;
    end;
  end;

  -- a lookup that writes the filter at once keeps the set lock until its write
  if SetLock & tracker[t].phase != UpdateReady then
    if lock = t then
      undefine lock;
    end;
  end;
  ClearStage(stage2);
end;

-- L1 edge: the way SRAMs take the set index, and an update writes its word

procedure StageL1();
var t: Tracker;
    w: Way;
    h: Host;
begin
  ClearStage(stage1);
  if !stage0.valid then
    return;
  end;
  t := stage0.tracker;
  if !stage0.update then
    stage1.valid := true;
    stage1.tracker := t;
    stage1.update := false;
    stage1.data := way;
    return;
  end;

  w := tracker[t].heldWay;
  if IsWrite(t) then
    ClearWay(w);
    tracker[t].phase := CommitReady;
  else
    h := tracker[t].host;
    way[w].valid := true;
    way[w].tag := tracker[t].line;
    if tracker[t].exclusive then
      way[w].state := FilterE;
    else
      way[w].state := FilterS;
    end;
    for g: Host do
      if tracker[t].own | !isundefined(tracker[t].victim) then
        way[w].sharers[g] := (g = h);
      else
        way[w].sharers[g] := (g = h) | tracker[t].kept[g];
      end;
    end;
    undefine tracker[t].victim;
    tracker[t].phase := CompleteReady;
  end;
  if SetLock then
    if lock = t then
      undefine lock;
    end;
  end;
end;

startstate
begin
  for w: Way do
    ClearWay(w);
  end;
  for t: Tracker do
    undefine tracker[t];
    tracker[t].phase := Free;
    for u: Tracker do
      older[t][u] := false;
    end;
  end;
  for l: Line do
    arrived[l] := 0;
  end;
  undefine lock;
  readTurn := false;
  ClearStage(stage0);
  ClearStage(stage1);
  ClearStage(stage2);
  for h: Host do
    for l: Line do
      cache[h][l] := CacheI;
    end;
    reading[h] := false;
    inboxCount[h] := 0;
    for t: Tracker do
      response[h][t] := NoRsp;
    end;
  end;
  undefine inbox;
end;

-- clock edge; every stage reads the registers as they were at the start of the cycle

rule "clock"
  true
==>
var next: Stage;
begin
  Wake();
  StageL0(next);
  StageL3();
  stage2 := stage1;
  StageL1();
  stage0 := next;
end;

-- arrivals at the slice input

ruleset l: Line do
  rule "peer write arrives"
    exists t: Tracker do IsWrite(t) & !Active(t) end
  ==>
  var chosen: Tracker;
  begin
    undefine chosen;
    for t: Tracker do
      if IsWrite(t) & !Active(t) & isundefined(chosen) then
        chosen := t;
      end;
    end;
    Allocate(chosen, l);
    arrived[l] := arrived[l] + 1;
    tracker[chosen].value := arrived[l];
    tracker[chosen].beat1 := false;
  end;
end;

ruleset t: Tracker do
  rule "write beat 1 arrives"
    IsWrite(t) & Active(t) & !tracker[t].beat1
  ==>
  begin
    tracker[t].beat1 := true;
  end;
end;

ruleset h: Host; l: Line; own: boolean do
  rule "host read arrives"
    !reading[h] & exists t: Tracker do !IsWrite(t) & !Active(t) end
    & ((own & cache[h][l] != CacheE) | (!own & cache[h][l] = CacheI))
  ==>
  var chosen: Tracker;
  begin
    undefine chosen;
    for t: Tracker do
      if !IsWrite(t) & !Active(t) & isundefined(chosen) then
        chosen := t;
      end;
    end;
    Allocate(chosen, l);
    tracker[chosen].host := h;
    tracker[chosen].own := own;
    reading[h] := true;
  end;
end;

-- BIRsp collection, any number per cycle

ruleset h: Host; t: Tracker do
  rule "unit takes BIRsp"
    response[h][t] != NoRsp
  ==>
  var r: Response;
  begin
    r := response[h][t];
    response[h][t] := NoRsp;
    assert tracker[t].phase = Snooping | tracker[t].phase = Evicting "BIRsp for no waiting tracker";
    assert tracker[t].pending[h] "BIRsp from a host not pending";
    assert r = RspI | (tracker[t].phase = Snooping & !IsWrite(t) & !tracker[t].own) "RspS to BISnpInv";
    tracker[t].pending[h] := false;
    if r = RspS then
      tracker[t].kept[h] := true;
    end;
    if forall g: Host do !tracker[t].pending[g] end then
      tracker[t].phase := UpdateReady;
    end;
  end;
end;

-- commit and completion grants, a tracker is freed when its completion is granted

ruleset t: Tracker do
  rule "commit granted"
    tracker[t].phase = CommitReady & tracker[t].beat1
  ==>
  begin
    Commit(t);
  end;
end;

ruleset t: Tracker do
  rule "write completion granted"
    tracker[t].phase = WriteDone
  ==>
  begin
    Release(t);
  end;
end;

ruleset t: Tracker do
  rule "read completion granted"
    !IsWrite(t) & tracker[t].phase = CompleteReady
  ==>
  begin
    assert tracker[t].value = 0 "host read misses an earlier write or sees a later one";
    Send(tracker[t].host, Tracked, tracker[t].line, t);
    Release(t);
  end;
end;

-- hosts, served in order per host

ruleset h: Host; keep: boolean do
  rule "host takes message"
    inboxCount[h] > 0
    & (!keep | (inbox[h][0].kind = SnpData & cache[h][inbox[h][0].line] != CacheI))
  ==>
  var m: Message;
  begin
    m := inbox[h][0];
    for j: InboxIndex do
      if j < inboxCount[h] - 1 then
        inbox[h][j] := inbox[h][j + 1];
      end;
    end;
    undefine inbox[h][inboxCount[h] - 1];
    inboxCount[h] := inboxCount[h] - 1;

    switch m.kind
    case Tracked:
      assert reading[h] "read completion for no outstanding read";
      if m.own then cache[h][m.line] := CacheE; else cache[h][m.line] := CacheS; end;
      reading[h] := false;
    case SnpInv:
      cache[h][m.line] := CacheI;
      assert response[h][m.tracker] = NoRsp "second BIRsp for one BITag";
      response[h][m.tracker] := RspI;
    case SnpData:
      assert response[h][m.tracker] = NoRsp "second BIRsp for one BITag";
      if keep then
        cache[h][m.line] := CacheS;
        response[h][m.tracker] := RspS;
      else
        cache[h][m.line] := CacheI;
        response[h][m.tracker] := RspI;
      end;
    end;
  end;
end;

ruleset h: Host; l: Line do
  rule "host drops clean line"
    cache[h][l] != CacheI
  ==>
  begin
    cache[h][l] := CacheI;
  end;
end;

-- properties

invariant "filter never loses a line a host may hold"
  forall h: Host do forall l: Line do
    MayHold(h, l) -> exists w: Way do way[w].valid & way[w].tag = l & way[w].sharers[h] end
  end end;

invariant "two operations never take the same way"
  forall t: Tracker do forall u: Tracker do
    (t != u & Active(t) & Active(u) & tracker[t].held & tracker[u].held)
    -> tracker[t].heldWay != tracker[u].heldWay
  end end;

invariant "a line sits in one way at most"
  forall v: Way do forall w: Way do
    (v != w & way[v].valid & way[w].valid) -> way[v].tag != way[w].tag
  end end;

invariant "an exclusive line has one holder"
  forall h: Host do forall l: Line do
    cache[h][l] = CacheE -> forall g: Host do g = h | cache[g][l] = CacheI end
  end end;

liveness "every request completes"
  Quiet();

-- riversdale-bisf message protocol: one slice, one set, one way

const
  HostCount: 2;
  LineCount: 2;
  WriteTrackers: 2;
  ReadTrackers: 1;
  InboxDepth: 7;
  ResetLimit: 1;
  BistLimit: 1;

  -- rule switches, each false gives a known counterexample
  CheckEpoch: true;
  DrainBeforeBist: true;
  OrderedHostPath: true;

type
  Host: 0..HostCount-1;
  Line: 0..LineCount-1;
  Tracker: 0..WriteTrackers+ReadTrackers-1;
  Offset: 0..WriteTrackers;
  Epoch: 0..ResetLimit;
  InboxIndex: 0..InboxDepth-1;
  InboxCount: 0..InboxDepth;
  BistCount: 0..BistLimit;

  CacheState: enum { CacheI, CacheS, CacheE };
  FilterState: enum { FilterS, FilterE };
  Phase: enum { Free, Waiting, Snooping, Evicting };
  MessageKind: enum { SnpInv, SnpData, Tracked };
  Response: enum { NoRsp, RspI, RspS };
  BistState: enum { BistOff, BistHold, BistSampled };

  -- values are offsets from the memory's own value, so a commit carries 1
  Entry: record
    valid: boolean;
    tag: Line;
    state: FilterState;
    sharers: array [Host] of boolean;
  end;

  TrackerEntry: record
    phase: Phase;
    line: Line;
    value: Offset;
    pred: Tracker;
    pending: array [Host] of boolean;
    kept: array [Host] of boolean;
    held: boolean;
    host: Host;
    own: boolean;
    victim: Line;
  end;

  Message: record
    kind: MessageKind;
    line: Line;
    tracker: Tracker;
    epoch: Epoch;
    own: boolean;
  end;

var
  way: Entry;
  tracker: array [Tracker] of TrackerEntry;
  tail: array [Line] of Tracker;
  arrived: array [Line] of Offset;
  epoch: Epoch;

  cache: array [Host] of array [Line] of CacheState;
  reading: array [Host] of boolean;
  readLine: array [Host] of Line;
  inbox: array [Host] of array [InboxIndex] of Message;
  inboxCount: array [Host] of InboxCount;
  response: array [Host] of array [Tracker] of array [Epoch] of Response;

  bist: BistState;
  bistRuns: BistCount;
  idleSeen: boolean;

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

function WayHeld(): boolean;
begin
  return exists t: Tracker do Active(t) & tracker[t].held end;
end;

function Hit(l: Line): boolean;
begin
  return way.valid & way.tag = l;
end;

function VictimBusy(l: Line): boolean;
begin
  return exists t: Tracker do tracker[t].phase = Evicting & tracker[t].victim = l end;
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

function Idle(): boolean;
begin
  return !way.valid & forall t: Tracker do !Active(t) end;
end;

function Quiet(): boolean;
begin
  return forall t: Tracker do !Active(t) end
       & forall h: Host do !reading[h] end;
end;

procedure Send(h: Host; kind: MessageKind; l: Line; t: Tracker);
begin
  assert inboxCount[h] < InboxDepth "host inbox overflow";
  alias m: inbox[h][inboxCount[h]] do
    m.kind := kind;
    m.line := l;
    m.epoch := epoch;
    if kind = Tracked then
      m.own := tracker[t].own;
    else
      m.tracker := t;
    end;
  end;
  inboxCount[h] := inboxCount[h] + 1;
end;

procedure Snoop(t: Tracker; kind: MessageKind; skip: Host; skipAny: boolean);
begin
  for h: Host do
    tracker[t].pending[h] := way.sharers[h] & !(skipAny & h = skip);
    tracker[t].kept[h] := false;
    if tracker[t].pending[h] then
      Send(h, kind, way.tag, t);
    end;
  end;
  tracker[t].held := true;
end;

procedure Release(t: Tracker);
begin
  for u: Tracker do
    if Active(u) & u != t then
      if !isundefined(tracker[u].pred) then
        if tracker[u].pred = t then
          undefine tracker[u].pred;
        end;
      end;
    end;
  end;
  if !isundefined(tail[tracker[t].line]) then
    if tail[tracker[t].line] = t then
      undefine tail[tracker[t].line];
    end;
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
      else
        assert tracker[u].value > 0 "write commits ahead of an earlier host read";
      end;
      tracker[u].value := tracker[u].value - 1;
    end;
  end;
  arrived[l] := arrived[l] - 1;
  Release(t);
end;

procedure Complete(t: Tracker);
begin
  assert tracker[t].value = 0 "host read misses an earlier write or sees a later one";
  Send(tracker[t].host, Tracked, tracker[t].line, t);
  Release(t);
end;

procedure Allocate(t: Tracker; l: Line);
begin
  tracker[t].phase := Waiting;
  tracker[t].line := l;
  tracker[t].held := false;
  if !isundefined(tail[l]) then
    tracker[t].pred := tail[l];
  end;
  tail[l] := t;
end;

startstate
begin
  undefine way;
  way.valid := false;
  for t: Tracker do
    undefine tracker[t];
    tracker[t].phase := Free;
  end;
  undefine tail;
  for l: Line do
    arrived[l] := 0;
  end;
  epoch := 0;
  for h: Host do
    for l: Line do
      cache[h][l] := CacheI;
    end;
    reading[h] := false;
    inboxCount[h] := 0;
    for t: Tracker do
      for e: Epoch do
        response[h][t][e] := NoRsp;
      end;
    end;
  end;
  undefine readLine;
  undefine inbox;
  bist := BistOff;
  bistRuns := 0;
  undefine idleSeen;
end;

-- arrivals

ruleset l: Line do
  rule "peer write arrives"
    bist != BistHold & exists t: Tracker do IsWrite(t) & !Active(t) end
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
  end;
end;

ruleset h: Host; l: Line; own: boolean do
  rule "host read arrives"
    bist != BistHold & !reading[h] & !Active(WriteTrackers)
    & ((own & cache[h][l] != CacheE) | (!own & cache[h][l] = CacheI))
  ==>
  begin
    Allocate(WriteTrackers, l);
    tracker[WriteTrackers].value := arrived[l];
    tracker[WriteTrackers].host := h;
    tracker[WriteTrackers].own := own;
    reading[h] := true;
    readLine[h] := l;
  end;
end;

-- lookup, taken when the predecessor is freed and no eviction of the line is running

ruleset t: Tracker do
  rule "lookup"
    tracker[t].phase = Waiting
    & isundefined(tracker[t].pred)
    & !VictimBusy(tracker[t].line)
    & (IsWrite(t) | Hit(tracker[t].line) | !way.valid | !WayHeld())
  ==>
  var l: Line;
      h: Host;
      others: boolean;
  begin
    l := tracker[t].line;
    if Hit(l) then
      assert !WayHeld() "lookup hits a held way";
    end;

    if IsWrite(t) then
      if Hit(l) then
        Snoop(t, SnpInv, 0, false);
        tracker[t].phase := Snooping;
      else
        Commit(t);
      end;
    else
      h := tracker[t].host;
      if Hit(l) & tracker[t].own then
        others := exists g: Host do g != h & way.sharers[g] end;
        if others then
          Snoop(t, SnpInv, h, true);
          tracker[t].phase := Snooping;
        else
          way.sharers[h] := true;
          way.state := FilterE;
          Complete(t);
        end;
      elsif Hit(l) then
        if way.state = FilterE & !way.sharers[h] then
          Snoop(t, SnpData, h, true);
          tracker[t].phase := Snooping;
        else
          way.sharers[h] := true;
          Complete(t);
        end;
      elsif !way.valid then
        way.valid := true;
        way.tag := l;
        for g: Host do
          way.sharers[g] := (g = h);
        end;
        if tracker[t].own then way.state := FilterE; else way.state := FilterS; end;
        Complete(t);
      else
        tracker[t].victim := way.tag;
        Snoop(t, SnpInv, 0, false);
        tracker[t].phase := Evicting;
      end;
    end;
  end;
end;

-- filter update once every response is in

ruleset t: Tracker do
  rule "update and finish"
    (tracker[t].phase = Snooping | tracker[t].phase = Evicting)
    & forall h: Host do !tracker[t].pending[h] end
  ==>
  var h: Host;
  begin
    assert way.valid "held way lost its entry";
    if IsWrite(t) then
      assert way.tag = tracker[t].line "write invalidates another line";
      undefine way;
      way.valid := false;
      Commit(t);
    else
      h := tracker[t].host;
      if tracker[t].phase = Evicting then
        assert way.tag = tracker[t].victim "eviction replaces another line";
        way.tag := tracker[t].line;
      else
        assert way.tag = tracker[t].line "read updates another line";
      end;
      if tracker[t].own | tracker[t].phase = Evicting then
        for g: Host do
          way.sharers[g] := (g = h);
        end;
      else
        for g: Host do
          if g != h & way.sharers[g] then
            way.sharers[g] := tracker[t].kept[g];
          end;
        end;
        way.sharers[h] := true;
      end;
      if tracker[t].own then way.state := FilterE; else way.state := FilterS; end;
      Complete(t);
    end;
  end;
end;

-- BIRsp into the unit, on eight lanes in any order

ruleset h: Host; t: Tracker; e: Epoch do
  rule "unit takes BIRsp"
    response[h][t][e] != NoRsp
  ==>
  var r: Response;
      fits: boolean;
  begin
    r := response[h][t][e];
    response[h][t][e] := NoRsp;
    fits := false;
    if tracker[t].phase = Snooping | tracker[t].phase = Evicting then
      if tracker[t].pending[h] then
        fits := r = RspI | (tracker[t].phase = Snooping & !IsWrite(t) & !tracker[t].own);
      end;
    end;

    if CheckEpoch & e != epoch then
      -- stale response, dropped and counted
    elsif fits then
      tracker[t].pending[h] := false;
      tracker[t].kept[h] := (r = RspS);
    else
      -- the unit drops and counts it, which is an error unless it is stale
      assert e != epoch "unexpected BIRsp";
    end;
  end;
end;

-- hosts

ruleset h: Host; i: InboxIndex; keep: boolean do
  rule "host takes message"
    i < inboxCount[h] & (!OrderedHostPath | i = 0)
    & (!keep | (inbox[h][i].kind = SnpData & cache[h][inbox[h][i].line] != CacheI))
  ==>
  var m: Message;
  begin
    m := inbox[h][i];
    for j: InboxIndex do
      if j >= i & j < inboxCount[h] - 1 then
        inbox[h][j] := inbox[h][j + 1];
      end;
    end;
    undefine inbox[h][inboxCount[h] - 1];
    inboxCount[h] := inboxCount[h] - 1;

    switch m.kind
    case Tracked:
      assert reading[h] "read completion for no outstanding read";
      assert readLine[h] = m.line "read completion for another line";
      if m.own then cache[h][m.line] := CacheE; else cache[h][m.line] := CacheS; end;
      reading[h] := false;
      undefine readLine[h];
    case SnpInv:
      cache[h][m.line] := CacheI;
      assert response[h][m.tracker][m.epoch] = NoRsp "second BIRsp for one BITag";
      response[h][m.tracker][m.epoch] := RspI;
    case SnpData:
      assert response[h][m.tracker][m.epoch] = NoRsp "second BIRsp for one BITag";
      if keep then
        cache[h][m.line] := CacheS;
        response[h][m.tracker][m.epoch] := RspS;
      else
        cache[h][m.line] := CacheI;
        response[h][m.tracker][m.epoch] := RspI;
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

-- core reset, asserted only while no host holds a line of this memory

rule "core reset"
  epoch < ResetLimit
  & forall h: Host do forall l: Line do !MayHold(h, l) end end
==>
begin
  for t: Tracker do
    undefine tracker[t];
    tracker[t].phase := Free;
  end;
  undefine way;
  way.valid := false;
  undefine tail;
  for l: Line do
    arrived[l] := 0;
  end;
  for h: Host do
    reading[h] := false;
  end;
  undefine readLine;
  epoch := epoch + 1;
  bist := BistOff;
  undefine idleSeen;
end;

-- memory BIST start

rule "BIST hold"
  DrainBeforeBist & bist = BistOff & bistRuns < BistLimit
==>
begin
  bist := BistHold;
end;

rule "BIST start after drain"
  DrainBeforeBist & bist = BistHold
==>
begin
  if Idle() then
    undefine way;
    way.valid := false;
  end;
  bist := BistOff;
  bistRuns := bistRuns + 1;
end;

rule "BIST samples status"
  !DrainBeforeBist & bist = BistOff & bistRuns < BistLimit
==>
begin
  idleSeen := Idle();
  bist := BistSampled;
end;

rule "BIST start on sampled status"
  !DrainBeforeBist & bist = BistSampled
==>
begin
  if idleSeen then
    undefine way;
    way.valid := false;
  end;
  undefine idleSeen;
  bist := BistOff;
  bistRuns := bistRuns + 1;
end;

-- properties

invariant "filter tracks every line a host may hold"
  forall h: Host do forall l: Line do
    MayHold(h, l) -> (Hit(l) & way.sharers[h])
  end end;

invariant "an exclusive line has one holder"
  forall h: Host do forall l: Line do
    cache[h][l] = CacheE -> forall g: Host do g = h | cache[g][l] = CacheI end
  end end;

invariant "a held way has one holder"
  forall t: Tracker do forall u: Tracker do
    (t != u & Active(t) & Active(u)) -> !(tracker[t].held & tracker[u].held)
  end end;

liveness "every request completes"
  Quiet();

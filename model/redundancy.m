-- Each start state runs one part, redundancy on both planes or policing of
-- one plane with one setting of BAG and jitter, and leaves the other part's
-- fields undefined. The parts share no state. Sequence numbers are stored
-- relative to the source's next number and times relative to the current
-- tick, so a send renumbers and a tick rebases every stored value. The logic
-- uses only differences modulo each field's range, which makes this exact and
-- covers every wrap.

const
  SEQ_RANGE: 256;
  WINDOW: 127;
  LINK_DEPTH: 2;
  MAX_BEHIND: 2;
  FAR: WINDOW + MAX_BEHIND + 1;

  -- the policing counter has 2^26 ticks and BAG is at most 2^24
  TIME_RANGE: 16;
  QUARTER: TIME_RANGE / 4;
  HALF: TIME_RANGE / 2;
  SETTINGS: 3;
  JITTER_MAX: 3;

type
  Part: enum { PART_REDUNDANCY, PART_POLICING };
  Seq: 0..SEQ_RANGE-1;
  Behind: 1..FAR;
  Time: 0..TIME_RANGE-1;
  Plane: enum { PLANE_A, PLANE_B };
  Phase: enum { PHASE_RUN, PHASE_RESET, PHASE_INIT };

  Link: record
    count: 0..LINK_DEPTH;
    seq: array [0..LINK_DEPTH-1] of Seq;
  end;

  -- valid: CRC good and every cell asked for was granted
  Slot: record
    busy: boolean;
    seq: Seq;
    valid: boolean;
  end;

  Held: record
    busy: boolean;
    seq: Seq;
    valid: boolean;
  end;

  Decision: record
    plane: Plane;
    keep: boolean;
    seq: Seq;
  end;

  Arrival: record
    count: 0..LINK_DEPTH;
    age: array [0..LINK_DEPTH-1] of 0..JITTER_MAX;
  end;

var
  part: Part;

  -- redundancy: links, slice, buffer
  link: array [Plane] of Link;
  slot: array [Plane] of Slot;
  decisionCount: 0..2;
  decision: array [0..1] of Decision;
  held: array [Plane] of Held;
  topPhase: Phase;
  slicePhase: Phase;
  seen: boolean;
  last: Seq;

  -- redundancy reference
  forwarded: boolean;
  lastForwarded: Behind;

  -- policing of one plane
  bag: 1..QUARTER;
  jitter: 0..JITTER_MAX;
  sinceSend: 0..QUARTER;
  inFlight: Arrival;
  dueValid: boolean;
  due: Time;
  sinceSweep: 0..QUARTER;
  policeRunning: boolean;

  -- policing reference
  disturbed: boolean;
  sincePass: 0..QUARTER;

function behind(s: Seq): Behind;
begin
  return (SEQ_RANGE - s) % SEQ_RANGE;
end;

function inWindow(s: Seq; l: Seq): boolean;
var d: Seq;
begin
  d := (s + SEQ_RANGE - l) % SEQ_RANGE;
  return d >= 1 & d <= WINDOW;
end;

function timeDiff(x: Time; y: Time): Time;
begin
  return (x + TIME_RANGE - y) % TIME_RANGE;
end;

-- serial arithmetic: x lies 1 to HALF-1 ticks after y
function after(x: Time; y: Time): boolean;
begin
  return timeDiff(x, y) >= 1 & timeDiff(x, y) < HALF;
end;

-- newest frame forwarded or on its way to the queues, 0 for none
function newestKept(): 0..FAR;
var n: 0..FAR;
begin
  n := 0;
  if forwarded then
    n := lastForwarded;
  end;
  for i: 0..1 do
    if i < decisionCount then
      if decision[i].keep & (n = 0 | behind(decision[i].seq) < n) then
        n := behind(decision[i].seq);
      end;
    end;
  end;
  return n;
end;

function decisionPending(p: Plane): boolean;
begin
  for i: 0..1 do
    if i < decisionCount then
      if decision[i].plane = p then
        return true;
      end;
    end;
  end;
  return false;
end;

function quiet(): boolean;
begin
  return forall p: Plane do
    link[p].count = 0 & !slot[p].busy & !held[p].busy
  end & decisionCount = 0;
end;

procedure clearSlot(p: Plane);
begin
  slot[p].busy := false;
  undefine slot[p].seq;
  undefine slot[p].valid;
end;

procedure clearHeld(p: Plane);
begin
  held[p].busy := false;
  undefine held[p].valid;
  undefine held[p].seq;
end;

procedure popLink(p: Plane);
begin
  for i: 0..LINK_DEPTH-2 do
    if i + 1 < link[p].count then
      link[p].seq[i] := link[p].seq[i + 1];
    end;
  end;
  link[p].count := link[p].count - 1;
  undefine link[p].seq[link[p].count];
end;

procedure pushLink(p: Plane; s: Seq);
begin
  link[p].seq[link[p].count] := s;
  link[p].count := link[p].count + 1;
end;

procedure popArrival();
begin
  for i: 0..LINK_DEPTH-2 do
    if i + 1 < inFlight.count then
      inFlight.age[i] := inFlight.age[i + 1];
    end;
  end;
  inFlight.count := inFlight.count - 1;
  undefine inFlight.age[inFlight.count];
end;

procedure pushArrival(a: 0..JITTER_MAX);
begin
  inFlight.age[inFlight.count] := a;
  inFlight.count := inFlight.count + 1;
end;

procedure clearRedundancy();
begin
  undefine link;
  undefine slot;
  undefine decisionCount;
  undefine decision;
  undefine held;
  undefine topPhase;
  undefine slicePhase;
  undefine seen;
  undefine last;
  undefine forwarded;
  undefine lastForwarded;
end;

procedure clearPolicing();
begin
  undefine bag;
  undefine jitter;
  undefine sinceSend;
  undefine inFlight;
  undefine dueValid;
  undefine due;
  undefine sinceSweep;
  undefine policeRunning;
  undefine disturbed;
  undefine sincePass;
end;

-- policing settings: BAG at the largest, a quarter of the range, and jitter
-- at, below and above BAG
ruleset start: Part; setting: 0..SETTINGS-1 do
  startstate "after reset"
  begin
    part := start;
    clearRedundancy();
    clearPolicing();
    if start = PART_REDUNDANCY then
      for p: Plane do
        link[p].count := 0;
        clearSlot(p);
        clearHeld(p);
      end;
      decisionCount := 0;
      topPhase := PHASE_RUN;
      slicePhase := PHASE_RUN;
      seen := false;
      forwarded := false;
    else
      switch setting
      case 0:
        bag := QUARTER;
        jitter := 1;
      case 1:
        bag := 2;
        jitter := 2;
      else
        bag := 1;
        jitter := 3;
      end;
      sinceSend := bag;
      inFlight.count := 0;
      dueValid := false;
      sinceSweep := 0;
      policeRunning := true;
      disturbed := false;
    end;
  end;
end;

-- redundancy: source and links

ruleset toA: boolean; toB: boolean do
  rule "source sends a frame"
    part = PART_REDUNDANCY
    & !slot[PLANE_A].busy & !slot[PLANE_B].busy & decisionCount = 0
    & (!toA | link[PLANE_A].count < LINK_DEPTH)
    & (!toB | link[PLANE_B].count < LINK_DEPTH)
    & forall p: Plane do forall i: 0..LINK_DEPTH-1 do
        i >= link[p].count | behind(link[p].seq[i]) < MAX_BEHIND
      end end
  ==>
  begin
    for p: Plane do
      for i: 0..LINK_DEPTH-1 do
        if i < link[p].count then
          link[p].seq[i] := (link[p].seq[i] + SEQ_RANGE - 1) % SEQ_RANGE;
        end;
      end;
    end;
    if seen then
      last := (last + SEQ_RANGE - 1) % SEQ_RANGE;
    end;
    if forwarded & lastForwarded < FAR then
      lastForwarded := lastForwarded + 1;
    end;

    if toA then
      pushLink(PLANE_A, SEQ_RANGE - 1);
    end;
    if toB then
      pushLink(PLANE_B, SEQ_RANGE - 1);
    end;
  end;
end;

ruleset p: Plane do
  rule "link repeats a copy"
    part = PART_REDUNDANCY & link[p].count >= 1 & link[p].count < LINK_DEPTH
  ==>
  begin
    pushLink(p, link[p].seq[link[p].count - 1]);
  end;
end;

-- redundancy: slice and buffer

-- the buffer refuses every cell during its initialisation pass
ruleset p: Plane; valid: boolean do
  rule "copy ends at the slice"
    part = PART_REDUNDANCY
    & slicePhase = PHASE_RUN & link[p].count > 0 & !slot[p].busy & !decisionPending(p)
    & (valid -> topPhase != PHASE_INIT)
  ==>
  begin
    slot[p].busy := true;
    slot[p].seq := link[p].seq[0];
    slot[p].valid := valid;
    popLink(p);

    if held[p].busy then
      error "buffer gets a frame on a plane whose last copy is undecided";
    end;
    held[p].busy := true;
    held[p].seq := slot[p].seq;
    held[p].valid := valid;
  end;
end;

ruleset p: Plane do
  rule "copy lost while the slice is in reset"
    part = PART_REDUNDANCY & slicePhase != PHASE_RUN & link[p].count > 0
  ==>
  begin
    popLink(p);
  end;
end;

-- policing may reject any copy here; the policing part shows that it
-- rejects no conforming one
ruleset p: Plane; pass: boolean do
  rule "decision"
    part = PART_REDUNDANCY
    & slicePhase = PHASE_RUN & slot[p].busy & decisionCount < 2
    & (pass | slot[p].valid)
  ==>
  var valid: boolean;
      keep: boolean;
      newest: 0..FAR;
  begin
    valid := slot[p].valid;
    keep := false;
    if valid & pass then
      if !seen | inWindow(slot[p].seq, last) then
        seen := true;
        last := slot[p].seq;
        keep := true;
      end;
    end;

    if valid & pass & !keep then
      newest := newestKept();
      if newest = 0 | (newest > behind(slot[p].seq) & newest - behind(slot[p].seq) <= WINDOW) then
        error "valid copy discarded while no copy of it or a newer frame was forwarded";
      end;
    end;

    decision[decisionCount].plane := p;
    decision[decisionCount].keep := keep;
    decision[decisionCount].seq := slot[p].seq;
    decisionCount := decisionCount + 1;
    clearSlot(p);
  end;
end;

rule "decision reaches the buffer"
  part = PART_REDUNDANCY & decisionCount > 0
==>
var d: Decision;
    b: Behind;
begin
  d := decision[0];
  decision[0] := decision[1];
  undefine decision[1];
  decisionCount := decisionCount - 1;
  if decisionCount = 0 then
    undefine decision[0];
  end;

  if !held[d.plane].busy then
    error "decision for a plane with no copy held";
  end;
  if held[d.plane].seq != d.seq then
    error "decision for another copy than the one held";
  end;
  if d.keep then
    if !held[d.plane].valid then
      error "invalid copy kept";
    end;
    b := behind(d.seq);
    if forwarded then
      if b = lastForwarded then
        error "frame forwarded twice";
      end;
      if b > lastForwarded then
        error "frames forwarded out of order";
      end;
    end;
    forwarded := true;
    lastForwarded := b;
  end;
  clearHeld(d.plane);
end;

-- redundancy: rst_n is asserted in every partition at once and released in
-- one cycle; each initialisation pass then ends on its own

rule "rst_n asserted"
  part = PART_REDUNDANCY & topPhase != PHASE_RESET
==>
begin
  topPhase := PHASE_RESET;
  slicePhase := PHASE_RESET;
  for p: Plane do
    clearHeld(p);
    clearSlot(p);
  end;
  decisionCount := 0;
  undefine decision;
  seen := false;
  undefine last;
  forwarded := false;
  undefine lastForwarded;
end;

rule "rst_n released"
  part = PART_REDUNDANCY & topPhase = PHASE_RESET
==>
begin
  topPhase := PHASE_INIT;
  slicePhase := PHASE_INIT;
end;

rule "top initialisation pass done"
  part = PART_REDUNDANCY & topPhase = PHASE_INIT
==>
begin
  topPhase := PHASE_RUN;
end;

rule "slice initialisation pass done"
  part = PART_REDUNDANCY & slicePhase = PHASE_INIT
==>
begin
  slicePhase := PHASE_RUN;
end;

-- policing of one plane: a source that keeps BAG with a delay of at most the
-- jitter bound is never rejected

ruleset lost: boolean; early: boolean do
  rule "source sends a frame on the plane"
    part = PART_POLICING & early = (sinceSend < bag)
    & (lost | inFlight.count < LINK_DEPTH)
  ==>
  begin
    if !lost then
      pushArrival(0);
    end;
    if early then
      disturbed := true;
    end;
    sinceSend := 0;
  end;
end;

rule "link repeats the last copy"
  part = PART_POLICING & inFlight.count >= 1 & inFlight.count < LINK_DEPTH
==>
begin
  pushArrival(inFlight.age[inFlight.count - 1]);
  disturbed := true;
end;

-- pass if a >= T - J, then T = max(T, a) + BAG, both in serial arithmetic
rule "copy arrives and is policed"
  part = PART_POLICING & inFlight.count > 0
==>
var pass: boolean;
    base: Time;
begin
  popArrival();
  if policeRunning then
    base := 0;
    if !dueValid then
      pass := true;
    else
      pass := timeDiff(0, timeDiff(due, jitter)) < HALF;
      if after(due, 0) then
        base := due;
      end;
    end;

    if pass then
      if !isundefined(sincePass) then
        if sincePass + jitter < bag then
          error "policing passed two copies closer than BAG minus jitter";
        end;
      end;
      sincePass := 0;
      dueValid := true;
      due := (base + bag) % TIME_RANGE;
    elsif !disturbed then
      error "policing rejected a conforming copy";
    end;
  end;
end;

-- the sweep visits the link at least every QUARTER - J ticks
rule "tick"
  part = PART_POLICING
  & (!policeRunning | sinceSweep + jitter < QUARTER)
  & (inFlight.count = 0 | inFlight.age[0] < jitter)
==>
begin
  for i: 0..LINK_DEPTH-1 do
    if i < inFlight.count then
      inFlight.age[i] := inFlight.age[i] + 1;
    end;
  end;
  if dueValid then
    due := timeDiff(due, 1);
  end;
  if sinceSend < bag then
    sinceSend := sinceSend + 1;
  end;
  if !isundefined(sincePass) & sincePass < bag then
    sincePass := sincePass + 1;
  end;
  if policeRunning then
    sinceSweep := sinceSweep + 1;
  end;
end;

-- clear T valid when now - T lies in [QUARTER, HALF)
rule "sweep visits the link"
  part = PART_POLICING & policeRunning
==>
var age: Time;
begin
  if dueValid then
    age := timeDiff(0, due);
    if age >= QUARTER & age < HALF then
      dueValid := false;
      undefine due;
    end;
  end;
  sinceSweep := 0;
end;

rule "rst_n asserted at the slice"
  part = PART_POLICING & policeRunning
==>
begin
  policeRunning := false;
  dueValid := false;
  undefine due;
  undefine sincePass;
  sinceSweep := 0;
end;

rule "policing restarts after the initialisation pass"
  part = PART_POLICING & !policeRunning
==>
begin
  policeRunning := true;
end;

invariant "a valid next-due time is never half its range old"
  part = PART_POLICING & dueValid -> timeDiff(0, timeDiff(due, jitter)) < HALF | after(due, 0);

liveness "every copy is decided and released"
  part = PART_POLICING | quiet();

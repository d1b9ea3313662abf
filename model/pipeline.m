-- Each start state runs one of three independent parts (the slice, the cell
-- macro, the descriptor macro) and leaves the others' fields undefined, so
-- their state spaces add instead of multiplying. One firing of a cycle rule
-- is one clock cycle.

const
  -- slice; the link's gap is 12 and its idle spacing 16, and the shorter
  -- values here only add traffic patterns
  VL_COUNT: 2;
  GAP_MIN: 6;
  IDLE_SPACING: 6;
  DECISION_BOUND: 8;
  URGENT_WAIT: 8;

  -- top
  ADDR_COUNT: 3;
  NIL: ADDR_COUNT;
  CELL_COUNT: 3;
  DESCRIPTOR_COUNT: 2;
  QUEUE_COUNT: 2;
  CLIENT_COUNT: 4;
  GRANT_BOUND: 6;

type
  Part: enum { PART_SLICE, PART_CELLS, PART_QUEUES };

  -- slice
  Vl: 0..VL_COUNT-1;
  Plane: enum { PLANE_A, PLANE_B };
  Version: 0..1;

  -- each field carries a count of its writes; a stale field shows an old count
  StateWord: record
    red: Version;
    due: array [Plane] of Version;
  end;

  RxMode: enum { RX_GAP, RX_FRAME, RX_FIRST_IDLE };
  Rx: record
    mode: RxMode;
    count: 0..GAP_MIN;
    vl: Vl;
    mayContinue: boolean;
  end;

  -- input register contents in this cycle, with the choices made at frame start and end
  Event: enum { EV_IDLE, EV_DATA, EV_START_0, EV_START_1, EV_END_NONE, EV_END_UPDATE };

  TxnPhase: enum { TXN_NONE, TXN_WAIT, TXN_PIPE };
  Txn: record
    phase: TxnPhase;
    vl: Vl;
    age: 2..DECISION_BOUND;
    confirmed: boolean;
    update: boolean;
  end;

  Access: enum { ACCESS_NONE, ACCESS_FRAME, ACCESS_SWEEP, ACCESS_STATE, ACCESS_WRITE, ACCESS_SWEEP_WRITE };
  Stage: record
    access: Access;
    plane: Plane;
    vl: Vl;
    word: StateWord;
  end;

  WriteRegister: record
    pending: boolean;
    vl: Vl;
    red: boolean;
    due: array [Plane] of boolean;
    word: StateWord;
  end;

  Forward: record
    valid: boolean;
    vl: Vl;
    red: Version;
  end;

  -- the sweep visits link 0 only, which shows a frame of the same link and
  -- of another one meeting it
  Sweeper: record
    index: Vl;
    busy: boolean;
    write: boolean;
    conflict: boolean;
    check: boolean;
    expire: array [Plane] of boolean;
    due: array [Plane] of Version;
  end;

  StatePhase: enum { SR_IDLE, SR_WAIT, SR_PIPE };
  StateRead: record
    phase: StatePhase;
    vl: Vl;
    wait: 0..URGENT_WAIT;
  end;

  Select: enum { SEL_NONE, SEL_A, SEL_B, SEL_WRITE, SEL_STATE, SEL_SWEEP_READ, SEL_SWEEP_WRITE };

  -- top
  Addr: 0..ADDR_COUNT-1;
  Link: 0..ADDR_COUNT;
  Small: 0..2;
  MacroWord: record
    link: Link;
    value: Small;
  end;

  OpKind: enum { OP_NONE, OP_POP, OP_PUSH, OP_PASS, OP_ENQUEUE, OP_DEQUEUE };
  Client: 0..CLIENT_COUNT-1;
  Queue: 0..QUEUE_COUNT-1;
  Op: record
    kind: OpKind;
    client: Client;
    addr: Addr;
    item: Addr;
    value: Small;
    queue: Queue;
    last: boolean;
  end;

  Staged: record
    op: Op;
    word: MacroWord;
  end;

  Write: record
    valid: boolean;
    addr: Addr;
    link: boolean;
    value: boolean;
    word: MacroWord;
  end;

  Request: record
    valid: boolean;
    op: Op;
  end;

  ClientPhase: enum { CLIENT_IDLE, CLIENT_WAIT, CLIENT_HOLD };
  ClientState: record
    phase: ClientPhase;
    item: Addr;
  end;

  QueueRegisters: record
    occupied: boolean;
    known: boolean;
    pending: boolean;
    ready: boolean;
    head: Addr;
    tail: Addr;
    frame: Small;
  end;

  ItemState: enum { ITEM_UNUSED, ITEM_FREE, ITEM_HELD, ITEM_QUEUED };

var
  part: Part;

  -- slice
  rx: array [Plane] of Rx;
  txn: array [Plane] of Txn;
  portStage: Stage;
  dataStage: Stage;
  checkStage: Stage;
  writeRegister: WriteRegister;
  forward: Forward;
  sweeper: Sweeper;
  stateRead: StateRead;
  stateRam: array [Vl] of StateWord;

  -- slice reference
  stateRef: array [Vl] of StateWord;

  -- top
  macro: array [Addr] of MacroWord;
  stage: array [1..2] of Staged;
  writing: Write;
  landed: array [1..2] of Write;
  freeHead: Addr;
  freeTail: Addr;
  freeCount: 0..ADDR_COUNT;
  queue: array [Queue] of QueueRegisters;
  request: array [Client] of Request;
  roundRobin: Client;
  client: array [Client] of ClientState;

  -- top reference; one request, chosen when it is made, is timed to its grant
  watched: 0..CLIENT_COUNT;
  watchedAge: 0..GRANT_BOUND;
  itemState: array [Addr] of ItemState;
  readers: array [Addr] of array [Queue] of boolean;
  readerCount: array [Addr] of Small;
  passRef: array [Addr] of Small;
  queueRef: array [Queue] of record
    count: 0..DESCRIPTOR_COUNT;
    item: array [0..DESCRIPTOR_COUNT-1] of Addr;
    frame: array [0..DESCRIPTOR_COUNT-1] of Small;
  end;

-- slice

function bump(v: Version): Version;
begin
  return (v + 1) % 2;
end;

function other(p: Plane): Plane;
begin
  if p = PLANE_A then
    return PLANE_B;
  end;
  return PLANE_A;
end;

function validEvent(p: Plane; e: Event): boolean;
begin
  switch rx[p].mode
  case RX_GAP:
    return e = EV_IDLE | ((e = EV_START_0 | e = EV_START_1) & rx[p].count >= GAP_MIN);
  case RX_FRAME:
    return e = EV_IDLE | e = EV_DATA;
  case RX_FIRST_IDLE:
    return (e = EV_DATA & rx[p].mayContinue) | e = EV_END_NONE | e = EV_END_UPDATE;
  end;
  return false;
end;

procedure clearTxn(p: Plane);
begin
  txn[p].phase := TXN_NONE;
  undefine txn[p].vl;
  undefine txn[p].age;
  undefine txn[p].confirmed;
  undefine txn[p].update;
end;

procedure clearStage(var s: Stage);
begin
  s.access := ACCESS_NONE;
  undefine s.plane;
  undefine s.vl;
  undefine s.word;
end;

procedure clearWriteRegister();
begin
  undefine writeRegister.vl;
  undefine writeRegister.red;
  undefine writeRegister.due;
  undefine writeRegister.word;
end;

procedure sweepNext();
begin
  sweeper.busy := false;
  sweeper.write := false;
  undefine sweeper.expire;
  undefine sweeper.due;
end;

-- receive front end: the input register shows e in this cycle
procedure receive(p: Plane; e: Event);
begin
  switch rx[p].mode
  case RX_GAP:
    if e = EV_IDLE then
      if rx[p].count < GAP_MIN then
        rx[p].count := rx[p].count + 1;
      end;
    else
      rx[p].mode := RX_FRAME;
      rx[p].count := 0;
      if e = EV_START_0 then
        rx[p].vl := 0;
      else
        rx[p].vl := 1;
      end;
    end;

  case RX_FRAME:
    if e = EV_DATA then
      if rx[p].count < IDLE_SPACING - 1 then
        rx[p].count := rx[p].count + 1;
      end;
    else
      -- first idle: speculative read request (cycle 2)
      if txn[p].phase != TXN_NONE then
        error "transaction still open at the next frame end";
      end;
      txn[p].phase := TXN_WAIT;
      txn[p].vl := rx[p].vl;
      txn[p].age := 2;
      txn[p].confirmed := false;
      rx[p].mode := RX_FIRST_IDLE;
      rx[p].mayContinue := rx[p].count = IDLE_SPACING - 1;
      undefine rx[p].count;
    end;

  case RX_FIRST_IDLE:
    if e = EV_DATA then
      -- the frame goes on (cycle 3): a waiting request is withdrawn and a
      -- read in the port stage is dropped
      if portStage.access = ACCESS_FRAME & portStage.plane = p then
        clearStage(portStage);
      end;
      clearTxn(p);
      rx[p].mode := RX_FRAME;
      rx[p].count := 0;
    else
      -- second idle confirms the end (cycle 3)
      txn[p].confirmed := true;
      txn[p].update := e = EV_END_UPDATE;
      rx[p].mode := RX_GAP;
      rx[p].count := 2;
      undefine rx[p].vl;
    end;
    undefine rx[p].mayContinue;
  end;
end;

-- state word as it stands once the write register's write has landed
function withWrite(v: Vl): StateWord;
var w: StateWord;
begin
  w := stateRam[v];
  if (writeRegister.pending | portStage.access = ACCESS_WRITE) & writeRegister.vl = v then
    if writeRegister.red then
      w.red := writeRegister.word.red;
    end;
    for q: Plane do
      if writeRegister.due[q] then
        w.due[q] := writeRegister.word.due[q];
      end;
    end;
  end;
  return w;
end;

-- top

procedure clearOp(var o: Op);
begin
  o.kind := OP_NONE;
  undefine o.client;
  undefine o.addr;
  undefine o.item;
  undefine o.value;
  undefine o.queue;
  undefine o.last;
end;

procedure clearWrite(var w: Write);
begin
  w.valid := false;
  undefine w.addr;
  undefine w.link;
  undefine w.value;
  undefine w.word;
end;

procedure clearRequest(c: Client);
begin
  request[c].valid := false;
  clearOp(request[c].op);
  if watched = c then
    watched := CLIENT_COUNT;
    undefine watchedAge;
  end;
end;

procedure clearClient(c: Client);
begin
  client[c].phase := CLIENT_IDLE;
  undefine client[c].item;
end;

procedure ask(c: Client; k: OpKind);
begin
  request[c].valid := true;
  clearOp(request[c].op);
  request[c].op.kind := k;
  request[c].op.client := c;
  client[c].phase := CLIENT_WAIT;
end;

-- value of addr as the pipeline's writes will leave it, youngest write last
function forwarded(addr: Addr; base: MacroWord): MacroWord;
var w: MacroWord;
begin
  w := base;
  for i := 2 to 1 by -1 do
    if landed[i].valid & landed[i].addr = addr then
      if landed[i].link then
        w.link := landed[i].word.link;
      end;
      if landed[i].value then
        w.value := landed[i].word.value;
      end;
    end;
  end;
  if writing.valid & writing.addr = addr then
    if writing.link then
      w.link := writing.word.link;
    end;
    if writing.value then
      w.value := writing.word.value;
    end;
  end;
  return w;
end;

function popInFlight(): boolean;
begin
  return exists s: 1..2 do stage[s].op.kind = OP_POP end;
end;

function pipelineEmpty(): boolean;
begin
  return forall s: 1..2 do stage[s].op.kind = OP_NONE end
         & !writing.valid & !landed[1].valid & !landed[2].valid;
end;

procedure writeField(var w: Write; addr: Addr; link: Link; value: Small; useLink: boolean; useValue: boolean);
begin
  w.valid := true;
  w.addr := addr;
  w.link := useLink;
  w.value := useValue;
  if useLink then
    w.word.link := link;
  else
    undefine w.word.link;
  end;
  if useValue then
    w.word.value := value;
  else
    undefine w.word.value;
  end;
end;

-- free list push at commit: link the old tail to item
procedure pushFree(item: Addr; var w: Write);
begin
  if itemState[item] = ITEM_FREE then
    error "item freed twice";
  end;
  itemState[item] := ITEM_FREE;
  if freeCount = 0 then
    freeHead := item;
  else
    writeField(w, freeTail, item, 0, true, false);
  end;
  freeTail := item;
  freeCount := freeCount + 1;
end;

-- the list from head through the macro's links, length count, holds exactly the items in state s
function listHolds(head: Addr; tail: Addr; count: 0..ADDR_COUNT; s: ItemState): boolean;
var at: Link;
    seenItem: array [Addr] of boolean;
    members: 0..ADDR_COUNT;
begin
  members := 0;
  for a: Addr do
    seenItem[a] := false;
    if itemState[a] = s then
      members := members + 1;
    end;
  end;
  if members != count then
    return false;
  end;
  if count = 0 then
    return true;
  end;
  at := head;
  for i: 1..ADDR_COUNT do
    if i <= count then
      if at = NIL then
        return false;
      end;
      if seenItem[at] | itemState[at] != s then
        return false;
      end;
      seenItem[at] := true;
      if i = count then
        return at = tail;
      end;
      at := macro[at].link;
    end;
  end;
  return false;
end;

-- a queue's head registers and the words behind them hold the enqueued descriptors in order
function queueHolds(q: Queue): boolean;
var at: Addr;
begin
  if queue[q].occupied != (queueRef[q].count > 0) then
    return false;
  end;
  if queueRef[q].count = 0 then
    return true;
  end;
  if !queue[q].known | queue[q].head != queueRef[q].item[0] | queue[q].frame != queueRef[q].frame[0] then
    return false;
  end;
  at := queue[q].head;
  for i: 1..DESCRIPTOR_COUNT-1 do
    if i < queueRef[q].count then
      if macro[at].link != queueRef[q].item[i] | macro[at].value != queueRef[q].frame[i] then
        return false;
      end;
      at := macro[at].link;
    end;
  end;
  return at = queue[q].tail;
end;

procedure clearSlice();
begin
  undefine rx;
  undefine txn;
  undefine portStage;
  undefine dataStage;
  undefine checkStage;
  undefine writeRegister;
  undefine forward;
  undefine sweeper;
  undefine stateRead;
  undefine stateRam;
  undefine stateRef;
end;

procedure clearTop();
begin
  undefine macro;
  undefine stage;
  undefine writing;
  undefine landed;
  undefine freeHead;
  undefine freeTail;
  undefine freeCount;
  undefine queue;
  undefine request;
  undefine roundRobin;
  undefine client;
  undefine watched;
  undefine watchedAge;
  undefine itemState;
  undefine readers;
  undefine readerCount;
  undefine passRef;
  undefine queueRef;
end;

ruleset start: Part do
  startstate "after the initialisation pass"
  var count: 0..ADDR_COUNT;
  begin
    part := start;
    clearSlice();
    clearTop();

    if start = PART_SLICE then
      for p: Plane do
        rx[p].mode := RX_GAP;
        rx[p].count := GAP_MIN;
        clearTxn(p);
      end;
      clearStage(portStage);
      clearStage(dataStage);
      clearStage(checkStage);
      writeRegister.pending := false;
      forward.valid := false;
      sweeper.index := 0;
      sweeper.busy := false;
      sweeper.write := false;
      sweeper.conflict := false;
      sweeper.check := false;
      stateRead.phase := SR_IDLE;
      for v: Vl do
        stateRam[v].red := 0;
        for p: Plane do
          stateRam[v].due[p] := 0;
        end;
      end;
      stateRef := stateRam;
    else
      if start = PART_CELLS then
        count := CELL_COUNT;
      else
        count := DESCRIPTOR_COUNT;
      end;
      for a: Addr do
        if a + 1 < count then
          macro[a].link := a + 1;
        end;
        if a < count then
          itemState[a] := ITEM_FREE;
        else
          itemState[a] := ITEM_UNUSED;
        end;
      end;
      freeHead := 0;
      freeTail := count - 1;
      freeCount := count;
      for s: 1..2 do
        clearOp(stage[s].op);
      end;
      clearWrite(writing);
      clearWrite(landed[1]);
      clearWrite(landed[2]);
      watched := CLIENT_COUNT;
      for c: Client do
        clearRequest(c);
        clearClient(c);
      end;
      roundRobin := 0;
      if start = PART_QUEUES then
        for q: Queue do
          queue[q].occupied := false;
          queue[q].known := false;
          queue[q].pending := false;
          queue[q].ready := false;
          queueRef[q].count := 0;
        end;
      end;
    end;
  end;
end;

-- slice: one clock cycle

ruleset eventA: Event; eventB: Event; expire: 0..3; stateVl: 0..VL_COUNT do
  rule "slice cycle"
    part = PART_SLICE
    & validEvent(PLANE_A, eventA) & validEvent(PLANE_B, eventB)
    & (expire > 0 -> checkStage.access = ACCESS_SWEEP)
    & (stateVl < VL_COUNT -> stateRead.phase = SR_IDLE)
  ==>
  var sel: Select;
      oldWrite: WriteRegister;
      nextPort: Stage;
      nextData: Stage;
      view: StateWord;
      p: Plane;
      v: Vl;
      checkFrame: boolean;
      pendingWrite: boolean;
      forced: boolean;
      urgent: boolean;
      frameHit: boolean;
      clash: boolean;
      empty: boolean;
      update: boolean;
  begin
    oldWrite := writeRegister;
    update := false;

    -- ages, then this cycle's input registers
    for q: Plane do
      if txn[q].phase != TXN_NONE then
        if txn[q].age = DECISION_BOUND then
          error "decision later than its bound";
        end;
        txn[q].age := txn[q].age + 1;
      end;
    end;
    receive(PLANE_A, eventA);
    receive(PLANE_B, eventB);

    -- port order: a write that the next check would overwrite, a register
    -- read that has waited URGENT_WAIT cycles, plane A, plane B, any other
    -- write, the sweep's write, register reads, the sweep's read
    checkFrame := checkStage.access = ACCESS_FRAME;
    pendingWrite := oldWrite.pending | checkFrame;
    forced := pendingWrite & dataStage.access = ACCESS_FRAME;
    urgent := stateRead.phase = SR_WAIT & stateRead.wait = URGENT_WAIT & !forced;
    frameHit := portStage.access = ACCESS_FRAME & portStage.vl = sweeper.index;
    clash := sweeper.conflict | frameHit;
    empty := portStage.access = ACCESS_NONE & dataStage.access = ACCESS_NONE & checkStage.access = ACCESS_NONE;
    if forced then
      sel := SEL_WRITE;
    elsif urgent then
      sel := SEL_STATE;
    elsif txn[PLANE_A].phase = TXN_WAIT then
      sel := SEL_A;
    elsif txn[PLANE_B].phase = TXN_WAIT then
      sel := SEL_B;
    elsif pendingWrite then
      sel := SEL_WRITE;
    elsif sweeper.write & !clash then
      sel := SEL_SWEEP_WRITE;
    elsif !sweeper.write & stateRead.phase = SR_WAIT then
      sel := SEL_STATE;
    elsif !sweeper.write & stateRead.phase != SR_WAIT & !sweeper.busy & empty then
      sel := SEL_SWEEP_READ;
    else
      sel := SEL_NONE;
    end;

    -- the macro access in the port stage
    clearStage(nextData);
    switch portStage.access
    case ACCESS_FRAME, ACCESS_SWEEP, ACCESS_STATE:
      nextData := portStage;
      nextData.word := stateRam[portStage.vl];

    case ACCESS_WRITE:
      if oldWrite.vl != portStage.vl then
        error "write to another address than its data";
      end;
      stateRam[portStage.vl] := withWrite(portStage.vl);

    case ACCESS_SWEEP_WRITE:
      v := portStage.vl;
      for q: Plane do
        if oldWrite.due[q] then
          if oldWrite.word.due[q] != bump(stateRef[v].due[q]) then
            error "sweep write would undo a frame's update";
          end;
          stateRef[v].due[q] := oldWrite.word.due[q];
          stateRam[v].due[q] := oldWrite.word.due[q];
        end;
      end;
    end;

    -- check-and-update from the read register to the write register
    switch checkStage.access
    case ACCESS_FRAME:
      p := checkStage.plane;
      v := checkStage.vl;
      if txn[p].phase != TXN_PIPE | txn[p].vl != v | !txn[p].confirmed then
        error "check for no confirmed transaction";
      end;
      if txn[p].age + 1 > DECISION_BOUND then
        error "decision later than its bound";
      end;

      view := checkStage.word;
      if forward.valid & forward.vl = v then
        view.red := forward.red;
      end;
      if view.red != stateRef[v].red | view.due[p] != stateRef[v].due[p] then
        error "check used a stale state word";
      end;
      if oldWrite.pending then
        error "write register reloaded before its write";
      end;

      update := txn[p].update;
      if update then
        stateRef[v].red := bump(stateRef[v].red);
        stateRef[v].due[p] := bump(stateRef[v].due[p]);
        forward.valid := true;
        forward.vl := v;
        forward.red := stateRef[v].red;
      end;
      writeRegister.vl := v;
      writeRegister.red := update;
      writeRegister.due[p] := update;
      writeRegister.due[other(p)] := false;
      writeRegister.word := stateRef[v];
      clearTxn(p);

    case ACCESS_SWEEP:
      sweeper.expire[PLANE_A] := expire % 2 = 1;
      sweeper.expire[PLANE_B] := expire >= 2;
      for q: Plane do
        if sweeper.expire[q] then
          sweeper.due[q] := bump(checkStage.word.due[q]);
        end;
      end;

    -- a register read returns the word of its access cycle, which the table
    -- invariant shows is the word before or after the one write in flight
    case ACCESS_STATE:
      stateRead.phase := SR_IDLE;
      undefine stateRead.vl;
    end;
    writeRegister.pending := (oldWrite.pending | update) & sel != SEL_WRITE;

    -- sweep control
    if sel = SEL_SWEEP_READ then
      sweeper.conflict := false;
    elsif sweeper.busy & frameHit then
      sweeper.conflict := true;
    end;
    if sweeper.check & !sweeper.write then
      if (sweeper.expire[PLANE_A] | sweeper.expire[PLANE_B]) & !clash then
        sweeper.write := true;
      else
        sweepNext();
      end;
    elsif sweeper.write & clash then
      sweepNext();
    end;
    sweeper.check := checkStage.access = ACCESS_SWEEP;

    -- the access chosen for the next port stage
    clearStage(nextPort);
    switch sel
    case SEL_A, SEL_B:
      if sel = SEL_A then
        p := PLANE_A;
      else
        p := PLANE_B;
      end;
      nextPort.access := ACCESS_FRAME;
      nextPort.plane := p;
      nextPort.vl := txn[p].vl;
      txn[p].phase := TXN_PIPE;

    case SEL_WRITE:
      nextPort.access := ACCESS_WRITE;
      if checkFrame then
        nextPort.vl := checkStage.vl;
      else
        nextPort.vl := oldWrite.vl;
      end;

    case SEL_STATE:
      nextPort.access := ACCESS_STATE;
      nextPort.vl := stateRead.vl;
      stateRead.phase := SR_PIPE;
      undefine stateRead.wait;

    case SEL_SWEEP_READ:
      nextPort.access := ACCESS_SWEEP;
      nextPort.vl := sweeper.index;
      sweeper.busy := true;

    case SEL_SWEEP_WRITE:
      nextPort.access := ACCESS_SWEEP_WRITE;
      nextPort.vl := sweeper.index;
      writeRegister.vl := sweeper.index;
      writeRegister.red := false;
      undefine writeRegister.word;
      for q: Plane do
        writeRegister.due[q] := sweeper.expire[q];
        if sweeper.expire[q] then
          writeRegister.word.due[q] := sweeper.due[q];
        end;
      end;
      sweepNext();
    end;

    if stateRead.phase = SR_WAIT & stateRead.wait < URGENT_WAIT then
      stateRead.wait := stateRead.wait + 1;
    end;

    checkStage := dataStage;
    dataStage := nextData;
    portStage := nextPort;

    -- the write register's contents are dead once its write has left
    if !writeRegister.pending & portStage.access != ACCESS_WRITE & portStage.access != ACCESS_SWEEP_WRITE then
      clearWriteRegister();
    end;

    if stateVl < VL_COUNT then
      stateRead.phase := SR_WAIT;
      stateRead.vl := stateVl;
      stateRead.wait := 0;
    end;
  end;
end;

function tableMatches(): boolean;
var w: StateWord;
begin
  for v: Vl do
    w := withWrite(v);
    if w != stateRef[v] then
      return false;
    end;
  end;
  return true;
end;

invariant "state table with the write in flight equals the reference"
  part = PART_SLICE -> tableMatches();

invariant "the forwarding register holds its link's current redundancy field"
  part = PART_SLICE & forward.valid -> forward.red = stateRef[forward.vl].red;

-- top: one clock cycle; at most one client acts per cycle
-- cells: clients 0 and 1 are packers, 2 and 3 read engines of slices 0 and 1
-- queues: clients 0 and 1 enqueue, 2 and 3 are the read engines of queues 0 and 1

function engineQueue(c: Client): Queue;
begin
  return c - 2;
end;

-- cells: an idle packer asks for a cell; a holding packer frees it (choice 0)
-- or keeps it for engine 2 (1), engine 3 (2) or both (3); an engine passes
-- cell arg. queues: an idle enqueuer takes a descriptor; a holding one enqueues
-- it with frame choice in queue arg; an engine dequeues, then frees.
function clientMayAct(c: Client; choice: 0..3; arg: Addr): boolean;
begin
  if part = PART_CELLS then
    if c <= 1 then
      switch client[c].phase
      case CLIENT_IDLE:
        return choice = 0 & arg = 0;
      case CLIENT_HOLD:
        return arg = 0;
      end;
      return false;
    end;
    return choice = 0 & client[c].phase = CLIENT_IDLE & arg < CELL_COUNT
           & itemState[arg] = ITEM_QUEUED & readers[arg][engineQueue(c)];
  end;

  if c <= 1 then
    switch client[c].phase
    case CLIENT_IDLE:
      return choice = 0 & arg = 0;
    case CLIENT_HOLD:
      return choice <= 1 & arg < QUEUE_COUNT;
    end;
    return false;
  end;
  switch client[c].phase
  case CLIENT_IDLE:
    return choice = 0 & arg = 0 & queue[engineQueue(c)].ready;
  case CLIENT_HOLD:
    return choice = 0 & arg = 0;
  end;
  return false;
end;

procedure clientAct(c: Client; choice: 0..3; arg: Addr);
var item: Addr;
    q: Queue;
begin
  if part = PART_CELLS then
    if c <= 1 then
      if client[c].phase = CLIENT_IDLE then
        ask(c, OP_POP);
      else
        item := client[c].item;
        if choice = 0 then
          ask(c, OP_PUSH);
          request[c].op.item := item;
          request[c].op.addr := item;
        else
          readers[item][0] := choice != 2;
          readers[item][1] := choice != 1;
          if choice = 3 then
            readerCount[item] := 2;
          else
            readerCount[item] := 1;
          end;
          passRef[item] := 0;
          itemState[item] := ITEM_QUEUED;
          clearClient(c);
        end;
      end;
    else
      readers[arg][engineQueue(c)] := false;
      ask(c, OP_PASS);
      request[c].op.item := arg;
      request[c].op.addr := arg;
      request[c].op.value := readerCount[arg];
    end;
    return;
  end;

  if c <= 1 then
    if client[c].phase = CLIENT_IDLE then
      ask(c, OP_POP);
    else
      item := client[c].item;
      ask(c, OP_ENQUEUE);
      client[c].item := item;
      request[c].op.item := item;
      request[c].op.value := choice;
      request[c].op.queue := arg;
    end;
    return;
  end;

  q := engineQueue(c);
  if client[c].phase = CLIENT_IDLE then
    -- take the head's contents from the registers, the read follows
    if queueRef[q].count = 0 | queue[q].head != queueRef[q].item[0] | queue[q].frame != queueRef[q].frame[0] then
      error "engine took another descriptor than the queue's head";
    end;
    item := queue[q].head;
    for i: 0..DESCRIPTOR_COUNT-2 do
      if i + 1 < queueRef[q].count then
        queueRef[q].item[i] := queueRef[q].item[i + 1];
        queueRef[q].frame[i] := queueRef[q].frame[i + 1];
      end;
    end;
    queueRef[q].count := queueRef[q].count - 1;
    undefine queueRef[q].item[queueRef[q].count];
    undefine queueRef[q].frame[queueRef[q].count];
    itemState[item] := ITEM_HELD;
    client[c].phase := CLIENT_HOLD;
    client[c].item := item;
    queue[q].pending := true;
  else
    item := client[c].item;
    ask(c, OP_PUSH);
    client[c].item := item;
    request[c].op.item := item;
    request[c].op.addr := item;
  end;
end;

-- fields that no operation may read until they are written again are
-- undefined, so the verifier fails on any read of them
procedure dropDontCare();
var linkUsed: boolean;
    valueUsed: boolean;
begin
  for a: Addr do
    if itemState[a] != ITEM_UNUSED then
      linkUsed := itemState[a] = ITEM_FREE & freeCount > 1 & a != freeTail;
      if part = PART_CELLS then
        valueUsed := itemState[a] = ITEM_HELD | itemState[a] = ITEM_QUEUED;
      else
        valueUsed := false;
        for q: Queue do
          if queue[q].pending & queue[q].head = a & queue[q].head != queue[q].tail then
            linkUsed := true;
            valueUsed := true;
          end;
          for i: 0..DESCRIPTOR_COUNT-2 do
            if i + 1 < queueRef[q].count & queueRef[q].item[i] = a then
              linkUsed := true;
              valueUsed := true;
            end;
          end;
        end;
      end;
      if !linkUsed then
        undefine macro[a].link;
      end;
      if !valueUsed then
        undefine macro[a].value;
      end;
    end;
  end;
end;

function eligible(c: Client): boolean;
begin
  if !request[c].valid then
    return false;
  end;
  if request[c].op.kind = OP_POP then
    return !popInFlight();
  end;
  return true;
end;

-- commit from the read register; returns the write for the B port
procedure commit(o: Op; word: MacroWord; var w: Write);
var c: Client;
    passes: Small;
    q: Queue;
begin
  clearWrite(w);
  switch o.kind
  case OP_POP:
    c := o.client;
    if o.addr != freeHead then
      error "allocation read another item than the free-list head";
    end;
    if itemState[freeHead] != ITEM_FREE then
      error "item given twice";
    end;
    itemState[freeHead] := ITEM_HELD;
    client[c].item := freeHead;
    client[c].phase := CLIENT_HOLD;
    freeCount := freeCount - 1;
    if freeCount > 0 then
      if word.link = NIL then
        error "free list ends early";
      end;
      freeHead := word.link;
    end;
    if part = PART_CELLS then
      writeField(w, o.addr, 0, 0, false, true);
    end;

  case OP_PUSH:
    pushFree(o.item, w);

  case OP_PASS:
    if word.value != passRef[o.item] then
      error "pass count lost an update";
    end;
    passes := word.value + 1;
    passRef[o.item] := passes;
    if passes = o.value then
      undefine readers[o.item];
      undefine readerCount[o.item];
      undefine passRef[o.item];
      pushFree(o.item, w);
    else
      writeField(w, o.item, 0, passes, false, true);
    end;

  case OP_ENQUEUE:
    writeField(w, o.addr, o.item, o.value, true, true);

  case OP_DEQUEUE:
    q := o.queue;
    if !o.last then
      queue[q].head := word.link;
      queue[q].frame := word.value;
      queue[q].known := true;
    end;
  end;
end;

ruleset actor: 0..CLIENT_COUNT; choice: 0..3; arg: Addr; watch: boolean do
  rule "top cycle"
    (part = PART_CELLS | part = PART_QUEUES)
    & (actor = CLIENT_COUNT -> choice = 0 & arg = 0)
    & (actor < CLIENT_COUNT -> clientMayAct(actor, choice, arg))
    & (watch -> actor < CLIENT_COUNT & watched = CLIENT_COUNT)
  ==>
  var granted: 0..CLIENT_COUNT;
      c: Client;
      entering: Staged;
      w: Write;
      word: MacroWord;
      q: Queue;
  begin
    if watched < CLIENT_COUNT then
      if watchedAge = GRANT_BOUND then
        error "request not granted within its bound";
      end;
      watchedAge := watchedAge + 1;
    end;

    clearOp(entering.op);
    undefine entering.word;

    -- a dequeue that an engine has taken goes first
    granted := CLIENT_COUNT;
    if part = PART_QUEUES & exists k: Queue do queue[k].pending end then
      q := 0;
      if !queue[0].pending then
        q := 1;
      end;
      entering.op.kind := OP_DEQUEUE;
      entering.op.addr := queue[q].head;
      entering.op.queue := q;
      entering.op.last := queue[q].head = queue[q].tail;
      queue[q].known := false;
      queue[q].pending := false;
      if entering.op.last then
        queue[q].occupied := false;
      end;
    else
      -- round robin over eligible requests
      for i: 0..CLIENT_COUNT-1 do
        c := (roundRobin + i) % CLIENT_COUNT;
        if granted = CLIENT_COUNT & eligible(c) then
          granted := c;
        end;
      end;
    end;

    if granted < CLIENT_COUNT then
      entering.op := request[granted].op;
      roundRobin := (granted + 1) % CLIENT_COUNT;
      switch entering.op.kind
      case OP_POP:
        if freeCount = 0 then
          -- refused: nothing free
          clearOp(entering.op);
          clearClient(granted);
        else
          entering.op.addr := freeHead;
        end;

      case OP_ENQUEUE:
        -- registers are updated at issue; only a queue with a tail needs a write
        q := entering.op.queue;
        c := entering.op.item;
        itemState[entering.op.item] := ITEM_QUEUED;
        queueRef[q].item[queueRef[q].count] := entering.op.item;
        queueRef[q].frame[queueRef[q].count] := entering.op.value;
        queueRef[q].count := queueRef[q].count + 1;
        if queue[q].occupied then
          entering.op.addr := queue[q].tail;
        else
          queue[q].occupied := true;
          queue[q].known := true;
          queue[q].head := entering.op.item;
          queue[q].frame := entering.op.value;
          clearOp(entering.op);
        end;
        queue[q].tail := c;
        clearClient(granted);

      case OP_PUSH, OP_PASS:
        clearClient(granted);
      end;
      clearRequest(granted);
    end;

    -- A port read at issue sees writes done before this cycle
    switch entering.op.kind
    case OP_POP:
      entering.word := macro[entering.op.addr];
      undefine entering.word.value;
    case OP_PASS:
      entering.word := macro[entering.op.addr];
      undefine entering.word.link;
    case OP_DEQUEUE:
      entering.word := macro[entering.op.addr];
    end;

    -- the read register's op commits in order with the forwarded word
    clearWrite(w);
    if stage[2].op.kind != OP_NONE then
      word := forwarded(stage[2].op.addr, stage[2].word);
      commit(stage[2].op, word, w);
    end;

    -- B port write of the op that committed last cycle
    if writing.valid then
      if writing.link then
        macro[writing.addr].link := writing.word.link;
      end;
      if writing.value then
        macro[writing.addr].value := writing.word.value;
      end;
    end;
    landed[2] := landed[1];
    landed[1] := writing;
    writing := w;

    stage[2] := stage[1];
    stage[1] := entering;

    if actor < CLIENT_COUNT then
      clientAct(actor, choice, arg);
      if watch & request[actor].valid then
        watched := actor;
        watchedAge := 0;
      end;
    end;

    -- ready for an engine, registered
    if part = PART_QUEUES then
      for k: Queue do
        queue[k].ready := queue[k].occupied & queue[k].known & !queue[k].pending;
        if !queue[k].occupied & !queue[k].known then
          undefine queue[k].head;
          undefine queue[k].tail;
          undefine queue[k].frame;
        end;
      end;
    end;

    dropDontCare();
  end;
end;

invariant "free list holds exactly the free items when the pipeline is empty"
  (part = PART_CELLS | part = PART_QUEUES) & pipelineEmpty()
  -> listHolds(freeHead, freeTail, freeCount, ITEM_FREE);

invariant "queues hold the enqueued descriptors in order when the pipeline is empty"
  part = PART_QUEUES & pipelineEmpty() -> forall q: Queue do queue[q].pending | queueHolds(q) end;

-- every item has exactly one owner, and a queued cell as many passes owed
-- as its readers have still to make
function owners(a: Addr): 0..CLIENT_COUNT+2;
var n: 0..CLIENT_COUNT+2;
begin
  n := 0;
  for c: Client do
    if client[c].phase != CLIENT_IDLE & !isundefined(client[c].item) then
      if client[c].item = a then
        n := n + 1;
      end;
    end;
  end;
  for s: 1..2 do
    if stage[s].op.kind = OP_PUSH & stage[s].op.item = a then
      n := n + 1;
    end;
  end;
  return n;
end;

function passesOwed(a: Addr): boolean;
var owed: 0..CLIENT_COUNT+2;
begin
  owed := 0;
  for q: Queue do
    if readers[a][q] then
      owed := owed + 1;
    end;
  end;
  for c: Client do
    if request[c].valid & request[c].op.kind = OP_PASS & request[c].op.item = a then
      owed := owed + 1;
    end;
  end;
  for s: 1..2 do
    if stage[s].op.kind = OP_PASS & stage[s].op.item = a then
      owed := owed + 1;
    end;
  end;
  return owed >= 1 & owed + passRef[a] = readerCount[a];
end;

function queuedOnce(a: Addr): boolean;
var n: 0..DESCRIPTOR_COUNT;
begin
  n := 0;
  for q: Queue do
    for i: 0..DESCRIPTOR_COUNT-1 do
      if i < queueRef[q].count then
        if queueRef[q].item[i] = a then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n = 1;
end;

invariant "every item is free or has exactly one owner"
  (part = PART_CELLS | part = PART_QUEUES) ->
  forall a: Addr do
    itemState[a] = ITEM_UNUSED | itemState[a] = ITEM_FREE
    | (itemState[a] = ITEM_HELD & owners(a) = 1)
    | (itemState[a] = ITEM_QUEUED & part = PART_CELLS & passesOwed(a))
    | (itemState[a] = ITEM_QUEUED & part = PART_QUEUES & queuedOnce(a))
  end;

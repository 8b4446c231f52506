-- ----------------------------------------------------------------------------
-- sfl_pipeline.m                  Combined-response pipeline, cycle by cycle
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Switches and sizes
-- ----------------------------------------------------------------------------

const
  CHECK_MERGE   : true;
  ISSUE_LIMITER : true;
  PORTS         : 2;
  TAGS          : 2;
  TIMEOUT       : 4;
  DROPS         : 2;

  ALLOC_DEPTH   : 8;
  ISSUE_GAP     : 4;
  ISSUE_BURST   : 4;
  FAR_GAP       : 4;
  FAR_BURST     : 4;
  LINES         : 4;
  READ_DEPTH    : 4;
  RT_DEPTH      : 8;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Port     : 0..PORTS-1;
  Tag      : 0..TAGS-1;
  Seq      : 0..3;
  Due      : 0..1;
  Await    : enum { AWAIT_NONE, AWAIT_WAIT, AWAIT_GOT, AWAIT_SILENT };
  Delivery : enum { DELIVER_NONE, DELIVER_NEXT, DELIVER_STALE };

  Presp : record
    valid : boolean;
    tag   : Tag;
    seq   : Seq;
    genuine  : boolean;
  end;

  Entry : record
    tag : Tag;
    seq : Seq;
  end;

  PortQueue : record
    count : 0..TAGS;
    entry : array [0..TAGS-1] of Entry;
  end;

  Command : record
    open  : boolean;
    wait  : array [Port] of Await;
    owed  : array [Port] of boolean;
    due   : Due;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  up          : array [Port] of boolean;
  receive     : array [Port] of Presp;
  portQueue   : array [Port] of PortQueue;
  stale       : array [Port] of Presp;
  orderCount  : 0..TAGS;
  order       : array [0..TAGS-1] of Tag;
  command     : array [Tag] of Command;
  seq         : array [Tag] of Seq;
  headTimer   : 0..TIMEOUT;
  drops       : 0..DROPS;

  tokens      : 0..ISSUE_BURST;
  gap         : 0..ISSUE_GAP-1;
  farTokens   : 0..FAR_BURST;
  farGap      : 0..FAR_GAP-1;
  allocCount  : 0..ALLOC_DEPTH;
  lineCredit  : 0..LINES;
  readPending : 0..READ_DEPTH;
  rtCredit    : 0..2*LINES;
  rtPending   : 0..RT_DEPTH;

-- ----------------------------------------------------------------------------
-- Helpers of the merge pipeline
-- ----------------------------------------------------------------------------

function Complete(t : Tag) : boolean;
begin
  for p : Port do
    if command[t].wait[p] = AWAIT_WAIT then
      return false;
    end;
  end;
  return true;
end;

function Owing(t : Tag) : boolean;
begin
  for p : Port do
    if command[t].owed[p] then
      return true;
    end;
  end;
  return false;
end;

function HeadsMatch(t : Tag) : boolean;
begin
  for p : Port do
    if command[t].wait[p] = AWAIT_GOT then
      if portQueue[p].count = 0 then
        return false;
      end;
      if portQueue[p].entry[0].tag != t | portQueue[p].entry[0].seq != seq[t] then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure PopPort(p : Port);
begin
  for i := 0 to TAGS-1 do
    if i + 1 < portQueue[p].count then
      portQueue[p].entry[i] := portQueue[p].entry[i+1];
    end;
  end;
  undefine portQueue[p].entry[portQueue[p].count-1];
  portQueue[p].count := portQueue[p].count - 1;
end;

procedure PopOrder();
begin
  for i := 0 to TAGS-1 do
    if i + 1 < orderCount then
      order[i] := order[i+1];
    end;
  end;
  undefine order[orderCount-1];
  orderCount := orderCount - 1;
end;

-- Oldest command in issue order that still waits on the port.
function OldestWaiting(p : Port; var found : boolean) : Tag;
var t : Tag;
begin
  t := 0;
  found := false;
  for i := 0 to TAGS-1 do
    if !found & i < orderCount then
      if command[order[i]].wait[p] = AWAIT_WAIT then
        found := true;
        t := order[i];
      end;
    end;
  end;
  return t;
end;

function OldestOwed(p : Port; var found : boolean) : Tag;
var t : Tag;
begin
  t := 0;
  found := false;
  for i := 0 to TAGS-1 do
    if !found & i < orderCount then
      if command[order[i]].owed[p] then
        found := true;
        t := order[i];
      end;
    end;
  end;
  return t;
end;

-- A port that goes down leaves every awaited set at once. The far end still
-- owes the oldest silenced response, which may come back after the port is
-- cleared.
procedure DropPort(p : Port);
var found : boolean; t : Tag; other : boolean;
begin
  up[p] := false;
  if receive[p].valid then
    if receive[p].genuine then
      t := receive[p].tag;
      other := false;
      for q : Port do
        if q != p & receive[q].valid then
          if receive[q].genuine & receive[q].tag = t then
            other := true;
          end;
        end;
      end;
      if !other then
        command[t].due := 0;
      end;
    end;
  end;
  undefine receive[p];
  receive[p].valid := false;
  t := OldestOwed(p, found);
  if found then
    stale[p].valid := true;
    stale[p].tag := t;
    stale[p].seq := seq[t];
    stale[p].genuine := false;
  end;
  for u : Tag do
    if command[u].open then
      if command[u].wait[p] = AWAIT_WAIT then
        command[u].wait[p] := AWAIT_SILENT;
      end;
      command[u].owed[p] := false;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for p : Port do
    up[p] := true;
    undefine receive[p];
    receive[p].valid := false;
    undefine stale[p];
    stale[p].valid := false;
    portQueue[p].count := 0;
    undefine portQueue[p].entry;
  end;
  orderCount := 0;
  undefine order;
  for t : Tag do
    undefine command[t];
    command[t].open := false;
    seq[t] := 0;
  end;
  headTimer := 0;
  drops := 0;

  tokens := ISSUE_BURST;
  gap := 0;
  farTokens := FAR_BURST;
  farGap := 0;
  allocCount := 0;
  lineCredit := 0;
  readPending := 0;
  rtCredit := 0;
  rtPending := 0;
end;

-- ----------------------------------------------------------------------------
-- Clock of the merge pipeline
-- ----------------------------------------------------------------------------

function Possible(delivery : Delivery; p : Port) : boolean;
var found : boolean; t : Tag;
begin
  if delivery = DELIVER_NEXT then
    t := OldestOwed(p, found);
    return found & up[p];
  elsif delivery = DELIVER_STALE then
    return stale[p].valid & up[p];
  end;
  return true;
end;

function EventPossible(event : 0..2*PORTS) : boolean;
begin
  if event > 0 & event <= PORTS then
    return up[event-1] & drops < DROPS;
  elsif event > PORTS then
    return !up[event-PORTS-1];
  end;
  return true;
end;

ruleset issue : boolean; event : 0..2*PORTS;
        delivery0 : Delivery; delivery1 : Delivery do
rule "fclk edge, merge pipeline"
  CHECK_MERGE & Possible(delivery0, 0) & Possible(delivery1, 1) & EventPossible(event)
==>
var
  head : Tag; mergeNow : boolean; found : boolean; t : Tag; u : Tag;
  delivery : array [Port] of Delivery; arriving : array [Port] of Presp;
  next : Seq; free : boolean;
begin
  delivery[0] := delivery0;
  delivery[1] := delivery1;

  -- Choices of the far ends
  for p : Port do
    undefine arriving[p];
    arriving[p].valid := false;
    if delivery[p] = DELIVER_NEXT then
      t := OldestOwed(p, found);
      arriving[p].valid := true;
      arriving[p].tag := t;
      arriving[p].seq := seq[t];
      arriving[p].genuine := true;
    elsif delivery[p] = DELIVER_STALE then
      arriving[p] := stale[p];
    end;
  end;

  -- Merge from the queue heads of the last cycle
  mergeNow := false;
  if orderCount > 0 then
    head := order[0];
    if Complete(head) & HeadsMatch(head) then
      mergeNow := true;
    end;
    if !Owing(head) & command[head].due = 0 then
      assert mergeNow "combined response later than its fixed latency";
    end;
    if mergeNow then
      assert !Owing(head) & command[head].due = 0 "combined response earlier than its partial responses allow";
    end;
  end;

  if mergeNow then
    for p : Port do
      if command[head].wait[p] = AWAIT_GOT then
        PopPort(p);
      end;
    end;
    PopOrder();
    undefine command[head];
    command[head].open := false;
    headTimer := 0;
  end;

  -- Countdown of the fixed latency
  for v : Tag do
    if command[v].open & command[v].due > 0 then
      command[v].due := command[v].due - 1;
    end;
  end;

  -- Receive register to the partial-response queues
  for p : Port do
    if receive[p].valid then
      t := OldestWaiting(p, found);
      if found & receive[p].tag = t & receive[p].seq = seq[t] then
        assert receive[p].genuine "late partial response taken for a reused tag";
        assert portQueue[p].count < TAGS "partial-response queue overflow";
        portQueue[p].entry[portQueue[p].count].tag := t;
        portQueue[p].entry[portQueue[p].count].seq := seq[t];
        portQueue[p].count := portQueue[p].count + 1;
        command[t].wait[p] := AWAIT_GOT;
      else
        assert !receive[p].genuine "partial response lost";
      end;
    end;
    receive[p] := arriving[p];
    if arriving[p].valid then
      if arriving[p].genuine then
        command[arriving[p].tag].owed[p] := false;
        command[arriving[p].tag].due := 1;
      else
        undefine stale[p];
        stale[p].valid := false;
      end;
    end;
  end;

  -- Timeout of the oldest command
  if orderCount > 0 then
    head := order[0];
    if Complete(head) then
      headTimer := 0;
    elsif headTimer + 1 = TIMEOUT then
      headTimer := 0;
      for p : Port do
        if command[head].wait[p] = AWAIT_WAIT then
          DropPort(p);
        end;
      end;
    else
      headTimer := headTimer + 1;
    end;
  end;

  -- Port error, disable or clear
  if event > 0 & event <= PORTS then
    if up[event-1] then
      DropPort(event-1);
      drops := drops + 1;
    end;
  elsif event > PORTS then
    up[event-PORTS-1] := true;
  end;

  -- Issue of an own command
  if issue then
    free := false;
    for v : Tag do
      if !free & !command[v].open then
        free := true;
        u := v;
      end;
    end;
    if free then
      next := (seq[u] + 1) % 4;
      -- A tag is not issued again under a number that a stale response
      -- still carries, which software ensures by its reuse rule.
      for p : Port do
        if stale[p].valid then
          if stale[p].tag = u & stale[p].seq = next then
            free := false;
          end;
        end;
        if receive[p].valid then
          if !receive[p].genuine & receive[p].tag = u & receive[p].seq = next then
            free := false;
          end;
        end;
      end;
    end;
    if free then
      -- Restart the issue number when no stale response names the tag,
      -- because only its difference from those can be observed.
      seq[u] := next;
      if forall p : Port do
           (!stale[p].valid | stale[p].tag != u) & (!receive[p].valid | receive[p].tag != u)
         end then
        seq[u] := 1;
      end;
      command[u].open := true;
      command[u].due := 0;
      for p : Port do
        if up[p] then
          command[u].wait[p] := AWAIT_WAIT;
        else
          command[u].wait[p] := AWAIT_NONE;
        end;
        command[u].owed[p] := up[p];
      end;
      order[orderCount] := u;
      orderCount := orderCount + 1;
    end;
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- Clock of the allocation queue, PCT and RT
-- ----------------------------------------------------------------------------

ruleset issue : boolean; arrivals : 0..PORTS; reads : 0..1; rtRequests : 0..PORTS do
rule "fclk edge, tables"
  !CHECK_MERGE &
  (!issue | !ISSUE_LIMITER | tokens > 0) &
  arrivals <= farTokens &
  reads <= lineCredit &
  rtRequests <= rtCredit
==>
var pctAccesses : 0..3; rtAccesses : 0..3; added : 0..PORTS+1;
begin
  pctAccesses := 0;
  rtAccesses := 0;

  -- Token buckets
  if issue & ISSUE_LIMITER then
    tokens := tokens - 1;
  end;
  farTokens := farTokens - arrivals;
  if gap = ISSUE_GAP-1 then
    gap := 0;
    if tokens < ISSUE_BURST then
      tokens := tokens + 1;
    end;
  else
    gap := gap + 1;
  end;
  if farGap = FAR_GAP-1 then
    farGap := 0;
    if farTokens < FAR_BURST then
      farTokens := farTokens + 1;
    end;
  else
    farGap := farGap + 1;
  end;

  -- PCT port, allocation first
  if allocCount > 0 then
    allocCount := allocCount - 1;
    pctAccesses := pctAccesses + 1;
  elsif readPending > 0 then
    readPending := readPending - 1;
    pctAccesses := pctAccesses + 1;
  end;

  -- RT port
  if rtPending > 0 then
    rtPending := rtPending - 1;
    rtAccesses := rtAccesses + 1;
  end;
  assert pctAccesses <= 1 & rtAccesses <= 1 "two accesses to one SRAM in a cycle";

  -- New work
  added := arrivals;
  if issue then
    added := added + 1;
  end;
  assert allocCount + added <= ALLOC_DEPTH "allocation queue overflow";
  allocCount := allocCount + added;

  lineCredit := lineCredit - reads;
  assert readPending + reads <= READ_DEPTH "PCT read queue overflow";
  readPending := readPending + reads;
  rtCredit := rtCredit - rtRequests;
  assert rtPending + rtRequests <= RT_DEPTH "RT request queue overflow";
  rtPending := rtPending + rtRequests;

  -- Lines still in the buffer, at most LINES of them
  for i := 1 to PORTS do
    if i <= arrivals & lineCredit + readPending < LINES then
      lineCredit := lineCredit + 1;
    end;
  end;
  for i := 0 to PORTS do
    if i < added & rtCredit + rtPending + 2 <= 2*LINES then
      rtCredit := rtCredit + 2;
    end;
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "partial-response queues follow issue order"
  forall p : Port do
    forall i : 0..TAGS-1 do
      i < portQueue[p].count ->
        command[portQueue[p].entry[i].tag].open &
        command[portQueue[p].entry[i].tag].wait[p] = AWAIT_GOT
    end
  end;

invariant "issue-order queue holds exactly the open commands"
  forall t : Tag do
    command[t].open = exists i : 0..TAGS-1 do i < orderCount & order[i] = t end
  end;

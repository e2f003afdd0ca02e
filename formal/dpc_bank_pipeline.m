-- Redstart-DPC bank pipeline

const
  QUEUE_DEPTH : 2;
  DRAIN_LIMIT : 24;

  -- The write of a line read in cycle c is driven in cycle c + 3. Setting
  -- WRITE_RESERVE_DELAY to 2 reserves the port one cycle early.
  WRITE_RESERVE_DELAY : 3;

  -- Setting SAME_INDEX_HOLD to false lets a line read its index while an
  -- earlier line of that index has still to write it.
  SAME_INDEX_HOLD : true;

type
  QueueIndex : 0..QUEUE_DEPTH-1;
  QueueCount : 0..QUEUE_DEPTH;
  Order : 0..QUEUE_DEPTH+3;
  Delay : 0..3;

  Index : scalarset(2);
  Tag : scalarset(2);
  Value : scalarset(2);

  LineClass : enum { FILL_LINE, CLEAN_LINE, INVALIDATION };

  Content : record
    valid : boolean;
    tag : Tag;
    value : Value;
  end;

  Line : record
    present : boolean;
    class : LineClass;
    index : Index;
    tag : Tag;
    value : Value;
    ahead : Order;
  end;

  ReadStage : record
    line : Line;
    data : Content;
    expected : Content;
  end;

  WriteStage : record
    line : Line;
    enable : boolean;
    data : Content;
  end;

var
  queue : array [QueueIndex] of Line;
  queueCount : QueueCount;
  readStage : ReadStage;
  computeStage : ReadStage;
  writeStage : WriteStage;
  reserved : array [Delay] of boolean;
  sram : array [Index] of Content;
  reference : array [Index] of Content;
  inFlight : Order;
  draining : boolean;
  drainCycles : 0..DRAIN_LIMIT;

-- Line operations

function Writes(line : Line) : boolean;
begin
  return line.present & line.class != CLEAN_LINE;
end;

function Apply(old : Content; line : Line) : Content;
var
  result : Content;
begin
  result := old;
  switch line.class
  case FILL_LINE:
    result.valid := true;
    result.tag := line.tag;
    result.value := line.value;
  case INVALIDATION:
    if old.valid & old.tag = line.tag then
      undefine result;
      result.valid := false;
    end;
  case CLEAN_LINE:
  end;
  return result;
end;

function Empty() : Line;
var
  line : Line;
begin
  undefine line;
  line.present := false;
  return line;
end;

function Busy() : boolean;
begin
  return queueCount > 0 | readStage.line.present | computeStage.line.present
       | writeStage.line.present;
end;

function Same(a : Content; b : Content) : boolean;
begin
  return a.valid = b.valid & (!a.valid | (a.tag = b.tag & a.value = b.value));
end;

-- Take a line out of the order count. Every other line then has one older
-- line fewer.
procedure Retire(line : Line);
begin
  if line.ahead != 0 then
    error "line leaves the pipeline ahead of an older line";
  end;
  for i : QueueIndex do
    if i < queueCount then
      queue[i].ahead := queue[i].ahead - 1;
    end;
  end;
  if readStage.line.present then
    readStage.line.ahead := readStage.line.ahead - 1;
  end;
  if computeStage.line.present & computeStage.line.ahead > 0 then
    computeStage.line.ahead := computeStage.line.ahead - 1;
  end;
  inFlight := inFlight - 1;
end;

-- The head waits while a line of its index is between its read and its
-- write, and while the port is reserved for a write.
function HeadHeld() : boolean;
var
  index : Index;
begin
  index := queue[0].index;
  return SAME_INDEX_HOLD
       & ((Writes(readStage.line) & readStage.line.index = index)
          | (Writes(computeStage.line) & computeStage.line.index = index)
          | (Writes(writeStage.line) & writeStage.line.index = index));
end;

-- One core_clk cycle of the bank

procedure Cycle(arrival : Line);
var
  issue : boolean;
  readData : Content;
  expected : Content;
  next : Content;
  enable : boolean;
  hit : boolean;
begin
  undefine readData;
  undefine expected;

  -- B0: the queue head drives the SRAM address
  issue := queueCount > 0 & !reserved[0] & !HeadHeld();
  if issue then
    if writeStage.line.present & writeStage.enable then
      error "read and write meet on the SRAM port";
    end;
    readData := sram[queue[0].index];
    expected := reference[queue[0].index];
    reference[queue[0].index] := Apply(reference[queue[0].index], queue[0]);
    if Writes(queue[0]) then
      reserved[WRITE_RESERVE_DELAY] := true;
    end;
  end;

  -- W: drive the write of the line that left B2
  if writeStage.line.present then
    if writeStage.enable then
      sram[writeStage.line.index] := writeStage.data;
    end;
    Retire(writeStage.line);
  end;
  undefine writeStage;
  writeStage.line := Empty();

  -- B2: compare and compute the next state
  if computeStage.line.present then
    hit := computeStage.data.valid & computeStage.data.tag = computeStage.line.tag;
    next := Apply(computeStage.data, computeStage.line);
    enable := computeStage.line.class = FILL_LINE
            | (computeStage.line.class = INVALIDATION & hit);
    if Writes(computeStage.line) then
      writeStage.line := computeStage.line;
      writeStage.enable := enable;
      if enable then
        writeStage.data := next;
      end;
    else
      Retire(computeStage.line);
    end;
  end;

  -- B1: the read register must hold the result of every earlier line
  if readStage.line.present then
    if !Same(readStage.data, readStage.expected) then
      error "read misses the latest write of its index";
    end;
  end;
  computeStage := readStage;
  undefine readStage;
  readStage.line := Empty();
  if issue then
    readStage.line := queue[0];
    readStage.data := readData;
    readStage.expected := expected;
    for i : QueueIndex do
      if i + 1 < queueCount then
        queue[i] := queue[i + 1];
      end;
    end;
    queue[queueCount - 1] := Empty();
    queueCount := queueCount - 1;
  end;

  -- Advance the port reservations
  for d : Delay do
    if d < 3 then
      reserved[d] := reserved[d + 1];
    end;
  end;
  reserved[3] := false;

  -- T4: queue the crossbar's line, or refuse it when the queue is full
  if arrival.present & queueCount < QUEUE_DEPTH then
    queue[queueCount] := arrival;
    queue[queueCount].ahead := inFlight;
    queueCount := queueCount + 1;
    inFlight := inFlight + 1;
  end;
end;

function NewLine(class : LineClass; index : Index; tag : Tag) : Line;
var
  line : Line;
begin
  line := Empty();
  line.present := true;
  line.class := class;
  line.index := index;
  line.tag := tag;
  line.ahead := 0;
  return line;
end;

-- Crossbar: at most one line a cycle, which already fills the queue faster
-- than a run of same-index writes drains it

rule "cycle without a line"
  !draining
==>
begin
  Cycle(Empty());
end;

ruleset index : Index; tag : Tag; value : Value do
  rule "cycle with a fill"
    !draining
  ==>
  var
    line : Line;
  begin
    line := NewLine(FILL_LINE, index, tag);
    line.value := value;
    Cycle(line);
  end;
end;

ruleset index : Index; tag : Tag do
  rule "cycle with a clean line"
    !draining
  ==>
  begin
    Cycle(NewLine(CLEAN_LINE, index, tag));
  end;

  rule "cycle with an invalidation"
    !draining
  ==>
  begin
    Cycle(NewLine(INVALIDATION, index, tag));
  end;
end;

-- Arrivals stop

rule "arrivals stop"
  !draining & Busy()
==>
begin
  draining := true;
  drainCycles := 0;
end;

rule "quiet cycle"
  draining
==>
begin
  if drainCycles = DRAIN_LIMIT then
    error "bank pipeline does not drain";
  end;
  Cycle(Empty());
  drainCycles := drainCycles + 1;
  if !Busy() then
    draining := false;
    undefine drainCycles;
  end;
end;

startstate "sweep done"
begin
  for i : QueueIndex do
    queue[i] := Empty();
  end;
  queueCount := 0;
  undefine readStage;
  readStage.line := Empty();
  undefine computeStage;
  computeStage.line := Empty();
  undefine writeStage;
  writeStage.line := Empty();
  for d : Delay do
    reserved[d] := false;
  end;
  for i : Index do
    undefine sram[i];
    sram[i].valid := false;
  end;
  reference := sram;
  inFlight := 0;
  draining := false;
  undefine drainCycles;
end;

-- Properties

invariant "an idle bank holds the result of every line"
  !Busy() -> forall i : Index do Same(sram[i], reference[i]) end;

invariant "the order count matches the lines in flight"
  inFlight = queueCount
             + (readStage.line.present ? 1 : 0)
             + (computeStage.line.present ? 1 : 0)
             + (writeStage.line.present ? 1 : 0);

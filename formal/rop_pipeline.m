-- Issue pipeline of rop_slice, one rule per core cycle, with LANES = 4.
--
-- What the model leaves out:
-- With four lanes a pixel's four channels issue together, channel c in lane
-- c, and share every cycle of their schedule, so one lane stands for all
-- four and a job is a whole pixel. Split words, hold2_q and two pixels in
-- one issue cycle (three and five lanes) are not modelled here, and
-- rop_pipeline_lanes3 covers the first two at LANES 3.
-- The tile is an FP32 tile cut down to two pixel positions, pixel 0 of
-- quads (0,0) and (1,0). They share banks 0 and 1 at bank addresses 0 and
-- 1, and a fill beat of either uses the same bank pair, so every bank
-- access of the model competes for one port. Every quad covers one pixel,
-- at most MAX_PIXELS pixels are between the quad port and their bank write
-- at once, and the quad buffer and fill queue are cut to QUAD_DEPTH and
-- FILL_DEPTH.
-- The sequencer and the factor stage (S, X1, X2) hold no hazard state and
-- are folded into the sequencer step, which writes the item into the issue
-- queue (H) in the cycle it leaves the buffers, three cycles sooner than in
-- the RTL. Their credit count is therefore the issue queue alone.
-- Data are one bit per pixel. A blend inverts the destination it read, and
-- a fill beat writes the inverse of the value that the writers accepted
-- before it leave, so a stale destination or a lost or reordered write
-- changes the word. Every bit of a position is kept relative to the value
-- of its last accepted writer. Clamp, factors, slots, the command interface
-- and the evict engine are not modelled.

const
  POSITIONS: 2;
  QUAD_DEPTH: 2;
  FILL_DEPTH: 2;
  STREAM_DEPTH: 4;
  ISSUE_DEPTH: 4;
  FLIGHT_ENTRIES: 16;
  MAX_PIXELS: 4;
  STALL_LIMIT: 3;

  -- cycles after the issue cycle I
  AGE_FILL_WRITE: 2;
  AGE_READ: 7;
  AGE_O2: 8;
  AGE_FILL_CHECK: 12;
  AGE_WRITE: 14;
  DEPENDENT_GAP: 6;

type
  Position: 0..POSITIONS-1;
  Data: 0..1;
  Entry: 0..FLIGHT_ENTRIES-1;
  Age: 0..AGE_WRITE;
  Kind: enum { PIXEL, FILL };
  Source: enum { FROM_BANK, FROM_RESULT };

  -- value is the expected destination of a pixel or the data of a fill beat
  Item: record
    kind: Kind;
    position: Position;
    value: Data;
  end;

  Queued: record
    kind: Kind;
    position: Position;
    value: Data;
    entry: Entry;
    hit: boolean;
    producer: Entry;
    waited: boolean;
  end;

  Flight: record
    busy: boolean;
    issued: boolean;
    position: Position;
    visible: boolean;
    age: Age;
    expect: Data;
    source: Source;
    producer: Entry;
    result: Data;
  end;

  FillWrite: record
    valid: boolean;
    position: Position;
    value: Data;
    age: Age;
  end;

var
  phase: 0..1;
  stream: array [0..STREAM_DEPTH-1] of Item;
  stream_count: 0..STREAM_DEPTH;
  queue: array [0..ISSUE_DEPTH-1] of Queued;
  queue_count: 0..ISSUE_DEPTH;
  table: array [Entry] of Flight;
  next_entry: Entry;
  fill_stage: FillWrite;
  bank: array [Position] of Data;
  stalled: 0..STALL_LIMIT;

procedure ClearEntry(var e: Flight);
begin
  undefine e;
  e.busy := false;
end;

procedure ClearFillStage();
begin
  undefine fill_stage;
  fill_stage.valid := false;
end;

function CountKind(k: Kind): 0..STREAM_DEPTH;
var
  n: 0..STREAM_DEPTH;
begin
  n := 0;
  for i := 0 to STREAM_DEPTH-1 do
    if i < stream_count then
      if stream[i].kind = k then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function QueuedFills(): 0..ISSUE_DEPTH;
var
  n: 0..ISSUE_DEPTH;
begin
  n := 0;
  for i := 0 to ISSUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].kind = FILL then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function BusyEntries(): 0..FLIGHT_ENTRIES;
var
  n: 0..FLIGHT_ENTRIES;
begin
  n := 0;
  for e: Entry do
    if table[e].busy then n := n + 1; endif;
  endfor;
  return n;
end;

-- busy entries stand for every pixel past the sequencer
function PixelsInSlice(): 0..STREAM_DEPTH + FLIGHT_ENTRIES;
begin
  return CountKind(PIXEL) + BusyEntries();
end;

function FillsInSlice(): 0..STREAM_DEPTH + ISSUE_DEPTH;
begin
  return CountKind(FILL) + QueuedFills();
end;

function PixelAt(age: Age; var found: boolean): Entry;
begin
  found := false;
  for e: Entry do
    if table[e].busy & table[e].issued then
      if table[e].age = age then
        found := true;
        return e;
      endif;
    endif;
  endfor;
  return 0;
end;

-- a pixel is ready when its producer has retired or issued at least six
-- cycles ago
function PixelReady(q: Queued): boolean;
begin
  if !q.hit then
    return true;
  endif;
  if !table[q.producer].busy then
    return true;
  endif;
  assert table[q.producer].issued "pixel at the queue front with an unissued producer";
  return table[q.producer].age >= DEPENDENT_GAP;
end;

-- the hit of a fill beat is the youngest older pixel of its word, and a
-- reassigned entry belongs to a younger pixel that has not issued
function FillClear(q: Queued): boolean;
var
  found: boolean;
  writer: Entry;
begin
  if q.hit then
    if table[q.producer].busy & table[q.producer].issued then
      return false;
    endif;
  endif;
  writer := PixelAt(AGE_FILL_CHECK, found);
  return !found;
end;

procedure PopQueue(n: 1..2);
begin
  for i := 0 to ISSUE_DEPTH-1 do
    if i + n < queue_count then
      queue[i] := queue[i+n];
    else
      undefine queue[i];
    endif;
  endfor;
  queue_count := queue_count - n;
end;

procedure IssuePixel(q: Queued);
var
  e: Entry;
  gap: Age;
begin
  e := q.entry;
  assert table[e].busy & !table[e].issued "issued pixel without its entry";
  table[e].issued := true;
  table[e].age := 0;
  table[e].expect := q.value;
  table[e].source := FROM_BANK;
  if q.hit then
    if table[q.producer].busy then
      gap := table[q.producer].age;
      assert gap >= DEPENDENT_GAP "dependent pass 2 less than 6 cycles after its producer's";
      if q.waited then
        assert gap = DEPENDENT_GAP "waiting pass 2 not exactly 6 cycles after its producer's";
      endif;
      if gap = DEPENDENT_GAP then
        table[e].source := FROM_RESULT;
        table[e].producer := q.producer;
      endif;
    endif;
  endif;
end;

procedure IssueFill(q: Queued);
begin
  assert !fill_stage.valid "two fill beats on the way to the banks";
  fill_stage.valid := true;
  fill_stage.position := q.position;
  fill_stage.value := q.value;
  fill_stage.age := 0;
end;

-- every data bit of a position is kept relative to the value that its last
-- accepted writer leaves, so that value is always 0. A blend inverts and a
-- fill beat writes a value, so inverting every bit of one position changes
-- no outcome, and the relative form saves a factor of two per position.
procedure Invert(p: Position);
begin
  bank[p] := 1 - bank[p];
  for i := 0 to STREAM_DEPTH-1 do
    if i < stream_count then
      if stream[i].position = p then
        stream[i].value := 1 - stream[i].value;
      endif;
    endif;
  endfor;
  for i := 0 to ISSUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].position = p then
        queue[i].value := 1 - queue[i].value;
      endif;
    endif;
  endfor;
  for e: Entry do
    if table[e].busy & table[e].issued then
      if table[e].position = p then
        if !isundefined(table[e].expect) then
          table[e].expect := 1 - table[e].expect;
        endif;
        if !isundefined(table[e].result) then
          table[e].result := 1 - table[e].result;
        endif;
      endif;
    endif;
  endfor;
  if fill_stage.valid then
    if fill_stage.position = p then
      fill_stage.value := 1 - fill_stage.value;
    endif;
  endif;
end;

procedure Accept(k: Kind; p: Position);
begin
  stream[stream_count].kind := k;
  stream[stream_count].position := p;
  if k = FILL then
    stream[stream_count].value := 1;
  else
    stream[stream_count].value := 0;
  endif;
  stream_count := stream_count + 1;
  Invert(p);
end;

procedure Cycle(quad_in: 0..POSITIONS; fill_in: 0..POSITIONS);
var
  found: boolean;
  reading: boolean;
  writing: boolean;
  reader: Entry;
  writer: Entry;
  forward: Entry;
  operand: Data;
  uses: 0..3;
  issue_count: 0..2;
  front: Queued;
  second: Queued;
  take_front: boolean;
  take_second: boolean;
  item: Item;
  entry: Entry;
  moved: boolean;
  progress: boolean;
begin
  -- bank port
  uses := 0;
  reader := PixelAt(AGE_READ, reading);
  if reading then
    if table[reader].source = FROM_BANK then uses := uses + 1; endif;
  endif;
  writer := PixelAt(AGE_WRITE, writing);
  if writing then uses := uses + 1; endif;
  if fill_stage.valid & fill_stage.age = AGE_FILL_WRITE then uses := uses + 1; endif;
  assert uses <= 1 "bank port used twice in one cycle";

  -- destination at O2
  for e: Entry do
    if table[e].busy & table[e].issued then
      if table[e].age = AGE_O2 then
        if table[e].source = FROM_RESULT then
          forward := PixelAt(AGE_WRITE, found);
          assert found "forward from an empty result register";
          assert forward = table[e].producer "forward picked another pixel's result";
          operand := table[forward].result;
        else
          operand := bank[table[e].position];
        endif;
        assert operand = table[e].expect "destination is not the latest older value";
        table[e].result := 1 - operand;
        undefine table[e].expect;
        undefine table[e].source;
        undefine table[e].producer;
      endif;
    endif;
  endfor;

  -- issue from the two front items, on the issue parity only
  take_front := false;
  take_second := false;
  if phase = 0 & queue_count > 0 then
    front := queue[0];
    if front.kind = PIXEL then
      take_front := PixelReady(front);
      if !take_front then
        queue[0].waited := true;
      endif;
    else
      take_front := FillClear(front);
    endif;
    if take_front & queue_count > 1 then
      second := queue[1];
      if front.kind = PIXEL & second.kind = FILL then
        take_second := FillClear(second) & !(second.hit & second.producer = front.entry);
      elsif front.kind = FILL & second.kind = PIXEL then
        take_second := PixelReady(second);
      endif;
    endif;
  endif;

  -- bank writes and retirement at the end of the cycle
  if writing then
    bank[table[writer].position] := table[writer].result;
    ClearEntry(table[writer]);
  endif;
  if fill_stage.valid then
    if fill_stage.age = AGE_FILL_WRITE then
      bank[fill_stage.position] := fill_stage.value;
      ClearFillStage();
    endif;
  endif;

  -- issue
  issue_count := 0;
  if take_front then
    if front.kind = PIXEL then IssuePixel(front); else IssueFill(front); endif;
    issue_count := 1;
  endif;
  if take_second then
    if second.kind = PIXEL then IssuePixel(second); else IssueFill(second); endif;
    issue_count := 2;
  endif;
  if issue_count > 0 then
    PopQueue(issue_count);
  endif;

  -- ages
  for e: Entry do
    if table[e].busy & table[e].issued then
      table[e].age := table[e].age + 1;
    endif;
  endfor;
  if fill_stage.valid then
    fill_stage.age := fill_stage.age + 1;
  endif;

  -- sequencer into the issue queue, hazard compare at entry
  moved := false;
  if stream_count > 0 & queue_count < ISSUE_DEPTH then
    item := stream[0];
    if item.kind = FILL | BusyEntries() < FLIGHT_ENTRIES then
      moved := true;
      queue[queue_count].kind := item.kind;
      queue[queue_count].position := item.position;
      queue[queue_count].value := item.value;
      queue[queue_count].waited := false;
      queue[queue_count].hit := false;
      undefine queue[queue_count].entry;
      undefine queue[queue_count].producer;
      for e: Entry do
        if table[e].busy & table[e].visible & table[e].position = item.position then
          assert !queue[queue_count].hit "two visible entries for one pixel";
          queue[queue_count].hit := true;
          queue[queue_count].producer := e;
          if item.kind = PIXEL then
            table[e].visible := false;
          endif;
        endif;
      endfor;
      if item.kind = PIXEL then
        entry := next_entry;
        assert !table[entry].busy "in-flight ring overflow";
        table[entry].busy := true;
        table[entry].issued := false;
        table[entry].position := item.position;
        table[entry].visible := true;
        queue[queue_count].entry := entry;
        next_entry := (next_entry + 1) % FLIGHT_ENTRIES;
      endif;
      queue_count := queue_count + 1;
      for i := 0 to STREAM_DEPTH-1 do
        if i + 1 < stream_count then
          stream[i] := stream[i+1];
        else
          undefine stream[i];
        endif;
      endfor;
      stream_count := stream_count - 1;
    endif;
  endif;

  -- a slice with work that moves no item and has nothing issued for
  -- STALL_LIMIT cycles is taken as deadlocked
  progress := moved | issue_count > 0 | fill_stage.valid
    | (exists e: Entry do table[e].busy & table[e].issued end);
  if progress | stream_count + queue_count = 0 then
    stalled := 0;
  else
    assert stalled + 1 < STALL_LIMIT "slice stalled with work pending";
    stalled := stalled + 1;
  endif;

  -- ports, a fill beat ahead of a quad taken in the same cycle
  if fill_in < POSITIONS then
    Accept(FILL, fill_in);
  endif;
  if quad_in < POSITIONS then
    Accept(PIXEL, quad_in);
  endif;

  phase := 1 - phase;
end;

startstate "reset"
begin
  phase := 0;
  undefine stream;
  stream_count := 0;
  undefine queue;
  queue_count := 0;
  for e: Entry do
    ClearEntry(table[e]);
  endfor;
  next_entry := 0;
  ClearFillStage();
  for p: Position do
    bank[p] := 0;
  endfor;
  stalled := 0;
end;

-- input POSITIONS stands for an idle port
ruleset quad_in: 0..POSITIONS; fill_in: 0..POSITIONS do
  rule "core cycle"
    (quad_in = POSITIONS | (CountKind(PIXEL) < QUAD_DEPTH & PixelsInSlice() < MAX_PIXELS))
    & (fill_in = POSITIONS | FillsInSlice() < FILL_DEPTH)
    & stream_count + (quad_in < POSITIONS ? 1 : 0) + (fill_in < POSITIONS ? 1 : 0) <= STREAM_DEPTH
  ==>
  begin
    Cycle(quad_in, fill_in);
  end;
end;

invariant "word matches acceptance order once nothing is pending"
  forall p: Position do
    bank[p] = 0
    | exists e: Entry do table[e].busy & table[e].position = p end
    | exists i: 0..STREAM_DEPTH-1 do i < stream_count & stream[i].position = p end
    | exists i: 0..ISSUE_DEPTH-1 do i < queue_count & queue[i].position = p end
    | (fill_stage.valid & fill_stage.position = p)
  end;

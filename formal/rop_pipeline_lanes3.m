-- Issue pipeline of rop_slice, one rule per core cycle, with LANES = 3.
--
-- What the model leaves out:
-- The tile is an FP32 tile cut down to two pixel positions, pixel 0 of
-- quads (0,0) and (1,0), at bank addresses 0 and 1 of banks 0 and 1. Word 0
-- is bank 0 with channels R and G, word 1 is bank 1 with B and A, and a fill
-- beat of either position writes both. FP16 tiles, whose words hold one
-- channel per bank quarter, are not modelled.
-- With one bank pair every two pixels overlap, so a pixel never shares an
-- issue cycle with another pixel and its first job always takes lane 0.
-- Each pixel therefore issues R, G and B in lanes 0 to 2 and then A in lane
-- 0 in the next issue cycle, and only word 1 is split. Two pixels in one
-- issue cycle and channels that start in a lane other than 0 (a pixel
-- packed behind another) are not modelled.
-- Every quad covers one pixel, at most MAX_PIXELS pixels are between the
-- quad port and their last bank write at once, and the quad buffer and fill
-- queue are cut to QUAD_DEPTH and FILL_DEPTH.
-- The in-flight ring is cut from 14 to MAX_PIXELS entries. The ring then
-- never holds the sequencer back, but an entry can be reassigned while a
-- waiting pixel still holds it as its hit, which 14 entries never allow
-- with MAX_PIXELS pixels.
-- The sequencer and the factor stage (S, X1, X2) hold no hazard state and
-- are folded into the sequencer step, which writes the item into the issue
-- queue (H) in the cycle it leaves the buffers, three cycles sooner than in
-- the RTL. Their credit count is therefore the issue queue alone.
-- The lanes are their result registers alone. A pass-2 result is in res_q
-- at W, in hold1_q one cycle later and in hold2_q two cycles later, and it
-- is dropped when its pixel retires. Pass-1 products, the pass-1 store and
-- the lane clock gates are not modelled.
-- Data are one bit per channel. A blend inverts the destination it read,
-- and a fill beat writes the inverse of the value that the writers accepted
-- before it leave, so a stale destination or a lost, partial or reordered
-- write changes the word. Every bit of a position is kept relative to the
-- value of its last accepted writer. Clamp, factors, slots, the command
-- interface and the evict engine are not modelled.
-- Each cover names a case that the run must reach, and a cover that is
-- never reached fails the run.

const
  LANES: 3;
  CHANNELS: 4;
  POSITIONS: 2;
  QUAD_DEPTH: 2;
  FILL_DEPTH: 2;
  STREAM_DEPTH: 4;
  ISSUE_DEPTH: 4;
  MAX_PIXELS: 4;
  FLIGHT_ENTRIES: MAX_PIXELS;
  STALL_LIMIT: 3;

  -- cycles after the issue cycle of a job
  AGE_FILL_WRITE: 2;
  AGE_READ: 7;
  AGE_O2: 8;
  AGE_FILL_CHECK: 12;
  AGE_WRITE: 14;
  DEPENDENT_GAP: 6;
  HOLD_GAP: 8;
  SECOND_PART: 2;
  AGE_LAST: 16;

type
  Position: 0..POSITIONS-1;
  Channel: 0..CHANNELS-1;
  Word: 0..1;
  Lane: 0..LANES-1;
  Data: 0..1;
  Entry: 0..FLIGHT_ENTRIES-1;
  Age: 0..AGE_LAST;
  Kind: enum { PIXEL, FILL };
  Source: enum { FROM_BANK, FROM_RESULT, FROM_HOLD };
  Taken: array [Channel] of boolean;

  -- value is the expected destination of a pixel or the data of a fill beat
  Item: record
    kind: Kind;
    position: Position;
    value: Data;
  end;

  -- a pixel's expected destination moves into its entry at H
  Queued: record
    kind: Kind;
    position: Position;
    value: Data;
    entry: Entry;
    hit: boolean;
    producer: Entry;
  end;

  -- late marks a job of the pixel's second issue cycle
  Job: record
    taken: boolean;
    late: boolean;
    waited: boolean;
    lane: Lane;
    source: Source;
    source_lane: Lane;
    result: Data;
  end;

  Flight: record
    busy: boolean;
    issued: boolean;
    position: Position;
    visible: boolean;
    age: Age;
    expect: Data;
    producer: Entry;
    jobs: array [Channel] of Job;
  end;

  Held: record
    valid: boolean;
    entry: Entry;
    channel: Channel;
    value: Data;
  end;

  LaneRegisters: record
    result: Held;
    hold1: Held;
    hold2: Held;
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
  lanes: array [Lane] of LaneRegisters;
  fill_stage: FillWrite;
  bank: array [Position] of array [Channel] of Data;
  stalled: 0..STALL_LIMIT;

procedure ClearEntry(var e: Flight);
begin
  undefine e;
  e.busy := false;
end;

procedure ClearHeld(var h: Held);
begin
  undefine h;
  h.valid := false;
end;

procedure ClearFillStage();
begin
  undefine fill_stage;
  fill_stage.valid := false;
end;

function WordOf(c: Channel): Word;
begin
  if c < 2 then
    return 0;
  endif;
  return 1;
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

-- job timing
function JobAge(e: Entry; c: Channel): Age;
begin
  assert table[e].jobs[c].taken "age of a job that has not issued";
  if table[e].jobs[c].late then
    return table[e].age - SECOND_PART;
  endif;
  return table[e].age;
end;

function WordTaken(e: Entry; w: Word): boolean;
begin
  return table[e].jobs[2*w].taken & table[e].jobs[2*w+1].taken;
end;

function WordSplit(e: Entry; w: Word): boolean;
begin
  return table[e].jobs[2*w].late != table[e].jobs[2*w+1].late;
end;

-- a word is written at W of its last job
function WordWriteAge(e: Entry; w: Word): Age;
begin
  if table[e].jobs[2*w].late | table[e].jobs[2*w+1].late then
    return AGE_WRITE + SECOND_PART;
  endif;
  return AGE_WRITE;
end;

function PixelTaken(e: Entry): boolean;
begin
  return forall c: Channel do table[e].jobs[c].taken end;
end;

function RetireAge(e: Entry): Age;
begin
  if WordWriteAge(e, 0) > WordWriteAge(e, 1) then
    return WordWriteAge(e, 0);
  endif;
  return WordWriteAge(e, 1);
end;

function ReadsWord(e: Entry; w: Word): boolean;
begin
  return exists c: Channel do
    WordOf(c) = w & table[e].jobs[c].taken
    & JobAge(e, c) = AGE_READ & table[e].jobs[c].source = FROM_BANK
  end;
end;

function WritesWord(e: Entry; w: Word): boolean;
begin
  if !WordTaken(e, w) then
    return false;
  endif;
  return table[e].age = WordWriteAge(e, w);
end;

function Owns(h: Held; e: Entry; c: Channel): boolean;
begin
  if !h.valid then
    return false;
  endif;
  return h.entry = e & h.channel = c;
end;

-- a producer is live from its issue to its retirement, and a reassigned
-- entry belongs to a younger pixel that has not issued
function Live(q: Queued): boolean;
begin
  if !q.hit then
    return false;
  endif;
  cover table[q.producer].busy & !table[q.producer].issued "hit on a reassigned entry";
  return table[q.producer].busy & table[q.producer].issued;
end;

-- a job is ready when its producer is not live or issued the same channel
-- at least six cycles ago
function Ready(q: Queued; c: Channel): boolean;
begin
  if !Live(q) then
    return true;
  endif;
  return JobAge(q.producer, c) >= DEPENDENT_GAP;
end;

-- jobs go in channel order into the free lanes, and the first job that is
-- not ready ends the pixel's share of the cycle
procedure Pack(q: Queued; room: 0..LANES; var take: Taken; var count: 0..LANES);
var
  open: boolean;
begin
  open := true;
  count := 0;
  for c: Channel do
    take[c] := false;
    if !table[q.entry].jobs[c].taken then
      if open then
        open := count < room;
      endif;
      if open then
        open := Ready(q, c);
      endif;
      if open then
        take[c] := true;
        count := count + 1;
      endif;
    endif;
  endfor;
end;

function Remaining(q: Queued): 0..CHANNELS;
var
  n: 0..CHANNELS;
begin
  n := 0;
  for c: Channel do
    if !table[q.entry].jobs[c].taken then n := n + 1; endif;
  endfor;
  return n;
end;

-- the hit of a fill beat is the youngest older pixel of its word, and a
-- reassigned entry belongs to a younger pixel that has not issued
function FillClear(q: Queued): boolean;
begin
  if q.hit then
    if table[q.producer].busy & table[q.producer].issued then
      return false;
    endif;
  endif;
  return !exists e: Entry do
    table[e].busy & table[e].issued
    & exists w: Word do
        WordTaken(e, w) & table[e].age + AGE_FILL_WRITE = WordWriteAge(e, w)
      end
  end;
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

procedure IssuePixel(q: Queued; take: Taken);
var
  e: Entry;
  p: Entry;
  second: boolean;
  lane: 0..LANES;
  gap: Age;
  unwritten: boolean;
begin
  e := q.entry;
  assert table[e].busy "issued pixel without its entry";
  second := table[e].issued;
  if second then
    assert table[e].age = SECOND_PART "pixel issued over more than two issue cycles";
  else
    table[e].issued := true;
    table[e].age := 0;
  endif;

  lane := 0;
  for c: Channel do
    if take[c] then
      table[e].jobs[c].taken := true;
      table[e].jobs[c].late := second;
      table[e].jobs[c].lane := lane;
      table[e].jobs[c].source := FROM_BANK;
      lane := lane + 1;

      -- source of the destination by the gap to the producer's pass 2
      if Live(q) then
        p := q.producer;
        gap := JobAge(p, c);
        assert gap >= DEPENDENT_GAP "dependent pass 2 less than 6 cycles after its producer's";
        if table[e].jobs[c].waited then
          assert gap = DEPENDENT_GAP "waiting pass 2 not exactly 6 cycles after its producer's";
        endif;
        unwritten := table[p].age + AGE_READ <= WordWriteAge(p, WordOf(c));
        if gap = DEPENDENT_GAP then
          table[e].jobs[c].source := FROM_RESULT;
        elsif gap = HOLD_GAP & WordSplit(p, WordOf(c)) & unwritten then
          table[e].jobs[c].source := FROM_HOLD;
        endif;
        if table[e].jobs[c].source != FROM_BANK then
          table[e].jobs[c].source_lane := table[p].jobs[c].lane;
          table[e].producer := p;
        endif;
        cover table[e].jobs[c].waited "waiting pass 2 issued";
      endif;
    endif;
  endfor;
end;

procedure IssueFill(q: Queued);
begin
  assert !fill_stage.valid "two fill beats on the way to the banks";
  fill_stage.valid := true;
  fill_stage.position := q.position;
  fill_stage.value := q.value;
  fill_stage.age := 0;
end;

-- the split word's earlier job has left W two cycles before, so its result
-- is taken from hold2_q
procedure WriteWord(e: Entry; w: Word);
var
  held: Held;
begin
  for c: Channel do
    if WordOf(c) = w then
      if JobAge(e, c) = AGE_WRITE then
        held := lanes[table[e].jobs[c].lane].result;
      else
        held := lanes[table[e].jobs[c].lane].hold2;
      endif;
      assert Owns(held, e, c) "word written from another job's result";
      cover JobAge(e, c) != AGE_WRITE "split word written from hold2_q";
      bank[table[e].position][c] := held.value;
    endif;
  endfor;
end;

procedure FlipHeld(var h: Held; p: Position);
begin
  if h.valid then
    if table[h.entry].position = p then
      h.value := 1 - h.value;
    endif;
  endif;
end;

-- every data bit of a position is kept relative to the value that its last
-- accepted writer leaves, so that value is always 0. A blend inverts and a
-- fill beat writes a value, so inverting every bit of one position changes
-- no outcome, and the relative form saves a factor of two per bit.
procedure Invert(p: Position);
begin
  for c: Channel do
    bank[p][c] := 1 - bank[p][c];
  endfor;
  for i := 0 to STREAM_DEPTH-1 do
    if i < stream_count then
      if stream[i].position = p then
        stream[i].value := 1 - stream[i].value;
      endif;
    endif;
  endfor;
  for i := 0 to ISSUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].kind = FILL & queue[i].position = p then
        queue[i].value := 1 - queue[i].value;
      endif;
    endif;
  endfor;
  for e: Entry do
    if table[e].busy then
      if table[e].position = p then
        table[e].expect := 1 - table[e].expect;
        for c: Channel do
          if !isundefined(table[e].jobs[c].result) then
            table[e].jobs[c].result := 1 - table[e].jobs[c].result;
          endif;
        endfor;
      endif;
    endif;
  endfor;
  for l: Lane do
    FlipHeld(lanes[l].result, p);
    FlipHeld(lanes[l].hold1, p);
    FlipHeld(lanes[l].hold2, p);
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
  uses: 0..2*FLIGHT_ENTRIES+1;
  held: Held;
  operand: Data;
  front: Queued;
  second: Queued;
  take_front: Taken;
  take_second: Taken;
  count_front: 0..LANES;
  count_second: 0..LANES;
  issue_front: boolean;
  issue_second: boolean;
  done_front: boolean;
  done_second: boolean;
  pops: 0..2;
  item: Item;
  entry: Entry;
  moved: boolean;
  progress: boolean;
begin
  -- bank ports
  for w: Word do
    uses := 0;
    for e: Entry do
      if table[e].busy & table[e].issued then
        if ReadsWord(e, w) then uses := uses + 1; endif;
        if WritesWord(e, w) then uses := uses + 1; endif;
      endif;
    endfor;
    if fill_stage.valid & fill_stage.age = AGE_FILL_WRITE then uses := uses + 1; endif;
    assert uses <= 1 "bank port used twice in one cycle";
  endfor;

  -- destinations at O2
  for e: Entry do
    if table[e].busy & table[e].issued then
      for c: Channel do
        if table[e].jobs[c].taken then
          if JobAge(e, c) = AGE_O2 then
            if table[e].jobs[c].source = FROM_BANK then
              operand := bank[table[e].position][c];
            else
              if table[e].jobs[c].source = FROM_RESULT then
                held := lanes[table[e].jobs[c].source_lane].result;
              else
                held := lanes[table[e].jobs[c].source_lane].hold2;
              endif;
              assert Owns(held, table[e].producer, c) "forward picked another job's result";
              cover table[e].jobs[c].source = FROM_RESULT "destination from res_q";
              cover table[e].jobs[c].source = FROM_HOLD "destination from hold2_q";
              operand := held.value;
            endif;
            assert operand = table[e].expect "destination is not the latest older value";
            table[e].jobs[c].result := 1 - operand;
            undefine table[e].jobs[c].source;
            undefine table[e].jobs[c].source_lane;
          endif;
        endif;
      endfor;
    endif;
  endfor;

  -- issue from the two front items, on the issue parity only
  issue_front := false;
  issue_second := false;
  done_front := false;
  done_second := false;
  if phase = 0 & queue_count > 0 then
    front := queue[0];
    if front.kind = PIXEL then
      for c: Channel do
        if !table[front.entry].jobs[c].taken then
          if !Ready(front, c) then
            table[front.entry].jobs[c].waited := true;
          endif;
        endif;
      endfor;
      Pack(front, LANES, take_front, count_front);
      issue_front := count_front > 0;
      done_front := count_front = Remaining(front);
      if table[front.entry].issued then
        assert done_front "started pixel not finished in the next issue cycle";
      endif;
    else
      issue_front := FillClear(front);
      done_front := issue_front;
    endif;

    -- the second item only behind a finished first one, and never a second
    -- pixel, since the two positions share their banks
    if done_front & queue_count > 1 then
      second := queue[1];
      if front.kind = PIXEL & second.kind = FILL then
        issue_second := FillClear(second) & !(second.hit & second.producer = front.entry);
        done_second := issue_second;
        cover issue_second & table[front.entry].issued "fill beat beside a pixel's last job";
      elsif front.kind = FILL & second.kind = PIXEL then
        Pack(second, LANES, take_second, count_second);
        issue_second := count_second > 0;
        done_second := count_second = Remaining(second);
        cover issue_second "pixel beside a fill beat";
      endif;
    endif;
  endif;

  -- bank writes and retirement at the end of the cycle
  for e: Entry do
    if table[e].busy & table[e].issued then
      for w: Word do
        if WritesWord(e, w) then
          WriteWord(e, w);
        endif;
      endfor;
      if PixelTaken(e) then
        if table[e].age = RetireAge(e) then
          ClearEntry(table[e]);
        endif;
      endif;
    endif;
  endfor;
  if fill_stage.valid then
    if fill_stage.age = AGE_FILL_WRITE then
      for c: Channel do
        bank[fill_stage.position][c] := fill_stage.value;
      endfor;
      ClearFillStage();
    endif;
  endif;

  -- issue
  pops := 0;
  if issue_front then
    if front.kind = PIXEL then IssuePixel(front, take_front); else IssueFill(front); endif;
  endif;
  if done_front then
    pops := 1;
  endif;
  if issue_second then
    if second.kind = PIXEL then IssuePixel(second, take_second); else IssueFill(second); endif;
  endif;
  if done_second then
    pops := 2;
  endif;
  if pops > 0 then
    PopQueue(pops);
  endif;

  -- lane registers shift, then ages
  for l: Lane do
    lanes[l].hold2 := lanes[l].hold1;
    lanes[l].hold1 := lanes[l].result;
    ClearHeld(lanes[l].result);
  endfor;
  for e: Entry do
    if table[e].busy & table[e].issued then
      table[e].age := table[e].age + 1;
    endif;
  endfor;
  if fill_stage.valid then
    fill_stage.age := fill_stage.age + 1;
  endif;

  -- pass-2 results into res_q for W
  for e: Entry do
    if table[e].busy & table[e].issued then
      for c: Channel do
        if table[e].jobs[c].taken then
          if JobAge(e, c) = AGE_WRITE then
            assert !lanes[table[e].jobs[c].lane].result.valid "two pass-2 results in one lane";
            lanes[table[e].jobs[c].lane].result.valid := true;
            lanes[table[e].jobs[c].lane].result.entry := e;
            lanes[table[e].jobs[c].lane].result.channel := c;
            lanes[table[e].jobs[c].lane].result.value := table[e].jobs[c].result;
            undefine table[e].jobs[c].result;
          endif;
        endif;
      endfor;
    endif;
  endfor;
  for l: Lane do
    if lanes[l].hold1.valid then
      if !table[lanes[l].hold1.entry].busy then ClearHeld(lanes[l].hold1); endif;
    endif;
    if lanes[l].hold2.valid then
      if !table[lanes[l].hold2.entry].busy then ClearHeld(lanes[l].hold2); endif;
    endif;
  endfor;

  -- sequencer into the issue queue, hazard compare at entry
  moved := false;
  if stream_count > 0 & queue_count < ISSUE_DEPTH then
    item := stream[0];
    if item.kind = FILL | BusyEntries() < FLIGHT_ENTRIES then
      moved := true;
      queue[queue_count].kind := item.kind;
      queue[queue_count].position := item.position;
      queue[queue_count].hit := false;
      undefine queue[queue_count].value;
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
        table[entry].expect := item.value;
        for c: Channel do
          table[entry].jobs[c].taken := false;
          table[entry].jobs[c].waited := false;
        endfor;
        queue[queue_count].entry := entry;
        next_entry := (next_entry + 1) % FLIGHT_ENTRIES;
      else
        queue[queue_count].value := item.value;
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
  progress := moved | issue_front | issue_second | fill_stage.valid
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
  for l: Lane do
    ClearHeld(lanes[l].result);
    ClearHeld(lanes[l].hold1);
    ClearHeld(lanes[l].hold2);
  endfor;
  ClearFillStage();
  for p: Position do
    for c: Channel do
      bank[p][c] := 0;
    endfor;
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
    (forall c: Channel do bank[p][c] = 0 end)
    | exists e: Entry do table[e].busy & table[e].position = p end
    | exists i: 0..STREAM_DEPTH-1 do i < stream_count & stream[i].position = p end
    | exists i: 0..ISSUE_DEPTH-1 do i < queue_count & queue[i].position = p end
    | (fill_stage.valid & fill_stage.position = p)
  end;

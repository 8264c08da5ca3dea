-- Message model of rop_slice: quads, fill beats, flush, eviction and the
-- command handshake between the configuration and core domains, with a
-- reset of either domain at any point.
--
-- What the model leaves out:
-- The tile is cut down to two pixel positions of one quad, each in its own
-- tile word, with one write per word in flight. Every quad covers at least
-- one pixel, and the commands are flush, slot and tile writes. The evict
-- queue is cut to EVICT_DEPTH words with the reads in flight folded into
-- it, and the evict port can hold it full.
-- Quads and fill beats form one stream in acceptance order. A fill beat and
-- a quad taken in one cycle are the fill rule followed by the quad rule, so
-- the fill comes first.
-- The issue pipeline is cut down to a read of the destination at issue and
-- a write of the result in a later step, both taken from the head of the
-- stream. The ordering inside the pipeline is the subject of the pipeline
-- model.
-- Data are one bit per word. A fill beat writes 0 and a blend inverts the
-- destination, so a lost, repeated or reordered fill or blend changes the
-- word. The order of two blends to one word is not visible here.
-- Slot and tile values are not carried. A slot or tile write instead must
-- not land while a quad or fill beat accepted before it is still pending.
-- A reset is a single event, so a transfer taken on its first edge is not
-- modelled, and after a core reset the words it leaves undefined are taken
-- as they are. The quad drop for an out-of-range row, QUAD_DROPPED and the
-- AXI read path are not modelled.

const
  WORDS: 2;
  QUAD_DEPTH: 3;
  FILL_DEPTH: 2;
  STREAM_DEPTH: 5;
  EVICT_DEPTH: 2;

type
  Word: 0..WORDS-1;
  Data: 0..1;
  Mask: 0..3;
  Kind: enum { CMD_FLUSH, CMD_SLOT, CMD_TILE };
  Intake: enum { OPEN, CLOSING, CLOSED };

  ItemKind: enum { QUAD, FILL };

  -- a quad keeps the mask of its pixels still to issue
  Item: record
    kind: ItemKind;
    mask: Mask;
    word: Word;
  end;

var
  -- configuration domain
  write_pending: boolean;
  write_kind: Kind;
  cmd_req: boolean;

  -- core domain
  cmd_ack: boolean;
  paused: boolean;
  quad_intake: Intake;
  fill_intake: Intake;
  stream: array [0..STREAM_DEPTH-1] of Item;
  stream_count: 0..STREAM_DEPTH;
  in_flight: array [Word] of boolean;
  result: array [Word] of Data;
  tile: array [Word] of Data;
  flush_active: boolean;
  evicting: boolean;
  evict_next: Word;
  evict_count: 0..EVICT_DEPTH;

  -- checker state
  golden: array [Word] of Data;
  flush_answered: boolean;
  executions: 0..2;
  core_reset_seen: boolean;
  draining: boolean;

function Covers(mask: Mask; w: Word): boolean;
begin
  return (mask >> w) % 2 = 1;
end;

function LowestPixel(mask: Mask): Word;
begin
  if Covers(mask, 0) then
    return 0;
  endif;
  return 1;
end;

function NothingInFlight(): boolean;
begin
  return forall w: Word do !in_flight[w] end;
end;

function Drained(): boolean;
begin
  return stream_count = 0 & NothingInFlight();
end;

function EvictIdle(): boolean;
begin
  return !evicting & evict_count = 0;
end;

function Idle(): boolean;
begin
  return !write_pending & !cmd_req & !cmd_ack & !flush_active & EvictIdle()
    & Drained() & quad_intake = OPEN & fill_intake = OPEN;
end;

function CountKind(k: ItemKind): 0..STREAM_DEPTH;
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

function Pending(w: Word): boolean;
begin
  if in_flight[w] then
    return true;
  endif;
  for i := 0 to STREAM_DEPTH-1 do
    if i < stream_count then
      if stream[i].kind = QUAD then
        if Covers(stream[i].mask, w) then return true; endif;
      else
        if stream[i].word = w then return true; endif;
      endif;
    endif;
  endfor;
  return false;
end;

procedure Close(var intake: Intake);
begin
  if intake = OPEN then
    intake := CLOSING;
  endif;
end;

procedure ReopenIntakes();
begin
  if !flush_active & !paused then
    quad_intake := OPEN;
    fill_intake := OPEN;
  endif;
end;

procedure PopStream();
begin
  for i := 0 to STREAM_DEPTH-1 do
    if i + 1 < stream_count then
      stream[i] := stream[i+1];
    else
      undefine stream[i];
    endif;
  endfor;
  stream_count := stream_count - 1;
end;

procedure CommandExecuted();
begin
  assert write_pending & cmd_req "core acted on a command that was never written";
  assert executions = 0 | core_reset_seen "command repeated without a core reset";
  if executions < 2 then
    executions := executions + 1;
  endif;
end;

procedure RequestDropped();
begin
  cmd_ack := false;
  paused := false;
  ReopenIntakes();
end;

procedure WriteDone();
begin
  write_pending := false;
  undefine write_kind;
  undefine executions;
  undefine core_reset_seen;
end;

startstate "reset"
begin
  undefine stream;
  undefine result;
  undefine write_kind;
  undefine executions;
  undefine core_reset_seen;
  write_pending := false;
  cmd_req := false;
  cmd_ack := false;
  paused := false;
  quad_intake := OPEN;
  fill_intake := OPEN;
  stream_count := 0;
  flush_active := false;
  evicting := false;
  evict_next := 0;
  evict_count := 0;
  for w: Word do
    in_flight[w] := false;
    tile[w] := 0;
    golden[w] := 0;
  endfor;
  flush_answered := false;
  draining := false;
end;

-- quad and fill ports
ruleset mask: 1..3 do
  rule "quad accepted"
    !draining & quad_intake != CLOSED & CountKind(QUAD) < QUAD_DEPTH & stream_count < STREAM_DEPTH
  ==>
  begin
    assert !(flush_active & flush_answered) "quad accepted after the flush response joined the eviction";
    stream[stream_count].kind := QUAD;
    stream[stream_count].mask := mask;
    stream_count := stream_count + 1;
    for w: Word do
      if Covers(mask, w) then
        golden[w] := 1 - golden[w];
      endif;
    endfor;
    if quad_intake = CLOSING then
      quad_intake := CLOSED;
    endif;
  end;
end;

ruleset word: Word do
  rule "fill beat accepted"
    !draining & fill_intake != CLOSED & CountKind(FILL) < FILL_DEPTH & stream_count < STREAM_DEPTH
  ==>
  begin
    assert !(flush_active & flush_answered) "fill beat accepted after the flush response joined the eviction";
    stream[stream_count].kind := FILL;
    stream[stream_count].word := word;
    stream_count := stream_count + 1;
    golden[word] := 0;
    if fill_intake = CLOSING then
      fill_intake := CLOSED;
    endif;
  end;
end;

-- ready flops fall one cycle after the pause
rule "quad_ready falls"
  quad_intake = CLOSING
==>
begin
  quad_intake := CLOSED;
end;

rule "fill_ready falls"
  fill_intake = CLOSING
==>
begin
  fill_intake := CLOSED;
end;

-- pixel issue and write, in stream order
rule "pixel issued"
  stream_count > 0 & stream[0].kind = QUAD & !in_flight[LowestPixel(stream[0].mask)]
==>
var
  w: Word;
begin
  w := LowestPixel(stream[0].mask);
  result[w] := 1 - tile[w];
  in_flight[w] := true;
  stream[0].mask := stream[0].mask - (1 << w);
  if stream[0].mask = 0 then
    PopStream();
  endif;
end;

ruleset w: Word do
  rule "pixel written"
    in_flight[w]
  ==>
  begin
    tile[w] := result[w];
    in_flight[w] := false;
    undefine result[w];
  end;
end;

rule "fill beat written"
  stream_count > 0 & stream[0].kind = FILL & !in_flight[stream[0].word]
==>
begin
  tile[stream[0].word] := 0;
  PopStream();
end;

-- configuration side of the command handshake
ruleset kind: Kind do
  rule "command write"
    !draining & !write_pending
  ==>
  begin
    write_pending := true;
    write_kind := kind;
    executions := 0;
    core_reset_seen := false;
  end;
end;

rule "cmd_req raised"
  write_pending & !cmd_req & !cmd_ack
==>
begin
  cmd_req := true;
end;

-- the cfg edge that first samples cmd_ack is also the core edge at which a
-- ready flop closed by the same command falls, so the response is not
-- modelled ahead of that.
rule "command lands with the write response"
  cmd_req & cmd_ack & quad_intake != CLOSING & fill_intake != CLOSING
==>
begin
  assert executions > 0 "write response without the core acting on the command";
  switch write_kind
    case CMD_SLOT:
      assert Drained() "slot write landed before older quads or fill beats were written";
    case CMD_TILE:
      assert Drained() "tile write landed before older quads or fill beats were written";
      assert !flush_active & EvictIdle() "tile write landed during an eviction";
    case CMD_FLUSH:
      assert flush_active "flush finished before its write response";
      flush_answered := true;
  endswitch;
  cmd_req := false;
  WriteDone();
end;

-- core side of the command handshake
rule "flush taken"
  cmd_req & !cmd_ack & write_kind = CMD_FLUSH & !flush_active & EvictIdle()
==>
begin
  CommandExecuted();
  flush_active := true;
  flush_answered := false;
  cmd_ack := true;
  Close(quad_intake);
  Close(fill_intake);
end;

rule "state write pauses intake"
  cmd_req & !cmd_ack & (write_kind = CMD_SLOT | write_kind = CMD_TILE) & !paused
==>
begin
  paused := true;
  Close(quad_intake);
  Close(fill_intake);
end;

rule "state write acknowledged"
  cmd_req & !cmd_ack & paused & quad_intake = CLOSED & fill_intake = CLOSED & Drained()
  & (write_kind = CMD_SLOT | (!flush_active & EvictIdle()))
==>
begin
  CommandExecuted();
  cmd_ack := true;
end;

rule "cmd_req seen low"
  !cmd_req & (cmd_ack | paused)
==>
begin
  RequestDropped();
end;

-- eviction
rule "eviction starts"
  flush_active & !evicting & quad_intake = CLOSED & fill_intake = CLOSED & Drained()
==>
begin
  evicting := true;
  evict_next := 0;
end;

-- the last read is not taken while the flush write is still unanswered,
-- because the eviction reads 1024 words and the cfg side answers within two
-- core cycles of cmd_ack.
rule "evict read"
  evicting & evict_count < EVICT_DEPTH
  & !(evict_next = WORDS-1 & cmd_req & cmd_ack & write_kind = CMD_FLUSH)
==>
begin
  if evict_next = 0 then
    assert evict_count = 0 "eviction overlaps the words of the last flush";
  endif;
  assert tile[evict_next] = golden[evict_next] "evicted word differs from the tile after every older quad and fill";
  evict_count := evict_count + 1;
  if evict_next = WORDS-1 then
    evicting := false;
    evict_next := 0;
    flush_active := false;
    flush_answered := false;
    ReopenIntakes();
  else
    evict_next := evict_next + 1;
  endif;
end;

rule "evict beat taken"
  evict_count > 0
==>
begin
  evict_count := evict_count - 1;
end;

-- resets
rule "core reset"
  !draining
==>
begin
  undefine stream;
  undefine result;
  stream_count := 0;
  for w: Word do
    in_flight[w] := false;
    golden[w] := tile[w];
  endfor;
  cmd_ack := false;
  paused := false;
  flush_active := false;
  flush_answered := false;
  evicting := false;
  evict_next := 0;
  evict_count := 0;
  quad_intake := OPEN;
  fill_intake := OPEN;
  if write_pending then
    core_reset_seen := true;
  endif;
end;

-- the core answers a falling cmd_req within one core cycle, and a cfg reset
-- holds the cfg logic for longer, so the core side is updated here too.
rule "cfg reset"
  !draining
==>
begin
  cmd_req := false;
  if write_pending then
    WriteDone();
  endif;
  RequestDropped();
end;

-- once the ports and resets go quiet the slice must reach idle, and the
-- stuck-state check flags any state on the way that has no successor.
rule "traffic stops"
  !draining
==>
begin
  draining := true;
end;

rule "idle"
  draining & Idle()
==>
begin
end;

invariant "word matches acceptance order once nothing is pending"
  forall w: Word do
    Pending(w) | tile[w] = golden[w]
  end;

invariant "request only with a write"
  cmd_req -> write_pending;

-- ============================================================================
-- vcp_messages.m  Block release, varying fetch and write messages
-- ============================================================================

const
  WINDOWS     : 3;
  INDICES     : 2;
  SLOTS       : 3;
  MAX_BEATS   : 2;
  PRIM_TRIS   : 2;
  BUFFERS     : 2;
  OUTSTANDING : 2;
  BEATS       : INDICES * MAX_BEATS;
  VBLOCKS     : WINDOWS * 2;
  PBLOCKS     : WINDOWS * 3;

type
  WindowId   : 0..WINDOWS - 1;
  WindowNum  : 0..WINDOWS;
  IndexNum   : 0..INDICES;
  BeatId     : 0..BEATS - 1;
  BeatNum    : 0..BEATS;
  BeatsPer   : 1..MAX_BEATS;
  SlotId     : 0..SLOTS - 1;
  BufferId   : 0..BUFFERS - 1;
  VBlockId   : 0..VBLOCKS - 1;
  VBlockNum  : 0..VBLOCKS;
  PBlockId   : 0..PBLOCKS - 1;
  PBlockNum  : 0..PBLOCKS;
  BurstSeq   : 0..3;
  BeatState  : enum { IDLE, REQUESTED, LANDED, SENT, ACKED };
  BurstKind  : enum { NONE, VERTEX, PRIMITIVE };

  WindowState : record
    indices : IndexNum;
    beats   : BeatsPer;
    base    : VBlockNum;
    closed  : boolean;
    flushed : BeatNum;
  end;

  PrimBlock : record
    window    : WindowId;
    max_index : 0..INDICES - 1;
    needs     : VBlockId;
  end;

  Slot : record
    full   : boolean;
    window : WindowId;
    beat   : BeatId;
  end;

  Response : record
    kind : BurstKind;
    id   : 0..PBLOCKS - 1;
    seq  : BurstSeq;
  end;

var
  -- front: windows and primitive blocks
  opened      : WindowNum;
  window_open : boolean;
  windows     : array [WindowId] of WindowState;
  open_tris   : 0..PRIM_TRIS;
  open_max    : 0..INDICES - 1;
  prims       : array [PBlockId] of PrimBlock;
  prim_closed : PBlockNum;

  -- ground truth of every beat
  beat_state  : array [WindowId] of array [BeatId] of BeatState;
  beat_seq    : array [WindowId] of array [BeatId] of BurstSeq;

  -- varying fetch
  fetch_window : WindowNum;
  fetch_index  : IndexNum;

  -- attribute return
  offer_valid  : boolean;
  offer_window : WindowId;
  offer_beat   : BeatId;

  -- vertex block buffers
  slots : array [BufferId] of array [SlotId] of Slot;

  -- write master
  burst_kind  : BurstKind;
  burst_id    : 0..PBLOCKS - 1;
  burst_beat  : SlotId;
  burst_len   : 1..SLOTS;
  burst_count : BurstSeq;
  vert_sent   : VBlockNum;
  prim_sent   : PBlockNum;

  -- interconnect
  responses     : array [0..OUTSTANDING - 1] of Response;
  response_fill : 0..OUTSTANDING;

  -- scoreboard
  vert_acked    : VBlockNum;
  prim_acked    : PBlockNum;
  vert_released : VBlockNum;
  prim_released : PBlockNum;

-- ----------------------------------------------------------------------------
-- block arithmetic
-- ----------------------------------------------------------------------------
function BlocksOf(w : WindowId) : VBlockNum;
begin
  return (windows[w].indices * windows[w].beats + SLOTS - 1) / SLOTS;
end;

function BlockOfBeat(w : WindowId; g : BeatId) : VBlockId;
begin
  return windows[w].base + g / SLOTS;
end;

function WindowOf(v : VBlockId) : WindowNum;
begin
  for w : WindowId do
    if w < opened then
      if windows[w].base <= v & v < windows[w].base + BlocksOf(w) then
        return w;
      end;
    end;
  end;
  return WINDOWS;
end;

-- Beats of block v that the write master takes, or 0 while it is not ready.
function ReadyBeats(v : VBlockId) : BeatNum;
var
  w      : WindowNum;
  first  : 0..BEATS + SLOTS;
  last   : 0..BEATS + SLOTS;
  total  : BeatNum;
begin
  w := WindowOf(v);
  if w = WINDOWS then
    return 0;
  end;
  total := windows[w].indices * windows[w].beats;
  first := (v - windows[w].base) * SLOTS;
  last := first + SLOTS;
  if last > total then
    if windows[w].closed then
      last := total;
#ifdef FAULT_FLUSH_KEEPS_WINDOW
    elsif windows[w].flushed > first then
      last := windows[w].flushed;
#endif
    else
      return 0;
    end;
  end;
  for g : BeatId do
    if first <= g & g < last then
      if beat_state[w][g] = IDLE | beat_state[w][g] = REQUESTED then
        return 0;
      end;
    end;
  end;
  return last - first;
end;

function BlockLanded(v : VBlockId) : boolean;
begin
  return v < vert_sent | ReadyBeats(v) > 0;
end;

-- A request waits until the block that last used the buffer of its last
-- beat has landed whole.
function GateOpen(w : WindowId; d : IndexNum) : boolean;
var
  v : VBlockId;
begin
  v := BlockOfBeat(w, d * windows[w].beats + windows[w].beats - 1);
  return v < BUFFERS | BlockLanded(v - BUFFERS);
end;

-- ----------------------------------------------------------------------------
-- front
-- ----------------------------------------------------------------------------
procedure ClosePrimBlock(w : WindowId);
begin
  prims[prim_closed].window := w;
  prims[prim_closed].max_index := open_max;
  prims[prim_closed].needs := windows[w].base + (open_max * windows[w].beats + windows[w].beats - 1) / SLOTS;
  prim_closed := prim_closed + 1;
  open_tris := 0;
  undefine open_max;
end;

procedure CloseWindow(w : WindowId);
begin
  if open_tris > 0 then
    ClosePrimBlock(w);
  end;
  windows[w].closed := true;
  window_open := false;
end;

-- ----------------------------------------------------------------------------
-- start
-- ----------------------------------------------------------------------------
procedure Reset();
begin
  opened := 0;
  window_open := false;
  for w : WindowId do
    undefine windows[w];
    for g : BeatId do
      beat_state[w][g] := IDLE;
      undefine beat_seq[w][g];
    end;
  end;
  open_tris := 0;
  undefine open_max;
  undefine prims;
  prim_closed := 0;
  fetch_window := 0;
  fetch_index := 0;
  offer_valid := false;
  undefine offer_window;
  undefine offer_beat;
  for b : BufferId do
    for s : SlotId do
      slots[b][s].full := false;
      undefine slots[b][s].window;
      undefine slots[b][s].beat;
    end;
  end;
  burst_kind := NONE;
  undefine burst_id;
  undefine burst_beat;
  undefine burst_len;
  burst_count := 0;
  vert_sent := 0;
  prim_sent := 0;
  undefine responses;
  response_fill := 0;
  vert_acked := 0;
  prim_acked := 0;
  vert_released := 0;
  prim_released := 0;
end;

startstate "reset"
  Reset();
end;

-- ----------------------------------------------------------------------------
-- merge: triangles, window open and close
-- ----------------------------------------------------------------------------
-- A triangle allocates k new dense indices. The first triangle of a window
-- opens it with b beats per vertex. A new window needs the fetch to have read
-- every ID of the bank that it reuses.
ruleset k : 1..2; b : BeatsPer do
  rule "triangle"
    (window_open | (opened < WINDOWS & (opened < 2 | fetch_window > opened - 2)))
    & (open_tris > 0 | prim_closed - prim_sent < BUFFERS)
    & prim_closed < PBLOCKS
    & (!window_open | windows[opened - 1].indices + k <= INDICES)
    & (window_open -> b = 1)
  ==>
  var w : WindowId;
  begin
    if !window_open then
      w := opened;
      windows[w].indices := 0;
      windows[w].beats := b;
      windows[w].closed := false;
      windows[w].flushed := 0;
      if w = 0 then
        windows[w].base := 0;
      else
        windows[w].base := windows[w - 1].base + BlocksOf(w - 1);
      end;
      opened := opened + 1;
      window_open := true;
    else
      w := opened - 1;
    end;

    windows[w].indices := windows[w].indices + k;
    open_tris := open_tris + 1;
    open_max := windows[w].indices - 1;

    if open_tris = PRIM_TRIS then
      ClosePrimBlock(w);
    end;

    if windows[w].indices = INDICES then
      CloseWindow(w);
    end;
  end;
end;

-- The idle timer can expire at any time while a window is open.
rule "idle flush"
  window_open & prim_closed < PBLOCKS
#ifdef FAULT_FLUSH_KEEPS_WINDOW
  & windows[opened - 1].flushed < windows[opened - 1].indices * windows[opened - 1].beats
#endif
==>
begin
#ifdef FAULT_FLUSH_KEEPS_WINDOW
  -- Writes out the open blocks but leaves the window open.
  if open_tris > 0 then
    ClosePrimBlock(opened - 1);
  end;
  windows[opened - 1].flushed := windows[opened - 1].indices * windows[opened - 1].beats;
#else
  CloseWindow(opened - 1);
#endif
end;

-- ----------------------------------------------------------------------------
-- varying fetch
-- ----------------------------------------------------------------------------
-- Requests leave in allocation order.
rule "fetch request"
  fetch_window < opened
  & fetch_index < windows[fetch_window].indices
#ifndef FAULT_NO_FETCH_GATE
  & GateOpen(fetch_window, fetch_index)
#endif
==>
var
  w     : WindowId;
  first : BeatId;
  last  : BeatId;
begin
  w := fetch_window;
  first := fetch_index * windows[w].beats;
  last := first + windows[w].beats - 1;
  for g : BeatId do
    if first <= g & g <= last then
      assert beat_state[w][g] = IDLE "beat requested twice";
      beat_state[w][g] := REQUESTED;
    end;
  end;
  fetch_index := fetch_index + 1;
end;

rule "fetch next window"
  fetch_window < opened
  & windows[fetch_window].closed
  & fetch_index = windows[fetch_window].indices
==>
begin
  fetch_window := fetch_window + 1;
  fetch_index := 0;
end;

-- ----------------------------------------------------------------------------
-- attribute return
-- ----------------------------------------------------------------------------
-- The partner offers any outstanding beat and holds it until it is taken.
ruleset w : WindowId; g : BeatId do
  rule "attribute offer"
    !offer_valid & beat_state[w][g] = REQUESTED
  ==>
  begin
    offer_valid := true;
    offer_window := w;
    offer_beat := g;
  end;
end;

rule "attribute accept"
  offer_valid
#ifndef FAULT_NO_HOLD
  & !slots[BlockOfBeat(offer_window, offer_beat) % BUFFERS][offer_beat % SLOTS].full
#endif
==>
var
  v : VBlockId;
  b : BufferId;
  s : SlotId;
begin
  assert beat_state[offer_window][offer_beat] = REQUESTED "beat with no request";
  v := BlockOfBeat(offer_window, offer_beat);
  b := v % BUFFERS;
  s := offer_beat % SLOTS;
  slots[b][s].full := true;
  slots[b][s].window := offer_window;
  slots[b][s].beat := offer_beat;
  beat_state[offer_window][offer_beat] := LANDED;
  offer_valid := false;
  undefine offer_window;
  undefine offer_beat;
end;

-- ----------------------------------------------------------------------------
-- write master
-- ----------------------------------------------------------------------------
rule "write vertex block"
  burst_kind = NONE & response_fill < OUTSTANDING
  & vert_sent < VBLOCKS & ReadyBeats(vert_sent) > 0
==>
begin
  burst_kind := VERTEX;
  burst_id := vert_sent;
  burst_beat := 0;
  burst_len := ReadyBeats(vert_sent);
end;

rule "write primitive block"
  burst_kind = NONE & response_fill < OUTSTANDING
  & prim_sent < prim_closed
==>
begin
  burst_kind := PRIMITIVE;
  burst_id := prim_sent;
  burst_beat := 0;
  burst_len := 1;
end;

-- One W beat. The channel can stall for any number of cycles between beats.
rule "write beat"
  burst_kind != NONE
==>
var
  v     : VBlockId;
  w     : WindowNum;
  b     : BufferId;
  g     : BeatNum;
  done  : boolean;
begin
  if burst_kind = VERTEX then
    v := burst_id;
    w := WindowOf(v);
    assert w != WINDOWS "vertex block of no window";
    b := v % BUFFERS;
    g := (v - windows[w].base) * SLOTS + burst_beat;
    assert slots[b][burst_beat].full "vertex block beat never landed";
    assert slots[b][burst_beat].window = w & slots[b][burst_beat].beat = g
      "vertex block slot overwritten before it was written out";
    beat_state[w][g] := SENT;
    beat_seq[w][g] := burst_count;
    slots[b][burst_beat].full := false;
    undefine slots[b][burst_beat].window;
    undefine slots[b][burst_beat].beat;
    done := burst_beat + 1 = burst_len;
    if !done then
      burst_beat := burst_beat + 1;
    else
      vert_sent := vert_sent + 1;
    end;
  else
    done := true;
    prim_sent := prim_sent + 1;
  end;

  if done then
    responses[response_fill].kind := burst_kind;
    responses[response_fill].id := burst_id;
    responses[response_fill].seq := burst_count;
    response_fill := response_fill + 1;
    burst_count := (burst_count + 1) % 4;
    burst_kind := NONE;
    undefine burst_id;
    undefine burst_beat;
    undefine burst_len;
  end;
end;

-- ----------------------------------------------------------------------------
-- write responses
-- ----------------------------------------------------------------------------
rule "write response"
  response_fill > 0
==>
var
  head : Response;
begin
  head := responses[0];
  if head.kind = VERTEX then
    assert head.id = vert_acked "vertex block response out of order";
    vert_acked := vert_acked + 1;
  else
    assert head.kind = PRIMITIVE "response with no burst";
    assert head.id = prim_acked "primitive block response out of order";
    prim_acked := prim_acked + 1;
  end;
  for w : WindowId do
    for g : BeatId do
      if beat_state[w][g] = SENT then
        if beat_seq[w][g] = head.seq then
          beat_state[w][g] := ACKED;
          undefine beat_seq[w][g];
        end;
      end;
    end;
  end;
  for i : 0..OUTSTANDING - 2 do
    responses[i] := responses[i + 1];
  end;
  undefine responses[OUTSTANDING - 1];
  response_fill := response_fill - 1;
end;

-- ----------------------------------------------------------------------------
-- scoreboard and descriptor release
-- ----------------------------------------------------------------------------
rule "release vertex block"
  vert_released < vert_acked
==>
begin
  vert_released := vert_released + 1;
end;

-- Vertex blocks go first when both kinds are ready.
rule "release primitive block"
  prim_released < prim_acked
  & vert_released = vert_acked
#ifndef FAULT_RELEASE_EARLY
  & prims[prim_released].needs < vert_released
#endif
==>
var
  p : PrimBlock;
begin
  p := prims[prim_released];
  for g : BeatId do
    if g < (p.max_index + 1) * windows[p.window].beats then
      assert beat_state[p.window][g] = ACKED
        "primitive block released before its varyings were written";
    end;
  end;
  prim_released := prim_released + 1;
end;

-- ----------------------------------------------------------------------------
-- end of a run
-- ----------------------------------------------------------------------------
function Quiet() : boolean;
begin
  return opened = WINDOWS & !window_open
       & fetch_window = WINDOWS
       & !offer_valid & burst_kind = NONE & response_fill = 0
       & prim_released = prim_closed
       & vert_released = windows[WINDOWS - 1].base + BlocksOf(WINDOWS - 1)
       & open_tris = 0;
end;

rule "run complete"
  Quiet()
==>
begin
  Reset();
end;

invariant "released blocks were written"
  vert_released <= vert_acked & prim_released <= prim_acked;

invariant "slot holds a beat of its own buffer"
  forall b : BufferId do forall s : SlotId do
    slots[b][s].full ->
      (BlockOfBeat(slots[b][s].window, slots[b][s].beat) % BUFFERS = b
       & slots[b][s].beat % SLOTS = s)
  end end;

liveness "every run completes"
  opened = 0;

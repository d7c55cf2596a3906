-- ============================================================================
-- vcp_remap.m  Remap pipeline, one rule per clk_core cycle
-- ============================================================================

const
  ENTRIES  : 4;
  PER_WORD : 2;
  WORDS    : ENTRIES / PER_WORD;
  IDS      : 5;
  WINDOW   : 4;
  VERTS    : 2;
  QUEUE    : 4;

type
  EntryId  : 0..ENTRIES - 1;
  WordId   : 0..WORDS - 1;
  LaneId   : 0..PER_WORD - 1;
  TagId    : 0..1;
  UpperId  : 0..1;
  VertexId : 0..IDS - 1;
  Index    : 0..WINDOW - 1;
  Count    : 0..WINDOW;
  Vert     : 0..VERTS - 1;
  Age      : 0..2;
  QueueNum : 0..QUEUE;
  QueueId  : 0..QUEUE - 1;

  Entry : record
    tag   : TagId;
    index : Count;
  end;

  Lookup : record
    valid : boolean;
    entry : Entry;
  end;

  -- A window number is kept as its age: 0 is the newest window, 2 any older.
  Word : record
    valid  : boolean;
    word   : WordId;
    window : Age;
    mask   : array [LaneId] of boolean;
    data   : array [LaneId] of Entry;
  end;

  StageKind : enum { EMPTY, TRIANGLE, FLUSH };

  Stage : record
    kind     : StageKind;
    id       : array [Vert] of VertexId;
    expected : array [Vert] of Index;
    opens    : boolean;
    read     : array [Vert] of Lookup;
    window   : Age;
  end;

var
  -- design: pipeline after the merge
  m_stage  : Stage;
  r_stage  : Stage;
  c_stage  : Stage;

  -- design: remap state (the copies are written alike and kept as one)
  table    : array [EntryId] of Entry;
  valid    : array [EntryId] of boolean;
  is_open  : boolean;
  upper    : UpperId;
  next     : Count;

  -- design: pending-write queue and drain history
  queue    : array [QueueId] of Word;
  fill     : QueueNum;
  history  : array [0..1] of Word;

  -- sequential rule, applied at the merge
  ref_open   : boolean;
  ref_upper  : UpperId;
  ref_next   : Count;
  ref_valid  : array [EntryId] of boolean;
  ref_table  : array [EntryId] of Entry;

-- ----------------------------------------------------------------------------
-- ID fields
-- ----------------------------------------------------------------------------
-- Five IDs: entries 0, 1 and 2 with tag 0 and entry 0 with tag 1, all in
-- upper 0, and entry 1 in upper 1.
function EntryOf(id : VertexId) : EntryId;
begin
  switch id
    case 3: return 0;
    case 4: return 1;
  else
    return id;
  end;
end;

function TagOf(id : VertexId) : TagId;
begin
  if id = 3 then
    return 1;
  end;
  return 0;
end;

function UpperOf(id : VertexId) : UpperId;
begin
  if id = 4 then
    return 1;
  end;
  return 0;
end;

procedure ClearStage(var s : Stage);
begin
  s.kind := EMPTY;
  undefine s.id;
  undefine s.expected;
  undefine s.opens;
  undefine s.read;
  undefine s.window;
end;

procedure ClearWord(var w : Word);
begin
  w.valid := false;
  undefine w.word;
  undefine w.window;
  undefine w.mask;
  undefine w.data;
end;

function Older(a : Age) : Age;
begin
  if a = 2 then
    return 2;
  end;
  return a + 1;
end;

-- ----------------------------------------------------------------------------
-- sequential rule
-- ----------------------------------------------------------------------------
procedure RefOpen(u : UpperId);
begin
  ref_open := true;
  ref_upper := u;
  ref_next := 0;
  for e : EntryId do
    ref_valid[e] := false;
    undefine ref_table[e];
  end;
end;

procedure RefClose();
begin
  ref_open := false;
  undefine ref_upper;
  undefine ref_next;
  for e : EntryId do
    ref_valid[e] := false;
    undefine ref_table[e];
  end;
end;

-- Allocations that the triangle would make in the open window.
function RefNeeds(var s : Stage) : Count;
var
  count : Count;
  seen  : array [EntryId] of boolean;
  tag   : array [EntryId] of TagId;
  e     : EntryId;
begin
  count := 0;
  for x : EntryId do
    seen[x] := ref_valid[x];
    if ref_valid[x] then
      tag[x] := ref_table[x].tag;
    else
      undefine tag[x];
    end;
  end;
  for v : Vert do
    e := EntryOf(s.id[v]);
    if UpperOf(s.id[v]) != ref_upper then
      count := count + 1;
    elsif !(seen[e] & tag[e] = TagOf(s.id[v])) then
      count := count + 1;
      seen[e] := true;
      tag[e] := TagOf(s.id[v]);
    end;
  end;
  return count;
end;

procedure RefTriangle(var s : Stage);
var
  match : boolean;
  e     : EntryId;
begin
  match := false;
  for v : Vert do
    if ref_open then
      if UpperOf(s.id[v]) = ref_upper then
        match := true;
      end;
    end;
  end;
  s.opens := !match;
  if !match then
    RefOpen(UpperOf(s.id[0]));
  end;
  if ref_next + RefNeeds(s) > WINDOW then
    s.opens := true;
    RefOpen(UpperOf(s.id[0]));
  end;

  for v : Vert do
    e := EntryOf(s.id[v]);
    if UpperOf(s.id[v]) != ref_upper then
      s.expected[v] := ref_next;
      ref_next := ref_next + 1;
    elsif ref_valid[e] & ref_table[e].tag = TagOf(s.id[v]) then
      s.expected[v] := ref_table[e].index;
    else
      s.expected[v] := ref_next;
      ref_table[e].tag := TagOf(s.id[v]);
      ref_table[e].index := ref_next;
      ref_valid[e] := true;
      ref_next := ref_next + 1;
    end;
  end;

  if ref_next = WINDOW then
    RefClose();
  end;
end;

-- ----------------------------------------------------------------------------
-- start
-- ----------------------------------------------------------------------------
startstate "reset"
begin
  ClearStage(m_stage);
  ClearStage(r_stage);
  ClearStage(c_stage);
  for e : EntryId do
    undefine table[e];
    valid[e] := false;
    ref_valid[e] := false;
    undefine ref_table[e];
  end;
  is_open := false;
  undefine upper;
  undefine next;
  for q : QueueId do
    ClearWord(queue[q]);
  end;
  fill := 0;
  ClearWord(history[0]);
  ClearWord(history[1]);
  ref_open := false;
  undefine ref_upper;
  undefine ref_next;
end;

-- ----------------------------------------------------------------------------
-- check and issue
-- ----------------------------------------------------------------------------
-- Newest first: an earlier vertex of the triangle, the pending-write queue,
-- the words drained at the last two edges, then the registered lookup. A
-- source of an older window never answers.
function Find(e : EntryId; var s : Stage; v : Vert;
              var alloc : array [Vert] of boolean;
              var alloc_entry : array [Vert] of Entry) : Lookup;
var
  word   : WordId;
  lane   : LaneId;
  result : Lookup;
begin
  word := e / PER_WORD;
  lane := e % PER_WORD;
  result.valid := true;
  if v > 0 then
    if alloc[0] & EntryOf(s.id[0]) = e then
      result.entry := alloc_entry[0];
      return result;
    end;
  end;
  for i : QueueId do
    if QUEUE - 1 - i < fill then
      if queue[QUEUE - 1 - i].word = word & queue[QUEUE - 1 - i].mask[lane]
#ifndef FAULT_ANY_WINDOW
         & queue[QUEUE - 1 - i].window = 0
#endif
      then
        result.entry := queue[QUEUE - 1 - i].data[lane];
        return result;
      end;
    end;
  end;
#ifndef FAULT_NO_HISTORY
  for h : 0..1 do
    if history[h].valid then
      if history[h].word = word & history[h].mask[lane]
#ifndef FAULT_ANY_WINDOW
         & history[h].window = 0
#endif
      then
        result.entry := history[h].data[lane];
        return result;
      end;
    end;
  end;
#endif
  if s.read[v].valid
#ifndef FAULT_ANY_WINDOW
     & s.window = 0
#endif
  then
    result.entry := s.read[v].entry;
    return result;
  end;
  result.valid := false;
  undefine result.entry;
  return result;
end;

procedure OpenWindow(u : UpperId);
begin
  is_open := true;
  upper := u;
  next := 0;
  for x : EntryId do
    valid[x] := false;
    undefine table[x];
  end;
  for q : QueueId do
    if q < fill then
      queue[q].window := Older(queue[q].window);
    end;
  end;
  for h : 0..1 do
    if history[h].valid then
      history[h].window := Older(history[h].window);
    end;
  end;
  if c_stage.kind = TRIANGLE then
    c_stage.window := Older(c_stage.window);
  end;
end;

procedure CloseWindow();
begin
  is_open := false;
  undefine upper;
  undefine next;
  for x : EntryId do
    valid[x] := false;
    undefine table[x];
  end;
end;

-- Window choice and dense indices from the registered lookups. alloc marks
-- the vertices that write the table.
procedure Issue(var alloc : array [Vert] of boolean;
                var alloc_entry : array [Vert] of Entry;
                var opened : boolean);
var
  match   : boolean;
  count   : Count;
  e       : EntryId;
  found   : Lookup;
  index   : array [Vert] of Count;
  fresh   : boolean;
begin
  match := false;
  for v : Vert do
    if is_open then
      if UpperOf(c_stage.id[v]) = upper then
        match := true;
      end;
    end;
  end;
  fresh := !match;
  opened := false;

  for pass : 0..1 do
    if fresh then
      assert !opened "triangle opened two windows";
      OpenWindow(UpperOf(c_stage.id[0]));
      opened := true;
    end;

    count := 0;
    for v : Vert do
      alloc[v] := false;
      undefine alloc_entry[v];
    end;
    for v : Vert do
      e := EntryOf(c_stage.id[v]);
      found := Find(e, c_stage, v, alloc, alloc_entry);
      if UpperOf(c_stage.id[v]) != upper then
        index[v] := next + count;
        count := count + 1;
      elsif found.valid & found.entry.tag = TagOf(c_stage.id[v]) then
        index[v] := found.entry.index;
      else
        index[v] := next + count;
        alloc[v] := true;
        alloc_entry[v].tag := TagOf(c_stage.id[v]);
        alloc_entry[v].index := next + count;
        count := count + 1;
      end;
    end;

    fresh := next + count > WINDOW;
  end;

  assert opened = c_stage.opens "window opened where the sequential rule keeps it, or the reverse";
  for v : Vert do
    assert index[v] = c_stage.expected[v] "dense index differs from the sequential rule";
  end;
  next := next + count;
end;

-- ----------------------------------------------------------------------------
-- one clk_core cycle
-- ----------------------------------------------------------------------------
-- choice 0 offers nothing, 1 an idle flush, 2 a triangle (a, b). Record
-- buffer back-pressure reaches this pipeline only through the merge credit,
-- so a cycle without a triangle stands for it.
ruleset choice : 0..2; a : VertexId; b : VertexId do
  rule "cycle"
    (choice = 2 | (a = 0 & b = 0))
    & (choice != 1 | ref_open)
  ==>
  var
    in_flight  : 0..3;
    credit     : boolean;
    next_m     : Stage;
    next_r     : Stage;
    next_c     : Stage;
    head       : Word;
    alloc      : array [Vert] of boolean;
    alloc_e    : array [Vert] of Entry;
    opened     : boolean;
    e          : EntryId;
    merged     : boolean;
    drain      : boolean;
  begin
    -- merge credit, from the state before this edge
    in_flight := 0;
    if m_stage.kind = TRIANGLE then in_flight := in_flight + 1; end;
    if r_stage.kind = TRIANGLE then in_flight := in_flight + 1; end;
    if c_stage.kind = TRIANGLE then in_flight := in_flight + 1; end;
    credit := fill + VERTS * (in_flight + 1) <= QUEUE;

    -- read register: copy data, valid bits and window
    next_c := r_stage;
    if r_stage.kind = TRIANGLE then
      for v : Vert do
        e := EntryOf(r_stage.id[v]);
        if valid[e] & !isundefined(r_stage.read[v].entry.tag) then
          next_c.read[v].valid := true;
        else
          next_c.read[v].valid := false;
          undefine next_c.read[v].entry;
        end;
      end;
      next_c.window := 0;
    end;

    -- lookup: the copies return the word as it stood before this edge
    next_r := m_stage;
    if m_stage.kind = TRIANGLE then
      for v : Vert do
        e := EntryOf(m_stage.id[v]);
        next_r.read[v].valid := false;
        if isundefined(table[e].tag) then
          undefine next_r.read[v].entry;
        else
          next_r.read[v].entry := table[e];
        end;
      end;
    end;

    -- check and issue
    for v : Vert do
      alloc[v] := false;
      undefine alloc_e[v];
    end;
    opened := false;
    if c_stage.kind = TRIANGLE then
      Issue(alloc, alloc_e, opened);
    elsif c_stage.kind = FLUSH then
      assert is_open "idle flush found no open window";
      CloseWindow();
    end;
    if opened & next_c.kind = TRIANGLE then
      next_c.window := 1;
    end;

    -- push allocations: each live word has one entry, which takes the
    -- allocation even while it drains at this edge
    drain := fill > 0;
    for v : Vert do
      if alloc[v] then
        e := EntryOf(c_stage.id[v]);
        valid[e] := true;
        merged := false;
        for q : QueueId do
          if !merged & q < fill then
            if queue[q].word = e / PER_WORD & queue[q].window = 0 then
              queue[q].mask[e % PER_WORD] := true;
              queue[q].data[e % PER_WORD] := alloc_e[v];
              merged := true;
            end;
          end;
        end;
        if !merged then
          assert fill < QUEUE "pending-write queue overflow";
          queue[fill].valid := true;
          queue[fill].word := e / PER_WORD;
          queue[fill].window := 0;
          for l : LaneId do
            queue[fill].mask[l] := false;
          end;
          queue[fill].mask[e % PER_WORD] := true;
          queue[fill].data[e % PER_WORD] := alloc_e[v];
          fill := fill + 1;
        end;
      end;
    end;

    -- drain the word that was at the head before this edge
    history[1] := history[0];
    if drain then
      head := queue[0];
      for i : QueueId do
        if i < QUEUE - 1 then
          queue[i] := queue[i + 1];
        end;
      end;
      ClearWord(queue[QUEUE - 1]);
      fill := fill - 1;
      if is_open & head.window = 0 then
        for l : LaneId do
          if head.mask[l] then
            table[head.word * PER_WORD + l] := head.data[l];
          end;
        end;
      end;
      history[0] := head;
    else
      ClearWord(history[0]);
    end;

    -- full window closes
    if c_stage.kind = TRIANGLE & is_open then
      if next = WINDOW then
        CloseWindow();
      end;
    end;

    -- merge
    ClearStage(next_m);
    if choice = 2 & credit then
      next_m.kind := TRIANGLE;
      next_m.id[0] := a;
      next_m.id[1] := b;
      RefTriangle(next_m);
    elsif choice = 1 then
#ifdef FAULT_FLUSH_AT_ONCE
      -- Closes the window at the merge, ahead of the triangles in flight.
      if is_open then
        CloseWindow();
      end;
#else
      next_m.kind := FLUSH;
#endif
      RefClose();
    end;

    m_stage := next_m;
    r_stage := next_r;
    c_stage := next_c;
  end;
end;

-- ----------------------------------------------------------------------------
-- properties
-- ----------------------------------------------------------------------------
invariant "drained table matches the sequential rule"
  (m_stage.kind = EMPTY & r_stage.kind = EMPTY & c_stage.kind = EMPTY & fill = 0)
  -> (is_open = ref_open
      & forall e : EntryId do
          valid[e] = ref_valid[e]
          & (valid[e] -> (table[e].tag = ref_table[e].tag & table[e].index = ref_table[e].index))
        end);

liveness "the merge takes a triangle again"
  m_stage.kind = TRIANGLE;

-- ============================================================================
-- page_protocol.m
-- Page, write and completion messages of one group
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  PAGES         : 3;
  SLICES        : 2;
  FLOWS         : 1;
  MASTERS       : 2;
  QUEUE_DEPTH   : 1;
  EGRESS_DEPTH  : 2;
  PENDING_DEPTH : 1;
  HOST_DEPTH    : 1;
  SEGMENT_LIMIT : 2;
  PAGE_LINES    : 1;

  -- A write is counted as issued when its master takes it into the output
  -- register, so a slice can have one more write open on a master than the
  -- host holds for it.
  TAG_DEPTH     : HOST_DEPTH + 1;
  PAGE_WRITES   : SEGMENT_LIMIT + PAGE_LINES;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  PageId   : scalarset(PAGES);
  SliceId  : 0..SLICES - 1;
  FlowId   : 0..FLOWS - 1;
  MasterId : 0..MASTERS - 1;
  SlotId   : 0..SEGMENT_LIMIT - 1;

  EntryKind : enum { HEADER, PAYLOAD, COMPLETION };

  EgressEntry : record
    kind : EntryKind;
    page : PageId;
    slot : SlotId;
    flow : FlowId;
  end;

  PendingCompletion : record
    page      : PageId;
    flow      : FlowId;
    remaining : array [MasterId] of 0..TAG_DEPTH;
  end;

  FlowState : record
    open     : boolean;
    page     : PageId;
    segments : 0..SEGMENT_LIMIT;
    lines    : 0..PAGE_LINES;
    -- model only: the flow's pages in open order, awaiting their completion
    history       : array [0..PAGES - 1] of PageId;
    history_count : 0..PAGES;
  end;

  SliceState : record
    queue         : array [0..QUEUE_DEPTH - 1] of PageId;
    queue_count   : 0..QUEUE_DEPTH;
    in_segment    : boolean;
    current       : FlowId;
    flows         : array [FlowId] of FlowState;
    egress        : array [0..EGRESS_DEPTH - 1] of EgressEntry;
    egress_count  : 0..EGRESS_DEPTH;
    tags          : array [MasterId] of array [0..TAG_DEPTH - 1] of PageId;
    tag_count     : array [MasterId] of 0..TAG_DEPTH;
    page_error    : array [PageId] of boolean;
    pending       : array [0..PENDING_DEPTH - 1] of PendingCompletion;
    pending_count : 0..PENDING_DEPTH;
    cpl_valid     : boolean;
    cpl_page      : PageId;
    cpl_flow      : FlowId;
    cpl_error     : boolean;
  end;

  HostWrite : record
    slice : SliceId;
    kind  : EntryKind;
    page  : PageId;
    slot  : SlotId;
  end;

  MasterState : record
    busy     : boolean;
    write    : HostWrite;
    inflight : array [SliceId] of array [0..HOST_DEPTH - 1] of HostWrite;
    count    : array [SliceId] of 0..HOST_DEPTH;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  in_ring     : array [PageId] of boolean;
  slices      : array [SliceId] of SliceState;
  masters     : array [MasterId] of MasterState;
  host_holds  : array [PageId] of boolean;
  resets_left : 0..1;
  errors_left : 0..1;

  -- model only: what the host has seen of each page
  owed        : array [PageId] of 0..PAGE_WRITES;
  failed      : array [PageId] of boolean;
  slot_used   : array [PageId] of array [SlotId] of boolean;

-- ----------------------------------------------------------------------------
-- Queue procedures
-- ----------------------------------------------------------------------------

procedure PushEgress(var s : SliceState; kind : EntryKind; page : PageId;
                     slot : 0..SEGMENT_LIMIT; flow : FlowId);
begin
  assert s.egress_count < EGRESS_DEPTH "egress queue overflow";
  s.egress[s.egress_count].kind := kind;
  s.egress[s.egress_count].page := page;
  if kind = HEADER then
    s.egress[s.egress_count].slot := slot;
  end;
  if kind = COMPLETION then
    s.egress[s.egress_count].flow := flow;
  end;
  s.egress_count := s.egress_count + 1;
end;

procedure PopEgress(var s : SliceState);
begin
  for i := 0 to EGRESS_DEPTH - 1 do
    if i + 1 < s.egress_count then
      s.egress[i] := s.egress[i + 1];
    end;
  end;
  undefine s.egress[s.egress_count - 1];
  s.egress_count := s.egress_count - 1;
end;

function PopQueue(var s : SliceState) : PageId;
var
  page : PageId;
begin
  assert s.queue_count > 0 "page needed with an empty queue";
  page := s.queue[0];
  for i := 0 to QUEUE_DEPTH - 1 do
    if i + 1 < s.queue_count then
      s.queue[i] := s.queue[i + 1];
    end;
  end;
  undefine s.queue[s.queue_count - 1];
  s.queue_count := s.queue_count - 1;
  return page;
end;

-- ----------------------------------------------------------------------------
-- Flow page handling
-- ----------------------------------------------------------------------------

procedure OpenPage(var s : SliceState; f : FlowId);
var
  page : PageId;
begin
  assert !s.flows[f].open "page opened twice";
  page := PopQueue(s);
  s.flows[f].open := true;
  s.flows[f].page := page;
  s.flows[f].segments := 0;
  s.flows[f].lines := 0;
  s.flows[f].history[s.flows[f].history_count] := page;
  s.flows[f].history_count := s.flows[f].history_count + 1;
end;

procedure ClosePage(var s : SliceState; f : FlowId);
begin
  assert s.flows[f].open "close without an open page";
  PushEgress(s, COMPLETION, s.flows[f].page, 0, f);
  s.flows[f].open := false;
  undefine s.flows[f].page;
  s.flows[f].segments := 0;
  s.flows[f].lines := 0;
end;

procedure ClearSlice(var s : SliceState);
begin
  undefine s;
  s.queue_count := 0;
  s.in_segment := false;
  for f : FlowId do
    s.flows[f].open := false;
    s.flows[f].segments := 0;
    s.flows[f].lines := 0;
    s.flows[f].history_count := 0;
  end;
  s.egress_count := 0;
  for m : MasterId do
    s.tag_count[m] := 0;
  end;
  for p : PageId do
    s.page_error[p] := false;
  end;
  s.pending_count := 0;
  s.cpl_valid := false;
end;

-- Core reset clears the block, the host's write slaves and the link partners
-- together, and the host takes back every page.
procedure ResetAll();
begin
  for s : SliceId do
    ClearSlice(slices[s]);
  end;
  for m : MasterId do
    undefine masters[m];
    masters[m].busy := false;
    for s : SliceId do
      masters[m].count[s] := 0;
    end;
  end;
  for p : PageId do
    in_ring[p] := true;
    host_holds[p] := false;
    owed[p] := 0;
    failed[p] := false;
    for k : SlotId do
      slot_used[p][k] := false;
    end;
  end;
end;

function EgressRoom(s : SliceState) : 0..EGRESS_DEPTH;
begin
  return EGRESS_DEPTH - s.egress_count;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate
begin
  ResetAll();
  resets_left := 1;
  errors_left := 1;
end;

-- ----------------------------------------------------------------------------
-- Page hand-out: the slice with the fewest pages, lowest number first
-- ----------------------------------------------------------------------------

-- The ring is kept as a set, so the host's return order is free.
ruleset p : PageId do

rule "distribute page"
  in_ring[p] & exists s : SliceId do slices[s].queue_count < QUEUE_DEPTH endexists
==>
var
  target : SliceId;
  best   : 0..QUEUE_DEPTH;
begin
  best := QUEUE_DEPTH;
  for s : SliceId do
    if slices[s].queue_count < best then
      best := slices[s].queue_count;
      target := s;
    end;
  end;
  slices[target].queue[slices[target].queue_count] := p;
  slices[target].queue_count := slices[target].queue_count + 1;
  in_ring[p] := false;
end;

endruleset;

-- ----------------------------------------------------------------------------
-- Segments of one slice, one at a time on its stream
-- ----------------------------------------------------------------------------

ruleset s : SliceId; f : FlowId; out_of_sequence : boolean do

  rule "segment first beat"
    !slices[s].in_segment
    & slices[s].queue_count > 0
    & (out_of_sequence -> slices[s].flows[f].open)
    & EgressRoom(slices[s]) >= 2
  ==>
  var
    slot : 0..SEGMENT_LIMIT;
  begin
    alias sl : slices[s] do
      if out_of_sequence then
        ClosePage(sl, f);
      end;
      if !sl.flows[f].open then
        OpenPage(sl, f);
      end;
      slot := sl.flows[f].segments;
      assert slot < SEGMENT_LIMIT "page past its segment limit";
      sl.flows[f].segments := slot + 1;
      PushEgress(sl, HEADER, sl.flows[f].page, slot, f);
      sl.in_segment := true;
      sl.current := f;
    end;
  end;

endruleset;

ruleset s : SliceId do

  rule "segment payload line"
    slices[s].in_segment
    & slices[s].queue_count > 0
    & EgressRoom(slices[s]) >= 2
  ==>
  var
    f : FlowId;
  begin
    alias sl : slices[s] do
      f := sl.current;
      if !sl.flows[f].open then
        OpenPage(sl, f);
      end;
      PushEgress(sl, PAYLOAD, sl.flows[f].page, 0, f);
      sl.flows[f].lines := sl.flows[f].lines + 1;
      if sl.flows[f].lines = PAGE_LINES then
        ClosePage(sl, f);
      end;
    end;
  end;

  rule "segment end"
    slices[s].in_segment
    & slices[s].queue_count > 0
    & EgressRoom(slices[s]) >= 1
  ==>
  var
    f : FlowId;
  begin
    alias sl : slices[s] do
      f := sl.current;
      if sl.flows[f].open & sl.flows[f].segments = SEGMENT_LIMIT then
        ClosePage(sl, f);
      end;
      sl.in_segment := false;
      undefine sl.current;
    end;
  end;

endruleset;

-- Idle sweep and FLOW_INIT close a page between the flow's segments.
ruleset s : SliceId; f : FlowId do

  rule "idle or init close"
    slices[s].flows[f].open
    & !(slices[s].in_segment & slices[s].current = f)
    & EgressRoom(slices[s]) >= 1
  ==>
  begin
    ClosePage(slices[s], f);
  end;

endruleset;

-- ----------------------------------------------------------------------------
-- Egress head: writes to the group merge, completions to the pending queue
-- ----------------------------------------------------------------------------

ruleset s : SliceId; m : MasterId do

  rule "merge grants write"
    slices[s].egress_count > 0
    & slices[s].egress[0].kind != COMPLETION
    & !masters[m].busy
  ==>
  begin
    alias sl : slices[s]; head : slices[s].egress[0] do
      assert sl.tag_count[m] < TAG_DEPTH "more writes open than the host can hold";
      masters[m].busy := true;
      masters[m].write.slice := s;
      masters[m].write.kind := head.kind;
      masters[m].write.page := head.page;
      if head.kind = HEADER then
        masters[m].write.slot := head.slot;
      end;
      sl.tags[m][sl.tag_count[m]] := head.page;
      sl.tag_count[m] := sl.tag_count[m] + 1;
      assert owed[head.page] < PAGE_WRITES "too many writes in one page";
      owed[head.page] := owed[head.page] + 1;
      PopEgress(sl);
    end;
  end;

endruleset;

ruleset s : SliceId do

  rule "completion reaches egress head"
    slices[s].egress_count > 0
    & slices[s].egress[0].kind = COMPLETION
    & slices[s].pending_count < PENDING_DEPTH
  ==>
  begin
    alias sl : slices[s]; entry : slices[s].pending[slices[s].pending_count] do
      entry.page := sl.egress[0].page;
      entry.flow := sl.egress[0].flow;
      for m : MasterId do
        entry.remaining[m] := sl.tag_count[m];
      end;
      sl.pending_count := sl.pending_count + 1;
      PopEgress(sl);
    end;
  end;

  rule "completion released"
    slices[s].pending_count > 0
    & !slices[s].cpl_valid
    & forall m : MasterId do slices[s].pending[0].remaining[m] = 0 endforall
  ==>
  var
    page : PageId;
  begin
    alias sl : slices[s] do
      page := sl.pending[0].page;
      assert owed[page] = 0 "completion before every response of its page";
      assert sl.page_error[page] = failed[page] "error flag of another page";
      sl.cpl_valid := true;
      sl.cpl_page := page;
      sl.cpl_flow := sl.pending[0].flow;
      sl.cpl_error := sl.page_error[page];
      sl.page_error[page] := false;
      failed[page] := false;
      for i := 0 to PENDING_DEPTH - 1 do
        if i + 1 < sl.pending_count then
          sl.pending[i] := sl.pending[i + 1];
        end;
      end;
      undefine sl.pending[sl.pending_count - 1];
      sl.pending_count := sl.pending_count - 1;
    end;
  end;

endruleset;

-- ----------------------------------------------------------------------------
-- Host: AW and W taken separately, responses in order per ID
-- ----------------------------------------------------------------------------

ruleset m : MasterId do

  -- AW and W are taken together, because their order changes nothing
  -- that the slice sees.
  rule "host takes AW and W"
    masters[m].busy
    & masters[m].count[masters[m].write.slice] < HOST_DEPTH
  ==>
  var
    s : SliceId;
  begin
    alias mr : masters[m]; w : masters[m].write do
      if w.kind = HEADER then
        assert !slot_used[w.page][w.slot] "header slot rewritten before its completion";
        slot_used[w.page][w.slot] := true;
      end;
      s := w.slice;
      mr.inflight[s][mr.count[s]] := w;
      mr.count[s] := mr.count[s] + 1;
      undefine mr.write;
      mr.busy := false;
    end;
  end;

endruleset;

ruleset m : MasterId; s : SliceId; bad : boolean do

  rule "host responds"
    masters[m].count[s] > 0
    & (bad -> errors_left > 0)
  ==>
  var
    page : PageId;
  begin
    alias mr : masters[m]; sl : slices[s] do
      page := mr.inflight[s][0].page;
      for i := 0 to HOST_DEPTH - 1 do
        if i + 1 < mr.count[s] then
          mr.inflight[s][i] := mr.inflight[s][i + 1];
        end;
      end;
      undefine mr.inflight[s][mr.count[s] - 1];
      mr.count[s] := mr.count[s] - 1;

      assert sl.tag_count[m] > 0 "response with no write outstanding";
      assert sl.tags[m][0] = page "response out of order";
      for i := 0 to TAG_DEPTH - 1 do
        if i + 1 < sl.tag_count[m] then
          sl.tags[m][i] := sl.tags[m][i + 1];
        end;
      end;
      undefine sl.tags[m][sl.tag_count[m] - 1];
      sl.tag_count[m] := sl.tag_count[m] - 1;

      if bad then
        errors_left := 0;
        sl.page_error[page] := true;
        failed[page] := true;
      end;
      for i := 0 to PENDING_DEPTH - 1 do
        if i < sl.pending_count then
          if sl.pending[i].remaining[m] > 0 then
            sl.pending[i].remaining[m] := sl.pending[i].remaining[m] - 1;
          end;
        end;
      end;
      owed[page] := owed[page] - 1;
    end;
  end;

endruleset;

ruleset s : SliceId do

  rule "host takes completion"
    slices[s].cpl_valid
  ==>
  var
    page : PageId;
  begin
    alias sl : slices[s]; fl : slices[s].flows[slices[s].cpl_flow] do
      page := sl.cpl_page;
      assert !host_holds[page] "completion of a page that the host holds";
      assert fl.history_count > 0 "completion of a flow with no page";
      assert fl.history[0] = page "completions of one flow out of order";
      for i := 0 to PAGES - 1 do
        if i + 1 < fl.history_count then
          fl.history[i] := fl.history[i + 1];
        end;
      end;
      undefine fl.history[fl.history_count - 1];
      fl.history_count := fl.history_count - 1;
      host_holds[page] := true;
      sl.cpl_valid := false;
      undefine sl.cpl_page;
      undefine sl.cpl_flow;
      undefine sl.cpl_error;
    end;
  end;

endruleset;

ruleset p : PageId do

  rule "host returns page"
    host_holds[p]
  ==>
  begin
    host_holds[p] := false;
    for k : SlotId do
      slot_used[p][k] := false;
    end;
    in_ring[p] := true;
  end;

endruleset;

-- ----------------------------------------------------------------------------
-- Core reset, once in any state
-- ----------------------------------------------------------------------------

rule "core reset"
  resets_left > 0
==>
begin
  ResetAll();
  resets_left := 0;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

function Holders(p : PageId) : 0..16;
var
  n : 0..16;
begin
  n := 0;
  if in_ring[p] then n := n + 1; end;
  if host_holds[p] then n := n + 1; end;
  for s : SliceId do
    for i := 0 to QUEUE_DEPTH - 1 do
      if i < slices[s].queue_count then
        if slices[s].queue[i] = p then n := n + 1; end;
      end;
    end;
    for f : FlowId do
      if slices[s].flows[f].open then
        if slices[s].flows[f].page = p then n := n + 1; end;
      end;
    end;
    for i := 0 to EGRESS_DEPTH - 1 do
      if i < slices[s].egress_count then
        if slices[s].egress[i].kind = COMPLETION & slices[s].egress[i].page = p then
          n := n + 1;
        end;
      end;
    end;
    for i := 0 to PENDING_DEPTH - 1 do
      if i < slices[s].pending_count then
        if slices[s].pending[i].page = p then n := n + 1; end;
      end;
    end;
    if slices[s].cpl_valid then
      if slices[s].cpl_page = p then n := n + 1; end;
    end;
  end;
  return n;
end;

invariant "every page has exactly one holder"
  forall p : PageId do Holders(p) = 1 endforall;

invariant "a held page has nothing owed"
  forall p : PageId do host_holds[p] -> owed[p] = 0 & !failed[p] endforall;

liveness "every page can return to the ring"
  forall p : PageId do in_ring[p] endforall;

-- ============================================================================
-- context_pipeline.m
-- Context pipeline of one slice, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  FLOWS         : 2;
  PAGES         : 2;
  PAGE_UNITS    : 2;
  SEGMENT_LIMIT : 2;
  BEAT_UNITS    : 2;

  -- Write-back stages kept after W2 for the bypass and the sweep's test.
  -- Two are needed, because a read does not see the word that W2 writes at
  -- the edge that latches the read, nor the one that W2 writes an edge later.
  LATE_STAGES   : 2;

  -- The sweep and FLOW_INIT also pass over the flow of a segment whose first
  -- beat has been taken and whose last has not. Between its beats that
  -- flow's state lives only in the update register.
  SKIP_OPEN_SEGMENT : true;

  LAST_STAGE    : 2 + LATE_STAGES;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

-- Every copy of a context in flight (a read, the update register, a
-- write-back) carries only a bit that says whether it still equals the
-- context that one-at-a-time processing gives. The data itself is kept once,
-- in the reference, and a stale copy is an error the moment it is used.

type
  FlowId : 0..FLOWS - 1;
  PageId : 0..PAGES - 1;
  Offset : 0..PAGE_UNITS - 1;
  Units  : 0..BEAT_UNITS;

  Context : record
    synced   : boolean;
    open     : boolean;
    page     : PageId;
    bytes    : Offset;
    segments : 0..SEGMENT_LIMIT;
  end;

  Beat : record
    valid           : boolean;
    first           : boolean;
    last            : boolean;
    flow            : FlowId;
    out_of_sequence : boolean;
    payload         : Units;
    current         : boolean;
  end;

  WriteBack : record
    valid   : boolean;
    flow    : FlowId;
    current : boolean;
  end;

  SweepRead : record
    valid   : boolean;
    init    : boolean;
    flow    : FlowId;
    current : boolean;
  end;

  PageStatus : enum { FREE, OPEN };

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  reference      : array [FlowId] of Context;
  table_current  : array [FlowId] of boolean;
  d_stage        : Beat;
  u_stage        : Beat;
  update_flow    : FlowId;
  update_live    : boolean;
  update_current : boolean;
  u_previous     : boolean;
  w_stage        : array [1..LAST_STAGE] of WriteBack;
  sweep_d        : SweepRead;
  sweep_u        : SweepRead;
  sweep_next     : FlowId;
  init_busy      : boolean;
  init_flow      : FlowId;
  in_segment     : boolean;
  segment_flow   : FlowId;
  status         : array [PageId] of PageStatus;
  owner          : array [PageId] of FlowId;

-- ----------------------------------------------------------------------------
-- Procedures
-- ----------------------------------------------------------------------------

procedure ClearBeat(var b : Beat);
begin
  undefine b;
  b.valid := false;
end;

procedure ClearWriteBack(var w : WriteBack);
begin
  undefine w;
  w.valid := false;
end;

procedure ClearSweep(var s : SweepRead);
begin
  undefine s;
  s.valid := false;
end;

procedure ClearPage(var c : Context);
begin
  c.open := false;
  undefine c.page;
  c.bytes := 0;
  c.segments := 0;
end;

-- A new context of flow f makes every older copy of it stale.
procedure Touch(f : FlowId);
begin
  table_current[f] := false;
  if d_stage.valid then
    if d_stage.flow = f then d_stage.current := false; end;
  end;
  if u_stage.valid then
    if u_stage.flow = f then u_stage.current := false; end;
  end;
  if !isundefined(update_flow) then
    if update_flow = f then update_current := false; end;
  end;
  for i := 1 to LAST_STAGE do
    if w_stage[i].valid then
      if w_stage[i].flow = f then w_stage[i].current := false; end;
    end;
  end;
  if sweep_d.valid then
    if sweep_d.flow = f then sweep_d.current := false; end;
  end;
  if sweep_u.valid then
    if sweep_u.flow = f then sweep_u.current := false; end;
  end;
end;

-- The queue's order does not matter here, so the lowest free page is taken.
function PopPage(f : FlowId) : PageId;
var
  page  : PageId;
  found : boolean;
begin
  found := false;
  for p : PageId do
    if !found & status[p] = FREE then
      page := p;
      found := true;
    end;
  end;
  assert found "page needed with an empty queue";
  status[page] := OPEN;
  owner[page] := f;
  return page;
end;

-- A closed page is free again at once, so the queue never runs dry.
procedure ClosePage(f : FlowId);
var
  page : PageId;
begin
  assert reference[f].open "close of a flow with no open page";
  page := reference[f].page;
  assert status[page] = OPEN "page closed twice";
  assert owner[page] = f "page closed by another flow";
  status[page] := FREE;
  undefine owner[page];
  ClearPage(reference[f]);
end;

procedure OpenPage(f : FlowId; bytes : Offset);
begin
  reference[f].open := true;
  reference[f].page := PopPage(f);
  reference[f].bytes := bytes;
  reference[f].segments := 0;
end;

function InFlight(f : FlowId; a_valid : boolean; a_flow : FlowId) : boolean;
begin
  if a_valid then
    if a_flow = f then return true; end;
  end;
  if d_stage.valid then
    if d_stage.flow = f then return true; end;
  end;
  if u_stage.valid then
    if u_stage.flow = f then return true; end;
  end;
  for i := 1 to LAST_STAGE do
    if w_stage[i].valid then
      if w_stage[i].flow = f then return true; end;
    end;
  end;
  return false;
end;

function MidSegment(f : FlowId) : boolean;
begin
  if in_segment then
    if segment_flow = f then return true; end;
  end;
  return false;
end;

-- ----------------------------------------------------------------------------
-- Start state: every flow unsynced, every page in the queue
-- ----------------------------------------------------------------------------

startstate
begin
  for f : FlowId do
    reference[f].synced := false;
    ClearPage(reference[f]);
    table_current[f] := true;
  end;
  ClearBeat(d_stage);
  ClearBeat(u_stage);
  undefine update_flow;
  update_live := false;
  update_current := false;
  u_previous := false;
  for i := 1 to LAST_STAGE do
    ClearWriteBack(w_stage[i]);
  end;
  ClearSweep(sweep_d);
  ClearSweep(sweep_u);
  sweep_next := 0;
  init_busy := false;
  undefine init_flow;
  in_segment := false;
  undefine segment_flow;
  for p : PageId do
    status[p] := FREE;
    undefine owner[p];
  end;
end;

-- ----------------------------------------------------------------------------
-- FLOW_INIT request from the register block
-- ----------------------------------------------------------------------------

ruleset f : FlowId do

  rule "flow init request"
    !init_busy
  ==>
  begin
    init_busy := true;
    init_flow := f;
  end;

endruleset;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- kind 0: no beat in A, 1: first beat of a segment, 2: its second and last
ruleset kind : 0..2; f : FlowId; out_of_sequence : boolean; payload : Units;
        last : boolean; idle : boolean do

  rule "cycle"
    (kind = 0 -> (f = 0 & !out_of_sequence & payload = 0 & !last))
    & (kind = 1 -> (!in_segment & payload < PAGE_UNITS - 1))
    & (kind = 2 -> (MidSegment(f) & payload > 0 & last & !out_of_sequence))
  ==>
  var
    closed   : boolean;
    wrote    : boolean;
    found    : boolean;
    fresh    : boolean;
    sum      : 0..PAGE_UNITS + BEAT_UNITS;
    g        : FlowId;
    next_w1  : WriteBack;
    next_d   : Beat;
    next_sd  : SweepRead;
  begin
    ClearWriteBack(next_w1);
    closed := false;
    wrote := false;

    -- U: load by bypass, update, close, write back
    if u_stage.valid then
      alias b : u_stage; c : reference[u_stage.flow] do
        if b.first then
          found := false;
          if u_previous then
            if update_flow = b.flow then
              fresh := update_current;
              found := true;
            end;
          end;
          for i := 1 to LAST_STAGE do
            if !found & w_stage[i].valid then
              if w_stage[i].flow = b.flow then
                fresh := w_stage[i].current;
                found := true;
              end;
            end;
          end;
          if !found then
            fresh := b.current;
          end;
          assert fresh "first beat sees a stale context";

          if c.synced & b.out_of_sequence & c.open then
            ClosePage(b.flow);
            closed := true;
          end;
          if !c.open then
            OpenPage(b.flow, 0);
          end;
          c.segments := c.segments + 1;
          c.synced := true;
        else
          assert update_live & update_flow = b.flow "next beat without its segment";
          assert update_current "next beat sees a stale context";
        end;

        -- The carry pops the next page only when more payload follows, so
        -- that no page is opened empty.
        if b.payload > 0 then
          assert c.open "payload with no open page";
          sum := c.bytes + b.payload;
          if sum >= PAGE_UNITS then
            assert !closed "two closes in one cycle";
            ClosePage(b.flow);
            closed := true;
            if sum > PAGE_UNITS | !b.last then
              OpenPage(b.flow, sum - PAGE_UNITS);
            end;
          else
            c.bytes := sum;
          end;
        end;

        if b.last & c.open then
          if c.segments = SEGMENT_LIMIT then
            assert !closed "two closes in one cycle";
            ClosePage(b.flow);
            closed := true;
          end;
        end;

        Touch(b.flow);
        update_flow := b.flow;
        update_current := true;
        update_live := !b.last;
        u_previous := true;
        if b.last then
          next_w1.valid := true;
          next_w1.flow := b.flow;
          next_w1.current := true;
          wrote := true;
        end;
      end;
    else
      u_previous := false;
      if !update_live then
        undefine update_flow;
        update_current := false;
      end;
    end;

    -- Sweep and FLOW_INIT, in step with U
    if sweep_u.valid then
      g := sweep_u.flow;
      if !InFlight(g, kind != 0, f) & !wrote & !closed
         & !(SKIP_OPEN_SEGMENT & MidSegment(g)) then
        if sweep_u.init then
          assert sweep_u.current "FLOW_INIT acts on a stale context";
          if reference[g].open then
            ClosePage(g);
          end;
          reference[g].synced := false;
          init_busy := false;
          undefine init_flow;
          Touch(g);
          next_w1.valid := true;
          next_w1.flow := g;
          next_w1.current := true;
        elsif idle & reference[g].open then
          assert sweep_u.current "sweep closes on a stale context";
          ClosePage(g);
          Touch(g);
          next_w1.valid := true;
          next_w1.flow := g;
          next_w1.current := true;
        end;
      end;
    end;

    -- A: a first beat reads the tables, otherwise the sweep or FLOW_INIT does
    ClearBeat(next_d);
    ClearSweep(next_sd);
    if kind != 0 then
      next_d.valid := true;
      next_d.first := kind = 1;
      next_d.last := last;
      next_d.flow := f;
      next_d.out_of_sequence := out_of_sequence;
      next_d.payload := payload;
      if kind = 1 then
        next_d.current := table_current[f];
      end;
      if last then
        in_segment := false;
        undefine segment_flow;
      else
        in_segment := true;
        segment_flow := f;
      end;
    end;
    if kind != 1 then
      next_sd.valid := true;
      if init_busy
         & !(sweep_d.valid & sweep_d.init)
         & !(sweep_u.valid & sweep_u.init) then
        next_sd.init := true;
        next_sd.flow := init_flow;
      else
        next_sd.init := false;
        next_sd.flow := sweep_next;
        sweep_next := (sweep_next + 1) % FLOWS;
      end;
      next_sd.current := table_current[next_sd.flow];
    end;

    -- Clock edge: the macro takes W2's word after the reads above
    if w_stage[2].valid then
      table_current[w_stage[2].flow] := w_stage[2].current;
    end;
    for i := LAST_STAGE to 2 by -1 do
      w_stage[i] := w_stage[i - 1];
    end;
    w_stage[1] := next_w1;
    u_stage := d_stage;
    d_stage := next_d;
    sweep_u := sweep_d;
    sweep_d := next_sd;
  end;

endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "a flow at rest has its own context in the table"
  forall f : FlowId do
    InFlight(f, false, 0) | MidSegment(f) | table_current[f]
  endforall;

invariant "every open page is the open page of its flow"
  forall p : PageId do
    status[p] = OPEN -> (reference[owner[p]].open & reference[owner[p]].page = p)
  endforall;

invariant "every flow's open page is marked open"
  forall f : FlowId do
    reference[f].open -> (status[reference[f].page] = OPEN & owner[reference[f].page] = f)
  endforall;

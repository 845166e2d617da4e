-- ============================================================================
-- context_pipeline.m
-- Context pipeline of one slice, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and variants
-- ----------------------------------------------------------------------------

const
  FLOWS             : 2;
  PAGES             : 2;
  PAGE_UNITS        : 2;
  SEGMENT_LIMIT     : 2;
  BEAT_UNITS        : 2;

  -- The pipeline as the specification first stated it: the macros written
  -- from W2 and the bypass compared in U, and the sweep's test made in U.
  FIRST_TEXT        : false;
  SWEEP_TEST_IN_U   : false;

  -- The sweep and FLOW_INIT pass over the flow of a segment whose lead beat
  -- has left U and whose last beat has not.
  SKIP_OPEN_SEGMENT : true;

  -- The sweep and FLOW_INIT also pass over a flow whose sweep or init is in
  -- U, because their read has missed its write-back.
  SKIP_OPERATION_U  : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

-- Every copy of a context in flight carries a bit that says whether it still
-- equals the context of one-at-a-time processing, which the model keeps as
-- the reference. Only the open flag is carried as data, because the sweep
-- and FLOW_INIT decide on it.

type
  FlowId : 0..FLOWS - 1;
  PageId : 0..PAGES - 1;
  Offset : 0..PAGE_UNITS - 1;
  Units  : 0..BEAT_UNITS;
  Stage  : 1..2;

  Context : record
    synced   : boolean;
    open     : boolean;
    page     : PageId;
    bytes    : Offset;
    segments : 0..SEGMENT_LIMIT;
  end;

  Beat : record
    valid           : boolean;
    lead            : boolean;
    last            : boolean;
    flow            : FlowId;
    out_of_sequence : boolean;
    payload         : Units;
    live            : boolean;
    current         : boolean;
  end;

  WriteBack : record
    valid   : boolean;
    flow    : FlowId;
    open    : boolean;
    current : boolean;
  end;

  Operation : record
    valid   : boolean;
    init    : boolean;
    flow    : FlowId;
    open    : boolean;
    current : boolean;
    passed  : boolean;
  end;

  PageStatus : enum { FREE, OPEN };

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  reference      : array [FlowId] of Context;
  table_current  : array [FlowId] of boolean;
  table_open     : array [FlowId] of boolean;
  d_stage        : Beat;
  u_stage        : Beat;
  update_flow    : FlowId;
  update_live    : boolean;
  update_current : boolean;
  u_previous     : boolean;
  w_stage        : array [Stage] of WriteBack;
  operation_d    : Operation;
  operation_u    : Operation;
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

procedure ClearOperation(var s : Operation);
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

procedure TouchBeat(var b : Beat; f : FlowId);
begin
  if b.valid & b.lead then
    if b.flow = f & !b.live then b.current := false; end;
  end;
end;

procedure TouchOperation(var s : Operation; f : FlowId);
begin
  if s.valid then
    if s.flow = f then s.current := false; end;
  end;
end;

-- A new context of flow f makes every older copy of it stale.
procedure Touch(f : FlowId);
begin
  table_current[f] := false;
  TouchBeat(d_stage, f);
  TouchBeat(u_stage, f);
  if !isundefined(update_flow) then
    if update_flow = f then update_current := false; end;
  end;
  for i : Stage do
    if w_stage[i].valid then
      if w_stage[i].flow = f then w_stage[i].current := false; end;
    end;
  end;
  TouchOperation(operation_d, f);
  TouchOperation(operation_u, f);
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

procedure OpenPage(f : FlowId);
begin
  reference[f].open := true;
  reference[f].page := PopPage(f);
  reference[f].bytes := 0;
  reference[f].segments := 0;
end;

-- A beat of flow f in A, D or U, or a write-back of f in W1 or W2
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
  for i : Stage do
    if w_stage[i].valid then
      if w_stage[i].flow = f then return true; end;
    end;
  end;
  return false;
end;

-- Segment taken at A whose last beat is not yet taken
function MidSegment(f : FlowId) : boolean;
begin
  if in_segment then
    if segment_flow = f then return true; end;
  end;
  return false;
end;

-- Segment whose lead beat has left U and whose last beat has not
function PastUpdate(f : FlowId) : boolean;
begin
  if update_live then
    if update_flow = f then return true; end;
  end;
  return false;
end;

function OperationInU(f : FlowId) : boolean;
begin
  if operation_u.valid then
    if operation_u.flow = f then return true; end;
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
    table_open[f] := false;
  end;
  ClearBeat(d_stage);
  ClearBeat(u_stage);
  undefine update_flow;
  update_live := false;
  update_current := false;
  u_previous := false;
  for i : Stage do
    ClearWriteBack(w_stage[i]);
  end;
  ClearOperation(operation_d);
  ClearOperation(operation_u);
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

-- kind 0: no lead beat in A, 1: lead beat of a segment, 2: its last beat
ruleset kind : 0..2; f : FlowId; out_of_sequence : boolean; payload : Units;
        last : boolean; idle : boolean do

  rule "cycle"
    (kind = 0 -> (f = 0 & !out_of_sequence & payload = 0 & !last))
    & (kind = 1 -> (!in_segment & payload < PAGE_UNITS))
    & (kind = 2 -> (MidSegment(f) & payload > 0 & last & !out_of_sequence))
  ==>
  var
    segment_open : boolean;
    closed       : boolean;
    wrote        : boolean;
    found        : boolean;
    fresh        : boolean;
    passed       : boolean;
    sum          : 0..PAGE_UNITS + BEAT_UNITS;
    write_stage  : Stage;
    g            : FlowId;
    next_w1      : WriteBack;
    next_d       : Beat;
    next_op      : Operation;
  begin
    ClearWriteBack(next_w1);
    segment_open := in_segment;
    closed := false;
    wrote := false;

    -- D: sweep and init test, registered into U
    if !SWEEP_TEST_IN_U & operation_d.valid then
      g := operation_d.flow;
      operation_d.passed := !InFlight(g, kind != 0, f)
                           & !(SKIP_OPEN_SEGMENT & PastUpdate(g))
                           & !(SKIP_OPERATION_U & OperationInU(g));
    end;

    -- U: the same-flow update
    if u_stage.valid then
      alias b : u_stage; c : reference[u_stage.flow] do
        if b.lead then
          if FIRST_TEXT then
            found := false;
            if u_previous then
              if update_flow = b.flow then
                fresh := update_current;
                found := true;
              end;
            end;
            for i : Stage do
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
          elsif b.live then
            assert update_flow = b.flow "bypass from another flow's update";
            fresh := update_current;
          else
            fresh := b.current;
          end;
          assert fresh "lead beat sees a stale context";

          if c.synced & b.out_of_sequence & c.open then
            ClosePage(b.flow);
            closed := true;
          end;
          if !c.open then
            OpenPage(b.flow);
          end;
          c.segments := c.segments + 1;
          c.synced := true;
        else
          assert update_live & update_flow = b.flow "next beat without its segment";
          assert update_current "next beat sees a stale context";
          if !c.open & b.payload > 0 then
            OpenPage(b.flow);
          end;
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
            if sum > PAGE_UNITS then
              OpenPage(b.flow);
              c.bytes := sum - PAGE_UNITS;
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
        u_previous := FIRST_TEXT;
        if b.last then
          next_w1.valid := true;
          next_w1.flow := b.flow;
          next_w1.open := c.open;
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

    -- U: sweep and FLOW_INIT, with no write-back of a beat
    if operation_u.valid then
      g := operation_u.flow;
      if SWEEP_TEST_IN_U then
        passed := !InFlight(g, kind != 0, f) & !closed
                 & !(SKIP_OPEN_SEGMENT & MidSegment(g));
      else
        passed := operation_u.passed;
      end;
      if passed & !wrote then
        if operation_u.init then
          assert operation_u.current | (!operation_u.open & !reference[g].open)
                 "FLOW_INIT acts on a stale context";
          if reference[g].open then
            ClosePage(g);
          end;
          reference[g].synced := false;
          init_busy := false;
          undefine init_flow;
          Touch(g);
          next_w1.valid := true;
          next_w1.flow := g;
          next_w1.open := false;
          next_w1.current := true;
        elsif idle & operation_u.open then
          assert operation_u.current "sweep closes on a stale context";
          ClosePage(g);
          Touch(g);
          next_w1.valid := true;
          next_w1.flow := g;
          next_w1.open := false;
          next_w1.current := true;
        end;
      end;
    end;

    -- D: bypass of a lead beat, newest first: U's last beat, W1, W2
    if !FIRST_TEXT & d_stage.valid then
      alias b : d_stage do
        if b.lead then
          if u_stage.valid then
            if u_stage.last & u_stage.flow = b.flow then
              b.live := true;
              undefine b.current;
            end;
          end;
          if !b.live then
            found := false;
            for i : Stage do
              if !found & w_stage[i].valid then
                if w_stage[i].flow = b.flow then
                  b.current := w_stage[i].current;
                  found := true;
                end;
              end;
            end;
          end;
        end;
      end;
    end;

    -- A: a lead beat reads the tables, otherwise the sweep or FLOW_INIT does
    ClearBeat(next_d);
    ClearOperation(next_op);
    if kind != 0 then
      next_d.valid := true;
      next_d.lead := kind = 1;
      next_d.last := last;
      next_d.flow := f;
      next_d.out_of_sequence := out_of_sequence;
      next_d.payload := payload;
      if kind = 1 then
        next_d.live := false;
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

    -- The ingress lets an init take the slot only with no segment open.
    if kind != 1 then
      next_op.valid := true;
      if init_busy & !segment_open
         & !(operation_d.valid & operation_d.init)
         & !(operation_u.valid & operation_u.init) then
        next_op.init := true;
        next_op.flow := init_flow;
      else
        next_op.init := false;
        next_op.flow := sweep_next;
        sweep_next := (sweep_next + 1) % FLOWS;
      end;
      next_op.current := table_current[next_op.flow];
      next_op.open := table_open[next_op.flow];
    end;

    -- Clock edge: the macros take the write after the reads above
    if FIRST_TEXT then
      write_stage := 2;
    else
      write_stage := 1;
    end;
    if w_stage[write_stage].valid then
      table_current[w_stage[write_stage].flow] := w_stage[write_stage].current;
      table_open[w_stage[write_stage].flow] := w_stage[write_stage].open;
    end;
    w_stage[2] := w_stage[1];
    w_stage[1] := next_w1;
    u_stage := d_stage;
    d_stage := next_d;
    operation_u := operation_d;
    operation_d := next_op;
  end;

endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "a flow at rest has its own context in the table"
  forall f : FlowId do
    InFlight(f, false, 0) | MidSegment(f) | PastUpdate(f) | table_current[f]
  endforall;

invariant "every open page is the open page of its flow"
  forall p : PageId do
    status[p] = OPEN -> (reference[owner[p]].open & reference[owner[p]].page = p)
  endforall;

invariant "every flow's open page is marked open"
  forall f : FlowId do
    reference[f].open -> (status[reference[f].page] = OPEN & owner[reference[f].page] = f)
  endforall;

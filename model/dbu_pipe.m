-- ============================================================================
-- dbu_pipe.m : slice bank pipelines and spill buffer by cycle
-- ============================================================================

-- ============================================================================
-- Sizes and design choices
-- ============================================================================

const
  SETS        : 2;
  WAYS        : 1;
  TAGS        : 1;
  CONTEXTS    : 2;
  SPILL_DEPTH : 2;

  -- Bounds that keep the run under five minutes. States with more operations
  -- in the two pipelines or more monitors held are not explored, and arms
  -- that change the kind of a held monitor are offered only when KIND_CHANGE
  -- is true.
  IN_FLIGHT   : 2;
  MONITORS    : 3;
  KIND_CHANGE : false;

  -- Setting one of these to false removes that bypass or ordering rule from
  -- the pipeline. Each such variant must end in a counterexample.
  SPILL_NEXT_STATE_SEARCH : true;
  SPILL_ALLOCATION_IN_WB  : true;
  ROW_BYPASS              : true;
  SPILL_BYPASS            : true;

type
  Bank     : 0..1;
  SetIndex : scalarset(SETS);
  Way      : 0..WAYS-1;
  Tag      : scalarset(TAGS);
  Context  : scalarset(CONTEXTS);
  Entry    : 0..SPILL_DEPTH-1;
  Action   : enum { ARM_WRITE, ARM_ACCESS, DISARM_MONITOR };
  Sequence : 0..3;

  -- WRITE fires on a device write only, ACCESS on a reading snoop as well
  Kind     : enum { WRITE, ACCESS };
  Class    : enum { DEVICE_WRITE, SNOOP_READ };
  Op       : enum { LOOKUP, ARM, DISARM };
  Status   : enum { ARMED, ARMED_SPILL, REFUSED, REMOVED, NOT_ARMED };
  Location : enum { NOWHERE, TABLE, SPILL };
  Step     : enum { UPDATE, ISSUE };

  Request : record
    op       : Op;
    set      : SetIndex;
    tag      : Tag;
    ctx      : Context;
    kind     : Kind;
    class    : Class;
    sequence : Sequence;
  end;

  Slot : record
    valid : boolean;
    tag   : Tag;
    ctx   : Context;
    kind  : Kind;
  end;

  Row : array [Way] of Slot;

  SpillSlot : record
    valid : boolean;
    bank  : Bank;
    set   : SetIndex;
    tag   : Tag;
    ctx   : Context;
    kind  : Kind;
  end;

  SpillTable : array [Entry] of SpillSlot;
  EntryFlags : array [Entry] of boolean;
  Wakes      : array [Context] of boolean;

  Head : record
    valid  : boolean;
    req    : Request;
    waited : 0..3;
  end;

  MatchStage : record
    valid       : boolean;
    req         : Request;
    spill_match : EntryFlags;
  end;

  WriteStage : record
    valid         : boolean;
    req           : Request;
    row_write     : boolean;
    row           : Row;
    spill_clear   : EntryFlags;
    spill_update  : boolean;
    update_entry  : Entry;
    spill_alloc   : boolean;
    alloc_found   : boolean;
    alloc_entry   : Entry;
    wake          : Wakes;
    status        : Status;
  end;

  Monitor : record
    location : Location;
    kind     : Kind;
  end;

var
  step         : Step;
  stall        : array [Bank] of boolean;
  spill_before : SpillTable;
  sram     : array [Bank] of array [SetIndex] of Row;
  spill    : SpillTable;
  head     : array [Bank] of Head;
  match    : array [Bank] of MatchStage;
  write    : array [Bank] of WriteStage;
  answered : array [Bank] of Sequence;
  monitor  : array [Bank] of array [SetIndex] of array [Tag] of array [Context] of Monitor;

-- ============================================================================
-- Functions
-- ============================================================================

function fires(kind : Kind; class : Class) : boolean;
begin
  return kind = ACCESS | class = DEVICE_WRITE;
end;

function lookup_request(set : SetIndex; tag : Tag; class : Class) : Request;
var
  request : Request;
begin
  undefine request;
  request.op := LOOKUP;
  request.set := set;
  request.tag := tag;
  request.class := class;
  return request;
end;

function monitor_request(set : SetIndex; tag : Tag; ctx : Context; action : Action) : Request;
var
  request : Request;
begin
  undefine request;
  request.set := set;
  request.tag := tag;
  request.ctx := ctx;
  switch action
  case ARM_WRITE:
    request.op := ARM;
    request.kind := WRITE;
  case ARM_ACCESS:
    request.op := ARM;
    request.kind := ACCESS;
  else
    request.op := DISARM;
  end;
  return request;
end;

-- Lookups compare bank, set and tag; arms and disarms compare the context too
function spill_compare(bank : Bank; request : Request; entry : SpillSlot) : boolean;
begin
  return entry.valid
       & entry.bank = bank
       & entry.set = request.set
       & entry.tag = request.tag
       & (request.op = LOOKUP | entry.ctx = request.ctx);
end;

function is_response(stage_valid : boolean; request : Request) : boolean;
begin
  return stage_valid & request.op != LOOKUP;
end;

function abstract_spill_count() : 0..SPILL_DEPTH;
var
  count : 0..SPILL_DEPTH;
begin
  count := 0;
  for b : Bank do for s : SetIndex do for t : Tag do for c : Context do
    if monitor[b][s][t][c].location = SPILL then
      assert count < SPILL_DEPTH "abstract spill over capacity";
      count := count + 1;
    end;
  end; end; end; end;
  return count;
end;

function abstract_table_count(b : Bank; s : SetIndex) : 0..WAYS;
var
  count : 0..WAYS;
begin
  count := 0;
  for t : Tag do for c : Context do
    if monitor[b][s][t][c].location = TABLE then
      assert count < WAYS "abstract set over capacity";
      count := count + 1;
    end;
  end; end;
  return count;
end;

-- ============================================================================
-- Abstract monitor set
-- ============================================================================

-- Apply the operation that leaves write-back to the abstract monitor set and
-- compare its wakes and status with the pipeline's. spill_free counts the
-- entries free before this edge less those that bank 0 takes at it.
procedure check_abstract(b : Bank; stage : WriteStage; var spill_free : 0..SPILL_DEPTH);
var
  request  : Request;
  expected : Status;
begin
  request := stage.req;

  switch request.op
  case LOOKUP:
    for c : Context do
      alias m : monitor[b][request.set][request.tag][c] do
        if m.location != NOWHERE & fires(m.kind, request.class) then
          assert stage.wake[c] "armed monitor not woken";
          m.location := NOWHERE;
          undefine m.kind;
        else
          assert !stage.wake[c] "wake without an armed monitor";
        end;
      end;
    end;

  case ARM:
    alias m : monitor[b][request.set][request.tag][request.ctx] do
      if m.location = TABLE then
        expected := ARMED;
        m.kind := request.kind;
      elsif m.location = SPILL then
        expected := ARMED_SPILL;
        m.kind := request.kind;
      elsif abstract_table_count(b, request.set) < WAYS then
        expected := ARMED;
        m.location := TABLE;
        m.kind := request.kind;
      elsif spill_free > 0 then
        expected := ARMED_SPILL;
        m.location := SPILL;
        m.kind := request.kind;
        spill_free := spill_free - 1;
      else
        expected := REFUSED;
      end;
    end;
    assert stage.status = expected "arm status differs from the monitor set";

  case DISARM:
    alias m : monitor[b][request.set][request.tag][request.ctx] do
      if m.location != NOWHERE then
        expected := REMOVED;
        m.location := NOWHERE;
        undefine m.kind;
      else
        expected := NOT_ARMED;
      end;
    end;
    assert stage.status = expected "disarm status differs from the monitor set";
  end;

  if request.op != LOOKUP then
    assert request.sequence = answered[b] "response out of order";
    answered[b] := (answered[b] + 1) % 4;
  end;
end;

-- ============================================================================
-- Match stage
-- ============================================================================

-- Decide the action of the operation in MT. next_spill and spill_written are
-- the spill buffer after this cycle's write-back updates of both banks.
procedure match_stage(b : Bank; next_spill : SpillTable; spill_written : EntryFlags;
                      var mt_taken : EntryFlags; var result : WriteStage);
var
  request  : Request;
  row      : Row;
  hit      : EntryFlags;
  content  : SpillTable;
  done     : boolean;
begin
  undefine result;
  result.valid := match[b].valid;
  if !match[b].valid then
    return;
  end;

  request := match[b].req;
  result.req := request;
  result.row_write := false;
  result.spill_update := false;
  result.spill_alloc := false;
  for e : Entry do
    result.spill_clear[e] := false;
  end;
  for c : Context do
    result.wake[c] := false;
  end;

  -- row, with bypass from write-back
  if ROW_BYPASS & write[b].valid & write[b].row_write & write[b].req.set = request.set then
    row := write[b].row;
  else
    row := sram[b][request.set];
  end;

  -- spill search result, with bypass by entry
  for e : Entry do
    if SPILL_BYPASS & spill_written[e] then
      content[e] := next_spill[e];
      hit[e] := spill_compare(b, request, next_spill[e]);
    else
      content[e] := spill[e];
      hit[e] := match[b].spill_match[e];
    end;
  end;

  switch request.op
  case LOOKUP:
    for w : Way do
      if row[w].valid & row[w].tag = request.tag & fires(row[w].kind, request.class) then
        result.wake[row[w].ctx] := true;
        undefine row[w];
        row[w].valid := false;
        result.row_write := true;
      end;
    end;
    for e : Entry do
      if hit[e] & fires(content[e].kind, request.class) then
        result.wake[content[e].ctx] := true;
        result.spill_clear[e] := true;
      end;
    end;

  case ARM:
    done := false;
    for w : Way do
      if !done & row[w].valid & row[w].tag = request.tag & row[w].ctx = request.ctx then
        row[w].kind := request.kind;
        result.row_write := true;
        result.status := ARMED;
        done := true;
      end;
    end;
    for e : Entry do
      if !done & hit[e] then
        result.spill_update := true;
        result.update_entry := e;
        result.status := ARMED_SPILL;
        done := true;
      end;
    end;
    for w : Way do
      if !done & !row[w].valid then
        row[w].valid := true;
        row[w].tag := request.tag;
        row[w].ctx := request.ctx;
        row[w].kind := request.kind;
        result.row_write := true;
        result.status := ARMED;
        done := true;
      end;
    end;
    if !done then
      result.spill_alloc := true;
      if !SPILL_ALLOCATION_IN_WB then
        -- entry chosen from the valid bits seen in MT, for the mutation only
        result.alloc_found := false;
        for e : Entry do
          if !result.alloc_found & !spill[e].valid & !mt_taken[e] then
            result.alloc_found := true;
            result.alloc_entry := e;
            mt_taken[e] := true;
          end;
        end;
      end;
    end;

  case DISARM:
    result.status := NOT_ARMED;
    for w : Way do
      if row[w].valid & row[w].tag = request.tag & row[w].ctx = request.ctx then
        undefine row[w];
        row[w].valid := false;
        result.row_write := true;
        result.status := REMOVED;
      end;
    end;
    for e : Entry do
      if hit[e] then
        result.spill_clear[e] := true;
        result.status := REMOVED;
      end;
    end;
  end;

  if result.row_write then
    result.row := row;
  end;
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

-- The clock edge is split in two steps, so that the work that does not
-- depend on the new requests is done once for all of them. Write-back and
-- match register first, then the read stage issues into the empty MT.
rule "clock edge, write-back and match"
  step = UPDATE
==>
var
  next_sram     : array [Bank] of array [SetIndex] of Row;
  next_spill    : SpillTable;
  spill_written : EntryFlags;
  wb_taken      : EntryFlags;
  mt_taken      : EntryFlags;
  spill_free    : 0..SPILL_DEPTH;
  found         : boolean;
  next_write    : array [Bank] of WriteStage;
begin
  next_sram := sram;
  next_spill := spill;
  spill_free := SPILL_DEPTH - abstract_spill_count();
  for e : Entry do
    spill_written[e] := false;
    wb_taken[e] := false;
    mt_taken[e] := false;
  end;

  -- write-back, bank 0 first
  for b : Bank do
    alias stage : write[b] do
      if stage.valid then
        if stage.row_write then
          next_sram[b][stage.req.set] := stage.row;
        end;

        for e : Entry do
          if stage.spill_clear[e] then
            undefine next_spill[e];
            next_spill[e].valid := false;
            spill_written[e] := true;
          end;
        end;

        if stage.spill_update then
          next_spill[stage.update_entry].kind := stage.req.kind;
          spill_written[stage.update_entry] := true;
        end;

        if stage.spill_alloc then
          if SPILL_ALLOCATION_IN_WB then
            -- live valid bits, bank 0 before bank 1
            found := false;
            for e : Entry do
              if !found & !spill[e].valid & !wb_taken[e] then
                found := true;
                stage.alloc_entry := e;
              end;
            end;
            stage.alloc_found := found;
          end;
          if stage.alloc_found then
            wb_taken[stage.alloc_entry] := true;
            alias slot : next_spill[stage.alloc_entry] do
              slot.valid := true;
              slot.bank := b;
              slot.set := stage.req.set;
              slot.tag := stage.req.tag;
              slot.ctx := stage.req.ctx;
              slot.kind := stage.req.kind;
            end;
            spill_written[stage.alloc_entry] := true;
            stage.status := ARMED_SPILL;
          else
            stage.status := REFUSED;
          end;
        end;

        check_abstract(b, stage, spill_free);
      end;
    end;
  end;

  -- match, with bypasses from this cycle's write-back
  for b : Bank do
    match_stage(b, next_spill, spill_written, mt_taken, next_write[b]);
  end;

  -- register
  for b : Bank do
    stall[b] := write[b].valid & write[b].row_write;
    undefine match[b];
    match[b].valid := false;
  end;
  if !SPILL_NEXT_STATE_SEARCH then
    spill_before := spill;
  end;
  sram := next_sram;
  spill := next_spill;
  write := next_write;
  step := ISSUE;
end;

-- The read stage of each bank takes the head of its input FIFO unless the
-- bank was written at this edge. present0 and present1 say whether a new
-- request reaches an empty head.
procedure issue(present0 : boolean; request0 : Request; present1 : boolean; request1 : Request);
var
  request   : Request;
  presented : boolean;
  pending   : 0..4;
begin
  for b : Bank do
    if head[b].valid then
      request := head[b].req;
      presented := true;
    elsif b = 0 & present0 then
      request := request0;
      presented := true;
    elsif b = 1 & present1 then
      request := request1;
      presented := true;
    else
      presented := false;
    end;

    if presented & stall[b] then
      if head[b].valid then
        head[b].waited := head[b].waited + 1;
      else
        head[b].valid := true;
        head[b].req := request;
        head[b].waited := 1;
      end;
    elsif presented then
      if request.op != LOOKUP then
        -- answered already counts this edge's write-back
        pending := answered[b];
        if is_response(write[b].valid, write[b].req) then
          pending := pending + 1;
        end;
        request.sequence := pending % 4;
      end;
      match[b].valid := true;
      match[b].req := request;
      for e : Entry do
        if SPILL_NEXT_STATE_SEARCH then
          match[b].spill_match[e] := spill_compare(b, request, spill[e]);
        else
          match[b].spill_match[e] := spill_compare(b, request, spill_before[e]);
        end;
      end;
      undefine head[b];
      head[b].valid := false;
    end;

    -- Sequence numbers only matter relative to the requests in flight, so
    -- restart them when a bank has none, to keep the state space small.
    if !is_response(match[b].valid, match[b].req) & !is_response(write[b].valid, write[b].req) then
      answered[b] := 0;
    end;
  end;

  undefine stall;
  undefine spill_before;
  step := UPDATE;
end;

-- ============================================================================
-- Requests offered to the two banks
-- ============================================================================

-- Arms of kind ACCESS are offered only when kind changes are checked
function offered(action : Action) : boolean;
begin
  return KIND_CHANGE | action != ARM_ACCESS;
end;

rule "neither bank"
  step = ISSUE
==>
var
  none : Request;
begin
  undefine none;
  issue(false, none, false, none);
end;

ruleset s0 : SetIndex; t0 : Tag; k0 : Class do
  rule "lookup at bank 0"
    step = ISSUE & !head[0].valid
  ==>
  var
    none : Request;
  begin
    undefine none;
    issue(true, lookup_request(s0, t0, k0), false, none);
  end;
end;

ruleset s0 : SetIndex; t0 : Tag; c0 : Context; a0 : Action do
  rule "arm or disarm at bank 0"
    step = ISSUE & !head[0].valid & offered(a0)
  ==>
  var
    none : Request;
  begin
    undefine none;
    issue(true, monitor_request(s0, t0, c0, a0), false, none);
  end;
end;

ruleset s1 : SetIndex; t1 : Tag; k1 : Class do
  rule "lookup at bank 1"
    step = ISSUE & !head[1].valid
  ==>
  var
    none : Request;
  begin
    undefine none;
    issue(false, none, true, lookup_request(s1, t1, k1));
  end;
end;

ruleset s1 : SetIndex; t1 : Tag; c1 : Context; a1 : Action do
  rule "arm or disarm at bank 1"
    step = ISSUE & !head[1].valid & offered(a1)
  ==>
  var
    none : Request;
  begin
    undefine none;
    issue(false, none, true, monitor_request(s1, t1, c1, a1));
  end;
end;

ruleset s0 : SetIndex; t0 : Tag; k0 : Class; s1 : SetIndex; t1 : Tag; k1 : Class do
  rule "lookups at both banks"
    step = ISSUE & !head[0].valid & !head[1].valid
  ==>
  begin
    issue(true, lookup_request(s0, t0, k0), true, lookup_request(s1, t1, k1));
  end;
end;

ruleset s0 : SetIndex; t0 : Tag; k0 : Class; s1 : SetIndex; t1 : Tag; c1 : Context; a1 : Action do
  rule "lookup at bank 0, arm or disarm at bank 1"
    step = ISSUE & !head[0].valid & !head[1].valid & offered(a1)
  ==>
  begin
    issue(true, lookup_request(s0, t0, k0), true, monitor_request(s1, t1, c1, a1));
  end;
end;

ruleset s0 : SetIndex; t0 : Tag; c0 : Context; a0 : Action; s1 : SetIndex; t1 : Tag; k1 : Class do
  rule "arm or disarm at bank 0, lookup at bank 1"
    step = ISSUE & !head[0].valid & !head[1].valid & offered(a0)
  ==>
  begin
    issue(true, monitor_request(s0, t0, c0, a0), true, lookup_request(s1, t1, k1));
  end;
end;

ruleset s0 : SetIndex; t0 : Tag; c0 : Context; a0 : Action; s1 : SetIndex; t1 : Tag; c1 : Context; a1 : Action do
  rule "arms or disarms at both banks"
    step = ISSUE & !head[0].valid & !head[1].valid & offered(a0) & offered(a1)
  ==>
  begin
    issue(true, monitor_request(s0, t0, c0, a0), true, monitor_request(s1, t1, c1, a1));
  end;
end;

-- ============================================================================
-- Start and properties
-- ============================================================================

startstate "reset"
begin
  step := UPDATE;
  undefine stall;
  undefine spill_before;
  for b : Bank do
    for s : SetIndex do
      for w : Way do
        undefine sram[b][s][w];
        sram[b][s][w].valid := false;
      end;
      for t : Tag do
        for c : Context do
          undefine monitor[b][s][t][c];
          monitor[b][s][t][c].location := NOWHERE;
        end;
      end;
    end;
    undefine head[b];
    head[b].valid := false;
    undefine match[b];
    match[b].valid := false;
    undefine write[b];
    write[b].valid := false;
    answered[b] := 0;
  end;
  for e : Entry do
    undefine spill[e];
    spill[e].valid := false;
  end;
end;

-- Table and spill contents equal the abstract monitor set
invariant "table and spill hold the monitor set"
  forall b : Bank do forall s : SetIndex do forall t : Tag do forall c : Context do
    (exists w : Way do
       sram[b][s][w].valid & sram[b][s][w].tag = t & sram[b][s][w].ctx = c
     endexists)
    =
    (monitor[b][s][t][c].location = TABLE)
  endforall endforall endforall endforall;

invariant "spill holds the spilled monitors"
  forall b : Bank do forall s : SetIndex do forall t : Tag do forall c : Context do
    (exists e : Entry do
       spill[e].valid & spill[e].bank = b & spill[e].set = s & spill[e].tag = t & spill[e].ctx = c
     endexists)
    =
    (monitor[b][s][t][c].location = SPILL)
  endforall endforall endforall endforall;

invariant "monitor held once with its kind"
  forall b : Bank do forall s : SetIndex do
    forall w : Way do
      sram[b][s][w].valid ->
        (monitor[b][s][sram[b][s][w].tag][sram[b][s][w].ctx].location = TABLE
         & monitor[b][s][sram[b][s][w].tag][sram[b][s][w].ctx].kind = sram[b][s][w].kind
         & forall v : Way do
             (v != w & sram[b][s][v].valid) ->
               !(sram[b][s][v].tag = sram[b][s][w].tag & sram[b][s][v].ctx = sram[b][s][w].ctx)
           endforall)
    endforall
  endforall endforall;

invariant "spill entry held once with its kind"
  forall e : Entry do
    spill[e].valid ->
      (monitor[spill[e].bank][spill[e].set][spill[e].tag][spill[e].ctx].location = SPILL
       & monitor[spill[e].bank][spill[e].set][spill[e].tag][spill[e].ctx].kind = spill[e].kind
       & forall f : Entry do
           (f != e & spill[f].valid) ->
             !(spill[f].bank = spill[e].bank & spill[f].set = spill[e].set
               & spill[f].tag = spill[e].tag & spill[f].ctx = spill[e].ctx)
         endforall)
  endforall;

-- Operations in the RD, MT and WB stages of both banks together
function in_flight() : 0..6;
var
  count : 0..6;
begin
  count := 0;
  for b : Bank do
    if head[b].valid then count := count + 1; end;
    if match[b].valid then count := count + 1; end;
    if write[b].valid then count := count + 1; end;
  end;
  return count;
end;

assume "operations in flight" in_flight() <= IN_FLIGHT;

function monitors_held() : 0..2 * SETS * TAGS * CONTEXTS;
var
  count : 0..2 * SETS * TAGS * CONTEXTS;
begin
  count := 0;
  for b : Bank do for s : SetIndex do for t : Tag do for c : Context do
    if monitor[b][s][t][c].location != NOWHERE then
      count := count + 1;
    end;
  end; end; end; end;
  return count;
end;

assume "monitors held" monitors_held() <= MONITORS;

-- A request held at the input waits for at most two write-backs
invariant "input head is not starved"
  forall b : Bank do
    head[b].valid -> head[b].waited <= 2
  endforall;

-- ============================================================================
-- dbu_msg.m : arm, lookup, response and wake messages
-- ============================================================================

-- ============================================================================
-- Sizes and design choices
-- ============================================================================

const
  CONTEXTS     : 2;
  LINES        : 2;
  WAYS         : 1;
  SPILL_DEPTH  : 1;
  ARM_SLOTS    : 3;
  LOOKUP_SLOTS : 3;

  -- Setting one of these to false removes that rule from the unit. Each such
  -- variant must end in a counterexample.
  WAKE_WITHHELD         : true;
  DISARM_SEARCHES_SPILL : true;

type
  Context    : scalarset(CONTEXTS);
  Line       : scalarset(LINES);
  LookupSlot : scalarset(LOOKUP_SLOTS);
  Way        : 0..WAYS-1;
  Entry      : 0..SPILL_DEPTH-1;
  QueueIndex : 0..ARM_SLOTS-1;

  Kind   : enum { WRITE, DEVICE, HOST, ACCESS };
  Class  : enum { DEVICE_WRITE, SNOOP_INVALIDATE, SNOOP_READ };
  Status : enum { ARMED, ARMED_SPILL, REFUSED, REMOVED, NOT_ARMED };
  Op     : enum { ARM, DISARM };
  Phase  : enum { IDLE, ARMING, SLEEPING, DISARMING, WAKE_DUE };

  Slot : record
    valid : boolean;
    line  : Line;
    ctx   : Context;
    kind  : Kind;
  end;

  -- engine context as the scheduler sees it
  Engine : record
    phase : Phase;
    line  : Line;
    kind  : Kind;
  end;

  -- arm or disarm from acceptance until its response is presented
  Pending : record
    op       : Op;
    ctx      : Context;
    line     : Line;
    kind     : Kind;
    answered : boolean;
    status   : Status;
  end;

  Lookup : record
    valid : boolean;
    line  : Line;
    class : Class;
    owed  : array [Context] of boolean;
  end;

  Monitor : record
    held : boolean;
    kind : Kind;
  end;

var
  engine  : array [Context] of Engine;
  pending : array [QueueIndex] of Pending;
  count   : 0..ARM_SLOTS;
  lookup  : array [LookupSlot] of Lookup;
  table   : array [Way] of Slot;
  spill   : array [Entry] of Slot;
  ready   : array [Context] of boolean;

  -- abstract monitor set and the history of each context's last arm
  monitor : array [Line] of array [Context] of Monitor;
  fired   : array [Context] of boolean;
  refused : array [Context] of boolean;

-- ============================================================================
-- Functions
-- ============================================================================

function fires(kind : Kind; class : Class) : boolean;
begin
  switch kind
  case WRITE:  return class != SNOOP_READ;
  case DEVICE: return class = DEVICE_WRITE;
  case HOST:   return class = SNOOP_INVALIDATE;
  else         return true;
  end;
end;

function withheld(c : Context) : boolean;
begin
  return exists i : QueueIndex do i < count & pending[i].ctx = c endexists;
end;

function monitors_held() : 0..LINES * CONTEXTS;
var
  held : 0..LINES * CONTEXTS;
begin
  held := 0;
  for l : Line do for c : Context do
    if monitor[l][c].held then
      held := held + 1;
    end;
  end; end;
  return held;
end;

procedure clear_slot(var slot : Slot);
begin
  undefine slot;
  slot.valid := false;
end;

procedure fill_slot(var slot : Slot; l : Line; c : Context; k : Kind);
begin
  slot.valid := true;
  slot.line := l;
  slot.ctx := c;
  slot.kind := k;
end;

procedure accept(op : Op; c : Context; l : Line; k : Kind);
begin
  undefine pending[count];
  pending[count].op := op;
  pending[count].ctx := c;
  pending[count].line := l;
  if op = ARM then
    pending[count].kind := k;
  end;
  pending[count].answered := false;
  count := count + 1;
end;

-- ============================================================================
-- Engine contexts
-- ============================================================================

ruleset c : Context; l : Line; k : Kind do
  rule "engine arms a line and sleeps"
    engine[c].phase = IDLE & count < ARM_SLOTS
  ==>
  begin
    accept(ARM, c, l, k);
    engine[c].phase := ARMING;
    engine[c].line := l;
    engine[c].kind := k;
    fired[c] := false;
    refused[c] := false;
  end;
end;

ruleset c : Context do
  rule "engine disarms its monitor"
    engine[c].phase = SLEEPING & count < ARM_SLOTS
  ==>
  var
    k : Kind;
  begin
    undefine k;
    accept(DISARM, c, engine[c].line, k);
    engine[c].phase := DISARMING;

    -- the disarm and any lookup still in flight may meet in either order
    for i : LookupSlot do
      if lookup[i].valid then
        lookup[i].owed[c] := false;
      end;
    end;
  end;
end;

-- ============================================================================
-- Observed writes
-- ============================================================================

-- A lookup accepted after the arm's response was presented must see the arm.
ruleset i : LookupSlot; l : Line; k : Class do
  rule "lookup accepted"
    !lookup[i].valid
  ==>
  begin
    lookup[i].valid := true;
    lookup[i].line := l;
    lookup[i].class := k;
    for c : Context do
      lookup[i].owed[c] := engine[c].phase = SLEEPING
                         & engine[c].line = l
                         & fires(engine[c].kind, k)
                         & !fired[c];
    end;
  end;
end;

-- ============================================================================
-- Bank
-- ============================================================================

rule "bank takes the oldest arm or disarm"
  exists i : QueueIndex do i < count & !pending[i].answered endexists
==>
var
  oldest   : QueueIndex;
  found    : boolean;
  held     : boolean;
  status   : Status;
  way_free : boolean;
  free_way : Way;
  entry    : Entry;
  capacity : boolean;
begin
  found := false;
  for i : QueueIndex do
    if !found & i < count & !pending[i].answered then
      oldest := i;
      found := true;
    end;
  end;

  alias request : pending[oldest] do
  alias m : monitor[request.line][request.ctx] do
    capacity := monitors_held() < WAYS + SPILL_DEPTH;
    held := m.held;

    if request.op = ARM then
      status := REFUSED;
      for w : Way do
        if status = REFUSED & table[w].valid & table[w].line = request.line & table[w].ctx = request.ctx then
          table[w].kind := request.kind;
          status := ARMED;
        end;
      end;
      for e : Entry do
        if status = REFUSED & spill[e].valid & spill[e].line = request.line & spill[e].ctx = request.ctx then
          spill[e].kind := request.kind;
          status := ARMED_SPILL;
        end;
      end;
      way_free := false;
      for w : Way do
        if !way_free & !table[w].valid then
          way_free := true;
          free_way := w;
        end;
      end;
      if status = REFUSED & way_free then
        fill_slot(table[free_way], request.line, request.ctx, request.kind);
        status := ARMED;
      end;
      for e : Entry do
        if status = REFUSED & !spill[e].valid then
          fill_slot(spill[e], request.line, request.ctx, request.kind);
          status := ARMED_SPILL;
        end;
      end;

      assert (status = REFUSED) = (!held & !capacity) "arm refused with room, or stored without";
      if status = REFUSED then
        refused[request.ctx] := true;
      else
        m.held := true;
        m.kind := request.kind;
      end;

    else
      status := NOT_ARMED;
      for w : Way do
        if table[w].valid & table[w].line = request.line & table[w].ctx = request.ctx then
          clear_slot(table[w]);
          status := REMOVED;
        end;
      end;
      if DISARM_SEARCHES_SPILL then
        for e : Entry do
          if spill[e].valid & spill[e].line = request.line & spill[e].ctx = request.ctx then
            clear_slot(spill[e]);
            status := REMOVED;
          end;
        end;
      end;
      undefine m;
      m.held := false;
    end;

    request.answered := true;
    request.status := status;
  end;
  end;
end;

ruleset i : LookupSlot do
  rule "bank takes a lookup"
    lookup[i].valid
  ==>
  var
    woken : array [Context] of boolean;
  begin
    for c : Context do
      woken[c] := false;
    end;

    alias request : lookup[i] do
      -- clear every monitor of the line that this class fires
      for w : Way do
        if table[w].valid & table[w].line = request.line & fires(table[w].kind, request.class) then
          woken[table[w].ctx] := true;
          clear_slot(table[w]);
        end;
      end;
      for e : Entry do
        if spill[e].valid & spill[e].line = request.line & fires(spill[e].kind, request.class) then
          woken[spill[e].ctx] := true;
          clear_slot(spill[e]);
        end;
      end;

      for c : Context do
        alias m : monitor[request.line][c] do
          assert woken[c] = (m.held & fires(m.kind, request.class)) "wakes differ from the monitor set";
          assert !request.owed[c] | woken[c] "wake lost for a lookup after the arm response";
          if woken[c] then
            assert !fired[c] "monitor fired twice";
            assert !refused[c] "refused arm fired";
            fired[c] := true;
            ready[c] := true;
            undefine m;
            m.held := false;
          end;
        end;
      end;
    end;

    undefine lookup[i];
    lookup[i].valid := false;

    -- a monitor that has fired owes nothing to the lookups behind it
    for j : LookupSlot do
      if lookup[j].valid then
        for c : Context do
          if woken[c] then
            lookup[j].owed[c] := false;
          end;
        end;
      end;
    end;
  end;
end;

-- ============================================================================
-- Arm ordering and ready bitmap
-- ============================================================================

rule "response presented"
  count > 0 & pending[0].answered
==>
begin
  alias response : pending[0] do
  alias e : engine[response.ctx] do
    assert response.line = e.line "response for another line";
    if response.op = ARM then
      assert e.phase = ARMING "arm response not expected";
      switch response.status
      case ARMED, ARMED_SPILL:
        e.phase := SLEEPING;
      case REFUSED:
        e.phase := IDLE;
        undefine e.line;
        undefine e.kind;
      else
        error "arm answered with a disarm status";
      end;
    else
      assert e.phase = DISARMING "disarm response not expected";
      switch response.status
      case REMOVED:
        e.phase := IDLE;
        undefine e.line;
        undefine e.kind;
      case NOT_ARMED:
        e.phase := WAKE_DUE;
      else
        error "disarm answered with an arm status";
      end;
    end;
  end;
  end;

  for i : QueueIndex do
    if i + 1 < count then
      pending[i] := pending[i + 1];
    end;
  end;
  count := count - 1;
  undefine pending[count];
end;

ruleset c : Context do
  rule "wake handed off"
    ready[c] & (!WAKE_WITHHELD | !withheld(c))
  ==>
  begin
    alias e : engine[c] do
      assert e.phase = SLEEPING | e.phase = WAKE_DUE "wake not expected";
      e.phase := IDLE;
      undefine e.line;
      undefine e.kind;
    end;
    ready[c] := false;
  end;
end;

-- ============================================================================
-- Start and properties
-- ============================================================================

startstate "reset"
begin
  for c : Context do
    undefine engine[c];
    engine[c].phase := IDLE;
    ready[c] := false;
    fired[c] := false;
    refused[c] := false;
  end;
  undefine pending;
  count := 0;
  for i : LookupSlot do
    undefine lookup[i];
    lookup[i].valid := false;
  end;
  for w : Way do
    clear_slot(table[w]);
  end;
  for e : Entry do
    clear_slot(spill[e]);
  end;
  for l : Line do
    for c : Context do
      undefine monitor[l][c];
      monitor[l][c].held := false;
    end;
  end;
end;

invariant "table and spill hold the monitor set"
  forall l : Line do forall c : Context do
    ((exists w : Way do table[w].valid & table[w].line = l & table[w].ctx = c endexists)
     | (exists e : Entry do spill[e].valid & spill[e].line = l & spill[e].ctx = c endexists))
    = monitor[l][c].held
  endforall endforall;

invariant "monitor held once with its kind"
  (forall w : Way do
     table[w].valid ->
       (monitor[table[w].line][table[w].ctx].kind = table[w].kind
        & forall e : Entry do
            !(spill[e].valid & spill[e].line = table[w].line & spill[e].ctx = table[w].ctx)
          endforall)
   endforall)
  & (forall e : Entry do
       spill[e].valid -> monitor[spill[e].line][spill[e].ctx].kind = spill[e].kind
     endforall);

-- Every waiting context has something in flight that will answer or wake it
invariant "sleeping context keeps a monitor or a wake"
  forall c : Context do
    engine[c].phase = SLEEPING -> (monitor[engine[c].line][c].held | ready[c])
  endforall;

invariant "NOT_ARMED is followed by a wake"
  forall c : Context do
    engine[c].phase = WAKE_DUE -> ready[c]
  endforall;

invariant "request in flight while waiting for a response"
  forall c : Context do
    (engine[c].phase = ARMING | engine[c].phase = DISARMING) -> withheld(c)
  endforall;

invariant "idle context has no monitor and no wake"
  forall c : Context do
    engine[c].phase = IDLE ->
      (!ready[c] & forall l : Line do !monitor[l][c].held endforall)
  endforall;

liveness "every context can return to idle"
  count = 0 & forall c : Context do engine[c].phase = IDLE endforall;

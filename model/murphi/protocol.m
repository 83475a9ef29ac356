-- Visalia-CQ home bank at message level: two host cores, one bank, two lines

const
  CORE_COUNT: 2;
  LINE_COUNT: 2;
  ENTRY_COUNT: 2;
  TRACKER_COUNT: 1;
  POOL_COUNT: 1;
  AGE_MAX: 2;
  RESET_MAX: 1;
  -- Evict and requests outside the window are left out to keep the run
  -- within five minutes. POOL_FOR_ERRORS needs OUTSIDE_MAX 1.
  OUTSIDE_MAX: 0;
  EVICT_MAX: 0;
  POST_MAX: 2;

  -- Each switch set to false brings back a counterexample of the model document.
  POOL_FOR_ERRORS: true;
  REPLAY_RECHECKS: true;
  CREDIT_AT_FREE: true;
  HOST_DROPS_RACED_DATA: true;
  STALE_RECOVERY: true;

type
  Core: scalarset(CORE_COUNT);
  Line: scalarset(LINE_COUNT);
  Entry: scalarset(ENTRY_COUNT);
  Tracker: 0..TRACKER_COUNT-1;
  PoolSlot: 0..POOL_COUNT-1;
  -- data version as writes since it was read, 0 being the line as it is now
  Age: 0..AGE_MAX;
  ParkIndex: 0..CORE_COUNT-1;
  ParkCount: 0..CORE_COUNT;

  Opcode: enum { ReadShared, ReadOnce };

  -- has_dbid is false for the DBID 0 of a response without ExpCompAck
  Dbid: record
    has_dbid: boolean;
    pool: boolean;
    tracker: Tracker;
    slot: PoolSlot;
  end;

  -- host side, one transaction per core
  HostCopy: record
    shared: boolean;
    age: Age;
  end;

  HostTransaction: record
    state: enum { Idle, WaitShared, WaitOnce, WaitEvict, WaitError };
    line: Line;
    expack: boolean;
    snooped: boolean;
  end;

  -- channel slots
  RequestSlot: record
    valid: boolean;
    opcode: Opcode;
    line: Line;
    expack: boolean;
  end;

  ResponseSlot: record
    valid: boolean;
    kind: enum { CompData, Comp, CompError };
    age: Age;
    shared: boolean;
    dbid: Dbid;
  end;

  SnoopSlot: record
    valid: boolean;
    entry: Entry;
  end;

  CompAckSlot: record
    valid: boolean;
    dbid: Dbid;
  end;

  -- home side
  ParkedRead: record
    core: Core;
    opcode: Opcode;
    expack: boolean;
  end;

  PendingEntry: record
    state: enum { Free, Live, Draining };
    recovery: boolean;
    line: Line;
    outstanding: array[Core] of boolean;
    snooped: array[Core] of boolean;
    parked_count: ParkCount;
    parked: array[ParkIndex] of ParkedRead;
  end;

  TrackerEntry: record
    valid: boolean;
    core: Core;
    line: Line;
    shared: boolean;
  end;

  PoolEntry: record
    valid: boolean;
    core: Core;
  end;

var
  copies: array[Core] of array[Line] of HostCopy;
  transaction: array[Core] of HostTransaction;

  request: array[Core] of RequestSlot;
  response: array[Core] of ResponseSlot;
  snoop: array[Core] of array[Line] of SnoopSlot;
  snoop_response: array[Core] of array[Line] of SnoopSlot;
  compack: array[Core] of CompAckSlot;

  sharers: array[Line] of array[Core] of boolean;
  entries: array[Entry] of PendingEntry;
  trackers: array[Tracker] of TrackerEntry;
  pool: array[PoolSlot] of PoolEntry;
  credits: 0..ENTRY_COUNT;

  -- lines that no pending entry has released since the last core reset
  stale: array[Line] of boolean;
  resets: 0..RESET_MAX;
  outside_requests: 0..OUTSIDE_MAX;
  evicts: 0..EVICT_MAX;
  posts: 0..POST_MAX;

-- queries

function live_entry_exists(l: Line): boolean;
begin
  return exists e: Entry do entries[e].state = Live & entries[e].line = l end;
end;

function free_tracker_exists(): boolean;
begin
  return exists t: Tracker do !trackers[t].valid end;
end;

function free_pool_exists(): boolean;
begin
  return exists p: PoolSlot do !pool[p].valid end;
end;

function any_sharer(l: Line): boolean;
begin
  return exists c: Core do sharers[l][c] end;
end;

function snoop_blocked(c: Core; l: Line): boolean;
begin
  return exists t: Tracker do
    trackers[t].valid & trackers[t].shared & trackers[t].core = c & trackers[t].line = l
  end;
end;

function drops_data(c: Core): boolean;
begin
  return HOST_DROPS_RACED_DATA & transaction[c].snooped & !transaction[c].expack;
end;

-- CompData SC on its way to a core that will keep it
function data_kept(c: Core; l: Line): boolean;
begin
  return transaction[c].state = WaitShared & transaction[c].line = l
       & response[c].valid & response[c].kind = CompData & !drops_data(c);
end;

function copy_held(c: Core; l: Line): boolean;
begin
  return copies[c][l].shared | data_kept(c, l);
end;

function copy_age(c: Core; l: Line): Age;
begin
  if copies[c][l].shared then
    return copies[c][l].age;
  end;
  return response[c].age;
end;

-- One entry is kept back from the post engine for recovery.
function post_credits(): 0..ENTRY_COUNT;
begin
  if STALE_RECOVERY then
    return ENTRY_COUNT - 1;
  end;
  return ENTRY_COUNT;
end;

function write_entries(): 0..ENTRY_COUNT;
var n: 0..ENTRY_COUNT;
begin
  n := 0;
  for e: Entry do
    if entries[e].state != Free & !entries[e].recovery then
      n := n + 1;
    end;
  end;
  return n;
end;

function recovery_held(): boolean;
begin
  return exists e: Entry do entries[e].state != Free & entries[e].recovery end;
end;

function recovers(l: Line): boolean;
begin
  return STALE_RECOVERY & stale[l];
end;

function older_copy_held(l: Line): boolean;
begin
  return exists c: Core do copy_held(c, l) & copy_age(c, l) > 0 end;
end;

-- home actions

procedure serve(c: Core; l: Line; opcode: Opcode; expack: boolean);
var dbid: Dbid;
begin
  undefine dbid;
  dbid.has_dbid := expack;
  if expack then
    dbid.pool := false;
    for t: Tracker do
      if !trackers[t].valid & isundefined(dbid.tracker) then
        dbid.tracker := t;
      end;
    end;
    assert !isundefined(dbid.tracker) "read served without a free tracker entry";
    trackers[dbid.tracker].valid := true;
    trackers[dbid.tracker].core := c;
    trackers[dbid.tracker].line := l;
    trackers[dbid.tracker].shared := opcode = ReadShared;
  end;

  -- The switch lets a stale read through to the host's own check.
  if STALE_RECOVERY then
    assert !older_copy_held(l) "a read is served while a core holds the line older";
  end;

  if opcode = ReadShared then
    sharers[l][c] := true;
  end;

  assert !response[c].valid "response slot busy";
  response[c].valid := true;
  response[c].kind := CompData;
  response[c].age := 0;
  response[c].shared := opcode = ReadShared;
  response[c].dbid := dbid;
end;

procedure park(e: Entry; c: Core; opcode: Opcode; expack: boolean);
var n: ParkCount;
begin
  n := entries[e].parked_count;
  assert n < CORE_COUNT "parked list full";
  entries[e].parked[n].core := c;
  entries[e].parked[n].opcode := opcode;
  entries[e].parked[n].expack := expack;
  entries[e].parked_count := n + 1;
end;

procedure allocate(l: Line; recovery: boolean);
var found: boolean;
begin
  found := false;
  for e: Entry do
    if !found & entries[e].state = Free then
      found := true;
      entries[e].state := Live;
      entries[e].recovery := recovery;
      entries[e].line := l;
      entries[e].parked_count := 0;
      for c: Core do
        entries[e].outstanding[c] := sharers[l][c];
        entries[e].snooped[c] := false;
      end;
    end;
  end;
  assert found "an allocation finds no free pending entry";
end;

procedure free_entry(e: Entry);
var recovery: boolean;
begin
  recovery := entries[e].recovery;
  undefine entries[e];
  entries[e].state := Free;
  entries[e].parked_count := 0;
  if CREDIT_AT_FREE & !recovery then
    credits := credits + 1;
  end;
end;

-- reset state

procedure clear_channels();
begin
  undefine request;
  undefine response;
  undefine snoop;
  undefine snoop_response;
  undefine compack;
  for c: Core do
    request[c].valid := false;
    response[c].valid := false;
    compack[c].valid := false;
    for l: Line do
      snoop[c][l].valid := false;
      snoop_response[c][l].valid := false;
    end;
  end;
end;

procedure clear_home();
begin
  undefine entries;
  undefine trackers;
  undefine pool;
  for e: Entry do
    entries[e].state := Free;
    entries[e].parked_count := 0;
  end;
  for t: Tracker do
    trackers[t].valid := false;
  end;
  for p: PoolSlot do
    pool[p].valid := false;
  end;
  credits := post_credits();
end;

procedure clear_transaction(c: Core);
begin
  undefine transaction[c];
  transaction[c].state := Idle;
end;

startstate
begin
  undefine copies;
  for c: Core do
    clear_transaction(c);
    for l: Line do
      copies[c][l].shared := false;
    end;
  end;
  clear_channels();
  clear_home();
  for l: Line do
    stale[l] := false;
    for c: Core do
      sharers[l][c] := false;
    end;
  end;
  resets := 0;
  outside_requests := 0;
  evicts := 0;
  posts := 0;
end;

-- host cores

procedure send_request(c: Core; opcode: Opcode; l: Line; expack: boolean);
begin
  transaction[c].expack := expack;
  transaction[c].snooped := false;
  request[c].valid := true;
  request[c].opcode := opcode;
  request[c].expack := expack;
  transaction[c].line := l;
  request[c].line := l;
end;

ruleset c: Core; l: Line; expack: boolean do
  rule "host sends ReadShared"
    transaction[c].state = Idle & !copies[c][l].shared
  ==>
  begin
    transaction[c].state := WaitShared;
    send_request(c, ReadShared, l, expack);
  end;

  rule "host sends ReadOnce"
    transaction[c].state = Idle & !copies[c][l].shared
  ==>
  begin
    transaction[c].state := WaitOnce;
    send_request(c, ReadOnce, l, expack);
  end;
end;

ruleset c: Core; l: Line do
  -- The home changes nothing for an Evict, so its request and Comp are one step.
  rule "host sends Evict and the home answers Comp"
    transaction[c].state = Idle & copies[c][l].shared & evicts < EVICT_MAX
  ==>
  begin
    evicts := evicts + 1;
    undefine copies[c][l];
    copies[c][l].shared := false;
    transaction[c].state := WaitEvict;
    transaction[c].line := l;
    transaction[c].expack := false;
    transaction[c].snooped := false;
    response[c].valid := true;
    response[c].kind := Comp;
    response[c].dbid.has_dbid := false;
  end;
end;

-- The top answers a request outside the window without the bank, so request
-- and answer are one step. The pool is never full with one such request.
ruleset c: Core; expack: boolean do
  rule "host sends a request outside the window and the top answers"
    transaction[c].state = Idle & outside_requests < OUTSIDE_MAX
    & (!expack | free_pool_exists() | !POOL_FOR_ERRORS)
  ==>
  var dbid: Dbid;
  begin
    outside_requests := outside_requests + 1;
    transaction[c].state := WaitError;
    transaction[c].expack := expack;
    transaction[c].snooped := false;

    undefine dbid;
    dbid.has_dbid := expack;
    if expack then
      if POOL_FOR_ERRORS then
        dbid.pool := true;
        for p: PoolSlot do
          if !pool[p].valid & isundefined(dbid.slot) then
            dbid.slot := p;
          end;
        end;
        pool[dbid.slot].valid := true;
        pool[dbid.slot].core := c;
      else
        dbid.pool := false;
        dbid.tracker := 0;
      end;
    end;
    response[c].valid := true;
    response[c].kind := CompError;
    response[c].dbid := dbid;
  end;
end;

ruleset c: Core do
  rule "host takes its response"
    response[c].valid & (!transaction[c].expack | !compack[c].valid)
  ==>
  var l: Line;
      age: Age;
  begin
    switch response[c].kind
    case CompData:
      assert transaction[c].state = WaitShared | transaction[c].state = WaitOnce "CompData not expected";
      assert response[c].shared = (transaction[c].state = WaitShared) "CompData with the wrong state";
      l := transaction[c].line;
      age := response[c].age;
      for d: Core do
        if d != c & copy_held(d, l) then
          assert copy_age(d, l) <= age "a core reads a line that another core still holds older";
        end;
      end;
      if transaction[c].state = WaitShared & !drops_data(c) then
        copies[c][l].shared := true;
        copies[c][l].age := age;
      end;
    case Comp:
      assert transaction[c].state = WaitEvict "Comp not expected";
    case CompError:
      assert transaction[c].state = WaitError "error response not expected";
    end;

    assert response[c].dbid.has_dbid = transaction[c].expack "DBID against ExpCompAck";
    if transaction[c].expack then
      compack[c].valid := true;
      compack[c].dbid := response[c].dbid;
    end;

    clear_transaction(c);
    undefine response[c];
    response[c].valid := false;
  end;
end;

ruleset c: Core; l: Line do
  rule "host answers a snoop"
    snoop[c][l].valid & !snoop_response[c][l].valid
  ==>
  begin
    if copies[c][l].shared then
      undefine copies[c][l];
      copies[c][l].shared := false;
    end;
    if transaction[c].state = WaitShared & transaction[c].line = l then
      transaction[c].snooped := true;
    end;
    snoop_response[c][l].valid := true;
    snoop_response[c][l].entry := snoop[c][l].entry;
    undefine snoop[c][l];
    snoop[c][l].valid := false;
  end;
end;

-- home: requests

-- A read of a stale line with no live entry waits in its slot while the
-- bank holds its one recovery entry.
ruleset c: Core do
  rule "home takes a read"
    request[c].valid
    & (live_entry_exists(request[c].line)
       | (recovers(request[c].line) & !recovery_held())
       | (!recovers(request[c].line) & (!request[c].expack | free_tracker_exists())))
  ==>
  var l: Line;
      found: boolean;
  begin
    l := request[c].line;
    found := false;
    for e: Entry do
      if !found & entries[e].state = Live & entries[e].line = l then
        park(e, c, request[c].opcode, request[c].expack);
        found := true;
      end;
    end;
    if !found & recovers(l) then
      assert any_sharer(l) "a recovery entry finds no sharer";
      allocate(l, true);
      for e: Entry do
        if !found & entries[e].state = Live & entries[e].line = l then
          park(e, c, request[c].opcode, request[c].expack);
          found := true;
        end;
      end;
    end;
    if !found then
      serve(c, l, request[c].opcode, request[c].expack);
    end;
    undefine request[c];
    request[c].valid := false;
  end;
end;

-- home: acknowledges

ruleset c: Core do
  rule "home takes a CompAck"
    compack[c].valid
  ==>
  var dbid: Dbid;
  begin
    dbid := compack[c].dbid;
    if dbid.pool then
      assert pool[dbid.slot].valid "CompAck names a free pool entry";
      assert pool[dbid.slot].core = c "CompAck names another core's pool entry";
      undefine pool[dbid.slot];
      pool[dbid.slot].valid := false;
    else
      assert trackers[dbid.tracker].valid "CompAck names a free tracker entry";
      assert trackers[dbid.tracker].core = c "CompAck names another core's tracker entry";
      undefine trackers[dbid.tracker];
      trackers[dbid.tracker].valid := false;
    end;
    undefine compack[c];
    compack[c].valid := false;
  end;
end;

ruleset c: Core; l: Line do
  rule "home takes a SnpResp"
    snoop_response[c][l].valid
  ==>
  var e: Entry;
  begin
    e := snoop_response[c][l].entry;
    assert entries[e].state = Live "SnpResp names an entry that is not live";
    assert entries[e].line = l "SnpResp for another line";
    assert entries[e].outstanding[c] & entries[e].snooped[c] "SnpResp from a core not snooped";
    entries[e].outstanding[c] := false;
    sharers[l][c] := false;

    if forall d: Core do !entries[e].outstanding[d] end then
      stale[l] := false;
      if !CREDIT_AT_FREE & !entries[e].recovery then
        credits := credits + 1;
      end;
      if entries[e].parked_count = 0 then
        free_entry(e);
      else
        entries[e].state := Draining;
      end;
    end;

    undefine snoop_response[c][l];
    snoop_response[c][l].valid := false;
  end;
end;

-- home: snoops and replays

ruleset e: Entry; c: Core do
  rule "home sends a snoop"
    entries[e].state = Live & entries[e].outstanding[c] & !entries[e].snooped[c]
    & !snoop_blocked(c, entries[e].line) & !snoop[c][entries[e].line].valid
  ==>
  begin
    entries[e].snooped[c] := true;
    snoop[c][entries[e].line].valid := true;
    snoop[c][entries[e].line].entry := e;
  end;
end;

ruleset e: Entry do
  rule "home replays a parked read"
    entries[e].state = Draining
    & ((REPLAY_RECHECKS & live_entry_exists(entries[e].line)) | !entries[e].parked[0].expack
       | free_tracker_exists())
  ==>
  var head: ParkedRead;
      l: Line;
      found: boolean;
  begin
    head := entries[e].parked[0];
    l := entries[e].line;
    assert !stale[l] "a replay reads a stale line";
    for i: ParkIndex do
      if i + 1 < entries[e].parked_count then
        entries[e].parked[i] := entries[e].parked[i + 1];
      end;
    end;
    undefine entries[e].parked[entries[e].parked_count - 1];
    entries[e].parked_count := entries[e].parked_count - 1;

    found := false;
    if REPLAY_RECHECKS then
      for other: Entry do
        if !found & entries[other].state = Live & entries[other].line = l then
          park(other, head.core, head.opcode, head.expack);
          found := true;
        end;
      end;
    end;
    if !found then
      serve(head.core, l, head.opcode, head.expack);
    end;

    if entries[e].parked_count = 0 then
      free_entry(e);
    end;
  end;
end;

-- device writes, a line clear included

ruleset l: Line do
  rule "post writes an entry into the line"
    credits > 0 & posts < POST_MAX
  ==>
  begin
    posts := posts + 1;
    credits := credits - 1;
    for c: Core do
      if copies[c][l].shared & copies[c][l].age < AGE_MAX then
        copies[c][l].age := copies[c][l].age + 1;
      end;
      if response[c].valid & response[c].kind = CompData & transaction[c].line = l
         & response[c].age < AGE_MAX then
        response[c].age := response[c].age + 1;
      end;
    end;

    if live_entry_exists(l) then
      credits := credits + 1;
    elsif any_sharer(l) then
      allocate(l, false);
    else
      credits := credits + 1;
    end;
  end;
end;

-- core reset of the home; host caches are kept and the link restarts empty

rule "core reset"
  resets < RESET_MAX
==>
begin
  resets := resets + 1;
  clear_channels();
  clear_home();
  for c: Core do
    clear_transaction(c);
  end;
  for l: Line do
    stale[l] := true;
    for c: Core do
      sharers[l][c] := true;
    end;
  end;
end;

-- properties

invariant "every older copy is awaited by a live entry or its line is stale"
  forall c: Core do forall l: Line do
    (copy_held(c, l) & copy_age(c, l) > 0)
    -> (stale[l]
        | exists e: Entry do
            entries[e].state = Live & entries[e].line = l & entries[e].outstanding[c]
          end)
  end end;

invariant "a stale line without a live entry has every sharer bit"
  forall l: Line do
    (stale[l] & !live_entry_exists(l)) -> forall c: Core do sharers[l][c] end
  end;

invariant "a live recovery entry holds a stale line"
  forall e: Entry do
    (entries[e].state = Live & entries[e].recovery) -> stale[entries[e].line]
  end;

invariant "at most one recovery entry"
  forall e: Entry do forall f: Entry do
    (e != f & entries[e].state != Free & entries[f].state != Free)
    -> !(entries[e].recovery & entries[f].recovery)
  end end;

invariant "every held copy has its sharer bit"
  forall c: Core do forall l: Line do
    copy_held(c, l) -> sharers[l][c]
  end end;

invariant "one live entry per line"
  forall e: Entry do forall f: Entry do
    (e != f & entries[e].state = Live & entries[f].state = Live) -> entries[e].line != entries[f].line
  end end;

invariant "no read is parked on a free entry"
  forall e: Entry do
    entries[e].state = Free -> entries[e].parked_count = 0
  end;

invariant "a draining entry waits for no acknowledge"
  forall e: Entry do forall c: Core do
    entries[e].state = Draining -> !entries[e].outstanding[c]
  end end;

invariant "pending credits are conserved"
  !CREDIT_AT_FREE | credits + write_entries() = post_credits();

liveness "every request is answered and every entry freed"
  forall c: Core do
    transaction[c].state = Idle & !compack[c].valid
  end
  & forall e: Entry do entries[e].state = Free end;

-- Visalia-CQ home bank line pipeline (B0, B1, B2), one rule per clock edge

const
  CORE_COUNT: 2;
  LINE_COUNT: 2;
  ENTRY_COUNT: 2;
  TRACKER_COUNT: 1;
  RETURN_SLOTS: 3;
  SNOOP_CREDITS: 2;
  REQUEST_SLOTS: 2;
  ACK_SLOTS: 2;
  AGE_MAX: 1;
  POST_MAX: 2;

  -- Each switch set to false brings back a counterexample of the model document.
  CAM_SEES_RELEASE: true;
  REPLAY_RECHECKS: true;
  CREDIT_AT_FREE: true;
  STALE_RECOVERY: true;

type
  -- The sharer scan and the allocators pick the lowest index, so cores,
  -- entries and trackers are ordered and only lines are symmetric.
  Core: 0..CORE_COUNT-1;
  Line: scalarset(LINE_COUNT);
  Entry: 0..ENTRY_COUNT-1;
  Tracker: 0..TRACKER_COUNT-1;
  Age: 0..AGE_MAX;
  ParkIndex: 0..CORE_COUNT-1;
  ParkCount: 0..CORE_COUNT;
  ReturnIndex: 0..RETURN_SLOTS-1;
  ReturnCount: 0..RETURN_SLOTS;
  RequestIndex: 0..REQUEST_SLOTS-1;
  RequestCount: 0..REQUEST_SLOTS;
  AckIndex: 0..ACK_SLOTS-1;
  AckCount: 0..ACK_SLOTS;

  Read: record
    core: Core;
    line: Line;
    once: boolean;
  end;

  -- ReadShared always asks for CompAck here and ReadOnce never does
  Request: record
    read: Read;
    fresh: boolean;
  end;

  Ack: record
    compack: boolean;
    core: Core;
    line: Line;
    entry: Entry;
    fresh: boolean;
  end;

  Data: record
    valid: boolean;
    read: Read;
    age: Age;
  end;

  PendingEntry: record
    state: enum { Free, Live, Draining };
    recovery: boolean;
    line: Line;
    clears: 0..POST_MAX;
    outstanding: array[Core] of boolean;
    snooped: array[Core] of boolean;
    parked_count: ParkCount;
    parked: array[ParkIndex] of Read;
  end;

  TrackerEntry: record
    valid: boolean;
    core: Core;
    line: Line;
  end;

  HostCore: record
    waiting: boolean;
    read: Read;
    shared: array[Line] of boolean;
    age: array[Line] of Age;
  end;

var
  -- host and link
  host: array[Core] of HostCore;
  request_link: array[Core] of boolean;
  data_link: array[Core] of Data;
  snoop_link: array[Core] of array[Line] of boolean;
  snoop_link_entry: array[Core] of array[Line] of Entry;
  snpresp_link: array[Core] of array[Line] of boolean;
  snpresp_link_entry: array[Core] of array[Line] of Entry;
  compack_link: array[Core] of boolean;

  -- post engine and top
  posts: 0..POST_MAX;
  done_count: 0..POST_MAX;
  write_credits: 0..ENTRY_COUNT;
  write_pin: boolean;
  write_pin_line: Line;
  request_credits: RequestCount;
  ack_credits: AckCount;
  snoop_credits: 0..SNOOP_CREDITS;
  top_count: ReturnCount;
  grant_next: boolean;
  grant_top: boolean;

  -- bank B0
  b0_write: boolean;
  b0_write_line: Line;
  request_queue: array[RequestIndex] of Request;
  request_count: RequestCount;
  ack_queue: array[AckIndex] of Ack;
  ack_count: AckCount;

  -- bank B2
  b2_write: enum { NoWrite, Unshared, Join, Allocate };
  b2_write_line: Line;
  b2_write_entry: Entry;
  b2_write_vector: array[Core] of boolean;
  b2_op: enum { NoOp, AckOp, ServeOp, ParkOp, RecoverOp };
  b2_ack: Ack;
  b2_compack: boolean;
  b2_read: Read;
  b2_age: Age;
  b2_entry: Entry;
  b2_recovery_vector: array[Core] of boolean;
  b2_frees: boolean;
  b2_frees_entry: Entry;

  -- bank tables
  stale: array[Line] of boolean;
  sharers: array[Line] of array[Core] of boolean;
  entries: array[Entry] of PendingEntry;
  trackers: array[Tracker] of TrackerEntry;
  return_buffer: array[ReturnIndex] of Data;
  return_count: ReturnCount;
  grant_bank: boolean;

  -- entry that B2 released at this edge, clear between edges
  released: boolean;
  released_entry: Entry;
  released_line: Line;

  -- A release clears its line's flag in the next cycle. The clear being
  -- performed at this edge is held in clearing, which is false between edges.
  flag_clear: boolean;
  flag_clear_line: Line;
  clearing: boolean;
  clearing_line: Line;

-- queries

function live_entry(l: Line): boolean;
begin
  return exists e: Entry do entries[e].state = Live & entries[e].line = l end;
end;

function released_in_b2(l: Line): boolean;
begin
  return !CAM_SEES_RELEASE & released & released_line = l;
end;

-- One entry is kept back from the post engine for recovery.
function post_credits(): 0..ENTRY_COUNT;
begin
  if STALE_RECOVERY then
    return ENTRY_COUNT - 1;
  end;
  return ENTRY_COUNT;
end;

-- flag lookup in B1, with the clear of this cycle forwarded
function flag_seen(l: Line): boolean;
begin
  return STALE_RECOVERY & stale[l] & !(clearing & clearing_line = l);
end;

-- a read that matches no entry, nor the release of this cycle, on a stale line
function needs_recovery(l: Line): boolean;
begin
  return flag_seen(l) & !live_entry(l) & !(released & released_line = l);
end;

function recovery_held(): boolean;
begin
  return exists e: Entry do entries[e].state != Free & entries[e].recovery end;
end;

function free_tracker(): boolean;
begin
  return exists t: Tracker do !trackers[t].valid end;
end;

function snoop_blocked(c: Core; l: Line): boolean;
begin
  return exists t: Tracker do trackers[t].valid & trackers[t].core = c & trackers[t].line = l end;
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

function kept(d: Data; c: Core; l: Line): boolean;
begin
  return d.valid & !d.read.once & d.read.core = c & d.read.line = l;
end;

-- a copy that the core holds or is sure to receive
function copy_held(c: Core; l: Line): boolean;
begin
  return host[c].shared[l] | kept(data_link[c], c, l)
       | exists i: ReturnIndex do i < return_count & kept(return_buffer[i], c, l) end;
end;

function copy_stale(c: Core; l: Line): boolean;
begin
  return (host[c].shared[l] & host[c].age[l] > 0)
       | (kept(data_link[c], c, l) & data_link[c].age > 0)
       | exists i: ReturnIndex do
           i < return_count & kept(return_buffer[i], c, l) & return_buffer[i].age > 0
         end;
end;

function grants_in_flight(): 0..3;
var n: 0..3;
begin
  n := 0;
  if grant_next then n := n + 1; end;
  if grant_top then n := n + 1; end;
  if grant_bank then n := n + 1; end;
  return n;
end;

function snoops_in_flight(): 0..CORE_COUNT * LINE_COUNT;
var n: 0..CORE_COUNT * LINE_COUNT;
begin
  n := 0;
  for c: Core do
    for l: Line do
      if snoop_link[c][l] then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function write_credits_held(): 0..3;
var n: 0..3;
begin
  n := 0;
  if write_pin then n := n + 1; end;
  if b0_write then n := n + 1; end;
  if b2_write != NoWrite then n := n + 1; end;
  return n;
end;

-- table actions

-- writes waiting for wr_done, counted as if every write were a line clear
function clears_in_flight(): 0..POST_MAX;
var n: 0..POST_MAX;
begin
  n := 0;
  if write_pin then n := n + 1; end;
  if b0_write then n := n + 1; end;
  if b2_write != NoWrite then n := n + 1; end;
  for e: Entry do
    if entries[e].state = Live then
      n := n + entries[e].clears;
    end;
  end;
  return n;
end;

procedure free_entry(e: Entry);
var recovery: boolean;
begin
  recovery := entries[e].recovery;
  undefine entries[e];
  entries[e].state := Free;
  entries[e].parked_count := 0;
  if CREDIT_AT_FREE & !recovery then
    write_credits := write_credits + 1;
  end;
end;

procedure age_line(l: Line);
begin
  for c: Core do
    if host[c].shared[l] & host[c].age[l] < AGE_MAX then
      host[c].age[l] := host[c].age[l] + 1;
    end;
    if data_link[c].valid & data_link[c].read.line = l & data_link[c].age < AGE_MAX then
      data_link[c].age := data_link[c].age + 1;
    end;
  end;
  for i: ReturnIndex do
    if i < return_count & return_buffer[i].read.line = l & return_buffer[i].age < AGE_MAX then
      return_buffer[i].age := return_buffer[i].age + 1;
    end;
  end;
  if b2_op = ServeOp & b2_read.line = l & b2_age < AGE_MAX then
    b2_age := b2_age + 1;
  end;
end;

procedure park(e: Entry; r: Read);
begin
  assert entries[e].state = Live "a read parks on an entry that is not live";
  assert entries[e].parked_count < CORE_COUNT "parked list full";
  entries[e].parked[entries[e].parked_count] := r;
  entries[e].parked_count := entries[e].parked_count + 1;
end;

-- B2 of the operations that B1 chose at the previous edge
procedure stage_b2();
var e: Entry;
begin
  switch b2_write
  case Unshared:
    write_credits := write_credits + 1;
    done_count := done_count + 1;
  case Join:
    write_credits := write_credits + 1;
    e := b2_write_entry;
    assert entries[e].state = Live & entries[e].line = b2_write_line "write joins an entry that is not live";
    entries[e].clears := entries[e].clears + 1;
  case Allocate:
    e := b2_write_entry;
    assert entries[e].state = Free "write allocates an entry that is not free";
    entries[e].state := Live;
    entries[e].recovery := false;
    entries[e].line := b2_write_line;
    entries[e].clears := 1;
    entries[e].parked_count := 0;
    for c: Core do
      entries[e].outstanding[c] := b2_write_vector[c];
      entries[e].snooped[c] := false;
    end;
  end;

  if b2_compack then
    assert trackers[0].valid & trackers[0].core = b2_ack.core "CompAck names a free tracker entry";
    undefine trackers[0];
    trackers[0].valid := false;
  end;

  switch b2_op
  case AckOp:
    e := b2_ack.entry;
    assert entries[e].state = Live "SnpResp names an entry that is not live";
    assert entries[e].line = b2_ack.line "SnpResp for another line";
    assert entries[e].outstanding[b2_ack.core] & entries[e].snooped[b2_ack.core] "SnpResp from a core not snooped";
    entries[e].outstanding[b2_ack.core] := false;
    sharers[b2_ack.line][b2_ack.core] := false;
    if forall c: Core do !entries[e].outstanding[c] end then
      released := true;
      released_entry := e;
      released_line := b2_ack.line;
      flag_clear := true;
      flag_clear_line := b2_ack.line;
      done_count := done_count + entries[e].clears;
      entries[e].clears := 0;
      if !CREDIT_AT_FREE & !entries[e].recovery then
        write_credits := write_credits + 1;
      end;
      if entries[e].parked_count = 0 then
        free_entry(e);
      else
        entries[e].state := Draining;
      end;
    end;
  case ServeOp:
    if !b2_read.once then
      sharers[b2_read.line][b2_read.core] := true;
    end;
    assert return_count < RETURN_SLOTS "return buffer overflow";
    return_buffer[return_count].valid := true;
    return_buffer[return_count].read := b2_read;
    return_buffer[return_count].age := b2_age;
    return_count := return_count + 1;
    top_count := top_count + 1;
  case ParkOp:
    park(b2_entry, b2_read);
  case RecoverOp:
    e := b2_entry;
    assert entries[e].state = Free "recovery allocates an entry that is not free";
    entries[e].state := Live;
    entries[e].recovery := true;
    entries[e].line := b2_read.line;
    entries[e].clears := 0;
    entries[e].parked_count := 0;
    for c: Core do
      entries[e].outstanding[c] := b2_recovery_vector[c];
      entries[e].snooped[c] := false;
    end;
    park(e, b2_read);
  end;

  if b2_frees then
    free_entry(b2_frees_entry);
  end;
end;

-- B1 read: park on a live entry or serve from the line SRAMs
procedure select_read(r: Read);
begin
  b2_read := r;
  b2_op := ServeOp;
  for e: Entry do
    if b2_op = ServeOp & entries[e].state = Live & entries[e].line = r.line then
      b2_op := ParkOp;
      b2_entry := e;
    end;
  end;
  if b2_op = ServeOp then
    b2_age := 0;
    if !r.once then
      trackers[0].valid := true;
      trackers[0].core := r.core;
      trackers[0].line := r.line;
    end;
  end;
end;

function read_can_go(r: Read): boolean;
begin
  return live_entry(r.line) | released_in_b2(r.line)
       | (return_count < RETURN_SLOTS & (r.once | free_tracker()));
end;

-- A new read that needs a recovery entry waits while one is held.
function request_can_go(r: Read): boolean;
begin
  if needs_recovery(r.line) then
    return !recovery_held();
  end;
  return read_can_go(r);
end;

-- B1 read of a stale line: park it on a recovery entry that B2 allocates
procedure select_recovery(r: Read);
var found: boolean;
begin
  found := false;
  for e: Entry do
    if !found & entries[e].state = Free then
      found := true;
      b2_entry := e;
    end;
  end;
  assert found "recovery finds no free pending entry";
  assert exists c: Core do sharers[r.line][c] end "recovery finds an empty sharer vector";
  b2_op := RecoverOp;
  b2_read := r;
  for c: Core do
    b2_recovery_vector[c] := sharers[r.line][c];
  end;
end;

procedure stage_b1();
var found: boolean;
    r: Read;
begin
  undefine b2_write_line;
  undefine b2_write_entry;
  undefine b2_write_vector;
  undefine b2_ack;
  undefine b2_read;
  undefine b2_age;
  undefine b2_entry;
  undefine b2_recovery_vector;
  undefine b2_frees_entry;
  b2_write := NoWrite;
  b2_op := NoOp;
  b2_compack := false;
  b2_frees := false;

  -- write, always taken
  if b0_write then
    age_line(b0_write_line);
    b2_write_line := b0_write_line;
    if live_entry(b0_write_line) then
      b2_write := Join;
      for e: Entry do
        if entries[e].state = Live & entries[e].line = b0_write_line then
          b2_write_entry := e;
        end;
      end;
    elsif exists c: Core do sharers[b0_write_line][c] end then
      b2_write := Allocate;
      found := false;
      for e: Entry do
        if !found & entries[e].state = Free then
          found := true;
          b2_write_entry := e;
        end;
      end;
      assert found "write holds a credit but finds no free pending entry";
      for c: Core do
        b2_write_vector[c] := sharers[b0_write_line][c];
      end;
    else
      b2_write := Unshared;
    end;
  end;

  -- the head acknowledge
  if ack_count > 0 & !ack_queue[0].fresh then
    b2_ack := ack_queue[0];
    if b2_ack.compack then
      b2_compack := true;
    else
      b2_op := AckOp;
    end;
    for i: AckIndex do
      if i + 1 < ack_count then
        ack_queue[i] := ack_queue[i + 1];
      end;
    end;
    undefine ack_queue[ack_count - 1];
    ack_count := ack_count - 1;
    ack_credits := ack_credits + 1;
  end;

  -- then a replay or new read, unless a write or a SnpResp holds B1
  if b0_write | b2_op = AckOp then
    -- no read this cycle
  elsif exists e: Entry do entries[e].state = Draining end then
    found := false;
    for e: Entry do
      if !found & entries[e].state = Draining then
        found := true;
        r := entries[e].parked[0];
        assert !needs_recovery(r.line) "a replay reads a stale line";
        if (REPLAY_RECHECKS & read_can_go(r))
           | (!REPLAY_RECHECKS & return_count < RETURN_SLOTS & (r.once | free_tracker())) then
          for i: ParkIndex do
            if i + 1 < entries[e].parked_count then
              entries[e].parked[i] := entries[e].parked[i + 1];
            end;
          end;
          undefine entries[e].parked[entries[e].parked_count - 1];
          entries[e].parked_count := entries[e].parked_count - 1;
          if entries[e].parked_count = 0 then
            b2_frees := true;
            b2_frees_entry := e;
          end;
          if REPLAY_RECHECKS then
            select_read(r);
          else
            b2_op := ServeOp;
            b2_read := r;
            b2_age := 0;
            if !r.once then
              trackers[0].valid := true;
              trackers[0].core := r.core;
              trackers[0].line := r.line;
            end;
          end;
        end;
      end;
    end;
  elsif request_count > 0 & !request_queue[0].fresh then
    r := request_queue[0].read;
    if request_can_go(r) then
      if released_in_b2(r.line) then
        -- stale CAM: the read still sees the entry that B2 releases
        b2_op := ParkOp;
        b2_read := r;
        b2_entry := released_entry;
      elsif needs_recovery(r.line) then
        select_recovery(r);
      else
        select_read(r);
      end;
      for i: RequestIndex do
        if i + 1 < request_count then
          request_queue[i] := request_queue[i + 1];
        end;
      end;
      undefine request_queue[request_count - 1];
      request_count := request_count - 1;
      request_credits := request_credits + 1;
    end;
  end;
end;

-- sharer scan: one snoop per edge, lowest entry then lowest core
procedure issue_snoop();
var done: boolean;
    l: Line;
begin
  done := snoop_credits = 0;
  for e: Entry do
    for c: Core do
      if !done & entries[e].state = Live & entries[e].outstanding[c] & !entries[e].snooped[c]
         & !snoop_blocked(c, entries[e].line) then
        done := true;
        l := entries[e].line;
        assert !snoop_link[c][l] "second snoop of one line to one core";
        entries[e].snooped[c] := true;
        snoop_credits := snoop_credits - 1;
        snoop_link[c][l] := true;
        snoop_link_entry[c][l] := e;
      end;
    end;
  end;
end;

-- The bank starts just after a core reset, with every line stale and
-- every sharer bit set, and one core still holding line l from before it.
ruleset holder: Core; l: Line do startstate
begin
  undefine host;
  undefine data_link;
  undefine snoop_link_entry;
  undefine snpresp_link_entry;
  for c: Core do
    host[c].waiting := false;
    request_link[c] := false;
    data_link[c].valid := false;
    compack_link[c] := false;
    for m: Line do
      host[c].shared[m] := false;
      snoop_link[c][m] := false;
      snpresp_link[c][m] := false;
    end;
  end;
  host[holder].shared[l] := true;
  host[holder].age[l] := 1;

  posts := 0;
  done_count := 0;
  write_credits := post_credits();
  write_pin := false;
  undefine write_pin_line;
  request_credits := REQUEST_SLOTS;
  ack_credits := ACK_SLOTS;
  snoop_credits := SNOOP_CREDITS;
  top_count := 0;
  grant_next := false;
  grant_top := false;

  b0_write := false;
  undefine b0_write_line;
  undefine request_queue;
  request_count := 0;
  undefine ack_queue;
  ack_count := 0;

  b2_write := NoWrite;
  undefine b2_write_line;
  undefine b2_write_entry;
  undefine b2_write_vector;
  b2_op := NoOp;
  undefine b2_ack;
  b2_compack := false;
  undefine b2_read;
  undefine b2_age;
  undefine b2_entry;
  undefine b2_recovery_vector;
  b2_frees := false;
  undefine b2_frees_entry;

  undefine entries;
  for e: Entry do
    entries[e].state := Free;
    entries[e].parked_count := 0;
  end;
  undefine trackers;
  for t: Tracker do
    trackers[t].valid := false;
  end;
  for m: Line do
    stale[m] := true;
    for c: Core do
      sharers[m][c] := true;
    end;
  end;
  undefine return_buffer;
  return_count := 0;
  grant_bank := false;
  released := false;
  undefine released_entry;
  undefine released_line;
  flag_clear := false;
  undefine flag_clear_line;
  clearing := false;
  undefine clearing_line;
end; end;

-- clock edge

rule "clock"
  true
==>
begin
  -- return data leaves in the cycle after the bank saw its grant
  if grant_bank then
    assert return_count > 0 "grant with an empty return buffer";
    assert !data_link[return_buffer[0].read.core].valid "second CompData to one core";
    data_link[return_buffer[0].read.core] := return_buffer[0];
    for i: ReturnIndex do
      if i + 1 < return_count then
        return_buffer[i] := return_buffer[i + 1];
      end;
    end;
    undefine return_buffer[return_count - 1];
    return_count := return_count - 1;
  end;
  grant_bank := grant_top;
  grant_top := grant_next;
  grant_next := false;

  clearing := flag_clear;
  if flag_clear then
    clearing_line := flag_clear_line;
  end;
  flag_clear := false;
  undefine flag_clear_line;

  stage_b2();
  stage_b1();
  issue_snoop();

  if clearing then
    stale[clearing_line] := false;
  end;
  clearing := false;
  undefine clearing_line;

  -- B0 takes the pins
  b0_write := write_pin;
  undefine b0_write_line;
  if write_pin then
    b0_write_line := write_pin_line;
  end;
  write_pin := false;
  undefine write_pin_line;
  released := false;
  undefine released_entry;
  undefine released_line;
  for i: RequestIndex do
    if i < request_count then
      request_queue[i].fresh := false;
    end;
  end;
  for i: AckIndex do
    if i < ack_count then
      ack_queue[i].fresh := false;
    end;
  end;
end;

-- post engine and top, between edges

ruleset l: Line do
  rule "post engine sends a write"
    !write_pin & write_credits > 0 & posts < POST_MAX
  ==>
  begin
    posts := posts + 1;
    write_credits := write_credits - 1;
    write_pin := true;
    write_pin_line := l;
  end;
end;

rule "top grants the chain"
  top_count > 0 & !grant_next
==>
begin
  top_count := top_count - 1;
  grant_next := true;
end;

ruleset c: Core do
  rule "top sends a request to the bank"
    request_link[c] & request_credits > 0
  ==>
  begin
    request_credits := request_credits - 1;
    request_queue[request_count].read := host[c].read;
    request_queue[request_count].fresh := true;
    request_count := request_count + 1;
    request_link[c] := false;
  end;

  rule "top sends a CompAck to the bank"
    compack_link[c] & ack_credits > 0
  ==>
  begin
    ack_credits := ack_credits - 1;
    ack_queue[ack_count].compack := true;
    ack_queue[ack_count].core := c;
    ack_queue[ack_count].fresh := true;
    ack_count := ack_count + 1;
    compack_link[c] := false;
  end;
end;

ruleset c: Core; l: Line do
  rule "top sends a SnpResp to the bank"
    snpresp_link[c][l] & ack_credits > 0
  ==>
  begin
    ack_credits := ack_credits - 1;
    ack_queue[ack_count].compack := false;
    ack_queue[ack_count].core := c;
    ack_queue[ack_count].line := l;
    ack_queue[ack_count].entry := snpresp_link_entry[c][l];
    ack_queue[ack_count].fresh := true;
    ack_count := ack_count + 1;
    snpresp_link[c][l] := false;
    undefine snpresp_link_entry[c][l];
  end;
end;

-- host cores

ruleset c: Core; l: Line; once: boolean do
  rule "host sends a read"
    !host[c].waiting & !host[c].shared[l] & !compack_link[c]
  ==>
  begin
    host[c].waiting := true;
    host[c].read.core := c;
    host[c].read.line := l;
    host[c].read.once := once;
    request_link[c] := true;
  end;
end;

ruleset c: Core do
  rule "host takes CompData"
    data_link[c].valid
  ==>
  var l: Line;
  begin
    assert host[c].waiting & data_link[c].read = host[c].read "CompData not expected";
    l := data_link[c].read.line;
    for d: Core do
      if d != c & copy_held(d, l) then
        assert !copy_stale(d, l) | data_link[c].age > 0 "a core reads a line that another core still holds older";
      end;
    end;
    if !data_link[c].read.once then
      host[c].shared[l] := true;
      host[c].age[l] := data_link[c].age;
      compack_link[c] := true;
    end;
    host[c].waiting := false;
    undefine host[c].read;
    undefine data_link[c];
    data_link[c].valid := false;
  end;
end;

ruleset c: Core; l: Line do
  rule "host answers a snoop"
    snoop_link[c][l] & !snpresp_link[c][l]
  ==>
  begin
    if host[c].shared[l] then
      host[c].shared[l] := false;
      undefine host[c].age[l];
    end;
    snoop_credits := snoop_credits + 1;
    snpresp_link[c][l] := true;
    snpresp_link_entry[c][l] := snoop_link_entry[c][l];
    snoop_link[c][l] := false;
    undefine snoop_link_entry[c][l];
  end;

  rule "host evicts"
    host[c].shared[l]
  ==>
  begin
    host[c].shared[l] := false;
    undefine host[c].age[l];
  end;
end;

-- properties

invariant "every stale copy is awaited by a live entry or its line is stale"
  forall c: Core do forall l: Line do
    copy_stale(c, l)
    -> (stale[l]
        | (exists e: Entry do entries[e].state = Live & entries[e].line = l & entries[e].outstanding[c] end)
        | (b2_write = Allocate & b2_write_line = l & b2_write_vector[c]))
  end end;

invariant "a stale line without a live entry has every sharer bit"
  forall l: Line do
    (stale[l] & !(flag_clear & flag_clear_line = l) & !live_entry(l))
    -> forall c: Core do sharers[l][c] end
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
  !CREDIT_AT_FREE | write_credits + write_credits_held() + write_entries() = post_credits();

invariant "every write is reported on wr_done once"
  posts = done_count + clears_in_flight();

invariant "request and acknowledge credits are conserved"
  request_credits + request_count = REQUEST_SLOTS & ack_credits + ack_count = ACK_SLOTS;

invariant "snoop credits are conserved"
  snoop_credits + snoops_in_flight() = SNOOP_CREDITS;

invariant "every grant finds a return entry"
  top_count + grants_in_flight() = return_count;

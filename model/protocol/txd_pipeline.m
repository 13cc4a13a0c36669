-- SIZES
-- As written, three keys share two sets so that requests collide, and one core reset
-- or one invalidate may come. The make target runs this size as two models, one that
-- has the reset and one that has the invalidate. Two output places instead of the three
-- of the design let a queued hit wait while a miss on its set reaches compare. The
-- second size, which the make target runs as well, gives every key its own set, a
-- response queue of three, three output places and five requests in flight with no
-- reset or invalidate, so that a tile can leave both fill buffers before its waiters
-- issue. The make target also runs two keys on one set with three requests in flight,
-- the smallest size that reaches A, B, A, once with the set released at issue, which
-- must fail the allocation check, and once with the port left open, which must fail
-- the port closing invariant. A third size has one output place and no reset or
-- invalidate, so that a buffer read can wait for a place behind the port register
-- with four requests in flight, and a full issued list can take a read as its head pops.
-- Covers that only the second size reaches are comments starting with --B, those
-- that only the third size reaches start with --C, and those that only the first
-- size reaches end with -- shared sets.
const
  KEYS: 3;
  SETS: 2;                              -- second size 3
  ENTRIES: 2;                           -- miss queue
  QUEUE: 2;                             -- response queue, second size 3
  OUTPUTS: 2;                           -- output places, second size 3 as in the design
  QUADS: 2;                             -- fill writes a tile
  BUFFERS: 2;
  IN_FLIGHT: 4;                         -- requests the filter keeps outstanding, second size 5
  EVENTS: 1;                            -- core resets and invalidates, second size 0

type
  Key: 0..KEYS-1;
  Content: 0..KEYS;                     -- KEYS marks a word that holds no single tile
  Set: 0..SETS-1;
  Id: 0..ENTRIES-1;
  Buffer: 0..BUFFERS-1;
  Quad: 0..QUADS-1;
  Version: 0..EVENTS;
  QueueIndex: 0..QUEUE-1;
  QueueCount: 0..QUEUE;
  OutputIndex: 0..OUTPUTS-1;
  OutputCount: 0..OUTPUTS;
  FlightIndex: 0..IN_FLIGHT-1;
  FlightCount: 0..IN_FLIGHT;
  IssuedIndex: 0..OUTPUTS+1;            -- issue stage, data stage, output places and port register
  IssuedCount: 0..OUTPUTS+2;

  Data: record
    key: Content;
    version: Version;
  end;

  Request: record
    valid: boolean;
    key: Key;
  end;

  Lookup: record
    valid: boolean;
    key: Key;
    kept: boolean;                      -- kept_exempt
  end;

  Compare: record
    valid: boolean;
    key: Key;
    matched: boolean;                   -- lookup found the key in a miss entry or in compare
    hold: boolean;                      -- stalled last cycle, outcome stored
    stored_match: boolean;
    conflict: boolean;                  -- lookup conflicted, port stays closed
  end;

  Entry: record
    valid: boolean;
    key: Key;
    sent: boolean;
    accepted: boolean;
    tag_written: boolean;
  end;

  Waiting: record
    slot: Set;
    waiter: boolean;                    -- tile was pending when queued
  end;

  Issued: record
    slot: Set;
    known: boolean;                     -- hit issued from compare, key recorded
    key: Key;
  end;

  FillBuffer: record
    slot: Set;
    complete: boolean;
    data: array [Quad] of Data;
  end;

  Issue: record
    valid: boolean;
    slot: Set;
    waiter: boolean;
    from_buffer: boolean;
    buffer: Buffer;
  end;

  Fill: record
    valid: boolean;
    slot: Set;
    quad: Quad;
    data: Data;
  end;

  Expected: record
    key: Key;
    version: Version;
    miss: boolean;                      -- predicted by the miss rule, until compare
  end;

-- STATE
var
  -- filter and L1
  expected: array [FlightIndex] of Expected;
  expected_count: FlightCount;
  l1_holds: array [Id] of boolean;
  l1_data: array [Id] of Data;
  memory_version: Version;

  -- request port, lookup and compare
  request_ready: boolean;
  skid: Request;
  lookup: Lookup;
  compare: Compare;
  compare_loaded: boolean;              -- compare.key holds the last request to enter compare

  -- tags
  tag: array [Set] of Content;          -- KEYS where never written
  tag_read_valid: boolean;
  tag_read_data: Content;
  tag_valid: array [Set] of boolean;
  fill_pending: array [Set] of boolean;
  set_owned: array [Set] of boolean;    -- a request past compare waits on the set

  -- misses and blocks
  entry: array [Id] of Entry;
  miss_out: Request;                    -- key field unused, id below
  miss_out_id: Id;
  block_ready: boolean;
  block_spacing: 0..QUADS-1;

  -- fill and banks
  fill: Fill;
  bank: array [Set] of array [Quad] of Data;
  buffer: array [Buffer] of FillBuffer;
  buffer_target: Buffer;

  -- responses
  waiting: array [QueueIndex] of Waiting;
  waiting_count: QueueCount;
  issue: Issue;
  read_valid: boolean;                 -- data is checked when it is read
  output_count: OutputCount;           -- count, with the pop of the last cycle still in it
  port_valid: boolean;                 -- port register, loaded from the places
  taken_seen: boolean;                 -- response taken in the last cycle
  popped_seen: boolean;                -- place popped in the last cycle
  issued: array [IssuedIndex] of Issued;
  issued_count: IssuedCount;

  -- control
  invalidate_pending: boolean;
  events_left: 0..EVENTS;

  -- key of the last allocation on each set, in request order, KEYS after a clear
  allocated: array [Set] of Content;

-- HELPERS
function set_of(k: Key): Set;
begin
  return k % SETS;
end;

function single(a: Data; b: Data): Data;
var d: Data;
begin
  if a.key = b.key & a.version = b.version then
    return a;
  endif;
  d.key := KEYS;
  d.version := 0;
  return d;
end;

function read_bank(s: Set): Data;
begin
  return single(bank[s][0], bank[s][1]);
end;

function read_buffer(n: Buffer): Data;
begin
  return single(buffer[n].data[0], buffer[n].data[1]);
end;

function buffer_key(n: Buffer): Content;
var d: Data;
begin
  d := read_buffer(n);
  return d.key;
end;

function bank_key(x: Set): Content;
var d: Data;
begin
  d := read_bank(x);
  return d.key;
end;

function entry_count(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: Id do
    if entry[e].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function buffer_holds(s: Set; n: Buffer): boolean;
begin
  return buffer[n].complete & buffer[n].slot = s
    & !(fill.valid & fill.quad = 0 & buffer_target = n);
end;

-- places in use, count_effective of the next cycle
function places_used(): OutputCount;
begin
  return output_count - (popped_seen ? 1 : 0);
end;

-- expected index of the first waiting request
function waiting_base(): FlightCount;
begin
  return (port_valid ? 1 : 0) + places_used() + (read_valid ? 1 : 0) + (issue.valid ? 1 : 0);
end;

procedure clear_request(var r: Request);
begin
  r.valid := false;
  undefine r.key;
end;

procedure clear_lookup();
begin
  lookup.valid := false;
  undefine lookup.key;
  undefine lookup.kept;
end;

-- The key stays, because a request in lookup is exempt by it while compare is empty.
procedure clear_compare();
begin
  compare.valid := false;
  undefine compare.matched;
  undefine compare.hold;
  undefine compare.stored_match;
  undefine compare.conflict;
end;

procedure clear_entry(e: Id);
begin
  entry[e].valid := false;
  undefine entry[e].key;
  undefine entry[e].sent;
  undefine entry[e].accepted;
  undefine entry[e].tag_written;
end;

procedure clear_issue();
begin
  issue.valid := false;
  undefine issue.slot;
  undefine issue.waiter;
  undefine issue.from_buffer;
  undefine issue.buffer;
end;

procedure clear_fill();
begin
  fill.valid := false;
  undefine fill.slot;
  undefine fill.quad;
  undefine fill.data;
end;

procedure core_reset();
begin
  for i: FlightIndex do undefine expected[i]; endfor;
  expected_count := 0;
  for e: Id do
    l1_holds[e] := false;
    undefine l1_data[e];
    clear_entry(e);
  endfor;
  request_ready := false;
  clear_request(skid);
  clear_lookup();
  clear_compare();
  undefine compare.key;
  compare_loaded := false;
  tag_read_valid := false;
  undefine tag_read_data;
  for s: Set do
    tag_valid[s] := false;
    fill_pending[s] := false;
    set_owned[s] := false;
  endfor;
  clear_request(miss_out);
  undefine miss_out_id;
  block_ready := false;
  block_spacing := 0;
  clear_fill();
  for n: Buffer do
    undefine buffer[n].slot;
    buffer[n].complete := false;
  endfor;
  buffer_target := 0;
  for i: QueueIndex do undefine waiting[i]; endfor;
  waiting_count := 0;
  clear_issue();
  read_valid := false;
  output_count := 0;
  port_valid := false;
  taken_seen := false;
  popped_seen := false;
  for j: IssuedIndex do undefine issued[j]; endfor;
  issued_count := 0;
  invalidate_pending := false;
  for x: Set do allocated[x] := KEYS; endfor;
end;

startstate "power on"
begin
  for s: Set do
    tag[s] := KEYS;
    for q: Quad do
      bank[s][q].key := KEYS;
      bank[s][q].version := 0;
    endfor;
  endfor;
  for n: Buffer do
    for q: Quad do
      buffer[n].data[q].key := KEYS;
      buffer[n].data[q].version := 0;
    endfor;
  endfor;
  core_reset();
  memory_version := 0;
  events_left := EVENTS;
end;

-- CLOCK CYCLE
-- The filter offers key `offer` (KEYS for none), drives flt_rsp_ready with
-- `take`, and the L1 offers the block for `block_id` (ENTRIES for none).
ruleset offer: 0..KEYS; take: boolean; block_id: 0..ENTRIES do
rule "clock"
  (block_id = ENTRIES | l1_holds[block_id])
  & (offer = KEYS | expected_count < IN_FLIGHT)
==>
var
  s: Set;
  compare_index: FlightCount;
  lookup_same_set: boolean;
  lookup_same_key: boolean;
  lookup_after_key: boolean;
  lookup_issued: boolean;
  lookup_owned: boolean;
  exempt_now: boolean;
  lookup_exempt: boolean;
  lookup_conflict: boolean;
  compare_closes: boolean;
  port_closing: boolean;
  match: boolean;
  busy: boolean;
  free_entry: boolean;
  new_entry: Id;
  compare_go: boolean;
  compare_allocate: boolean;
  compare_waiter: boolean;
  lookup_match: boolean;
  lookup_read: boolean;
  lookup_go: boolean;
  write_tag: boolean;
  write_entry: Id;
  accept: boolean;
  block_transfer: boolean;
  block_accept: boolean;
  grant: boolean;
  candidate: boolean;
  candidate_from_queue: boolean;
  candidate_slot: Set;
  candidate_waiter: boolean;
  candidate_buffer: boolean;
  candidate_index: Buffer;
  place_free: boolean;
  issue_done: boolean;
  issue_lost: boolean;
  issue_new: boolean;
  transfer: boolean;
  load: boolean;
  count_effective: OutputCount;
  answer: boolean;
  issued_full: boolean;
  answer_slot: Set;
  answer_last: boolean;
  throttle: boolean;
  head_buffered: boolean;
  next_miss: boolean;
  next_miss_id: Id;
  read_data: Data;
  old_fill: Fill;
  invalidate_done: boolean;
  queue_full: boolean;
  miss_full: boolean;
begin
  queue_full := waiting_count = QUEUE;
  miss_full := entry_count() = ENTRIES;
  count_effective := places_used();
  answer := taken_seen;
  cover "request refused while a conflicting request waits in compare"
    offer != KEYS & !request_ready & compare.valid & compare.conflict;

  -- COMPARE
  compare_go := false;
  compare_allocate := false;
  compare_waiter := false;
  match := false;
  free_entry := false;
  undefine new_entry;
  if compare.valid then
    s := set_of(compare.key);
    if compare.hold then
      match := compare.stored_match;
    else
      if !compare.matched then
        assert tag_read_valid "compare uses tag data with no read in the cycle before";
      endif;
      match := compare.matched | (tag_valid[s] & tag_read_data = compare.key);
    endif;
    busy := fill_pending[s]
      | (exists e: Id do entry[e].valid & set_of(entry[e].key) = s endexists)
      | set_owned[s];
    for e: Id do
      if !entry[e].valid & !free_entry then
        free_entry := true;
        new_entry := e;
      endif;
    endfor;
    compare_go := waiting_count < QUEUE & (match | (!busy & free_entry));
    cover "miss stalls on a busy set" !match & busy; -- shared sets
--B cover "miss waits for a free entry" !match & !busy & !free_entry;
    compare_allocate := compare_go & !match;
    compare_waiter := fill_pending[s] | compare_allocate;

    -- MISS RULE
    if compare_go then
      compare_index := waiting_base() + waiting_count;
      assert compare_index < expected_count "request in compare with none outstanding";
      assert compare_allocate = expected[compare_index].miss "allocation differs from the miss rule";
      assert !compare_allocate
        | !(exists i: FlightIndex do i < compare_index & set_of(expected[i].key) = s endexists)
        "miss allocates while an older request on its set is unanswered";
      undefine expected[compare_index].miss;
    endif;
  endif;
  compare_closes := compare.valid & compare.conflict & !compare_go;

  -- LOOKUP
  -- The last key to enter compare exempts a request for it also once compare is empty,
  -- because no request has passed compare on that set since.
  lookup_same_set := lookup.valid & compare.valid & set_of(compare.key) = set_of(lookup.key);
  lookup_same_key := lookup_same_set & compare.key = lookup.key;
  lookup_after_key := lookup.valid & compare_loaded & compare.key = lookup.key;
  lookup_issued := lookup.valid
    & (exists j: IssuedIndex do j < issued_count & issued[j].known & issued[j].key = lookup.key endexists);
  lookup_owned := lookup.valid & set_owned[set_of(lookup.key)];
  exempt_now := lookup_after_key | lookup_issued;
  lookup_exempt := exempt_now | (lookup.valid & lookup.kept);
  lookup_conflict := lookup.valid
    & (lookup_same_set ? !lookup_same_key : (lookup_owned & !lookup_exempt));
  cover "request exempt by the key that left compare"
    lookup_owned & !compare.valid & lookup_after_key & !lookup_issued & !lookup.kept;
  cover "kept exemption used" lookup_owned & lookup.kept & !exempt_now; -- shared sets
  cover "kept exemption cleared" compare_allocate & lookup_same_set & !lookup_same_key & lookup.kept; -- shared sets
  lookup_match := lookup.valid
    & ((exists e: Id do entry[e].valid & entry[e].key = lookup.key endexists)
       | (compare.valid & compare.key = lookup.key));
  lookup_read := lookup.valid & !lookup_match & !(compare.valid & compare.hold);
  lookup_go := lookup.valid & (lookup_match | lookup_read) & (!compare.valid | compare_go);
  cover "lookup matches the allocation of the same cycle"
    lookup_match & compare_allocate & compare.key = lookup.key;

  -- TAG PORT
  write_tag := false;
  undefine write_entry;
  if !lookup_read then
    for e: Id do
      if entry[e].valid & !entry[e].tag_written & !write_tag then
        write_tag := true;
        write_entry := e;
      endif;
    endfor;
  endif;

  -- BLOCK RETURN
  block_transfer := block_id != ENTRIES & block_ready;
  block_accept := false;
  if block_transfer then
    assert entry[block_id].valid & entry[block_id].sent & !entry[block_id].accepted
      "block return for an id with no outstanding miss";
    block_accept := true;
  endif;

  -- ISSUE
  -- The issue stage holds its read until the data stage and the output leave a place,
  -- counting no response of this cycle.
  grant := !fill.valid;
  candidate := false;
  candidate_from_queue := false;
  undefine candidate_slot;
  undefine candidate_waiter;
  if waiting_count > 0 then
    candidate := true;
    candidate_from_queue := true;
    candidate_slot := waiting[0].slot;
    candidate_waiter := waiting[0].waiter;
  elsif compare_go & match then
    candidate := true;
    candidate_slot := set_of(compare.key);
    candidate_waiter := compare_waiter;
  endif;
  candidate_buffer := false;
  undefine candidate_index;
  head_buffered := false;
  if candidate then
    for n: Buffer do
      if buffer_holds(candidate_slot, n) & !candidate_buffer then
        candidate_buffer := true;
        candidate_index := n;
      endif;
    endfor;
    head_buffered := candidate_buffer;
  endif;
  place_free := count_effective + (read_valid ? 1 : 0) < OUTPUTS;
  issue_done := issue.valid & place_free & (issue.from_buffer | grant);
  issue_lost := issue.valid & !issue_done & issue.from_buffer
    & fill.valid & fill.quad = 0 & buffer_target = issue.buffer;
  issue_new := candidate & !fill_pending[candidate_slot] & (!issue.valid | issue_done);
  cover "hit issued from compare" issue_new & !candidate_from_queue;
  cover "waiter served from a fill buffer" issue_new & candidate_buffer & candidate_waiter;
--B cover "waiter falls back to a bank read" issue_new & !candidate_buffer & candidate_waiter;
--B cover "bank read refused by a fill write" issue.valid & !issue.from_buffer & !grant;
  cover "read waits for an output place" issue.valid & !place_free;
  cover "output places full" count_effective = OUTPUTS;
  cover "port register held while ready is low" port_valid & !take & count_effective > 0;
  cover "issued list full" issued_count = OUTPUTS + 2;
  throttle := (waiting_count > 0 & waiting[0].waiter & !fill_pending[waiting[0].slot] & !head_buffered)
    | (issue.valid & !issue.from_buffer & issue.waiter);

  -- RESPONSE
  transfer := port_valid & take;
  load := !port_valid | take;
  if transfer then
    assert expected_count > 0 "response with no request outstanding";
    for i: FlightIndex do
      if i + 1 < expected_count then expected[i] := expected[i + 1]; endif;
    endfor;
    expected_count := expected_count - 1;
    undefine expected[expected_count];
  endif;

  -- SAMPLED TRANSFER
  -- The issued list pops and the set is released in the cycle after the transfer.
  undefine answer_slot;
  answer_last := false;
  issued_full := issued_count = OUTPUTS + 2;
--C cover "full issued list written as its head pops" issued_full & answer & issue_new;
  if answer then
    assert issued_count > 0 "response with no read issued";
    answer_slot := issued[0].slot;
    answer_last := !(exists i: QueueIndex do i < waiting_count & waiting[i].slot = answer_slot endexists)
      & !(exists j: IssuedIndex do j > 0 & j < issued_count & issued[j].slot = answer_slot endexists);
    for j: IssuedIndex do
      if j + 1 < issued_count then issued[j] := issued[j + 1]; endif;
    endfor;
    issued_count := issued_count - 1;
    undefine issued[issued_count];
  endif;
  if load then
    port_valid := count_effective > 0;
  endif;
  taken_seen := transfer;
  popped_seen := load & count_effective > 0;
  if read_valid then
    assert count_effective < OUTPUTS "output skid overflow";
  endif;
  output_count := count_effective + (read_valid ? 1 : 0);

  -- DATA STAGE
  if issue_done then
    if issue.from_buffer then
      read_data := read_buffer(issue.buffer);
    else
      read_data := read_bank(issue.slot);
    endif;
    assert places_used() + (port_valid ? 1 : 0) < expected_count "read with no request outstanding";
    assert read_data.key = expected[places_used() + (port_valid ? 1 : 0)].key
      "response holds another tile";
    assert read_data.version >= expected[places_used() + (port_valid ? 1 : 0)].version
      "response holds stale data";
  endif;
  read_valid := issue_done;

  -- ISSUE STAGE
  -- A buffer read whose buffer takes the first write of a new tile while the read
  -- waits for a place goes to the banks instead.
--C cover "waiting buffer read moves to the banks" issue_lost;
  if issue_new then
    assert issued_count < OUTPUTS + 2 "issued list overflow";
    issue.valid := true;
    issue.slot := candidate_slot;
    issue.waiter := candidate_waiter;
    issue.from_buffer := candidate_buffer;
    if candidate_buffer then
      issue.buffer := candidate_index;
    else
      undefine issue.buffer;
    endif;
    issued[issued_count].slot := candidate_slot;
    issued[issued_count].known := !candidate_from_queue;
    if candidate_from_queue then
      undefine issued[issued_count].key;
      for i: QueueIndex do
        if i + 1 < waiting_count then waiting[i] := waiting[i + 1]; endif;
      endfor;
      waiting_count := waiting_count - 1;
      undefine waiting[waiting_count];
    else
      issued[issued_count].key := compare.key;
    endif;
    issued_count := issued_count + 1;
  elsif issue_done then
    clear_issue();
  elsif issue_lost then
    issue.from_buffer := false;
    undefine issue.buffer;
  endif;
  if compare_go & !(issue_new & !candidate_from_queue) then
    waiting[waiting_count].slot := set_of(compare.key);
    waiting[waiting_count].waiter := compare_waiter;
    waiting_count := waiting_count + 1;
  endif;

  -- OWNED SETS
  cover "set owned again in its release cycle"
    compare_go & answer & answer_last & set_of(compare.key) = answer_slot;
  for x: Set do
    if compare_go & set_of(compare.key) = x then
      set_owned[x] := true;
    elsif answer & answer_last & answer_slot = x then
      set_owned[x] := false;
    endif;
  endfor;

  -- FILL AND BANK WRITE
  old_fill := fill;
  if old_fill.valid then
    bank[old_fill.slot][old_fill.quad] := old_fill.data;
    buffer[buffer_target].data[old_fill.quad] := old_fill.data;
    if old_fill.quad = 0 then
      buffer[buffer_target].slot := old_fill.slot;
      buffer[buffer_target].complete := false;
      for n: Buffer do
        if n != buffer_target & buffer[n].complete & buffer[n].slot = old_fill.slot then
          cover "older copy of a refilled slot dropped from a fill buffer" true; -- shared sets
          buffer[n].complete := false;
        endif;
      endfor;
    endif;
    if old_fill.quad = QUADS - 1 then
      buffer[buffer_target].complete := true;
      buffer_target := 1 - buffer_target;
      fill_pending[old_fill.slot] := false;
    endif;
  endif;
  if old_fill.valid & old_fill.quad = 0 then
    fill.quad := 1;
  elsif block_accept then
    assert !(old_fill.valid & old_fill.quad = 0) "block accepted while the previous tile fills";
    fill.valid := true;
    fill.slot := set_of(entry[block_id].key);
    fill.quad := 0;
    fill.data := l1_data[block_id];
  else
    clear_fill();
  endif;

  -- L1 BLOCK PORT
  if block_transfer then
    l1_holds[block_id] := false;
    undefine l1_data[block_id];
    entry[block_id].accepted := true;
    if entry[block_id].tag_written then
      clear_entry(block_id);
    endif;
  endif;
  if block_transfer then
    block_spacing := QUADS - 1;
  elsif block_spacing > 0 then
    block_spacing := block_spacing - 1;
  endif;
  block_ready := block_spacing = 0 & !block_transfer & !throttle;
--B cover "block held by the throttle" block_spacing = 0 & !block_transfer & throttle;

  -- TAG WRITE AND READ
  cover "tag write while compare holds" write_tag & compare.valid & compare.hold;
  if write_tag then
    tag[set_of(entry[write_entry].key)] := entry[write_entry].key;
    tag_valid[set_of(entry[write_entry].key)] := true;
    entry[write_entry].tag_written := true;
    if entry[write_entry].accepted then
      clear_entry(write_entry);
    endif;
  endif;
  tag_read_valid := lookup_read;
  if lookup_read then
    tag_read_data := tag[set_of(lookup.key)];
  else
    undefine tag_read_data;
  endif;

  -- L1 MISS PORT (the L1 takes a miss in the cycle it is offered)
  if miss_out.valid then
    assert exists i: FlightIndex do i < expected_count & expected[i].key = entry[miss_out_id].key endexists
      "miss that no waiting request asks for";
    entry[miss_out_id].sent := true;
    l1_holds[miss_out_id] := true;
    l1_data[miss_out_id].key := entry[miss_out_id].key;
    l1_data[miss_out_id].version := memory_version;
  endif;
  next_miss := false;
  undefine next_miss_id;
  for e: Id do
    if entry[e].valid & !entry[e].sent & !(miss_out.valid & miss_out_id = e) & !next_miss then
      next_miss := true;
      next_miss_id := e;
    endif;
  endfor;
  miss_out.valid := next_miss;
  if next_miss then
    miss_out_id := next_miss_id;
  else
    undefine miss_out_id;
  endif;

  -- ALLOCATION
  if compare_allocate then
    s := set_of(compare.key);
    assert !(exists e: Id do entry[e].valid & entry[e].key = compare.key endexists)
      & !(tag_valid[s] & tag[s] = compare.key) "second miss for one tile";
    entry[new_entry].valid := true;
    entry[new_entry].key := compare.key;
    entry[new_entry].sent := false;
    entry[new_entry].accepted := false;
    entry[new_entry].tag_written := false;
    fill_pending[s] := true;
    tag_valid[s] := false;
  endif;

  -- PIPELINE MOVES
  if lookup_go then
    compare.valid := true;
    compare.key := lookup.key;
    compare.matched := lookup_match;
    compare.hold := false;
    undefine compare.stored_match;
    compare.conflict := lookup_conflict;
    compare_loaded := true;
  elsif compare_go then
    clear_compare();
  elsif compare.valid then
    compare.hold := true;
    compare.stored_match := match;
  endif;
  accept := offer != KEYS & request_ready;
  cover "request accepted behind a conflicting request" accept & lookup_conflict;
  if accept then
    expected[expected_count].key := offer;
    expected[expected_count].version := memory_version;
    expected[expected_count].miss := allocated[set_of(offer)] != offer;
    allocated[set_of(offer)] := offer;
    expected_count := expected_count + 1;
  endif;
  if !lookup.valid | lookup_go then
    if skid.valid then
      lookup.valid := true;
      lookup.key := skid.key;
      lookup.kept := false;
      clear_request(skid);
      if accept then
        skid.valid := true;
        skid.key := offer;
      endif;
    elsif accept then
      lookup.valid := true;
      lookup.key := offer;
      lookup.kept := false;
    else
      clear_lookup();
    endif;
  else
    lookup.kept := lookup_exempt & !(compare_allocate & lookup_same_set & !lookup_same_key);
    if accept then
      assert !skid.valid "request accepted with a full skid";
      skid.valid := true;
      skid.key := offer;
    endif;
  endif;

  -- INVALIDATE
  invalidate_done := invalidate_pending & entry_count() = 0
    & (forall x: Set do !fill_pending[x] endforall)
    & !skid.valid & !lookup.valid & !compare.valid;
  cover "invalidate completes with responses waiting" invalidate_done & waiting_count > 0; -- shared sets
  if invalidate_done then
    for x: Set do tag_valid[x] := false; endfor;
    for x: Set do allocated[x] := KEYS; endfor;
    invalidate_pending := false;
  endif;

  -- REQUEST READY
  port_closing := lookup_conflict | compare_closes;
  request_ready := !skid.valid & !queue_full & !miss_full & !invalidate_pending & !port_closing;
end;
end;

rule "invalidate request"
  events_left > 0
==>
begin
  memory_version := memory_version + 1;
  events_left := events_left - 1;
  invalidate_pending := true;
  request_ready := false;
end;

rule "core reset"
  events_left > 0
==>
begin
  core_reset();
  events_left := events_left - 1;
end;

-- OUTPUT
invariant "place popped with no place counted"
  popped_seen -> output_count > 0;

-- PORT CLOSING
-- A conflicting request in compare has at most one request behind it. With the port
-- left open, a second one waits in the skid.
invariant "one request at most behind a conflicting request"
  (compare.valid & compare.conflict) -> !skid.valid;

-- OWNERSHIP
invariant "one fill per slot"
  forall e: Id do forall f: Id do
    (e != f & entry[e].valid & entry[f].valid)
      -> set_of(entry[e].key) != set_of(entry[f].key)
  endforall endforall;

invariant "pending bit follows the slot owner"
  forall x: Set do
    fill_pending[x] =
      ((exists e: Id do entry[e].valid & !entry[e].accepted & set_of(entry[e].key) = x endexists)
       | (fill.valid & fill.slot = x))
  endforall;

invariant "set owned while a request past compare waits on it"
  forall x: Set do
    set_owned[x] =
      ((exists i: QueueIndex do i < waiting_count & waiting[i].slot = x endexists)
       | (exists j: IssuedIndex do j < issued_count & issued[j].slot = x endexists))
  endforall;

-- The head of the issued list stays for one cycle after its response is taken.
invariant "issued list follows the responses"
  issued_count = waiting_base() + (taken_seen ? 1 : 0)
  & forall j: IssuedIndex do
      (j < issued_count & !(taken_seen & j = 0)) ->
        (issued[j].slot = set_of(expected[j - (taken_seen ? 1 : 0)].key)
         & (issued[j].known -> issued[j].key = expected[j - (taken_seen ? 1 : 0)].key))
    endforall;

invariant "one complete fill buffer per slot"
  forall n: Buffer do forall m: Buffer do
    (n != m & buffer[n].complete & buffer[m].complete) -> buffer[n].slot != buffer[m].slot
  endforall endforall;

invariant "queued request keeps its slot"
  forall i: QueueIndex do
    i < waiting_count ->
      (waiting[i].slot = set_of(expected[waiting_base() + i].key)
       & (fill_pending[waiting[i].slot]
          | (exists n: Buffer do buffer_holds(waiting[i].slot, n)
               & buffer_key(n) = expected[waiting_base() + i].key endexists)
          | bank_key(waiting[i].slot) = expected[waiting_base() + i].key))
  endforall;

-- PROGRESS
liveness "every request is answered" expected_count = 0;

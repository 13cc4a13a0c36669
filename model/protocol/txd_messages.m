-- SIZES
const
  KEYS: 3;                              -- keys 0 and 2 share set 0
  SETS: 2;
  ENTRIES: 2;                           -- miss queue
  QUEUE: 3;                             -- response queue
  DECODES: 2;                           -- blocks in the decode pipeline
  RESETS: 1;
  INVALIDATES: 1;

type
  Key: 0..KEYS-1;
  Set: 0..SETS-1;
  Id: 0..ENTRIES-1;
  Version: 0..INVALIDATES;
  QueueIndex: 0..QUEUE-1;
  QueueCount: 0..QUEUE;
  FilterIndex: 0..QUEUE;
  FilterCount: 0..QUEUE+1;
  DecodeIndex: 0..DECODES-1;
  DecodeCount: 0..DECODES;

  Data: record
    key: Key;
    version: Version;
  end;

  EntryState: enum { FREE, ALLOCATED, SENT, ACCEPTED };

  Entry: record
    state: EntryState;
    key: Key;
    tag_written: boolean;
  end;

  Expected: record
    key: Key;
    version: Version;                   -- oldest version allowed
    miss: boolean;                      -- predicted by the miss rule, until the tag stage
  end;

  Fill: record
    slot: Set;
    data: Data;
  end;

-- STATE
var
  -- filter
  expected: array [FilterIndex] of Expected;
  expected_count: FilterCount;

  -- request port and tags
  port_valid: boolean;
  port_key: Key;
  tag: array [Set] of Key;
  tag_valid: array [Set] of boolean;
  fill_pending: array [Set] of boolean;
  bank: array [Set] of Data;

  -- miss queue and response queue
  entry: array [Id] of Entry;
  response: array [QueueIndex] of Set;
  response_count: QueueCount;

  -- L1 and decode
  l1_holds: array [Id] of boolean;
  l1_data: array [Id] of Data;
  decode: array [DecodeIndex] of Fill;
  decode_count: DecodeCount;

  -- control and memory
  decode_enable: boolean;
  invalidate_pending: boolean;
  memory_version: Version;
  microcode_writing: boolean;
  resets_left: 0..RESETS;
  invalidates_left: 0..INVALIDATES;

  -- key of the last allocation on each set, in request order, undefined after a clear
  allocated: array [Set] of Key;

-- HELPERS
function set_of(k: Key): Set;
begin
  return k % SETS;
end;

function entry_matches(k: Key): boolean;
begin
  return exists e: Id do entry[e].state != FREE & entry[e].key = k endexists;
end;

function set_busy(s: Set): boolean;
begin
  return fill_pending[s]
    | (exists e: Id do entry[e].state != FREE & set_of(entry[e].key) = s endexists)
    | (exists i: QueueIndex do i < response_count & response[i] = s endexists);
end;

function entry_free(): boolean;
begin
  return exists e: Id do entry[e].state = FREE endexists;
end;

function miss_queue_empty(): boolean;
begin
  return forall e: Id do entry[e].state = FREE endforall;
end;

function idle(): boolean;
begin
  return miss_queue_empty() & !port_valid
    & (forall s: Set do !fill_pending[s] endforall);
end;

function port_open(): boolean;
begin
  return decode_enable & !invalidate_pending & !port_valid
    & response_count < QUEUE & entry_free();
end;

procedure clear_entry(e: Id);
begin
  entry[e].state := FREE;
  undefine entry[e].key;
  undefine entry[e].tag_written;
end;

procedure push_response(s: Set);
begin
  response[response_count] := s;
  response_count := response_count + 1;
end;

procedure retire_if_done(e: Id);
begin
  if entry[e].state = ACCEPTED & entry[e].tag_written then
    clear_entry(e);
  endif;
end;

procedure core_reset();
begin
  for i: FilterIndex do undefine expected[i]; endfor;
  expected_count := 0;
  port_valid := false;
  undefine port_key;
  for s: Set do
    tag_valid[s] := false;
    fill_pending[s] := false;
  endfor;
  for e: Id do clear_entry(e); endfor;
  for i: QueueIndex do undefine response[i]; endfor;
  response_count := 0;
  for i: DecodeIndex do undefine decode[i]; endfor;
  decode_count := 0;
  invalidate_pending := false;
  undefine allocated;
end;

procedure l1_drop();
begin
  for e: Id do
    l1_holds[e] := false;
    undefine l1_data[e];
  endfor;
end;

startstate "power on"
begin
  undefine tag;
  undefine bank;
  core_reset();
  l1_drop();
  decode_enable := true;
  microcode_writing := false;
  memory_version := 0;
  resets_left := RESETS;
  invalidates_left := INVALIDATES;
end;

-- FILTER
ruleset k: Key do
  rule "filter sends a quad request"
    port_open() & expected_count <= QUEUE
  ==>
  begin
    port_valid := true;
    port_key := k;
    expected[expected_count].key := k;
    expected[expected_count].version := memory_version;
    expected[expected_count].miss := isundefined(allocated[set_of(k)]) | allocated[set_of(k)] != k;
    allocated[set_of(k)] := k;
    expected_count := expected_count + 1;
  end;
end;

-- TAG STAGE
rule "request matches a miss entry or a resident tile"
  port_valid & response_count < QUEUE
  & (entry_matches(port_key)
     | (tag_valid[set_of(port_key)] & tag[set_of(port_key)] = port_key))
==>
begin
  assert !expected[response_count].miss "hit that the miss rule predicts as a miss";
  undefine expected[response_count].miss;
  push_response(set_of(port_key));
  port_valid := false;
  undefine port_key;
end;

ruleset e: Id do
  rule "request misses and allocates"
    port_valid & response_count < QUEUE & entry[e].state = FREE
    & !entry_matches(port_key)
    & !(tag_valid[set_of(port_key)] & tag[set_of(port_key)] = port_key)
    & !set_busy(set_of(port_key))
    & (forall f: Id do f < e -> entry[f].state != FREE endforall)
  ==>
  var s: Set;
  begin
    s := set_of(port_key);
    cover "set reused after its tile was referenced" tag_valid[s] | !isundefined(bank[s].key);
    assert expected[response_count].miss "miss that the miss rule predicts as a hit";
    assert !(exists i: FilterIndex do i < response_count & set_of(expected[i].key) = s endexists)
      "miss allocates while an older request on its set is unanswered";
    undefine expected[response_count].miss;
    entry[e].state := ALLOCATED;
    entry[e].key := port_key;
    entry[e].tag_written := false;
    fill_pending[s] := true;
    tag_valid[s] := false;
    push_response(s);
    port_valid := false;
    undefine port_key;
  end;

  rule "tag write"
    entry[e].state != FREE & !entry[e].tag_written
  ==>
  var s: Set;
  begin
    s := set_of(entry[e].key);
    tag[s] := entry[e].key;
    tag_valid[s] := true;
    entry[e].tag_written := true;
    retire_if_done(e);
  end;

  rule "L1 takes the miss"
    entry[e].state = ALLOCATED
  ==>
  begin
    assert !l1_holds[e] "miss id reused while the L1 holds it";
    assert exists i: FilterIndex do i < expected_count & expected[i].key = entry[e].key endexists
      "miss that no waiting request asks for";
    entry[e].state := SENT;
    l1_holds[e] := true;
    l1_data[e].key := entry[e].key;
    l1_data[e].version := memory_version;
  end;

  rule "L1 returns the block"
    l1_holds[e] & decode_count < DECODES
  ==>
  begin
    assert entry[e].state = SENT "block return for an id with no outstanding miss";
    assert !microcode_writing "block accepted while microcode is written";
    assert l1_data[e].key = entry[e].key "block return for another key";
    decode[decode_count].slot := set_of(entry[e].key);
    decode[decode_count].data := l1_data[e];
    decode_count := decode_count + 1;
    l1_holds[e] := false;
    undefine l1_data[e];
    entry[e].state := ACCEPTED;
    retire_if_done(e);
  end;
end;

-- DECODE AND FILL
rule "decode writes the tile"
  decode_count > 0
==>
var s: Set;
begin
  s := decode[0].slot;
  assert !microcode_writing "block decoded while microcode is written";
  assert fill_pending[s] "fill for a slot with no pending fill";
  bank[s] := decode[0].data;
  fill_pending[s] := false;
  for i: DecodeIndex do
    if i + 1 < decode_count then
      decode[i] := decode[i + 1];
    endif;
  endfor;
  decode_count := decode_count - 1;
  undefine decode[decode_count];
end;

-- RESPONSE
rule "response to the filter"
  response_count > 0 & !fill_pending[response[0]]
==>
var s: Set;
begin
  s := response[0];
  assert expected_count > 0 "response with no request outstanding";
  assert !isundefined(bank[s].key) "response from a slot never filled";
  assert bank[s].key = expected[0].key "response holds another tile";
  assert bank[s].version >= expected[0].version "response holds stale data";
  for i: QueueIndex do
    if i + 1 < response_count then
      response[i] := response[i + 1];
    endif;
  endfor;
  response_count := response_count - 1;
  undefine response[response_count];
  for i: FilterIndex do
    if i + 1 < expected_count then
      expected[i] := expected[i + 1];
    endif;
  endfor;
  expected_count := expected_count - 1;
  undefine expected[expected_count];
end;

-- CONTROL
rule "invalidate request"
  invalidates_left > 0
==>
begin
  memory_version := memory_version + 1;
  invalidates_left := invalidates_left - 1;
  invalidate_pending := true;
end;

rule "invalidate completes"
  invalidate_pending & idle()
==>
begin
  cover "invalidate completes with responses waiting" response_count > 0;
  for s: Set do tag_valid[s] := false; endfor;
  undefine allocated;
  invalidate_pending := false;
end;

rule "decode disable"
  decode_enable
==>
begin
  decode_enable := false;
end;

rule "decode enable"
  !decode_enable & !microcode_writing
==>
begin
  decode_enable := true;
end;

rule "microcode write starts at idle"
  !decode_enable & !microcode_writing & idle() & invalidates_left > 0
==>
begin
  microcode_writing := true;
  invalidates_left := invalidates_left - 1;
end;

rule "enable and invalidate after the microcode write"
  microcode_writing
==>
begin
  microcode_writing := false;
  memory_version := memory_version + 1;
  decode_enable := true;
  invalidate_pending := true;
end;

rule "core reset"
  resets_left > 0
==>
begin
  cover "core reset with a miss outstanding" exists e: Id do l1_holds[e] endexists;
  core_reset();
  l1_drop();
  resets_left := resets_left - 1;
end;

-- OWNERSHIP
invariant "one fill per slot"
  forall e: Id do forall f: Id do
    (e != f & entry[e].state != FREE & entry[f].state != FREE)
      -> set_of(entry[e].key) != set_of(entry[f].key)
  endforall endforall;

invariant "pending bit follows the slot owner"
  forall s: Set do
    fill_pending[s] =
      ((exists e: Id do (entry[e].state = ALLOCATED | entry[e].state = SENT)
          & set_of(entry[e].key) = s endexists)
       | (exists i: DecodeIndex do i < decode_count & decode[i].slot = s endexists))
  endforall;

invariant "request and response queues line up"
  expected_count = response_count + (port_valid ? 1 : 0);

-- DATA
invariant "every queued request will read its own tile"
  forall i: QueueIndex do
    i < response_count ->
      (fill_pending[response[i]]
        ? ((exists e: Id do entry[e].state != FREE & entry[e].key = expected[i].key
              & set_of(entry[e].key) = response[i] endexists)
           | (exists j: DecodeIndex do j < decode_count & decode[j].slot = response[i]
                & decode[j].data.key = expected[i].key endexists))
        : (!isundefined(bank[response[i]].key) & bank[response[i]].key = expected[i].key
           & bank[response[i]].version >= expected[i].version))
  endforall;

-- PROGRESS
liveness "every request is answered" expected_count = 0;

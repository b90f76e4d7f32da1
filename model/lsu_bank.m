-- Funicular-LSU bank pipeline, one rule per clock cycle

const
  OPS: 4;
  ENTRIES: 2;
  LINES: 2;
  WORDS: 2;
  PLACES: 2;
  SLOTS: 2;
  DRAIN_CYCLES: 63;

  -- A drained store no longer forwards, because write responses return in
  -- any order. Set to false to get the trace back.
  SKIP_DRAINED_STORES: true;

  -- The refetch comes no earlier than edge 6 of the fault, as in the top. At 2
  -- (edge 5) a merge slot that completes in the kill cycle reaches the top as
  -- a live return, and at 0 a ret_ beat loaded at edge 3 does.
  EARLIEST_REFETCH: 3;

type
  seq_t: 0..OPS-1;
  ptr_t: 0..OPS;
  entry_t: 0..ENTRIES-1;
  line_t: 0..LINES-1;
  word_t: 0..WORDS-1;
  value_t: 0..2;
  count_t: 0..ENTRIES;
  slot_index_t: 0..SLOTS-1;
  words_t: array [word_t] of boolean;
  data_t: array [word_t] of value_t;
  candidates_t: array [word_t] of array [entry_t] of boolean;

  op_state_t: enum { O_IDLE, O_RESERVED, O_SENT, O_FAULT };

  op_t: record
    state: op_state_t;
    store: boolean;
    line: line_t;
    mask: words_t;
    value: value_t;
    image: data_t;
    returned: boolean;
  end;

  -- a beat from the input buffer to select-low, with the sent_seq it carries
  beat_t: record
    valid: boolean;
    killed: boolean;
    seq: seq_t;
    store: boolean;
    line: line_t;
    mask: words_t;
    value: value_t;
    snap: ptr_t;
    entry: entry_t;
    hit: boolean;
    victim: seq_t;
    forwards: boolean;
    slot: slot_index_t;
  end;

  places_t: array [0..PLACES-1] of beat_t;

  -- V1 and V2
  check_t: record
    valid: boolean;
    seq: seq_t;
    hit: boolean;
    victim: seq_t;
    snap: ptr_t;
  end;

  read_t: record
    valid: boolean;
    second: boolean;
    seq: seq_t;
    slot: slot_index_t;
    found: words_t;
    source: array [word_t] of entry_t;
    source_seq: array [word_t] of seq_t;
  end;

  merge_t: record
    valid: boolean;
    slot: slot_index_t;
    words: words_t;
    last: boolean;
    data: data_t;
  end;

  load_entry_t: record
    valid: boolean;
    cleared: boolean;
    seq: seq_t;
    line: line_t;
    mask: words_t;
    reading: boolean;
    returned: boolean;
  end;

  store_entry_t: record
    valid: boolean;
    cleared: boolean;
    seq: seq_t;
    line: line_t;
    mask: words_t;
    data: data_t;
    started: boolean;
    drained: boolean;
    writing: boolean;
  end;

  age_t: array [entry_t] of record
    valid: boolean;
    seq: seq_t;
  end;

  slot_entry_t: record
    valid: boolean;
    seq: seq_t;
    entry: entry_t;
    read_words: words_t;
    forward_done: boolean;
    read_done: boolean;
    data: data_t;
  end;

  request_t: record
    valid: boolean;
    write: boolean;
    entry: entry_t;
    line: line_t;
    mask: words_t;
    data: data_t;
  end;

  return_t: record
    valid: boolean;
    seq: seq_t;
    entry: entry_t;
    data: data_t;
  end;

  outstanding_t: record
    valid: boolean;
    data: data_t;
  end;

  response_t: record
    valid: boolean;
    write: boolean;
    entry: entry_t;
    failed: boolean;
    data: data_t;
  end;

var
  -- top side
  op: array [seq_t] of op_t;
  head_seq: ptr_t;
  sent_seq: ptr_t;
  squash_valid: boolean;
  squash_seq: seq_t;
  squash_age: 0..EARLIEST_REFETCH;
  tlb_fault: boolean;
  tlb_fault_seq: seq_t;
  errors: 0..1;
  quiet: 0..2;
  credit_load: count_t;
  credit_store: count_t;
  arch_mem: array [line_t] of data_t;

  -- bank pointer and squash-input registers
  head_q: ptr_t;
  sent_q: ptr_t;
  squash_hold: boolean;
  squash_first: seq_t;
  squash_kill: boolean;

  -- bank pipeline
  place: places_t;
  allocate: beat_t;
  match: beat_t;
  select_high: beat_t;
  select_low: beat_t;
  high_candidate: candidates_t;
  low_candidate: candidates_t;
  read_stage: read_t;
  merge: merge_t;
  sum: check_t;
  violation: check_t;
  checked_seq: ptr_t;
  fault_valid: boolean;
  fault_seq: seq_t;

  -- bank tables
  load: array [entry_t] of load_entry_t;
  store: array [entry_t] of store_entry_t;
  owed_load: count_t;
  owed_store: count_t;
  credit_load_pulse: boolean;
  credit_store_pulse: boolean;
  drain_age: age_t;
  drain_high: age_t;
  drain_pick: array [entry_t] of boolean;
  drain_active: boolean;
  drain_entry: entry_t;
  drain_push: request_t;
  slot: array [slot_index_t] of slot_entry_t;
  queue: array [0..1] of request_t;
  request: request_t;
  response_held: response_t;
  return_queue: return_t;
  return_out: return_t;

  -- fabric
  outstanding: array [boolean] of array [entry_t] of outstanding_t;
  mem: array [line_t] of data_t;

-- functions

procedure idle_beat(var b: beat_t);
begin
  undefine b;
  b.valid := false;
end;

procedure idle_check(var c: check_t);
begin
  undefine c;
  c.valid := false;
end;

procedure idle_request(var r: request_t);
begin
  undefine r;
  r.valid := false;
end;

procedure idle_return(var r: return_t);
begin
  undefine r;
  r.valid := false;
end;

function occupied(p: places_t): 0..PLACES;
var n: 0..PLACES;
begin
  n := 0;
  for i: 0..PLACES-1 do
    if p[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function all_done(): boolean;
begin
  return head_seq = OPS
    & (forall c: entry_t do !load[c].valid & !store[c].valid end)
    & owed_load = 0 & owed_store = 0 & !credit_load_pulse & !credit_store_pulse
    & credit_load = ENTRIES & credit_store = ENTRIES;
end;

function drain_send(): ptr_t;
begin
  if place[PLACES-1].valid then
    return OPS;
  end;
  for s: seq_t do
    if op[s].state = O_RESERVED & !(squash_valid & s >= squash_seq) then
      return s;
    end;
  end;
  return OPS;
end;

function lowest_outstanding(): 0..2*ENTRIES;
begin
  for i: 0..2*ENTRIES-1 do
    if outstanding[i >= ENTRIES][i % ENTRIES].valid then
      return i;
    end;
  end;
  return 2*ENTRIES;
end;

-- The program: stores at 0 and at 1 or 2, loads at the rest. Loads read
-- both words of line 0. The older store writes both words with 1. The younger
-- writes 2 to word 0 of line 0, at 1 or 2, or to both words of line 1, at 2.
ruleset program: 0..2 do
  startstate
  var second_store: seq_t;
  var line: line_t;
  begin
      second_store := program = 0 ? 1 : 2;
      line := program = 2 ? 1 : 0;
      undefine op;
      for s: seq_t do
        op[s].state := O_IDLE;
        op[s].store := s = 0 | s = second_store;
        op[s].returned := false;
        op[s].line := 0;
        op[s].mask[0] := true;
        op[s].mask[1] := true;
        if op[s].store then
          op[s].value := s = 0 ? 1 : 2;
        end;
      end;
      op[second_store].line := line;
      op[second_store].mask[1] := line = 1;
      head_seq := 0;
      sent_seq := 0;
      squash_valid := false;
      undefine squash_seq;
      undefine squash_age;
      tlb_fault := false;
      undefine tlb_fault_seq;
      errors := 0;
      quiet := 0;
      credit_load := ENTRIES;
      credit_store := ENTRIES;
      clear arch_mem;

      head_q := 0;
      sent_q := 0;
      squash_hold := false;
      undefine squash_first;
      squash_kill := false;

      for i: 0..PLACES-1 do
        idle_beat(place[i]);
      end;
      idle_beat(allocate);
      idle_beat(match);
      idle_beat(select_high);
      idle_beat(select_low);
      clear high_candidate;
      clear low_candidate;
      undefine read_stage;
      read_stage.valid := false;
      undefine merge;
      merge.valid := false;
      idle_check(sum);
      idle_check(violation);
      checked_seq := 0;
      fault_valid := false;
      undefine fault_seq;

      undefine load;
      undefine store;
      for e: entry_t do
        load[e].valid := false;
        store[e].valid := false;
        drain_pick[e] := false;
      end;
      owed_load := 0;
      owed_store := 0;
      credit_load_pulse := false;
      credit_store_pulse := false;
      undefine drain_age;
      undefine drain_high;
      for e: entry_t do
        drain_age[e].valid := false;
        drain_high[e].valid := false;
      end;
      drain_active := false;
      undefine drain_entry;
      idle_request(drain_push);
      undefine slot;
      for i: slot_index_t do
        slot[i].valid := false;
      end;
      idle_request(queue[0]);
      idle_request(queue[1]);
      idle_request(request);
      undefine response_held;
      response_held.valid := false;
      idle_return(return_queue);
      idle_return(return_out);

      undefine outstanding;
      for w: boolean do
        for e: entry_t do
          outstanding[w][e].valid := false;
        end;
      end;
      clear mem;
    end;
end;

-- One clock edge. Every register is loaded from the was_ copies, which hold
-- the values before the edge.
procedure clock_edge(send_seq: ptr_t; tlb_error: boolean; fabric_ready: boolean; respond: 0..2*ENTRIES;
                     failed: boolean);
var was_place: places_t;
var was_allocate: beat_t;
var was_match: beat_t;
var was_high: beat_t;
var was_low: beat_t;
var was_high_candidate: candidates_t;
var was_low_candidate: candidates_t;
var was_read: read_t;
var was_merge: merge_t;
var was_sum: check_t;
var was_violation: check_t;
var was_load: array [entry_t] of load_entry_t;
var was_store: array [entry_t] of store_entry_t;
var was_slot: array [slot_index_t] of slot_entry_t;
var was_queue: array [0..1] of request_t;
var was_request: request_t;
var held: response_t;
var was_return_queue: return_t;
var to_top: return_t;
var was_drain_push: request_t;
var was_drain_age: age_t;
var was_drain_high: age_t;
var was_drain_pick: array [entry_t] of boolean;
var was_drain_active: boolean;
var was_drain_entry: entry_t;
var was_fault_valid: boolean;
var was_fault_seq: seq_t;
var was_checked: ptr_t;
var was_hold: boolean;
var was_first: seq_t;
var was_kill: boolean;
var was_sent_q: ptr_t;
var was_head_q: ptr_t;
var was_load_pulse: boolean;
var was_store_pulse: boolean;
var was_squash_valid: boolean;
var was_squash_seq: seq_t;
var was_sent: ptr_t;
var was_head: ptr_t;
var was_tlb_fault: boolean;
var was_tlb_fault_seq: seq_t;

var send: beat_t;
var response: response_t;
var tlb_pin: boolean;
var tlb_pin_seq: seq_t;

var count: 0..PLACES;
var head_killed: boolean;
var input_pop: boolean;
var sent_view: ptr_t;
var high_load: boolean;
var high_dead: boolean;
var high_live: boolean;
var high_forward: words_t;
var high_read_words: words_t;
var needs_read: boolean;
var needs_slot: boolean;
var queued: 0..2;
var read_push_ok: boolean;
var double: boolean;
var read_hold: boolean;
var stall: boolean;
var read_push: boolean;
var read_space: boolean;
var slot_take: boolean;
var low_dead: boolean;
var low_go: boolean;
var read_active: boolean;
var read_busy: boolean;
var pick_valid: boolean;
var pick_entry: entry_t;
var take: boolean;
var write_space: boolean;
var drain_read: boolean;
var head_drop: boolean;
var present: boolean;
var queue_pop: boolean;
var keep: boolean;
var violation_counts: boolean;
var violation_wins: boolean;
var best_valid: boolean;
var best_seq: seq_t;
var error_take: boolean;
var error_seq: seq_t;
var response_read: boolean;
var slot_hit: array [slot_index_t] of boolean;
var any_hit: boolean;
var slot_free_found: boolean;
var slot_free: slot_index_t;
var out_found: boolean;
var out_slot: slot_index_t;
var entry_live: boolean;
var slot_fill: boolean;
var slot_drop: boolean;
var direct: boolean;
var merge_take: boolean;
var ret_send: boolean;
var load_free: array [entry_t] of boolean;
var store_free: array [entry_t] of boolean;
var referenced: boolean;
var forwardable: array [entry_t] of boolean;
var alloc_dead: boolean;
var alloc_fire: boolean;
var drop_credit: boolean;
var alloc_entry: entry_t;
var candidate: candidates_t;
var oldest: ptr_t;
var freed: 0..ENTRIES+1;
var found: boolean;
var first: boolean;
var e: entry_t;
var f: seq_t;
var n: 0..PLACES;
begin
  -- inputs on the pins
  idle_beat(send);
  tlb_pin := false;
  if send_seq < OPS then
    if tlb_error then
      op[send_seq].state := O_FAULT;
      tlb_pin := true;
      tlb_pin_seq := send_seq;
      errors := 1;
    else
      op[send_seq].state := O_SENT;
      send.valid := true;
      send.killed := false;
      send.seq := send_seq;
      send.store := op[send_seq].store;
      send.line := op[send_seq].line;
      send.mask := op[send_seq].mask;
      if op[send_seq].store then
        send.value := op[send_seq].value;
      end;
    end;
  end;
  undefine response;
  response.valid := false;
  if respond < 2*ENTRIES then
    response.valid := true;
    response.write := respond >= ENTRIES;
    response.entry := respond % ENTRIES;
    response.failed := failed;
    if !response.write then
      response.data := outstanding[false][response.entry].data;
    end;
    undefine outstanding[response.write][response.entry];
    outstanding[response.write][response.entry].valid := false;
    if failed then
      errors := 1;
    end;
  end;

  -- values before the edge
  was_place := place;
  was_allocate := allocate;
  was_match := match;
  was_high := select_high;
  was_low := select_low;
  was_high_candidate := high_candidate;
  was_low_candidate := low_candidate;
  was_read := read_stage;
  was_merge := merge;
  was_sum := sum;
  was_violation := violation;
  was_load := load;
  was_store := store;
  was_slot := slot;
  was_queue := queue;
  was_request := request;
  held := response_held;
  was_return_queue := return_queue;
  to_top := return_out;
  was_drain_push := drain_push;
  was_drain_age := drain_age;
  was_drain_high := drain_high;
  was_drain_pick := drain_pick;
  was_drain_active := drain_active;
  if drain_active then was_drain_entry := drain_entry; end;
  was_fault_valid := fault_valid;
  if fault_valid then was_fault_seq := fault_seq; end;
  was_checked := checked_seq;
  was_hold := squash_hold;
  if squash_hold then was_first := squash_first; end;
  was_kill := squash_kill;
  was_sent_q := sent_q;
  was_head_q := head_q;
  was_load_pulse := credit_load_pulse;
  was_store_pulse := credit_store_pulse;
  was_squash_valid := squash_valid;
  if squash_valid then was_squash_seq := squash_seq; end;
  was_sent := sent_seq;
  was_head := head_seq;
  was_tlb_fault := tlb_fault;
  if tlb_fault then was_tlb_fault_seq := tlb_fault_seq; end;

  -- input buffer head
  count := occupied(was_place);
  head_killed := count > 0 & (was_place[0].killed | was_hold & was_place[0].seq >= was_first);
  sent_view := (was_hold & was_sent_q > was_first) ? was_first : was_sent_q;

  -- select-high decisions
  high_load := was_high.valid & !was_high.store;
  high_dead := was_kill & was_high.valid & was_high.seq >= was_first;
  high_live := high_load & !high_dead;
  needs_read := false;
  needs_slot := false;
  for w: word_t do
    high_forward[w] := exists c: entry_t do was_high_candidate[w][c] end;
    high_read_words[w] := high_load & was_high.mask[w] & !high_forward[w];
    if high_read_words[w] then
      needs_read := true;
    end;
    if high_load & was_high.mask[w] & high_forward[w] then
      needs_slot := true;
    end;
  end;
  slot_free_found := false;
  for i: slot_index_t do
    if !slot_free_found & !was_slot[i].valid then
      slot_free_found := true;
      slot_free := i;
    end;
  end;
  queued := (was_queue[0].valid ? 1 : 0) + (was_queue[1].valid ? 1 : 0);
  read_push_ok := !was_drain_push.valid & queued < 2;

  -- global stall, which ignores the squash
  double := was_read.valid & was_read.found[0] & was_read.found[1] & was_read.source[0] != was_read.source[1];
  read_hold := was_read.valid & !was_read.second & double;
  stall := (high_load & (needs_read & !read_push_ok | needs_slot & !slot_free_found))
         | (was_low.valid & !was_low.store & was_low.forwards & read_hold);

  read_push := high_live & needs_read & !stall;
  read_space := high_load & needs_read & !stall;
  slot_take := high_live & needs_slot & !stall;
  low_dead := was_kill & was_low.valid & was_low.seq >= was_first;
  low_go := was_low.valid & !was_low.store & was_low.forwards & !low_dead & !stall;
  read_active := was_read.valid & !(was_kill & was_read.seq >= was_first);
  read_busy := read_active & !was_read.second & double;

  -- drain engine, from a pick three edges old
  pick_valid := false;
  for c: entry_t do
    if was_drain_pick[c] & was_store[c].valid & !was_store[c].cleared & !was_store[c].started then
      pick_valid := true;
      pick_entry := c;
    end;
  end;
  take := !was_drain_active & pick_valid;
  write_space := queued + (was_drain_push.valid ? 1 : 0) + (read_space ? 1 : 0) < 2;
  drain_read := was_drain_active & !was_read.valid & write_space;

  -- request queue head
  head_drop := queued > 0 & !was_queue[0].write
               & was_load[was_queue[0].entry].valid & was_load[was_queue[0].entry].cleared;
  present := queued > 0 & !head_drop & (!was_request.valid | fabric_ready);
  queue_pop := head_drop | present;
  assert !(queued = 2 & (was_drain_push.valid | read_push) & !queue_pop) "request queue overflow";

  -- fault register inputs
  keep := was_fault_valid & !(was_kill & was_fault_seq >= was_first);
  violation_counts := was_violation.valid & was_violation.hit & !(was_hold & was_violation.victim >= was_first);
  violation_wins := violation_counts & (!keep | was_violation.victim < was_fault_seq);
  best_valid := keep | violation_counts;
  if violation_wins then
    best_seq := was_violation.victim;
  elsif keep then
    best_seq := was_fault_seq;
  end;
  error_take := false;
  if response.valid & !response.write & response.failed then
    e := response.entry;
    if was_load[e].valid & !was_load[e].cleared & !(was_kill & was_load[e].seq >= was_first) then
      error_take := !best_valid | was_load[e].seq < best_seq;
      error_seq := was_load[e].seq;
    end;
  end;

  -- response decode, one edge after the pins
  response_read := held.valid & !held.write;
  any_hit := false;
  for i: slot_index_t do
    slot_hit[i] := response_read & was_slot[i].valid & !was_slot[i].read_done & was_slot[i].entry = held.entry
                   & exists w: word_t do was_slot[i].read_words[w] end;
    if slot_hit[i] then
      any_hit := true;
    end;
  end;
  entry_live := response_read & was_load[held.entry].valid & !was_load[held.entry].cleared;
  slot_fill := any_hit & !held.failed & entry_live;
  slot_drop := any_hit & held.failed;
  direct := response_read & !held.failed & entry_live & !any_hit
            & !(was_kill & was_load[held.entry].seq >= was_first);
  if held.valid then
    if held.write then
      assert was_store[held.entry].valid & was_store[held.entry].writing "write response not expected";
    else
      assert was_load[held.entry].valid & was_load[held.entry].reading "read response not expected";
    end;
  end;

  -- A complete slot is taken without a squash check, so a slot of a squashed
  -- load that completes in the kill cycle still enters the return queue.
  out_found := false;
  for i: slot_index_t do
    if !out_found & was_slot[i].valid & was_slot[i].forward_done
       & (was_slot[i].read_done | !exists w: word_t do was_slot[i].read_words[w] end) then
      out_found := true;
      out_slot := i;
    end;
  end;
  merge_take := out_found & !direct;

  -- return queue head, with a ret_ credit always in hand
  ret_send := was_return_queue.valid & !(was_kill & was_return_queue.seq >= was_first);

  -- Entries that can be freed. The candidate registers have no valid bit, so
  -- a store stays referenced while a stalled or dead beat's candidates name it.
  for c: entry_t do
    forwardable[c] := was_store[c].valid & !was_store[c].cleared & !(SKIP_DRAINED_STORES & was_store[c].drained);
  end;
  for c: entry_t do
    load_free[c] := was_load[c].valid & !was_load[c].reading
                    & (was_load[c].cleared | was_load[c].returned & was_checked > was_load[c].seq);
    referenced := (was_match.valid & !was_match.store & forwardable[c]
                   & was_store[c].line = was_match.line)
                | (exists w: word_t do was_high_candidate[w][c] | was_low_candidate[w][c] end)
                | (was_read.valid & exists w: word_t do was_read.found[w] & was_read.source[w] = c end);
    store_free[c] := was_store[c].valid & !referenced
                     & (was_store[c].cleared | was_store[c].drained & !was_store[c].writing);
  end;

  -- allocate
  alloc_dead := was_allocate.valid & (was_allocate.killed | was_kill & was_allocate.seq >= was_first);
  alloc_fire := was_allocate.valid & !alloc_dead & !stall;
  drop_credit := was_allocate.valid & alloc_dead & !stall;
  input_pop := count > 0 & (!was_allocate.valid | !stall);
  if alloc_fire then
    found := false;
    for c: entry_t do
      if !found & (was_allocate.store & !was_store[c].valid | !was_allocate.store & !was_load[c].valid) then
        found := true;
        alloc_entry := c;
      end;
    end;
    assert found "first beat without a free entry";
  end;

  -- forwarding candidates of the beat in match
  for w: word_t do
    for c: entry_t do
      candidate[w][c] := was_match.valid & !was_match.store & forwardable[c]
                         & was_store[c].line = was_match.line & was_store[c].seq < was_match.seq
                         & was_store[c].mask[w] & was_match.mask[w];
    end;
  end;

  -- fabric takes the request register
  if was_request.valid & fabric_ready then
    assert !outstanding[was_request.write][was_request.entry].valid "L1 tag reused while busy";
    outstanding[was_request.write][was_request.entry].valid := true;
    if was_request.write then
      for w: word_t do
        if was_request.mask[w] then
          mem[was_request.line][w] := was_request.data[w];
        end;
      end;
    else
      outstanding[false][was_request.entry].data := mem[was_request.line];
    end;
  end;
  if present then
    request := was_queue[0];
  elsif fabric_ready then
    idle_request(request);
  end;

  -- request queue, write pushes first
  if queue_pop then
    queue[0] := was_queue[1];
    idle_request(queue[1]);
  end;
  if was_drain_push.valid | read_push then
    n := queue[0].valid ? 1 : 0;
    if was_drain_push.valid then
      queue[n] := was_drain_push;
    else
      queue[n].valid := true;
      queue[n].write := false;
      queue[n].entry := was_high.entry;
      queue[n].line := was_high.line;
      queue[n].mask := high_read_words;
      undefine queue[n].data;
    end;
  end;

  -- load entries
  for c: entry_t do
    if alloc_fire & !was_allocate.store & c = alloc_entry then
      load[c].valid := true;
      load[c].cleared := false;
      load[c].seq := was_allocate.seq;
      load[c].line := was_allocate.line;
      load[c].mask := was_allocate.mask;
      load[c].reading := false;
      load[c].returned := false;
    elsif load_free[c] then
      undefine load[c];
      load[c].valid := false;
    elsif was_load[c].valid then
      if was_kill & was_load[c].seq >= was_first then
        load[c].cleared := true;
      end;
      if read_push & was_high.entry = c then
        load[c].reading := true;
      end;
      if response_read & held.entry = c | head_drop & was_queue[0].entry = c then
        load[c].reading := false;
      end;
      if ret_send & was_return_queue.entry = c then
        load[c].returned := true;
      end;
    end;
  end;

  -- store entries and store data buffer rows
  for c: entry_t do
    if alloc_fire & was_allocate.store & c = alloc_entry then
      store[c].valid := true;
      store[c].cleared := false;
      store[c].seq := was_allocate.seq;
      store[c].line := was_allocate.line;
      store[c].mask := was_allocate.mask;
      for w: word_t do
        store[c].data[w] := was_allocate.mask[w] ? was_allocate.value : 0;
      end;
      store[c].started := false;
      store[c].drained := false;
      store[c].writing := false;
    elsif store_free[c] then
      undefine store[c];
      store[c].valid := false;
    elsif was_store[c].valid then
      if was_kill & was_store[c].seq >= was_first then
        assert !was_store[c].started "squash of a draining store";
        store[c].cleared := true;
      end;
      if take & pick_entry = c then
        store[c].started := true;
      end;
      if drain_read & was_drain_entry = c then
        store[c].drained := true;
        store[c].writing := true;
      end;
      if held.valid & held.write & held.entry = c then
        store[c].writing := false;
      end;
    end;
  end;

  -- drain pick: candidates, bits 5 to 3 (all equal here), then the oldest
  for c: entry_t do
    drain_age[c].valid := was_store[c].valid & !was_store[c].cleared & !was_store[c].started
                          & was_store[c].seq < was_head_q;
    if drain_age[c].valid then
      drain_age[c].seq := was_store[c].seq;
    else
      undefine drain_age[c].seq;
    end;
  end;
  drain_high := was_drain_age;
  found := false;
  for c: entry_t do
    drain_pick[c] := false;
    if was_drain_high[c].valid & (!found | was_drain_high[c].seq < was_drain_high[e].seq) then
      found := true;
      e := c;
    end;
  end;
  if found then
    drain_pick[e] := true;
  end;

  -- drain engine: one beat per store here
  if take then
    drain_active := true;
    drain_entry := pick_entry;
  elsif drain_read then
    drain_active := false;
    undefine drain_entry;
  end;
  idle_request(drain_push);
  if drain_read then
    drain_push.valid := true;
    drain_push.write := true;
    drain_push.entry := was_drain_entry;
    drain_push.line := was_store[was_drain_entry].line;
    drain_push.mask := was_store[was_drain_entry].mask;
    drain_push.data := was_store[was_drain_entry].data;
  end;

  -- merge slots
  for i: slot_index_t do
    if slot_take & i = slot_free then
      undefine slot[i];
      slot[i].valid := true;
      slot[i].seq := was_high.seq;
      slot[i].entry := was_high.entry;
      slot[i].read_words := high_read_words;
      slot[i].forward_done := false;
      slot[i].read_done := false;
    elsif was_slot[i].valid & (was_kill & was_slot[i].seq >= was_first | merge_take & out_slot = i
                               | slot_drop & slot_hit[i]) then
      undefine slot[i];
      slot[i].valid := false;
    elsif was_slot[i].valid then
      if was_merge.valid & was_merge.slot = i then
        for w: word_t do
          if was_merge.words[w] then
            slot[i].data[w] := was_merge.data[w];
          end;
        end;
        if was_merge.last then
          slot[i].forward_done := true;
        end;
      end;
      if slot_fill & slot_hit[i] then
        for w: word_t do
          if was_slot[i].read_words[w] then
            slot[i].data[w] := held.data[w];
          end;
        end;
        slot[i].read_done := true;
      end;
    end;
  end;

  -- macro read and merge capture. A read that dies in its kill cycle still
  -- reads the buffer, but nothing is captured.
  undefine merge;
  merge.valid := false;
  if read_active then
    merge.valid := true;
    merge.slot := was_read.slot;
    merge.last := !read_busy;
    for w: word_t do
      merge.words[w] := false;
    end;
    if was_read.second then
      merge.words[1] := true;
    else
      merge.words[0] := was_read.found[0];
      merge.words[1] := was_read.found[1] & !double;
    end;
    for w: word_t do
      if merge.words[w] then
        e := was_read.source[w];
        assert was_store[e].valid & was_store[e].seq = was_read.source_seq[w]
          "store entry reused before the load read it";
        merge.data[w] := was_store[e].data[w];
      end;
    end;
  end;

  -- read stage
  if read_busy then
    read_stage.second := true;
  elsif low_go then
    undefine read_stage;
    read_stage.valid := true;
    read_stage.second := false;
    read_stage.seq := was_low.seq;
    read_stage.slot := was_low.slot;
    for w: word_t do
      read_stage.found[w] := false;
      for c: entry_t do
        if was_low_candidate[w][c] then
          if !read_stage.found[w] | was_store[c].seq > read_stage.source_seq[w] then
            read_stage.found[w] := true;
            read_stage.source[w] := c;
            read_stage.source_seq[w] := was_store[c].seq;
          end;
        end;
      end;
    end;
  else
    undefine read_stage;
    read_stage.valid := false;
  end;

  -- A, M, SH and SL move together. Carried values are clamped in the kill cycle.
  if !stall then
    idle_beat(match);
    if alloc_fire then
      match := was_allocate;
      match.entry := alloc_entry;
    end;

    idle_beat(select_high);
    if was_match.valid & !(was_kill & was_match.seq >= was_first) then
      select_high := was_match;
      select_high.hit := false;
      if was_match.store then
        for c: entry_t do
          if was_load[c].valid & !was_load[c].cleared & was_load[c].line = was_match.line
             & was_load[c].seq > was_match.seq
             & exists w: word_t do was_load[c].mask[w] & was_match.mask[w] end then
            if !select_high.hit | was_load[c].seq < select_high.victim then
              select_high.hit := true;
              select_high.victim := was_load[c].seq;
            end;
          end;
        end;
      end;
    end;
    high_candidate := candidate;

    idle_beat(select_low);
    if was_high.valid & !high_dead then
      select_low := was_high;
      select_low.forwards := needs_slot;
      if needs_slot then
        select_low.slot := slot_free;
      end;
    end;
    low_candidate := was_high_candidate;
  else
    if was_match.valid & was_kill & was_match.seq >= was_first then
      idle_beat(match);
    end;
    if high_dead then
      idle_beat(select_high);
    end;
    if low_dead then
      idle_beat(select_low);
    end;
  end;
  if was_kill then
    f := was_first;
    if match.valid & match.snap > f then match.snap := f; end;
    if select_high.valid & select_high.snap > f then select_high.snap := f; end;
    if select_low.valid & select_low.snap > f then select_low.snap := f; end;
  end;

  -- V1 and V2
  idle_check(sum);
  if !stall & was_low.valid & was_low.store & !low_dead then
    sum.valid := true;
    sum.seq := was_low.seq;
    sum.hit := was_low.hit;
    if was_low.hit then
      sum.victim := was_low.victim;
    end;
    sum.snap := was_low.snap;
  end;
  idle_check(violation);
  if was_sum.valid & !(was_kill & was_sum.seq >= was_first) then
    violation := was_sum;
  end;
  if was_kill then
    f := was_first;
    if sum.valid & sum.snap > f then sum.snap := f; end;
    if violation.valid & violation.snap > f then violation.snap := f; end;
  end;

  -- allocate register. A beat popped in the kill cycle keeps its unclamped value.
  if input_pop then
    allocate := was_place[0];
    allocate.killed := head_killed;
  elsif !stall then
    idle_beat(allocate);
  elsif was_allocate.valid then
    if alloc_dead then
      allocate.killed := true;
    end;
    if was_kill & allocate.snap > was_first then
      allocate.snap := was_first;
    end;
  end;

  -- input buffer: every place checks its beat against a held F
  for i: 0..PLACES-1 do
    if was_place[i].valid then
      if was_hold & was_place[i].seq >= was_first then
        place[i].killed := true;
      end;
      if was_kill & was_place[i].snap > was_first then
        place[i].snap := was_first;
      end;
    end;
  end;
  if input_pop then
    for i: 0..PLACES-2 do
      place[i] := place[i+1];
    end;
    idle_beat(place[PLACES-1]);
  end;
  if send.valid then
    n := occupied(place);
    assert n < PLACES "beat sent into a full input";
    place[n] := send;
    place[n].snap := sent_view;
  end;

  -- return queue and ret_ register
  idle_return(return_out);
  if ret_send then
    return_out := was_return_queue;
    undefine return_out.entry;
  end;
  idle_return(return_queue);
  if direct then
    return_queue.valid := true;
    return_queue.seq := was_load[held.entry].seq;
    return_queue.entry := held.entry;
    return_queue.data := held.data;
  elsif merge_take then
    return_queue.valid := true;
    return_queue.seq := was_slot[out_slot].seq;
    return_queue.entry := was_slot[out_slot].entry;
    return_queue.data := was_slot[out_slot].data;
  end;

  -- response registers
  response_held := response;

  -- fault register: read error from the pins, violation from V2
  if error_take then
    assert error_seq >= was_head_q "read error older than head_seq";
    fault_valid := true;
    fault_seq := error_seq;
  elsif violation_wins then
    assert was_violation.victim >= was_head_q "violation older than head_seq";
    fault_valid := true;
    fault_seq := was_violation.victim;
  elsif !keep then
    fault_valid := false;
    undefine fault_seq;
  end;

  -- owed credits, one pulse per cycle
  freed := 0;
  for c: entry_t do
    if load_free[c] then freed := freed + 1; end;
  end;
  if drop_credit & !was_allocate.store then freed := freed + 1; end;
  credit_load_pulse := owed_load > 0 | freed > 0;
  owed_load := owed_load + freed - (credit_load_pulse ? 1 : 0);
  freed := 0;
  for c: entry_t do
    if store_free[c] then freed := freed + 1; end;
  end;
  if drop_credit & was_allocate.store then freed := freed + 1; end;
  credit_store_pulse := owed_store > 0 | freed > 0;
  owed_store := owed_store + freed - (credit_store_pulse ? 1 : 0);

  -- checked_seq from the oldest beat not past the ordering check
  if was_violation.valid then
    oldest := was_violation.snap;
  elsif was_sum.valid then
    oldest := was_sum.snap;
  elsif was_low.valid then
    oldest := was_low.snap;
  elsif was_high.valid then
    oldest := was_high.snap;
  elsif was_match.valid then
    oldest := was_match.snap;
  elsif was_allocate.valid then
    oldest := was_allocate.snap;
  elsif count > 0 then
    oldest := was_place[0].snap;
  else
    oldest := sent_view;
  end;
  checked_seq := (was_hold & oldest > was_first) ? was_first : oldest;

  -- squash-input and pointer registers
  squash_hold := was_squash_valid;
  squash_kill := was_squash_valid & (!was_hold | was_squash_seq != was_first);
  if was_squash_valid then
    squash_first := was_squash_seq;
  else
    undefine squash_first;
  end;
  sent_q := was_sent;
  head_q := was_head;

  -- top: return beat into the register image
  if to_top.valid & !(was_squash_valid & to_top.seq >= was_squash_seq) then
    assert op[to_top.seq].state = O_SENT & !op[to_top.seq].store & !op[to_top.seq].returned "return not expected";
    op[to_top.seq].image := to_top.data;
    op[to_top.seq].returned := true;
  end;

  -- top: entry credits
  if was_load_pulse then
    credit_load := credit_load + 1;
  end;
  if was_store_pulse then
    credit_store := credit_store + 1;
  end;

  -- top: head_seq over a resolved operation
  if head_seq < OPS then
    if op[head_seq].state = O_SENT & was_checked > head_seq & was_sent > head_seq
       & !(was_fault_valid & was_fault_seq = head_seq)
       & !(was_squash_valid & head_seq >= was_squash_seq)
       & (op[head_seq].store | op[head_seq].returned) then
      if op[head_seq].store then
        for w: word_t do
          if op[head_seq].mask[w] then
            arch_mem[op[head_seq].line][w] := op[head_seq].value;
          end;
        end;
      else
        assert op[head_seq].image = arch_mem[op[head_seq].line] "load returned stale data";
      end;
      head_seq := head_seq + 1;
    end;
  end;

  -- top: refetch once head_seq has reached F
  if quiet > 0 then
    quiet := quiet - 1;
  end;
  if was_squash_valid & head_seq = was_squash_seq & squash_age >= EARLIEST_REFETCH then
    for s: seq_t do
      if s >= was_squash_seq & op[s].state != O_IDLE then
        -- a line that never went out gives its credit back at the top
        if op[s].state != O_SENT then
          if op[s].store then
            credit_store := credit_store + 1;
          else
            credit_load := credit_load + 1;
          end;
        end;
        op[s].state := O_IDLE;
        op[s].returned := false;
        undefine op[s].image;
      end;
    end;
    squash_valid := false;
    undefine squash_seq;
    undefine squash_age;
    quiet := 2;
  elsif was_squash_valid & squash_age < EARLIEST_REFETCH then
    squash_age := squash_age + 1;
  end;

  -- top: TLB fault register from the pins
  tlb_fault := tlb_pin;
  if tlb_pin then
    tlb_fault_seq := tlb_pin_seq;
  else
    undefine tlb_fault_seq;
  end;

  -- top: oldest-select
  first := false;
  if was_fault_valid & !(squash_valid & was_fault_seq >= squash_seq) then
    first := true;
    f := was_fault_seq;
  end;
  if was_tlb_fault & !(squash_valid & was_tlb_fault_seq >= squash_seq) then
    if !first | was_tlb_fault_seq < f then
      first := true;
      f := was_tlb_fault_seq;
    end;
  end;
  if first then
    assert f >= head_seq "fault older than head_seq";
    squash_valid := true;
    squash_seq := f;
    squash_age := 0;
  end;

  -- top: sent_seq, never past a held F
  sent_seq := 0;
  while sent_seq < OPS & op[sent_seq].state = O_SENT do
    sent_seq := sent_seq + 1;
  end;
  if squash_valid & sent_seq > squash_seq then
    sent_seq := squash_seq;
  end;

  -- top: reserve entries for the next operation in sequence order
  if !squash_valid & quiet = 0 then
    found := false;
    for s: seq_t do
      if !found & op[s].state = O_IDLE then
        found := true;
        if op[s].store & credit_store > 0 then
          credit_store := credit_store - 1;
          op[s].state := O_RESERVED;
        elsif !op[s].store & credit_load > 0 then
          credit_load := credit_load - 1;
          op[s].state := O_RESERVED;
        end;
      end;
    end;
  end;
end;

-- Inputs of the cycle: a line sent (OPS for none) or, for operation 0, its TLB
-- fault, L1 ready, and one response (2 x ENTRIES for none), with or without error.
ruleset send_seq: 0..OPS; tlb_error: boolean; fabric_ready: boolean; respond: 0..2*ENTRIES; failed: boolean do
rule "clock"
  (send_seq < OPS -> op[send_seq].state = O_RESERVED & !(squash_valid & send_seq >= squash_seq)
                     & (tlb_error -> errors = 0 & send_seq = 0)
                     & (!tlb_error -> !place[PLACES-1].valid))
  & (send_seq = OPS -> !tlb_error)
  & (respond < 2*ENTRIES -> outstanding[respond >= ENTRIES][respond % ENTRIES].valid
                            & (failed -> errors = 0))
  & (respond = 2*ENTRIES -> !failed)
==>
begin
  clock_edge(send_seq, tlb_error, fabric_ready, respond, failed);
end;
end;

-- From any state in which every line is out, a cooperative top and fabric must
-- finish the program within DRAIN_CYCLES: L1 always ready, oldest tag answered
-- first, lines sent again after a rollback at once. The whole drain is one step.
rule "drain"
  !all_done() & forall s: seq_t do op[s].state != O_RESERVED end
==>
var cycles: 0..DRAIN_CYCLES;
begin
  cycles := 0;
  while !all_done() & cycles < DRAIN_CYCLES do
    clock_edge(drain_send(), false, true, lowest_outstanding(), false);
    cycles := cycles + 1;
  end;
  assert all_done() "program not finished by a cooperative drain";
end;

invariant "load entry owned once"
  forall i: entry_t do forall j: entry_t do
    (i != j & load[i].valid & load[j].valid & !load[i].cleared & !load[j].cleared) -> load[i].seq != load[j].seq
  end end;

invariant "store entry owned once"
  forall i: entry_t do forall j: entry_t do
    (i != j & store[i].valid & store[j].valid & !store[i].cleared & !store[j].cleared) -> store[i].seq != store[j].seq
  end end;

invariant "memory in store order"
  forall l: line_t do forall w: word_t do
    !(exists c: entry_t do store[c].valid & store[c].line = l end)
    & !(exists s: seq_t do op[s].state = O_SENT & op[s].store & op[s].line = l & s >= head_seq end)
      -> mem[l][w] = arch_mem[l][w]
  end end;

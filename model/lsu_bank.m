-- Funicular-LSU bank pipeline, one rule per clock cycle

const
  OPS: 4;
  ENTRIES: 2;
  LINES: 2;
  WORDS: 2;
  ROLLBACKS: 1;
  DRAIN_CYCLES: 63;

  -- Rule change found by the message model. Set to false to get its trace back.
  FREE_STORES_IN_ORDER: true;

  -- Rule change found by this model: the refetch comes no earlier than edge 5.
  EARLIEST_REFETCH: 2;

type
  seq_t: 0..OPS-1;
  ptr_t: 0..OPS;
  entry_t: 0..ENTRIES-1;
  line_t: 0..LINES-1;
  word_t: 0..WORDS-1;
  value_t: 0..2;
  words_t: array [word_t] of boolean;
  data_t: array [word_t] of value_t;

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

  -- a beat in the pipeline, with the sent_seq it carries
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
    candidate: array [word_t] of array [entry_t] of boolean;
    source: array [word_t] of entry_t;
    source_seq: array [word_t] of seq_t;
    forwards: boolean;
    reads: 0..2;
    victim: seq_t;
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
    seq: seq_t;
    line: line_t;
    mask: words_t;
    data: data_t;
    started: boolean;
    drained: boolean;
    writing: boolean;
  end;

  slot_t: record
    valid: boolean;
    seq: seq_t;
    entry: entry_t;
    from_l1: words_t;
    have: words_t;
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
    data: data_t;
    mask: words_t;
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
  rollbacks: 0..ROLLBACKS;
  errors: 0..1;
  quiet: 0..2;
  credit_load: 0..ENTRIES;
  credit_store: 0..ENTRIES;
  arch_mem: array [line_t] of data_t;

  -- bank
  disp: beat_t;
  buffer: beat_t;
  allocate: beat_t;
  match: beat_t;
  select_high: beat_t;
  select_low: beat_t;
  read_stage: beat_t;
  violation: beat_t;
  sent_held: ptr_t;
  checked_seq: ptr_t;
  load: array [entry_t] of load_entry_t;
  store: array [entry_t] of store_entry_t;
  slot: slot_t;
  queue: array [0..1] of request_t;
  request: request_t;
  response_held: response_t;
  return_queue: array [0..1] of return_t;
  return_out: return_t;
  drain_read: boolean;
  drain_entry: entry_t;
  fault_valid: boolean;
  fault_seq: seq_t;
  squash_in_valid: boolean;
  squash_in_seq: seq_t;
  squash_in_new: boolean;

  -- fabric
  outstanding: array [boolean] of array [entry_t] of outstanding_t;
  mem: array [line_t] of data_t;

-- functions

procedure idle_beat(var b: beat_t);
begin
  undefine b;
  b.valid := false;
end;

function in_stage(b: beat_t): boolean;
begin
  return b.valid & !b.killed;
end;

function all_done(): boolean;
begin
  return head_seq = OPS & forall c: entry_t do !load[c].valid & !store[c].valid end;
end;

function drain_send(): ptr_t;
begin
  if disp.valid & buffer.valid then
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

-- stores a load in M to R still reads from
function store_referenced(e: entry_t): boolean;
begin
  return (in_stage(allocate) & !allocate.store & store[e].valid & store[e].line = allocate.line)
    | (in_stage(match) & !match.store & store[e].valid & store[e].line = match.line)
    | (in_stage(select_high) & !select_high.store
       & exists w: word_t do select_high.candidate[w][e] end)
    | (in_stage(select_low) & !select_low.store
       & exists w: word_t do select_low.candidate[w][e] end)
    | (in_stage(read_stage) & !read_stage.store
       & exists w: word_t do !isundefined(read_stage.source[w]) & read_stage.source[w] = e end);
end;

-- The program: stores at 0 and at 1 or 2, loads at the rest. Loads read
-- both words of line 0. The older store writes both words with 1, the younger
-- writes 2 to word 0 or both words of line 0, or both words of line 1.
ruleset second_store: 1..2; shape: 0..2 do
  startstate
  var first_store: seq_t;
  var line: line_t;
  var second_both: boolean;
  begin
      first_store := 0;
      line := shape = 2 ? 1 : 0;
      second_both := shape != 0;
      undefine op;
      for s: seq_t do
        op[s].state := O_IDLE;
        op[s].store := s = first_store | s = second_store;
        op[s].returned := false;
        op[s].line := 0;
        op[s].mask[0] := true;
        op[s].mask[1] := true;
        if op[s].store then
          op[s].value := s = first_store ? 1 : 2;
        end;
      end;
      op[second_store].line := line;
      op[first_store].mask[1] := true;
      op[second_store].mask[1] := second_both;
      head_seq := 0;
      sent_seq := 0;
      squash_valid := false;
      undefine squash_seq;
      undefine squash_age;
      tlb_fault := false;
      undefine tlb_fault_seq;
      rollbacks := 0;
      errors := 0;
      quiet := 0;
      credit_load := ENTRIES;
      credit_store := ENTRIES;
      clear arch_mem;
      idle_beat(disp);
      idle_beat(buffer);
      idle_beat(allocate);
      idle_beat(match);
      idle_beat(select_high);
      idle_beat(select_low);
      idle_beat(read_stage);
      idle_beat(violation);
      sent_held := 0;
      checked_seq := 0;
      undefine load;
      undefine store;
      for e: entry_t do
        load[e].valid := false;
        store[e].valid := false;
      end;
      undefine slot;
      slot.valid := false;
      undefine queue;
      queue[0].valid := false;
      queue[1].valid := false;
      undefine request;
      request.valid := false;
      undefine response_held;
      response_held.valid := false;
      undefine return_queue;
      return_queue[0].valid := false;
      return_queue[1].valid := false;
      undefine return_out;
      return_out.valid := false;
      drain_read := false;
      undefine drain_entry;
      fault_valid := false;
      undefine fault_seq;
      squash_in_valid := false;
      undefine squash_in_seq;
      squash_in_new := false;
      undefine outstanding;
      for w: boolean do
        for e: entry_t do
          outstanding[w][e].valid := false;
        end;
      end;
      clear mem;
    end;
end;

-- one clock edge: registers load from the values before the edge
-- one clock edge: registers load from the values before the edge
procedure clock_edge(send_seq: ptr_t; tlb_error: boolean; fabric_ready: boolean; respond: 0..2*ENTRIES;
                     failed: boolean);
var stall: boolean;
var read_hold: boolean;
var found: boolean;
var first: boolean;
var pushed_write: boolean;
var e: entry_t;
var f: seq_t;
var next_disp: beat_t;
var next_buffer: beat_t;
var next_allocate: beat_t;
var next_match: beat_t;
var next_select_high: beat_t;
var next_select_low: beat_t;
var next_read: beat_t;
var next_violation: beat_t;
var to_top: return_t;
var was_fault_valid: boolean;
var was_fault_seq: seq_t;
var was_checked: ptr_t;
var was_squash_valid: boolean;
var was_squash_seq: seq_t;
var was_sent: ptr_t;
var was_tlb_fault: boolean;
var was_tlb_fault_seq: seq_t;
var send: beat_t;
var response: response_t;
var tlb_pin: boolean;
var tlb_pin_seq: seq_t;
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

  was_fault_valid := fault_valid;
  if fault_valid then was_fault_seq := fault_seq; end;
  was_checked := checked_seq;
  was_squash_valid := squash_valid;
  if squash_valid then was_squash_seq := squash_seq; end;
  was_sent := sent_seq;
  was_tlb_fault := tlb_fault;
  if tlb_fault then was_tlb_fault_seq := tlb_fault_seq; end;

  -- drain write push, reserved a cycle ahead
  pushed_write := false;
  if drain_read then
    for i: 0..1 do
      if !pushed_write & !queue[i].valid then
        queue[i].valid := true;
        queue[i].write := true;
        queue[i].entry := drain_entry;
        queue[i].line := store[drain_entry].line;
        queue[i].mask := store[drain_entry].mask;
        queue[i].data := store[drain_entry].data;
        pushed_write := true;
      end;
    end;
    assert pushed_write "drain push without a queue place";
    store[drain_entry].writing := true;
    store[drain_entry].drained := true;
    undefine drain_entry;
    drain_read := false;
  end;

  -- stalls
  stall := false;
  if in_stage(select_high) & !select_high.store then
    first := exists w: word_t do select_high.mask[w]
               & !exists c: entry_t do select_high.candidate[w][c] end end;
    if first & (queue[1].valid | pushed_write) then
      stall := true;
    end;
    if select_high.forwards & slot.valid then
      stall := true;
    end;
  end;
  read_hold := in_stage(read_stage) & !read_stage.store & read_stage.reads = 2 & select_low.valid;

  -- fault register: read error from the pins, violation from V2
  if response.valid & !response.write & response.failed then
    if load[response.entry].valid & !load[response.entry].cleared then
      f := load[response.entry].seq;
      if !(squash_in_valid & f >= squash_in_seq) & (!fault_valid | f < fault_seq) then
        fault_valid := true;
        fault_seq := f;
      end;
    end;
  end;
  if in_stage(violation) & !isundefined(violation.victim) then
    f := violation.victim;
    if !(squash_in_valid & f >= squash_in_seq) & (!fault_valid | f < fault_seq) then
      assert f >= head_seq "violation older than head_seq";
      fault_valid := true;
      fault_seq := f;
    end;
  end;

  -- R and V1
  idle_beat(next_violation);
  idle_beat(next_read);
  if in_stage(read_stage) then
    if read_stage.store then
      next_violation := read_stage;
    elsif read_stage.reads = 2 then
      next_read := read_stage;
      next_read.reads := 1;
    else
      for w: word_t do
        if !isundefined(read_stage.source[w]) then
          assert store[read_stage.source[w]].valid & store[read_stage.source[w]].seq = read_stage.source_seq[w]
            "store entry reused before the load read it";
          assert slot.valid & slot.seq = read_stage.seq "merge slot lost";
          slot.data[w] := store[read_stage.source[w]].data[w];
          slot.have[w] := true;
        end;
      end;
    end;
  end;

  -- SL to R or V1
  next_select_low := select_low;
  if !read_hold then
    idle_beat(next_select_low);
    if in_stage(select_low) then
      next_read := select_low;
      if !select_low.store then
        next_read.reads := 1;
        for w: word_t do
          for v: word_t do
            if !isundefined(select_low.source[w]) & !isundefined(select_low.source[v]) then
              if select_low.source[w] != select_low.source[v] then
                next_read.reads := 2;
              end;
            end;
          end;
        end;
      end;
    end;
  end;

  next_select_high := select_high;
  next_match := match;
  next_allocate := allocate;
  if !stall & !read_hold then
    -- SH to SL: youngest older store per word; read request and merge slot
    idle_beat(next_select_high);
    if in_stage(select_high) & !select_high.store then
      for w: word_t do
        found := false;
        for c: entry_t do
          if select_high.candidate[w][c] then
            if !found | store[c].seq > select_high.source_seq[w] then
              found := true;
              select_high.source[w] := c;
              select_high.source_seq[w] := store[c].seq;
            end;
          end;
        end;
      end;
      if exists w: word_t do select_high.mask[w] & isundefined(select_high.source[w]) end then
        e := queue[0].valid ? 1 : 0;
        queue[e].valid := true;
        queue[e].write := false;
        queue[e].entry := select_high.entry;
        queue[e].line := select_high.line;
        for w: word_t do
          queue[e].mask[w] := select_high.mask[w] & isundefined(select_high.source[w]);
        end;
        load[select_high.entry].reading := true;
      end;
      if select_high.forwards then
        slot.valid := true;
        slot.seq := select_high.seq;
        slot.entry := select_high.entry;
        for w: word_t do
          slot.from_l1[w] := select_high.mask[w] & isundefined(select_high.source[w]);
          slot.have[w] := !select_high.mask[w];
        end;
        clear slot.data;
        next_select_low := select_high;
      end;
    elsif in_stage(select_high) then
      next_select_low := select_high;
    end;

    -- M to SH
    next_select_high := match;

    -- A to M: entry fields, store data buffer write, match
    idle_beat(next_match);
    if in_stage(allocate) then
      next_match := allocate;
      if allocate.store then
        store[allocate.entry].mask := allocate.mask;
        for w: word_t do
          store[allocate.entry].data[w] := allocate.mask[w] ? allocate.value : 0;
        end;
        -- oldest younger load that has read a word of the beat
        for c: entry_t do
          if load[c].valid & !load[c].cleared & load[c].line = allocate.line & load[c].seq > allocate.seq
             & exists w: word_t do load[c].mask[w] & allocate.mask[w] end then
            if isundefined(next_match.victim) | load[c].seq < next_match.victim then
              next_match.victim := load[c].seq;
            end;
          end;
        end;
      else
        load[allocate.entry].mask := allocate.mask;
        next_match.forwards := false;
        for w: word_t do
          for c: entry_t do
            next_match.candidate[w][c] := store[c].valid & store[c].line = allocate.line
              & store[c].seq < allocate.seq & store[c].mask[w] & allocate.mask[w];
            if next_match.candidate[w][c] then
              next_match.forwards := true;
            end;
          end;
        end;
      end;
    end;

    -- I to A: lowest free entry; a killed first beat gives its credit back
    idle_beat(next_allocate);
    if buffer.valid & buffer.killed then
      if buffer.store then
        credit_store := credit_store + 1;
      else
        credit_load := credit_load + 1;
      end;
    elsif buffer.valid then
      next_allocate := buffer;
      found := false;
      for c: entry_t do
        if !found & (buffer.store & !store[c].valid | !buffer.store & !load[c].valid) then
          found := true;
          next_allocate.entry := c;
        end;
      end;
      assert found "first beat without a free entry";
      e := next_allocate.entry;
      if buffer.store then
        store[e].valid := true;
        store[e].seq := buffer.seq;
        store[e].line := buffer.line;
        for w: word_t do
          store[e].mask[w] := false;
        end;
        clear store[e].data;
        store[e].started := false;
        store[e].drained := false;
        store[e].writing := false;
      else
        load[e].valid := true;
        load[e].cleared := false;
        load[e].seq := buffer.seq;
        load[e].line := buffer.line;
        for w: word_t do
          load[e].mask[w] := false;
        end;
        load[e].reading := false;
        load[e].returned := false;
      end;
    end;
  end;

  -- D to I, drop check against a held squash
  if !buffer.valid | (!stall & !read_hold) then
    next_buffer := disp;
    if disp.valid & squash_in_valid & disp.seq >= squash_in_seq then
      next_buffer.killed := true;
    end;
    idle_beat(next_disp);
  else
    next_buffer := buffer;
    next_disp := disp;
  end;

  -- arrival
  if send.valid then
    assert !next_disp.valid "beat sent into a full input";
    next_disp := send;
    next_disp.snap := sent_held;
  end;
  idle_beat(send);

  -- request register and fabric take
  if request.valid & fabric_ready then
    assert !outstanding[request.write][request.entry].valid "L1 tag reused while busy";
    outstanding[request.write][request.entry].valid := true;
    if request.write then
      for w: word_t do
        if request.mask[w] then
          mem[request.line][w] := request.data[w];
        end;
      end;
    else
      outstanding[request.write][request.entry].data := mem[request.line];
    end;
    undefine request;
    request.valid := false;
  end;
  if !request.valid & queue[0].valid then
    if !queue[0].write & load[queue[0].entry].cleared then
      load[queue[0].entry].reading := false;
    else
      request := queue[0];
    end;
    queue[0] := queue[1];
    undefine queue[1];
    queue[1].valid := false;
  end;

  -- ret_ register, taken by the top at the next edge
  to_top := return_out;
  undefine return_out;
  return_out.valid := false;
  if return_queue[0].valid then
    return_out := return_queue[0];
    return_queue[0] := return_queue[1];
    undefine return_queue[1];
    return_queue[1].valid := false;
  end;

  -- response decode, one edge after the pins
  if response_held.valid then
    e := response_held.entry;
    if response_held.write then
      assert store[e].valid & store[e].writing "write response not expected";
      store[e].writing := false;
    else
      assert load[e].valid & load[e].reading "read response not expected";
      load[e].reading := false;
      if load[e].cleared then
      elsif response_held.failed then
        if slot.valid & slot.entry = e then
          undefine slot;
          slot.valid := false;
        end;
      elsif slot.valid & slot.entry = e then
        for w: word_t do
          if slot.from_l1[w] then
            slot.data[w] := response_held.data[w];
            slot.have[w] := true;
          end;
        end;
      else
        f := return_queue[0].valid ? 1 : 0;
        assert !return_queue[f].valid "return queue overflow";
        return_queue[f].valid := true;
        return_queue[f].seq := load[e].seq;
        return_queue[f].data := response_held.data;
        load[e].returned := true;
      end;
    end;
  end;
  response_held := response;
  undefine response;
  response.valid := false;

  -- complete merge slot
  if slot.valid & (forall w: word_t do slot.have[w] end) & !return_queue[1].valid then
    f := return_queue[0].valid ? 1 : 0;
    return_queue[f].valid := true;
    return_queue[f].seq := slot.seq;
    return_queue[f].data := slot.data;
    load[slot.entry].returned := true;
    undefine slot;
    slot.valid := false;
  end;

  -- drain engine: oldest resolved store, buffer read when the port and a queue place are free
  if !drain_read & !(in_stage(read_stage) & !read_stage.store) & !queue[1].valid then
    found := false;
    for c: entry_t do
      if store[c].valid & !store[c].started & store[c].seq < head_seq then
        if !found | store[c].seq < store[e].seq then
          found := true;
          e := c;
        end;
      end;
    end;
    if found then
      store[e].started := true;
      drain_read := true;
      drain_entry := e;
    end;
  end;

  -- free one entry of each queue, the lowest-numbered
  found := false;
  for c: entry_t do
    if !found & load[c].valid & !load[c].reading then
      if load[c].cleared | (load[c].returned & was_checked > load[c].seq) then
        found := true;
        undefine load[c];
        load[c].valid := false;
        credit_load := credit_load + 1;
      end;
    end;
  end;
  found := false;
  for c: entry_t do
    if !found & store[c].valid & store[c].drained & !store[c].writing & !store_referenced(c)
       & (FREE_STORES_IN_ORDER -> !exists o: entry_t do store[o].valid & store[o].seq < store[c].seq end) then
      found := true;
      undefine store[c];
      store[c].valid := false;
      credit_store := credit_store + 1;
    end;
  end;

  -- checked_seq from the oldest beat not past the ordering check
  if in_stage(violation) then
    checked_seq := violation.snap;
  elsif in_stage(read_stage) & read_stage.store then
    checked_seq := read_stage.snap;
  elsif in_stage(select_low) then
    checked_seq := select_low.snap;
  elsif in_stage(select_high) then
    checked_seq := select_high.snap;
  elsif in_stage(match) then
    checked_seq := match.snap;
  elsif in_stage(allocate) then
    checked_seq := allocate.snap;
  elsif buffer.valid then
    checked_seq := buffer.snap;
  elsif disp.valid then
    checked_seq := disp.snap;
  else
    checked_seq := sent_held;
  end;

  -- invalidation, one edge after the squash-input register takes a new F
  if squash_in_new then
    f := squash_in_seq;
    for c: entry_t do
      if load[c].valid & !load[c].cleared & load[c].seq >= f then
        if load[c].reading then
          load[c].cleared := true;
        else
          undefine load[c];
          load[c].valid := false;
          credit_load := credit_load + 1;
        end;
      end;
      if store[c].valid & store[c].seq >= f then
        assert !store[c].started "squash of a draining store";
        undefine store[c];
        store[c].valid := false;
        credit_store := credit_store + 1;
      end;
    end;
    if fault_valid & fault_seq >= f then
      fault_valid := false;
      undefine fault_seq;
    end;
    if next_disp.valid & next_disp.seq >= f then next_disp.killed := true; end;
    if next_buffer.valid & next_buffer.seq >= f then next_buffer.killed := true; end;
    if next_allocate.valid & next_allocate.seq >= f then idle_beat(next_allocate); end;
    if next_match.valid & next_match.seq >= f then idle_beat(next_match); end;
    if next_select_high.valid & next_select_high.seq >= f then idle_beat(next_select_high); end;
    if next_select_low.valid & next_select_low.seq >= f then idle_beat(next_select_low); end;
    if next_read.valid & next_read.seq >= f then idle_beat(next_read); end;
    if next_violation.valid & next_violation.seq >= f then idle_beat(next_violation); end;
    if slot.valid & slot.seq >= f then
      undefine slot;
      slot.valid := false;
    end;
    if return_out.valid & return_out.seq >= f then
      undefine return_out;
      return_out.valid := false;
    end;
    for i: 0..1 do
      if return_queue[i].valid & return_queue[i].seq >= f then
        undefine return_queue[i];
        return_queue[i].valid := false;
      end;
    end;
    if return_queue[1].valid & !return_queue[0].valid then
      return_queue[0] := return_queue[1];
      undefine return_queue[1];
      return_queue[1].valid := false;
    end;
  end;

  -- carried sent_seq values are clamped to F while the squash is held
  if squash_in_valid then
    f := squash_in_seq;
    if checked_seq > f then checked_seq := f; end;
    if next_disp.valid & next_disp.snap > f then next_disp.snap := f; end;
    if next_buffer.valid & next_buffer.snap > f then next_buffer.snap := f; end;
    if next_allocate.valid & next_allocate.snap > f then next_allocate.snap := f; end;
    if next_match.valid & next_match.snap > f then next_match.snap := f; end;
    if next_select_high.valid & next_select_high.snap > f then next_select_high.snap := f; end;
    if next_select_low.valid & next_select_low.snap > f then next_select_low.snap := f; end;
    if next_read.valid & next_read.snap > f then next_read.snap := f; end;
    if next_violation.valid & next_violation.snap > f then next_violation.snap := f; end;
  end;

  disp := next_disp;
  buffer := next_buffer;
  allocate := next_allocate;
  match := next_match;
  select_high := next_select_high;
  select_low := next_select_low;
  read_stage := next_read;
  violation := next_violation;

  -- top: return beat into the register image
  if to_top.valid & !(was_squash_valid & to_top.seq >= was_squash_seq) then
    assert op[to_top.seq].state = O_SENT & !op[to_top.seq].store & !op[to_top.seq].returned "return not expected";
    op[to_top.seq].image := to_top.data;
    op[to_top.seq].returned := true;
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
    if rollbacks < ROLLBACKS then
      rollbacks := rollbacks + 1;
    end;
  end;

  -- top: sent_seq, never past a held F
  sent_seq := 0;
  while sent_seq < OPS & op[sent_seq].state = O_SENT do
    sent_seq := sent_seq + 1;
  end;
  if squash_valid & sent_seq > squash_seq then
    sent_seq := squash_seq;
  end;

  -- bank input registers
  sent_held := was_sent;
  if squash_in_valid & sent_held > squash_in_seq then
    sent_held := squash_in_seq;
  end;
  squash_in_new := was_squash_valid & (!squash_in_valid | squash_in_seq != was_squash_seq);
  squash_in_valid := was_squash_valid;
  if was_squash_valid then
    squash_in_seq := was_squash_seq;
  else
    undefine squash_in_seq;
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
                     & (!tlb_error -> !disp.valid | !buffer.valid))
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
    (i != j & store[i].valid & store[j].valid) -> store[i].seq != store[j].seq
  end end;

invariant "memory in store order"
  forall l: line_t do forall w: word_t do
    !(exists c: entry_t do store[c].valid & store[c].line = l end)
    & !(exists s: seq_t do op[s].state = O_SENT & op[s].store & op[s].line = l & s >= head_seq end)
      -> mem[l][w] = arch_mem[l][w]
  end end;

-- Funicular-LSU messages between dispatch, TLB, banks and fabric

const
  SEQS: 8;
  SPAN: 3;
  OPS: 4;
  ERRORS: 1;
  FIRST: SEQS-2;
  BANKS: 2;
  BEATS: 1;
  ENTRIES: 2;
  TAGS: 2;
  REGS: 1;
  LINK: 1;

  -- Rule changes found by this model. Set one to false to get its trace back.
  HOLD_LOAD_UNTIL_CHECKED: true;
  READ_FROM_MATCH: true;
  CLAMP_CHECKED_AT_SQUASH: true;
  FREE_STORES_IN_ORDER: true;

type
  seq_t: 0..SEQS-1;
  age_t: 0..SEQS-1;
  bank_t: 0..BANKS-1;
  beat_t: 0..BEATS-1;
  entry_t: scalarset(ENTRIES);
  tag_t: scalarset(TAGS);
  reg_t: scalarset(REGS);
  value_t: 0..1;
  count_t: 0..ENTRIES;
  link_index_t: 0..2*LINK;
  link_count_t: 0..2*LINK+1;

  word_t: array [bank_t] of array [beat_t] of value_t;

  xlate_t: enum { X_WAIT, X_OUT, X_DONE, X_FAULT };

  op_t: record
    store: boolean;
    line: array [bank_t] of boolean;
    reg: reg_t;
    value: value_t;
    xlate: xlate_t;
    sent: array [bank_t] of 0..BEATS;
    image: word_t;
    written: boolean;
    drained: array [bank_t] of boolean;
  end;

  tlb_tag_t: record
    busy: boolean;
    live: boolean;
    seq: seq_t;
  end;

  -- disp link and bank input buffer, with sent_seq snapshots in order
  link_item_t: record
    marker: boolean;
    seq: seq_t;
    store: boolean;
    value: value_t;
    beat: beat_t;
  end;

  link_t: record
    item: array [link_index_t] of link_item_t;
    count: link_count_t;
    beats: 0..LINK;
  end;

  load_beat_t: enum { B_NONE, B_MATCHED, B_READ, B_HAVE, B_DONE, B_ERROR };
  store_beat_t: enum { S_NONE, S_HAVE, S_WRITE, S_DONE };
  entry_state_t: enum { E_FREE, E_LIVE, E_CLEARED };

  load_entry_t: record
    state: entry_state_t;
    seq: seq_t;
    beat: array [beat_t] of load_beat_t;
    data: array [beat_t] of value_t;
  end;

  store_entry_t: record
    state: entry_state_t;
    seq: seq_t;
    beat: array [beat_t] of store_beat_t;
    value: value_t;
  end;

  request_t: record
    valid: boolean;
    write: boolean;
    entry: entry_t;
    beat: beat_t;
  end;

  fault_t: record
    valid: boolean;
    seq: seq_t;
  end;

  squash_input_t: record
    valid: boolean;
    seq: seq_t;
  end;

  bank_state_t: record
    load: array [entry_t] of load_entry_t;
    store: array [entry_t] of store_entry_t;
    fault: fault_t;
    checked: seq_t;
    squash: squash_input_t;
    request: request_t;
  end;

  outstanding_t: record
    valid: boolean;
    data: value_t;
  end;

  history_t: record
    captured: boolean;
    reg: reg_t;
    old: word_t;
  end;

var
  -- top
  op: array [seq_t] of op_t;
  budget: 0..OPS;
  errors: 0..ERRORS;
  next_seq: seq_t;
  head_seq: seq_t;
  base_seq: seq_t;
  sent_seq: seq_t;
  tlb: array [tag_t] of tlb_tag_t;
  tlb_fault: fault_t;
  steer: array [bank_t] of array [0..SPAN-1] of seq_t;
  steer_count: array [bank_t] of 0..SPAN;
  link: array [bank_t] of link_t;
  credit: array [bank_t] of array [boolean] of count_t;
  squash: fault_t;
  rf: array [reg_t] of word_t;
  history: array [seq_t] of history_t;

  -- banks and fabric
  bank: array [bank_t] of bank_state_t;
  fabric: array [bank_t] of array [boolean] of array [entry_t] of array [beat_t] of outstanding_t;
  mem: word_t;

  -- reference values
  arch_rf: array [reg_t] of word_t;
  arch_mem: word_t;

-- ages

procedure update_base();
var oldest: seq_t;
begin
  oldest := head_seq;
  for b: bank_t do
    for e: entry_t do
      if bank[b].store[e].state = E_LIVE then
        if (next_seq + SEQS - bank[b].store[e].seq) % SEQS > (next_seq + SEQS - oldest) % SEQS then
          oldest := bank[b].store[e].seq;
        end;
      end;
    end;
  end;
  base_seq := oldest;
end;

function age(s: seq_t): age_t;
begin
  return (s + SEQS - base_seq) % SEQS;
end;

function older(a: seq_t; b: seq_t): boolean;
begin
  return age(a) < age(b);
end;

function covers(shape: 1..3; b: bank_t): boolean;
begin
  return (b = 0 & shape != 2) | (b = 1 & shape != 1);
end;

function live(s: seq_t): boolean;
begin
  return !isundefined(op[s].store);
end;

function in_table(s: seq_t): boolean;
begin
  return live(s) & age(s) < age(next_seq);
end;

-- messages

procedure push_marker(b: bank_t; s: seq_t);
begin
  if link[b].count > 0 & link[b].item[link[b].count-1].marker then
    link[b].item[link[b].count-1].seq := s;
  else
    assert link[b].count < 2*LINK+1 "link overflow";
    link[b].item[link[b].count].marker := true;
    link[b].item[link[b].count].seq := s;
    link[b].count := link[b].count + 1;
  end;
end;

procedure pop_link(b: bank_t);
begin
  for i: link_index_t do
    if i < link[b].count - 1 then
      link[b].item[i] := link[b].item[i+1];
    end;
  end;
  undefine link[b].item[link[b].count-1];
  link[b].count := link[b].count - 1;
end;

procedure update_sent();
var moved: boolean;
var done: boolean;
begin
  moved := false;
  done := false;
  while !done do
    if sent_seq = next_seq | !live(sent_seq) then
      done := true;
    elsif squash.valid & sent_seq = squash.seq then
      done := true;
    elsif op[sent_seq].xlate != X_DONE then
      done := true;
    elsif exists b: bank_t do op[sent_seq].line[b] & op[sent_seq].sent[b] < BEATS end then
      done := true;
    else
      sent_seq := (sent_seq + 1) % SEQS;
      moved := true;
    end;
  end;
  if moved then
    for b: bank_t do
      push_marker(b, sent_seq);
    end;
  end;
end;

procedure set_fault(var f: fault_t; s: seq_t);
begin
  if !f.valid | older(s, f.seq) then
    f.valid := true;
    f.seq := s;
  end;
end;

procedure free_load(b: bank_t; e: entry_t);
begin
  undefine bank[b].load[e];
  bank[b].load[e].state := E_FREE;
  credit[b][false] := credit[b][false] + 1;
end;

procedure free_store(b: bank_t; e: entry_t);
begin
  undefine bank[b].store[e];
  bank[b].store[e].state := E_FREE;
  credit[b][true] := credit[b][true] + 1;
end;

-- a returned load entry stays for the ordering check until checked_seq passes it
procedure free_returned_loads(b: bank_t);
begin
  for e: entry_t do
    if bank[b].load[e].state = E_LIVE then
      if forall k: beat_t do bank[b].load[e].beat[k] = B_DONE end then
        if !HOLD_LOAD_UNTIL_CHECKED | age(bank[b].checked) > age(bank[b].load[e].seq) then
          free_load(b, e);
        end;
      end;
    end;
  end;
end;

-- a store entry frees after its last write response, and after every older store
procedure free_written_stores(b: bank_t);
var s: seq_t;
begin
  for n: entry_t do
    for e: entry_t do
      if bank[b].store[e].state = E_LIVE then
        if (forall k: beat_t do bank[b].store[e].beat[k] = S_DONE end)
           & (FREE_STORES_IN_ORDER -> !exists i: entry_t do
                bank[b].store[i].state = E_LIVE & older(bank[b].store[i].seq, bank[b].store[e].seq) end) then
          s := bank[b].store[e].seq;
          op[s].drained[b] := true;
          free_store(b, e);
          if forall c: bank_t do op[s].drained[c] end then
            undefine op[s];
          end;
        end;
      end;
    end;
  end;
  update_base();
end;

function has_read(x: load_beat_t): boolean;
begin
  return x = B_READ | x = B_HAVE | x = B_DONE | (READ_FROM_MATCH & x = B_MATCHED);
end;

-- Stores write 0 except one at a time that writes 1. A load that takes the
-- wrong store's word then differs in the run where either store is the marked one.
function marked(): boolean;
begin
  return (exists b: bank_t do exists k: beat_t do
            mem[b][k] = 1 | arch_mem[b][k] = 1
            | (exists r: reg_t do rf[r][b][k] = 1 | arch_rf[r][b][k] = 1 end)
            | (exists s: seq_t do
                 (history[s].captured & history[s].old[b][k] = 1)
                 | (live(s) & !op[s].store & !isundefined(op[s].image[b][k]) & op[s].image[b][k] = 1)
               end)
            | (exists e: entry_t do
                 (bank[b].load[e].state = E_LIVE & !isundefined(bank[b].load[e].data[k])
                  & bank[b].load[e].data[k] = 1)
                 | (fabric[b][false][e][k].valid & !isundefined(fabric[b][false][e][k].data)
                    & fabric[b][false][e][k].data = 1)
               end)
          end end)
    | (exists s: seq_t do live(s) & op[s].store & op[s].value = 1 end)
    | (exists b: bank_t do
         (exists e: entry_t do bank[b].store[e].state = E_LIVE & bank[b].store[e].value = 1 end)
         | (exists i: link_index_t do
              i < link[b].count & !link[b].item[i].marker & link[b].item[i].store & link[b].item[i].value = 1
            end)
       end);
end;

startstate
begin
  undefine op;
  budget := OPS;
  errors := 0;
  next_seq := FIRST;
  head_seq := FIRST;
  base_seq := FIRST;
  sent_seq := FIRST;
  for t: tag_t do
    undefine tlb[t];
    tlb[t].busy := false;
  end;
  undefine tlb_fault;
  tlb_fault.valid := false;
  undefine steer;
  for b: bank_t do
    steer_count[b] := 0;
    undefine link[b];
    link[b].count := 0;
    link[b].beats := 0;
    credit[b][false] := ENTRIES;
    credit[b][true] := ENTRIES;
    undefine bank[b];
    for e: entry_t do
      bank[b].load[e].state := E_FREE;
      bank[b].store[e].state := E_FREE;
    end;
    bank[b].fault.valid := false;
    bank[b].checked := FIRST;
    bank[b].squash.valid := false;
    bank[b].request.valid := false;
    for w: boolean do
      for e: entry_t do
        for k: beat_t do
          undefine fabric[b][w][e][k];
          fabric[b][w][e][k].valid := false;
        end;
      end;
    end;
  end;
  undefine squash;
  squash.valid := false;
  clear rf;
  undefine history;
  for s: seq_t do
    history[s].captured := false;
  end;
  clear mem;
  clear arch_rf;
  clear arch_mem;
end;

-- dispatch: shape 1 is a line in bank 0, shape 3 a load with a line in each bank
ruleset store: boolean; shape: 1..3; reg: reg_t; value: value_t do
  rule "dispatch"
    !squash.valid
    & shape != 2
    & (store -> shape = 1)
    & budget > 0
    & age(next_seq) < SPAN
    & (!store -> value = 0)
    & (value = 1 -> !marked())
    & (forall b: bank_t do covers(shape, b) -> credit[b][store] > 0 end)
    & (!store -> !exists t: seq_t do
         in_table(t) & !op[t].store & op[t].reg = reg & !op[t].written end)
  ==>
  begin
    op[next_seq].store := store;
    op[next_seq].reg := reg;
    op[next_seq].value := value;
    op[next_seq].xlate := X_WAIT;
    op[next_seq].written := false;
    for b: bank_t do
      op[next_seq].line[b] := covers(shape, b);
      op[next_seq].sent[b] := 0;
      op[next_seq].drained[b] := !op[next_seq].line[b];
      if op[next_seq].line[b] then
        credit[b][store] := credit[b][store] - 1;
      end;
    end;
    if store then
      undefine op[next_seq].reg;
    else
      undefine op[next_seq].value;
    end;
    next_seq := (next_seq + 1) % SEQS;
    budget := budget - 1;
  end;
end;

-- TLB requests go out in sequence order
ruleset t: tag_t do
  rule "tlb request"
    !tlb[t].busy
    & exists s: seq_t do
        in_table(s) & op[s].xlate = X_WAIT
      end
  ==>
  var first: seq_t;
  var found: boolean;
  begin
    found := false;
    for s: seq_t do
      if in_table(s) & op[s].xlate = X_WAIT then
        if !found | older(s, first) then
          found := true;
          first := s;
        end;
      end;
    end;
    op[first].xlate := X_OUT;
    tlb[t].busy := true;
    tlb[t].live := true;
    tlb[t].seq := first;
  end;
end;

-- TLB answers any tag, in any order
ruleset t: tag_t; fault: boolean do
  rule "tlb response"
    tlb[t].busy & (fault -> errors < ERRORS)
  ==>
  var s: seq_t;
  begin
    if !tlb[t].live then
      cover "R5 TLB response to a squashed operation" true;
    else
      s := tlb[t].seq;
      assert live(s) & op[s].xlate = X_OUT "TLB response not expected";
      if fault then
        errors := errors + 1;
        op[s].xlate := X_FAULT;
        set_fault(tlb_fault, s);
      else
        op[s].xlate := X_DONE;
        for b: bank_t do
          if op[s].line[b] then
            steer[b][steer_count[b]] := s;
            steer_count[b] := steer_count[b] + 1;
          end;
        end;
        update_sent();
      end;
    end;
    undefine tlb[t];
    tlb[t].busy := false;
  end;
end;

-- steering queue hands one beat to the bank link
ruleset b: bank_t do
  rule "steer beat"
    steer_count[b] > 0 & link[b].beats < LINK
  ==>
  var s: seq_t;
  var k: beat_t;
  begin
    s := steer[b][0];
    k := op[s].sent[b];
    link[b].item[link[b].count].marker := false;
    link[b].item[link[b].count].seq := s;
    link[b].item[link[b].count].store := op[s].store;
    link[b].item[link[b].count].beat := k;
    if op[s].store then
      link[b].item[link[b].count].value := op[s].value;
    end;
    link[b].count := link[b].count + 1;
    link[b].beats := link[b].beats + 1;
    op[s].sent[b] := k + 1;
    if k + 1 = BEATS then
      for i: 0..SPAN-1 do
        if i < steer_count[b] - 1 then
          steer[b][i] := steer[b][i+1];
        end;
      end;
      undefine steer[b][steer_count[b]-1];
      steer_count[b] := steer_count[b] - 1;
    end;
    update_sent();
  end;
end;

-- bank input: beats and sent_seq snapshots in arrival order
ruleset b: bank_t do
  rule "bank input"
    link[b].count > 0
  ==>
  var it: link_item_t;
  var found: boolean;
  var e: entry_t;
  var best: entry_t;
  var victim: entry_t;
  begin
    it := link[b].item[0];
    pop_link(b);
    if it.marker then
      bank[b].checked := it.seq;
      free_returned_loads(b);
    else
      link[b].beats := link[b].beats - 1;
      if bank[b].squash.valid & age(it.seq) >= age(bank[b].squash.seq) then
        -- dropped while the squash is held, first beat returns its credit
        if it.beat = 0 then
          credit[b][it.store] := credit[b][it.store] + 1;
        end;
      elsif it.store then
        found := false;
        for i: entry_t do
          if it.beat = 0 then
            if !found & bank[b].store[i].state = E_FREE then
              found := true;
              e := i;
            end;
          elsif bank[b].store[i].state = E_LIVE & bank[b].store[i].seq = it.seq then
            found := true;
            e := i;
          end;
        end;
        assert found "store beat without entry";
        if it.beat = 0 then
          bank[b].store[e].state := E_LIVE;
          bank[b].store[e].seq := it.seq;
          bank[b].store[e].value := it.value;
          cover "R4 store queue full behind an untranslated older store"
            credit[b][true] = 0
            & exists t: seq_t do
                in_table(t) & op[t].store & op[t].line[b] & older(t, it.seq) & op[t].xlate != X_DONE
              end;
          for k: beat_t do
            bank[b].store[e].beat[k] := S_NONE;
          end;
        end;
        bank[b].store[e].beat[it.beat] := S_HAVE;

        -- ordering check against younger loads that have read the word
        found := false;
        for i: entry_t do
          if bank[b].load[i].state = E_LIVE then
            if older(it.seq, bank[b].load[i].seq) & has_read(bank[b].load[i].beat[it.beat]) then
              if !found | older(bank[b].load[i].seq, bank[b].load[victim].seq) then
                found := true;
                victim := i;
              end;
            end;
          end;
        end;
        if found then
          cover "R2 violation at a load already written back"
            live(bank[b].load[victim].seq) & op[bank[b].load[victim].seq].written;
          set_fault(bank[b].fault, bank[b].load[victim].seq);
        end;
      else
        found := false;
        for i: entry_t do
          if it.beat = 0 then
            if !found & bank[b].load[i].state = E_FREE then
              found := true;
              e := i;
            end;
          elsif bank[b].load[i].state = E_LIVE & bank[b].load[i].seq = it.seq then
            found := true;
            e := i;
          end;
        end;
        assert found "load beat without entry";
        if it.beat = 0 then
          bank[b].load[e].state := E_LIVE;
          bank[b].load[e].seq := it.seq;
          for k: beat_t do
            bank[b].load[e].beat[k] := B_NONE;
          end;
        end;

        -- forward from the youngest older store with the word
        found := false;
        for i: entry_t do
          if bank[b].store[i].state = E_LIVE then
            if older(bank[b].store[i].seq, it.seq) & bank[b].store[i].beat[it.beat] != S_NONE then
              if !found | older(bank[b].store[best].seq, bank[b].store[i].seq) then
                found := true;
                best := i;
              end;
            end;
          end;
        end;
        if found then
          bank[b].load[e].beat[it.beat] := B_HAVE;
          bank[b].load[e].data[it.beat] := bank[b].store[best].value;
          cover "R1 forward from a resolved store waiting to drain"
            age(bank[b].store[best].seq) < age(head_seq);
        else
          bank[b].load[e].beat[it.beat] := B_MATCHED;
        end;
      end;
    end;
  end;
end;

-- squash-input register and the invalidation one edge later, taken together
-- because the invalidation clears whatever the bank did in between
ruleset b: bank_t do
  rule "bank squash"
    squash.valid & (!bank[b].squash.valid | bank[b].squash.seq != squash.seq)
  ==>
  var f: seq_t;
  begin
    bank[b].squash.valid := true;
    bank[b].squash.seq := squash.seq;
    f := squash.seq;
    for e: entry_t do
      if bank[b].load[e].state = E_LIVE then
        if age(bank[b].load[e].seq) >= age(f) then
          if exists k: beat_t do bank[b].load[e].beat[k] = B_READ end then
            bank[b].load[e].state := E_CLEARED;
            undefine bank[b].load[e].seq;
            for k: beat_t do
              if bank[b].load[e].beat[k] != B_READ then
                bank[b].load[e].beat[k] := B_NONE;
              end;
            end;
            undefine bank[b].load[e].data;
          else
            free_load(b, e);
          end;
        end;
      end;
      if bank[b].store[e].state = E_LIVE then
        if age(bank[b].store[e].seq) >= age(f) then
          assert !exists k: beat_t do bank[b].store[e].beat[k] = S_WRITE | bank[b].store[e].beat[k] = S_DONE end
            "squashed store has written";
          free_store(b, e);
        end;
      end;
    end;
    if bank[b].fault.valid & age(bank[b].fault.seq) >= age(f) then
      undefine bank[b].fault;
      bank[b].fault.valid := false;
    end;
    if CLAMP_CHECKED_AT_SQUASH then
      if age(bank[b].checked) > age(f) then
        bank[b].checked := f;
      end;
      for i: link_index_t do
        if i < link[b].count then
          if link[b].item[i].marker & age(link[b].item[i].seq) > age(f) then
            link[b].item[i].seq := f;
          end;
        end;
      end;
    end;
    update_base();
  end;
end;

-- L1 read of a matched load beat
ruleset b: bank_t; e: entry_t; k: beat_t do
  rule "l1 read request"
    !bank[b].request.valid
    & bank[b].load[e].state = E_LIVE & bank[b].load[e].beat[k] = B_MATCHED
  ==>
  begin
    bank[b].load[e].beat[k] := B_READ;
    bank[b].request.valid := true;
    bank[b].request.write := false;
    bank[b].request.entry := e;
    bank[b].request.beat := k;
  end;
end;

-- store drain, resolved stores oldest first
ruleset b: bank_t; e: entry_t; k: beat_t do
  rule "l1 write request"
    !bank[b].request.valid
    & bank[b].store[e].state = E_LIVE & bank[b].store[e].beat[k] = S_HAVE
    & age(bank[b].store[e].seq) < age(head_seq)
    & !exists i: entry_t do
        bank[b].store[i].state = E_LIVE & older(bank[b].store[i].seq, bank[b].store[e].seq)
        & exists j: beat_t do bank[b].store[i].beat[j] = S_NONE | bank[b].store[i].beat[j] = S_HAVE end
      end
  ==>
  begin
    bank[b].store[e].beat[k] := S_WRITE;
    bank[b].request.valid := true;
    bank[b].request.write := true;
    bank[b].request.entry := e;
    bank[b].request.beat := k;
  end;
end;

-- fabric takes the presented request and reads or writes memory then
ruleset b: bank_t do
  rule "l1 take"
    bank[b].request.valid
  ==>
  var w: boolean;
  var e: entry_t;
  var k: beat_t;
  begin
    w := bank[b].request.write;
    e := bank[b].request.entry;
    k := bank[b].request.beat;
    assert !fabric[b][w][e][k].valid "L1 tag reused while busy";
    fabric[b][w][e][k].valid := true;
    if w then
      mem[b][k] := bank[b].store[e].value;
    else
      fabric[b][w][e][k].data := mem[b][k];
    end;
    undefine bank[b].request;
    bank[b].request.valid := false;
  end;
end;

-- fabric answers any tag, in any order, with or without error
ruleset b: bank_t; w: boolean; e: entry_t; k: beat_t; failed: boolean do
  rule "l1 response"
    fabric[b][w][e][k].valid & (failed -> errors < ERRORS)
  ==>
  begin
    if failed then
      errors := errors + 1;
    end;
    if w then
      assert bank[b].store[e].state = E_LIVE & bank[b].store[e].beat[k] = S_WRITE "write response not expected";
      cover "write error on a retired store" failed;
      bank[b].store[e].beat[k] := S_DONE;
      free_written_stores(b);
    else
      assert bank[b].load[e].state != E_FREE & bank[b].load[e].beat[k] = B_READ "read response not expected";
      if bank[b].load[e].state = E_CLEARED then
        cover "R5 L1 response to a cleared entry" true;
        bank[b].load[e].beat[k] := B_NONE;
        if forall j: beat_t do bank[b].load[e].beat[j] = B_NONE end then
          free_load(b, e);
        end;
      elsif failed then
        bank[b].load[e].beat[k] := B_ERROR;
        set_fault(bank[b].fault, bank[b].load[e].seq);
      else
        bank[b].load[e].beat[k] := B_HAVE;
        bank[b].load[e].data[k] := fabric[b][w][e][k].data;
      end;
    end;
    undefine fabric[b][w][e][k];
    fabric[b][w][e][k].valid := false;
  end;
end;

-- return link to the top
ruleset b: bank_t; e: entry_t; k: beat_t do
  rule "bank return"
    bank[b].load[e].state = E_LIVE & bank[b].load[e].beat[k] = B_HAVE
  ==>
  var s: seq_t;
  begin
    s := bank[b].load[e].seq;
    bank[b].load[e].beat[k] := B_DONE;
    if !(squash.valid & age(s) >= age(squash.seq)) then
      assert live(s) & !op[s].store & op[s].line[b] & isundefined(op[s].image[b][k]) "return not expected";
      op[s].image[b][k] := bank[b].load[e].data[k];
    end;
    free_returned_loads(b);
  end;
end;

-- register write with history capture
ruleset s: seq_t do
  rule "writeback"
    in_table(s) & !op[s].store & !op[s].written
    & (forall b: bank_t do forall k: beat_t do
         op[s].line[b] -> !isundefined(op[s].image[b][k]) end end)
    & !(squash.valid & exists t: seq_t do history[t].captured & age(t) >= age(squash.seq) end)
  ==>
  var r: reg_t;
  begin
    r := op[s].reg;
    assert age(s) >= age(head_seq) "write of a resolved load";
    assert !history[s].captured "history slot in use";
    history[s].captured := true;
    history[s].reg := r;
    history[s].old := rf[r];
    for b: bank_t do
      for k: beat_t do
        if op[s].line[b] then
          rf[r][b][k] := op[s].image[b][k];
        else
          rf[r][b][k] := 0;
        end;
      end;
    end;
    op[s].written := true;
  end;
end;

-- head_seq moves over resolved operations
rule "resolve"
  head_seq != next_seq & live(head_seq)
  & op[head_seq].xlate = X_DONE
  & (forall b: bank_t do
       age(head_seq) < (age(bank[b].checked) < age(sent_seq) ? age(bank[b].checked) : age(sent_seq))
     end)
  & (forall b: bank_t do !(bank[b].fault.valid & bank[b].fault.seq = head_seq) end)
  & !(squash.valid & age(head_seq) >= age(squash.seq))
  & (op[head_seq].store | op[head_seq].written)
==>
var s: seq_t;
begin
  s := head_seq;
  if op[s].store then
    for b: bank_t do
      if op[s].line[b] then
        for k: beat_t do
          arch_mem[b][k] := op[s].value;
        end;
      end;
    end;
  else
    for b: bank_t do
      if op[s].line[b] then
        for k: beat_t do
          assert op[s].image[b][k] = arch_mem[b][k] "load returned stale data";
        end;
      end;
    end;
    arch_rf[op[s].reg] := rf[op[s].reg];
    undefine op[s];
  end;
  undefine history[s];
  history[s].captured := false;
  head_seq := (head_seq + 1) % SEQS;
  update_base();
end;

-- oldest-select and steering flush
rule "oldest select"
  exists b: bank_t do bank[b].fault.valid & !(squash.valid & !older(bank[b].fault.seq, squash.seq)) end
  | (tlb_fault.valid & !(squash.valid & !older(tlb_fault.seq, squash.seq)))
==>
var f: seq_t;
var found: boolean;
begin
  found := false;
  for b: bank_t do
    if bank[b].fault.valid then
      assert age(bank[b].fault.seq) >= age(head_seq) "bank fault older than head_seq";
      if !found | older(bank[b].fault.seq, f) then
        found := true;
        f := bank[b].fault.seq;
      end;
    end;
  end;
  if tlb_fault.valid then
    assert age(tlb_fault.seq) >= age(head_seq) "TLB fault older than head_seq";
    if !found | older(tlb_fault.seq, f) then
      found := true;
      f := tlb_fault.seq;
    end;
  end;
  undefine tlb_fault;
  tlb_fault.valid := false;
  cover "R6 older fault during a rollback" squash.valid;
  squash.valid := true;
  squash.seq := f;

  -- squashed operations leave the table, unsent lines give their credit back
  for s: seq_t do
    if live(s) & age(s) >= age(f) & age(s) < age(next_seq) then
      for b: bank_t do
        if op[s].line[b] then
          if op[s].sent[b] = 0 then
            credit[b][op[s].store] := credit[b][op[s].store] + 1;
          end;
        end;
      end;
      cover "line split by a squash"
        op[s].line[0] & op[s].line[1] & op[s].sent[0] != op[s].sent[1];
      undefine op[s];
    end;
  end;
  for b: bank_t do
    for i: 0..SPAN-1 do
      if i < steer_count[b] then
        if !live(steer[b][i]) then
          undefine steer[b][i];
        end;
      end;
    end;
    -- compact the queue
    for i: 0..SPAN-1 do
      for j: 0..SPAN-2 do
        if isundefined(steer[b][j]) & !isundefined(steer[b][j+1]) then
          steer[b][j] := steer[b][j+1];
          undefine steer[b][j+1];
        end;
      end;
    end;
    steer_count[b] := 0;
    for i: 0..SPAN-1 do
      if !isundefined(steer[b][i]) then
        steer_count[b] := steer_count[b] + 1;
      end;
    end;
  end;
  for t: tag_t do
    if tlb[t].busy & tlb[t].live then
      if age(tlb[t].seq) >= age(f) then
        tlb[t].live := false;
        undefine tlb[t].seq;
      end;
    end;
  end;
  if age(sent_seq) > age(f) then
    sent_seq := f;
    for b: bank_t do
      push_marker(b, sent_seq);
    end;
  end;
end;

-- restore, youngest captured entry at or after F first
rule "restore"
  squash.valid & exists t: seq_t do history[t].captured & age(t) >= age(squash.seq) end
==>
var y: seq_t;
var found: boolean;
begin
  found := false;
  for t: seq_t do
    if history[t].captured & age(t) >= age(squash.seq) then
      if !found | older(y, t) then
        found := true;
        y := t;
      end;
    end;
  end;
  rf[history[y].reg] := history[y].old;
  undefine history[y];
  history[y].captured := false;
end;

-- the refetch waits for head_seq to reach F; banks and links are settled by then
rule "refetch"
  squash.valid
  & head_seq = squash.seq
  & !exists t: seq_t do history[t].captured & age(t) >= age(squash.seq) end
  & (forall b: bank_t do bank[b].squash.valid & bank[b].squash.seq = squash.seq end)
  & (forall b: bank_t do forall i: link_index_t do
       i < link[b].count -> (link[b].item[i].marker | age(link[b].item[i].seq) < age(squash.seq)) end end)
==>
begin
  assert !(tlb_fault.valid & older(tlb_fault.seq, squash.seq)) "older TLB fault at refetch";
  assert forall b: bank_t do !(bank[b].fault.valid & older(bank[b].fault.seq, squash.seq)) end
    "older bank fault at refetch";
  assert forall r: reg_t do rf[r] = arch_rf[r] end "register not restored";
  cover "refetch" true;
  next_seq := squash.seq;
  undefine squash;
  squash.valid := false;
  if tlb_fault.valid then
    undefine tlb_fault;
    tlb_fault.valid := false;
  end;
  for b: bank_t do
    undefine bank[b].squash;
    bank[b].squash.valid := false;
  end;
end;

-- properties

invariant "load entry owned once"
  forall b: bank_t do forall i: entry_t do forall j: entry_t do
    (i != j & bank[b].load[i].state = E_LIVE & bank[b].load[j].state = E_LIVE)
      -> bank[b].load[i].seq != bank[b].load[j].seq
  end end end;

invariant "store entry owned once"
  forall b: bank_t do forall i: entry_t do forall j: entry_t do
    (i != j & bank[b].store[i].state = E_LIVE & bank[b].store[j].state = E_LIVE)
      -> bank[b].store[i].seq != bank[b].store[j].seq
  end end end;

invariant "live numbers within the span"
  age(next_seq) <= SPAN
  & (forall b: bank_t do forall e: entry_t do
       (bank[b].load[e].state = E_LIVE -> age(bank[b].load[e].seq) < SPAN)
       & (bank[b].store[e].state = E_LIVE -> age(bank[b].store[e].seq) < SPAN)
     end end)
  & age(head_seq) <= SPAN & age(sent_seq) <= SPAN;

invariant "memory in store order"
  forall b: bank_t do forall k: beat_t do
    !(exists s: seq_t do live(s) & op[s].store & op[s].line[b] end) -> mem[b][k] = arch_mem[b][k]
  end end;

invariant "sent_seq never behind head_seq"
  age(head_seq) <= age(sent_seq);

function finished(): boolean;
begin
  return head_seq = next_seq & !squash.valid
    & (forall s: seq_t do !live(s) end)
    & (forall t: tag_t do !tlb[t].busy end)
    & (forall b: bank_t do
         link[b].count <= 1 & link[b].beats = 0
         & (forall e: entry_t do bank[b].load[e].state = E_FREE & bank[b].store[e].state = E_FREE end)
         & credit[b][false] = ENTRIES & credit[b][true] = ENTRIES
       end);
end;

-- The finished state is the only one left without a successor, so a stuck
-- state anywhere else is a deadlock.
rule "idle"
  finished()
==>
begin
end;

// Reference model of the LSU, executing operations one by one in program order
`timescale 1ns/1ps
package lsu_ref_pkg;

  typedef struct packed {
    bit         store;
    bit         strided;
    bit [4:0]   vreg;
    bit [47:0]  base;
    bit [31:0]  stride;
    bit [47:0]  pc;
    bit [255:0] data;
  } op_t;

  // Loop bounds in the scoreboard are variables, not constants, because Verilator would
  // otherwise unroll every loop into one function too large to compile in reasonable time.
  int element_count = 8;
  int word_count = 4;
  int bank_count = 4;
  int tag_count = 16;
  int register_count = 32;
  int window_size = 64;

  // xorshift generator, so a run repeats exactly from its seed
  bit [63:0] rng_state = 64'h1;

  function automatic bit [31:0] rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[63:32];
  endfunction

  function automatic void rng_seed(bit [63:0] seed);
    rng_state = (seed * 64'h9E3779B97F4A7C15) ^ 64'hD1B54A32D192ED03;
    if (rng_state == 0)
      rng_state = 64'h1;
    repeat (8) void'(rnd());
  endfunction

  function automatic int unsigned rnd_below(int unsigned n);
    if (n == 0)
      return 0;
    return rnd() % n;
  endfunction

  function automatic int unsigned rnd_range(int unsigned low, int unsigned high);
    return low + rnd_below(high - low + 1);
  endfunction

  function automatic bit chance(int unsigned percent);
    return rnd_below(100) < percent;
  endfunction

  function automatic bit [255:0] rnd256();
    bit [255:0] value;
    for (int i = 0; i < element_count; i++)
      value[32*i +: 32] = rnd();
    return value;
  endfunction

  // page map of the TLB model
  function automatic bit [27:0] ppn_of(bit [35:0] vpn);
    return vpn[27:0] ^ {vpn[35:28], 20'h0} ^ 28'h5A3C96F;
  endfunction

  function automatic bit [39:0] pa_of(bit [47:0] va);
    return {ppn_of(va[47:12]), va[11:0]};
  endfunction

  // element addresses
  function automatic bit zero_stride(op_t op);
    return op.strided && op.stride[31:2] == 30'h0;
  endfunction

  function automatic bit [47:0] elem_va(op_t op, int i);
    bit [47:0] base;
    bit [47:0] step;
    base = {op.base[47:2], 2'b00};
    if (op.strided)
      step = {{16{op.stride[31]}}, op.stride[31:2], 2'b00};
    else
      step = 48'd4;
    return base + step * 48'(i);
  endfunction

  // a stride-zero store writes element 7 alone
  function automatic bit elem_active(op_t op, int i);
    return !(op.store && zero_stride(op)) || i == 7;
  endfunction

  function automatic bit [37:0] elem_word(op_t op, int i);
    bit [39:0] pa;
    pa = pa_of(elem_va(op, i));
    return pa[39:2];
  endfunction

  function automatic bit [35:0] elem_beat(op_t op, int i);
    bit [39:0] pa;
    pa = pa_of(elem_va(op, i));
    return pa[39:4];
  endfunction

  function automatic int op_beats(op_t op);
    bit [35:0] seen [8];
    int count;
    count = 0;
    for (int i = 0; i < element_count; i++) begin
      bit found;
      if (!elem_active(op, i))
        continue;
      found = 0;
      for (int j = 0; j < count; j++)
        if (seen[j] == elem_beat(op, i))
          found = 1;
      if (!found) begin
        seen[count] = elem_beat(op, i);
        count++;
      end
    end
    return count;
  endfunction

  // contents before any store, a hash of the word address
  function automatic bit [31:0] mem_init(bit [37:0] word);
    bit [63:0] h;
    h = {26'h0, word} * 64'h9E3779B97F4A7C15;
    h = h ^ (h >> 29);
    h = h * 64'hBF58476D1CE4E5B9;
    h = h ^ (h >> 32);
    return h[31:0];
  endfunction

  function automatic bit [255:0] rf_init(int r);
    bit [255:0] value;
    for (int i = 0; i < element_count; i++)
      value[32*i +: 32] = mem_init({6'h3F, 32'(r * 8 + i)}) ^ 32'hC0FFEE00;
    return value;
  endfunction

  // architectural state
  bit [31:0]  ref_mem [bit [37:0]];
  bit [255:0] ref_rf [32];

  function automatic bit [31:0] ref_word(bit [37:0] word);
    if (ref_mem.exists(word))
      return ref_mem[word];
    return mem_init(word);
  endfunction

  // one resolved operation, returning what a load writes
  function automatic bit [255:0] ref_execute(op_t op);
    bit [255:0] value;
    value = '0;
    for (int i = 0; i < element_count; i++) begin
      if (!elem_active(op, i))
        continue;
      if (op.store)
        ref_mem[elem_word(op, i)] = op.data[32*i +: 32];
      else
        value[32*i +: 32] = ref_word(elem_word(op, i));
    end
    if (!op.store)
      ref_rf[op.vreg] = value;
    return value;
  endfunction

  function automatic void ref_reset_state();
    ref_mem.delete();
    for (int r = 0; r < register_count; r++)
      ref_rf[r] = rf_init(r);
  endfunction

endpackage

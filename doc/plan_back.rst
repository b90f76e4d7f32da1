Return, squash, history and registers of the top
=================================================

The back half of ``lsu_top`` turns returned load beats into register writes,
keeps the old value of every speculatively written register, and undoes them
when a fault rolls the LSU back. It is built from four units: ``lsu_return``
assembles beats into register images and owns the register-file port,
``lsu_squash`` selects the oldest fault, keeps the ``head_seq`` and ``base_seq``
pointers and runs the restore and the refetch, ``lsu_history`` holds the
history buffer macros and their read pipeline, and ``lsu_csr`` is the
AXI4-Lite slave with the fault records and counters. Ports and registers seen
from outside are given in the interface document, and the signals exchanged
with dispatch are listed with the front's module ports.

Every unit runs on ``clk`` and is reset by ``rst_n``, except the AXI4-Lite side
of ``lsu_csr``, which runs on ``aclk``. Edge numbers below count rising edges of
``clk``. A signal "at edge n" is the output of a register loaded at edge n.

Load return
-----------

Image slots
~~~~~~~~~~~

A load gets a return image slot when expansion in the front takes its first
translated entry. The front raises ``ret_alloc_valid`` one edge later with
``ret_alloc_seq``, ``ret_alloc_reg`` and ``ret_alloc_splat``, and the slot is
allocated at the next edge. The slot holds the sequence number, the
destination register, the stride-zero flag, a received mask of eight
elements and the 256-bit image. There are 16 slots (``SLOTS`` in
``lsu_return``). A slot is held from expansion until its writeback is picked,
about 20 cycles in the ``workload`` run: 2 to reach the bank, 14 in the bank
and L1, 2 between the first and last beat and 2 in the return. At 0.63 loads
a cycle that keeps about 13 slots busy. Taking the slot at dispatch instead
would add the 10 to 20 cycles of the TLB round trip and cap a load stream
near 16 / 40 = 0.4 loads a cycle.

``ret_ready`` and ``ret_spare`` are registers, high when at least one and at
least two slots are free after the allocations and frees of the edge that
loads them. The front takes a load on ``ret_spare``, or on ``ret_ready`` in a
cycle without ``ret_alloc_valid``, since that request is not counted yet.

.. list-table:: Image slot
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``valid``
     - 1
     - Allocated to a load, cleared when its writeback is picked.
   * - ``seq``
     - 8
     - Sequence number of the load.
   * - ``reg``
     - 5
     - Destination register.
   * - ``splat``
     - 1
     - Stride zero. Copied to the buffer place of the returned beat, so that
       its word is merged into all elements.
   * - ``received``
     - 8
     - Elements written so far.
   * - ``image``
     - 256
     - Element ``i`` in bits ``32*i+31 : 32*i``.

A slot is complete when all eight elements have been received. The one word
of a stride-zero load is copied to all eight elements as it is merged, so
the writeback needs no special case.

Beat path
~~~~~~~~~

Two merge ports move beats into the slots, one beat per port per cycle. Port 0
writes only the even slots and port 1 only the odd slots, and allocation
alternates between the two groups. A slot element therefore has a single
source and needs no input multiplexer, only a clock gate enabled when its port
writes it. Each port aligns its beat: word ``w`` goes to element
``ret_elem[3w+2:3w]``.

Every beat on ``ret_`` is written into its bank's buffer of four places, one
for each credit the bank starts with, at the next edge. Its slot is found on
the way in, by comparing ``ret_seq`` with the sequence number of every valid
slot, and is kept in the place with a live flag and the slot's stride-zero
flag. Each bank offers the head of its buffer to the ports, and each port
takes, in turn over the banks, a head whose slot belongs to its group. A beat
on ``ret_`` at edge r is in the buffer at r+1 and, when it wins its port, in
its slot at r+2. ``ret_credit`` pulses for one cycle whenever a head leaves,
merged or dead. Two ports match the two beats per cycle that dispatch hands
out. A port per bank would need no buffers but a 4-way multiplexer in front of
every image bit, which costs more than the buffers from 7 slots up.

The merge starts from registers. The slot and live flag of each head are
kept in their own registers, and the port grants are registers too, chosen at
the end of the cycle before from the heads that will be there after the edge.
Each buffer also keeps its head place as a one-hot register, turned with
every leave. In the merge cycle the four heads are read through these
registers, each port takes the data, mask and element numbers of its granted
head with a 4-way AND-OR, aligns them and writes the image words, and no read
pointer is on the path. The head reads are shared by both ports, which saves
about 900 cells against a 16-way select over the places in each port. The
extra edge in front of the merge keeps the slot compare and the port choice
off that path, and costs one cycle of slot life per load (0.01 beats per
cycle in the ``workload`` run).

A beat whose sequence number is at or after ``squash_seq`` while a squash is
held enters its place dead. A buffered beat turns dead at the edge after its
slot is squashed. Dead heads leave without a port and still return their
credit. An assertion checks that every other beat finds its slot.

Writeback pipeline
~~~~~~~~~~~~~~~~~~

One writeback starts per cycle. The pick is the lowest-numbered complete slot,
and the slot is freed at the pick edge: its image is read in the next cycle,
and a slot allocated then cannot be written before the cycle after. Any order
of writebacks is correct, because two loads to one register are never in
flight together (the WAW interlock of dispatch).

.. list-table:: Writeback of a load whose last beat is on ``ret_`` at edge r, with its port free
   :header-rows: 1

   * - Edge
     - Stage
     - Registers loaded
   * - r+1
     - Beat buffered
     - Buffer place, its slot and live flag
   * - r+2
     - Beat merged
     - Slot element, ``received``, ``ret_credit``
   * - a = r+3
     - Pick
     - ``rf_rd_valid``, ``rf_rd_reg``, slot number and sequence number, slot
       freed
   * - a+1
     - Write
     - ``rf_wr_*`` with ``rf_wr_restore`` low, ``wb_issued_*``, capture
       stage (sequence number, register). The old value is on
       ``rf_rd_data`` during the following cycle.
   * - a+2
     - Capture
     - History macros written from ``rf_rd_data``, captured flag set

The write follows the read by one cycle, as the interface requires. The old
value goes from the ``rf_rd_data`` pins straight to the data pins of the
history macros, which are the first registers on that path. The 470 ps input
budget leaves 671 ps for the wire from the west edge to the macros beside it,
and no 256-bit staging register is spent. ``rf_wr_data`` is loaded from the
slot image. A load is resolved only after ``wb_issued_valid``, so every
captured load is at or after ``head_seq`` when it is written.

A pick is held back in any cycle in which:

* a fault is on a fault input (``tlb_fault_valid`` or any bank
  ``fault_valid``), because the squash that may follow is only registered at
  the next edge;
* a squash is held and a restore is due;
* the history address register or macro stage holds a restore read, whose
  ``rf_wr`` slot would meet the writeback.

Dropping squashed writebacks. In the write stage a writeback whose sequence
number is at or after ``squash_seq`` of a held squash is dropped:
``rf_wr_valid``, ``wb_issued_valid`` and the capture stay low. With the squash
registered at edge 2, a squashed load writes no register from edge 4 on. Slots
of squashed loads are freed in every cycle of a held squash. The WAW busy bits
of squashed loads are cleared by dispatch at the refetch.

History buffer
--------------

The history buffer is addressed by the full 8-bit sequence number.

.. list-table:: History buffer storage
   :header-rows: 1

   * - Instance
     - Wrapper
     - Contents
   * - ``u_data_low``
     - ``lsu_sram_256x128``
     - Old value, bits 127:0
   * - ``u_data_high``
     - ``lsu_sram_256x128``
     - Old value, bits 255:128
   * - ``u_meta``
     - ``lsu_sram_256x32``
     - Bits 4:0 register, bits 12:5 sequence number, bit 13 written, rest zero

The three macros share one address, enable and write strobe. A capture writes
at edge a+2 with its control from the capture stage. A restore read goes
through two registers, one restore per cycle:

.. list-table:: Restore read picked at edge t
   :header-rows: 1

   * - Edge
     - Register
   * - t
     - Address register (in ``lsu_history``), captured flag cleared
   * - t+1
     - Macro access, data on the macro outputs
   * - t+2
     - Restore register, which is the ``rf_wr_*`` output register with
       ``rf_wr_restore`` high, loaded straight from the macro outputs

The macros sit beside the register-file pins, so the path from the macro
outputs to ``rf_wr_data`` is short and no output register is spent. A restore
pick is not made in the first cycle of a new ``squash_seq``: a writeback
written at that edge sets its captured flag one edge later, and picking
without it could break the youngest-first order. A restore pick also waits
one cycle when a writeback read was issued at the edge before, because that
writeback's capture would meet the restore read on the macros. The address
register is therefore loaded at edge 4 after a fault at the earliest, or 5
when a writeback read was just issued, and the first restore is on
``rf_wr_*`` at edge 6 or 7. A fault that replaces F makes a new
``squash_seq``, so each replacement holds the restore for one cycle. An
assertion in ``lsu_history`` checks the read age in the macro stage, a second
that a capture and a restore read never present to the macros in one cycle,
and a third that the sequence number read back from ``u_meta`` is the one
addressed.

Captured flags
~~~~~~~~~~~~~~

``lsu_squash`` keeps one captured flag per live sequence number in flops. Live
numbers span fewer than 64 values from ``base_seq``, so their low six bits are
unique and the flags are indexed by ``seq[5:0]``: 64 flops instead of 256.

.. list-table:: Captured flag of index k
   :header-rows: 1

   * - Event
     - Effect
   * - Capture at edge a+2 of a write that was made
     - Set
   * - Restore pick of k
     - Cleared at the pick edge
   * - ``head_seq`` has passed it (k in ``[base_seq, head_seq)``, low six bits)
     - Cleared at the next edge

The age of index k is ``(k - base_seq[5:0]) mod 64``. Every cycle a squash is
held, the restore candidates are the set flags whose age is at least that of
``squash_seq``. The pick is the youngest candidate: the highest index below
``base_seq[5:0]`` if any candidate lies there, otherwise the highest index. The
full sequence number is rebuilt from ``base_seq``. A restore is due while any
candidate is set.

Squash and restore
------------------

Oldest select
~~~~~~~~~~~~~

Five fault inputs meet in the oldest-select register: ``tlb_fault_valid``
(pulse, cause 0, address ``{tlb_fault_vpn, 12'h000}``) and ``fault_valid`` of
each bank (level, its ``fault_cause``, address ``{fault_line, 6'h00}``). An
input counts when it is valid, it is not older than ``head_seq``, and, if a
squash is held, it is older than ``squash_seq``. The oldest counting input is
loaded into ``squash_seq`` with its cause and address, and ``squash_valid`` is
set. Between two inputs of one sequence number the lower-numbered source wins
(TLB first, then bank 0 to 3). An assertion checks that no valid input is
older than ``head_seq``.

Every live number lies within 64 of every other, so bit 7 of the 8-bit
difference of two numbers says which is older, and no age from ``base_seq`` is
needed. The select compares all ten pairs of inputs at once, and an input wins
when no counting input is older. For example, with ``head_seq`` = 250, a TLB
fault at 3 and a bank fault at 252, the difference 252 - 3 = 249 has bit 7
set, so 252 is the older and wins. The same pairwise form picks ``base_seq``
below, so neither path waits on a subtraction from ``base_seq``.

``squash_valid`` and ``squash_seq`` come straight from this register to the
four banks and to dispatch, with no repeater. They are held until the refetch.

.. list-table:: Rollback of a fault at edge 0, with one restore
   :header-rows: 1

   * - Edge
     - Event
   * - 1
     - Bank fault register or TLB fault register. Writeback picks stop.
   * - 2
     - Oldest-select register: ``squash_valid``, ``squash_seq`` = F.
       ``pc_rd`` request pending.
   * - 3
     - Bank squash input. First restore pick. ``pc_rd_valid`` raised.
   * - 4
     - Bank entries invalid. Address register. ``pc_rd_done``, with the PC of F
       on the PC macro outputs.
   * - 5
     - Macro read. PC of F held.
   * - 6
     - First restore on ``rf_wr_*``.
   * - 7 or later
     - Refetch, once its conditions below hold.

Nested faults. A counting input older than F reloads the register with the new
F. The restore goes on, now down to the new F. It stays youngest first, because
any flag still set at or after the old F is younger than every flag between the
new F and the old one. Inputs younger than F are dropped.

Refetch
~~~~~~~

The refetch is raised at the edge when all of these hold in the cycle before:

* a squash is held and no restore is due;
* the history address and macro stages are empty, so the last restore
  has been written;
* ``head_seq`` equals F;
* F has been held for at least three edges, so the refetch is at edge 6 at the
  earliest and every squashed beat is already dropped;
* the PC of F has been read.

``refetch_valid`` (``refetch_fire`` to dispatch) pulses for one cycle with
``refetch_pc``, ``refetch_seq`` = F and ``refetch_cause``. ``squash_valid``
falls at the same edge. Because ``head_seq`` has reached F, no older operation
can fault any more, so F is final and exactly one refetch is raised.

Fault record. The refetch registers, with ``refetch_addr`` loaded beside them
from the squash register, are the fault record, since they change only at a
refetch. ``lsu_csr`` reads them directly and keeps no copy. It sets
``STATUS.FAULT`` and counts ``ROLLBACKS`` on ``refetch_valid``, one edge after
the refetch edge, which keeps the refetch decision off the 32-bit counter and
the record.

PC reads. A PC read is requested for F as soon as F is loaded or replaced
(``pc_rd_valid`` at edge 3). The answer comes one cycle later, so the PC is
held from edge 5, and the refetch is at edge 6 at the earliest without a
restore and at edge 7 after one. Only one read is outstanding. An answer for
an F that has since been replaced is discarded and a new read is sent. A write
error uses the same port with lower priority.

Resolution and pointers
-----------------------

``lsu_squash`` keeps a load flag and a written flag for each of the 64 table
slots (``seq[5:0]``). ``op_valid`` sets the load flag for a load and clears the
written flag. ``wb_issued_valid`` sets the written flag.

The operation at ``head_seq`` is resolved when all of these hold:

* ``head_seq`` differs from ``next_seq``;
* ``sent_seq`` and the ``checked_seq`` of every bank are younger than it, which
  is the same as the older of each pair being younger;
* no bank has ``fault_valid`` with ``fault_seq`` equal to it;
* no squash is held with ``squash_seq`` at or before it;
* it is a store, or its written flag is set.

``head_seq`` moves over up to four resolved operations a cycle, the same test
made for ``head_seq`` to ``head_seq + 3`` in parallel. Each pointer is taken
as its 8-bit distance from ``head_seq``, and "younger than ``head_seq + r``" is
a distance from r+1 to 127. One a cycle only
matches the dispatch rate, so after a long miss at the head it would never
catch up, and the backlog would hold the 64-operation window and the WAW
interlock for good. It never moves back: after a rollback
it waits at F, and dispatch restarts numbering at F. ``refetch_head_seq`` is
the ``head_seq`` register itself.

``base_seq`` is loaded every cycle with the oldest of ``head_seq``, the
``drain_seq`` of every bank with ``drain_valid``, a ``werr_seq`` on the inputs
this cycle and ``werr_hold`` (see Write errors), chosen by comparing all pairs
of these seven holders as in the oldest select. A pair with the ``werr_seq`` on
the inputs is compared for each bank's ``werr_seq``, and the bank taken chooses
the result, so the choice of bank is not in front of the compares. Holding
``base_seq`` at a write error keeps the store's PC table slot from being reused
before its PC is read.

Write errors
------------

A ``werr_valid`` pulse of bank n (the lowest bank if several pulse together) is
loaded into a pending register with its sequence number and bank. Its PC is read
on ``pc_rd_*`` when no refetch read needs the port. The read takes the sequence
number and bank along in registers of its own, and its answer always writes the
record into ``WERR_INFO`` and ``WERR_PC_*`` and sets ``STATUS.WERR``. A newer
write error replaces one still pending, since the later record overwrites the
earlier one anyway, and gets a read of its own when the port is free. The
pending and the reading sequence numbers hold ``base_seq`` back through one
register, ``werr_hold``, loaded every cycle with the oldest of the
``werr_seq`` on the inputs, the pending one and the one being read. It covers
both registers of the next cycle, so the PC slot being read is not reused,
and the select fed from the bank pins keeps seven holders. The older of the
pending and reading numbers is chosen from registers alone, and the inputs
meet it in one compare; an assertion checks that ``werr_hold`` is no younger
than either.

Registers
---------

AXI4-Lite slave
~~~~~~~~~~~~~~~

The slave runs on ``aclk`` and uses only registers on ``aclk`` for its
handshake. It raises ``axi_awready`` and ``axi_wready`` together for one cycle
when both valids are high and no write response is pending, then raises
``axi_bvalid``. It raises ``axi_arready`` for one cycle when ``axi_arvalid`` is
high and no read response is pending, and loads ``axi_rdata`` at the handshake.
So a write takes at least three ``aclk`` cycles and a read two. Decoding follows
the register map of the interface document.

Clock crossings
~~~~~~~~~~~~~~~

``aclk`` is ``clk`` divided by two with aligned rising edges, so every crossing
is a synchronous path of one ``clk`` period and there are no synchronizers.

* ``clk`` to ``aclk``. ``axi_rdata`` is loaded at the handshake from the fault
  record, status and counter registers in the ``clk`` domain. ``COUNT_EN`` is
  read in the other direction in the same way.
* ``aclk`` to ``clk``. A write to ``STATUS``, ``OPS`` or ``ROLLBACKS`` loads an
  ``aclk`` request register with the register's code, data and strobes. The
  request stays high for exactly one ``aclk`` cycle, two ``clk`` cycles, and the
  next write cannot raise it again for at least two more. The ``clk`` side acts
  on its rising edge only, so each write takes effect exactly once, one ``clk``
  edge after the handshake.

A write to ``OPS`` or ``ROLLBACKS`` replaces the count only in the bytes whose
strobe is set. The other bytes go on counting, so a write with no strobe set
changes nothing. A W1C write to ``STATUS`` in the cycle of a new record leaves
the bit set.

Resets
~~~~~~

``rst_n`` is registered in ``lsu_top``, once for each unit and once for each
bank, and each unit and bank is reset from its own copy. The pin's 470 ps
outside leave too little of the cycle for a reset tree across the die, while a
register has the whole cycle, and one register for the whole die missed by
51 ps at placement on its way to the four bank pins. Everything in the ``clk`` domain therefore
clears at the second edge at which ``rst_n`` is sampled low and leaves reset
one edge after the pin. Ready outputs are registers cleared by this reset, so
none rises before the logic behind it has left reset. Synthesis would merge
the copies, since they have one input, so they carry a keep attribute that the
synthesis script passes on to their flops.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - ``core_reset_n`` (``clk`` edge)
     - Slots, flags, pointers, squash, history pipeline, PC reads, write
       error, fault and write-error records, ``STATUS``, counters, every
       ``rf_``, ``refetch_`` and ``ret_credit`` output
     - History macro contents (never read before a capture)
   * - ``aresetn`` (``aclk`` edge)
     - AXI4-Lite ready, response and request registers, ``CTRL`` (``COUNT_EN``
       back to 1)
     - Everything in the ``clk`` domain
   * - ``core_reset_n`` or the ``rst_n`` pin low at an ``aclk`` edge
     - Nothing. No ready is raised at that edge, and no request to the
       ``clk`` domain is raised.
     - Responses already owed, ``CTRL``

The slave samples ``core_reset_n`` and the ``rst_n`` pin at its own edges.
The register shows the reset one ``clk`` edge after the pin, so at an ``aclk``
edge where the pin is first sampled low only the pin keeps a ready from rising.
Both are timed on ``clk`` and every ``aclk`` edge is a ``clk`` edge, so these
are ordinary synchronous paths. While the reset is low the slave raises no ready, but a
transfer it has already taken is answered, because its master is not in reset.
A write taken at an edge where the reset is low raises no request, so a write to
``STATUS``, ``OPS`` or ``ROLLBACKS`` is lost, while a write to ``CTRL`` takes
effect. The ready registers rise at the first ``aclk`` edge at which both resets
are high and a transfer is offered, so the first transfer is taken at the
second ``aclk`` edge after the last reset sample. ``request_seen`` follows the
request through a ``clk`` reset too, so a request that spans the reset is not
acted on after it.

Top level
---------

``lsu_top`` has exactly the ports of the interface document. It instantiates
``lsu_dispatch``, ``lsu_tlb_port``, ``lsu_steer``, the four back units and
``u_bank0`` to ``u_bank3`` (``lsu_bank`` with no parameter overrides,
``scan_in`` tied low, ``scan_out`` open). ``l1_<n>_*`` pass straight between
the top ports and ``u_bank<n>``. The top's ``scan_out`` is tied low.

Every bank input on the west side, ``rst_n`` included, is driven from a
register in the top, and every bank output enters a register in the top, the
``ret_`` beats in the return buffers (see Beat path). The register-file and refetch outputs come
straight from registers, and ``rf_rd_data`` goes to the history macros with no
logic in front of them.

Clock gates (``lsu_clock_gate`` with ``test_enable`` on ``scan_en``) are used
on the 128 image slot elements, the 16 return buffer places and
``rf_wr_data``.

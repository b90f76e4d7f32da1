==================
Funicular-LSU plan
==================

Funicular-LSU is the vector load-store unit of one core of our virtual-memory
vector accelerator. The accelerator has 32 vector cores and every core has an
LSU of its own, so the block is placed 32 times on the chip. The LSU takes
decoded unit-stride and strided loads and stores from the core's issue stage,
translates them through the core's TLB, spreads their 64-byte lines over four
load-store queue banks that talk to the L1 fabric, and writes load data back to
the vector register file as whole 256-bit registers. Exceptions are precise. A
history buffer keeps the old value of every register that a load overwrites
while it can still be squashed, and a fault rolls the register file back and
asks the core to refetch from the faulting instruction.

We build the block in ASAP7 at 850 MHz (1176 ps) at the slow corner (SS,
0.63 V, 100 C), on the kit's SRAM release without the withdrawn
``fakeram7_256x256``. What is seen at the ports and registers is specified in
"Funicular-LSU interface", and the ports of the bank partition in "Bank
partition interface". This document describes how the block works inside and
how it is built.

.. list-table:: Neighbours of the LSU
   :header-rows: 1

   * - Partner
     - Link
     - Edge
   * - Issue stage
     - ``issue_*``, one operation per cycle, valid/ready
     - west
   * - Vector register file
     - ``rf_*``, one read and one write per cycle
     - west
   * - Core front end
     - ``refetch_*``, refetch pulse and ``refetch_head_seq`` for retirement
     - west
   * - TLB
     - ``tlb_*``, tagged requests, responses in any order
     - north
   * - L1 fabric
     - ``l1_0_*`` to ``l1_3_*``, one 128-bit port per bank
     - east
   * - Control
     - ``axi_*``, 32-bit AXI4-Lite slave on ``aclk``
     - north


Levels and units
================

The design has two levels. The bank is hardened once and placed four times
(``u_bank0`` to ``u_bank3``), instantiated without parameter overrides, so the
four copies are identical. The top steers each line to a bank by ``PA[7:6]``,
and a bank never needs to know its own index.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Cells (estimate)
     - Contents
   * - top
     - ``lsu_top``
     - 1
     - 15,000 of its own
     - dispatch, TLB port, steering queues, return crossbar, squash control,
       history buffer, AXI4-Lite registers
   * - partition
     - ``lsu_bank``
     - 4
     - 23,000 each
     - load queue, store queue, forwarding, ordering check, store data buffer,
       L1 fabric port

The estimates add up to 4 x 23,000 + 15,000 = 107,000 placed cells, the size
given in the requirements. The units are listed below. Their detail is in the
unit sections further on.

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Job
   * - ``lsu_dispatch``
     - top
     - Takes one operation per cycle, gives it a sequence number, enters it in
       the operation table, splits it into lines and beats, reserves bank
       entries, and applies the WAW interlock.
   * - ``lsu_tlb_port``
     - top
     - One tagged translation per operation and 4 KB page, 16 tags.
   * - ``lsu_steer``
     - top
     - Expands translated lines into beats, up to two per cycle, into one
       steering queue per bank, and hands one beat per cycle to each bank over
       a credit link. Keeps ``sent_seq``.
   * - ``lsu_return``
     - top
     - Collects load beats from the four banks into register images, reads the
       old value for the history buffer, and writes one register per cycle.
   * - ``lsu_squash``
     - top
     - Keeps ``head_seq`` and ``base_seq``, selects the oldest fault, broadcasts
       the squash, and runs the restore and the refetch. It sits at the middle
       of the bank column.
   * - ``lsu_history``
     - top
     - The history buffer, 256 entries of 256 bits with 32 bits of metadata,
       indexed by sequence number.
   * - ``lsu_csr``
     - top
     - AXI4-Lite slave on ``aclk``, with control, status, counters and the fault
       and write-error records.
   * - ``bank_input``
     - bank
     - Takes one beat per cycle, allocates an entry for each new line, writes
       store beats into the store data buffer, and drops beats of a held
       squash.
   * - ``bank_load_queue``, ``bank_store_queue``
     - bank
     - ``LSU_ENTRIES`` entries each, in flops: PA line, element mask, sequence
       number, state.
   * - ``bank_forward``
     - bank
     - Store-to-load forwarding per element.
   * - ``bank_order``
     - bank
     - Checks an arriving store line against younger loads that have read.
   * - ``bank_sdb``
     - bank
     - Store data buffer, two ``fakeregfile_128x64``.
   * - ``bank_l1_port``
     - bank
     - The 128-bit valid/ready port to the L1 fabric.
   * - ``bank_squash``
     - bank
     - Fault register, squash-input register, invalidation, and
       ``checked_seq``.


Operation
=========

Loads and stores follow the same path as far as the bank. A load then reads,
returns its data to the top and writes its register. A store waits in the bank
until it is resolved and is then written to L1.

Dispatch and translation
------------------------

Dispatch takes one operation per cycle from the issue link, gives it the next
8-bit sequence number and enters it in the 64-entry operation table (register,
line count and state in flops, the PC in the two PC macros at the same slot).
It splits the operation into 64-byte lines and each line into 128-bit beats,
each beat with a mask of the four words it touches and the element number of
each word. A unit-stride operation covers 32 bytes, so it touches one or two
lines and two or three beats. A strided operation touches up to eight lines, and
elements that share a line are merged into one line request. The front end
hands out up to two beats per cycle.

Under 4 KB pages ``PA[7:6]`` equals ``VA[7:6]``, so the bank of every line is
known before translation. Dispatch reserves a load-queue or store-queue entry in
that bank for each line, in sequence order, from per-bank credits. An operation
that is short of a credit waits at issue, so an older line always has an entry
to go to. A load whose destination register is the destination of an older load
whose register write has not been issued waits too. This WAW interlock keeps the
writes to one register in sequence order, which the restore relies on.

The TLB port sends one tagged request per operation and 4 KB page, at most one
per cycle. Both lines of a unit-stride operation that crosses a line in one page
share a request. Responses come back in any order, because a miss does not block
later hits.

Once an operation's entry is translated, the expansion register takes it,
round robin over the tags among the translated entries, and its beats enter the
steering queue of their bank. Each queue takes up to two beats per cycle and
hands one per cycle to its bank over the ``disp_`` link. Lines leave in that
order, not in sequence or translation order, so a younger operation's line can
reach a bank before an older store's line, even one translated first. That is
where ordering violations come from.

In the bank
-----------

The first beat of a line allocates the entry that dispatch reserved. A store
beat is written into the store data buffer at row ``entry * 4 + beat`` and is
checked against the younger loads of its line that have already read. A hit is
an ordering violation at the oldest such load, and it goes to the bank's fault
register. A load beat counts as having read its words as soon as it is written
into its entry, before it has taken any data, so that a load and a store can
never pass each other unchecked. A load entry is kept until the bank's
``checked_seq`` has passed it, even when all its beats have returned, so that an
older store line that arrives late still finds it.

A load beat is matched against the store queue. For each word, the youngest
store older than the load that writes the word supplies the data from the store
data buffer. Words that no older store covers are read from L1 with one request
for the beat, tagged ``{0, entry[4:0], beat[1:0]}``. The beat goes back to the
top on the ``ret_`` link once all its words are in.

Return and writeback
--------------------

``lsu_return`` collects the beats of a load into a 256-bit register image. When
all eight elements are in, it reads the register's old value on ``rf_rd_*``,
saves it with the register number in the history buffer entry of the load's
sequence number, and writes the new value on ``rf_wr_*`` at least one cycle
later. One register is written per cycle.

Store drain
-----------

A store is written to L1 once it is resolved, oldest first within a bank, one
write per beat, tagged ``{1, entry[4:0], beat[1:0]}``. Its bank entry and tags,
and its place in the operation table, are held until the last write response
has returned. Only then does the bank return the entry's credit and the store
leave the operation table. An error response to a store write is an imprecise
fault. The store has already retired, so the error goes to the write-error
record, with the PC read from the operation table while the store still holds
its slot, and never to oldest-select.

Stride zero
-----------

A strided operation with stride zero names one word eight times, which a beat
cannot carry as eight elements. A load reads the word once, and the return
crossbar copies it to all eight elements. A store writes element 7 only, which
is the value that eight writes in element order would leave.

Example
-------

Store S (sequence number 5) and load L (sequence number 6, destination ``v3``)
are unit-stride, with bases ``0x4000_0130`` and ``0x4000_0138``. Both lie in the
page with ``VA[47:12] = 0x40000``, which we take to translate to PPN ``0x123``.
Their elements fall on two lines as follows.

.. list-table::
   :header-rows: 1

   * - Operation
     - Elements
     - Line ``PA[39:6]``
     - Bank ``PA[7:6]``
     - Beat ``PA[5:4]``
     - Words
   * - S
     - 0 to 3
     - ``0x48C4``
     - 0
     - 3
     - 0 to 3
   * - S
     - 4 to 7
     - ``0x48C5``
     - 1
     - 0
     - 0 to 3
   * - L
     - 0, 1
     - ``0x48C4``
     - 0
     - 3
     - 2, 3
   * - L
     - 2 to 5
     - ``0x48C5``
     - 1
     - 0
     - 0 to 3
   * - L
     - 6, 7
     - ``0x48C5``
     - 1
     - 1
     - 0, 1

S is 16-byte aligned and takes two beats. L is not and takes three. Each needs
one translation, since neither leaves the page. Dispatch reserves a store entry
in banks 0 and 1 for S, and a load entry in banks 0 and 1 for L.

With both translations back in order, bank 0 receives S's beat 3 and writes it
to its store data buffer, then L's beat 3. Words 2 and 3 of that beat are
covered by S, which is older, so both come from the store data buffer and no L1
read is needed. Bank 1 receives S's beat 0, then L's beats 0 and 1. Beat 0 is
covered entirely by S. Beat 1 is not covered, so bank 1 reads it from L1. When
the eight elements of L are in, ``lsu_return`` reads ``v3``, saves the old value
in history entry 6, and writes ``v3``.

S is resolved once its translation has come back without fault and every bank's
``checked_seq`` has passed 5. Banks 0 and 1 then write their beats of S to L1.
L is resolved once it has also been checked, its data came back without error
and its write of ``v3`` has been issued. ``head_seq`` then moves from 5 to 7,
and history entry 6 is free. ``base_seq`` stays at 5 until both write responses
of S have returned. Meanwhile dispatch can hand out numbers up to 68 and stops
at 69, which is 64 ahead of ``base_seq``.

If S's translation had missed while L's hit, L would have read both lines from
L1 and written ``v3`` first. S's lines would then reach banks 0 and 1 after L
had read the same words, and each bank would report an ordering violation at
sequence number 6. The rollback restores ``v3`` from history entry 6 and, once S
is resolved, refetches L, which then finds S's data in the banks and forwards
it.


Sequence numbers and pointers
=============================

Every operation gets an 8-bit sequence number in issue order, and the top keeps
four pointers into the sequence. Each bank returns a fifth, ``checked_seq``.
Numbers are compared by age, ``age(s) = s - base_seq`` modulo 256.

.. list-table::
   :header-rows: 1

   * - Pointer
     - Kept by
     - Meaning
   * - next number
     - ``lsu_dispatch``
     - Number of the next operation accepted.
   * - ``head_seq``
     - ``lsu_squash``
     - Oldest unresolved operation. Every older one is resolved. It leaves the
       block as ``refetch_head_seq``.
   * - ``base_seq``
     - ``lsu_squash``
     - Oldest operation still in the operation table: unresolved, or a
       resolved store still waiting for a write response.
   * - ``sent_seq``
     - ``lsu_steer``
     - Every operation older than it has all its lines handed to their banks.
   * - ``checked_seq``
     - each bank
     - ``sent_seq`` as the bank received it, once every line sent before it
       has passed the bank's ordering check.

Outside a rollback the pointers stand in age order as ``base_seq`` <=
``head_seq`` <= ``checked_seq`` of each bank <= ``sent_seq`` <= next number. At
a squash, ``sent_seq`` and the ``checked_seq`` of every bank are pulled back to
F when they are past it, and the next number returns to F at the refetch.

Resolution
----------

An operation is resolved when it can no longer fault. That takes all of these:

* its translations have come back without fault;
* the ``checked_seq`` of every bank is past it, so any ordering violation
  against it is already in a bank's fault register;
* for a load, its data has come back without error and its register write has
  been issued.

``head_seq`` moves over resolved operations in order and never moves back.
After a rollback it waits at F, and dispatch restarts numbering at F. A load
leaves the operation table when it is resolved. A store leaves it only when it
is resolved and its last write response has returned, and ``base_seq`` follows
the oldest operation still in the table.

Holding a load unresolved until its register write has been issued matters at a
rollback. The refetch waits for ``head_seq`` to reach F, so every older load has
then issued its write, and the re-issued operations can neither read a register
before an older load has written it nor pass that load at the WAW interlock.

Span
----

Dispatch stops when the next number minus ``base_seq`` reaches 64, however few
operations are in the table. Every live number then has an age below 64, which
gives three properties:

* ages compare exactly with an 8-bit subtraction;
* the 64 operation-table slots cover every live number;
* no two live operations share a history buffer entry.

Counting operations in the table instead of numbers would not do. A store that
waits long to drain holds its number while younger operations come and go, and
the numbers would run round onto it. An assertion checks that no live entry
anywhere has an age of 64 or more.

What the pointers control
-------------------------

* A load's register write is captured in the history buffer first when the
  load is at or after ``head_seq``. Since a load is resolved only after its
  write has been issued, every load writeback is captured, and the
  register-file read port runs a cycle ahead of the write port.
* A history entry is freed once it is older than ``head_seq``.
* A store drains once it is older than ``head_seq``.
* Oldest-select ignores a fault older than ``head_seq``. None should arrive,
  and an assertion checks that none does.
* A squash clears every entry whose age is at or above F's.


Credits
=======

Three kinds of credit keep every buffer from overflowing without a
combinational path across the bank edge.

.. list-table::
   :header-rows: 1

   * - Credit
     - Counter in
     - Initial value
     - Returned
   * - Load entry, store entry
     - top, per bank
     - ``LSU_ENTRIES`` each
     - ``credit_load`` or ``credit_store`` from the bank, or taken back by the
       top for a flushed line with no beat sent
   * - Input beat (``disp_``)
     - top, per bank
     - 4
     - ``disp_credit`` pulse when a place in the bank's input buffer frees
   * - Return beat (``ret_``)
     - bank
     - 4
     - ``ret_credit`` pulse when the top has taken a returned beat

Entry credits are taken at dispatch, one per line, and are accounted for by
line. The rule for a squash is the one that needs care, because a squash can
split a line, leaving its first beat in the bank and the rest in a steering
queue that is flushed. The bank returns exactly one credit for every line whose
first beat reaches it, allocated or dropped. An allocated entry returns its
credit when it is freed (a load when all its beats are returned and the bank's
``checked_seq`` has passed it, a store when its last write response has
returned, a squashed load with a read out when that response comes back). A
first beat dropped under a held squash returns its credit at once. The top takes
a credit back itself only for a line that it flushes with no beat sent.

So every reserved line is paid back exactly once. ``STATUS.IDLE`` is set when
every accepted operation has left the operation table. A squashed load with a
read out holds its entry credit until its response returns, which may be after
``STATUS.IDLE`` is set. Once no such response is outstanding, each entry
counter of an idle block is back at ``LSU_ENTRIES`` and each beat counter at 4.


Rollback
========

A fault is a TLB fault response, an L1 read error response, or an ordering
violation. Each bank keeps its oldest fault in its fault register, and the top
keeps a TLB fault register. The squash path takes four edges from the fault to
the cleared entries.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - Fault seen: an L1 error response on a bank's pins, an ordering violation
       found in a bank, or a TLB fault response on the top's pins.
   * - 1
     - Bank fault register, or the top's TLB fault register. An L1 error
       response goes straight into the fault register, with no pin register
       ahead of it.
   * - 2
     - Top oldest-select register: the oldest of the five by age from
       ``base_seq``. Dispatch stops.
   * - 3
     - Bank squash-input register, after the broadcast from mid-column. The top
       flushes its steering queues.
   * - 4
     - Invalidation: every bank entry at or after F is cleared.

Invalidation is complete at edge 4, one cycle inside the five-cycle bound. We
keep the spare cycle as margin and do not spend it on a repeater stage.
``lsu_squash`` sits at the middle of the bank column so that the broadcast
reaches every bank in one cycle. F and every younger operation are squashed.

The top holds ``squash_valid`` until the refetch, so beats of F or younger that
are still on the links are dropped on arrival, and writebacks wait. From the
fifth cycle after the fault no new L1 request, return beat or register write of
a squashed operation is raised. A request that was already presented under
backpressure completes, and its response is dropped. A cleared load entry with
a read out, and a TLB tag of a squashed operation, stay busy until their
responses return.

Restore
-------

The history buffer starts restoring at once. It restores the captured entries at
or after F, youngest first, one per cycle, on ``rf_wr_*`` with ``rf_wr_restore``
high. A captured flag per entry, held in flops, lets it find the next youngest
captured entry every cycle. The read passes the address register, the macro
access and the restore register, and the stages are pipelined. No pick is made
in the first cycle of a new ``squash_seq``, so the first restore is on the port
at edge 6 or 7 of the fault. While a register is due ("Funicular-LSU
interface", Rollback), a restore is raised in every cycle except one for each
fault that replaces F. While restores are due no load writeback is raised.

Refetch
-------

After the last restore, writebacks of operations older than F go on. The
refetch waits until ``head_seq`` reaches F. Every older operation is then
resolved, including having issued its register write, so none of them can still
fault. ``refetch_valid`` is raised with F's PC, read from the PC macros, and the
fault record is written. Dispatch resumes and the next operation accepted gets
F.

A fault older than F that arrives before the refetch replaces F, and the
restore goes on down to the new F. A fault younger than F is dropped, since its
operation is already squashed. Only one refetch is raised, for the oldest F.

For example, load G (sequence number 10) misses in L1 and store F (12) takes a
TLB fault. The restore of F's younger loads is done within a few cycles, but
the refetch waits for G. If G's response is an error, G's fault replaces F, the
restore continues down to 10, and the single refetch carries G's PC.


Throughput
==========

A unit-stride operation of 32 bytes is two beats when its base is a multiple of
16 bytes and three when it is unaligned (not a multiple of 16 bytes). The front
end takes one operation and one translation per cycle, and its expansion
register hands out up to two beats per cycle, so a two-beat operation leaves it
in one cycle and a three-beat operation holds it for two. That bounds the block
at about 2.0 beats per cycle on two-beat operations, 1.5 on three-beat ones and
1.67 on an even mix of the two, against 4 beats per cycle of bank capacity.
Consecutive lines go to consecutive banks, so each bank is about half loaded,
and a steering queue of four beats absorbs the two-beat bursts. The requirement
is 1.7 beats per cycle, which the bound of the even mix does not reach. Meeting
it there needs a front end that hands out the third beat of an operation in the
same cycle as the next operation's beats.

One translation per operation and page, rather than per line, keeps streams that
cross lines at full rate. A stream based at 16 modulo 32 bytes crosses a line on
every other operation, and with a translation per line it would need 1.5
translations per operation, limiting it to 0.667 operations or 1.33 beats per
cycle.

The ``workload`` run is the sustained stream. The workload run has equal
shares of loads and stores, and of bases that are and are not a multiple of 16
bytes. It rotates its load destinations over all 32 registers as compiled code
does, so the WAW interlock costs it nothing. A stream that reuses a register
within one load latency waits on the interlock, and "Funicular-LSU interface"
(Issue link) states that cost.


.. include:: plan_front.rst

.. include:: plan_bank.rst

.. include:: plan_back.rst


Memories
========

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Arrangement
     - Wrapper
   * - Store data buffer
     - ``fakeregfile_128x64`` (1R1W)
     - 2 per bank, 8
     - 128 rows of 128 bits, words 0 and 1 in one macro, 2 and 3 in the other
     - ``lsu_sram_128x64``
   * - History buffer data
     - ``fakeram_256x128`` (1RW)
     - 2
     - width split, bits 127:0 and 255:128 on one address
     - ``lsu_sram_256x128``
   * - History buffer metadata
     - ``fakeram7_256x32`` (1RW)
     - 1
     - one word per sequence number
     - ``lsu_sram_256x32``
   * - PC table
     - ``fakeram7_64x25`` (1RW)
     - 2
     - PC bits 47:0 over 50 bits, one word per operation-table slot
     - ``lsu_sram_64x25``

That makes 8 + 2 + 1 + 2 = 13 macros, within the 11 to 13 of the requirements.
The store data buffer needs 128 rows for 32 entries of four beats, the largest
accepted ``LSU_ENTRIES``. The PC is written once at dispatch and read only for a
refetch or a write-error record, so keeping it in macros rather than in
64 x 48 = 3,072 flops costs nothing in speed. Single-port macros serve the
history buffer because a capture and a restore never fall in the same cycle:
writebacks wait while restores are due.

Every macro is reached only through its ``lsu_sram_*`` wrapper. Every one has
only a typical (0.7 V, 25 C) Liberty view, so its timing takes a 10% derate and
any figure that rests on it is an estimate.

Rebank of the history buffer
----------------------------

The architecture first put the history data in one ``fakeram7_256x256``. The
release withdraws that shape, and the technology set-up script removes it from
the installed kit's views when the build makes its run-time platform. We
replace it by a width split over two ``fakeram_256x128``, one for bits 127:0
and one for bits 255:128, on one address. The metadata stays in one
``fakeram7_256x32``. All three macros have their pins on M4 along one short
edge.

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Macros
     - Footprint (um)
     - Area (um2)
     - Pin pitch (um)
   * - Withdrawn
     - 1 x ``fakeram7_256x256``
     - 33.25 x 84
     - 2,793
     - 0.144
   * - Width split (chosen)
     - 2 x ``fakeram_256x128``
     - 2 x 16.72 x 84
     - 2,809
     - 0.288
   * - Depth split
     - 4 x ``fakeram7_64x256``
     - 4 x 33.25 x 46.8
     - 6,224
     - 0.048

The width split keeps the withdrawn shape's footprint to within 0.6% (2 x
1,404.5 um2 against 2,793 um2), and its pins sit at 0.288 um, every sixth M4
track at the 0.048 um pitch. A depth split over four ``fakeram7_64x256`` would
take 4 x 1,556.1 = 6,224 um2, 2.2 times as much, and put a pin on every M4
track. It would also need a 4-to-1 multiplexer of 256 bits after the macros. The
width split reads both halves in the same cycle on the same address, with no
multiplexer, so the read keeps the four registers it had with the single macro.
The restore register is loaded three cycles after the address register, within
the bound of four. Stacked with the metadata macro (84 + 84 + 42 um), the
history buffer is a column of 16.72 x 210 um with its pins facing west. The
hand-over note "History buffer rebank" gives the same account on one page.

Simulation models
-----------------

The kit's Verilog models of our shapes cannot be used, so we write our own model
of every shape we use. Synthesis and sign-off read the kit's LEF and Liberty
views only.

.. list-table::
   :header-rows: 1

   * - Shape
     - Kit model
     - Our model
   * - ``fakeregfile_128x64``
     - Has single-port pins that the LEF and Liberty views do not have.
     - Follows the LEF and Liberty pins, separate read and write clocks and a
       write mask. A read of the row being written returns the old contents.
   * - ``fakeram_256x128``, ``fakeram7_256x32``
     - A write stores ``wd_in | mem[addr_in]``.
     - A write stores ``wd_in``.
   * - ``fakeram7_64x25``
     - An empty black-box stub.
     - A full 1RW model.

The OR of the kit's model would make the history buffer wrong in simulation. The
first capture into a row that powered up unknown would store X wherever the new
value has a 0, and a row reused 256 operations later would hold the OR of both
values, so restores would be wrong. Every model has a registered read, like the
macros.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1176 ps (850 MHz)
     - everything but the AXI4-Lite slave
   * - ``aclk``
     - 2352 ps (425 MHz)
     - AXI4-Lite slave and its register ``CTRL``
   * - both, in ``shift``
     - 10 ns (100 MHz)
     - scan shift

``aclk`` is made outside the block by dividing ``clk`` by two, and its rising
edges fall on every other rising edge of ``clk``. The constraints time the two
clocks together, so the crossings between them are ordinary synchronous paths
and the block has no synchronizer. The AXI4-Lite port gets ``aclk`` itself at
the boundary.

Resets are synchronous and active low, and no port accepts a transfer while the
logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_n``
     - Resets the whole ``clk`` domain: dispatch, translations, banks, history
       state, the fault and write-error records and the counters. The core's
       issue, register-file, TLB and L1 fabric partners are reset with it, so
       nothing outstanding survives on those links. The AXI4-Lite slave holds
       its ready signals low for the duration, because the registers behind it
       are in the ``clk`` domain, and answers an access it has already taken.
       ``CTRL`` keeps its value.
   * - ``aresetn``
     - Resets the AXI4-Lite slave and ``CTRL``. Traffic goes on undisturbed,
       and the fault record and counters keep their values. The slave's ready
       and valid outputs are low while it is asserted.

After either reset, an access offered in the first cycle after it ends is
accepted normally, as "Funicular-LSU interface" (Clocks and resets) states.

The block has two modes. In ``func``, ``scan_en`` is 0. In ``shift``,
``scan_en`` is 1 and both clocks run at 10 ns. Every flop becomes a scan flop,
and the RTL has no latches. Clock gates are instantiated through
``lsu_clock_gate`` with their test enable on ``scan_en``, so they are open
during shift. The scan ports stand in the RTL of both levels with ``scan_out``
tied low until stitching.

A bank has two chains. The top has eight, one per bank chain. Each is a
segment of the top's own flops followed by one bank chain. The ``aclk`` flops
form a segment of their own in one of the top's chains and are joined to the
``clk`` flops through a lockup latch, which scan stitching inserts, so the hold
check at the join does not depend on the skew between the two clock trees. The
chains are balanced by flop count from the scan-mapped netlists.


Floorplan
=========

We count cell area at 0.15 um2 per placed cell, and utilization as cell and
macro area over core area. The requirements hold every partition at 56%.

Bank
----

A bank has 23,000 cells, 3,450 um2, and two store data buffer macros of
8.36 x 33.6 um, 562 um2. At 56% the 4,012 um2 need a core of 7,164 um2. The
first outline is 115 x 62 um, 7,130 um2, at 56.3%. It is redrawn from the cell
area of the bank trial synthesis once ``LSU_ENTRIES`` is set.

The two macros sit flush with the south core edge, back to back, the west one
in R0 and the east one in MY, so that their pins face out towards the queue
logic on either side. Together they take 16.72 x 33.6 um.

The bank's west side faces the top and carries 470 pins: the ``disp_``,
``ret_``, fault, credit, drain, write-error, squash and pointer signals of "Bank
partition interface", with clock, reset and scan. That is one pin per 0.13 um
of the 62 um edge, or one per 0.26 um on each of M4 and M6, more than four
tracks apart on either layer. The east side carries the 330 pins of the L1 port,
one per 0.19 um on the same two layers. A bank routes on M2 to M6, and its
supply pins are its M6 straps.

Top
---

The four banks stand in one column against the east edge with 5 um channels,
4 x 62 + 3 x 5 = 263 um tall. A 6 um strip between the column and the east die
edge holds the fabric port buffers. West of the column, past another 5 um
channel, the top strip holds from the west edge:

* a 10 um channel for the register-file staging registers;
* the history buffer column, 16.72 x 210 um, pins facing west;
* dispatch, the PC macros, the steering queues, squash control at mid-column,
  and the return crossbar beside the bank pins.

The first strip is 55 um wide, so the die is 55 + 5 + 115 + 6 = 181 um wide.
It is 269 um tall, which leaves 3 um between the column and the north and south
die edges, and 181 x 269 um is 48,689 um2. Both channels between partitions are
5 um, within the 10 um limit.

Counting the top's flops from its structures gives nearer 18,000 cells than
15,000, 2,700 um2. Its macros are two history data macros (2,809 um2), the
metadata macro (351 um2) and two PC macros (2 x 78.7 um2), 3,317 um2 in all.
The first strip of 55 x 269 um is then at 40.7%, and at 42.7% with 20,000 cells,
which leaves room for the count to grow. Once the top trial synthesis gives the
top's cell area A, the strip width is set to (A + 3,317) / (0.56 x 269) um,
which is 40 um at 18,000 cells, and the die narrows with it. The strip cannot
go below 39.8 um, the width of the 10 um channel, the history column and a
13.11 um PC macro side by side.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
   * - east
     - ``l1_<n>_*`` next to bank n, 330 per bank
     - 1,320
     - M4, M6
   * - west
     - issue link in the north part (401), register file beside the history
       buffer (525), refetch at the south end (67)
     - 993
     - M4, M6
   * - north, above the top strip
     - TLB (77), AXI4-Lite (112), ``clk``, ``rst_n``, ``aclk``, ``aresetn``
     - 193
     - M5, M7
   * - south
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 17
     - M5, M7

The west edge has one pin per 0.27 um over 269 um, or 0.54 um on each layer.
The north edge has one per 0.28 um over the 55 um strip, 0.57 um on each layer,
about twelve M5 tracks apart, and still eight apart if the strip narrows to
40 um. The L1 ports have the same density as the bank's east side.

The top routes signals on M2 to M7 and puts power on M8 and M9.


Timing budgets
==============

Port delays count from the mean clock arrival at the registers, with a minimum
of 0. The setup uncertainty of 35 ps comes off the rest of the period.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside
     - Left inside
   * - ``issue_*``, ``rf_*``, ``refetch_*``, ``rst_n``
     - ``clk``
     - 470 ps
     - 671 ps
   * - ``tlb_*``
     - ``clk``
     - 530 ps
     - 611 ps
   * - ``l1_<n>_*``
     - ``clk``
     - 590 ps
     - 551 ps
   * - ``axi_*``, ``aresetn``
     - ``aclk``
     - 940 ps
     - 1,377 ps

The constraints carry a hold uncertainty of 8 ps, a 5% derate early and late on
cells and nets, and 10% on the macros, which have typical-only views. A macro's
218 ps clock-to-output becomes 240 ps, which leaves 901 ps for the wire and the
setup of the register behind it. A path between ``clk`` and ``aclk`` gets one
``clk`` period.

Bank budgets
------------

A bank's budgets are derived from the top's.

.. list-table::
   :header-rows: 1

   * - Bank side
     - Budget outside
     - Left inside
     - Derivation
   * - east, ``l1_*``
     - 630 ps
     - 511 ps
     - the top's 590 ps plus the top's port buffer and its wire across the 6 um
       strip, allowed 40 ps
   * - west, every other port
     - 706 ps
     - 435 ps
     - 60% of the period spent in the top's registers and wires

Every west port of the bank is registered on the bank side and driven from or
into a register in the top, so the 435 ps inside only has to cover the pin's
wire and buffer to the first flop.

These budgets hold only if the bank's registers are clocked at the top's mean
arrival. The top's clock tree therefore balances the banks' registers, not
their clock pins. Each bank's ``clk`` pin is reached early by the bank's own
insertion delay, read from its Liberty views. The views are written one corner
per session, from constraints without a driving cell on the clock, so that the
insertion delay in them is the bank's own. The bank configuration states the
budgets and this assumption, and the flat-timing script checks them on the
whole design.

Critical paths
--------------

Three paths set the pipeline.

* Squash. Each of the four edges in the rollback table has a register at both
  ends. The broadcast from ``lsu_squash`` at mid-column reaches the farthest
  bank over half the 263 um column in one cycle. The invalidation at edge 4 is
  a wrapping 8-bit age compare plus fanout to all 2 x ``LSU_ENTRIES`` entries
  of the bank.
* Forwarding. A 24-way 34-bit compare with a youngest-older pick fits in one
  cycle only barely, so match, select, store-buffer read and merge are separate
  stages, with the select split over two. The bank trial synthesis checks the
  match stage at the chosen ``LSU_ENTRIES``.
* History read. The macro's clock-to-output and the 256-bit wire to the output
  register have a cycle to themselves.


Power grid and IR drop
======================

Both levels have M1 and M2 followpin rails and M5 and M6 straps. The top adds
M8 and M9 over the whole die. Its M9 straps cross each bank's M6 straps and are
joined to them by via stacks, and its supply pins are its M9 straps.

The drops of the two levels add, so the 2.5% static IR limit per rail is split
between them: 1.0% from a bank's M6 straps to any cell of the bank, and 1.5%
from the top's pins to any cell of the top and to the banks' straps. The top's
analysis carries the banks' current through its grid.

.. list-table::
   :header-rows: 1

   * - Macro
     - Charged
     - Level
   * - ``fakeregfile_128x64``
     - 3 mW each, 6 mW per bank
     - bank
   * - ``fakeram_256x128``, ``fakeram7_256x32``
     - 4 mW each, the history buffer's 12 mW spread over its three macros
     - top
   * - ``fakeram7_64x25``
     - its Liberty power
     - top

Cell power comes from the activity of the ``workload`` run.


Threshold voltages
==================

Flops and the clock tree use RVT cells. LVT and SLVT cells are used for timing
repair. SLVT is held to at most 35% of the cells at each level, counted
separately for the bank and for the top's own cells.


Sizing
======

``LSU_ENTRIES`` is the load-queue and store-queue depth of a bank. It is 24 as
planned, and any value from 16 to 32 is accepted. It is set once, in
``lsu_defs.vh``, to the value that brings four banks and the top nearest
107,000 cells. The throughput requirement must hold at any accepted value. The
L1 tag carries a 5-bit entry number and the store data buffer has 128 rows, so
both already cover 32 entries.

.. note::

   Trial synthesis figures. The scan-mapped cell counts and areas of the bank
   and top trial syntheses, the value of ``LSU_ENTRIES`` chosen from them, and
   the bank outline and strip width that follow are recorded in the runs
   table. The figures in Floorplan are first estimates until then.


Verification
============

The reference model is a transaction-level model of the interface, written from
this document and "Funicular-LSU interface" before the RTL. The top testbench
uses it as its scoreboard. The testbench is self-checking, written from the
specification by someone other than the RTL's author, and checks the block at
its ports only. Each run is selected with ``+test=NAME``. The runs together are
at most 12 and take at most 40 s. The bank is tested where it stands, inside
the top.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus and checks
   * - ``workload``
     - Sustained unit-stride stream with the mix of Throughput above,
       destinations over all 32 registers, random ``tlb_req_ready``. Prints
       ``FIGURE beats_per_cycle`` against the 1.7 requirement. Gives the
       activity for power.
   * - ``strided``
     - Strided operations, including negative strides, page crossings and
       stride zero.
   * - ``forward``
     - Forwarding with the fabric stalled behind a resolved store, and one
       bank's ``req_ready`` held low for 300 cycles while the others flow.
   * - ``order``
     - Ordering violations, with the older store's translation delayed to
       either side of the load's writeback. Checks the load's register and the
       refetch PC.
   * - ``queue_full``
     - A long TLB miss on an older store followed by strided stores into one
       bank, under a progress watchdog.
   * - ``squash``
     - A fault from each bank and from the TLB port, at every cycle offset
       against beats on every link. Checks the five-cycle bound at the ports,
       and long response delays with redispatch to the same bank.
   * - ``nested``
     - An older fault 1, 5, 20 and 120 cycles after a younger one. Expects
       exactly one refetch, at the older PC.
   * - ``history``
     - More than 256 operations before a fault. Checks the restored registers,
       the four-cycle read bound and one restore per cycle.
   * - ``werr``
     - A write error on a drained store while younger loads resolve. Only the
       write-error record changes.
   * - ``resets``
     - Each reset alone in mid-traffic, and an access in the first cycle after
       it ends.
   * - ``axi``
     - AXI4-Lite access to every register.
   * - ``random``
     - Random traffic and backpressure on every port, and a short stream on 8
       registers that prints the interlock's figure.

Two Murphi models in ``model/`` check the protocol before the RTL: the message
model (dispatch, TLB, banks and fabric, with squash and restore) and the bank
pipeline model (the bank cycle by cycle at two loads, two stores and two
lines). They check ownership, data, order and deadlock, and run with ``make
model`` outside CI. What they leave out and what they found are in the models
document.

Sign-off is the installed ``signoff`` command, with a configuration for the
bank and one for the top in ``signoff/``. CI runs ``signoff run --only
lock,design,bench`` and ``signoff run --early`` at both levels, and the bank
flow through global placement. ``make signoff`` builds both levels from a clean
checkout to GDS and runs the full command. Our own scripts cover the rest.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - bank trial synthesis, top trial synthesis
     - Scan-mapped cell counts and areas, which set ``LSU_ENTRIES`` and the
       strip width.
   * - bank placement, top placement
     - Utilization, keep-outs, pin sides, macro orientation, chains and routing
       layers against this document, with ``signoff run --early``.
   * - top sign-off timing
     - Setup on the L1 outputs and the squash broadcast at the slow corner, hold
       on the bank inputs at the fast corner.
   * - flat-timing script
     - Timing across the hierarchy, the bank budgets and the clock-balance
       assumption.
   * - withdrawn-shape check
     - No netlist or database at either level references
       ``fakeram7_256x256``.
   * - four-state simulation
     - A short Icarus run in which no control output is unknown after reset.
   * - scan shift simulation
     - A shift through every chain.

Figures that rest on the typical-only macro views are marked as estimates
wherever they are reported. The review of this plan and the run that covers
each finding are in "Funicular-LSU design review".

Protocol models
===============

The ordering and replay rules of the LSU are checked by two Murphi models in
``model/``. The first, ``lsu_messages.m``, follows the messages between
dispatch, the TLB, the banks and the fabric, with squash, restore and refetch,
and abstracts away every pipeline. The second, ``lsu_bank.m``, is one bank
cycle by cycle with all its tables, taken from the pipeline in the bank plan
("Load-store queue bank") and from the bank RTL as built, in which the input
buffer places are the ``disp_`` registers and entries free at once with owed
credits. Both are checked by rumur with ``make model``, which writes the C
verifiers and logs to ``build/model/``. The target is not part of CI.

Each model runs with the rule changes proposed below switched on. Every change
is a constant at the top of its model, so setting one to ``false`` (or
``EARLIEST_REFETCH`` to 0) brings its counterexample back.

Message model
-------------

The model keeps one record per operation in a table indexed by sequence number
and moves explicit messages between the units. Every handler checks that the
message fits the receiver's state and stops with an error otherwise, for
example a TLB response to an idle tag, an L1 response to an entry that is not
waiting for it, a return beat for an operation that is not a live load, or a
first beat that finds no free entry.

.. list-table:: Sizes
   :header-rows: 1

   * - Constant
     - Value
     - Meaning
   * - ``SEQS``, ``SPAN``
     - 8, 3
     - Sequence numbers wrap at 8. Dispatch stops when the next number is 3
       ahead of ``base_seq``, which is under half the space as at full size.
   * - ``FIRST``
     - 6
     - First sequence number, so that every run wraps from 7 to 0.
   * - ``OPS``
     - 4
     - Operations dispatched in one run, refetched ones included.
   * - ``ERRORS``
     - 1
     - TLB faults and L1 error responses in one run. Ordering violations are
       not limited.
   * - ``BANKS``, ``BEATS``
     - 2, 1
     - Bank n holds line n. A line is one beat and one word.
   * - ``ENTRIES``
     - 2
     - Load-queue and store-queue entries per bank.
   * - ``TAGS``
     - 2
     - TLB tags.
   * - ``REGS``
     - 1
     - Vector registers.
   * - ``LINK``
     - 1
     - Beats on one ``disp_`` link and bank input at a time.

An operation is a load or a store of line 0, or a load of both lines, so that
one operation can be split by a squash between its two banks. Each load and
store writes or reads the whole line. Entries, tags and registers are
scalarsets, so the checker folds states that differ only by which entry or tag
was picked. Store data is 0 or 1, and a store may write 1 only while no 1 is
held anywhere (memory, registers, history, queues). Because no rule looks at
the data, a load that takes its word from the wrong store or from stale memory
differs from the right value in the run where that one store writes 1, and
this keeps the values from multiplying the states.

What is modelled, unit by unit:

* Dispatch gives sequence numbers in order, reserves one bank entry per line
  from per-bank credits, applies the WAW interlock and the span limit on
  ``base_seq``, and takes back the credit of a line flushed with no beat sent.
* The TLB port sends one request per operation in sequence order on a free tag.
  The TLB answers any busy tag in any order, with or without a fault. A tag of
  a squashed operation stays busy until its response, which is dropped.
* Lines enter the per-bank steering queue in translation order and go to the
  bank one beat at a time. ``sent_seq`` moves over operations whose lines have
  all been handed on, and each new value is placed on every link behind the
  beats already sent, which is how the bank sees it.
* The bank allocates an entry for a first beat, forwards a load beat from the
  youngest older store holding the word or marks it for an L1 read, and checks
  an arriving store beat against younger loads that have read the word.
  ``checked_seq`` is the last ``sent_seq`` value that has come out of the link.
* The bank's L1 port presents one request at a time. The fabric takes it at any
  later step, reading or writing memory then, and answers requests in any
  order, with or without an error. A read error sets the bank fault register.
  A write error is only recorded.
* Resolution follows the interface: translation done, ``checked_seq`` of every
  bank and ``sent_seq`` past the operation, no fault register naming it, and
  for a load the register write issued. Resolved stores drain oldest first per
  bank and leave the table after their last write response.
* Oldest-select takes the TLB fault register and both bank fault registers,
  flushes the steering queues, drops the squashed operations and moves
  ``sent_seq`` back to F. Each bank takes the squash and clears its entries,
  fault register and ``checked_seq`` snapshots at or after F.
* The history buffer captures every load write and restores youngest first
  while the squash is held. Writebacks wait while restores are due. The
  refetch waits for ``head_seq`` to reach F.

Checks. The model stops on any of these:

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - No two live entries of a bank hold one operation. An L1 tag is never
       presented while its earlier request is outstanding. Credits never exceed
       the entries (range check on the counters).
   * - Data
     - When a load resolves, every word it returned equals the committed memory
       image, which holds the youngest store older than the load. At the
       refetch the register equals its committed value, so the restore undid
       exactly the squashed loads.
   * - Order
     - Memory equals the committed image for every word with no store left in
       the table. ``head_seq`` never passes ``sent_seq`` and is only ever
       advanced, because the refetch waits for it to reach F. At the refetch
       no fault register holds an older fault, and oldest-select never sees a
       fault older than ``head_seq``.
   * - Span
     - Every live entry, ``head_seq`` and ``sent_seq`` lie within ``SPAN`` of
       ``base_seq``.
   * - Deadlock
     - Every run ends in the finished state (table empty, tags idle, entries
       free, credits back). Every step consumes a message or moves a pointer
       and dispatch is bounded, so the state graph has no cycle and a stuck
       state is the only way to fail this.
   * - Review cases
     - Cover points, each of which must be reached: R1 (a load forwarded from a
       resolved store that waits to drain), R2 (a violation at a load that has
       written its register), R4 (a store queue full of younger stores behind
       an untranslated older store), R5 (an L1 response to a cleared entry and
       a TLB response to a squashed operation), R6 (an older fault while a
       rollback is held), a line split by a squash, a write error and a
       refetch.

What had to be decided:

* A load is taken as having read a word from the moment its beat has been
  matched, not from its L1 request. The interface leaves the point open and
  the bank plan uses the entry write.
* The squash-input register and the invalidation are one step per bank. The
  invalidation clears everything the bank did between the two edges, so the
  split adds no behaviour at this level.
* The refetch also waits until every bank has taken the squash and no beat of a
  squashed operation is left on a link. The bank model shows that this needs a
  rule (finding 5).
* A fault is only taken by oldest-select if it is older than the held F, and
  the TLB fault register is emptied at every select.
* Return beats go straight into the register image, so no return of a squashed
  load is in flight at the refetch.

Left out: beats within a line (one beat per line here; the bank model has the
beat and word detail), strided operations and stride zero, more than one
register, the PC table and fault record contents, the AXI4-Lite slave, resets,
and throughput. The operation budget means that sequence numbers are reused
only once a run has wrapped, so aliasing across more than one wrap is not
covered.

Bank pipeline model
-------------------

One rule is one clock edge. All registers are loaded from the values before the
edge, so the stages, the tables and the top's registers advance together. The
inputs of a cycle are parameters of the rule: a line sent by the top or its TLB
fault, ``l1_req_ready``, and one L1 response with or without an error.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Model
   * - Program
     - Four operations, two loads and two stores. Operation 0 is a store that
       writes 1 to both words of line 0. A second store writes 2 to word 0 of
       line 0, as operation 1 or 2, or to both words of line 1, as operation
       2. The loads read both words of line 0. That is 3 start states. Memory
       starts at 0, so a word from the wrong store or from stale memory always
       shows.
   * - Line
     - One beat of two words, both in one half of the store data buffer, so
       two stores behind one beat take a double read.
   * - Queues
     - Two load entries and two store entries with their owed-credit counts,
       two merge slots, a 2-place L1 request queue with the request register,
       one return-queue place and the ``ret_`` register. One merge slot is not
       enough, because the load in select-low that holds it cannot move to the
       read stage while the next load stalls in select-high for a slot, and
       the bank hangs.
   * - Stages
     - Input buffer (two places, which are the ``disp_`` registers), allocate,
       match, select-high, select-low, then read and merge capture for a load
       or V1 and V2 for a store, and the fault register. Also the bank's
       ``head_seq`` and ``sent_seq`` registers, the squash-input register, the
       three-stage drain pick, the drain engine and its write push.
   * - Top
     - Reservation in sequence order from the credit pulses, ``sent_seq``,
       ``head_seq`` by the resolution rule, oldest-select, and the refetch no
       earlier than edge 6 of the fault, as ``lsu_squash`` has it. Squashed
       operations are sent again after the refetch.
   * - Faults
     - One TLB fault (of operation 0) or one L1 error response per run.
       Ordering violations are not limited.

Stages and stalls are those of the bank RTL. One stall holds allocate to
select-low. It is raised when the load in select-high has words to read and the
request queue is full or takes a write push in that cycle, when that load
forwards and no merge slot is free, and when a forwarding load in select-low
meets the first cycle of a double read. A forwarding load leaves select-low for
the read stage only in a cycle without a stall. The stall ignores the squash,
so a beat in its kill cycle can still hold the stages, and a dying read still
reads the store data buffer and keeps the drain engine off its read port. The
drain engine reads only when the request queue will have a place for the write,
counting a read pushed in the same cycle, and the write push goes ahead of
reads. A read of a cleared entry is dropped at the head of the request queue.
There is no bypass.

A load marks its words as read when its entry is written at the end of
allocate, and stores are checked in match. ``checked_seq`` comes from the
oldest beat up to V2, the head of the input buffer included, or else from the
bank's ``sent_seq``. Carried ``sent_seq`` values are clamped to F in the kill
cycle, and ``checked_seq`` and the bank's ``sent_seq`` for as long as the
squash is held. Every entry that can be freed is freed at the next edge, a
cleared one an edge after the invalidation, and its credit goes out through the
owed count at one pulse per cycle. Stores are freed in any order, and a drained
store no longer forwards (``SKIP_DRAINED_STORES``), which is the other fix of
finding 4. The candidate registers of select-high and select-low have no valid
bit, so the stores they name are not freed until the registers load again.

A merge slot that completes in the kill cycle is taken into the return queue
without a squash compare and is not killed there, so its beat is loaded into
``ret_`` at edge 5. With the refetch at edge 5 (``EARLIEST_REFETCH`` at 2) the
top takes that beat at edge 6 as a live return, and the checker stops with
"return not expected". The top holds ``squash_valid`` until its refetch at
edge 6 and drops the beat, so the model runs with the refetch at edge 6.

Checks: one owner per entry, an L1 tag never presented twice, no push into a
full request queue, a forwarded store still in its entry when the load reads
it, no response or return beat that the bank or the top does not expect, the
returned words of every resolved load equal to the committed memory image,
memory equal to that image once no store is pending, no fault older than
``head_seq`` at the bank's fault register or at oldest-select, and no squash of
a draining store. Deadlock is checked by a drain rule. In every state where no
reserved line is waiting to be sent, it runs the clock with a cooperative top
and fabric (L1 always ready, the oldest tag answered first, lines sent again at
once after a rollback) and requires the program to finish within 63 cycles,
with every entry free and every credit back at the top. The drain is one step
of the checker, so it adds only finished states. States that still have lines
to send are covered through the states they lead to, not by a drain of their
own.

Left out: wrapping sequence numbers (the message model has them), lines of more
than one beat and the second half of the buffer, the 4-place input buffer and
the ``disp_credit`` loop (two places here, and the top sends whenever one is
free), ``ret_credit`` and ``l1_rsp_ready`` (the top always takes a return, so
one return-queue place is enough and ``l1_rsp_ready`` stays high), the
``drain_seq`` stage and ``base_seq``, and the equal-distance tie breaks. To keep
the run under five minutes, the programs in which the second store writes both
words of line 0, or writes line 1 as operation 1, are left out as well. At this
size no load waits for a merge slot, no beat is killed while it waits in the
input buffer, and no freed store is held back for a load that still refers to
it. The checks still pass with the ``sent_seq`` clamp or that hold removed, so
neither is covered by this model.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - State
     - States
     - Rules fired
     - Time
     - Result
   * - ``lsu_messages``
     - 609 bits
     - 4,307,297
     - 21,973,525
     - 169 s
     - no error, every cover point reached
   * - ``lsu_bank``
     - 681 bits
     - 1,422,307
     - 6,496,086
     - 201 s on 2 threads
     - no error

Times are on two threads of a busy machine. Before the two rule changes of
findings 4 and 5 were made, the message model stopped with "load returned
stale data" after 4.1 million states, and the bank model stopped with "return
not expected" after 2.3 million states, both in somewhat larger
configurations than those in the table.

Findings
--------

Each finding gives the failing trace in plain terms and the rule change.
Findings 4 and 5 are counterexamples printed by the checker, and they are open
against the interface and the bank plan. Findings 1 to 3 came up while the
message model was written against the bank partition interface, which lacks
the three rules. The bank plan already has them, so they are built into the
model as constants, and the traces below are worked by hand. The runs with
those constants set to ``false`` have not been made yet.

1. A load entry freed on its last return loses the ordering check. Store A
   (seq 6) and load B (seq 7) are on one word of bank 0. B's translation
   returns first, B reads L1 (old value), returns, writes its register, and
   its entry is freed as the bank partition interface (Loads) says. A's line
   then arrives and finds no younger load, so there is no violation, and B
   resolves with the old value. Rule: a load entry is freed only once all its
   beats have returned and the bank's ``checked_seq`` has passed the load
   (the bank plan, Entries). Constant ``HOLD_LOAD_UNTIL_CHECKED``.

2. "Read" counted from the L1 request misses a violation. Load B has matched
   no older store but its read waits for the L1 port. Older store A arrives
   and, since B has raised no request, is not a violation. B then reads the
   old value from L1. Rule: a load counts as having read a word from the
   moment its beat has been matched, which the bank plan does by the entry
   write at edge 3. Constant ``READ_FROM_MATCH``.

3. A ``sent_seq`` snapshot younger than F outlives the squash. A snapshot
   carrying a value past F is still in a bank's input when the squash is
   taken. After the refetch the operations at F and above are sent again, and
   the stale snapshot reaches the ordering check ahead of their beats, so
   ``checked_seq`` passes a re-dispatched load before an older re-dispatched
   store has been checked. Rule: at the invalidation the bank clamps
   ``checked_seq`` and every carried snapshot to F (the bank plan, Squash and
   faults). Constant ``CLAMP_CHECKED_AT_SQUASH``.

4. Store entries freed out of order forward stale data. Stores A (seq 6,
   value 1) and B (seq 7, value 0) write one word of bank 0, and load C
   (seq 0) reads it later. B translates first. Both lines arrive, both stores
   resolve, and both writes are taken by the fabric, A first, so memory holds
   0. B's write response returns first and B's entry is freed, while A's
   response is still out. C then arrives, and the youngest older store left in
   the queue is A, so C forwards 1. Memory and the program say 0. Neither the
   bank partition interface (Stores) nor the bank plan (Entries) orders the
   freeing of store entries, and the fabric answers in any order. Rule: a
   store entry is freed only when its last write response has returned and no
   older store entry of the bank is still live. (Another fix is that a store
   whose write L1 has taken no longer forwards, and the word is read from L1;
   this needs a write-before-read order at the port, which the request queue
   already gives.) Constant ``FREE_STORES_IN_ORDER`` in the message model.
   The bank RTL took the other fix, and the bank model follows it with
   ``SKIP_DRAINED_STORES``.

5. A refetch right after oldest-select lets a squashed load's return through.
   The oldest operation (seq 0) takes a TLB fault while load 2 is returning a
   forwarded beat. ``head_seq`` is already 0 and nothing was captured, so
   nothing holds the refetch: oldest-select at edge 2, refetch and the fall of
   ``squash_valid`` at edge 3. The bank takes F into its squash-input register
   at edge 3 and invalidates at edge 4, but load 2's beat was loaded into
   ``ret_`` at edge 3 and reaches the top at edge 4 with no squash held. The
   top takes it as a live return of operation 2, which has been squashed (and
   may have been dispatched again). The interface (Refetch) allows the refetch
   as soon as ``head_seq`` reaches F and the restore is done, and the bank plan
   still allows a ``ret_`` beat loaded at edge 4. Rule: the refetch is raised
   no earlier than edge 5 of the fault, so ``squash_valid`` is held for at
   least three cycles and every ``ret_`` beat a bank can raise up to edge 4
   meets the squash at the top. Constant ``EARLIEST_REFETCH`` in the bank
   model, 2 for a refetch at edge 5. The message model assumes the same rule
   in its refetch guard. The bank as built still loads a ``ret_`` beat at
   edge 5 from a merge slot that completes in the kill cycle, so the bank
   model runs with 3, a refetch at edge 6, as ``lsu_squash`` raises it.

Testbench cases
---------------

Each case is meant for the top testbench and checks the register file, the
refetch port and memory against the reference model. Cases 1 to 5 reproduce
the findings, the rest are the review cases that the models reach.

.. list-table::
   :header-rows: 1

   * - Case
     - Scenario
     - Expected
   * - Late store after a returned load
     - Store A and a younger load B on one word. Delay A's TLB response by 30
       cycles and let B hit, read, return and write back. Then answer A.
     - Ordering violation at B (cause 2), B's register restored, refetch at
       B's PC, and after re-execution B holds A's data.
   * - Store during a queued read
     - As above, but hold ``l1_<n>_req_ready`` low for 10 cycles with a store
       drain presented, so that B's read is queued when A's line arrives.
     - As above. B never writes back the old memory value for good.
   * - Re-dispatch behind a stalled bank
     - Fault at F while the bank of F+1 has beats of F+1 and F+2 waiting in
       its input under ``req_ready`` low. After the refetch re-issue F to F+2
       with an older store of F+2's word translated last.
     - ``refetch_head_seq`` does not pass F+2 before the store's line has
       reached the bank. F+2 ends with the store's data.
   * - Write responses swapped
     - Stores A then B to one word, B translated first. Let both drain, answer
       B's write at once and hold A's write response 20 cycles. Load C of the
       word arrives during those 20 cycles.
     - C returns B's data. Memory holds B's data at the end.
   * - Refetch with nothing to restore
     - TLB fault on the oldest operation while a younger load forwards from an
       older store in the same bank, no load written back yet.
     - ``refetch_valid`` no earlier than the fifth edge after the fault
       response at the pins, no ``rf_wr_valid`` for the squashed load, and
       the re-issued operations get their own data.
   * - R1, drain held back
     - Store S resolves and waits for ``req_ready`` (held low 0 to 10
       cycles). Load Y to S's words arrives.
     - Y forwards S's data.
   * - R2, late violation
     - Store S's TLB response swept 0 to 5 cycles either side of load L's
       writeback, same word.
     - L ends with S's data, either by forwarding or after a rollback at L.
   * - R4, queue full behind a miss
     - With 24 entries, a store that misses the TLB for 300 cycles followed by
       strided stores into its bank.
     - Dispatch stalls on the store credits, nothing hangs, all stores reach
       memory in order.
   * - R5, late responses
     - Squash while an L1 read and a TLB request of a squashed load are out,
       with responses 40 cycles late and the same bank entry and TLB tag due
       for reuse.
     - Both responses are dropped. No tag is reused before its response.
   * - R6, nested faults
     - TLB fault at F, then an L1 read error of an older load 1, 5, 20 and 120
       cycles later.
     - One refetch, at the older load's PC, with registers restored down to it.
   * - Split line
     - Squash while a two-line load has one line in its bank and the other
       still in the steering queue.
     - All credits come back. A queue-full stream into both banks afterwards
       does not stall for lost credits.
   * - Write error
     - Error response to a drained store's write while younger loads resolve.
     - Only ``WERR_*`` changes. No refetch.

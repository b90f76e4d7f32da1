Load-store queue bank
=====================

A bank (``lsu_bank``) takes one beat per cycle from the top over the ``disp_``
link, keeps its lines in a 24-entry load queue and a 24-entry store queue, and
serves them through one 128-bit port to the L1 fabric. Every beat goes down
one in-order pipeline. The first beat of a line allocates an entry, a store
beat is written into the store data buffer and checked against younger loads,
and a load beat is matched against older stores, forwarded where they cover it
and read from L1 for the rest. Load data goes back to the top on ``ret_``.
Resolved stores are written to L1 oldest first. The ports are listed in "Bank
partition interface".

Modules
-------

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``bank_input``
     - 4-beat input buffer, whose places are the ``disp_`` registers,
       ``disp_credit``, allocate stage
   * - ``bank_pipeline``
     - Match and select stage registers, global stall, L1 read and merge slot
       requests
   * - ``bank_load_queue``, ``bank_store_queue``
     - Entries in flops, allocation, freeing and entry credits. The store queue
       also picks the next store to drain and makes ``drain_seq``.
   * - ``bank_forward``
     - Store match, youngest-older select, buffer read plan
   * - ``bank_order``
     - Load match for arriving store beats, oldest violating load
   * - ``bank_pick_min``, ``bank_first_one``, ``bank_select``
     - Smallest-value elimination over 24 candidates, lowest set bit, and a
       multiplexer tree for entry lookups
   * - ``bank_sdb``
     - Two ``lsu_sram_128x64`` and their read port arbitration
   * - ``bank_merge``
     - Four merge slots where forwarded and L1 words meet
   * - ``bank_drain``
     - Store drain engine
   * - ``bank_l1_port``
     - L1 request queue and request register, response registers, ``rsp_ready``
   * - ``bank_return``
     - Return queue, ``ret_`` register and return credits
   * - ``bank_squash``
     - Squash-input register, invalidation, item kill, fault register,
       ``checked_seq``

Entries
-------

An entry holds one line of one operation. Its payload sits behind one clock
gate per entry and is written by every beat of the line. The line, sequence
number and register are the same on every beat, so only ``mask`` and ``elem``
need a per-beat enable. The state is in ordinary flops.

.. list-table:: Load queue entry
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``line``
     - 34
     - ``PA[39:6]``
   * - ``seq``
     - 8
     - Sequence number
   * - ``reg``
     - 5
     - Destination register
   * - ``elem``
     - 4 x 12
     - ``disp_elem`` of each beat, for ``ret_elem``
   * - ``mask``
     - 16
     - Words of the line that the load touches, four per beat. A word is also
       taken as read from the moment its beat is written here.
   * - ``valid``, ``cleared``
     - 1, 1
     - Allocated. Cleared by a squash but still waiting for a read response.
   * - ``complete``
     - 1
     - The last beat has arrived.
   * - ``reading``
     - 4
     - Per beat, an L1 read is queued or outstanding.
   * - ``returned``
     - 4
     - Per beat, sent on ``ret_``.

.. list-table:: Store queue entry
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``line``, ``seq``
     - 34, 8
     - As for a load
   * - ``mask``
     - 16
     - Words written into the store data buffer so far
   * - ``valid``, ``cleared``
     - 1, 1
     - Allocated. Cleared by a squash, waiting to be freed.
   * - ``complete``
     - 1
     - The last beat has arrived.
   * - ``started``, ``drained``
     - 1, 1
     - The drain engine has taken the entry. Every beat has been read for its
       L1 write.
   * - ``writing``
     - 4
     - Per beat, an L1 write is queued or outstanding.

The store data buffer keeps store beat ``b`` of entry ``e`` at row ``4e + b``
of both macros, words 0 and 1 in the first and words 2 and 3 in the second,
written with a per-word mask. Rows 96 to 127 are not used.

A load entry is freed when its last beat has arrived, every beat with a word
in ``mask`` has been returned, no read is outstanding, and ``checked_seq`` has
passed the load. The last condition keeps the load visible to the ordering
check until every older store has reached the bank. Without it a store line
that arrives after the load has returned would find no entry to hit, and the
violation would be lost. A store entry is freed when it is ``drained`` and no
write is outstanding, and also not while a load in the match, select or read
stage refers to it (see Forwarding). Cleared entries are freed when no read is
outstanding. Every entry that can be freed is freed at the next edge, and its
credit is added to a count of owed credits. ``credit_load`` or ``credit_store``
pulses once per cycle while its count is not zero.

The entry is freed at once, and only its credit waits, so that a finished load
never outlives its resolution. The top moves ``base_seq`` past a load as soon
as the load is resolved, which can be the cycle after ``checked_seq`` passes
it. An entry that waited for its turn behind lower-numbered ones would stay
live behind ``base_seq`` with an age that wraps (255 for one number behind),
and a steady stream through the low entries could keep it waiting until its
number aliased. For example, a strided load whose eight lines all land in one
bank makes eight entries freeable in one cycle.

Other buffers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Buffer
     - Size
     - Reason
   * - Input buffer
     - 4 beats
     - Covers the ``disp_credit`` loop, so the top can send one beat per cycle.
       A place is loaded straight from the ``disp_`` pins, so the places are
       the port registers.
   * - Merge slots
     - 4 x 128 bits
     - Hold forwarded words until the L1 words of the same beat return.
   * - Return queue
     - 4 beats
     - ``rsp_ready`` is a register, so two places are kept for a response in
       the response register and one more on the pins.
   * - L1 request queue
     - 2 requests, then the request register
     - Keeps ``l1_req_ready`` off the pipeline stall.

Pipeline
--------

The table follows a beat that reaches an idle bank at edge 0. Stages hold
their beat together, so a stall anywhere from allocate to select-low holds all
of them.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register loaded
     - Work in the following cycle
   * - 0
     - Input buffer place, with the ``sent_seq`` seen one edge before
     - Drop check against a held squash
   * - 1
     - Allocate (A)
     - First beat: lowest free entry, else the open entry of its kind
   * - 2
     - Entry fields and ``mask``. Store data buffer write. Match (M).
     - Load: every store entry against the beat. Store: every load entry.
   * - 3
     - Select-high (SH): candidates and distances
     - Elimination on distance bits 5 to 3. Load: L1 read request, merge slot.
   * - 4
     - Select-low (SL). L1 request queue. Merge slot.
     - Elimination on bits 2 to 0. Load: one-hot per word, entry numbers.
   * - 5
     - Load: read (R). Store: violation sum (V1). ``l1_req_valid``.
     - R: buffer read addresses. V1: load sequence number.
   * - 6
     - Load: buffer read. Store: violation register (V2).
     - Macro data out. V2 against the fault register.
   * - 7
     - Load: merge slot words. Store: fault register.
     - ``checked_seq`` may pass the store.
   * - 8
     - Return queue
     -
   * - 9
     - ``ret_`` register
     -

A load beat with no forwarded word leaves the pipeline after select-high. Its
L1 response is taken at edge t, checked and decoded in the next cycle, written
into the return queue at t+1, and sent on ``ret_`` from edge t+2. A beat with
forwarded words also holds a merge slot, which is complete when its forwarded
words (edge 7) and, if any word was read, its L1 words are in.

Distances
~~~~~~~~~

Every live sequence number lies less than 64 ahead of ``base_seq``, so two of
them compare exactly by the 8-bit difference. For a load at ``s`` and a store
at ``t``, ``d = s - t`` modulo 256 lies between 1 and 63 exactly when the store
is older. The youngest older store is the one with the smallest ``d``, and the
oldest younger load is the one with the smallest ``t' - s'``. The two select
stages find the smallest 6-bit distance among up to 24 candidates by
elimination: for each bit from the top, if any candidate has a 0 there, the
candidates with a 1 drop out. The surviving bits also give the smallest value
itself, which the ordering check adds to the store's number to get the load's.

Forwarding
~~~~~~~~~~

Match compares the beat's line with every live store entry that is not yet
``drained``, computes ``d``, and for each word ``w`` of the beat marks the
stores that are older and have word ``w`` of that beat in ``mask``.

A drained store is left out because its writes are already in the request
queue or beyond, and a load that reads L1 later queues behind them. Forwarding
from it would be wrong in one case. Stores A and B (younger) write one word,
both drain, B's write response returns first and frees B, and A still waits
for its response. A load that matched A would then return A's data, while L1
already holds B's. Select-high computes, per word, whether
any store matched. Words with no match go to L1 as one read for the beat, with
the byte mask of those words and tag ``{0, entry, beat}``. If any word matched,
a merge slot is taken at the same edge. A beat needs both a place in the L1
request queue (if it reads) and a free slot (if it forwards), or it stalls.
Select-low ends with one store per word, as a one-hot vector and an entry
number. Whether two words come from one store is found from the one-hot
vectors, not the numbers.

The two macros have separate read addresses, so each half of the beat reads on
its own. Words 0 and 1 need one read if they come from one store and two if
from two, and likewise words 2 and 3. The read stage takes one cycle, or two if
either half needs two reads, and the beat in select-low waits for it. The
macro data is written into the slot, word by word, at the next edge.

While a load is in match, select or read, the stores that it may read are kept
from being freed. In match this is every store entry with the same line, in
select-high the matched candidates, after that the chosen ones. Otherwise a
store whose last write response returns while a stalled load holds it could be
reallocated and its rows overwritten before the load reads them.

Ordering check
~~~~~~~~~~~~~~

Match compares a store beat's line with every live load entry and marks the
loads that are younger and have a word of that beat in ``mask``. Select-high
and select-low find the oldest one. V1 adds the distance to the store's
number, and V2 holds the violating load's sequence number and line until the
fault register takes it. This is conservative. A younger load that forwarded
the word from a store younger than this one still counts as a violation, and
the rollback only repeats it.

A load beat marks its words as read when it is written into its entry at edge
2. A store that reaches match later sees the load, and a load that reaches
match later sees the store's ``mask``, so no pair can pass each other
unchecked.

``checked_seq``
~~~~~~~~~~~~~~~

Each beat carries the ``sent_seq`` value that the bank held one edge before
the beat arrived, which covers only earlier beats. ``checked_seq`` is loaded
every cycle with the value carried by the oldest beat not yet past the ordering
check (the input buffer, A, M, SH, SL, V1 and V2, in age order), or with the
current ``sent_seq`` when there is none. A store leaves V2 at the edge at which
the fault register takes its violation, so
``checked_seq`` passes the load one edge after the fault is visible.

A squash clamps every carried value and the held ``sent_seq`` to F when they
are younger than F, for as long as the squash is held. Killed beats may stay
in the input buffer for a few cycles after the squash, and without the clamp
their old values would let ``checked_seq`` pass re-dispatched operations that
have not been checked.

L1 port
-------

Requests enter a 2-place queue in front of the request register that drives
the pins. The register is loaded from the queue when it is empty or
``l1_req_ready`` is high, and once loaded it stays until taken, even across a
squash. A read whose load entry has been cleared is dropped at the head of the
queue and never presented. Write pushes come from the drain engine and have
priority over reads, because the engine reserves its place a cycle ahead when
it reads the store data buffer. Each request is tagged ``{write, entry, beat}``,
and a tag is reused only after its response.

The response pins are captured into the response registers at the edge where
``l1_rsp_valid`` and ``l1_rsp_ready`` are both high (edge t). In the next cycle
the tag is decoded.

* A read of a cleared entry is dropped and its ``reading`` bit cleared.
* A read with an error is not returned. The fault register has already taken
  it at edge t (see Squash and faults), and the load waits for its squash.
* A read whose beat holds a merge slot writes its words into the slot.
* Any other read goes into the return queue at edge t+1.
* A write clears its ``writing`` bit. With an error it pulses ``werr_valid``
  with the store's ``seq`` at edge t+1.

``l1_rsp_ready`` is loaded every cycle with whether the return queue will have
room for the response in the response register and one more. It therefore goes
low only when the return queue has two or more beats waiting, which needs the
``ret_`` credits to be used up.

Store drain
~~~~~~~~~~~

A store may drain when it is live, complete, not started, and older than
``head_seq``. Because both numbers lie within 64 of ``base_seq``, the store is
older when ``head_seq`` minus its number, modulo 256, is between 1 and 64, and
no age needs to be formed for this test. The store queue finds the oldest such
entry over three stages (ages from ``base_seq``, elimination on bits 5 to 3,
then 2 to 0 with the lowest entry number among equals), and the pick is kept
one-hot until the drain engine uses it. The drain engine takes the pick,
rechecks that it has not been started, and marks it started. It then reads one
present beat per cycle from the store data buffer, when the forwarding read
does not use the port and the request queue will have a place, and pushes the
write in the next cycle with data from the macros and the byte mask of the
beat's words. The last read sets ``drained``. Stores leave in age order because a
store older than ``head_seq`` has all its lines in the bank already, so no
older store can appear behind the pick.

``drain_valid`` and ``drain_seq`` give the oldest live store entry, found by
the same stages on all live store entries and added to ``base_seq`` in a fourth
stage. ``drain_seq`` reflects an allocation four edges later, which is sooner
than ``checked_seq`` can pass the store (six edges).

Return
~~~~~~

The ``ret_`` register is loaded from the head of the return queue when a return
credit is available, taking ``ret_seq``, ``ret_reg``, ``ret_elem`` and
``ret_mask`` from the entry. The bank starts with 4 credits and a credit that
arrives is usable at once. Merge slots that are complete enter the return queue
when no L1 response does, one per cycle.

Stalls and bypasses
-------------------

.. list-table::
   :header-rows: 1

   * - Condition
     - Effect
   * - Load in SH reads and the L1 request queue is full or takes a write
     - A to SH hold
   * - Load in SH forwards and no merge slot is free
     - A to SH hold
   * - Load in SL needs the read stage while a double read is in its first
       cycle
     - A to SL hold
   * - Forwarding read in the read stage
     - Drain engine does not read the store data buffer
   * - No return credit
     - Return queue holds, then ``l1_rsp_ready`` falls and merge slots wait
   * - Request register presented and ``l1_req_ready`` low
     - Register and queue hold

The stall does not look at the squash. A load that dies in its kill cycle in
SH, SL or the read stage can still hold the stages for that cycle, and one
that dies in the read stage still reads the store data buffer. Its side
effects are dropped: no L1 read is pushed, no merge slot is taken, and nothing
is written into a slot. A read that dies in its push cycle still counts
against the drain engine's place in the request queue. This keeps the
squash compare out of every stage enable, at the cost of a cycle now and then
at a squash.

There is no bypass. Every request goes through the request queue, every return
through the return queue, and a store's words are forwarded only from the
store data buffer, never from the beat in flight, because the write at edge 2
is always ahead of any read.

Credits
-------

``disp_credit`` pulses when a beat leaves the input buffer, whether it is
allocated or dropped. ``credit_load`` and ``credit_store`` pulse for every
entry freed and for every first beat dropped at allocate. In a cycle where a
dropped first beat takes the pulse, no entry of that kind is freed, so each
pulse is one credit. ``ret_`` uses one credit per beat and ``ret_credit``
returns one.

Squash and faults
-----------------

.. list-table:: Squash, with the fault seen on the pins at edge 0
   :header-rows: 1

   * - Edge
     - Bank
   * - 1
     - Fault register, straight from the L1 response pins for a read error. A
       violation is taken from V2.
   * - 3
     - Squash-input register takes ``squash_valid`` and ``squash_seq`` (F).
       It marks F as new when ``squash_valid`` was low or ``squash_seq``
       changed.
   * - 4
     - Every entry at or after F is marked ``cleared`` and is freed once no
       read of it is outstanding. Every beat in the input buffer, stages A to
       V2, the merge slots and the return queue at or after F is killed. The
       fault register is cleared if it holds F or younger. Carried
       ``sent_seq`` values are clamped to F.
   * - 5 on
     - No new L1 request or ``ret_`` beat of a squashed operation.

An entry is at or after F when ``seq - F`` modulo 256 is below 64, which by the
span rule is the same as comparing ages from ``base_seq`` and needs one
subtractor per entry instead of two. While the squash is held, a beat arriving
at or after F is marked killed in the input buffer in the cycle after it
arrives, because each place compares its beat with F in every cycle of the
hold. A killed beat leaves the input buffer in turn, returns its
``disp_credit``, and at allocate a killed first beat returns its entry credit. A
request or ``ret_`` beat loaded at edge 4 is still allowed. A read already in
the request register completes, and its response is dropped.

The fault register holds the oldest fault in the bank. Each cycle it keeps its
fault unless a squash at or before it arrives, and takes a violation from V2
or a read error from the pins if it is older. Neither is taken if it is at or
after a held F. For the pin path, each load entry's "older than the current
fault" bit is worked out ahead of the response, so only a 24-way multiplexer
by the tag lies between the pins and the fault register.

What meets in one place
-----------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Load and older store beat in the pipeline together
     - Whichever reaches match second sees the other. Store first: forwarded.
       Load first: violation at the load.
   * - Two older stores wrote one word
     - The younger one is forwarded. Once both are drained the load reads L1,
       which holds the younger one's data.
   * - Words of one beat from different stores
     - One read per store in each half, at most two cycles.
   * - A store freed while a load in M to R refers to it
     - Held until the load has read it.
   * - Store write and load read of one row in one cycle
     - Cannot happen. The row is written at edge 2 and read from edge 5.
   * - A violation and a read error in one cycle
     - The older one is taken. Equal numbers cannot occur.
   * - Squash at the edge where a beat allocates
     - The beat is killed at allocate and returns its credit.
   * - L1 response for a cleared load
     - Dropped. The entry is freed afterwards.
   * - Response for a beat with a merge slot before its forwarded words
     - Written into the slot. The slot completes when both parts are in.
   * - Read error on a beat with a merge slot
     - The slot is freed. Nothing is returned.
   * - Two free entries of one queue in one cycle
     - Both are freed. Their credits go out on successive cycles.

Timing
------

The hard paths are split as follows.

.. list-table::
   :header-rows: 1

   * - Path
     - Split
   * - Invalidation
     - F is registered at edge 3. Edge 4 needs one 8-bit subtract per entry,
       the fanout of F to 48 entries, and the state update.
   * - Forwarding match and select
     - Match (line compare and distance), select-high (three elimination
       steps), select-low (three steps and encode) are three stages.
   * - Store data buffer read
     - Addresses come from the read register. The 218 ps macro output goes
       straight into the merge slots or a request queue place.
   * - Read error to fault register
     - The per-entry compare runs from registers before the response arrives.
   * - Stall
     - Built from stage valid bits, the request queue and the merge slots,
       without the squash compare (see Stalls and bypasses).
   * - Drain pick
     - Stage 3 registers the one-hot pick, and it is encoded where it is used.
   * - ``l1_req_ready``
     - Only loads the request register and pops the queue.

Scan and clock gating
---------------------

Clock gates (``lsu_clock_gate``, test enable on ``scan_en``) sit on the payload
of every queue entry (48), the input buffer places (4), the allocate register,
the merge slots (4), the return queue places (4), the request queue places (2),
the ``ret_`` register and the three groups of stage registers that hold during
a stall (M to SL, and the select registers of forwarding and of the ordering
check), 67 in all. ``scan_in`` and ``scan_out`` are in the RTL with the
outputs tied low until the chains are stitched.

Assertions
----------

The RTL checks, in simulation:

* Entries are invalidated exactly at the edge after the squash-input register
  takes a new F, so no live entry at or after F remains after it.
* No live entry has an age of 64 or more.
* The count of owed entry credits stays below 64.
* The fault register is never loaded with a fault older than ``head_seq``.
* A first beat always finds a free entry, and a later beat an open one.
* A squash never clears a store that has started to drain.

What the bank expects of the top
--------------------------------

* The beats of one line arrive one after another, from ``disp_first`` to
  ``disp_last``, with no beat of another line of the same kind between them,
  and each beat of a line at most once.
* The ``sent_seq`` value seen at an edge covers no beat that reaches the
  ``disp_`` pins after that edge.
* ``squash_valid`` falls at least two cycles before the first beat of a
  re-dispatched operation reaches the bank.

Departures from the partition interface
---------------------------------------

* A load entry is freed only once ``checked_seq`` has passed the load, not as
  soon as all its beats are returned (see Entries). Its credit comes back later
  by the ordering-check latency.
* A load beat whose L1 read returns an error is not returned on ``ret_``. The
  load is squashed by this fault or an older one in any case.
* Invalidation and every other age comparison use the 8-bit difference of two
  sequence numbers instead of two ages from ``base_seq``. The result is the
  same for live numbers (see Distances). ``base_seq`` is used for the drain
  ages, ``drain_seq`` and the checks.
* ``l1_rsp_ready`` keeps two places of the return queue in hand, as described
  under L1 port.

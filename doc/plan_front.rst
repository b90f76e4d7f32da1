Dispatch, translation and steering
==================================

The front of ``lsu_top`` takes operations from the issue link, splits them
into translation entries, sends one translation per operation and 4 KB page to
the TLB, and expands each translated entry into 16-byte beats that go to the
four banks over the ``disp_`` credit links. It is three modules:
``lsu_dispatch`` (issue link, PC table, WAW interlock, bank entry credits and
the split), ``lsu_tlb_port`` (translation entries, tags, requests and
responses, the TLB fault register) and ``lsu_steer`` (store data slots,
expansion, steering queues, the ``disp_`` links and ``sent_seq``).

Module ports
------------

Every module has ``clk``, ``rst_n`` and ``scan_en`` (test enable of its clock
gates). Bank-side buses carry bank n at bits ``[n*W +: W]``. Signals marked
comb are driven by logic, every other output comes straight from a register.
Signals between the three modules are front-internal and are wired by name in
``lsu_top``.

``lsu_dispatch``

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Description
   * - ``issue_valid``, ``issue_store``, ``issue_strided``
     - in
     - 1, 1, 1
     - Issue link, as at the top.
   * - ``issue_vreg``, ``issue_base``, ``issue_stride``, ``issue_pc``
     - in
     - 5, 48, 32, 48
     - Issue link.
   * - ``issue_ready``
     - out
     - 1
     - Ready register ANDed with ``~squash_valid`` (see Issue stage).
   * - ``issue_seq``
     - out
     - 8
     - Same register as ``next_seq``.
   * - ``op_valid``, ``op_slot``, ``op_store``
     - out
     - 1, 6, 1
     - Operation taken at the previous edge, with its operation-table slot
       (``seq[5:0]``).
   * - ``next_seq``
     - out
     - 8
     - Number of the next operation taken.
   * - ``squash_valid``, ``squash_seq``, ``refetch_fire``
     - in
     - 1, 8, 1
     - From the back.
   * - ``base_seq``
     - in
     - 8
     - From the back.
   * - ``wb_issued_valid``, ``wb_issued_seq``, ``wb_issued_reg``
     - in
     - 1, 8, 5
     - Load register write issued. The sequence number is not used.
   * - ``pc_rd_valid``, ``pc_rd_slot``
     - in
     - 1, 6
     - PC read request.
   * - ``pc_rd_done``, ``pc_rd_data``
     - out
     - 1, 48
     - PC read answer, one cycle after the request. ``pc_rd_data`` comes
       straight from the macro outputs.
   * - ``credit_load``, ``credit_store``
     - in
     - 4, 4
     - Entry freed in bank n.
   * - ``refund_load``, ``refund_store``
     - in
     - 12, 12
     - From ``lsu_steer``: 3-bit count per bank of reserved entries given back
       (lines flushed or dropped with no beat sent in the cycle before).
   * - ``entry_alloc``
     - out comb
     - 1
     - To ``lsu_tlb_port``: create an entry on tag ``entry_tag`` and queue its
       request at this edge.
   * - ``entry_extend``, ``entry_extend_tag``
     - out comb
     - 1, 4
     - Extend the open entry of a strided operation to ``entry_hi`` and set its
       ``complete`` from ``entry_complete``.
   * - ``entry_seq``, ``entry_store``, ``entry_regslot``
     - out comb
     - 8, 1, 5
     - Operation fields. ``entry_regslot`` is the register of a load or the
       store data slot of a store.
   * - ``entry_lo``, ``entry_hi``, ``entry_offset``
     - out comb
     - 3, 3, 10
     - First and last element of the entry, and ``VA[11:2]`` of the first.
   * - ``entry_stride``, ``entry_strided``, ``entry_complete``
     - out comb
     - 10, 1, 1
     - ``stride[11:2]``, strided walk, no more elements will join.
   * - ``entry_splat``, ``entry_image``
     - out comb
     - 1, 1
     - Load with stride zero. The operation needs no new return image (a
       store, or a load whose image an earlier entry has taken).
   * - ``entry_vpn``
     - out comb
     - 36
     - ``VA[47:12]`` of the page.
   * - ``entry_ready``, ``entry_tag``
     - in
     - 1, 4
     - From ``lsu_tlb_port``: a tag is free and the request queue has room,
       and the tag the next allocation gets.
   * - ``image_alloc``, ``image_seq``
     - in
     - 1, 8
     - ``ret_alloc_valid`` and ``ret_alloc_seq`` of ``lsu_steer``: load
       ``image_seq`` got its return image at the edge before.
   * - ``tag_slot_held``, ``queue_slot_held``
     - in
     - 8, 8
     - Store data slots still referenced by translation entries and by
       steering queues.
   * - ``store_write``
     - out comb
     - 1
     - To ``lsu_steer``: write ``issue_data`` into slot ``store_slot`` at this
       edge.
   * - ``store_slot``
     - out
     - 3
     - Slot the next store taken will get.
   * - ``sent_seq``
     - in
     - 8
     - From ``lsu_steer``.
   * - ``dispatch_holds_sent``
     - out comb
     - 2
     - Bit 0: the issue stage holds operation ``sent_seq``. Bit 1: it holds
       ``sent_seq + 1``.

``lsu_tlb_port``

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Description
   * - ``tlb_req_valid``, ``tlb_req_vpn``, ``tlb_req_tag``, ``tlb_req_store``
     - out
     - 1, 36, 4, 1
     - TLB request, as at the top.
   * - ``tlb_req_ready``
     - in
     - 1
     - TLB request taken.
   * - ``tlb_rsp_valid``, ``tlb_rsp_tag``, ``tlb_rsp_ppn``, ``tlb_rsp_fault``
     - in
     - 1, 4, 28, 1
     - TLB response.
   * - ``tlb_fault_valid``, ``tlb_fault_seq``, ``tlb_fault_vpn``
     - out
     - 1, 8, 36
     - TLB fault flag and the faulting entry's fields, to the back.
   * - ``squash_valid``, ``squash_seq``
     - in
     - 1, 8
     - From the back.
   * - ``entry_*`` (as above)
     - in
     - 
     - From ``lsu_dispatch``.
   * - ``entry_ready``, ``entry_tag``, ``tag_slot_held``
     - out comb
     - 1, 4, 8
     - To ``lsu_dispatch``.
   * - ``expand_valid``, ``expand_tag``
     - out comb
     - 1, 4
     - To ``lsu_steer``: an entry is translated and waits for expansion.
   * - ``expand_seq``, ``expand_store``, ``expand_regslot``
     - out comb
     - 8, 1, 5
     - Its operation fields.
   * - ``expand_lo``, ``expand_hi``, ``expand_offset``, ``expand_stride``
     - out comb
     - 3, 3, 10, 10
     - Its elements.
   * - ``expand_strided``, ``expand_splat``, ``expand_squashed``,
       ``expand_ppn``
     - out comb
     - 1, 1, 1, 28
     - Walk mode, stride-zero load, squashed flag, ``PA[39:12]``.
   * - ``expand_take``
     - in
     - 1
     - From ``lsu_steer``: the entry offered is loaded at this edge.
   * - ``ret_ready``, ``ret_spare``, ``ret_alloc_valid``, ``ret_alloc_seq``
     - in
     - 1, 1, 1, 8
     - From the back: at least one and at least two image slots free, and
       from ``lsu_steer`` the image request of the previous cycle (see
       Return images).
   * - ``image_alloc``
     - out comb
     - 1
     - The entry taken at this edge is the first of its load and takes a
       return image.
   * - ``expand_done``, ``expand_done_tag``
     - in
     - 1, 4
     - From ``lsu_steer``: every line of the entry is queued or dropped.
   * - ``sent_seq``
     - in
     - 8
     - From ``lsu_steer``.
   * - ``tag_holds_sent``
     - out comb
     - 2
     - A live entry belongs to ``sent_seq`` (bit 0) or ``sent_seq + 1``
       (bit 1).

``lsu_steer``

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Description
   * - ``issue_data``
     - in
     - 256
     - Store data from the issue link.
   * - ``store_write``, ``store_slot``
     - in
     - 1, 3
     - From ``lsu_dispatch``.
   * - ``expand_*``, ``expand_take``, ``expand_done``, ``expand_done_tag``
     - in, out comb
     - 
     - With ``lsu_tlb_port``, as above.
   * - ``image_alloc``
     - in
     - 1
     - From ``lsu_tlb_port``.
   * - ``ret_alloc_valid``, ``ret_alloc_seq``, ``ret_alloc_reg``,
       ``ret_alloc_splat``
     - out
     - 1, 8, 5, 1
     - To the back: pulse one edge after ``image_alloc``, with the load's
       number, destination register and stride-zero flag. The three fields
       are loaded from the expansion pick at every edge and mean something
       only with the pulse.
   * - ``disp_valid``, ``disp_seq``, ``disp_store``
     - out
     - 4, 32, 4
     - Beat links to the banks.
   * - ``disp_first``, ``disp_last``, ``disp_line``, ``disp_beat``
     - out
     - 4, 4, 136, 8
     - Beat links.
   * - ``disp_mask``, ``disp_data``, ``disp_reg``, ``disp_elem``
     - out
     - 16, 512, 20, 48
     - Beat links.
   * - ``disp_credit``
     - in
     - 4
     - Place freed in bank n's input buffer.
   * - ``squash_valid``, ``squash_seq``, ``refetch_fire``
     - in
     - 1, 8, 1
     - From the back.
   * - ``next_seq``
     - in
     - 8
     - From ``lsu_dispatch``.
   * - ``dispatch_holds_sent``, ``tag_holds_sent``
     - in
     - 2, 2
     - For ``sent_seq``.
   * - ``sent_seq``
     - out
     - 8
     - To the back, the banks, ``lsu_dispatch`` and ``lsu_tlb_port``.
   * - ``queue_slot_held``
     - out comb
     - 8
     - To ``lsu_dispatch``.
   * - ``refund_load``, ``refund_store``
     - out
     - 12, 12
     - To ``lsu_dispatch``.

Pipeline
--------

An operation moves through five steps: the issue stage, where it is split into
translation entries, the TLB, the translation entry, the expansion register,
and a steering queue. The table follows a unit-stride load taken at edge 0
whose translation comes back at edge R, with no stalls.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register loaded
   * - 0
     - Issue register (I). ``op_valid``, ``next_seq``. Store data into its slot.
   * - 1
     - PC table written (during cycle 0). Translation entry created, request
       in ``tlb_req_*``. Bank credits taken, WAW bit set.
   * - 2
     - Earliest edge at which the TLB takes the request.
   * - R
     - Response register, TLB fault register.
   * - R+1
     - PPN written into the entry. The entry is loaded into the expansion
       register at the same edge, straight from the response register, and
       ``ret_alloc_valid`` asks the back for the load's return image.
   * - R+2
     - Both beats in the ``disp_`` registers of their banks (``disp_valid``)
       when their queues are empty, otherwise in the queues.
   * - R+3
     - ``sent_seq`` passes the operation.

At one operation per cycle every stage above is used once per cycle. A
three-beat operation (base not a multiple of 16) and a page-crossing one hold
the expansion register for two cycles, and a strided operation takes one cycle
per element in the issue stage and one cycle per beat in expansion.

Issue stage
-----------

The issue inputs are loaded straight into the issue register I, or into a skid
register K when I is still busy. Every decision about an operation is taken in
I, from registers. ``issue_ready`` is a register, so it cannot know what is
offered. It is high when K will be empty after the edge and the conditions
below hold, and the offered operation always has a place in I or K. An
operation taken while I is stalled waits in K, and ``issue_ready`` then falls
for as long as K is full.

.. list-table::
   :header-rows: 1

   * - Condition for ``issue_ready`` (register, next cycle)
     - Reason
   * - ``rst_n`` high
     - Reset.
   * - K empty after this edge
     - Skid.
   * - ``next_seq - base_seq < 64`` after this edge
     - Span.
   * - no load in I after this edge waits on its WAW bit
     - WAW interlock (see below).
   * - a store data slot is free after this edge
     - Applied to every operation.
   * - ``squash_valid`` low
     - Rollback.

``issue_ready`` at the port is this register ANDed with ``~squash_valid``, so
that it is low from the cycle after edge 2 of a rollback. The extra gate is
the one exception to registered outputs in the front. The front is reset from
the top's registered copy of ``rst_n``, one edge behind the pin, so the first
operation can be taken at the third edge after ``rst_n`` was last sampled low.

A load that conflicts is taken, since ``issue_ready`` cannot see
``issue_vreg``, but nothing is taken behind it. The WAW check for the ready
register looks at the load that will sit in I after the edge (the one staying
there, or the one coming from K or from the pins) against the busy bits as
they will be after the edge, so ``issue_ready`` falls in the cycle after a
conflicting load is taken and rises in the cycle after the older load's
``wb_issued_valid``. For example, with a load to v3 still waiting on its write,
a second load to v3 taken at edge e stays in I and ``issue_ready`` is low from
edge e until the edge after the first load's ``wb_issued_valid``.

An operation in I takes one step per cycle. A step needs all of:

* ``squash_valid`` low;
* no page step pending (see Split);
* its PC written or written now (the PC table write is done in the first cycle
  in I without a ``pc_rd_valid``);
* for the first step of a load, the WAW bit of ``vreg`` clear;
* a credit of the right kind in every bank that the step reserves a line in;
* if the step creates an entry, ``entry_ready``.

The PC table is two ``lsu_sram_64x25`` at slot ``seq[5:0]``, PC bits 24:0 in
one and 47:25 in the other. A read (``pc_rd_valid``) always wins the macros,
and a write waits for a cycle without one. ``pc_rd_done`` comes one cycle after
``pc_rd_valid``, with ``pc_rd_data`` taken straight from the macro outputs. Our
macro model holds a read until the next read, and only one read is out at a
time, so the back has the whole cycle to load it.

Split
-----

A unit-stride operation covers 32 bytes from ``base``, elements 0 to 7 at
consecutive words. It takes one step that creates one entry with elements
``lo = 0`` to ``hi = 7``, unless it crosses a page. The entry reserves one
line in bank ``VA[7:6]`` and, when ``base[5:2] >= 9``, a second in the next
bank. A page crossing (``base[11:5]`` all ones and ``base[4:2]`` not zero)
takes two steps: elements 0 to ``~base[4:2]`` in the last line of the first
page, then the rest from offset 0 of the next page. Each of these holds one
line.

A strided operation with a nonzero stride walks its elements, one per step.
Because the addresses are monotonic, the elements of one page, one line or one
beat are consecutive. An element in a new page creates an entry and asks for a
translation, an element in the same page extends the open entry, and an
element in a new line reserves one credit in bank ``VA[7:6]``. The entry is
marked complete at the step of its last element.

A strided operation with stride zero makes one single-element entry: element 0
for a load (the return splats it, ``entry_splat``) and element 7 for a store.

The walk keeps the address of its next element in ``i_va``, which is loaded
with ``base`` when the operation enters I. Whether the next element stays in
the page or the line is found from the stride and a 10-bit (4-bit) offset
compare, without the full 46-bit add. A step moves only the page offset. A
step into a new page leaves the page number to be stepped in the next cycle
(``i_page_wait``), and the operation waits that cycle in I. This costs one
cycle per page change, so a walk with a stride of 4 KB or more takes two
cycles per element, and a unit-stride page crossing takes three.

Example: a store based at ``0x..FF8`` is unit stride and crosses a page.
Step 1 creates an entry for elements 0 and 1 (offset ``0x3FE``, bank 3). Step 2
creates one for elements 2 to 7 (offset 0 of the next page, bank 0).

Translation entries
-------------------

``lsu_tlb_port`` has 16 entries, one per TLB tag.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Contents
   * - ``busy``
     - 1
     - Tag allocated. Cleared when expansion is done with it.
   * - ``translated``
     - 1
     - Response received.
   * - ``complete``
     - 1
     - No more elements will join.
   * - ``taken``
     - 1
     - Loaded into the expansion register.
   * - ``squashed``
     - 1
     - The operation was squashed.
   * - ``faulted``
     - 1
     - The response faulted. The entry is expanded without beats.
   * - ``imaged``
     - 1
     - The operation is a store, or a load that already has its return
       image.
   * - ``seq``, ``store``, ``regslot``
     - 8, 1, 5
     - Operation fields.
   * - ``lo``, ``hi``, ``offset``
     - 3, 3, 10
     - Elements and ``VA[11:2]`` of element ``lo``.
   * - ``stride``, ``strided``, ``splat``
     - 10, 1, 1
     - ``stride[11:2]``, walk mode and stride-zero load.
   * - ``page``
     - 36
     - The VPN until the response, then the PPN in bits 27:0.

The page field holds the VPN until the edge after the response, when the PPN
from the response register replaces it. A faulting entry needs no
PPN. The operation fields and the page field are clock gated.

Requests wait in a queue of the ``tlb_req_*`` register and three places
behind it. Allocation needs a free tag and a free place, so ``tlb_req_ready``
only moves the queue. Every allocation writes the next free place, which
counts only when the request cannot go straight to ``tlb_req_*``, so the input
stays off the enables of the places. The TLB takes at most one request a cycle, so at close
to one operation a cycle it is the busiest port of the front, and the places
carry dispatch over cycles in which ``tlb_req_ready`` is low. Responses are registered at the pins, and the PPN is
written at the next edge. An entry that is translated (or in the response register) and complete, or translated and
squashed, can be expanded. The next one is picked round robin over the tags,
so a miss does not hold back later hits. A faulted entry is expanded without
writing beats, like a squashed one, but it still waits to be complete or
squashed: the strided walk may extend it, and reserve lines for it, until the
squash reaches the issue stage.

Return images. A load needs an image slot in the back from the time its
first beat can leave for a bank until its register write, so the slot is
taken when expansion takes the load's first entry (``image_alloc``), and the
back sees ``ret_alloc_valid`` one edge later. An entry of a load that is not
``imaged`` is passed over by the pick while no slot is free. Free means
``ret_spare``, or ``ret_ready`` in a cycle without ``ret_alloc_valid``,
because the back has not yet counted the request of the cycle before. One
edge after the image is taken (on ``ret_alloc_valid`` and ``ret_alloc_seq``),
every busy entry with the same ``seq`` is marked ``imaged``, and dispatch
remembers it for the operation still in I, so later entries of the load are
created ``imaged``. In that cycle an entry whose ``seq`` matches
``ret_alloc_seq`` already counts as imaged. Marking from the registered request
keeps the pick and its sequence compare off the ``imaged`` flags. This cannot deadlock: every load
that holds a slot can expand its other entries, its lines then need only bank
entries, which were reserved at dispatch, and its returned beats need only
the back's return buffers, which the back empties into existing slots.

The TLB fault flag is loaded at the response edge when the response faults and
its entry is busy, not squashed, and not at or after ``squash_seq`` of a held
squash. In the next cycle ``tlb_fault_seq`` and ``tlb_fault_vpn`` are read from
that entry through the response tag register. The entry still holds its VPN
then, since the PPN is written one edge later, and a busy entry keeps its
``seq``.

Expansion
---------

The expansion register in ``lsu_steer`` holds one entry and makes up to two
beats per cycle. For a contiguous entry (unit stride and stride zero) the
words run from ``offset`` to ``offset + hi - lo``. Beat k is at ``VA[11:4] =
offset[9:2] + k``, and its word w holds element ``lo + 4k + w - offset[1:0]``
when that lies between ``lo`` and ``hi``. Beats k and k+1 go out together.

For a strided entry one beat per cycle is made. The next three elements are
offset by one, two and three strides, and those whose beat matches the current
one join it. ``first`` is set on the first beat of a line and ``last`` when
the next element lies in another line or the entry ends.

.. list-table::
   :header-rows: 1

   * - Beat field
     - Value
   * - ``disp_line``
     - ``{ppn, VA[11:6]}``
   * - ``disp_beat``
     - ``VA[5:4]``
   * - bank
     - ``VA[7:6]``
   * - ``disp_mask``, ``disp_elem``
     - Words present and their element numbers
   * - ``disp_reg``
     - Register of a load, store data slot of a store (the bank ignores it)

A beat is written only when its queue has room, counting the beat leaving the
queue in the same cycle. If the second beat does not fit it waits a cycle.
A load beat whose queue is empty and whose bank has a credit skips the queue
and is loaded straight into the ``disp_`` register, which saves a cycle on
every load and on the life of its image slot. Store beats always pass the
queue, because the store data read port works at the queue heads. When the
entry is done, ``expand_done`` frees its tag.

Steering queues and the disp links
----------------------------------

Each bank has a circular queue of 4 beats. A beat leaves the head when the
bank has a ``disp_`` credit, and a store beat also needs its data in the read
register. The ``disp_`` register is loaded with the beat and ``disp_valid`` is
high for that one cycle. The credit counter of a bank starts at 4, falls with
every beat sent and rises with every ``disp_credit`` pulse.

Store data is read one cycle ahead of the send by two read ports. A port
selects the slot and then, per word, the element named by ``disp_elem``, and
loads its 128-bit read register. Port 0 serves banks 0 and 2 and port 1 banks
1 and 3, one bank a cycle, taking its two banks in turn when both have a read
target that is a store beat with a credit waiting for it. The two lines of an
operation lie in neighbouring banks, so their beats never wait on each other
for a port. The
target is the head, or the entry behind the head when the head leaves in this
cycle (``advance``), in which case the bank needs a second credit, or one
coming back in this cycle. A store beat read at edge t is sent at edge t+1,
because nothing else of its queue can take the credit in between. For
example, two store beats at the head of bank 2 with 3 credits are read at
edges t and t+1 and sent at t+1 and t+2. The bank for the port is chosen
without the squash compare and without the bank's ``disp_credit`` pulse of
that cycle. Both only decide whether the read counts, so neither is on the
path through the slot and element selects. A read that does not count is
made again, which costs the port a cycle during a squash, or when the bank
has no credit left for the beat.

Store data slots are 8 registers of 256 bits, written straight from
``issue_data`` at the issue edge through a clock gate. A slot stays taken as
long as the issue stage, a translation entry or a steering queue refers to
it. A head whose data is in the read register no longer counts. Loads never
take one.

sent_seq
--------

``sent_seq`` is a register that moves forward by up to two operations per
cycle. It passes operation s when no holder of unsent work refers to s and s
is not ``next_seq``. The holders are I, K, live translation entries (busy and
not squashed, including the one in the expansion register) and steering queue
beats. A beat in the ``disp_`` register has been sent. While a squash is held,
and in the cycle of ``refetch_fire``, ``sent_seq`` is set to ``squash_seq`` if
it is younger, and never passes it. The refetch cycle is included because
``next_seq`` only returns to F at the edge after it.

Credits
-------

Each bank has a load and a store credit counter, reset to ``LSU_ENTRIES``. A
step takes one credit per line it reserves, in sequence order.

.. list-table::
   :header-rows: 1

   * - Event
     - Counter
   * - Line reserved by a step
     - -1
   * - ``credit_load[n]`` or ``credit_store[n]``
     - +1
   * - First beat of a line flushed from a steering queue
     - +1, one edge later
   * - First beat of a line dropped in expansion (squashed entry)
     - +1, one edge later

The two refunds pass through a register in ``lsu_steer``, which keeps the
squash compare of the queue entries off the credit counters.

A line whose first beat reached the bank is given back by the bank, so every
line returns exactly one credit.

Squash
------

Every edge at which ``squash_valid`` was high applies the squash again, so a
``squash_seq`` that moves older is followed at once. The first such edge is
edge 3.

* I and K are emptied. Their operations are always at or after F, since F has
  a translation outstanding.
* Entries at or after F are marked squashed. A squashed entry keeps its tag
  until the response, which is dropped. It is then expanded without writing
  beats, and the first beat of each line returns a credit.
* Steering queue beats at or after F are cleared. A flushed first beat returns
  a credit. The holes are skipped at the head, one per cycle.
* No beat at or after F leaves a queue, and none is written by expansion,
  while the squash is held.
* Store data slots of squashed stores are freed.
* ``sent_seq`` is pulled back to F.

``refetch_fire`` sets ``next_seq`` to ``squash_seq`` at the following edge
and clears every WAW bit. ``squash_seq`` must still hold F in the cycle that
``refetch_fire`` is high, whether or not ``squash_valid`` is still high then.
``issue_ready`` stays low in the cycle after ``refetch_fire``. At the refetch every older load has issued its register write, and no
squashed load will, so nothing is lost. A request still queued at the squash
is sent, and its response is dropped.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Structure
     - Size
     - Derivation
   * - Translation tags
     - 16
     - An operation holds its tag for the TLB round trip plus about 5 cycles,
       so 16 tags carry one operation per cycle up to a round trip of 11.
   * - Store data slots
     - 8 x 256
     - A store holds a slot from the issue edge until its last beat is read,
       the TLB round trip plus about 6 cycles. At 0.85 operations per cycle,
       a third of them stores, that is about 2.5 slots on average for a
       3-cycle round trip. In the ``workload`` run 10 slots give no more
       than 8.
   * - Steering queue
     - 4 beats per bank
     - Each bank gets half a beat per cycle, in bursts of two.
   * - Request queue
     - 4
     - Keeps ``tlb_req_ready`` off the allocation path and rides out cycles
       in which the TLB takes nothing.
   * - Store data read ports
     - 2
     - Store beats average up to one per cycle, in pairs. With one port the
       ``workload`` run is slower, and a round robin of both ports over all
       four banks gives no more than the split by bank parity.
   * - Credit counters
     - 6 bits
     - Cover ``LSU_ENTRIES`` up to 32.

Registers
---------

The front holds about 6,400 flops, most of them in wide groups behind clock
gates. They are counted here because the top's budget is tight.

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - Clock gated
   * - Store data slots (8 x 256)
     - 2,048
     - per slot
   * - Store data read registers (2 x 128)
     - 256
     - per port
   * - Translation entries (16 x 83)
     - 1,328
     - fields and page per tag
   * - Steering queues (16 x 68)
     - 1,088
     - per entry
   * - ``disp_`` registers (4 x 197)
     - 788
     - per bank, data separately
   * - Issue registers I (97) and K (142) and walk state, whose ``i_va``
       holds the base
     - 300
     - I and K
   * - Everything else (credits, WAW bits, pointers, request queue, fault
       register, expansion register, refunds)
     - about 480
     - no

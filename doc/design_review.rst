Funicular-LSU design review
===========================

The plan was reviewed before any design work, by reading only the requirements
and the plan. The review worked concrete cases through the plan step by step:
ordinary traffic, limits, errors and mode changes, and the area, pin, timing,
clock and power budgets. A finding was kept only when a failing case could be
shown. Rows R1 to R14 come from that review. Rows N1 to N6 come from a second
review of the fixed plan, made in the same way. Their fixes changed the
architecture and are part of "Funicular-LSU interface" and "Bank partition
interface".

Severity is high for wrong data, a lost or imprecise exception, or a deadlock,
medium for a missed target or bound, and low for a fault in the documents or a
corner case without a wrong result. Testbench runs are named as selected with
``+test=NAME``. Flow runs and the two Murphi models are named as in the plan,
Verification.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 37 12

   * - ID
     - Failing case
     - Severity
     - Fix now in the design
     - Covered by
   * - R1
     - Store 40 has resolved but cannot drain while its bank's ``req_ready`` is
       low. With ages counted from ``head_seq`` (41), a younger load to the same
       words sees the store as 255 operations younger, skips forwarding and
       reads stale data, and a squash at 45 clears the store.
     - high
     - Ages count from ``base_seq``, the oldest operation still in the
       operation table, which a store leaves only after its last write
       response (N4). The span of live numbers counts from ``base_seq`` too.
     - ``forward``, with an assertion that no live entry has an age of 64 or
       more
   * - R2
     - Store 20 misses in the TLB while load 21 to the same line hits and
       writes back. ``head_seq`` passes 21 two cycles after the store's last
       beat is handed to bank 1, a cycle before bank 1's violation reaches
       oldest-select, so the load's history entry is freed and the fault is
       ignored.
     - high
     - Resolution waits for every bank's ``checked_seq``, which a bank
       advances only after the ordering check. Oldest-select ignores a fault
       older than ``head_seq``, and an assertion checks that none arrives.
     - ``order``, message model
   * - R3
     - A store drains after younger loads have retired, and its write returns
       an error. Nothing older is left to restore and a refetch would re-run
       retired operations, while holding resolution for write responses would
       serialize stores on the L1 round trip.
     - high
     - A write error is an imprecise fault. It goes to the write-error record
       with its own status bit and never to oldest-select. The precise bank
       faults are read errors and ordering violations.
     - ``werr``
   * - R4
     - With entries allocated on arrival, an older store waiting on a TLB miss
       finds all 32 store entries of its bank taken by younger strided stores.
       They cannot drain before it, so nothing moves. At 16 entries two strided
       operations do it, and loads hang the same way.
     - high
     - The bank of a line is known before translation, because ``PA[7:6]``
       equals ``VA[7:6]``. Dispatch reserves entries per bank in sequence order
       from credits and waits when short.
     - ``queue_full``, message model
   * - R5
     - A beat of F+5 in a bank's input register at the squash is allocated
       after the invalidation and reads L1. A load entry reused after the
       rollback then receives the squashed read's late response on the same
       tag. A request presented under ``req_ready`` low cannot be withdrawn.
     - high
     - The top flushes its steering queues and holds ``squash_valid`` until the
       refetch. A bank drops arriving beats of F or younger. A cleared entry
       with a read out, and a TLB tag, stay busy until the response returns and
       is dropped. The port bound is that no new request, return or writeback
       of a squashed operation is raised from the fifth cycle, and a presented
       request completes.
     - ``squash``
   * - R6
     - Store 12 takes a TLB fault and is refetched at once, while load 10 waits
       120 cycles on an L1 miss that then returns an error. A second rollback
       follows, and the first exception was not precise.
     - high
     - The restore starts at once, but the refetch, the fault record and
       dispatch wait until ``head_seq`` reaches F. An older fault in the
       meantime replaces F and extends the restore.
     - ``nested``, message model
   * - R7
     - With a translation per line, a stream based at 16 modulo 32 bytes needs
       1.5 translations per operation, so it runs at 0.667 operations or 1.33
       beats per cycle, under the 1.7 required.
     - high
     - One translation per operation and 4 KB page, used by both lines of an
       operation that crosses a line.
     - ``workload``
   * - R8
     - With a register on the L1 response pins the invalidation falls at edge 5,
       and a repeater stage on the broadcast puts it at 6, past the five-cycle
       bound.
     - medium
     - The error response goes straight into the bank fault register,
       ``lsu_squash`` sits at mid-column, and the broadcast has no repeater
       stage. Invalidation is at edge 4.
     - ``squash``, top sign-off timing
   * - R9
     - The kit's models of ``fakeram_256x128`` and ``fakeram7_256x32`` OR a
       write into the old word. The first capture into a row stores X where the
       new value has a 0, and a row reused later holds the OR of two values, so
       restores come out wrong.
     - medium
     - We write our own model of every macro shape we use.
     - ``history``, four-state simulation
   * - R10
     - A stream over 8 destination registers with about 16 cycles of load
       latency runs at 0.5 operations or 1.0 beat per cycle under the WAW
       interlock.
     - medium
     - The interlock stays, because the restore needs the writes to one
       register in sequence order. The workload rotates over all 32 registers
       as compiled code does, and the interface states the interlock's cost.
     - ``workload``, ``random`` (its 8-register stream prints the interlock's
       figure)
   * - R11
     - Counting flops from the top's structures gives about 7,900 flops and
       18,000 to 20,000 cells, against 15,000 planned, so the top strip would
       be fuller than its outline allows.
     - medium
     - The PC moves from 3,072 flops to two ``fakeram7_64x25`` (13 macros).
       The strip width and ``LSU_ENTRIES`` are set from trial synthesis of both
       levels.
     - bank trial synthesis, top trial synthesis, top placement
   * - R12
     - If the top's tree clocks a bank's registers later than its own by the
       bank's insertion delay, the L1 outputs lose that delay from their 590 ps
       budget, and inputs driven from the top are captured late enough to need
       hold buffers at the fast corner.
     - medium
     - The top's tree balances the banks' registers, each bank's ``clk`` pin
       reached early by the bank's insertion delay from its Liberty views. The
       views are written one corner per session without a driving cell on the
       clock, and the bank configuration states its budgets and this
       assumption.
     - top sign-off timing, flat-timing script
   * - R13
     - With ``rst_n`` low and ``aresetn`` high, the AXI4-Lite slave accepts
       writes to registers that are held in reset, and they are lost.
     - low
     - The slave's ready signals stay low while either reset is asserted.
     - ``resets``
   * - R14
     - The plan gave the L1 port as 346 pins per bank, while its signals add up
       to 326.
     - low
     - The count was corrected. With the 8-bit tags of N2 it is now 330.
     - none needed
   * - N1
     - Store 40 cannot drain for 300 cycles while younger operations resolve
       and leave the table. A limit on the number of operations in the table
       never stops dispatch, so the numbers run round to 40 again, and two live
       operations share a number, a history entry and an operation-table slot.
     - high
     - Dispatch stops when the next number minus ``base_seq`` reaches 64,
       however few operations are in the table.
     - ``forward``
   * - N2
     - The L1 tag ``{write, entry}`` names the line but not the beat. When the
       fabric answers two reads of one load line in the other order, the bank
       puts each beat's data in the other's place.
     - high
     - The tag is 8 bits, ``{write, entry[4:0], beat[1:0]}``, and the beats of
       a line may come back in any order.
     - ``squash``
   * - N3
     - Load 10 counts as resolved when its data returns, but its register write
       waits behind the restores of a rollback at F = 12. ``head_seq`` reaches
       12 and the refetch goes out before load 10 has written its register, so
       re-executed instructions can read the old value, and a re-issued load to
       the same register passes the WAW interlock.
     - high
     - A load is resolved only after its register write has been issued.
       ``head_seq``, ``base_seq`` and the refetch wait for it.
     - ``nested``
   * - N4
     - A store leaves the operation table when L1 accepts its last beat. Its
       slot and tag are reused before the write response returns, so a write
       error records a younger operation's PC, and the response meets a tag
       that already belongs to another request.
     - high
     - A store stays in the operation table, with its bank entry and tag busy,
       until its last write response has returned. The PC for the write-error
       record is read while the slot is still held.
     - ``werr``, message model
   * - N5
     - A squash catches a line of F+1 with its first beat in bank 2 and the
       rest in the steering queue. If the top takes back the credit of the
       flushed beats while the bank returns one for the dropped entry, the
       count gains one each time, and under the opposite reading it loses one
       until the bank starves.
     - high
     - The top takes back a credit only for a line flushed with no beat sent.
       The bank returns exactly one credit for every line whose first beat
       reaches it, allocated or dropped.
     - ``squash``, message model
   * - N6
     - A strided operation with stride zero names one word eight times. A beat
       carries one element number per word, so a load could fill only one
       element, and a store makes eight writes to one word with no rule for
       which stands.
     - medium
     - A load reads the word once and the return copies it to all eight
       elements. A store writes element 7 only.
     - ``strided``

Cases found later
-----------------

The Murphi models and the testbench found three more cases after the design
work had started. They are handled like the review's rows.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 37 12

   * - ID
     - Failing case
     - Severity
     - Fix now in the design
     - Covered by
   * - M1
     - Stores A and B (B younger) write one word, B translates first, both
       drain, and B's write response returns first. B's entry frees while A
       still waits, and a younger load forwards A's old data although L1
       already holds B's.
     - high
     - A store whose writes are all queued towards L1 no longer forwards, and
       a later read queues behind those writes on the same port.
     - message model, ``forward``
   * - M2
     - The oldest operation takes a TLB fault with nothing to restore, so the
       refetch could be raised at edge 3. A squashed load's beat loaded into a
       bank's ``ret_`` register at edge 3 then reaches the top with no squash
       held and is taken as live.
     - high
     - No refetch is raised before edge 5 of the fault. The top's earliest
       refetch is at edge 7, after the PC read.
     - bank pipeline model, ``squash``
   * - M3
     - A bank freed one load entry per cycle, lowest number first. Under a
       steady stream a high entry waited until ``base_seq`` passed its
       operation, and its age wrapped (the bank's age assertion in the
       ``squash`` run).
     - high
     - Every freeable entry frees at the next edge, and its credit is paid
       from an owed count, one per cycle.
     - ``squash`` with the age assertion
   * - M4
     - Every operation in a full window of 64 has resolved while a store
       still waits for its write response, so ``head_seq`` is 64 past
       ``base_seq``. The restore unit compared only the low six bits, saw an
       empty span and kept the loads' history flags. A later fault then
       restored stale rows (``forward`` with seeds 2 and 3: restore of v16
       with the wrong value).
     - high
     - The full distance decides, and a span of 64 clears every flag.
     - ``forward`` full-window rounds, seeds 1 to 5 (``make sim-seeds``)

Which covering runs have been made
----------------------------------

Every testbench run named above passes at both levels (runs table, bench
rows). Both Murphi models pass with the rules above and were seen to fail
without M1 and M2. The bank and top trial syntheses, the top placement and the
four-state simulation have been run. Top sign-off timing and the flat-timing
script have not been run yet, so R8 and R12 are open until they are.

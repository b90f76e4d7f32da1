Testbench
=========

The top testbench ``lsu_tb`` (``tb/lsu_tb.sv``) drives ``lsu_top`` at its ports
and at nothing else. Around the design it places models of the core, the
register file, the TLB, the four L1 fabric ports and an AXI4-Lite master, and it
checks every port against a transaction-level reference model
(``tb/lsu_ref_pkg.sv``). Both were written from "Funicular-LSU interface" and
the plan, not from the RTL. The bench uses no DPI, writes no files, overrides no
parameter and never looks inside the design, so the same bench runs on the
synthesized and final netlists.

Running
-------

``make sim`` builds the bench with Verilator and runs all twelve runs, printing
one line per run with its result, time and figures. ``make sim-one TEST=order``
runs one, and ``SEED=3`` selects another seed (``+seed=N``, 1 by default). The
build and the logs go to ``build/sim/``. A run passes when its last line is
``BENCH PASS`` and no line says ``BENCH FAIL``. A failed check prints one
``BENCH FAIL`` line with the cycle number, counted in rising edges of ``clk``
from time 0, and a run stops after 30 of them. A watchdog ends a run after
60,000 cycles. A run also fails, and stops at once, when no operation resolves
for 1,000 cycles, so that a mutant that hangs the design costs little time. No
run keeps the design from resolving for more than about 500 cycles on purpose.
The design's own assertions are switched on two cycles after the first reset
ends. The netlist simulations start every flop at random, and before that
reset a bound such as the steer's credit count can hold any value.

On the RTL the twelve runs take about 12 s together on one thread, and the build
about 2 minutes. Loop bounds in the bench are kept in variables because
Verilator unrolls loops with constant bounds, which made the build take more
than ten minutes.

Clocks and resets
-----------------

``clk`` takes its period from ``+period_ns`` (1.176 ns by default). ``aclk`` is
toggled in the same simulation step as every rising edge of ``clk``, so its
rising edges fall exactly on every other ``clk`` edge and both domains sample the
same values. The ``clk`` domain inputs change a quarter period after the rising
edge, so that a flop behind a clock gate, which sees its edge a few simulation
steps after ``clk``, cannot race them. The AXI4-Lite master still drives at the
``aclk`` edge. Both resets are held low for 10 cycles at the start. The bench
judges no output before a reset has acted. Outputs of a domain are checked low
from the second edge at which its reset is sampled low, and nothing else is
checked before the first reset. Every bench variable is set explicitly and the
stimulus comes from the bench's own generator, so random initial values and a
reseeded ``$urandom`` in a netlist simulation change nothing.

Partner models
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Partner
     - Model
   * - Core
     - Issues the run's program in order, one operation per offer, holding
       ``issue_valid`` and the payload until the operation is taken. The PC
       of program operation k is ``0xA5C3_0040_0000`` plus 4 times k times a
       fixed odd constant (modulo 2^48), so PCs are distinct and every PC bit
       takes both values among the operations that fault. An
       operation can wait for all older ones to resolve, or also for every
       store to drain. At ``refetch_valid`` the core drops its offer and starts
       again from the operation with ``refetch_pc``, after a handler has removed
       the fault (the faulting pages of F become valid, the erroring beats of F
       answer normally). A run can also hold the core before a given
       operation. Payload bits are random while ``issue_valid`` is low.
   * - Register file
     - 32 registers of 256 bits. ``rf_rd_data`` is the register one cycle after
       ``rf_rd_valid``, after the writes taken at the same edge. It is random
       in other cycles.
   * - TLB
     - 16 tags, random ``tlb_req_ready``, a latency drawn per request with an
       optional share of long misses, and one response per cycle chosen at
       random among those due, so responses come back in any order. The map
       from VPN to PPN is fixed. A fault is injected per page and decided when
       the request is taken. A run can hold the response to the next request
       for a given page and store bit until it releases it.
   * - L1 fabric
     - One memory for the four banks, a sparse array of words whose initial
       contents are a hash of the address. A read returns memory as it is at
       the edge the request is taken, and a write changes memory at that edge.
       Each bank has random ``req_ready`` (or a stall until a given cycle),
       random response delays and one response per cycle picked among those
       due, so the beats of one line return in any order. A run can also set
       a minimum number of cycles between the responses of a bank. Read and
       write errors are injected per beat. A write that answers with an error
       leaves memory unchanged. A run can hold the responses to a beat, or give
       the next write of a beat a late response.
   * - AXI4-Lite master
     - On ``aclk``, one read and one write at a time, which may overlap. Address
       and data are offered together unless a run delays the data, and
       ``bready`` and ``rready`` are random. The master is reset by ``aresetn``
       only, so an access that the slave has taken before ``rst_n`` is waited
       for until it is answered.

Reference model and checks
--------------------------

The scoreboard keeps one slot per sequence number. An operation taken on the
issue link fills the slot of ``issue_seq`` with its program index, pages, beats
and words. When ``refetch_head_seq`` moves, the operations it passes are
resolved in order, and the reference model executes each of them on its own
register file and memory. A resolved load's register write must equal the
reference value, and a resolved store's words join the list of words still to be
written to L1. A refetch squashes F and every younger slot. Because only
resolved operations reach the reference model, ordering violations, restores and
re-executed operations are invisible to it, and any stale or lost data shows up
as a difference.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Port
     - Checks
   * - Issue link
     - ``issue_seq`` is the next number, starting at 0 after ``rst_n`` and at F
       after a refetch, and it names that number whenever ``issue_ready`` is
       high. No number is given while its slot is held. No operation
       is taken 64 or more numbers after the oldest store still waiting for a
       write response. No operation is taken at the edge of ``refetch_valid``.
       After a load to a register that an older load has not yet written, no
       further operation is taken until that write is issued.
   * - Resolution
     - ``refetch_head_seq`` never passes an operation that was not taken, and
       operations resolve in program order. A resolved operation has every page
       translated and touches no faulting page. A resolved load has written its
       register with the reference value and read no erroring beat.
   * - TLB port
     - Valid held with a stable payload until ready. Each request belongs to the
       oldest live operation of the same kind that still needs that page (or
       to one squashed at the last refetch), and
       all older live operations have all their requests out, so requests come
       in sequence order and a line-crossing operation asks once per page. A
       tag is not reused before its response.
   * - L1 ports
     - Valid held with a stable payload until ready. ``req_addr[3:2]`` is the
       bank, masks are whole words, the tag's top bit is the write bit and a tag
       is not reused before its response. Every newly raised read is of a beat
       that a live load touches and whose page has been translated for it.
       Every written word belongs to the oldest resolved store still waiting
       for that word, with its data, so only resolved stores are written, every
       store word is written once, and two stores to one word reach L1 in
       sequence order. Within a bank every write belongs to the oldest resolved
       store that still has words to write there, so a store drains all its
       beats before the next one starts.
   * - Register file
     - A load write maps to the oldest live load to that register that has not
       written, and every load writes once, after all its translations have
       returned. The old value was read at an
       earlier edge, after the load was taken and after the last write to the
       register. A restore must be the youngest load write not yet undone, with
       the register's value from before that write.
   * - Refetch
     - ``refetch_head_seq`` equals F, F is live, ``refetch_pc`` is its PC, its
       cause is possible (a faulting page, an erroring read beat, or an older
       store to one of its words), no fault seen at the pins is older than F,
       every load write of F or younger has been restored, the register file
       equals the reference, and it is not raised before edge 5 of F's own
       fault (see Rollback timing).
   * - AXI4-Lite
     - Ready signals low during either reset, ``bvalid`` and ``rvalid`` low
       during ``aresetn``, ``awready`` and ``wready`` together and never for an
       address without data, no response without an accepted request, and
       responses held with stable data until taken, through ``rst_n`` too.
       Register values as listed for each run.
   * - End of run
     - Once every operation has resolved and every store has its write
       response, the register file and every word of memory equal the
       reference, apart from words whose write answered with an error. No
       port moves in the 20 cycles that follow.

Rollback timing
---------------

Edge 0 is the edge at which a TLB fault response, or an L1 read error response
of a live load, is taken at the pins. A signal raised at edge k comes from a
register loaded at that edge, so the bench first samples it at edge k+1. From
the first such fault of a rollback the bench checks:

* ``issue_ready`` is low at every edge from edge 3 until the refetch;
* no newly raised L1 read is for a squashed operation, and no load write is of a
  squashed operation, at edge 6 or later;
* the first restore is sampled at edge 8 at the latest (raised at edge 7) when
  there is a write to restore;
* restores follow one per cycle with no gap while writes of loads at or after
  the F of the burst's first restore are still to be restored;
* ``refetch_valid`` is first sampled at edge 6 of F's own fault at the earliest
  (raised at edge 5), when F's cause is a TLB fault or a read error.

A read is taken to belong to the youngest live load that touches its beat, and a
fault to the operation that the read or translation was matched to when it was
taken. Ordering violations are not seen at the pins, so these timing checks do
not apply to them.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Run
     - Stimulus
     - Checks and figures beyond the common ones
   * - ``workload``
     - 3,000 unit-stride operations, each drawn with equal chance from four
       streams that advance by 32 bytes: loads and stores on bases that are
       multiples of 16 bytes (two beats), loads on bases 4 bytes past a
       multiple of 16 and stores on bases 8 bytes past one (three beats).
       Loads rotate over all 32 registers. ``tlb_req_ready`` is high 94% of
       cycles, TLB and L1 latencies are 2 to 5 cycles, and L1 is always ready.
       It is the activity run for power.
     - ``FIGURE cycles`` and ``FIGURE beats_per_cycle``: beats touched divided
       by cycles from the first operation taken to the last resolved.
   * - ``strided``
     - Unaligned unit-stride operations of three beats, across lines and pages.
       Stride-zero loads and stores (strides 0 to 3). Strides of plus and minus
       8, 64, 256, 4096, 4100, 2052, 16 MB and 2 GB. A random mix over four
       pages, so that loads meet stores. The page-crossing load on the last
       two tags (see Top cases).
     - Stride-zero stores write element 7 only, through the per-word check.
   * - ``forward``
     - A store, then a load of its words (whole, half, unaligned, gathered, and
       stride zero) after it resolves, with its bank's ``req_ready`` held low
       from the store until 0 to 15 cycles after it resolves. Some pairs add a
       second store one word on, so that one half of a beat comes from two
       stores. A TLB fault while a resolved store waits at a stalled bank.
       Bank 2 stalled for 300 cycles behind a resolved store while 320
       operations go to the other banks. Bank 0 waits 200 cycles for the write
       response of its oldest store, with younger stores of the bank spread
       over the window. Eight rounds of seven stride-zero stores to one word of
       bank 0, each followed by a load of it, with 0 to 9 other operations in
       between, while the bank is stalled. Write responses swapped (see
       Protocol model cases).
       Eight rounds of 48 operations on one line, mostly stride-zero stores
       and loads, first with the bank stalled until its store queue is full,
       then with a slow, random fabric. The window and entry-reuse cases (see
       Bank cases).
     - The waiting store is not squashed and drains after the stall. Exactly
       63 operations are taken behind a store that waits for its write
       response. Sequence numbers wrap past 256.
   * - ``order``
     - 19 store and load pairs on one line. The store's translation and the
       load's data are held, then released with the translation 3 to 19, 30
       and 45 cycles after the data, which puts it from about 7 cycles before
       to 33 cycles after the load's write. Eight rounds in which three
       stride-zero loads, with other operations between them, read words of a
       late store. The store-during-a-queued-read and re-dispatch cases (see
       Protocol model cases). The late store behind a stalled bank and the
       squash swept over a late store (see Bank cases).
     - A load that first wrote stale data gets exactly one refetch, at its PC
       with cause 2, and the store none. Each pair prints the offset. Of
       several loads behind a late store, the oldest gets the one refetch.
   * - ``queue_full``
     - A store, then a load, whose translation is held for 300 cycles, followed
       by 12 strided stores and 6 strided loads with a 256-byte stride and 20
       more operations, all in bank 3.
     - Everything resolves within 2,000 cycles of the translation.
   * - ``squash``
     - 760 random operations with random ready signals on every link, 10% long
       TLB and L1 delays (up to 60 cycles) and 20 injected faults: 16 L1 read
       errors, 4 in each bank, and 4 TLB faults. Then strided stores that need
       every queue entry of each bank. Then the refetch-with-nothing-to-restore,
       late-response and split-line cases (see Protocol model cases), and a
       squash of a full load queue in each bank whose reads are all out, with
       the second beat of each line answered 60 cycles after the first. A
       squash swept over a forwarding load (see Bank cases). Every TLB tag held
       at a squash (see Top cases). Each bank is probed for free entries
       before and after all of this.
     - A squash from every bank and from the TLB port. Prints the latest edge of
       a read or write of a squashed operation and the earliest refetch edge.
       Every probe takes as many operations after the faults as before.
   * - ``nested``
     - Eight rollbacks: an older fault 1, 5, 20 or 120 cycles after a younger
       one, L1 error before TLB fault and the reverse, with a still older load
       held until 10 cycles after the older fault.
     - Exactly one refetch at the older operation, and it comes after the held
       load has written its register.
   * - ``history``
     - 320 random operations, then four rollbacks, each after 56 younger loads
       have written, with 200 random operations between them, so the history
       rows are reused. The full-window and low-numbers restore cases (see Top
       cases).
     - At least 150 restores. Prints the latest edge of a first restore.
   * - ``werr``
     - A TLB fault to fill the fault record, then a store in each bank whose
       writes answer with an error, held until 24 younger loads have resolved.
       Then 96 stores in one bank whose writes all answer with an error, at
       most one response every 1, 2, 3 or 4 cycles (a bank for each), with
       ``STATUS.WERR`` cleared three times while the errors go on.
     - No refetch, ``STATUS.WERR`` set, ``WERR_INFO`` and ``WERR_PC_*`` of the
       store and bank, fault record and ``ROLLBACKS`` unchanged, W1C of each
       bit alone. After each clear in the streams, ``STATUS.WERR`` is set
       again within 8 cycles of the first error taken after the clear, and
       ``WERR_INFO`` and ``WERR_PC_LO`` then name an error taken after it. On
       the RTL an isolated error is recorded 5 cycles after its response is
       taken.
   * - ``resets``
     - ``rst_n`` for 12 cycles in the middle of 300 random operations, with an
       operation offered in the first cycle after it and an AXI4-Lite write
       offered during it. ``aresetn`` for 8 cycles in the middle of more
       traffic, with a read offered during it. Then ``rst_n`` for 4 cycles, 0
       to 3 cycles after an L1 read error or a TLB fault at the pins, while the
       fault registers still hold it. Last, a read and a write of ``OPS``
       held across the start of a 6-cycle ``rst_n``, which the slave first
       sees at edge -2, 0 or 1 of the reset, so that edge 0 falls both on and
       between ``aclk`` edges.
     - Outputs low and AXI4-Lite ready low during each reset. The write is
       taken after ``rst_n`` and ``ROLLBACKS`` holds it. ``STATUS.FAULT``
       cleared by ``rst_n``. After ``aresetn``, ``CTRL`` reads 1, the fault
       record and ``STATUS`` are unchanged, and ``OPS`` counts from the reset.
       No fault survives ``rst_n`` to cause a refetch of its own. Ready low
       from edge 2 of the reset until it ends. An access first seen at edge 0
       or later is taken only after the reset, where the read gives 0 and the
       written value holds and counts on. One taken at edge 0 is answered,
       and its write is lost.
   * - ``axi``
     - Every register, byte strobes, unmapped addresses, address bits 1:0, a
       write with its data three cycles late, a read and a write together, and
       a TLB fault and a bank fault. ``OPS`` written 30 times with no strobe
       and 12 times with partial strobes while about one operation is taken
       per cycle. ``ROLLBACKS`` written with no strobe and with partial
       strobes at 16 consecutive edges around the refetch of a TLB fault.
     - ``ID``, ``CTRL`` and its strobe, W1C, read-only registers ignore writes,
       ``SLVERR`` with zero data, ``STATUS.ROLLBACK`` during a rollback,
       ``FAULT_*`` after each refetch (page VA for a TLB fault, line PA for a
       bank fault), ``OPS`` and ``ROLLBACKS``, nothing counted with ``COUNT_EN``
       low. A counter written while it counts equals its events, with only the
       strobed bytes replaced.
   * - ``random``
     - 600 random operations in 8 KB with random ready signals on every link,
       TLB latency of 1 to 30 cycles, occasional long L1 delays and 6 injected
       faults. Then 240 unit-stride loads rotating over 8 registers.
     - ``FIGURE waw_beats_per_cycle`` of the second stream, for the record.

Protocol model cases
--------------------

Every case that the protocol models gave (see "Protocol models", Testbench
cases) is built into one of the twelve runs. Cases 4 and 5 hold the two rules
that the models added: store entries of a bank free in sequence order, and no
refetch before edge 5 of the fault.

.. list-table::
   :header-rows: 1
   :widths: 16 10 42 32

   * - Case
     - Run
     - How it is built
     - What shows a failure
   * - Late store after a returned load
     - ``order``
     - The last two store and load pairs release the store's translation 30
       and 45 cycles after the load's data, 20 and 33 cycles after the load
       has written its register.
     - The load gets exactly one refetch, with cause 2, and ends with the
       store's data. The restore check covers its register.
   * - Store during a queued read
     - ``order``
     - In each bank an older resolved store is presented with ``req_ready``
       held low, so the younger load's read waits in the bank behind it. The
       late store's translation is released 8 cycles after the load's, and
       ``req_ready`` 10 cycles later.
     - The load resolves with the store's data, after at most one refetch of
       cause 2, and neither store is refetched.
   * - Re-dispatch behind a stalled bank
     - ``order``
     - Four to eight stride-zero loads stall bank 0, and five stall each other
       bank, while F's TLB fault is held, so that the beats of F+1 (a store)
       and F+2 (a load of its word) wait in the bank or in the steering queue
       behind it. After the fault the re-issued F+1 has its translation held
       30 cycles.
     - F gets one TLB refetch, F+2 resolves after F+1's second translation
       and with its data.
   * - Write responses swapped
     - ``forward``
     - In each bank store A's translation is held until the younger store B to
       the same words has been translated. A's first write response comes 40
       cycles late, B's at once. The core is held before load C until B's
       response is back, so C reaches the bank while A's entry is still live
       (about 20 cycles ahead of A's response).
     - C writes B's words, and a word of A's in C's first write is reported as
       such. Memory holds B's data at the end.
   * - Refetch with nothing to restore
     - ``squash``
     - 16 rounds of a TLB fault on the oldest operation, held, then released 0
       to 15 cycles after a younger load's translation while it forwards from
       an older store in the same bank. The TLB answers in exactly 3 cycles.
       32 more rounds in bank 0 in which the store writes one word, so the
       load also reads L1, and an older load that forwards too reaches the
       bank one or two cycles behind it.
     - ``refetch_valid`` not before edge 5 of the fault response (sampled at
       edge 6), one refetch, no load write of a squashed load from edge 5 on,
       each register write after its load's translation, and the older load's
       data.
   * - R1, drain held back
     - ``forward``
     - The store and load pairs with ``req_ready`` held 0 to 15 cycles.
     - The load has the store's data.
   * - R2, late violation
     - ``order``
     - The 19 pairs put the store's translation from 7 cycles before to 33
       cycles after the load's write.
     - As for the late store.
   * - R4, queue full behind a miss
     - ``queue_full``
     - Unchanged (a 300-cycle miss ahead of strided stores into bank 3).
     - Progress within 2,000 cycles of the translation, stores in order.
   * - R5, late responses
     - ``squash``
     - Four rounds of one to four loads whose reads are held, and a load whose
       translation is held, squashed by an older TLB fault and answered 40
       cycles later. The re-issued stream needs 24 entries of the bank and 20
       translations.
     - The tag checks on both ports, and the register and memory checks.
   * - R6, nested faults
     - ``nested``
     - Unchanged (gaps of 1, 5, 20 and 120 cycles).
     - One refetch, at the older operation.
   * - Split line
     - ``squash``
     - A two-line load with its line in bank 1 sent and the one in bank 2 held
       behind eight stalled stride-zero loads, squashed by an older TLB fault,
       then strided stores that need every entry of banks 1 and 2.
     - Each bank takes as many one-line stores and loads with its fabric
       blocked at the end of the run as at its start, so no credit is lost.
   * - Write error
     - ``werr``
     - A store in each bank whose writes answer with an error.
     - Only ``WERR_*`` and ``STATUS.WERR`` change, and there is no refetch.

Bank cases
----------

These cases aim at corners inside a bank that random traffic seldom reaches. They
are shaped with the bank's pipeline in mind, but each is judged by the common
checks or by a rule of the interface document, never by an internal signal.

Late store behind a stalled bank (``order``, six rounds). A store's translation
is held while a younger stride-zero load reads its word from L1 and writes back.
Bank 0's ``req_ready`` is then held low and five to seven stride-zero loads fill
its read queue and pipeline. The store is released into the bank behind them,
and 15 cycles later a younger operation F takes a TLB fault. The squash of F must
leave the store's line unchecked, so the load still takes one refetch with cause
2 and ends with the store's data. If the bank reported the line as checked at the
squash, the load would resolve with stale data.

Entry reuse under a waiting load (``forward``, 15 rounds). Load L forwards from
store S and waits at select-high, because four loads that forward from S and
read the rest of their beat from L1 hold every merge slot. A held read of an
older load in another bank keeps S unresolved until L is waiting. S then drains
and gets its write response, and a younger store to the same word arrives behind
L. Its data must not reach L. Round k first fills k store entries of bank 0
with stores whose write responses are held, so that S takes entry k and every
entry that leaves room for the younger store is covered.

Full window (``forward``, the 200-cycle case and four more rounds). A store of bank
0 waits for its write response with nothing else to wait for, and the core
offers loads to the other banks without a break. The last operation taken must
be exactly 63 numbers past the store. In the added rounds an older store of bank
0 holds ``base_seq`` until the store has resolved and is then answered, so
``base_seq`` moves up to the store by 9 to 15 numbers in one step.

Squash meets a forwarding load (``squash``, 18 points). Load E, older than F, and
load D, younger, are stride-zero loads of bank 0 that forward from two different
stores, kept undrained by a held read of an older load in bank 2. Their
translations are released two cycles apart, D first, so that E follows D down
the pipeline two stages behind. F's TLB fault is released from 2 cycles before to
15 cycles after D, which sweeps the squash over the two loads. E must keep its
own store's data, and F gets exactly one refetch.

Squash swept over a late store (``order``, 64 rounds). Store S of bank n (16
rounds for each bank) has its translation held until the younger stride-zero
load L has read its word and written back. F, a load younger than L, then takes
a TLB fault released 0 to 15 cycles after S's translation, so the squash of F
reaches S's beat at every stage of the ordering check. S is older than F, so its
check must still find L: L gets exactly one refetch with cause 2 and ends with
S's data, and F gets one TLB refetch.

Full load queue in every bank (``squash``). The full-queue squash described
with the late responses runs once in each bank, since a cleared entry that is
handed out again before both of its late responses have returned shows only in
the bank where it happens, as a reused tag.

Top cases
---------

These cases aim at the restore pick, the history flags and the translation tags
of the top, which random traffic reaches only at a few sequence numbers.

Full window restore (``history``, 64 rounds). A stride-zero store S of bank 0
resolves and waits for its held write response, so ``base_seq`` stays at S. 61
loads to the other banks follow, then F, a load whose translation fault is held,
and the youngest load L, 63 numbers past S, which writes back while F holds the
head. F is then released, and L's register must be restored before the refetch.
Padding loads put S on a different number modulo 64 in each round, so that every
position of the window's oldest and youngest numbers in the restore pick is
used.

Restore within the lowest eight numbers (``history``, 8 rounds). F takes a
number that is 0 modulo 64, with nothing older left in the LSU, and its
translation fault is held. Loads follow up to number ``cut``, stores up to
number 7 and then eight more loads, all written back before F is released. The
cut moves from 0 to 7, so that the youngest restore in the lowest group of eight
is at every place in it while younger groups are restored first.

Every TLB tag held at a squash (``squash``). F and 15 younger loads, each on a
page of its own, hold all 16 tags with their translations held when F's fault
is released. The core is held before issuing F again until 40 cycles after the
15 responses have come back. Each of them must be dropped, so a response taken
for a squashed load shows as a read or a register write with no live load.

Page-crossing load on the last two tags (``strided``, 20 rounds). Fourteen loads
with held translations take tags 0 to 13, and a load X that crosses a page then
takes tags 14 and 15. X's two translations are released one cycle apart, so the
second page reaches expansion in the cycle after the first has taken X's return
image. X must write back once, with its data, in every round.

Readings of the specification
-----------------------------

Where "Funicular-LSU interface" leaves a choice, the bench takes these readings:

* ``issue_ready`` may not depend on ``issue_vreg``, so a load that meets the WAW
  interlock may itself be taken, and the interlock then holds every later
  operation until the older write is issued.
* The bounds on squashed operations do not name the TLB port, so a translation
  that a squashed operation still had to send may be taken up to 32 cycles
  after the refetch. Its tag stays busy until its response.
* The register file applies a write taken at the same edge as a read before
  returning the read data.
* ``refetch_head_seq`` equals F at the refetch, and no operation is taken in
  that cycle.
* Every word of every store is written to L1, even when a younger store to the
  same word follows.
* A write that answers with an error leaves memory unchanged.
* ``rst_n`` leaves memory and the register file as they are. Operations not
  resolved before it are issued again, and the reference restarts from what
  memory and the register file hold, since resolved stores still waiting to
  drain are lost.
* The first operation after ``rst_n`` is offered in the first cycle after it.
  The run prints when it is taken but does not require the first edge.
* An AXI4-Lite response raised in the cycle of its handshake is an error.
* A counter write acts at one edge, where the unstrobed bytes keep the count of
  that edge, including an event counted at it. That edge is not visible at the
  ports, so while a counter counts the bench writes only strobes whose unwritten
  low bytes cannot carry into a written byte during the write.
* ``issue_ready`` cannot look at the address of the offered operation, so an
  operation may be taken before its bank has an entry for it and wait inside
  the LSU. The bench does not count entries against ``LSU_ENTRIES``. It probes
  each bank instead, counting the one-line operations taken while the bank can
  free none, and requires the same count after the faults as before (18 on the
  RTL with 16 entries).
* A store drains all its beats in a bank before a younger store of that bank
  writes ("oldest first").

What the testbench does not check
---------------------------------

Scan shift is not exercised, and ``scan_out`` is not checked, because it carries
the chains once they are stitched. ``base_seq`` is bounded from below only in
the full-window cases, and from above through the oldest store still waiting for
a write response. The tag's entry and beat
fields, and read masks beyond whole words, are not checked. A response to a
squashed read is not marked, so its reuse is caught only by the tag check.
Ordering violations are judged by their outcome and by the presence of an older
store to the load's words, not by their timing, and ``FAULT_ADDR`` after one is
not checked. Restore gaps are not checked once a nested fault has extended a
restore. The bits of ``CTRL`` other than ``COUNT_EN`` are not checked. The
throughput figures are printed, not judged: the goal of 1.7 beats per cycle is
judged by the sign-off tool.

The mutants below survive every run. For all but the image case we hold that no
test at the ports can catch them (line numbers are those of the RTL they were
drawn from).

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Place
     - Change
     - Why it cannot be seen
   * - ``bank_squash.v`` line 76, ``keep``
     - Bit 3 of ``seq - first`` stuck at 1 before ``distance < 64``
     - Setting bit 3 never moves a value across 64, so the compare gives the
       same result for every input.
   * - ``bank_forward.v`` line 196, ``read_a``
     - ``read_forward[0]`` stuck at 1 in the read enable of the low macro
     - The extra read returns words that the merge does not take. It only
       keeps the drain engine off the macro for that cycle, which delays a
       write to L1 without changing its order or data, and the interface sets
       no bound on when a resolved store drains.
   * - ``lsu_tlb_port.v`` line 384, ``image_needed``
     - The entries of a load that took its return image in the cycle before
       still count as needing one
     - A load whose second page reaches expansion in the cycle after its first
       (the page-crossing case) takes a second image, which stays behind
       without data. The runs see only fewer images free, so the ``strided``
       run takes 8,200 cycles instead of 6,600, and the interface sets no
       bound on that. We have not shown that a later load can never use such
       an image, so this one is a weakness rather than a proof.
   * - ``bank_squash.v`` line 168, ``fault_line``
     - The fault line takes ``violation_line`` in every cycle without a new
       fault
     - The top copies the fault line into its squash register in the cycle
       after the bank fault register loads, which is the only cycle in which a
       bank fault can be selected. A fault that does not win then is younger
       than the squash that beat it and is cleared at edge 4, so a line changed
       later never reaches ``FAULT_ADDR``.

Some bank behaviours cannot be seen at the ports of ``lsu_top``, because the top
never makes them matter. A beat of F or younger could only stay in a bank's input
buffer past the end of the squash if older loads stalled the bank after the
refetch, but the refetch waits for every older load. A bank fault that is
dropped one cycle after it is raised is still taken, because the top selects a
fault in the cycle it appears and then holds the squash itself. A killed beat in
a bank's return queue that waits for a return credit before it is dropped only
delays later beats, and the interface sets no bound on that delay.

The restore gap check has a known weakness. The interface says when a
register is due and lets each replacement of F leave one cycle without a
restore while one is ("Funicular-LSU interface", Rollback), but the check
fails on a gap while writes at or after the F of the burst's first restore
are still due, whatever replaced F since. No run has met that case, so the check
has not failed on a legal gap. It has not been changed to allow one either.

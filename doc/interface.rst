Funicular-LSU interface
=======================

This is what the LSU shows at its ports and registers. It is written so that a
testbench can check the block from the outside alone. Internal structure is in
the plan (doc/plan.rst). All ports of ``lsu_top`` are synchronous to the rising
edge of ``clk``, except the AXI4-Lite slave, which is synchronous to ``aclk``.

Conventions
-----------

* A transfer on a valid/ready link happens at a rising edge where both are high.
  Once raised, a valid stays high with its payload unchanged until the transfer.
* A pulse signal (no ready) is one transfer per cycle in which it is high.
* A sequence number (``seq``) is 8 bits and wraps. The age of a number ``s`` is
  ``s - base_seq`` modulo 256. Every live number has an age below 64, so ages
  compare exactly.
* Elements are 32 bits. Element ``i`` of a register is bits ``32*i+31 : 32*i``.
  A line is 64 bytes (``PA[39:6]``) and a beat is 16 bytes (``PA[39:4]``).
* Edge 0 of an event is the rising edge at which the event is seen at the pins.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``
     - in
     - Core clock, 850 MHz (1176 ps).
   * - ``rst_n``
     - in
     - Synchronous, active-low reset of the ``clk`` domain. It is taken at a
       rising edge of ``clk``.
   * - ``aclk``
     - in
     - AXI4-Lite clock, ``clk`` divided by two. Each rising edge of ``aclk``
       falls on a rising edge of ``clk``.
   * - ``aresetn``
     - in
     - Synchronous, active-low reset of the AXI4-Lite slave, taken at a rising
       edge of ``aclk``.

``rst_n`` resets everything in the ``clk`` domain: dispatch, translations,
banks and the history buffer state. It clears the fault and write-error records,
``STATUS.FAULT`` and ``STATUS.WERR``, and the counters, all to zero. The core's
issue, register-file, TLB and L1 fabric partners are reset with it, so nothing
outstanding survives on those links. The LSU registers ``rst_n`` once at the
pin and resets its units from that register, because the pin's 470 ps budget
leaves too little of the cycle to reach every flop of the die. If ``rst_n`` is
first sampled low at edge e, then from edge e+2 until the reset ends
``issue_ready``, ``tlb_req_valid``, every ``l1_<n>_req_valid``,
``l1_<n>_rsp_ready``, ``rf_rd_valid``, ``rf_wr_valid`` and ``refetch_valid``
are low, and ``awready``, ``wready`` and ``arready`` of the AXI4-Lite slave are
low too. A transfer in the cycle between is lost with everything else, since
the partners are reset with the LSU. ``rst_n`` must stay low for at least four
cycles. Ready outputs come from registers behind the registered reset, so they
rise two cycles after the reset ends. An access offered in the first cycle
after the reset is held by its master, as the valid/ready rules require, and
taken then.

``aresetn`` resets only the AXI4-Lite slave and its own register ``CTRL``. It
does not disturb traffic, the fault record or the counters. While ``aresetn``
is low the slave's ready and valid outputs are low, and a transfer in progress
is dropped, since its master is reset with it. While ``rst_n`` alone is low the
slave takes no new address or write data, but a transfer it has already taken
is completed and answered, so that its master, which is not in reset, is never
left waiting. A write that completes during ``rst_n`` to a register of the
``clk`` domain is lost.

After ``rst_n`` the first operation accepted gets sequence number 0.

Modes
-----

``scan_en`` selects scan shift; in functional mode it is low. In shift,
``clk`` and ``aclk`` both run at 100 MHz with their rising edges together.
``scan_in[7:0]`` and ``scan_out[7:0]`` are the eight chains. Before stitching,
``scan_out`` is tied low.

Issue link (west)
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Description
   * - ``issue_valid``
     - in
     - 1
     - An operation is offered.
   * - ``issue_ready``
     - out
     - 1
     - The LSU takes the operation at this edge. It never depends on an
       ``issue_*`` input of the same cycle.
   * - ``issue_store``
     - in
     - 1
     - 1 for a store, 0 for a load.
   * - ``issue_strided``
     - in
     - 1
     - 1 for a strided operation, 0 for unit stride.
   * - ``issue_vreg``
     - in
     - 5
     - Destination register of a load. Ignored for a store.
   * - ``issue_base``
     - in
     - 48
     - Virtual address of element 0. Bits 1:0 are ignored (taken as zero).
   * - ``issue_stride``
     - in
     - 32
     - Byte stride, two's complement, for a strided operation. Bits 1:0 are
       ignored. Ignored for unit stride.
   * - ``issue_pc``
     - in
     - 48
     - PC of the instruction, returned on a refetch and in the fault record.
   * - ``issue_data``
     - in
     - 256
     - Store data, element ``i`` in bits ``32*i+31 : 32*i``.
   * - ``issue_seq``
     - out
     - 8
     - Sequence number that an operation taken at this edge gets.

Element ``i`` (0 to 7) of an operation lies at virtual address
``VA(i) = base + 4*i`` for unit stride and ``VA(i) = base + i*stride`` for a
strided operation, with the stride sign-extended to 48 bits and the sum taken
modulo 2^48. A load writes all eight elements of ``vreg``. A store writes every
element to its address.

Stride zero. A strided operation with stride zero names one word eight times. A
load reads the word once and writes it to all eight elements. A store writes
element 7 only.

Sequence numbers are given in order, one per accepted operation, starting at 0
after reset. After a rollback to operation F, the next operation accepted gets F.

``issue_ready`` is low while any of these holds:

* reset, or a rollback in progress (from the fault's oldest-select until the
  refetch, see Rollback);
* the next sequence number is 64 ahead of ``base_seq``, the oldest operation
  that still holds anything in the LSU (an unresolved operation, or a resolved
  store that has not received all its write responses);
* a bank that the operation needs is short of a load-queue or store-queue entry
  (entries are reserved per line, in sequence order);
* the operation is a load whose ``vreg`` is the destination of an older load
  whose register write has not been issued (WAW interlock);
* internal buffers (store data, return images, translation tags) are full.

A stream that reuses a destination register within one load latency waits on
the interlock. At about 16 cycles of load latency, rotating over 8 registers
gives about 0.5 operations per cycle.

TLB port (north)
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Description
   * - ``tlb_req_valid``
     - out
     - 1
     - Translation request.
   * - ``tlb_req_ready``
     - in
     - 1
     - The TLB takes the request at this edge.
   * - ``tlb_req_vpn``
     - out
     - 36
     - ``VA[47:12]`` of a 4 KB page.
   * - ``tlb_req_tag``
     - out
     - 4
     - Tag of the request, 0 to 15.
   * - ``tlb_req_store``
     - out
     - 1
     - The page is written (store).
   * - ``tlb_rsp_valid``
     - in
     - 1
     - Response pulse. Always accepted.
   * - ``tlb_rsp_tag``
     - in
     - 4
     - Tag of the request answered.
   * - ``tlb_rsp_ppn``
     - in
     - 28
     - ``PA[39:12]`` of the page.
   * - ``tlb_rsp_fault``
     - in
     - 1
     - The translation faults. The operation takes a TLB fault.

One request is sent for each operation and each distinct 4 KB page that its
elements touch, at most one per cycle, in sequence order of the operations.
Both lines of a unit-stride operation that crosses a line in one page share one
request. A tag is busy from its request until its response, even when the
operation is squashed in between; the response to a squashed operation is
dropped. The TLB answers each request exactly once, in any order. The physical
address of an element is ``{ppn, VA[11:0]}``, and ``PA[7:6] = VA[7:6]`` selects
the bank.

L1 fabric ports (east), bank n = 0 to 3
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Description
   * - ``l1_<n>_req_valid``
     - out
     - 1
     - Request of bank n.
   * - ``l1_<n>_req_ready``
     - in
     - 1
     - The fabric takes the request at this edge.
   * - ``l1_<n>_req_write``
     - out
     - 1
     - 1 for a write (store drain), 0 for a read.
   * - ``l1_<n>_req_addr``
     - out
     - 36
     - ``PA[39:4]``, the beat. ``req_addr[3:2]`` equals n.
   * - ``l1_<n>_req_data``
     - out
     - 128
     - Write data, byte ``k`` at bits ``8*k+7 : 8*k``.
   * - ``l1_<n>_req_mask``
     - out
     - 16
     - Byte enables of a write; bytes needed by a read. Always whole words.
   * - ``l1_<n>_req_tag``
     - out
     - 8
     - ``{write, entry[4:0], beat[1:0]}``. Unique among the bank's requests
       still waiting for a response.
   * - ``l1_<n>_rsp_valid``
     - in
     - 1
     - Response.
   * - ``l1_<n>_rsp_ready``
     - out
     - 1
     - The bank takes the response at this edge.
   * - ``l1_<n>_rsp_tag``
     - in
     - 8
     - Tag of the request answered.
   * - ``l1_<n>_rsp_data``
     - in
     - 128
     - Read data of the whole beat. Ignored for a write.
   * - ``l1_<n>_rsp_error``
     - in
     - 1
     - The access failed.

Bank n serves the lines with ``PA[7:6] = n``. Every request gets exactly one
response, in any order, so the beats of one line may come back swapped. The
fabric is taken to read memory, or write it, at the edge at which it takes the
request. A read issued while an older store to the same word waits in the bank
gets the store's data by forwarding instead.

Loads read at once. Stores are written only once resolved (older than
``refetch_head_seq``), oldest first within a bank. A store's bank entry, its
tag and its place in the operation table are kept until its last write response
has returned. A read request already presented when a squash arrives completes,
and its response is dropped. The tag of a squashed read is not reused until its
response has returned.

An error response to a read is a bank fault of the load (cause 1). An error
response to a write is an imprecise fault: the store has retired, so it goes to
the write-error record (``WERR_*``) with its sequence number and PC, and causes
no rollback.

Register-file port (west)
-------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Description
   * - ``rf_rd_valid``
     - out
     - 1
     - Read of the old value of a register.
   * - ``rf_rd_reg``
     - out
     - 5
     - Register read.
   * - ``rf_rd_data``
     - in
     - 256
     - Value of ``rf_rd_reg``, one cycle after ``rf_rd_valid``.
   * - ``rf_wr_valid``
     - out
     - 1
     - Register write pulse.
   * - ``rf_wr_reg``
     - out
     - 5
     - Register written.
   * - ``rf_wr_data``
     - out
     - 256
     - The whole new value.
   * - ``rf_wr_restore``
     - out
     - 1
     - The write is a restore of a rollback, not a load writeback.

Every load writes its register once, with all eight elements. Writes to one
register happen in sequence order. Before writing a load's register the LSU
reads its old value on ``rf_rd_*`` and saves it in the history buffer. The read
happens at least one cycle before the write. The register file returns the
value as it stands after every write before the read.

Refetch port (west)
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Description
   * - ``refetch_valid``
     - out
     - 1
     - One-cycle pulse: refetch from ``refetch_pc``.
   * - ``refetch_pc``
     - out
     - 48
     - PC of the faulting operation F.
   * - ``refetch_seq``
     - out
     - 8
     - F.
   * - ``refetch_cause``
     - out
     - 2
     - 0 TLB fault, 1 L1 read error, 2 ordering violation.
   * - ``refetch_head_seq``
     - out
     - 8
     - ``head_seq``: every operation older than it is resolved and can be
       retired.

An operation is resolved when it can no longer fault: its translations came
back without fault, every bank has checked it against older stores for
ordering, and for a load its data came back without error and its register
write has been issued. ``refetch_head_seq`` moves over resolved operations in
order and never moves back, except to F at a rollback.

AXI4-Lite slave (north, ``aclk``)
---------------------------------

Ports ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``,
``axi_awprot[2:0]``, ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``,
``axi_wstrb[3:0]``, ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``,
``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``, ``axi_arprot[2:0]``,
``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]`` and ``axi_rresp[1:0]``,
with the AXI4-Lite rules. The prot inputs are ignored. The slave takes a write
when both address and data are valid and raises ``awready`` and ``wready``
together for one cycle; ``bvalid`` follows. It takes one read at a time. A read
and a write may be in progress together. Address bits 1:0 are ignored. A write
acts only on the bytes whose strobe is set. An unmapped address gives SLVERR
(``2'b10``) and reads zero; a mapped one gives OKAY. A write to a read-only
field is ignored.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - ``0x4C535501``
   * - 0x04
     - ``CTRL``
     - RW
     - bit 0 ``COUNT_EN`` (reset 1): counters run. Reset by ``aresetn``.
   * - 0x08
     - ``STATUS``
     - RO, W1C
     - bit 0 ``FAULT`` (W1C): the fault record holds a rollback. bit 1
       ``WERR`` (W1C): the write-error record holds an imprecise fault. bit 2
       ``ROLLBACK`` (RO): a rollback is in progress. bit 3 ``IDLE`` (RO): every
       accepted operation has left the operation table (resolved, and for a
       store all its write responses returned). Responses to squashed
       operations may still be outstanding.
   * - 0x0C
     - ``FAULT_INFO``
     - RO
     - bits 7:0 seq F, bits 9:8 cause of the last rollback.
   * - 0x10
     - ``FAULT_PC_LO``
     - RO
     - PC bits 31:0.
   * - 0x14
     - ``FAULT_PC_HI``
     - RO
     - PC bits 47:32 in bits 15:0.
   * - 0x18
     - ``FAULT_ADDR_LO``
     - RO
     - Address bits 31:0: for a TLB fault the page's VA (bits 11:0 zero), for
       a bank fault the line's PA (bits 5:0 zero).
   * - 0x1C
     - ``FAULT_ADDR_HI``
     - RO
     - Address bits 47:32 in bits 15:0.
   * - 0x20
     - ``WERR_INFO``
     - RO
     - bits 7:0 seq of the store, bits 9:8 bank.
   * - 0x24
     - ``WERR_PC_LO``
     - RO
     - PC bits 31:0 of the store.
   * - 0x28
     - ``WERR_PC_HI``
     - RO
     - PC bits 47:32 in bits 15:0.
   * - 0x2C
     - ``OPS``
     - RW
     - Operations accepted while ``COUNT_EN``. A write replaces the count
       only in the bytes whose strobe is set.
   * - 0x30
     - ``ROLLBACKS``
     - RW
     - Refetches raised while ``COUNT_EN``. A write replaces the count only
       in the bytes whose strobe is set.

Bits not listed read as zero, and writes to them are ignored. In ``OPS`` and
``ROLLBACKS`` the bytes whose strobe is clear go on counting during a write,
so a write with no strobe set changes nothing.

The fault record is written at the refetch, so it holds the final F. The
write-error record is written, and ``WERR`` set, 5 cycles after the error
response is taken, later while a refetch or an earlier error reads the PC
table. A later record overwrites an earlier one. A W1C write and a new record
in the same cycle leave the bit set. The records, ``STATUS.FAULT``,
``STATUS.WERR`` and the counters live in the ``clk`` domain and keep their
values through ``aresetn``.

Rollback
--------

A fault is a TLB fault response, an L1 read error response, or an ordering
violation (a store line reaching a bank after a younger load to a word of it
had read). The oldest fault by age is taken; its operation is F. F and every
younger operation are squashed.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 0
     - Fault seen at the pins (``tlb_rsp_*`` or ``l1_<n>_rsp_*``), or an
       ordering violation found in a bank.
   * - 1
     - Bank fault register, or the top's TLB fault register.
   * - 2
     - Oldest-select register in the top. ``issue_ready`` is low from here.
   * - 3
     - Bank squash-input register. The top flushes its steering queues.
   * - 4
     - Every bank entry of F or younger is invalid.

From edge 5 on, no L1 request, return beat or load register write of a
squashed operation is newly raised at a port. A request already presented
completes, and its response is dropped.

Restore. The history buffer restores every register written by a load of F or
younger, youngest load first, one register per cycle, on ``rf_wr_*`` with
``rf_wr_restore`` high. The value restored is the one the register held before
that load wrote it. The history read takes at most four cycles from its address
register to the restore register. Each replacement of F holds the restore for
one cycle. The first restore is raised by edge 7 of the last fault that
replaced F before it. A register written by edge 3 of the first fault that
squashes its load is due from edge 7 of that fault, and while a register is
due a restore is raised in every cycle except one for each replacement of F.
While restores are due, no load writeback is raised.

Refetch. After the last restore, loads older than F complete and write back.
``refetch_valid`` is raised once ``refetch_head_seq`` has reached F, so every
older operation is resolved and has written its register, and never before
edge 5 of the fault, so the squash is held until every bank has dropped the
return beats of squashed loads. The core then re-issues from ``refetch_pc``,
and the next operation accepted gets F. At ``refetch_valid`` the issue stage
drops any operation it is offering, the one exception to the valid rule, and
offers again from ``refetch_pc``.

Nested faults. A fault older than F that arrives before the refetch replaces F;
the restore goes on down to the new F, and only one refetch is raised, for the
oldest F. A fault of a squashed operation is dropped.

What meets on one address or resource
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A load and an older store on one element
     - The load returns the store's data. If the store's line is already in
       the bank when the load reads, it is forwarded; otherwise the store's
       arrival is an ordering violation at the load, and the load is
       re-executed after a rollback.
   * - A store reaching a bank after a younger load read a word of it
     - Ordering violation at the oldest such load (cause 2).
   * - Two stores to one word
     - Written in sequence order. L1 sees the younger last.
   * - Stride-zero store
     - Only element 7 is written.
   * - Two faults in one cycle
     - The older wins. The younger is squashed with it.
   * - A fault during a restore
     - Older than F: it replaces F and extends the restore. Younger: dropped.
   * - Two loads writing one register
     - The younger is held at issue until the older's write is issued, so the
       writes happen in sequence order.
   * - A TLB tag or L1 tag whose operation was squashed
     - Busy until its response returns; the response is dropped.
   * - A write error on a store that has retired
     - Recorded in ``WERR_*``; no rollback, no refetch.
   * - An AXI4-Lite access during ``rst_n`` or ``aresetn``
     - Not accepted (ready low). The first access in the cycle after the reset
       ends is accepted normally.
   * - Read and write of one AXI4-Lite register together
     - The order is free; each sees the register either before or after the
       write.

Throughput
----------

A unit-stride operation whose base is a multiple of 16 bytes is two beats; one
whose base is not is three. The LSU takes one operation per cycle and hands up
to two beats per cycle to the banks. The throughput figure of a stream is the
number of 16-byte beats that its operations touch, divided by the cycles from
the first operation taken to the last one resolved.

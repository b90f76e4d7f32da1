Bank partition interface
========================

``lsu_bank`` is hardened once and placed four times as ``u_bank0`` to
``u_bank3``. Every port on its west side is registered inside the bank and
driven from, or captured into, a register in the top, so no combinational path
crosses the bank edge. The east side carries the bank's L1 fabric port, which
the top passes to ``l1_<n>_*`` through port buffers only. The sizing parameter
``LSU_ENTRIES`` (16, from the trial synthesis in the runs) is set in
``lsu_defs.vh`` and never overridden.

West side
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - Core clock and synchronous reset.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - Scan shift enable and the bank's two chains.
   * - ``disp_valid``
     - in
     - 1
     - A beat from the top's steering queue.
   * - ``disp_credit``
     - out
     - 1
     - Pulse: one place in the bank's 4-beat input buffer is free again. The
       top starts with 4 credits.
   * - ``disp_seq``
     - in
     - 8
     - Sequence number of the operation.
   * - ``disp_store``
     - in
     - 1
     - Store beat.
   * - ``disp_first``, ``disp_last``
     - in
     - 1, 1
     - First and last beat of the line. The first allocates an entry.
   * - ``disp_line``
     - in
     - 34
     - ``PA[39:6]``.
   * - ``disp_beat``
     - in
     - 2
     - Beat within the line, ``PA[5:4]``.
   * - ``disp_mask``
     - in
     - 4
     - Words of the beat that the operation touches.
   * - ``disp_data``
     - in
     - 128
     - Store data of those words.
   * - ``disp_reg``
     - in
     - 5
     - Destination register of a load.
   * - ``disp_elem``
     - in
     - 12
     - For each word ``w`` of the beat, bits ``3*w+2 : 3*w`` give the element
       number it belongs to.
   * - ``ret_valid``
     - out
     - 1
     - A load beat returned to the top.
   * - ``ret_credit``
     - in
     - 1
     - Pulse: one place in the top's 4-beat return buffer for this bank is free
       again. The bank starts with 4 credits.
   * - ``ret_seq``, ``ret_reg``, ``ret_mask``, ``ret_elem``
     - out
     - 8, 5, 4, 12
     - As on ``disp_``, for the beat returned.
   * - ``ret_data``
     - out
     - 128
     - Load data; only the words in ``ret_mask`` are meaningful.
   * - ``fault_valid``
     - out
     - 1
     - The bank fault register holds a fault. Level: it stays until a squash
       at or older than its sequence number clears it, or an older fault
       replaces it.
   * - ``fault_seq``, ``fault_cause``
     - out
     - 8, 2
     - The oldest fault in the bank: cause 1 L1 read error, 2 ordering
       violation.
   * - ``fault_line``
     - out
     - 34
     - ``PA[39:6]`` of the faulting line, for the fault record.
   * - ``checked_seq``
     - out
     - 8
     - ``sent_seq`` as the bank received it, once every line sent before it
       has passed the ordering check.
   * - ``credit_load``, ``credit_store``
     - out
     - 1, 1
     - Pulse: one load or store entry is free again.
   * - ``drain_valid``, ``drain_seq``
     - out
     - 1, 8
     - The oldest live store entry in the bank, waiting to drain or for its
       write response.
   * - ``werr_valid``, ``werr_seq``
     - out
     - 1, 8
     - Pulse: a write of this store got an error response (imprecise fault).
   * - ``squash_valid``, ``squash_seq``
     - in
     - 1, 8
     - Squash of F = ``squash_seq`` and every younger operation, held until
       the refetch.
   * - ``head_seq``, ``base_seq``, ``sent_seq``
     - in
     - 8, 8, 8
     - The top's pointers.

Credits. The top reserves a load-queue or store-queue entry for each line at
dispatch, so a first beat always finds a free entry. The bank returns exactly
one ``credit_load`` or ``credit_store`` for every line whose first beat reaches
it: when the entry is freed, or at once when the beat is dropped. The top takes
back the credit of a line only when it flushes the line with no beat sent.

Squash. The squash-input register takes ``squash_valid`` and ``squash_seq`` at
edge 3. At edge 4 every entry whose age is at or above F's is cleared, the
fault register is cleared if its fault is F or younger, and every beat in the
bank's pipeline of F or younger is dropped. While the squash is held, arriving
beats of F or younger are dropped, and their first beats return their credit at
once. A cleared load entry whose L1 read is still out stays busy until the
response returns and is dropped, and only then returns its credit.

Loads. Each load beat is matched against the store queue. For each word the
youngest store older than the load that wrote it is taken. Words covered by
stores are read from the store data buffer, one read for each store involved;
the rest come from an L1 read of the beat. The beat is returned on ``ret_``
once all its words are in. The entry is freed when all beats of its line are
returned.

Stores. Store beats are written to the store data buffer at row
``entry * 4 + beat``. A store drains once older than ``head_seq``, oldest
first, one write per beat. Its entry is freed when the last write response has
returned. Once every write of a store is queued towards L1, the store no
longer forwards, and a later read of its words queues behind those writes on
the same port. Otherwise an older store still waiting for its response could
forward its data after a younger store to the same word had been freed, and
the load would read the older value (found by the message model).

Ordering. An arriving store beat is checked against every younger load of the
same line that has already read (L1 request raised or forwarded) a word that
the store beat writes. A hit is an ordering violation at the oldest such load. ``checked_seq`` never
passes a load before a violation at that load is in the fault register, so the
top sees the fault no later than it sees the load checked.

East side
---------

``l1_req_valid``, ``l1_req_ready``, ``l1_req_write``, ``l1_req_addr[35:0]``,
``l1_req_data[127:0]``, ``l1_req_mask[15:0]``, ``l1_req_tag[7:0]``,
``l1_rsp_valid``, ``l1_rsp_ready``, ``l1_rsp_tag[7:0]``,
``l1_rsp_data[127:0]`` and ``l1_rsp_error``, as ``l1_<n>_*`` in the interface
document. The tag is ``{write, entry[4:0], beat[1:0]}``. The response inputs
are captured straight into bank registers; an error response to a read goes
straight into the fault register.

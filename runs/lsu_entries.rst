Trial synthesis and the choice of LSU_ENTRIES
=============================================

The plan sets ``LSU_ENTRIES`` after the first synthesis of both levels, to the
value in 16 to 32 that brings the whole design nearest 107,000 cells. We
synthesized the bank at 16, 24 and 32 entries with the project's synthesis
(``make synth-bank`` in three copies of the tree, commit ca45b58 with only
``lsu_defs.vh`` changed), and the top's own logic once, with the bank as a
black box:

.. list-table::
   :header-rows: 1

   * - Level
     - ``LSU_ENTRIES``
     - Cells
     - Scan flops
     - Four banks and the top
   * - bank
     - 16
     - 33,109
     - 7,541
     - 186,541
   * - bank
     - 24
     - 42,557
     - 9,407
     - 224,333
   * - bank
     - 32
     - 51,860
     - 11,255
     - 261,545
   * - top, own logic
     - 16
     - 54,105
     - 14,730
     -

Each pair of entries costs about 1,180 cells. At 16 entries the design is
still 74% over the planned 107,000, so 16, the nearest accepted value, was
set in ``lsu_defs.vh``. The workload reaches 1.75 beats per cycle at 16 (bench
run, commit 6660226), so the throughput requirement holds there too.

The excess over the plan comes from structures the plan's estimate left out:
about 4,500 bank flops of pipeline and buffers beside the entries (input
buffer, merge slots, return queue, L1 request queue), and in the top the
return images (16 x 256 bits) and store data slots (8 to 10 x 256 bits) that
hold a load's data and a store's data while their lines are in flight. The
top's size is listed as open in the sign-off pending list.

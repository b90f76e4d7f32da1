Build of 12c7c11: the top's new clock stage and the ECO stage's extraction
==========================================================================

The machine came with an empty build folder. ``make signoff THREADS=10``
started on a clean clone of 865211a at 15:31. The bank's stages read nothing
that 12c7c11 changes, and the clone was moved to 12c7c11 while the bank's
views were written, before the top's synthesis began, so the top's stages ran
on its clock stage: ``hold_margin`` 4 ps and the parents of leaf copies split
(``clock_copy_limit`` 3, ``runs/top_hold_buffers.rst``). At the start of the
top's detailed routing the run was stopped and started again as ``make signoff
THREADS=14`` on 13bc1d2 (whose changes touch only the ECO stage), so that the
router had 14 threads; every earlier stage was up to date and was kept.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - bank synthesis, floorplan, placement, scan
     - 22 s, 24 s, 361 s, 6 s
     - 31,298 cells at synthesis, as before
   * - bank clock tree, global routing
     - 283 s, 477 s
     - passed
   * - bank detailed routing
     - 3,817 s (64 min, 10 threads)
     - passed (102 minutes on 12 threads on b58af8a)
   * - bank final, GDS, views
     - 105 s, 7 s, 139 s
     - passed; the bank from an empty folder to its views took 87 minutes
   * - top synthesis, floorplan
     - 35 s, 58 s
     - 48,970 cells (44,141 RVT, 565 LVT, 4,264 SLVT), 14,314 scan flops, 214
       clock gates, as on 3a09d8c
   * - top placement, scan
     - 397 s, 8 s
     - 51,980 cells after placement
   * - top clock tree
     - 1,672 s (28 min)
     - four parents split; 4,486 endpoints repaired with 3,788 hold buffers
       (9,303 on 3a09d8c); setup -33.5 ps (TNS -38.4 ps) at SS, hold +4.2 ps
       at SS and +2.5 ps at FF; 61,102 cells, 11,021 um2, 76.7%
   * - top global routing
     - 2,185 s (36 min)
     - no overflow (M3 at 40.7% of its resource, the most used layer);
       705 slew buffers on 342 nets; ``grt: round 1, setup WNS -10.8 ps, hold
       WNS -5.2 ps``, ``grt: round 2, setup WNS 5.4 ps, hold WNS 2.4 ps``;
       setup +5.4 ps at SS, hold +7.7 ps at SS and +2.4 ps at FF; 62,432
       cells, 11,172 um2, 76.9%
   * - top detailed routing
     - 8,992 s (2 h 30 min, 14 threads; 4 h 12 min on 3a09d8c)
     - markers after iterations 0 to 8: 31,665, 6,178, 4,808, 281, 58, 17,
       13, 13 and 0; ``route: 0 router violations after 12 iterations``
   * - top ECO stage
     - started 21:06 on 14 threads
     - extracted in its own session; before the edits setup -37.7 ps (TNS
       -709.5 ps) at SS, hold -10.1 ps at SS and -14.4 ps at FF on the
       extracted wires (43 ps of setup below global routing's +5.4 ps, 76 ps
       on 3a09d8c); 238 slew buffers, setup repaired to +10.0 ps, 1,327 hold
       buffers to +3.0 ps; 1,566 cells added, 123 resized, 32 moved, 3,311
       nets to route again, no kept net with new guides; the first routing
       pass stopped on DRT-1231 at ``u_tlb_port.response_ppn[10]_reg/SE`` and
       the second, with 5 more nets, read 32,856 markers after its first
       iteration, and was running when this record was written

The clock stage's tree lines:

.. code-block:: text

   tree: clkbuf_3_2__f_clk_regs had 12 buffers, 4 of them leaf copies, now 6 and 6 under clkbuf_parent_0
   tree: clkbuf_3_3__f_clk_regs had 11 buffers, 3 of them leaf copies, now 5 and 6 under clkbuf_parent_1
   tree: clkbuf_3_4__f_clk_regs had 17 buffers, 8 of them leaf copies, now 8 and 9 under clkbuf_parent_2
   tree: clkbuf_0_u_dispatch.i_clk had 5 buffers, 3 of them leaf copies, now 2 and 3 under clkbuf_parent_3
   tree: clkbuf_delay_clk, 3 delay buffers, the first BUFx4_ASAP7_75t_R, slow -5.0, fast +8.5 ps after legalizing
   tree: slow, registers of clk 655.0 ps, of aclk 672.8 ps, of the banks 659.7 ps routed
   tree: fast, registers of clk 365.7 ps, of aclk 350.0 ps, of the banks 357.1 ps routed

Against 3a09d8c (``runs/release_3a09d8c.rst``) the stage leaves 5,515 fewer
hold buffers and 3,942 fewer cells, and setup after it is 54.6 ps better;
global routing needed two repair rounds instead of three and ended at
+5.4 ps of setup against +14.7 ps, with 4,222 fewer cells. A trial of the
same clock stage in a second clone, on bank views written from the bank's
clock tree database (``BANK_VIEW_STAGE=4_cts``), split the same four parents
and ended at -2.9 ps of setup (TNS -6.5 ps) with 4,215 hold buffers.

Bank sign-off
-------------

``signoff run signoff/lsu_bank.toml -j 2`` on this build's bank, beside the
top's stages:

.. code-block:: text

   figures: ... setup_slack_ns=0.006041 hold_slack_ns=0.007801 timed_endpoints=31356 ...
   SIGNOFF PASS lsu_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

The figures equal those of the clean builds of b58af8a, f3033c8 and 768b80e,
though the detailed routing here had 10 threads. The lock item had nothing to
compare in the clone's folder and is counted as not applicable there.

The ECO stage on the routed bank
--------------------------------

``make eco-bank THREADS=4`` ran in a third clone on a copy of this build's
routed bank, as a trial of the stage's mechanics (the bank's final stage does
not read it). On 12c7c11, whose editing session extracted the routed database
itself, the bank's edits added 57 hold buffers and nothing else moved:

.. code-block:: text

   eco: 57 cells added, 0 removed, 0 resized, 0 moved
   eco: 114 nets to route again, 0 of them with markers
   eco: 0 of 36873 nets with kept wires had new guides and route again
       Completing 30% with 633508 violations.
       Completing 100% with 1635716 violations.
   Error: checkConnectivity break, net l1_rsp_data[62]
   eco: 5_2_eco stopped on 2090 broken nets (build/lsu_bank/5_2_eco_broken_1.txt); routing pass 1 again

A routing pass over the same routed database in a session that did not
extract, with no edit, found 499 violations at 30% of its first iteration; it
was then stopped. So the extraction in the editing session broke the kept
wires: it rewrites the wires that it reads and drops the router's patches, as
the final stage's comment already said of the final database. The top of
3a09d8c ran the same sequence when its router stopped on ``rf_rd_data[179]``.
The new pass that ``scripts/eco_route.sh`` started on the 2,090 named nets
was stopped by hand, since its session read the same broken wires; the script
then ended the stage as it should, with no broken net named in the killed
pass's output:

.. code-block:: text

   eco: 5_2_eco_retry_1 failed without a broken net to route again (see build/lsu_bank/logs/5_2_eco_retry_1.out)

On 13bc1d2 the stage extracts in a session of its own
(``flow/lib/eco_extract.tcl``) and the editing session reads that SPEF. The
same 57 buffers and 114 nets then gave:

.. code-block:: text

   slow   setup wns      6.3 tns         0.0   hold wns     3.0 tns       0.0 ps
   fast   setup wns     60.2 tns         0.0   hold wns     4.6 tns       0.0 ps
       Completing 30% with 537 violations.
       Completing 80% with 1243 violations.

Bank run 12: the clean build, signed off
========================================

Run 12 is the bank half of ``make signoff THREADS=12`` on a clean clone of
commit 768b80e, started with an empty build folder. It is the first bank
built from the synthesis of commit da57fe8 (memories mapped to flops before
the memory pass, FSM encodings kept) and with the core sized for the routed
cells. The other changes against run 11, each from a report line of run 11 or
top run F1:

* the fanout trees of nets with more than 1,024 loads (``scan_en``, ``rst_n``)
  take tiles of 8 above their first level, for the 457 ps of slew on
  ``scan_en``'s upper level;
* repair on global routes aims 25% below the slew limit, for the 297 pins that
  extraction put over it;
* ``fault_valid``, ``fault_seq``, ``ret_valid`` and ``ret_seq`` get 980 ps
  outside instead of 706, so their registers stand at the pins, for the top's
  oldest-select and return-slot paths;
* the views stage writes the mean register arrival for the top's tree.

A first start of this build (commit 3fb8fd5) gave every net of more than 64
loads the small upper tiles. Its global routing ended at -15.1 ps on the
``fault_line`` registers: the ``l1_rsp_tag`` inputs crossed two tree levels on
each of their two nets where run 11 had one, and that path lost 60 ps (from
+33.1 ps on run 11's global routes). It was stopped in detailed routing, and
commit 768b80e keeps data nets at one level.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 31
     - 31,298 cells
   * - floorplan
     - 32
     - core 144.774 x 78.300 um, die 149.094 x 82.620 um
   * - placement
     - 481
     - ``scan_en`` tree of 274 buffers in 3 levels
   * - clock tree and repair
     - 403
     - 3,213 hold buffers; setup -28.3 ps, hold +6.2 ps on placement parasitics
   * - global routing and repair
     - 820
     - no overflow; setup +12.9 ps, hold +5.4 ps after three rounds
   * - detailed routing
     - 5,689
     - 11,724 markers after iteration 0, none after iteration 7
   * - final, GDS, views
     - 391
     - setup +6.3 ps at slow, hold +3.0 ps at slow and +4.6 ps at fast

The detailed routing ran beside a trial of the top and a CI run, so 15 cores
carried up to 22 threads, and it took longer than run 11's 90 minutes on 6.

.. code-block:: text

   grt: round 1, setup WNS -13.9 ps, hold WNS -4.1 ps
   grt: round 2, setup WNS 13.5 ps, hold WNS -6.9 ps
   grt: round 3, setup WNS 12.9 ps, hold WNS 5.4 ps
   Start 0th optimization iteration.   Completing 100% with 11724 violations.
   Start 3rd optimization iteration.   Completing 100% with 60 violations.
   Start 7th stubborn tiles iteration. Completing 100% with 0 violations.
   route: 0 router violations after 8 iterations

The views stage measured the mean register arrival from ``clk`` with no
driving cell: 302.6 ps at slow, 218.2 ps at typical and 169.0 ps at fast.

Sign-off
--------

``signoff run signoff/lsu_bank.toml --record`` on the clean build (4 jobs,
25 minutes, beside the top's clock stage) failed only on two pending rows
under which nothing failed any more, ``lsu_bank:electrical`` and
``lsu_bank:rtl``:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 829 s
           fail pending/*: nothing fails under the pending row lsu_bank:electrical: remove the row
   PASS  slack        36 of 36 items passed, 830 s
   PASS  ir           2 of 2 items passed, 1038 s
   FAIL  rtl          6 of 7 items passed, 1205 s
           fail pending/*: nothing fails under the pending row lsu_bank:rtl: remove the row
   PASS  clocks       10 of 10 items passed, 1337 s
   SIGNOFF FAIL lsu_bank (not signed off): 24 passed; failed: rtl, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 12
   * - setup at SS, extracted
     - +0.5 ps
     - +6.0 ps
   * - hold at FF, extracted
     - +3.5 ps
     - +7.8 ps
   * - pins over the slew limit at SS
     - 297, worst 489 ps
     - none
   * - RTL registers without a partner
     - 239
     - none, rtl passes
   * - IR drop, VDD / VSS (limit 1.0%)
     - 0.90% / 0.86%
     - 0.79% / 0.83%
   * - power
     - 25.0 mW
     - 24.7 mW
   * - clock-pin slew at typical (limit 60 ps)
     - 57.9 ps
     - 56.2 ps
   * - port-register skew at SS
     - 25.5 ps
     - 28.6 ps
   * - utilization (``make check-utilization-bank``)
     - 63.2%
     - 55.8%
   * - SLVT share (``make check-slvt-bank``)
     - 6.8%
     - 7.0%
   * - die
     - 141.21 x 78.30 um
     - 149.09 x 82.62 um

The two rows and the utilization row were removed from ``signoff/pending``,
and the run was started again on the same files (4 jobs, 25 minutes):

.. code-block:: text

   SIGNOFF PASS lsu_bank: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

The project's own bank checks on the same build, run by make in the clean
clone: ``check-floorplan-bank`` and ``check-floorplan-bank-scan`` pass (7,357
scan flops, both chains stitched), ``scan-sim-bank`` passes (two chains of
3,679 and 3,678 flops, 0 wrong bits), and ``test-scan-sim-bank`` rejects the
cut chain.

.. image:: bank_run12.png

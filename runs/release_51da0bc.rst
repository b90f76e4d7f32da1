Top of 51da0bc: the write-error holders folded, the banks balanced midway
========================================================================

The release clone of the last session, with its build folder, moved from
a66f382 to 51da0bc. The top's RTL changed in ``lsu_squash`` (f48fe5c,
51da0bc) and its clock stage in ``flow/lsu_top/tree.tcl`` (f3015a3); the
bank's sources did not change, so make kept the whole bank and rebuilt the
top from its synthesis with ``THREADS=14``, one make call per stage. The
ECO stage was left out, as on the last three builds. The release clone was
moved on to fad1bcd (documents only) before the sign-off run, and to e189b45
for the rect-only patch stage.

The paths from the banks' write-error pins into base_seq
--------------------------------------------------------

The write-error record needs ``base_seq`` held at the pending error and at
the error whose PC read is in flight. 9b4c8a3 made the second an eighth
holder of the all-pairs select. f48fe5c folds both into one register,
``werr_hold``, loaded every cycle with the oldest of the inputs' error, the
pending one and the one being read, so the select has seven holders again:
``head_seq``, four ``drain_seq``, the inputs' ``werr_seq`` and ``werr_hold``.
A register chosen from the pending and reading registers alone, without the
inputs, misses the pending error's first cycle: with that change the
``werr`` run stops on the new assertion (``werr_hold`` valid and no younger
than a pending or reading error) at 293 ns. With f48fe5c all 12 runs pass,
and built with Verilator's ``--assert`` seeds 1 to 5 pass too.

The first run of this session started from f48fe5c and was stopped in its
clock stage, since its synthesis netlist had made the path longer, not
shorter. 51da0bc then compares each pair that holds the inputs' error for
all four banks' ``werr_seq`` and lets ``werr_first`` (the lowest bank with
``werr_valid``) choose the result beside the compares, where the
``werr_seq_in`` multiplexer had stood in front of them. A yosys equivalence
run (``equiv_simple -seq 2``, ``equiv_induct``) proves its ``lsu_squash``
equal to f48fe5c's on every output and register.

Worst data arrival into ``base_seq`` at SS with an ideal clock and no wires,
in the top's synthesis netlist (the bank pins from the bank's slow view,
from about 135 to 163 ps) and in ``lsu_squash`` alone
(``scripts/squash_paths.sh``, inputs at 0 ps):

.. code-block:: text

                              top synthesis          lsu_squash alone, ABC at
                                                     1000 ps          500 ps
                              werr_valid werr_seq   valid   seq      valid  seq
   8e81df6  seven holders       891.6    814.5      693.7   644.8    503.2  458.3 ps
   e50f26a  eight holders       826.6    761.8      684.9   619.0    499.6  460.4 ps
   f48fe5c  werr_hold           901.1    825.3      833.7   778.5    499.4  482.0 ps
   51da0bc  per-bank compares   584.2    858.4      372.3   630.3    309.6  523.7 ps

The top's ``abc_delay`` (1000 ps) changes sizes and flavours, not the cells
that ABC maps: at 750 and 850 ps the f48fe5c netlist had the same 48,796
cells and 831.4 and 892.4 ps from ``werr_valid``. Below the target ABC maps
for area, so netlists of much the same select differ by tens of ps: e50f26a,
with eight holders, reads 65 ps shorter from ``werr_valid`` than 8e81df6 with
seven.

So from ``werr_valid`` the path is 307 ps shorter than with seven holders
at 8e81df6, and from ``werr_seq`` it is 44 ps longer: each ``werr_seq`` bit
now starts twelve 8-bit compares, and the bank choice, an AND-OR of four,
follows them.

On the routed tops, extracted, at SS (``probe16/werr.tcl``: the worst path
from each pin group into ``base_seq``, the pin's arrival, the path from the
pin, and the slack):

.. code-block:: text

                     0f2a05b (eight holders)               this build
   from werr_valid   878.0 ps, 888.5 ps path, -62.5 ps     863.1 ps, 503.0 ps path, +359.6 ps
   from werr_seq     929.4 ps, 726.6 ps path, +48.1 ps     914.5 ps, 807.0 ps path, +10.3 ps

The worst path through the write-error pins went from -62.5 ps to +10.3
ps. The ``werr_seq`` path is 80 ps longer than on 0f2a05b: the pin drives
24.9 fF (the compares' inputs) with a 164.9 ps slew, against 21.8 fF and
142.3 ps there, and repair left it, since it meets. No routed seven-holder
figure from ``werr_seq`` was kept (b76b95b's worst path from the banks was
``u_bank0/werr_valid`` at -51.6 ps).

The clock stage's balance
-------------------------

f3015a3 makes ``tree.tcl`` count every clock arrival midway between its
early and late edges, as the budgets and sign-off do. The tree lines:

.. code-block:: text

                                0f2a05b                 this build
   slow  bank clk pins          382.8 ps                360.6 ps
         top registers          536.0 ps                515.6 ps
         trunk chain fit        +5.1 ps                 -2.5 ps
   fast  bank clk pins          216.9 ps                204.2 ps
         top registers          304.7 ps                292.7 ps
         trunk chain fit        -11.6 ps                -15.6 ps

On extracted wires, midway between early and late, the banks' registers
(clk pin plus the view's insertion) against the top's register mean
(``probe16/bal.tcl``):

.. code-block:: text

                 0f2a05b      this build
   slow          +14.7 ps     -22.7 ps   (register mean 638.2 / 655.2 ps)
   fast          +19.0 ps      -5.7 ps   (register mean 356.2 / 365.0 ps)

The banks now come before the top's registers at both corners, by more than
the change of measure alone (about 14 ps at slow and 8 ps at fast): at slow
the bank pins came 20.4 ps earlier and the register mean 17.0 ps later than
on 0f2a05b.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - top synthesis, floorplan, placement, scan
     - 44 s, 67 s, 458 s, 10 s
     - 49,439 cells (14,333 scan flops); 52,363 cells placed
   * - top clock tree
     - 1,490 s
     - setup -61.3 ps at SS (TNS -243.0 ps), hold -64.7 ps at SS on one
       scan link (``u_dispatch.reg_busy[30]_reg/SI``, under a leaf of 16
       loads at 88 ps slew), -43.7 ps at FF; 385 hold buffers
   * - top global routing
     - 1,642 s
     - before repair setup -136.0 ps at SS, hold -67.3 ps at SS and -46.2
       ps at FF; 132 slew violations, 206 buffers; rounds -25.3 / -10.4,
       -25.3 / +3.5, -25.3 / +4.0 ps (setup / hold, 454, 249 and 5 hold
       buffers); at its end setup -25.3 ps at SS, hold +8.9 ps at SS and
       +4.0 ps at FF
   * - top detailed routing
     - 6,987 s (1 h 56 min, 14 threads)
     - markers after iterations 0 to 11: 32,243, 6,315, 4,930, 281, 27, 14,
       14, then 3 from iteration 7 on, all Rect Only on M4 of the trunk
       net ``clkbuf_trunk_5``; 33 GB peak
   * - rect-only patch
     - 2 s
     - one router patch rectangle cut back by 1 nm (below)
   * - top final, GDS
     - 266 s, 21 s; with the patch stage, 300 s for the three
     - 62,451 cells, 11,212 um2; setup -26.3 ps at SS, hold +6.4 ps at SS
       and -7.7 ps at FF in the stage's two-corner session, on extracted
       wires

From synthesis to the first GDS took 10,985 s (3 h 3 min); the patch stage,
the final stage and the GDS again took 300 s.

``top_51da0bc_final.png`` is the final database drawn by
``scripts/layout_boxes.tcl`` and ``scripts/layout_png.py``, run by hand.

The rect-only patch
-------------------

The three markers sit where the trunk's ``trunk_rule`` wire on M4 ends at the
via stack above the input of ``clkbuf_trunk_6`` (84.969, 36.732 um). The wide wire runs from
x = 84.909 um (its 60 nm extension); the router's patch rectangle on the
taper ends at x = 84.908 um, one nanometre beyond it, so the merged shape is
not a rectangle under M4's ``RECTONLY`` rule. Iterations 7 to 11 left it. The
new stage ``patch-top`` (``flow/lib/patch_rect.py``, e189b45) reads the
routing stage's markers, and for each Rect Only marker cuts back the marked
net's patch rectangles that stand out of one of its wide wires by at most
2 nm on one side; the wire is encoded again op for op and must decode the
same but for that rectangle. On this database it cut the one rectangle to
start at x = 84.909 um. A bare ``drt::check_drc`` on the 10 by 15 um box
around it reported no Rect Only marker on either database (it did report 15
markers at the bank pin edge at x = 87.8 um on both, of the kind sign-off's
help calls false), so the stage's effect was seen only in sign-off's
routing check. Given a marker report with one Rect Only marker on the same net
moved to (10.0, 10.0) um, where no patch rectangle lies, the stage stopped
with exit status 1 ("1 Rect Only markers not explained by a patch
rectangle") and wrote no database.

Top sign-off run
----------------

``signoff run signoff/lsu_top.toml --record -j 10`` ran from 08:43 to 09:40
(3,409 s) on the final database of the patch stage, with the pending rows
of 0f2a05b:

.. code-block:: text

   PASS  size, placement, structure, coverage, bench, grid, crossings, design,
         equiv, gatesim, parasitics, corners, power, lvs, macros, rtl, ir,
         routing, mutants, drc, exceptions, constrained, sdc
   OPEN  electrical  fail slew/func/SS: 13 pins over; worst _50766_/B1 0.364 ns,
                          _52519_/B1 0.364 ns (at most 0.32); the same in shift
   OPEN  slack       fail setup/func/SS: -0.026292 ns, u_bank3/checked_seq[0] to
                          refetch_head_seq[6]_reg/D; 85 of 31256 endpoints miss,
                          by 0.6372 ns in all
                     fail hold/func/FF: -0.007701 ns, restore_valid_reg/QN to
                          u_steer.gen_queue_entry[5].elem[6]_reg/SI; 15 of 31256
                          endpoints miss, by 0.02852 ns in all (shift the same)
   FAIL  clocks      fail pending/*: nothing fails under the pending row
                          lsu_top:clocks: remove the row
   FAIL  levels      fail lsu_bank: build/signoff/lsu_bank/report.json says PASS,
                          but changed since: rtl/lsu_squash.v
   OPEN  goals       fail bench_beats_per_cycle: 1.62 (at least 1.7)
   SIGNOFF FAIL lsu_top (not signed off): 23 passed; failed: clocks, levels;
         open: slack, electrical, goals

and wrote to ``runs/signoff.csv``:

.. code-block:: text

   bench_beats_per_cycle=1.62 synth_cells=49439 die_area_um2=85976
   cell_area_um2=11212 wire_length_um=7.8728e+05 power_mw=139.25
   setup_slack_ns=-0.026292 hold_slack_ns=-0.007701 timed_endpoints=64900

Other figures of its report: sign-off's router check found no marker on the
patched database; clock slew 48.4 ps (60.4 ps at TT on 0f2a05b); IR drop
1.40%; mutants 29 of 30 and 17 of 20 in control, the same survivors; setup
at TT +140.4 ps and at FF +209.3 ps; hold +6.4 ps at SS and +1.9 ps at TT.
Against 0f2a05b, setup misses fell from 318 endpoints (-62.5 ps) to 85
(-26.3 ps) and hold misses at FF from 12 (-10.4 ps, TLB inputs) to 15 (-7.7
ps, a scan link among them); slew rose from 11 pins to 13. Not every one of
the 85 setup endpoints was read.

``clocks`` failed on a pending row for an item that now passes (the clock
slew row went in 9c71932), and ``levels`` because the bank's report came
from a66f382, and sign-off counts ``rtl/lsu_squash.v`` among the bank's
sources. The bank's run was therefore made again below.

The first run of the same command, on the final database straight from
detailed routing (three markers), was stopped after 7 minutes for the patch
stage; it had not reached its routing check.

Project checks
--------------

``make signoff THREADS=4 FINAL_INPUT_lsu_top=5_3_patch SIGNOFF_LEVELS=
SIGNOFF_TOP_STAGES="synth-top floorplan-top place-top scan-top cts-top
grt-top route-top patch-top final-top gds-top"`` ran beside the sign-off run
(3,210 s): every stage was up to date, and 42 of 43 items pass (the patch
stage counts as one), among them
both scan shift simulations, utilization (top 37.1%, bank 55.8%), channels
(5.12 um), SLVT (top 7.1%, bank 7.0%), four-state, the withdrawn shape, the
hand-off SDC of both levels and every bad-input case. ``check-flat-timing``
fails in 2 of its 4 runs:

.. code-block:: text

   func   slow  FAIL  setup wns    -40.9 tns    -1243.1   hold wns     6.4 tns       0.0 ps
   func   fast  FAIL  setup wns    196.7 tns        0.0   hold wns    -7.7 tns     -31.0 ps
   shift  slow  pass  setup wns   4494.8 tns        0.0   hold wns    14.3 tns       0.0 ps
   shift  fast  pass  setup wns   4804.8 tns        0.0   hold wns     1.9 tns       0.0 ps

with the worst setup from ``u_bank3/checked_seq[0]_reg`` to
``refetch_head_seq[6]_reg`` (14.6 ps worse than through the bank's view)
and the worst hold from ``restore_valid_reg`` to
``u_steer.gen_queue_entry[5].elem[6]_reg``. On 0f2a05b all four runs
failed (-70.1 ps setup).

The bank's run again
--------------------

``signoff run signoff/lsu_bank.toml -j 6``, in its default folder, on the
same bank build ended in ``SIGNOFF PASS lsu_bank: 27 passed`` in 871 s
(09:56), with the figures of 0a21ac7. ``signoff run signoff/lsu_top.toml
--only levels,clocks,power -j 4 --out build/so-top-levels16`` was started
at 09:58; its power item passed (each bank counted with the 24.26 mW of its
own run), and its clocks and levels items had not ended when this record
was written.

A second ``--record`` run of the top, started at 09:58 to record the verdict
with the new pending rows and the bank's new report, was stopped after 22
minutes so that CI could run on the landing commit; it emptied the top's
default sign-off folder, and the figures above are from the first run's log
and ``runs/signoff.csv``.

CI
--

``.ci/run`` with an empty ``HOME`` on a clean clone of fad1bcd, beside the
top's clock and global routing stages: 19 of 19 steps passed in 1,369 s,
among them ``signoff run --only lock,design,bench,coverage,mutants`` at both
levels (the top's mutants 2 of 2 items) and the bench with four more seeds.
The same on a clean clone of 617d690, with the patch stage and this
record's first form, beside the top's second sign-off run and then its
levels run: 19 of 19 steps in 1,485 s.

Recorded sign-off run with the new pending rows
-----------------------------------------------

Later the release clone, with the same build folder and the
bank's report from the run above, was moved to 1c429ce (documents and the
ECO stage's retry only) and ran ``signoff run signoff/lsu_top.toml --record
-j 10`` from 14:40 (3,442 s; an earlier start at 11:25 was stopped after
13 minutes to leave memory to the ECO trial of
``runs/release_51da0bc_eco.rst``):

.. code-block:: text

   PASS  clocks      16 of 16 items passed
   PASS  levels      1 of 1 items passed
   OPEN  slack       33 of 36 items passed
   OPEN  electrical  11 of 13 items passed
   OPEN  goals       0 of 1 items passed
   SIGNOFF OPEN lsu_top (not signed off): 25 passed; open: slack,
         electrical, goals; not applicable: lock, frozen, antenna, rebuilt,
         faults, record

Slack, slew and the figures it wrote to ``runs/signoff.csv`` are those of
the first run, to the last digit, so the file is unchanged. Routing, LVS,
DRC, IR, equivalence and mutants passed again.

CI on a clean clone of 1c429ce (``.ci/run``, empty ``HOME``), beside that
run: 19 of 19 steps in 1,416 s.

448b2d1 changes a comment in ``rtl/lsu_tlb_port.v``, which the bank's
sign-off counts among its sources, so ``signoff run signoff/lsu_bank.toml
-j 6`` ran again on the same bank build: ``SIGNOFF PASS lsu_bank: 27
passed`` in 1,091 s. CI on a clean clone of 448b2d1: 19 of 19 steps in
1,641 s, beside that run and a bank routing probe.
``signoff run signoff/lsu_top.toml --record -j 10`` then ran again at
448b2d1 on the same build (3,762 s, beside the bank routing probes of
``runs/release_51da0bc_eco.rst``): ``SIGNOFF OPEN lsu_top``, 25 passed,
open slack, electrical and goals, with the same figures.

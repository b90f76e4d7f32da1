Build of b76b95b from an empty folder, without the top's ECO stage
================================================================

The machine came with an empty build folder again. A clean clone of b76b95b
ran ``make signoff THREADS=14`` from 23:06. Every stage of the last record
(``runs/release_12c7c11.rst``) with its ECO stage, final stage, GDS and
sign-off run adds up to more than the eight hours a session allows, so this
build left the top's ECO stage out, to reach a complete sign-off run of the
current design:

.. code-block:: text

   make signoff THREADS=14 FINAL_INPUT_lsu_top=5_route SIGNOFF_LEVELS=lsu_top \
     SIGNOFF_TOP_STAGES="synth-top floorplan-top place-top scan-top cts-top grt-top route-top final-top gds-top"

The bank's sign-off run went beside the top's stages, and the top's with
``--record`` after its GDS.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - bank placement, scan, clock tree, global routing
     - 381 s, 6 s, 258 s, 508 s
     - setup +12.9 ps at SS and hold +5.4 ps on global routes, as before
   * - bank detailed routing
     - 3,124 s (52 min, 14 threads)
     - markers 16,256, 2,619, 1,735, 60, 6, 4, 4 and 0 after iterations 0 to 7
   * - bank final, GDS, views
     - 124 s, 7 s, 149 s
     - setup +6.3 ps at SS, hold +3.0 ps; the bank from an empty folder to its
       views in about 84 minutes
   * - top synthesis, floorplan, placement, scan
     - 40 s, 64 s, 408 s, 9 s
     - 48,970 cells at synthesis, 51,980 after placement, as on 12c7c11
   * - top clock tree
     - 1,560 s
     - the same four parents split and 3,788 hold buffers as on 12c7c11;
       setup -33.5 ps (TNS -38.4 ps) at SS, hold +4.2 ps at SS and +2.5 ps
       at FF
   * - top global routing
     - 1,740 s
     - no overflow; 688 slew buffers on 334 nets; ``grt: round 1, setup WNS
       -9.3 ps, hold WNS -1.8 ps``, ``grt: round 2, setup WNS 10.7 ps, hold
       WNS 3.7 ps``; setup +10.7 ps at SS, hold +8.8 ps at SS and +3.7 ps at
       FF; 62,346 cells, 11,166 um2
   * - top detailed routing
     - 7,940 s (2 h 12 min, 14 threads; 2 h 30 min on 12c7c11)
     - markers after iterations 0 to 7: 31,620, 6,163, 4,764, 216, 14, 8, 8
       and 0; ``route: 0 router violations after 12 iterations``; 32 GB peak
   * - top final, GDS
     - 359 s, 31 s
     - read the routed database (``FINAL_INPUT_lsu_top=5_route``); setup
       -51.6 ps (TNS -1,003.9 ps) at SS, hold -11.2 ps at SS and -15.4 ps
       (TNS -3,619.6 ps) at FF, on extracted wires

Global routing ended 5.3 ps better than on 12c7c11 from the same clock-stage
database. The two runs differ only in thread count for that stage (10 there,
14 here), so global routing and its repair are repeatable only at a fixed
thread count.

Where the top lost its slack
----------------------------

Setup fell 62 ps and fast hold 19 ps between the global routing stage and
extraction. ``scripts/correlate.tcl`` wrote every endpoint's worst path at
both corners from the global routing database (on the global routes it holds)
and from the final database (on its SPEF), and ``scripts/correlate.py``
compared them. Mean changes, extracted minus global routes, in ps:

.. code-block:: text

   slow setup                         count   slack    data  launch  capture
     block pin to register             2697   -32.5    +4.1    -3.1    -29.7
     register to block pin              936   +19.5    +8.0   -32.8     -5.3
     register to register             24162    -3.0    +7.9   -42.3    -34.7
   fast hold
     port to block pin                  556   -37.8    -0.5   -22.6    +14.7
     register to block pin              936   -26.6    +5.4   -17.3    +14.7
     block pin to register             2309   +33.4    +2.8   +11.5    -18.6
     register to register             24625    +0.1    +0.3   -20.3    -21.6

The top's own paths kept their slack on the mean: the register tree came
about 38 ps faster at slow and 21 ps at fast on both ends. At the bank clk
pins the trunk moved by only -4 ps at slow and +13 ps at fast, so every path
across the boundary gained or lost about 33 ps, in the direction that a late
bank gives. The worst setup path adds 49 ps of data delay to that:

.. code-block:: text

   slack GRT -> extracted   data  launch capture
     +14.9 ->  -51.6        +49.3  -23.3  -40.4   u_bank0/werr_valid -> base_seq[4]_reg/D
     +24.2 ->  -15.4         -0.8  -22.6  +16.1   l1_2_rsp_data[20] -> u_bank2/l1_rsp_data[20]   (fast hold)

``scripts/clock_report.tcl`` on the final database, one corner a session, put
the bank pins at 373.7 to 380.6 ps at slow and 222.0 to 226.6 ps at fast,
against 383.7 and 217.5 ps in the clock stage's estimate, and the top's
register mean at 632.5 and 353.8 ps against 655.0 and 365.7 ps. With the
view's insertion (302.6 and 169.0 ps) the banks' registers came 46.5 ps after
the top's at slow and 38.8 ps at fast. Taken from the clock stage's estimate
to extraction, the allowance that ``flow/lsu_top/clock.tcl`` should carry is
15.2 ps at slow and 18.0 ps at fast, not -25.0 and -28.5 ps: the values that
global routes had given. The allowance is set to those values for the next
build, which has not run yet. The same comparison from the clock stage's
estimate to extraction read the mean boundary shift as 16 to 18 ps, which
agrees.

The bank, for comparison, lost 6.6 ps of setup from its global routing stage
to extraction (+12.9 to +6.3 ps at SS); its own tree came 30 ps faster at
slow on both ends, so its register-to-register slack stayed (+2.5 ps on the
mean).

Trial: the clock stage with the new allowance
---------------------------------------------

A second clone at 0913a29 ran the top's clock stage again on this build's
scanned database, with the allowance taken from extraction (15.2 ps at slow,
18.0 ps at fast), 14 threads:

.. code-block:: text

   tree: slow, bank clk pins 383.7 ps, allowance 15.2 ps, bank insertion 302.6 ps, top registers 552.7 ps
   tree: clkbuf_delay_clk, 4 delay buffers, the first BUFx4_ASAP7_75t_R, slow -11.1, fast -20.4 ps after legalizing
   tree: slow, registers of clk 689.4 ps, of aclk 707.3 ps, of the banks 699.9 ps routed
   tree: fast, registers of clk 383.4 ps, of aclk 367.7 ps, of the banks 403.6 ps routed

.. list-table::
   :header-rows: 1

   * - After the clock stage
     - This build (allowance -25.0, -28.5 ps)
     - Trial (15.2, 18.0 ps)
   * - Delay buffers ahead of clk's register tree
     - 3
     - 4
   * - Banks' registers after the top's, in the stage's estimate
     - +4.7 ps slow, -8.6 ps fast
     - +10.5 ps slow, +20.2 ps fast
   * - Hold buffers
     - 3,788
     - 2,541
   * - Setup at SS (TNS)
     - -33.5 ps (-38.4 ps)
     - -3.3 ps (-14.4 ps)
   * - Hold at SS, FF
     - +4.2, +2.5 ps
     - +6.0, +2.5 ps

A chain of buffers ahead of the register tree delays the fast corner about
half as much as the slow one, while the boundary error is about 40 ps at
both, so the fit leaves the banks 10.5 ps late at slow and 20.2 ps at fast.
If extraction moves the trunk and the tree as it did on this build, that is
what the boundary would keep, against 46.5 and 38.8 ps here. The trial's
global routing started at -76.7 ps of setup and -5.9 ps of hold before
repair (this build: -71.1 and -4.6 ps) and, like this build, needed two
repair rounds (209 and 122 hold buffers). It ended without overflow at
+5.6 ps of setup at SS and +6.9 and +3.0 ps of hold at SS and FF, with 62,380
cells and 11,173 um2 (this build: +10.7 ps, +8.8 and +3.7 ps, 62,346 cells).
It was not routed.

Trial: margins on global routes
-------------------------------

A second clone ran the top's global routing stage alone, from this build's
clock-tree database, with a setup margin of 40 ps (15 now), a hold margin of
12 ps and 20 ps of hold uncertainty at the bank clk pins. Its first round's
setup repair took 45 minutes to reach +18.3 ps (1,673 resized, 258 buffers),
hold repair then inserted 4,635 buffers, and the round ended at -5.6 ps of
setup and -5.5 ps of hold. The trial was stopped after 95 minutes in its
second round. Margins on global routes cost more time and hold buffers than a
build can carry, and the boundary error is not in the data wires they
would cover.

A probe that put a 33 ps clock latency on ``u_bank0/clk`` in a global-route
session, to let repair there see the boundary as extraction does, ended in a
segmentation fault in OpenROAD before its first report; it was not taken
further.

``top_b76b95b_final.png`` is the final database drawn by
``scripts/layout_boxes.tcl`` and ``scripts/layout_png.py`` (the recipe of
``make picture``, run by hand so that make would not rebuild the ECO stage
for the final database).

Top sign-off run
----------------

``signoff run signoff/lsu_top.toml --record -j 10`` started at 03:48 on the
final database without the ECO stage, beside the project's own checks
(``make signoff THREADS=4 FINAL_INPUT_lsu_top=5_route SIGNOFF_LEVELS=``,
which found every stage up to date and ran only the checks). Items that had
ended by 04:20 (mutants and DRC came later):

.. code-block:: text

   PASS  size, structure, coverage, bench, design, crossings, equiv, placement,
         grid, gatesim, parasitics, corners, power, macros, rtl, ir, mutants
   OPEN  electrical   fail slew/func/SS: 45 pins over; worst output2277/A 0.3961 ns (at most 0.32)
                      fail slew/shift/SS: the same 45 pins
   OPEN  slack        fail setup/func/SS: -0.05161 ns, u_bank0/werr_valid to base_seq[4]_reg/D;
                           82 of 31218 endpoints miss, by 1.004 ns in all
                      fail hold/func/SS: -0.010039 ns, l1_0_rsp_tag[3] to u_bank0/l1_rsp_tag[3]; 33 miss
                      fail hold/func/TT: -0.013422 ns, l1_2_rsp_data[50] to u_bank2/l1_rsp_data[50]; 209 miss
                      fail hold/func/FF: -0.017102 ns, l1_2_rsp_data[20] to u_bank2/l1_rsp_data[20];
                           543 of 31218 endpoints miss, by 4.53 ns in all
                      (shift: the same hold figures)
   FAIL  lvs          fail pending/*: nothing fails under the pending row lsu_top:lvs: remove the row
   FAIL  routing      fail pending/*: nothing fails under the pending row lsu_top:routing: remove the row

The run ended at 05:05 (1 h 17 min), after a timing audit of the functional
slow corner that alone took 53 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2402 s
         note: the deck ran on 180 of the die's 900 windows; --seed draws others
         note: 81945 markers lie in 19 rules that stock blocks break too, and are not judged
   PASS  levels, goals
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=48970 die_area_um2=85786 core_area_um2=83234 cell_area_um2=11166
            wire_length_um=7.7631e+05 power_mw=142.97 period_ns=1.176 setup_slack_ns=-0.05161
            hold_slack_ns=-0.017102 timed_endpoints=64824 exceptions=4 excepted_endpoints=0
   SIGNOFF FAIL lsu_top (not signed off): 24 passed; failed: routing, lvs; open: slack, electrical

So the routed top of the current RTL is clean in routing and LVS: the router
left no marker, and the pending rows of b58af8a's short were removed after
this run. Static IR drop, from the ``ir`` item's logs: 1.34% on VDD and
1.40% on VSS, as on b58af8a. Every timing miss lies at the bank boundary,
where the clock analysis above puts the banks 39 to 47 ps late. The slew
pins are what the ECO stage's ``repair_design`` on extracted wires is for.

Own checks
----------

.. code-block:: text

   signoff: check-floorplan-bank pass, check-floorplan-bank-scan pass, test-check-floorplan pass
   signoff: scan-sim-bank pass (63 s), test-scan-sim-bank pass (52 s)
   signoff: scan-sim-top pass (758 s), test-scan-sim-top pass (721 s)
   signoff: check-flat-timing FAIL (1017 s, 2 of 4 mode and corner runs)

   flat func   slow  setup wns    -61.8 tns    -2379.5   hold wns     4.3 tns      0.0 ps
   flat func   fast  setup wns    200.2 tns        0.0   hold wns    -9.8 tns    -39.3 ps
   flat shift  slow  setup wns   4516.6 tns        0.0   hold wns    13.9 tns      0.0 ps
   flat shift  fast  setup wns   4814.5 tns        0.0   hold wns     3.8 tns      0.0 ps

   signoff: check-utilization-bank pass (55.8%), check-utilization-top pass (37.2%)
   signoff: check-channels pass (5.12 um), check-slvt-bank pass (7.0%), check-slvt-top pass (7.3%)
   signoff: four-state, check-withdrawn and the bad-input cases of every check pass
   signoff: 39 of 40 items passed

Flat setup ends at ``base_seq[4]_reg`` from ``u_bank0/werr_valid_reg``,
10.2 ps worse than sign-off through the bank's view. Flat fast hold ends in
``u_bank0/u_load_queue.elem_by_beat[615]_reg`` from a return buffer register
of the top, and reads 7.3 ps better than sign-off's worst, which is a port
input into a bank pin.

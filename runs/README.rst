Runs
====

Every run of the physical flow that decided something. ``signoff.csv`` holds
the main figures of the bank's last complete sign-off run, written by
``signoff run signoff/lsu_bank.toml --record``, for the record check. Up to placement, timing
is at the slow corner with placement parasitics and ideal clocks, so hold says
little there. From the clock tree on, clocks are propagated, setup is the slow
corner's and hold the worse of the slow and fast corners, on placement
parasitics after the tree, global-route parasitics after global routing, and
extracted parasitics once routed. Overflow is global routing's, DRC the
router's own markers. Area is the placed cells and macros without taps or
fill, and utilization counts cells, taps and macros over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Block
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - bank, 24 entries
     - placement
     - -1500.9
     - -6,030,229
     - +31.7
     - not run
     - not run
     - 7,581 (58%)
     - ``bank_size.rst``
   * - 2
     - bank, 16 entries
     - placement
     - -1200.5
     - -3,965,014
     - +32.6
     - not run
     - not run
     - 6,012 (58%)
     - ``bank_scan_enable.rst``
   * - 3
     - bank, 16 entries
     - placement
     - -17.0
     - -424.8
     - +16.3
     - not run
     - not run
     - 6,087 (58%)
     - ``bank_scan_enable.rst``, ``placement.rst``
   * - 4
     - top, on run-2 bank views
     - placement
     - -354.9
     - -1,728,729
     - -21.4
     - not run
     - not run
     - 59,755 (82%)
     - ``top_place.rst``
   * - 5
     - bank, clock tree
     - clock tree
     - -90.8
     - -1,164.5
     - +0.8
     - not run
     - not run
     - 6,730 (65.0%)
     - ``bank_clock_tree.rst``
   * - 6
     - bank, macro clock buffers
     - global route
     - -94.2
     - -1,393.0
     - +4.7
     - 0
     - not run
     - 6,686 (64.6%)
     - ``bank_clock_tree.rst``, ``bank_routing.rst``
   * - 7
     - bank, clock gates split
     - clock tree, unrepaired
     - -454.8
     - -39,305.5
     - -58.0
     - not run
     - not run
     - 6,409 (61.9%)
     - ``bank_clock_tree.rst``
   * - 8
     - bank, new RTL
     - global route
     - -69.5
     - -220.5
     - -21.0
     - 0
     - not run
     - 6,538 (65.0%)
     - ``bank_routing.rst``
   * - 9
     - bank, new RTL, repair rounds
     - global route, detailed route running
     - +0.6
     - 0
     - +10.0
     - 0
     - 2,341 after 3 iterations
     - 6,553 (65.1%)
     - ``bank_routing.rst``
   * - 10
     - bank, clock gates copied, wide leaves split
     - final, GDS, sign-off run
     - -11.8
     - -112.8
     - +5.4
     - 0
     - 8 after 5 iterations
     - 5,992 (65.1%)
     - ``bank_clock_gates.rst``, ``bank_signoff.rst``
   * - D5
     - top, run D5's RTL, on the placed bank's views
     - placement
     - -21.6
     - -376.9
     - -21.4
     - not run
     - not run
     - 53,302 cells
     - ``top_legal.rst``
   * - E1
     - top, first tree on D5's RTL, no repair
     - clock tree
     - -376.9
     - -223,432
     - -311.5
     - not run
     - not run
     - 10,800 (83.0%)
     - ``top_clock_tree.rst``
   * - 10 ECO
     - bank, ECO on run 10's routed database
     - routing, crashed
     - not run
     - not run
     - not run
     - not run
     - 1,512,088 after iteration 0
     - not run
     - ``bank_eco.rst``
   * - 11
     - bank, run 10's tree, scan_en repair and setup margin on global routes
     - final, GDS, sign-off run
     - +0.5
     - 0
     - +3.5
     - 0
     - 0 after 9 iterations
     - 6,005 (65.3%)
     - ``bank_run11.rst``
   * - F1
     - top, on bank run 10's final views
     - final, GDS, sign-off run (routed from -138.8 ps on global routes)
     - -187.2
     - -44,247
     - -30.8
     - 0
     - 41,537 after iteration 0
     - 11,793 (84.4%)
     - ``top_route.rst``
   * - 12
     - bank, clean build of 768b80e (``make signoff``, 12 threads)
     - final, GDS, views, sign-off run
     - +6.0
     - 0
     - +7.8
     - 0
     - 0 after 8 iterations
     - 5,972 (58.0%)
     - ``bank_run12.rst``
   * - 13
     - top, clean build of 63283c8 on bank run 12's views (``make signoff``, 12 threads)
     - global routing, stopped by the flow's -20 ps rule; detailed routing started by hand
     - -328.5
     - -4,037
     - +3.0
     - 0
     - 11,747 after iteration 2 (running)
     - 11,699 (82.2%)
     - ``release_63283c8.rst``, ``top_trunk.rst``
   * - 14
     - top, clean build of 55caebf, strip of 86.67 um (``make signoff``, 12 threads)
     - global routing, stopped: the first global route had not removed its overflow after 1 h 41 min
     - -0.7 (clock stage)
     - -1.1 (clock stage)
     - +7.3 (clock stage)
     - not converged
     - not run
     - 11,506 (76.9%, clock stage)
     - ``release_43cbcd5.rst``
   * - 15
     - top, clean build of 43cbcd5 (``make signoff``, 12 threads)
     - global routing passed; detailed routing stopped by the session's end in iteration 1
     - +0.6
     - 0
     - +10.0
     - 0
     - 36,762 after iteration 0
     - 11,727 (77.1%)
     - ``release_43cbcd5.rst``
   * - 16
     - top, clean build of f3033c8 (``make signoff``, 12 threads)
     - routed, final, GDS, sign-off of both levels (bank passes, top fails)
     - -75.6
     - -4,408
     - +0.6
     - 0
     - 34 after 12 iterations
     - 11,727
     - ``release_f3033c8.rst``
   * - 17
     - top, trunk rule trial on early bank views (three rules, 2 threads each)
     - clock tree, then global routing only
     - not read
     - not read
     - not read
     - 0
     - not run
     - not read
     - ``top_trunk_rule.rst``
   * - 18
     - top, clean build of b58af8a from an empty folder (``make signoff``, 12 threads)
     - detailed routing, restarted from its global routes (5 h 25 min); final stage and sign-off run started after it
     - +3.5
     - 0
     - +10.0
     - 0
     - 10 after 12 iterations, all on ``sent_seq[0]`` at a bank pin on M6
     - 11,760 (77.2%)
     - ``release_b58af8a.rst``
   * - 19
     - top, build of 3a09d8c (size and steering changes) on the bank of run 18, 2 threads to the clock tree and 14 after
     - detailed routing (4 h 12 min on 14 threads); the ECO stage stopped in its router; setup and hold are global routing's
     - +14.7
     - 0
     - +10.0
     - 0
     - 0 after 12 iterations
     - 11,485 (77.3%)
     - ``release_3a09d8c.rst``, ``top_size_steer.rst``
   * - 20
     - top, clean build of 12c7c11 from an empty folder (4 ps hold margin, leaf copies' parents split), 10 threads to global routing and 14 after
     - detailed routing (2 h 30 min); the ECO stage running; setup and hold are global routing's
     - +5.4
     - 0
     - +2.4
     - 0
     - 0 after 12 iterations
     - 11,172 (76.9%)
     - ``release_12c7c11.rst``
   * - 21
     - top, clean build of b76b95b from an empty folder, 14 threads, final stage on the routed database without the ECO stage
     - sign-off (slack, electrical open); setup, TNS and hold are sign-off's at SS and FF on extracted wires
     - -51.6
     - -1,004
     - -17.1
     - 0
     - 0 after 12 iterations
     - 11,166 (76.9%)
     - ``release_b76b95b.rst``
   * - 22
     - bank, clean build of 8e81df6 (bank sources as 0a21ac7) from an empty folder, 14 threads
     - sign-off, ``SIGNOFF PASS``; setup and hold are sign-off's
     - +6.0
     - 0
     - +7.8
     - 0
     - 0 after 8 iterations
     - 5,972
     - ``release_0a21ac7.rst``
   * - 23
     - top, clean build of 0a21ac7 (RTL of 9b4c8a3), 14 threads
     - clock tree; global routing still in slew repair after more than three hours when the session's runs ended
     - -33.9
     - -34
     - +2.5
     - 0 (probe of its initial global route)
     - not run
     - not recorded
     - ``release_0a21ac7.rst``
   * - 24
     - top, probe of 4b38682's clock-stage slew repair on row 23's clock-stage database, 8 threads
     - global routing, stopped at its gate (setup below -20 ps)
     - -44.7
     - -819
     - +4.0
     - 0
     - not run
     - not recorded
     - ``release_0a21ac7.rst``
   * - 25
     - top, clean clone of 0f2a05b (RTL of 9b4c8a3) from row 23's placement, 14 threads, without the ECO stage
     - sign-off, ``SIGNOFF OPEN`` (slack, clocks, electrical, goals); setup, TNS and hold are sign-off's at SS and FF on extracted wires
     - -62.5
     - -3,124
     - -10.4
     - 0
     - 0 after 8 iterations
     - 11,275 (76.9%)
     - ``release_0f2a05b.rst``
   * - 26
     - top, 51da0bc (``werr_hold`` and per-bank compares, clock stage balanced midway) from synthesis, 14 threads, without the ECO stage, with the rect-only patch stage
     - sign-off, ``SIGNOFF FAIL`` (clocks on a pending row that no longer fails, levels on the bank's report from before ``lsu_squash.v`` changed; open: slack, electrical, goals), then ``SIGNOFF OPEN`` (25 passed; open: slack, electrical, goals) with those mended; setup, TNS and hold are sign-off's at SS and FF on extracted wires
     - -26.3
     - -637
     - -7.7
     - 0
     - 3 Rect Only after 12 iterations, 0 after the patch stage
     - 11,212 (76.8%)
     - ``release_51da0bc.rst``
   * - 27
     - top, the routed 51da0bc of run 26, ECO stage (bb32b67), 14 threads
     - ECO stage's routing, stopped by hand in its second pass, markers not converging; setup and hold are the editing session's own after its edits, on extracted wires with the new nets estimated, before routing
     - +7.7
     - 0
     - +3.0
     - not reported
     - 4,430 after iteration 3 of the second pass (1,589 M1 and 2,375 M2 metal spacing)
     - not measured
     - ``release_51da0bc_eco.rst``

Cell counts at synthesis, with the SLVT share that must stay at or under 35%:

.. list-table::
   :header-rows: 1

   * - Run
     - Block
     - Cells
     - Scan flops
     - Clock gates
     - SLVT
   * - 1
     - bank, 24 entries
     - 42,557
     - 9,407
     - 67
     - 8.4%
   * - 2, 3
     - bank, 16 entries
     - 33,109
     - 7,541
     - 51
     - 8.0%
   * - 4
     - top, own cells
     - 54,440
     - 14,730
     - 214
     - 10.8%
   * - 5 to 7
     - bank, RTL before the entry-freeing change
     - 33,348
     - 7,553
     - 51
     - 7.5%
   * - 8, 9
     - bank, entries freed at once
     - 31,941
     - 7,359
     - 51
     - 7.9%

After placement the bank has 32,989 cells (taps excluded) with 4.1% SLVT, and
the top 58,662 with 10.0%. Four banks and the top come to about 190,600 placed
cells against the 107,000 of the requirements. The top's area includes the four
banks, so its utilization is over the whole core, and its figures rest on the
bank's placed views, so they are estimates.

The clock tree, its hold buffers and repair add 17 to 20% to the bank's placed
cells: run 9 has 38,435 cells at global route against 31,941 at synthesis.

``ci_checks.rst`` records the flow checks seen failing on bad inputs.

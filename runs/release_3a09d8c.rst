Build of 3a09d8c: the top with the size and steering changes
============================================================

A second clone of the repository at 3a09d8c (``runs/top_size_steer.rst``)
took the bank of the clean build of b58af8a, copied with its dates and stage
signatures, and ran ``make grt-top THREADS=2`` beside the detailed routing of
b58af8a, which held 12 threads and up to 34 GB. The change to the shared
synthesis script resynthesized the bank, and its netlist came out equal to
the one before, so the bank's later stages were kept (ceef0df):

.. code-block:: text

   synth: build/lsu_bank/synth.v unchanged, later stages kept

An earlier start on 3521051, which still mapped flops with the inverter at D,
was stopped at its floorplan when sign-off's ``rtl`` check rejected that
mapping.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - top synthesis
     - 2 min
     - 48,970 cells (44,141 RVT, 565 LVT, 4,264 SLVT), 14,314 scan flops, 214
       clock gates; 44,504 logic cells as the size check counts them (pass)
   * - top floorplan, placement, scan
     - 26 min on 2 threads
     - placement area 10,773 um2; 2,939 endpoints failing before the
       placement's setup repair, -20.3 ps after it (worst
       ``u_history.read_seq[2]_reg/D``, TNS -251.2 ps on 36 endpoints,
       placement parasitics); eight chains of 1,789 or 1,790 flops
   * - top clock tree
     - 2 h 7 min on 2 threads
     - before repair: setup -369.8 ps and hold -117.0 ps at slow; the banks
       meet the register tree with 3 delay buffers on ``clk`` (slow -4.7 ps,
       fast +8.6 ps after legalizing) and 16 on ``aclk``; 22 tie-low cells
       and one tie-high. Setup repair reached +0.1 ps; hold repair then found
       7,294 endpoints and inserted 9,303 hold buffers (7,240 on b58af8a),
       after which setup read -88.1 ps (TNS -452.0 ps) at slow and hold
       +10.0 ps slow, +7.8 ps fast; 65,044 cells, 11,308 um2, 77.1%
   * - top global routing
     - 74 min on 14 threads, restarted from the clock tree's database
     - before repair: setup -109.3 ps at slow, hold +15.3 ps slow and +3.1 ps
       fast, no overflow; repair_design 708 buffers on 344 nets;
       ``grt: round 1, setup WNS -10.8 ps, hold WNS 2.2 ps``, ``grt:
       round 2, setup WNS -3.5 ps, hold WNS 5.8 ps``, ``grt: round 3, setup
       WNS 14.7 ps, hold WNS 10.0 ps`` (243 hold buffers over the rounds);
       no overflow after the last reroute (M3 at 41% of its resource, the
       most used layer); 66,654 cells, 11,485 um2, 77.3%
   * - top detailed routing
     - started 06:22 on 14 threads
     - running when this record was written

The b58af8a top placed with +0.4 ps after the same placement repair. The
placement trial of a2877bf read -2.9 ps there, so without the inverter at D
the placed top stands 17 ps lower; the clock and routing stages' repairs come
after it. The hold buffers cost the setup that the tree stage's repair had won: the
last hold buffer lies on a scan input (``u_return.g_slot[15].g_element[3].word[27]_reg/SI``),
and on b58af8a 3,848 of the chains ended on scan inputs. Global routing
repaired setup again in three rounds and ended with +14.7 ps of setup and
+10.0 ps of hold on global-route parasitics, above the routing stage's
-20 ps limit, so detailed routing started. The same rounds reached +3.5 ps on
b58af8a. ``runs/top_hold_buffers.rst`` traces the clock stage's hold buffers
to their causes.

Detailed routing and the ECO stage
----------------------------------

``make signoff THREADS=14`` (sources e352226, the ECO stage's scripts pulled
from 796b0a1) routed the top in 4 h 12 min, peak 31.8 GB. Markers after
iterations 0 to 5: 26,010, 5,694, 4,768, 191, 40, 17, then 12, 12 and 0:

.. code-block:: text

   route: 0 router violations after 12 iterations

The ECO stage then read setup -61.2 ps (TNS -2,012.2 ps) at SS and hold
-9.1 ps at SS, -6.1 ps at FF on the extracted wires, 76 ps below the global
routing stage's +14.7 ps, as on f3033c8. Its repairs reached setup +10.1 ps
(203 slew buffers, 192 resized) and hold +3.1 ps (836 hold buffers, worst
``u_bank0/l1_rsp_data[81]``): 1,045 cells added, 214 resized, 42 moved,
2,668 nets to route again. The router then stopped while reading the design,
after 3,830 s of the stage:

.. code-block:: text

   Error: checkConnectivity break, net rf_rd_data[179]
   make[1]: *** [mk/flow.mk:125: build/lsu_top/5_2_eco.odb] Segmentation fault

So a net whose wires were kept no longer reaches all its pins after the
edits; its cause is not yet found. The routed ``5_route.odb`` is intact, and
the final stage, GDS, sign-off and own checks did not run on this build.

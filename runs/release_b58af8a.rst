Clean build of b58af8a: grid, tie and trunk fixes
=================================================

The machine came with an empty build folder, so ``make signoff THREADS=12``
started from nothing on a clean clone of d996090 at 14:53. The bank's stages
read nothing that later commits change. The clone was moved to b58af8a
before the top's synthesis began, so the top's stages ran on its content:
the grid's limited via arrays and the top's own tie cells (c42d624), and the
trunk rule at a legal width (b58af8a, ``runs/top_trunk_rule.rst``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - bank synthesis, floorplan, placement, scan
     - 11 min
     - 1 min, 1 min, 10 min and 11 s
   * - bank clock tree, global routing
     - 7 min, 14 min
     - passed
   * - bank detailed routing
     - 102 min
     - 0 markers after 8 iterations
   * - bank final, GDS, views
     - 10 min
     - passed
   * - top synthesis, floorplan
     - 2 min, 2 min
     - 50,278 cells (45,087 RVT, 592 LVT, 4,599 SLVT), 14,330 scan flops
   * - top placement, scan
     - 22 min, 18 s
     - setup +0.4 ps at slow on placement parasitics
   * - top clock tree
     - 53 min
     - 7,240 hold buffers; setup -8.4 ps at slow, hold +8.0 ps at slow and
       +7.3 ps at fast, on placement parasitics
   * - top global routing
     - 69 min
     - no overflow; setup +3.5 ps at slow, hold +13.1 ps at slow and +10.0 ps
       at fast, after three repair rounds; 68,610 cells, 11,760 um2
   * - top detailed routing
     - first start stopped with its session; started again at 20:59 the next
       day from the stage's database
     - see below

Bank sign-off
-------------

``signoff run signoff/lsu_bank.toml -j 4`` ran on this build's bank beside the
top's stages, into a folder of its own, in 34 minutes:

.. code-block:: text

   figures: ... setup_slack_ns=0.006041 hold_slack_ns=0.007801 timed_endpoints=31356 ...
   SIGNOFF PASS lsu_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

So the bank built from an empty folder signs off with the same figures as on
f3033c8 and 768b80e. The lock item had nothing to compare in the clone's
folder and is counted as not applicable there.

Grid
----

The kit's deck, cut down to its rules for M5 to M9 and V5 to V8, ran on the
top's floorplan grid streamed with the bank abstract (the routing and cells
are not there yet). On the same floorplan the old stacks and the new ones gave:

.. list-table::
   :header-rows: 1

   * - Rule
     - Full cut arrays (0.078 um pitch)
     - Six rows from M5, four columns at 0.114 um from the bank straps
   * - M6.W.2 (M6 at most 0.64 um)
     - 1,152
     - 0
   * - M7.W.2 (M7 at most 0.64 um)
     - 1,620
     - 0
   * - V8.S.1-2 (57 nm between V8 cuts)
     - 303
     - 0
   * - V5.M6.AUX.2, V7.M8.AUX.2, M8.S.6, M8.S.8
     - 42, 140, 3, 3
     - 13, 41, 3, 3

The remaining classes are counted once for each via master, not for each
via, and sign-off's deck did not report them on the clean build of f3033c8.
The clean build's own floorplan gave the same counts as the trial.

Tie cells
---------

Before the tree stage's repair, ``repair_tie_fanout`` replaced the single
tie-low cell by 22, one beside each load (18 unused write bits of the
history metadata macro, 2 of the upper PC macro and the AXI ``bresp`` and
``rresp`` port buffers), and the tie-high cell by one.

Clock tree
----------

.. code-block:: text

   tree: slow, bank clk pins 384.5 ps, allowance -25.0 ps, bank insertion 302.6 ps, top registers 561.1 ps
   tree: clkbuf_delay_clk, 3 delay buffers, the first BUFx5_ASAP7_75t_R, slow -3.0, fast +9.0 ps after legalizing
   tree: slow, registers of clk 657.5 ps, of aclk 670.9 ps, of the banks 660.5 ps routed
   tree: fast, registers of clk 366.8 ps, of aclk 347.2 ps, of the banks 357.8 ps routed

The wide trunk rule estimates later than the double one did, so the banks
now need 3 delay buffers ahead of the top's register tree to meet its mean.
Before repair the worst setup paths were the scan-enable clock gates' enables
behind ``issue_valid``, whose 17-load net read 814 ps of slew.

Repair then took setup from -246.0 to -8.9 ps at slow and inserted 7,240 hold
buffers, against 4,055 on 43cbcd5, and the stage took 53 minutes instead of
20:

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -245.994 |   -57168.8 |   -80572.0 |   1174 | u_return.g_slot\[7\].g_element\[6\].u_gate.u_icg/ENA
    final |      36 |    1658 |      285 |     31 |   232 |    +0.1% |   -8.856 |   -20630.5 |      -19.6 |      4 | u_return.port_place\[1\]\[0\]_reg/D
    [INFO RSZ-0046] Found 7124 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7240 hold buffers.

A probe read the stage's database and sorted the loads at the end of each
hold buffer chain (9,618 cells named ``hold*``, chains counted once at their
last buffer): 3,848 scan inputs (``SI``), 2,171 flop ``D`` pins, 1,185 buffer
inputs, 96 bank input pins, and the rest on logic gates. The bank inputs are
not where the buffers went. Why this tree needs 3,000 more than that of
43cbcd5 has not been found: the scan links between flops on different clock
leaves and the three delay buffers now ahead of ``clk``'s register tree are
the first places to look.

Global routing
--------------

The first global route ended without overflow, and before repair the top
stood far closer to its clock-stage figures than on earlier builds, so the
banks met the top's registers on global routes as the trunk allowance
intended:

.. code-block:: text

   slow   setup wns    -53.9 tns     -5576.4   hold wns   -18.1 tns     -28.6 ps
   fast   setup wns    210.5 tns         0.0   hold wns    -2.3 tns      -2.3 ps

.. list-table::
   :header-rows: 1

   * - Global routes, before repair
     - 768b80e (double rule, first allowance)
     - b58af8a (wide rule)
   * - Setup at slow
     - -134.1 ps
     - -53.9 ps
   * - Hold at slow
     - -87.8 ps
     - -18.1 ps
   * - Hold at fast
     - -72.7 ps
     - -2.3 ps

Three repair rounds followed, with 502 and 219 hold buffers in the first two:

.. code-block:: text

   grt: round 1, setup WNS -24.1 ps, hold WNS -0.9 ps
   grt: round 2, setup WNS -1.5 ps, hold WNS 10.0 ps
   grt: round 3, setup WNS 3.5 ps, hold WNS 10.0 ps

The stage passed the -20 ps rule and detailed routing began on its own.
``top_b58af8a_grt.png`` is the stage's database drawn by ``make picture``
(``PICTURE_BLOCK=lsu_top PICTURE_STAGE=5_1_grt``).

Detailed routing
----------------

The first start (19:46) ended with its session. In the next session
``make signoff THREADS=12`` on the clone, moved to 1c5f1d3 (no stage input
changed), found every earlier stage of both levels built from the same
content and started the top's detailed routing at 20:59 from its global
routing database:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 35938.   (iteration 0)
   [INFO DRT-0267] cpu time = 10:12:29, elapsed time = 00:53:24, memory = 26422.99 (MB), peak = 29443.23 (MB)
   [INFO DRT-0199]   Number of violations = 7462.    (iteration 1)
   [INFO DRT-0267] cpu time = 17:12:26, elapsed time = 01:29:17, memory = 29088.17 (MB), peak = 33709.40 (MB)
   [INFO DRT-0199]   Number of violations = 5932.    (iteration 2, 01:25:18)
   [INFO DRT-0199]   Number of violations = 386.     (iteration 3, 00:50:58)
   [INFO DRT-0199]   Number of violations = 70.      (iteration 4, 00:10:05)
   [INFO DRT-0199]   Number of violations = 36.      (iteration 5, 00:06:47)
   Viol/Layer          M2     M3     M6
   EOL                  1      0      0
   Metal Spacing        9      3      0
   Short                4      0      4
   eolKeepOut           9      0      6

The counts follow those of f3033c8 (36,762, 7,973, 6,590), but each
iteration took about 2.5 times as long: iteration 0 used 10 h 12 min of
processor time against 4 h 41 min on 43cbcd5 (``runs/release_43cbcd5.rst``),
and the bank's sign-off run took 34 minutes on 4 jobs against 25 earlier.
After iteration 1 the router counted 19 Rect Only markers on M4 and 24 on M5,
the class that stayed on the double-width trunk nets of f3033c8 (33 of its 34
last markers). After iteration 3 three were left, and after iteration 5 none:
the 36 markers left then are spacing, short and end-of-line markers on M2,
M3 and M6, and no marker lies on M4 or M5. So the trunk at the kit's own
widths (b58af8a) routes where the double width did not. Which nets carry the
36 is known only from the stage's report at its end.

The stage ended at 02:24 after 5 h 25 min (58 h 42 min of processor time):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17.      (iteration 8)
   [INFO DRT-0199]   Number of violations = 10.      (iterations 9 to 12)
   route: 10 router violations after 12 iterations

All ten markers lie on one net, ``sent_seq[0]``, where it meets the pins of
``u_bank2`` on M6 (x 88.9 um, y 212.8 and 224.5 um): four shorts, with the
bank's obstruction and the nets ``disp_line[78]`` and ``disp_data[287]``,
and six end-of-line keep-out markers with the same two nets. None lies on
the clock trunk. Such a net is what the ECO stage sends back to the router
with its wires destroyed.

The final stage (``make final-top FINAL_INPUT_lsu_top=5_route``, 10
minutes) extracted the routed top and read, on its own timer:

.. code-block:: text

   slow   setup wns    -56.2 tns     -3103.5   hold wns    -3.8 tns      -9.2 ps
   fast   setup wns    246.5 tns         0.0   hold wns    -7.6 tns    -420.4 ps
   cells 68610, cell area 11760 um2, utilization 77.2%

and 17 pins over the 320 ps slew limit at the slow corner, the worst
``disp_data[41]_reg/D`` at 394.9 ps, on data nets of the dispatch and return
buffers. On f3033c8 the same stage led to -75.6 ps of setup and +0.6 ps of
hold at sign-off, and 42 slew pins up to 2.09 ns on the shared tie net; no
tie net is on this list. Setup lost 60 ps and fast hold 18 ps between the
global routing stage's repair and extraction, the gap the ECO stage (4943263)
is there to close; this build ran without it.

The GDS, the top's sign-off run (``signoff run signoff/lsu_top.toml -j 8``)
and its own checks followed from a script, outside ``make signoff``, whose
chain was stopped after the router so that the final stage would read the
routed database and not the ECO stage, which came after this build. Their
figures are not in this record unless a later section gives them.

Top sign-off run
----------------

``signoff run signoff/lsu_top.toml -j 8`` on the routed database without
the ECO stage, clone at 4943263 (whose ``signoff/pending`` still holds the
size row of f3033c8), started at 02:38. Items that had ended at 03:35:

.. code-block:: text

   PASS  structure, placement, design, bench, coverage, crossings, equiv, grid,
         parasitics, corners, gatesim, power, rtl, macros, ir
   OPEN  size         fail cells: 45699 cells (at most 45000), buffers and ties aside
   OPEN  electrical   fail slew/func/SS: 59 pins over; worst disp_data[41]_reg/D 0.3949 ns (at most 0.32)
                      fail capacitance/func/FF: 1 pins over; worst _79105_/Y 23.23 fF (at most 23.04)
   OPEN  slack        fail setup/func/SS: -0.056201 ns, u_bank0/werr_valid to base_seq[5]_reg/D;
                           198 of 31250 endpoints miss, by 3.104 ns in all
                      fail hold/func/FF: -0.005343 ns, l1_3_rsp_data[84] to u_bank3/l1_rsp_data[84];
                           82 of 31250 endpoints miss, by 0.1797 ns in all
   FAIL  lvs          fail shorts: 1 shorts: disp_data[287] to disp_line[78] to sent_seq[0]
   OPEN  routing      fail rules/Lef58EolKeepOut/M6: 6, rules/Short/M6: 4 (the router's ten markers)
                      fail shorts: 2 shorts: disp_line[78] to sent_seq[0] on V6 at 88.912 212.816 um,
                           disp_data[287] to sent_seq[0] on M6 at 88.826 224.464 um

Later items:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 4184 s
   FAIL  drc          3 of 4 items passed, 4788 s
         fail pending/*: nothing fails under the pending row lsu_top:drc: remove the row
         note: the deck ran on 180 of the die's 900 windows; --seed draws others
         note: 84962 markers lie in 19 rules that stock blocks break too, and are not judged

So the kit's deck finds no judged marker in the windows it ran: the trunk's
bend and width markers and the grid's via markers of f3033c8 are gone, and
the pending ``lsu_top:drc`` row was removed. The deck ran on a fifth of the
die's windows, so the rest of the die is not known to be clean.

Static IR drop, from the ``ir`` item's logs: 1.34% on VDD and 1.40% on VSS,
within the top's 1.5%, with the grid's limited via stacks (c42d624). The
grid item passes. Sign-off's setup figure equals the final stage's (-56.2 ps)
to the tenth of a picosecond. The worst setup path now starts at a bank's
``werr_valid`` (the ``base_seq`` select that the open list names), not at
``disp_credit``. The one short, at a ``u_bank2`` pin on M6, also fails LVS.
The size item counts b58af8a's RTL; 3a09d8c passes it
(``runs/top_size_steer.rst``).

ECO trial on this routed top
----------------------------

The ECO stage of 4943263 ran on a copy of this build's routed database (6
threads, beside the sign-off run and the 3a09d8c build):

.. code-block:: text

   names: 1341 nets renamed apart from instances, 12 apart from ports
   slow   setup wns    -56.2 tns     -3103.5   hold wns    -3.8 tns      -9.2 ps
   fast   setup wns    246.5 tns         0.0   hold wns    -7.6 tns    -420.4 ps
   [INFO RSZ-0038] Inserted 262 buffers in 218 nets.            (repair_design, 260 slew pins)
       final |       0 |     520 |        1 |      5 |   134 |    +0.0% |   -8.353 | ...   (setup)
   [INFO RSZ-0032] Inserted 945 hold buffers.
   eco: 1213 cells added, 0 removed, 503 resized, 137 moved
   eco: 4017 nets to route again, 3 of them with markers

Its starting figures equal the final stage's and sign-off's. Setup repair on
the extracted wires took the slow corner from -56.2 to -8.4 ps, short of its
10 ps margin. The 137 moved cells are resized ones that legalization placed
anew; no unchanged cell moved. A memory guard stopped the run at 03:07, as
the router began its first pass, when free memory fell to 3 GB beside the
sign-off run, so the ECO's routing and its extracted result are not known.

Flat timing of the routed top
-----------------------------

``make check-flat-timing FINAL_INPUT_lsu_top=5_route THREADS=4`` on this
build's final netlists and SPEF of both levels (the top without the ECO
stage), one sta session a mode and corner:

.. code-block:: text

   flat timing of lsu_top with lsu_bank at u_bank0 u_bank1 u_bank2 u_bank3
     func   slow  FAIL  setup wns    -67.2 tns    -5357.6   hold wns     7.5 tns       0.0 ps
     func   fast  FAIL  setup wns    197.7 tns        0.0   hold wns    -3.6 tns     -11.3 ps
     shift  slow  pass  setup wns   4486.3 tns        0.0   hold wns    19.3 tns       0.0 ps
     shift  fast  pass  setup wns   4803.8 tns        0.0   hold wns     6.1 tns       0.0 ps

Setup ends at ``base_seq[5]_reg``, as in sign-off, 11 ps worse than
sign-off's -56.2 ps through the bank's view. The hold miss is
``disp_data[432]_reg`` into ``u_bank3/u_input.g_place[0].held_beat[65]_reg``.
Through the bank's fast view, on the same extracted wires, that path reads
+7.7 ps (required 343.2 ps, of which 117.7 ps is the view's hold arc), so
flat timing reads it 11.3 ps worse. The view's arc holds the bank's own clock
tree as a fixed delay, and flat timing derates that tree by 5% (about 8.5 ps
on 170 ps). At that corner only 2 bank input pins have less than 12 ps of
hold slack through the view, and 23 less than 15 ps. The top's ECO stage
(796b0a1) now repairs checks into the banks with 20 ps of hold uncertainty at
their clock pins instead of 8.

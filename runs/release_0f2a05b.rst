Top of 0f2a05b: the repaired RTL laid out and signed off
========================================================

The build folder of the 0a21ac7 build survived, with the bank through its
views and the top through its clock stage. The release clone moved to 0f2a05b,
whose top differs from 0a21ac7 only in its flow: the clock stage's slew repair
on placement parasitics (4b38682) and the global routing gate (0f2a05b). Make
kept the top's synthesis, floorplan, placement and scan stages and the whole
bank, and rebuilt the top from its clock stage with ``THREADS=14``, one make
call per stage, and ``FINAL_INPUT_lsu_top=5_route`` (the ECO stage left out,
as on b76b95b and 0a21ac7).

The L1 port paths into the banks on three sets of parasitics
------------------------------------------------------------

The probe of 0a21ac7 stopped its global routing stage at -44.7 ps on
``l1_3_rsp_tag[3]`` into ``u_bank3``. Its global routing database, timed
again on placement parasitics and then on a new global route of the same
cells at slow:

.. code-block:: text

                                     placement   global routes
   u_bank3/clk, late arrival            380.3        350.0 ps
   register mean of clk                 660.4        675.2 ps
   reference register entry_vpn[26]     727.0        743.6 ps
   l1_3_rsp_tag[3] into u_bank3          +2.0        -41.1 ps

and at fast, the worst hold path into a bank pin (``l1_2_rsp_data[59]`` into
``u_bank2``) reads +18.2 ps on placement parasitics and +63.0 ps on global
routes, with the bank clk pins 28 ps earlier and the register mean 9.6 ps
later there. Global routes time the trunk to the bank clk pins early and the
register tree late, by about 45 ps between the two at slow. On the extracted
b76b95b the bank clk pins came 7.3 ps earlier and the register mean 22.5 ps
earlier than on placement parasitics at slow (the source of 0a5d85a's
allowance), so the paths captured at the bank pins read about 60 ps worse on
global routes than once extracted, and the hold paths into them about as much
better. The gate before detailed routing, which the bank keeps at -20 ps, is
-50 ps at the top (0f2a05b, ``flow/lsu_top/route.tcl``), which takes 30 ps of
that error. Repair on global routes still works against it: it cannot mend
the L1 paths, and it does not see the hold paths into the banks as
extraction will.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - top clock tree
     - 2,059 s
     - setup -29.2 ps (TNS -39.4 ps) at SS, hold +5.3 ps at SS and +2.5 ps
       at FF; the tree lines are those of 0a21ac7
   * - top global routing
     - 2,384 s
     - before repair setup -70.4 ps at SS, hold -44.2 ps at FF; 170 slew
       violations, 285 buffers, then 4; rounds -55.5 / -25.5, -34.3 / +2.1
       and -34.3 / +4.0 ps (setup / hold); at its end setup -34.3 ps (TNS
       -525.9 ps) at SS, hold +8.3 ps at SS and +4.0 ps at FF
   * - top detailed routing
     - 8,355 s (2 h 19 min, 14 threads)
     - markers after iterations 0 to 7: 33,398, 6,660, 5,119, 304, 34, 3, 3
       and 0 (b76b95b: 31,620, 6,163, 4,764, 216, 14, 8, 8 and 0); 33 GB
       peak
   * - top final, GDS
     - 328 s, 27 s
     - 63,434 cells, 11,275 um2; setup -62.5 ps (TNS -3,136.2 ps) at SS,
       hold -3.1 ps at SS and -0.4 ps at FF in the stage's two-corner
       session, on extracted wires

From the clock stage to the GDS took 3 h 39 min.

``top_0f2a05b_final.png`` is the final database drawn by
``scripts/layout_boxes.tcl`` and ``scripts/layout_png.py`` (the recipe of
``make picture``, run by hand so that make would not build the ECO stage).

The banks on extracted wires
----------------------------

The final database with its SPEF, timed in one-corner sessions with the
functional SDC:

.. code-block:: text

                                     slow    fast
   bank clk pins, late arrival       367.8 to 373.7    216.5 to 220.0 ps
   register mean of clk              638.2             356.2 ps
   banks' registers after the top's  +14.7             +19 ps   (pin midway between early and late, plus the view's insertion)

   worst setup into a bank pin       +35.3 ps  l1_3_rsp_tag[3] into u_bank3
   worst setup from a bank           -62.5 ps  u_bank0/werr_valid to base_seq[5]_reg
   worst hold into a bank pin (FF)   -5.4 ps   l1_0_rsp_data[59] into u_bank0
   worst hold from a bank (FF)       +47.9 ps

So the paths into the banks have at least 35 ps of setup, the L1 port paths
among them (-41.1 ps on global routes), and the paths out of them miss: the
grt stage saw the banks about 60 ps earlier, relative to the register tree,
than extraction puts them (at slow the bank clk pins came 23.7 ps later than
on the new global route of the probe's database above, and the register mean
37.8 ps earlier than in this build's global routing summary; at fast about 35
and 22.1 ps), so its repair took the paths from the banks for met. On b76b95b the
same error gave setup +10.7 ps on global routes and -51.6 ps extracted, on the
same path.

The banks' registers also ended 15 to 19 ps after the top's, where 0a5d85a's
allowance meant to put them level. The clock stage (``flow/lsu_top/tree.tcl``)
balances late arrivals: the top's register mean and the bank clk pins each
carry the 5% late derate, while the bank's insertion, the mean that its views
stage measured, does not. The port budgets and sign-off count from the mean
of the early and late arrivals. In that measure the balance leaves the banks
late by about 5% of their insertion, 14.4 ps at slow and 8 ps at fast, which
took up the allowance at slow (15.2 ps). Neither this nor the global-route
error was mended in this session; both are the next step at the bank
boundary.

Top sign-off run
----------------

``signoff run signoff/lsu_top.toml --record -j 10`` ran from 01:53 to 02:46
(53 minutes) on the final database without the ECO stage:

.. code-block:: text

   PASS  size, structure, coverage, bench, grid, crossings, design, equiv,
         placement, parasitics, corners, gatesim, power, macros, rtl, lvs, ir,
         routing, mutants, drc, exceptions, constrained, sdc
   OPEN  electrical  fail slew/func/SS: 11 pins over; worst _71420_/A2 0.3345 ns (at most 0.32)
                     fail slew/shift/SS: the same 11 pins
   OPEN  slack       fail setup/func/SS: -0.062488 ns, u_bank0/werr_valid to base_seq[5]_reg/D;
                          318 of 31238 endpoints miss, by 3.124 ns in all
                     fail hold/func/SS: -0.008317 ns, tlb_rsp_tag[3] to u_tlb_port.response_tag[3]_reg/D; 3 miss
                     fail hold/func/TT: -0.005966 ns, the same path; 5 miss
                     fail hold/func/FF: -0.010359 ns, tlb_rsp_ppn[16] to u_tlb_port.response_ppn[16]_reg/D;
                          12 of 31238 endpoints miss, by 0.05639 ns in all
                     (shift: the same hold figures)
   FAIL  clocks      fail slew/func/TT: 60.399 ps (at most 60), entry_offset[5]_reg/CLK; 3 of 14325 pins over
                     fail slew/shift/TT: the same
   FAIL  levels      fail lsu_bank: no run of its own has judged this GDS; see 'signoff help levels'
   OPEN  goals       fail bench_beats_per_cycle: 1.62 (at least 1.7)
   SIGNOFF FAIL lsu_top (not signed off): 23 passed; failed: clocks, levels; open: slack, electrical, goals

Against b76b95b, hold misses fell from 543 endpoints at FF (-17.1 ps, L1
inputs into the banks) to 12 (-10.4 ps, TLB inputs into the top's
registers), slew from 45 pins to 11, and setup misses rose from 82
endpoints (-51.6 ps) to 318 (-62.5 ps), the worst of them on paths out of
the banks; not every one of the 318 was read. The
clock slew item is new: three clock pins at 60.4 ps at TT against 60 ps.

``levels`` failed because the bank's sign-off runs of the last session were
given their own ``--out``, and the check looks for the bank's run under
``build/signoff``. With the bank's power missing from that run, the top's
recorded power is 42.29 mW, the top's own cells and macros; on b76b95b, with
the banks' runs in place, it was 142.97 mW.

Project checks and the hand-off set
-----------------------------------

``make signoff THREADS=4 FINAL_INPUT_lsu_top=5_route SIGNOFF_LEVELS=`` ran
beside the sign-off run. Its default top stages include the ECO stage, which
make then started on the routed database; that run was stopped after 9
minutes, and the same command with ``SIGNOFF_TOP_STAGES`` set to the stages
without ``eco-top`` found every stage up to date and ran the checks: 41 of 42
items pass, among them both scan shift simulations, utilization (top 37.5%),
channels (5.12 um), SLVT (top 6.8%), four-state, the withdrawn shape, the
hand-off SDC and every bad-input case. ``check-flat-timing`` fails in all four
runs:

.. code-block:: text

   func   slow  FAIL  setup wns    -70.1 tns    -3450.7   hold wns    -9.6 tns     -32.4 ps
   func   fast  FAIL  setup wns    201.7 tns        0.0   hold wns    -8.6 tns     -37.3 ps
   shift  slow  FAIL  setup wns   4474.7 tns        0.0   hold wns    -3.1 tns      -5.4 ps
   shift  fast  FAIL  setup wns   4801.8 tns        0.0   hold wns    -4.4 tns      -9.3 ps

with the worst setup from ``u_bank0/werr_valid_reg`` to ``base_seq[5]_reg``
(7.6 ps worse than through the bank's view) and the worst hold from
``l1_2_rsp_data[59]`` into ``u_bank2/response_data[59]_reg``.

The top's static hand-off SDC was written for the first time, for both
modes at the slow, typical and fast corners, and ``check-handoff-sdc`` passed
all twelve files of both levels; the top's worst slacks match the project's
SDC within 0.001 ps, for example:

.. code-block:: text

   check-handoff-sdc: lsu_top func slow, worst min all slack -3.057, with the project's SDC -3.057
   check-handoff-sdc: lsu_top func fast, worst min all slack 6.211, with the project's SDC 6.212
   check-handoff-sdc: lsu_top shift typical, worst min all slack 7.744, with the project's SDC 7.744

These are the project's own timing sessions, not sign-off's (hold -8.3 ps at
SS there); the two were not reconciled. ``make views
FINAL_INPUT_lsu_top=5_route`` then gathered the hand-off set, with the GDS,
netlist, SPEF and the six static SDC files of each level and the bank's LEF
and Liberty views.

The bank's run again, where the top looks for it
------------------------------------------------

``signoff run signoff/lsu_bank.toml -j 6``, with its default folder, ended in
``SIGNOFF PASS lsu_bank: 27 passed`` in 814 s, with the figures of 0a21ac7
(setup +6.0 ps, hold +7.8 ps, 24.263 mW). ``signoff run signoff/lsu_top.toml
--only levels,power --out build/so-top-levels`` then passed both items and
gave 139.34 mW for the top with its four banks (42.29 mW plus four times
24.26 mW).

Next step at the bank boundary
------------------------------

The paths into the banks have 35 ps of setup at SS, the paths out of them
miss by up to 62.5 ps, and the hold paths out of them keep 47.9 ps at FF.
Two causes are measured here and neither is mended:

- The clock stage's balance. Counting as the budgets and sign-off count,
  midway between early and late, would put the banks about 14 ps (slow) and
  8 ps (fast) earlier on the same routes, the plan's balance.
- Repair on global routes. It sees the banks about 60 ps early against the
  register tree at both corners, so it neither works on the paths out of the
  banks nor sees the hold paths into them as they will be. Mending it needs
  global-route timing of the clock that agrees with extraction, or the ECO
  stage's repair on extracted wires; the global routing stage is shared with
  the bank, so a change there rebuilds the bank from that stage.

Top sign-off run, recorded
--------------------------

With the bank's run in its place and ``signoff/pending`` carrying this
build's rows (a66f382; the build's sources are those of 0f2a05b),
``signoff run signoff/lsu_top.toml --record -j 10`` ran again from 03:13 to
04:03 (3,020 s) and ended in

.. code-block:: text

   SIGNOFF OPEN lsu_top (not signed off): 24 passed; open: slack, clocks, electrical, goals

with the same timing, slew and clock slew figures as the first run, ``levels``
passed, and these figures written to ``runs/signoff.csv``:

.. code-block:: text

   bench_cycles=4613 bench_beats_per_cycle=1.62 synth_cells=49143 die_area_um2=85862
   cell_area_um2=11275 wire_length_um=7.8432e+05 power_mw=139.34
   setup_slack_ns=-0.062488 hold_slack_ns=-0.010359 timed_endpoints=64864

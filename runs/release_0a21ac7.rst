Build of 0a21ac7 from an empty folder: the repaired RTL, the bank signed off again
==================================================================================

The machine came with an empty build folder again. The RTL repairs of this
round (commit 9b4c8a3: AXI4-Lite readies in core reset, the write-error record
under a stream of errors, counter writes with partial strobes) touch only the
top's units, so the bank's sources are those of b76b95b. A clean clone of
8e81df6 started the bank's stages at 16:29 with ``THREADS=14``, one make call
per stage; it was moved to 0a21ac7 before the top's stages, which ran the same
way with ``FINAL_INPUT_lsu_top=5_route`` (the ECO stage left out, as on
b76b95b). CI ran beside the bank's routing (``make ci`` on a clean clone of
0a21ac7: 19 of 19 steps passed in 1,714 s).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - bank synthesis, floorplan, placement, scan
     - 26 s, 29 s, 378 s, 6 s
     - 31,298 cells, as on b76b95b
   * - bank clock tree, global routing
     - 284 s, 483 s
     - setup +12.9 ps at SS, hold +5.4 ps at FF on global routes
   * - bank detailed routing
     - 3,599 s (14 threads, beside CI)
     - markers 16,256, 2,619, 1,735, 60, 6, 4, 4 and 0 after iterations 0 to
       7, the same as on b76b95b
   * - bank final, GDS, views
     - 128 s, 8 s, 173 s
     - setup +6.3 ps at SS, hold +3.0 ps; 85 minutes from an empty folder to
       the views
   * - top synthesis, floorplan, placement, scan
     - 44 s, 66 s, 481 s, 11 s
     - 49,143 cells at synthesis (48,970 on b76b95b)
   * - top clock tree
     - 1,660 s
     - 1,997 hold buffers (3,788 on b76b95b); setup -33.9 ps (TNS -34.3 ps)
       at SS, hold +5.9 ps at SS and +2.5 ps at FF

The clock stage is the first with the allowance that 0a5d85a took from the
extracted b76b95b top (15.2 ps at slow, 18.0 ps at fast):

.. code-block:: text

   tree: slow, bank clk pins 382.8 ps, allowance 15.2 ps, bank insertion 302.6 ps, top registers 536.0 ps
   tree: fast, bank clk pins 216.9 ps, allowance 18.0 ps, bank insertion 169.0 ps, top registers 304.7 ps
   tree: slow, registers of clk 704.0 ps, of aclk 742.2 ps, of the banks 698.6 ps routed
   tree: fast, registers of clk 391.5 ps, of aclk 384.8 ps, of the banks 402.9 ps routed

Bank sign-off
-------------

``signoff run signoff/lsu_bank.toml -j 4`` on the bank of this build ended in
``SIGNOFF FAIL`` with 26 items passed and only ``record`` failed: the bench
figures it keeps in ``runs/signoff.csv`` came from the old workload mix
(``fail bench_beats_per_cycle: 1.62, recorded as 1.75``, ``fail
bench_cycles: 4613, recorded as 3422``). The same run with ``--record``
wrote the new figures and ended in ``SIGNOFF PASS lsu_bank: 26 passed`` with
setup +6.0 ps, hold +7.8 ps, 24.26 mW (24.67 mW with the old workload's
activity) and 306,910 um of wire, the bank's figures of b76b95b.

Hand-off SDC of the bank
------------------------

``flow/lib/handoff_sdc.tcl`` wrote the bank's static SDC for both modes at
the slow, typical and fast corners from its final database, 1,596 port
delays resolved in each. ``scripts/check_handoff_sdc.tcl`` read each alone
and matched the worst slacks of the project's SDC within 0.001 ps, for
example:

.. code-block:: text

   check-handoff-sdc: lsu_bank func slow, worst max all slack -3.271, with the project's SDC -3.272
   check-handoff-sdc: lsu_bank func fast, worst min all slack 6.621, with the project's SDC 6.621
   check-handoff-sdc: lsu_bank shift fast, worst min all slack 8.340, with the project's SDC 8.340

``make test-check-handoff-sdc`` saw the check reject a copy with a
``source`` line and a copy with its input hold budgets 30 ps short. The
-3.3 ps of setup in this session against sign-off's +6.0 ps is the
project's own timing session, not sign-off's; the two were not reconciled.

A first version of the script added the reference arrival to output delays
and took the early arrival for ``-max``; on the bank's clock-tree database it
read -79.5 ps against -25.9 ps. The timer applies the late arrival to a
``-max`` delay and the early one to a ``-min`` delay for inputs and outputs
alike, and an output delay loses it.

The top's global routing stage
------------------------------

The stage started at 18:31. Its global route ended without overflow and wrote
the before-repair summary by 18:40:

.. code-block:: text

   slow   setup wns   -293.7 tns    -32035.5   hold wns   -29.9 tns    -222.7 ps
   fast   setup wns    164.6 tns         0.0   hold wns   -52.6 tns   -6968.7 ps

(b76b95b: -71.1 ps of setup and -4.6 ps of hold before repair). A probe
session on the same clock-stage database, with global parasitics, put the
worst path on an unbuffered bank output:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
       11   54.1  282.5  476.5  861.0 ^ u_bank3/fault_seq[1] (lsu_bank)
        5    5.7  238.2  458.2 1319.2 v _70483_/Y (INVx1_ASAP7_75t_R)
   ...
                             -293.7   slack (VIOLATED)

which is slew repair's work, not a fault of the new RTL. The stage then sat in
its slew repair: stack samples at 80 and 92 minutes showed
``rsz::RepairDesign::makeRepeater`` calling ``ensureWireParasitic``, which
reroutes the dirty nets through ``grt::FastRouteCore::mazeRouteMSMD`` after
every repeater. A second probe ran the stage's script up to its repairs with
``repair_design -verbose`` from 20:16; the first repair (``scan_en``'s case
taken off) passed 58,000 of its 64,525 drivers in eight minutes with 1,088
buffers, then added nothing to its progress line for more than 20 minutes, until it
was stopped.
On b76b95b the whole stage took 29 minutes with 688 slew buffers.

The clock stage repairs slew only with the case held, so the nets that case
analysis holds (``scan_en``'s tree) wait for the global routing stage, where
every repeater reroutes. A probe on the clock-stage database repaired slew
on placement parasitics as that stage's first repair does (case taken off,
then held, 25% margin): 463 violations, 753 buffers in 359 nets, 55 s, and
setup fell from -33.9 to -56.0 ps on placement parasitics. The global routing
stage, run unchanged on that database with 8 threads, then started from
-69.3 ps of setup and -17.3 ps of hold (against -293.7 and -52.6 ps), found
174 and 2 slew violations (288 buffers) and was through its slew repair in
about 8 minutes:

.. code-block:: text

   [INFO RSZ-0034] Found 174 slew violations.
   [INFO RSZ-0038] Inserted 288 buffers in 160 nets.
   [INFO RSZ-0034] Found 2 slew violations.
       final |       0 |     673 |      117 |     10 |    47 |    +0.0% |  -28.948 | ...   (round 1, setup)

Commit 4b38682 puts that repair at the end of the top's tree script, before
the clock stage's own repairs. The probe's global routing stage went on to
its repair rounds and stopped at its gate before detailed routing:

.. code-block:: text

   grt: round 1, setup WNS -44.7 ps, hold WNS -14.3 ps
   grt: round 2, setup WNS -44.7 ps, hold WNS 4.0 ps
   grt: round 3, setup WNS -44.7 ps, hold WNS 4.0 ps
   Error: grt.tcl, 79 grt: setup WNS -44.7 ps is below the -20.0 ps allowed before detailed routing

The whole stage took 38 minutes. Setup repair stalled on
``u_bank3/l1_rsp_tag[3]``, a path from an L1 port into a bank pin, after
round 1 had inserted 586 hold buffers (b76b95b: -9.3 ps and +10.7 ps after
rounds 1 and 2). Whether the unchanged flow would do better there is not
known, since its stage never finished. So the change mends the stage's run
time, and the repaired top still needs a fix at the L1 port paths into the
banks before it can be routed.

The worst path, read on the probe's global routes at slow:

.. code-block:: text

                     754.2 ^ entry_vpn[26]_reg/CLK      (reference register of the port budgets)
      590.0  1344.2 ^ input external delay
       17.4  1366.4 ^ input1001/Y (BUFx6f_ASAP7_75t_SL)
              1367.2 ^ u_bank3/l1_rsp_tag[3] (lsu_bank)
             1494.9 ^ u_bank3/clk                       (318.9 ps after the clock edge)
     -137.5  1322.4   library setup time                (the bank view's arc)
              -44.7   slack (VIOLATED)

The L1 budgets count from the mean arrival at the top's registers (754 ps
here), while the bank captures at its own clk pin plus its insertion, which
the view's 137.5 ps setup arc carries. A path from an L1 port straight into a
bank therefore gains or loses whatever separates the banks' registers from
the top's. On the extracted b76b95b the banks' registers came 39 to 47 ps
after the top's, which these paths used and the hold paths at FF paid for.
The allowance of 0a5d85a brings them together, so these paths now lose about
that much. Either the banks' place in the clock tree or these ports' budget
has to give, with its reason written in the constraints; which one, and what
it costs the hold paths at FF, has not been worked out.

The session's runs ended with the stage unfinished, so the repaired top was
not routed, its final stage, GDS, static hand-off SDC and sign-off run were
not made, and the b76b95b top keeps the latest figures of the top.

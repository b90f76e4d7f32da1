Bank run 11: scan_en repair and setup margin on global routes, nine routing iterations
======================================================================================

Run 11 starts from run 10's clock tree database (same RTL, floorplan,
placement and tree) and redoes global routing, detailed routing and the final
stage with the fixes that the failed ECO stage was to apply
(``runs/bank_eco.rst``): repair of the nets that case analysis holds
(``scan_en``), a 15 ps setup margin on global-route parasitics, and eight
routing iterations instead of four. Threads: 6, beside the top's runs.

.. code-block:: text

   [INFO RSZ-0038] Inserted 206 buffers in 105 nets.
   grt: round 1, setup WNS -57.0 ps, hold WNS -1.7 ps
   grt: round 2, setup WNS 3.8 ps, hold WNS 9.5 ps
   [INFO DRT-0195] Start 0th optimization iteration.   Completing 100% with 13505 violations.
   [INFO DRT-0195] Start 3rd optimization iteration.   Completing 100% with 75 violations.
   [INFO DRT-0195] Start 7th guides tiles iteration.   Completing 100% with 13 violations.
   [INFO DRT-0195] Start 8th stubborn tiles iteration. Completing 100% with 0 violations.
   route: 0 router violations after 8 iterations
   slow   setup wns     -6.4 tns        -6.4   hold wns    21.4 tns       0.0 ps
   fast   setup wns    158.6 tns         0.0   hold wns     3.5 tns       0.0 ps

Global routing took 30 minutes and detailed routing 90, against 2 h 54 min
for five iterations in run 10. The final stage's own timing reads -6.4 ps on
one endpoint at slow, while the sign-off command, which times its own
extraction, reads setup +0.5 ps and hold +3.5 ps.

.. list-table::
   :header-rows: 1

   * - Sign-off check
     - Run 10
     - Run 11
   * - routing
     - 8 markers
     - 0, pass
   * - lvs
     - one short of VDD
     - pass
   * - slack
     - -11.8 ps at SS on 15 endpoints
     - +0.5 ps setup, +3.5 ps hold, pass
   * - electrical
     - 227 pins of the ``scan_en`` tree, worst 599 ps
     - 297 pins at SS, worst ``ret_data[37]_reg/D`` 489 ps, ``scan_en`` tree 457 ps
   * - rtl
     - 239 RTL registers without a partner
     - unchanged
   * - power, ir, drc
     - pass (24.9 mW, 0.90%)
     - pass (25.0 mW)

The ``scan_en`` repair on global routes saw its nets within the 320 ps limit,
but after extraction one tree buffer (``scan_en_tree2_6``, a BUFx12f) drives
32 others spread over the bank, and that wire's RC gives 450 to 467 ps at
every corner. The tree needs smaller tiles at its upper levels, or its upper
nets on the thicker layers. That was not run.

Complete sign-off run
---------------------

``signoff run signoff/lsu_bank.toml --record`` on the committed flow with the
pending rows of routing, LVS and slack removed, 6 jobs, 12 minutes:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 70 s
   PASS  routing      6 of 6 items passed, 321 s
   OPEN  electrical   7 of 13 items passed, 345 s
   PASS  slack        36 of 36 items passed, 346 s
   PASS  ir           2 of 2 items passed, 486 s
   PASS  drc          3 of 3 items passed, 573 s
   PASS  clocks       10 of 10 items passed, 650 s
   OPEN  rtl          4 of 6 items passed, 706 s
   SIGNOFF OPEN lsu_bank (not signed off): 25 passed; open: rtl, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

IR drop 0.90% on VDD and 0.86% on VSS against 1.0%, 25.0 mW, clock-pin slew
57.9 ps at typical against 60 ps, port-register skew 25.5 ps at slow, DRC
judged on 36 of the 120 windows as the command draws them. The two open checks
stand in ``signoff/pending`` with their figures. The bank's registers sit at a
mean of 336.7 ps at slow and 178.7 ps at fast from its ``clk`` pin, against
295.5 and 167.1 ps at the midpoint of its Liberty view's clock tree paths,
which the top's tree took as the insertion (``runs/top_route.rst``).

The final stage ran again for the port-name fix (it renamed no net in the
bank), and the bank's GDS and views were written again from it, so the
complete run was repeated on those files (10 minutes, 12 jobs): the same
verdict, ``SIGNOFF OPEN lsu_bank (not signed off): 25 passed; open: rtl,
electrical``. The top's levels check had read the GDS before this second run.

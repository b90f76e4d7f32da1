Bank run 10: routing, GDS and the first complete sign-off run
==============================================================

Run 10's global routes (``bank_clock_gates.rst``) were routed in detail with
6 threads and five iterations, then filled, extracted, streamed to GDS and
written as views, one corner a session. Detailed routing took 2 hours 54
minutes on a machine shared with other runs:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
   * - Router markers
     - 18,007
     - 3,066
     - 2,345
     - 97
     - 8

The eight left are end-of-line and spacing markers on M2 and M3 at three
places, one of them a short between ``VDD`` and ``net7930`` on M3. On the
extracted database the final stage read -11.8 ps of setup at slow and +5.4 ps
of hold at fast.

``signoff run signoff/lsu_bank.toml --record`` on commit 9f73c1e
(the layout of run 10) took 13 minutes on 10 cores:

.. code-block:: text

   PASS  placement, size, grid, design, equiv, parasitics, corners, crossings, macros,
         bench, coverage, exceptions, constrained, clocks, sdc, power, drc, ir, mutants, lock
   FAIL  structure    constant_output: l1_req_tag[6]
   FAIL  electrical   slew/func/SS: 227 pins over; worst scan_en_tree2_8/A 0.5985 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.011823 ns, u_load_queue.clear[5]_reg/QN to
                      u_return.data_flat[449]_reg/D; 15 of 15258 endpoints miss, by 0.08809 ns in all
   FAIL  lvs          shorts: 1 shorts: VDD to net7930
   FAIL  routing      7 markers in 5 rules on M2 and M3, and the short
   FAIL  gatesim      0 of 24: lsu_steer.v:856: Assertion failed in lsu_tb.dut.u_steer
   FAIL  rtl          15 of 423 outputs and 247 of 7221 registers' next states differ from the RTL
   SIGNOFF FAIL lsu_bank (not signed off): 20 passed; failed: gatesim, rtl, structure,
         routing, lvs, slack, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func SS / TT / FF (ps)
     - -11.8 / +96.8 / +140.2
   * - Hold slack, func SS / TT / FF (ps)
     - +19.4 / +13.8 / +5.4
   * - Clock latency at slow, skew, port-register skew (ps)
     - 336, 49.6, 23.5
   * - Worst clock-pin slew at typical (ps)
     - 58.9 (limit 60)
   * - Power on the workload (mW)
     - 24.9, of which 15.4 in the store data macros
   * - Static IR drop
     - 0.90% (limit 1.0%), fed over the M6 pin shapes
   * - Placed cells, cell area, utilization
     - 37,499, 5,992 um2, 65.1% (cells and macros over the core)
   * - Die
     - 141.21 x 78.30 um (11,057 um2), core 136.89 x 73.98 um
   * - DRC
     - 0 judged markers (the deck ran on 36 of the die's 120 windows)
   * - Mutants
     - 93% over all modules, 95% in control

What each failure needs:

- ``structure``: with 16 entries the top bit of the tag's entry field is
  always 0. It is now listed under ``[[allow]]`` with that reason, and a run
  of ``--only structure`` passes 7 of 7.
- ``gatesim``: every gate-level run stopped at the first edge on the steer's
  credit assertion, since the netlist simulations start every flop at random
  and the assertion read the state before any reset. The bench now turns the
  design's assertions on after the first reset (commit 84067f5), and
  ``--only gatesim,structure`` on the same layout then passed 24 of 24 and
  7 of 7.
- ``electrical``: the ``scan_en`` fanout tree from placement has 227 input
  pins with slow edges. Repair in the flow leaves the net alone, because the
  functional SDC holds ``scan_en`` at 0 by case analysis. The next run repairs
  it under the shift constraints as well.
- ``slack``: 15 endpoints, the worst from the load queue's ``clear`` flags to
  the return unit's image words, miss by up to 11.8 ps after extraction.
- ``routing`` and ``lvs``: the eight router markers, one of them the short,
  need a further routing pass on the routed database.
- ``rtl``: 239 registers of the RTL found no partner in the netlist by name,
  mostly unpacked arrays (``u_load_queue.reading``, ``u_store_queue.writing``)
  and bits of the fabric port's request queue, so the cones that read them
  could not be matched. The ``equiv`` check (synthesized netlist against the
  final one) passes. Not yet diagnosed further.

The own checks on the same database: ``check-utilization-bank`` fails at
63.1% of the core outside the macros (limit 56%), ``check-slvt-bank`` passes
at 6.2%, and ``scan-sim-bank`` passes on both chains. The run wrote
``runs/signoff.csv``, which the ``record`` check compares from now on.

.. image:: bank_final.png

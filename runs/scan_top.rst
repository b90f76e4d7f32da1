Top scan chains: stitching and shift simulation
===============================================

We first tried ``flow/lib/scan.tcl`` on the top's global placement, in a
scratch folder, to see the top's path through the script before the top was
placed: 78 flops on ``aclk``, eight chains into the four banks, and the
lockup latch. Its netlist, with the stitched bank's netlist in each bank,
passed the shift simulation in 1,084 s.

The real run is ``make scan-top`` on ``build/lsu_top/3_place.odb``. It takes
about 12 s and removes the 462 tie cells that held ``SI`` low:

.. code-block:: text

   scan: 14730 flops (78 on aclk), 8 chains, 4 blocks
   scan: 462 tie and buffer cells removed
   chain   flops   aclk block           wire_um   longest_um
   0        1842      0 u_bank0/0        3886.1        153.4
   ...
   6        1841      0 u_bank3/0        5528.0        327.8
   7        1841     78 u_bank3/1        3605.2        370.7

The first version legalized the new latch with a plain ``detailed_placement``,
which also nudged other cells (52 um of displacement in all). The script now
locks every other cell for that step, and only the latch moves (5.1 um).

.. list-table::
   :header-rows: 1

   * - Run
     - Database
     - Simulation (s)
     - Result
   * - trial
     - global placement, scratch folder
     - 1,084
     - ``SCAN PASS``, eight chains of 5,611 to 5,613 flops
   * - stitched top
     - ``3_place.odb``
     - 792
     - ``SCAN PASS``, eight chains of 5,617 to 5,619 flops, 65 to 67 bits
       each
   * - cut chain
     - ``3_place.odb``, chain 7 cut
     - 820
     - ``SCAN FAIL``, 32 of 67 bits wrong on chain 7, none on the others
   * - both again, last scripts
     - ``3_place.odb``
     - 852, 856
     - the same two verdicts, beside the two bank runs on a loaded machine

In the cut case the middle flop of the ``clk`` part of chain 7
(``u_steer.gen_slot[6].data[253]_reg``) takes ``SI`` from ``1'b0``.
Chain 7 passes through the lockup latch, so the passing run also shows that
the latch is transparent for one half cycle and adds neither a cycle nor an
inversion.

The top was placed on views of the bank from its run-3 placement, while the
bank netlist in the simulation is the later one (7,553 flops). The ports are
the same, so the shift result holds, but the bank's views must be written
again from its stitched database before the top's timing means anything for
``scan_out``.

The first ``make scan-top`` called make again for the database, and ``-o``
does not pass to a sub-make, so it started to rebuild the top's synthesis,
floorplan and placement in ``build/lsu_top``. It was stopped during
placement. The top targets no longer call make recursively.

Not checked: the timing of the chains and the unbuffered pin links of up to
371 um, which belong to the clock tree stage. ``scripts/check_floorplan.tcl``
holds only the bank, so no script walks the top's chains apart from this
simulation.

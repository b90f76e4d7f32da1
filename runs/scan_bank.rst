Bank scan chains: stitching and shift simulation
================================================

We stitched the placed bank with ``make scan-bank`` and shifted through both
chains with ``make scan-sim-bank``. The first run was on the placement of run 3
(7,541 flops), the last on the bank placed again after the synthesis changes
(7,553 flops). Stitching takes about 9 s and removes the 240 tie cells that
held ``SI`` low:

.. code-block:: text

   scan: 7553 flops (0 on aclk), 2 chains, 0 blocks
   scan: 240 tie and buffer cells removed
   chain   flops   aclk block           wire_um   longest_um
   0        3777      0 -                4966.0         49.1
   1        3776      0 -                5515.8         23.9

The first simulation did not compile. Icarus stopped on 690 errors such as

.. code-block:: text

   netlist.v:130548: error: 'net5409_tree1_99' has already been declared in this scope.

The fanout trees of the placement stage name each buffer after the net it
drives. OpenROAD accepts that, Verilog does not, and any tool that reads the
written netlist as Verilog will stop in the same place. The simulation now
reads a copy in which such an instance gets a ``_cell`` suffix.

Before the bank was simulated, a three-flop test with the kit's models showed
that a flop behind four buffers and a clock gate takes its neighbour's new
value on the same edge (``q2`` should still be unknown after the first edge):

.. code-block:: text

   0 si=1 q1=0 q2=1 q3=x

The kit's flops switch in the same time step as their clock, so zero-delay
buffers on the clock path are enough to break the shift. The simulation reads
a copy of the kit's sequential models in which flop and latch outputs have
20 ps, and the same test then shifted correctly.

The first passing run took 590 s, because its stream alternated after the
64-bit head and every flop toggled its logic on every edge. With zeros after
the head only the head toggles anything. The check is unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - Tail of the stream
     - Simulation (s)
     - Result
   * - first
     - run 3, 7,541 flops
     - alternating
     - 590
     - ``SCAN PASS``
   * - second
     - run 3, 7,541 flops
     - zeros
     - 102
     - ``SCAN PASS``
   * - cut chain
     - run 3, 7,541 flops
     - zeros
     - 86
     - ``SCAN FAIL``, 34 of 66 bits wrong on chain 1
   * - last
     - placed again, 7,553 flops
     - zeros
     - 41
     - ``SCAN PASS``, 65 and 66 bits checked
   * - last, cut chain
     - placed again, 7,553 flops
     - zeros
     - 41
     - ``SCAN FAIL``, 32 of 66 bits wrong on chain 1
   * - both again, last scripts
     - placed again, 7,553 flops
     - zeros
     - 110, 118
     - the same two verdicts, beside the two top runs on a loaded machine

Apart from the change of tail, the times follow the load of the shared
machine. In the last cut case the middle flop of chain 1
(``u_pipeline.match_entry[0]_reg``) takes ``SI`` from ``1'b0``, and the chain
returns a constant from its first checked bit.

``scripts/check_floorplan.tcl`` walks both chains of the stitched bank from
``scan_out`` back to ``scan_in`` and passes (``scan: 7553 scan flops, 2 of
the scan outputs stitched``). Not checked here: the timing of the stitched
chains (hold on the shift links, slew on the 49 um pin link of chain 0),
which belongs to the clock tree stage.

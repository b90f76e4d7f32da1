Bank runs 5 to 7: the clock tree
================================

These runs built the bank's tree on the placed and stitched bank of the RTL
before the entry-freeing change (33,348 cells at synthesis, 7,553 scan flops,
51 clock gates), with the slow and fast corners loaded together and 6 threads.
Figures are from placement parasitics with propagated clocks.

Run 5: the first tree
---------------------

The store data buffer macros were taken off ``clk`` for the build and then hung
on the nearest leaf net of the register tree. Their clock pins load 25 fF each,
so that leaf came out 87 ps behind the registers' mean:

.. code-block:: text

   slow clock, registers at a mean of 353.0 ps
       291.3         network latency u_merge.data_flat[100]_reg/CLK
               440.6 network latency u_sdb.u_low.u_macro/rclk

The tree builder's own clusters held 7 to 20 flops, which made the gated
branches three buffers deep. After repair, setup was -90.8 ps at the slow
corner, and hold took 4,806 buffers (5.5% of the area). Of the endpoints that
the last buffer of each hold chain reaches, 1,817 are ``SI`` pins of scan
links, 354 ``D`` pins and 160 macro pins. A link between neighbouring flops on
different branches sees their skew and 5% derate on the uncommon part of the
tree, and a ``QN`` to ``SI`` wire of a micron or two cannot cover it at the
fast corner.

Run 6: a buffer for each macro pin, larger clusters
---------------------------------------------------

Each macro clock pin now gets its own ``BUFx12`` on the parent net of the
nearest leaf buffer, and the tree clusters up to 30 flops within 60 um. The
macros then sit inside the registers' spread, and both setup and hold
improved:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - TNS (ps)
     - Hold buffers
     - Latency, slow (ps)
     - Register spread, slow / fast (ps)
     - Cells
     - Utilization
   * - 5
     - -90.8
     - -1,164.5
     - 4,806
     - 353
     - 149 / 76 (macro pins latest)
     - 39,693
     - 65.0%
   * - 6
     - -68.5
     - -698.6
     - 4,443
     - 350
     - 113 / 63
     - 38,981
     - 64.3%

The hold buffers gather on the west and east edges (green in the picture),
where every input has a budget of ``-min 0`` from the registers' mean and its
register may be clocked up to 50 ps after the mean, with 18 ps of uncertainty
and margin on top.

Run 7: clock gates split by location (rejected)
-----------------------------------------------

The setup misses that repair left are mostly clock gate enables. A gate's clock
pin sits two or three buffer levels above its flops, so at the slow corner it
was clocked at 164 ps against the registers' mean of 352 ps, and its enable
has that much less time:

.. code-block:: text

   u_order.u_stage_gate.u_icg/ENA      -244.3
   u_forward.u_stage_gate.u_icg/ENA    -243.4
   u_return.g_place[3].u_gate.u_icg/ENA -222.6
   u_return.u_ret_gate.u_icg/ENA       -206.4  (from rst_n, 706 ps outside)

We tried copying every gate with more than 32 flops once per cluster of 32,
placed among its flops (167 copies), so that each copy would sit one level
above them. The tree builder still put a root and a leaf buffer under every
copy, so the gates' clock pins stayed 130 to 200 ps early, and the enable nets
now fanned out to up to nine gates. The worst enable went from -244 to
-452 ps, and the split was dropped. These enables carry nearly a full cycle
of logic from registers clocked at the mean (``u_forward``'s stage gate about
1,080 ps from the launching clock edge), and ``u_return.u_ret_gate`` takes
``rst_n``, 706 ps late from the top, into its enable. They need shorter enable
logic in the RTL, not a different tree.

Run 8: the new RTL
------------------

On the RTL with entries freed at once, the nearest leaf to the west macro was a
leaf of the clock gates' own tree, which also drives a few flops, two levels
above the register leaves. The macro came out at 210 ps against the registers'
mean of 348 ps at the slow corner. A leaf now qualifies only if its flops are
clocked within 20 ps of the median leaf and no clock gate stands behind it.
With that, the tree stage ended at -13.8 ps of setup (TNS -37.0 ps) and
+1.1 ps of hold at the fast corner, with 1,775 hold buffers, 37,648 cells and
64.4% utilization. The register spread was 119 ps at the slow corner, and
neither ``-balance_levels`` nor the builder's default clusters changed it in
trial builds (122 ps for all three): it comes from gated branches of two and
three levels under gates that the builder balances as single sinks.

Not checked here: routing, extracted parasitics and the shift mode, which the
later runs cover.

.. image:: bank_4_cts.png
   :alt: bank after the clock tree, flops orange, logic blue, clock buffers and gates purple, hold buffers green, store data buffer red

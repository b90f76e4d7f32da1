Bank run 10: clock gates copied per group, wide leaves split
=============================================================

Run 9's tree (``bank_routing.rst``) clocked the bank's registers from 302 to
437 ps at the slow corner, and on global routes its gated leaves gave far flops
clock edges of up to 142 ps at the typical corner, against the 60 ps limit of
sign-off's clocks check. The worst were ``u_return``'s image registers:

.. code-block:: text

   7   23.4   13.1   24.6 1415.3 ^ clkbuf_4_15__f_u_return.g_place[0].place_clk/Y (BUFx12_ASAP7_75t_R)
             134.8   40.4 1455.7 ^ u_return.data_flat[108]_reg/CLK (SDFHx1_ASAP7_75t_R)

The builder gives each gated net an H-tree of its own, and that leaf held 8
flops 58 um apart. A narrower sink cluster (30 um instead of 60) alone did not
reach the gated nets: at the tree their worst pin still read 66 ps. Each clock
gate sat at the root of a subtree for a whole unit, clocked 160 to 200 ps
before the flops.

Run 10 copies every clock gate that drives more than 30 flops, one copy per
group of nearby flops (205 copies), before the tree is built, and after it
splits any leaf that spreads over more than 50 um (31 leaves in three passes).
It starts from run 9's stitched database, with the same RTL and 6 threads.

.. list-table::
   :header-rows: 1

   * - At the tree, placement parasitics
     - Run 9
     - Run 10
   * - Register clock arrival, slow (ps)
     - 302 to 437
     - 300 to 398
   * - Register clock arrival, fast (ps)
     - 151 to 223
     - 158 to 214
   * - Worst clock-pin slew, typical (ps)
     - 66
     - 53
   * - Registers on port paths, from their mean, slow (ps)
     - -33 / +19 (global route)
     - -18 / +23
   * - Registers on port paths, from their mean, fast (ps)
     - -20 / +12 (global route)
     - -9 / +17

On global-route parasitics, run 10's clock pins over 60 ps at typical fell from
46 (worst 142 ps) to 3 (worst 61.9 ps, ``response_data`` registers on one
leaf), and the registers on port paths lie within -20/+26 ps of their mean at
slow and -11/+21 ps at fast.

The port-path figures count the registers that start or end a path at a port,
measured with our own script on the tree's database. The clock gates on port
paths (the four input places of ``u_input`` and the return register gate) sit
120 ps before that mean at slow, since a gate still clocks its flops through
a leaf. They are timed by their gating checks and were left out of the figure.

Repair after the tree went from -325 ps to -11.4 ps of setup, and hold from
-64.6 ps to +7.3 ps, mostly on fabric inputs (``l1_rsp_tag`` into
``response_entry``) that arrive at the registers' mean with no minimum delay
and are captured by registers clocked up to 60 ps later. It added about 3,600
cells, twice run 9's hold buffers, and left the bank at 65.1% of its core.
Global routing ended without overflow, and two rounds of repair on its
parasitics reached +0.0 ps of setup and +9.6 ps of hold:

.. code-block:: text

   grt: round 1, setup WNS -23.5 ps, hold WNS 6.3 ps
   grt: round 2, setup WNS 0.0 ps, hold WNS 9.6 ps
   M2              246836        141372           57.27%             0 /  0 /  0
   Total          1339189        532529           39.77%             0 /  0 /  0

Detailed routing took 40 minutes for its first iteration on a loaded machine
and left 18,007 markers, as run 9 did. Since run 9 had needed over 30 minutes
for each later iteration and still had 1,683 markers in its fourth, the stage
was stopped and restarted with four iterations and writes its database with
whatever markers are left.

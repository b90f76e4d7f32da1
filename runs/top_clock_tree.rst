Top run E1: first clock tree on the current RTL
================================================

The clock stage (``flow/lib/cts.tcl`` with ``flow/lsu_top/clock.tcl`` and
``tree.tcl``) ran on the stitched placement of run D5's RTL, stopped after
the tree (``STOP_AFTER_TREE=1``, no repair), with slow and fast corners and 4
threads. The bank's views came from its global-route database, and the bank's
insertion was given as 362 ps at slow and 191 ps at fast
(``BANK_INSERTION``), the mean register arrival of bank run 10 at global
route. The figures rest on those views and are estimates.

.. code-block:: text

   cts: 520 clock gate copies added
   tree: slow, registers of clk 731.5 ps, of aclk 741.1 ps, of the banks 726.2 ps
   tree: fast, registers of clk 402.2 ps, of aclk 384.1 ps, of the banks 397.3 ps
   slow   setup wns   -376.9 tns   -223432.3   hold wns  -311.5 tns -624432.1 ps
   fast   setup wns     30.0 tns         0.0   hold wns  -173.1 tns -361240.7 ps
   cells 56658, cell area 10800 um2, utilization 83.0%

The trunk and delay chains put the banks' registers 5 ps ahead of the top's
mean at both corners (R12), and aclk's registers within +10 and -18 ps of
clk's. The top's own tree is the problem: about 730 ps of insertion at slow,
with single registers from 600 to 860 ps, so the setup and hold figures before
repair are far from the bank's. The top's registers on port paths were not
measured on this database, and repair, global routing and the later stages
were not run on it. An earlier try of the same stage on an older placement
did not converge in global routing after 38 extra iterations.

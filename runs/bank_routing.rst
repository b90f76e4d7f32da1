Bank runs 6, 8 and 9: routing
=============================

Run 6 took the run-6 tree of the old RTL on to global routing, to try the
routing stages. Runs 8 and 9 are the RTL with entries freed at once, rebuilt
from synthesis (31,941 cells, 7,359 scan flops) with 6 threads.

Global routing
--------------

Both netlists routed globally without overflow on M2 to M6 at the platform's
0.25 adjustment, in three extra iterations. M2 carries most of the demand:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              247207        141882           57.39%             0 /  0 /  0
   M3              361341        161456           44.68%             0 /  0 /  0
   M4              277949        127550           45.89%             0 /  0 /  0
   M5              273153         46145           16.89%             0 /  0 /  0
   M6              179910         51981           28.89%             0 /  0 /  0
   Total          1339560        529014           39.49%             0 /  0 /  0

In run 8 one round of repair on global-route parasitics brought setup from
-51.0 to +0.04 ps and hold to the 10 ps margin, but after legalization and the
incremental reroute the stage read -69.5 ps of setup and -21.0 ps of hold, and
it stopped before detailed routing:

.. code-block:: text

   grt: setup WNS -69.5 ps is below the -20.0 ps allowed before detailed routing

The worst path was ``fault_line[30]``: its flop's ``QN`` drove 14 fF with a
230 ps slew into an ``INVx1`` and a long wire to the output buffer, 49 ps over
the output's 435 ps inside the bank. The repaired nets are timed on estimated
Steiner wires until the incremental router gives them real routes, and
displaced cells and detours cost the rest. The hold misses were scan links
across ``u_return``'s gated branches.

Run 9 repeats repair, legalization and incremental routing up to three times:

.. list-table::
   :header-rows: 1

   * - Round
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold buffers added
   * - before repair
     - -51.0
     - -14.8
     -
   * - 1
     - -69.5
     - -21.0
     - 28
   * - 2
     - -1.1
     - +9.1
     - 187
   * - 3
     - +0.6
     - +10.0
     - 3

At global route the registers are clocked from 298 to 448 ps at the slow
corner around a mean of 362 ps, and from 156 to 254 ps around 191 ps at the
fast corner. The latest are ``u_return``'s data registers behind the return
buffer's clock gates, and the earliest the ungated store-queue lines.

Run 6 went on into detailed routing with the same settings. Its first
iteration took 26 minutes and left 16,709 markers, and it was stopped in the
second iteration to free the cores for run 9, since its RTL had been replaced.

Detailed routing
----------------

Run 9's detailed routing on 6 threads, on a machine shared with other runs,
took 24 to 37 minutes for each of its first three iterations, at up to 14.6 GB:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Markers
     - Minutes
   * - 0
     - 18,279
     - 24
   * - 1
     - 3,197
     - 37
   * - 2
     - 2,341
     - 32

After the third iteration the markers were mostly end-of-line keep-out and
spacing on M2 to M4, where global routing had put 57, 45 and 46% of the
capacity, and a few cut spacings on V3:

.. code-block:: text

   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0     80      0     32      0      8      0
   EOL                  0    145     28      0     48      0      2      0      1
   Metal Spacing       36     34    340      0     66      0     10      0      2
   Recheck              5    168    122      0     13      0      0      0      0
   Short                0    110     80      0     55      0      6      0      0
   eolKeepOut           0    603     95      0    240      0      9      0      3

At the time of writing the router was in its fourth iteration with 1,683
markers left at 30%. The final stage, the GDS, the views and a sign-off run
follow it. Not yet measured: markers after the last iteration, extracted
timing, IR drop, DRC and LVS.

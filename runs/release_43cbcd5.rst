Clean build on commits 55caebf and 43cbcd5: a wider strip for the top
======================================================================

On the clean build of commit 63283c8 (``runs/release_63283c8.rst``) the
top's detailed routing stalled: 46,508 router markers after iteration 0,
12,808 after iteration 1 and 11,747 after iteration 2, an hour an iteration
on 12 threads. The markers of run F1 lay all over the strip, not in a few
spots, and the global routes' guides loaded the whole strip evenly. The strip
simply carries more wire than the bank does for its cells:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (um2)
     - Rows held by cells
     - Routed wire (mm)
     - Wire per um2 of cells (um)
     - Markers after iteration 0
   * - bank, run 12
     - 5,972
     - 56%
     - 307
     - 51
     - 13,505, none after iteration 9
   * - top strip, 63283c8
     - 11,749
     - 60%
     - 877
     - 75
     - 46,508, 11,747 after iteration 2

Commit 55caebf sizes the strip at 45% of the synthesized cells grown by 1.32,
not 56%, which should bring its routed rows to about 48% and its wire per um2
of core near the bank's, and spreads global placement at a density of 0.60
instead of 0.70. The strip goes from 71.55 to 86.67 um and the die from
231.01 x 350.46 to 246.13 x 350.46 um (6.5% more area). The clean clone was
moved to 55caebf and ``make signoff THREADS=12`` run in it; the bank's stages
and the top's synthesis were up to date or repeated unchanged.

Placement and clock tree
------------------------

Placement took 6 min and met setup on placement parasitics (+0.4 ps). The
clock stage took 20 min instead of 37 and needed half the hold buffers:

.. list-table::
   :header-rows: 1

   * - Clock stage
     - 63283c8 (strip 71.55 um)
     - 55caebf (86.67 um)
     - 43cbcd5 (86.67 um)
   * - Time
     - 37 min
     - 20 min
     - 20 min
   * - Hold buffers
     - 8,093
     - 4,056
     - 4,055
   * - Setup at slow (ps)
     - -7.1
     - -0.7
     - -0.5
   * - Hold at fast (ps)
     - +6.1
     - +7.3
     - +7.3
   * - Cells, cell area (um2)
     - 65,067, 11,430
     - 66,211, 11,506
     - 66,210, 11,505

Global routing: the stubs to the bank clk pins
----------------------------------------------

On 55caebf the first global route of the top's global-routing stage did not
end. After 43 extra iterations against overflow it dropped the trunk rule from
one net and started its iterations again:

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 43/100
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clkbuf_trunk_6

It was stopped after 1 h 41 min and started again on two threads (``make
grt-top THREADS=2``), where it
dropped the rule from ``clkbuf_trunk_11`` and ``clkbuf_trunk_7`` and was
still iterating after 30 minutes. Each of those nets is a 3 um stub from the
trunk's last buffer to one bank's ``clk`` pin (``clkbuf_trunk_6`` to
``u_bank0``, 7 to ``u_bank1``, 10 to ``u_bank2``, 11 to ``u_bank3``), which
ends among the bank's own M4 and M6 pins. Global routing alone on the stage's
clock-tree database, with the stage's constraints and settings:

.. list-table::
   :header-rows: 1

   * - Trial
     - Threads
     - Extra iterations
     - Time
   * - stubs with the trunk rule, no constraints loaded
     - 2
     - 9
     - 7 min
   * - stubs with the trunk rule, no constraints loaded
     - 12
     - not converged
     - stopped after 41 min
   * - stubs with the trunk rule, constraints loaded (as the stage)
     - 2
     - over 16, not converged
     - stopped after 10 min
   * - stubs with the default rule, constraints loaded
     - 2
     - 3
     - 70 s
   * - stubs with the default rule, constraints loaded
     - 12
     - 3
     - 69 s

The rule matters on the trunk's long branch nets, not on a 3 um stub, so
commit 43cbcd5 leaves the four stubs on the default rule. The clean clone was
moved to it and ``make signoff THREADS=12`` started again; the clock stage
ran again with the same result.

Global routing on 43cbcd5
-------------------------

.. code-block:: text

   [INFO GRT-0303] Global routing runtime = 00:01:10
   slow   setup wns    -82.6 tns     -8622.9   hold wns   -14.1 tns     -27.2 ps
   fast   setup wns    217.2 tns         0.0   hold wns     0.8 tns       0.0 ps

Before repair, setup stood at -82.6 ps (TNS -8.6 ns) against -134.5 ps (TNS
-31.8 ns) on 63283c8. The first global route removed its overflow in 3 extra
iterations, and the three repair rounds each gained instead of losing:

.. code-block:: text

   grt: round 1, setup WNS -7.6 ps, hold WNS 4.9 ps
   grt: round 2, setup WNS -4.7 ps, hold WNS 10.0 ps
   grt: round 3, setup WNS 0.6 ps, hold WNS 10.0 ps
   slow   setup wns      0.6 tns         0.0   hold wns    14.5 tns       0.0 ps
   fast   setup wns    202.0 tns         0.0   hold wns    10.0 tns       0.0 ps
   cells 68123, cell area 11727 um2, utilization 77.1%

On 63283c8 the same rounds went from -34.3 to -287.9 and -328.5 ps, as
incremental reroutes took short nets on long detours through the full strip.
The stage passed the flow's -20 ps rule in 55 minutes, and detailed routing
started from its own database, with nothing done by hand.

.. list-table::
   :header-rows: 1

   * - Global routing
     - 63283c8
     - 43cbcd5
   * - Extra iterations, first route
     - 11
     - 3
   * - Setup before repair at slow (ps)
     - -134.5
     - -82.6
   * - Setup after the stage (ps)
     - -328.5
     - +0.6
   * - Hold after the stage, worse corner (ps)
     - +3.0
     - +10.0
   * - Wire length (mm)
     - not recorded
     - 958
   * - Time
     - 60 min, failed the -20 ps rule
     - 55 min, passed

``make check-utilization-top CHECK_STAGE=5_1_grt`` on this database:

.. code-block:: text

   standard cells     11963.9 um2  76251 cells, 8128 of them taps, fill and decap left out
   utilization = standard cells / (core - macros) = 38.5%, limit 56.0%

Over the strip's rows alone (cells over row area west of the column, counted
by a probe script on this database and not committed) the figure is 47.7%,
against 60.3% on 63283c8.

.. image:: top_43cbcd5_grt.png
   :alt: The top after global routing on 43cbcd5: the strip of 86.67 um west of the bank column, flops in orange

Detailed routing
----------------

Detailed routing started at 03:48 on 12 threads, from the stage's own
database.

Its first iteration took 24 minutes (62 on 63283c8) and left 36,762
markers:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 36762.
   [INFO DRT-0267] cpu time = 04:40:54, elapsed time = 00:24:10, memory = 26647.60 (MB), peak = 29582.00 (MB)
   Total wire length = 828570 um.

Over the strip outside its SRAMs (86.67 x 346.14 - 3,317 = 26,683 um2) that
is 31 um of wire and 1.4 markers per um2 after iteration 0, counting the
top's few wires over the column and in the fabric strip too. The bank's
figures on the same clean build are 27 um and 1.4 per um2 of core outside
its macros, and its router went on from 16,256 markers to 2,619, 1,735, 60,
6, 4, 4 and none. Most markers
are still on M2 and M3 (end-of-line keep-out 10,101 on M2, spacing 3,510 on
M3). The second iteration had run for 70 minutes without a figure in the log
when this record was written, and the session's end stops the run, so the
top's routing stage has to run again from this global-routing database.

.. list-table::
   :header-rows: 1

   * - Detailed routing, 12 threads
     - 63283c8
     - 43cbcd5
   * - Iteration 0
     - 46,508 markers, 62 min
     - 36,762 markers, 24 min
   * - Iteration 1
     - 12,808 markers, 72 min
     - not finished after 70 min
   * - Wire after iteration 0 (mm)
     - 879
     - 829

Not run yet
-----------

The top's final stage, GDS, its sign-off run, flat timing and the other own
checks of ``make signoff`` had not been reached when this record was written,
so the rows of ``signoff/pending`` still describe run F1.

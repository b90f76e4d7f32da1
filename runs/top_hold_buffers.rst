Hold buffers of the top's clock stage
=====================================

The top's clock stage inserts far more hold buffers than the bank's: 7,240 on
the clean build of b58af8a and 9,303 on the build of 3a09d8c, where setup read
+0.1 ps before them and -88.1 ps after them (``release_3a09d8c.rst``). They
sit in the strip, whose cells then fill 77% of it, and the first pass of the
top's detailed routing leaves most of its markers there. This record reads
the build of 3a09d8c to find which checks ask for them.

Where the buffers go
--------------------

Every cell whose name begins with ``hold`` in ``4_cts.odb``, by the pins its
output drives (scratch script on the database, one line a load):

.. code-block:: text

   hold buffers 9303
   load: flop SI 4013
   load: flop D 2272
   load: logic BUFx2 1181
   load: bank input 82

So 43% of them feed a scan flop's SI pin, the chain's link from the flop
before.

Which checks ask for them
-------------------------

Hold checks on the database after the tree (``4_1_tree.odb``, the tree built
and not yet repaired), placement parasitics, ``sdc/lsu_top.func.sdc``, one
corner loaded at a time. The clock stage repairs hold to 10 ps over the SDC's
8 ps (``hold_margin`` in ``flow/lsu_top/clock.tcl``), so every endpoint with
less than 10 ps of slack gets a buffer.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - FF: slack under 0
     - FF: under 18 ps
     - SS: under 0
   * - SI pins (14,314)
     - 1,027
     - 9,559
     - 442
   * - D pins (14,314)
     - 2,425
     - 
     - 1,657
   * - paths from input ports
     - 
     - 3,209
     - 

Slack of the SI checks at FF, by 2 ps bins (ps: endpoints):

.. code-block:: text

   under -10: 511   -8: 127   -6: 107   -4: 126   -2: 156
   0: 170   2: 221   4: 384   6: 839   8: 1357   10: 1403   12: 1386   14: 1747   16: 1025

Of the 9,559 SI checks under 18 ps at FF, 8,721 join two flops whose clock
arrivals differ by less than 10 ps, so the scan order does not cause them. A
link is the flop's QN straight into the next flop's SI: 36 ps of
clock-to-output at FF against 5 to 7 ps of hold time, 8 ps of uncertainty
and a few ps of derate on the unshared clock branches. That leaves most links
between 4 and 18 ps, and the 10 ps margin buffers every one of them under
10 ps: about 2,970 links with 0 to 10 ps and 1,027 below 0, which is the
4,013 SI loads above.

The paths from input ports come from the port budgets, which start input
delays at 0 ps for hold from the registers' mean clock arrival.
``issue_data`` alone is 2,048 of them (each bit into the eight store data
slots of ``u_steer``, median -28.0 ps at FF), then ``l1_<n>_rsp_data`` 498
(median +3.8 ps), ``rf_rd_data`` 256 (median -18.4 ps) and ``issue_pc``,
``issue_base`` and ``issue_stride`` about 80 each. The budget's reference is
the registers' mean arrival, 344.0 ps at FF in the stage's summary, and the
late (derated) clock arrival at the ``issue_data`` slot registers is 347.5 to
381.0 ps, so with a port buffer and a short wire between them these checks
miss by up to the difference. The buffers on them are the budget's cost.

Late clock arrivals of the registers at FF span 340 to 414 ps (mean 366.7 ps;
flops under clock gates 345 to 383 ps, flops on the free tree up to 414 ps). The 109 ps of skew on the
worst SI link (``u_dispatch.k_base[15]_reg`` at 305 ps into
``entry_vpn[3]_reg`` at 414 ps, -74.4 ps) is at the edge of that spread.

Why ``entry_vpn`` is late
-------------------------

The clock path of ``entry_vpn[3]_reg`` at FF on the database after the tree
(``report_checks -format full_clock_expanded``) ends in two buffers that
differ from its neighbours':

.. code-block:: text

     16   55.5   30.4  337.4 ^ clkbuf_3_4__f_clk_regs/Y (BUFx12_ASAP7_75t_R)
      6   15.6   73.3  410.7 ^ clkbuf_split_0/Y (BUFx8_ASAP7_75t_R)
                  3.6  414.3 ^ entry_vpn[3]_reg/CLK (SDFHx1_ASAP7_75t_R)

``clkbuf_split_0`` is a copy of a leaf buffer that the clock stage adds when
a leaf's flops spread over more than 50 um (``clock_leaf_span``), hung on the
same parent net so that no level is added. The 28 copies of this build (18,
9 and 1 in three passes) load their parents, and
``clkbuf_3_4__f_clk_regs`` drives 16 buffers and 55.5 fF. Grouped by the
buffer that drives their clock pin, the 19 leaves whose flops arrive more
than 20 ps after the mean (365 flops) all hang on ``clkbuf_3_4__f_clk_regs``
or ``clkbuf_3_6__f_clk_regs``, and 8 of them are copies. The 240 flops behind
copies arrive at 379.4 ps on average, 12.7 ps after the mean.

What follows
------------

The SI links need a smaller margin, not a new scan order. The routed
database's ECO stage repairs hold on extracted wires at both corners, so a
margin before routing only saves the ECO stage work. A trial of the clock
stage with ``hold_margin`` 4 instead of 10 on the same stitched database is
below. The leaf copies need their parents rebalanced, or the copies their
own parent, before the stage's repair; that change is in
``flow/lib/cts.tcl``, shared with the signed-off bank, and has not been made.

Trial: a 4 ps margin
--------------------

The clock stage of the same build ran again from its stitched database
(``3_scan.odb``) with ``hold_margin`` 4 in ``flow/lsu_top/clock.tcl`` and
nothing else changed, in a second clone, one thread. The tree and the setup
repair repeat exactly (setup +0.139 ps before the hold repair in both); only
the hold repair differs:

.. code-block:: text

   [INFO RSZ-0046] Found 4471 endpoints with hold violations.
       final |       0 |    5349 |            0 |    +0.6% |   4.002 |   0.000 | u_squash.is_load[10]_reg/SI
   [INFO RSZ-0032] Inserted 5349 hold buffers.

.. list-table::
   :header-rows: 1

   * - ``hold_margin``
     - Endpoints repaired
     - Hold buffers
     - Setup at SS after the stage
     - Hold (SS, FF)
     - Cells, area
   * - 10 ps (3a09d8c)
     - 7,294
     - 9,303
     - -88.1 ps, TNS -452.0 ps
     - +10.0, +7.8 ps
     - 65,044, 11,308 um2
   * - 4 ps (trial)
     - 4,471
     - 5,349
     - -75.0 ps, TNS -341.1 ps
     - +0.3, +2.5 ps
     - 61,090, 11,020 um2

The smaller margin saves 3,954 buffers and 288 um2 of the strip, and setup
after the stage is 13 ps better. Most of the setup lost to hold repair stays.
On the trial's database at SS (one corner loaded), 37 endpoints fail setup
and the six worst, -109.8 to -78.8 ps, run from ``issue_valid`` into
``entry_vpn[5]``, ``[8]``, ``[6]``, ``[17]``, ``[18]`` and ``[11]``, each
through four hold buffers (``hold7781`` to ``hold7784`` on the worst) that
the hold paths from the issue and TLB ports into the same registers asked
for. Those registers are the latest of the top at FF (late arrival up to
414 ps against a mean of 366.7 ps), so their port hold checks miss by up to
67 ps before repair. Global routing's repair rounds won that back on the
3a09d8c build (+14.7 ps after three rounds). The detailed routing of 3a09d8c,
already running, keeps the 10 ps margin; a 4 ps margin is for the next build
of the top, whose ECO stage then has more hold to repair on extracted wires.

Trial: leaf copies' parents split
---------------------------------

On top of the 4 ps margin, a third clone split every parent net of the free
tree that carries at least three leaf copies in two by location, the second
half under a copy of the parent on the net above (``split_copied_parents``
in that clone's ``flow/lsu_top/tree.tcl``, ``clock_copy_limit`` 3):

.. code-block:: text

   tree: clkbuf_3_4__f_clk_regs had 17 buffers, 8 of them leaf copies, now 8 and 9 under clkbuf_parent_2
   tree: clkbuf_3_6__f_clk_regs had 15 buffers, 6 of them leaf copies, now 7 and 8 under clkbuf_parent_3

Five parents were split. After the tree the latest register at FF moved from
407.3 to 389.6 ps. After the stage: 4,503 endpoints repaired with 5,228 hold
buffers, setup -7.1 ps (TNS -7.7 ps) at SS against -75.0 ps with the margin
alone, hold +4.2 ps at SS and +2.5 ps at FF, 60,936 cells, 11,008 um2.
Global routing of the 4 ps margin alone ended at +14.6 ps and +4.1 ps after
two rounds (62,319 cells, 11,163 um2); this trial's was not run. Neither
change is in the repository's flow yet, because the build of 3a09d8c that is
to be signed off keeps the clock stage as it is.

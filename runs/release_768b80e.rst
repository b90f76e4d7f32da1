Clean build of commit 768b80e: make signoff
===========================================

``make signoff THREADS=12`` on a fresh clone of commit 768b80e, with an empty
build folder, started at 12:56. Two earlier starts were stopped within the
bank's first stages: one of ce83bea on 8 threads (the top's grid and strip
changes followed it), and one of 3fb8fd5, whose fanout trees cost the bank
60 ps (``runs/bank_run12.rst``). Up to 10 more threads of other work (a top
trial, CI, the bank's sign-off runs) shared the 15 cores, so stage times are
longer than on a quiet machine.

The clone was moved forward twice while it ran, each time to a commit that
changes no file that a stage reads: to 9d25a54 during the bank's global
routing (documents, the top's sign-off configuration, the pending list), and
to 75b6f0e during the top's clock tree (the pending list and the recorded
figures). Every stage therefore ran on the content of 768b80e.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - bank synthesis, floorplan, placement, scan
     - 9 min
     - 31,298 cells; core 144.774 x 78.300 um
   * - bank clock tree
     - 7 min
     - 3,213 hold buffers
   * - bank global routing
     - 14 min
     - no overflow, setup +12.9 ps, hold +5.4 ps
   * - bank detailed routing
     - 95 min
     - 0 markers after 8 iterations
   * - bank final, GDS, views
     - 7 min
     - setup +6.3 ps, hold +3.0 ps
   * - top synthesis, floorplan, placement, scan
     - 15 min
     - strip 71.55 um, die 231.01 x 350.46 um
   * - top clock tree
     - 42 min
     - 8,306 hold buffers; setup -12.4 ps at slow, hold +6.1 ps at fast, on
       placement parasitics (run F1: -212.1 ps)
   * - top global routing
     - stopped after 287 s; started again at 16:12 and running at 17:10
     - no overflow after 9 extra iterations; before repair setup -134.1 ps
       at slow (run F1: -660.8 ps), hold -87.8 ps; first repair round at
       -57.3 ps after 2,900 moves

The top's global routing stage was stopped after 287 s, in its congestion
iterations, by a command meant for the top trial's process: both ran
``flow/lib/grt.tcl`` with the same relative log path, and the pattern matched
both. ``make signoff`` then marked the later top stages as not started, ran
the checks that need no built top (all passed) and ended after 3 h 13 min with
23 of 42 items passed. It was started again at 16:12 in the same clone, moved
to 2efe7cc (documents and run records only). Every stage up to the top's
clock tree was found up to date and skipped, and the top's global routing
began again. For a short while the first run's last checks and the second
run wrote to the same log file.

The bank's sign-off command was run beside the top's stages on the build's
files, into folders of its own (``--out``), 25 minutes on 4 jobs each. The
first run failed only on two stale pending rows and the second, with those
rows removed, ended in ``SIGNOFF PASS lsu_bank: 26 passed``
(``runs/bank_run12.rst``). ``make signoff`` runs the command at each level
again once the top is built, and the own checks after it.

Where the top stood
-------------------

.. code-block:: text

   slow   setup wns   -134.1 tns    -39336.6   hold wns   -87.8 tns  -21839.7 ps
   fast   setup wns    272.6 tns         0.0   hold wns   -72.7 tns  -33272.2 ps
   [INFO RSZ-0038] Inserted 846 buffers in 415 nets.
   [INFO RSZ-0094] Found 918 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -132.760 |   -25464.9 |   -36389.6 |    918 | refetch_head_seq\[7\]_reg/D
       2900* |       0 |    1521 |      320 |     30 |   367 |    +0.1% |  -57.328 |   -24580.5 |   -14130.4 |    918 | u_return.port_place\[0\]\[2\]_reg/D

The worst endpoints on global routes are still the two paths that start at
bank outputs: the resolution of ``head_seq`` behind the banks' ``fault_seq``
and the return slot lookup behind ``ret_seq``. The faster bank pins took
about 80 ps off them and the strip's new size widened the distance to the
column. The repair with a 25% slew margin on global routes inserted 846
buffers and took about 35 minutes before the setup repair began, and in the
top's trial a single setup repair round on global routes ran for over an
hour. The first round's setup repair ended worse than it stood mid-way:

.. code-block:: text

       final |       0 |    2645 |      320 |     30 |   368 |    +0.1% | -146.448 |   -19733.9 |   -39893.2 |    906 | u_steer.gen_read\[0\].data\[3\]_reg/D

and the hold repair that follows it had written nothing for 27 minutes at
17:23. In the top's trial, the setup repair of the first round had not printed
its final line 80 minutes after its 1,500th move. A second trial of the same
stage with ``-skip_last_gasp`` on the setup repair, on the trial's database,
finished the setup repair 12 minutes after it started (-170.1 ps, against
-170.9 ps mid-way) and then sat in hold repair as well. So both the setup
repair's last phase and the hold repair on global routes are slow here. The
hold repair starts from -87.8 ps at slow and -72.7 ps at fast, after +6.1 ps
on placement parasitics, and where those hold misses lie has not been read
yet.

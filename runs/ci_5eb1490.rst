Landing checks of commit 5eb1490
================================

A clean clone of commit 5eb1490 ran ``.ci/run`` with an empty home folder and
4 threads, as CI does, in 25 minutes 40 seconds. Thirteen of fourteen steps
passed. The four-state check's failing case passed too, because the
registered core reset had left nothing for it to cut; commit e4ba172 gives it
a copy with every reset removed, which the check rejects.

.. code-block:: text

   === bank-function: pass (170 s)     bench 15 of 15, mutants OPEN (24 of 30, pending)
   === top-function: pass (456 s)      bench 16 of 16, mutants 2 of 2
   === bank-place: pass (644 s)
   === bank-early: pass (56 s)
   === top-early: pass (118 s)
   figures: bench_cycles=3422 bench_beats_per_cycle=1.75 bench_waw_beats_per_cycle=0.51

The bank of that commit, reported afterwards with ``make report-bank`` on the
clone's ``3_place.odb`` (slow corner, placement parasitics, ideal clocks):

.. code-block:: text

   reg_to_reg                     -5.8 checked_seq[7]_reg/D <- squash_first[2]_reg/QN
   input_to_reg                   -9.2 u_input.place_snap[3][2]_reg/D <- disp_valid
   setup wns -9.2 ps, tns -105.1 ps
   hold wns 16.8 ps, tns 0.0 ps

Synthesis of that commit: bank 31,941 cells (7,359 scan flops, 7.9% SLVT), top
50,391 cells of its own (14,336 scan flops, 9.6% SLVT).

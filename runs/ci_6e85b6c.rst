Landing checks of commit 6e85b6c
================================

A clean clone of commit 6e85b6c ran ``.ci/run`` with an empty home folder, as
CI does, in 19 minutes 11 seconds (user time 77 minutes). All fourteen steps
passed, the four-state check's failing case among them, which the previous
landing run (``ci_5eb1490.rst``) had missed. The clone has no locked limits
beside it, so its ``lock`` check had nothing to compare and reads N/A there.

.. code-block:: text

   === bank-function: pass (125 s)     bench 15 of 15, mutants OPEN (pending row)
   === top-function: pass (364 s)      bench 16 of 16, mutants 2 of 2
   === bank-place: pass (475 s)
   === bank-floorplan-targets: pass (1 s)
   === floorplan-check-rejects-bad-input: pass (2 s)
   === bank-scan-chains: pass (9 s)
   === bank-early: pass (38 s)
   === top-synth: pass (48 s)
   === top-early: pass (81 s)
   ci: 14 passed, 0 failed
   figures: bench_cycles=3422 bench_beats_per_cycle=1.75 bench_waw_beats_per_cycle=0.51

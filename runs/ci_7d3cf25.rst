Landing checks of commit 7d3cf25
================================

A clean clone of commit 7d3cf25 ran ``.ci/run`` with an empty home folder in
27 minutes 58 seconds, at a lower priority beside the bank's detailed routing
and the top's clock tree. All nineteen steps passed. Both levels' mutants pass
there: the bank 28 of 30 over all modules, the top 29 of 30 (its new cases
in the bench), with coverage at both levels in the same runs.

.. code-block:: text

   === bench-other-seeds: pass (169 s)
   === flat-timing-rejects-bad-input: pass (59 s)
   === bank-function: pass (154 s)     design, bench, coverage, mutants
   === top-function: pass (419 s)      design 14 of 14, bench 16 of 16, coverage 3 of 3, mutants 2 of 2
   === bank-place: pass (542 s)
   === bank-early: pass (46 s)
   === top-synth: pass (159 s)
   === top-early: pass (107 s)
   ci: 19 passed, 0 failed

Landing checks of commit 75af1e0
================================

A clean clone of commit 75af1e0 ran ``.ci/run`` with an empty home folder in
25 minutes 13 seconds, beside place-and-route runs at a lower priority.
Eighteen of nineteen steps passed. The top's mutants failed: the top's timing
changes of that commit moved the draw, and 25 of 30 were caught against 26.
The pending list names that miss from commit 0fae6fd on, so later runs read it
as open.

.. code-block:: text

   === bench-other-seeds: pass (120 s)
   === flat-timing-rejects-bad-input: pass (47 s)
   === utilization-rejects-bad-input: pass (1 s)
   === channels-reject-bad-input: pass (1 s)
   === slvt-rejects-bad-input: pass (0 s)
   === bank-function: pass (150 s)     bench, coverage, mutants 28 of 30 (PASS)
   === top-function: FAIL (452 s)      mutants 25 of 30
   === bank-place: pass (429 s)
   === top-early: pass (98 s)
   ci: 18 passed, 1 failed

The early run on the top's stitched placement of the same RTL (``signoff run
signoff/lsu_top.toml --early build/lsu_top/3_scan.odb``) passed lock,
placement taps, exceptions, constrained and sdc over 63,832 timed endpoints.

Landing checks of commit da57fe8
================================

A clean clone of commit da57fe8, which changes synthesis (memories mapped to
flops before synthesis's memory pass, FSM encodings kept) and sizes the bank's
core for its routed cells, ran ``.ci/run`` with an empty home folder beside
the top's detailed routing. All nineteen steps passed. The bank synthesized
to 31,298 cells (31,941 before) and the top to 50,283 (50,324), and the new
bank outline held the floorplan check. The ``FAIL`` lines are the spoiled
bank of the floorplan check's bad-input case.

.. code-block:: text

   floorplan: cells 5082.6 um2, macros 561.8 um2
   floorplan: core 144.774 x 78.300 um, die 149.094 x 82.620 um
   check_floorplan: PASS
   check_floorplan: FAIL, 4 faults
   test-check-floorplan: PASS, the spoiled bank was rejected
   ci: 19 passed, 0 failed
   real	17m42.450s

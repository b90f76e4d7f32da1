Landing checks of commit 4ee687b
================================

A clean clone of commit 4ee687b, the last commit of the previous landing, ran
``.ci/run`` with an empty home folder in 26 minutes 23 seconds, beside the
bank's ECO run and the top's placement. All nineteen steps passed. The four
``FAIL`` lines in the log are the spoiled bank of the floorplan check's
bad-input case, which the check must reject.

.. code-block:: text

   ci: 19 passed, 0 failed
   real	26m22.805s
   FAIL store buffer orientations R0 and R0, expected R0 and MY
   FAIL store buffer macros are not back to back
   FAIL _30134_ lies in the keep-out of u_sdb.u_high.u_macro
   FAIL pin l1_req_valid on the west edge, expected east

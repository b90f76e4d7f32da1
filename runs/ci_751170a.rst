Landing checks of commit 751170a
================================

A clean clone of commit 751170a, the one that records the bank's sign-off run,
ran ``.ci/run`` with an empty home folder in 25 minutes 29 seconds, beside the
bank's ECO run. All nineteen steps passed, with both levels' bench, coverage
and mutants, the bench with seeds 2 to 5, and the bad-input case of every own
check.

.. code-block:: text

   ci: 19 passed, 0 failed
   real	25m29.314s

Landing checks of commit 3fb8fd5
================================

A clean clone of commit 3fb8fd5 ran ``.ci/run`` with an empty home folder,
beside the clean build of ``make signoff`` (12 threads) and a trial of the
top (6 threads), so the time is longer than on a quiet machine. All nineteen
steps passed in 1,544 s. The commit carries the squash address select moved
an edge later in ``lsu_squash`` and the flow changes of the next build. The
mutants that survive are the seven listed in ``doc/testbench.rst``, and no
new one: the bank's 10, 20 and 107, the top's 8, 92, 98 and 103.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 60 s
   PASS  coverage     3 of 3 items passed, 65 s
   PASS  mutants      2 of 2 items passed, 399 s
   floorplan: core 144.774 x 78.300 um, die 149.094 x 82.620 um
   check_floorplan: PASS
   test-check-floorplan: PASS, the spoiled bank was rejected
   ci: 19 passed, 0 failed
   exit 0 after 1544 s

Commit 2efe7cc, which adds the top's strip sizing and the fanout trees of
768b80e (both run in CI's bank placement and top synthesis), then passed all
nineteen steps on a clean clone in 1,562 s, beside the clean build's top, with
the same seven survivors.

.. code-block:: text

   ci: 19 passed, 0 failed
   exit 0 after 1562 s

Bank ECO on the routed database of run 10
=========================================

The ECO stage (``make eco-bank``: ``flow/lib/eco.tcl`` with
``flow/lsu_bank/eco.tcl``) opened run 10's routed database, repaired the
``scan_en`` tree with the case analysis taken off, repaired setup and hold at
both corners, legalized, and sent the touched nets back to the router with 5
threads.

.. code-block:: text

   [INFO RSZ-0038] Inserted 32 buffers in 22 nets.
   [INFO RSZ-0046] Found 82 endpoints with hold violations.
   eco: 2108 nets to route again, 7 of them with markers
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 1512088 violations.
   Error: _00091_ 2 pin not visited #guides = 9
   Error: scan_en_tree1_67 19 pin not visited #guides = 139
   Error: checkConnectivity break, net _00091_
   make: *** [mk/flow.mk:117: build/lsu_bank/5_2_eco.odb] Segmentation fault

The router did not keep the wires of the untouched nets. Its first iteration
worked on the whole bank and ended with 1.5 million violations, against
18,007 for the first iteration of run 10 from global routes. It then found
7,367 nets with pins its wires did not reach, 2,019 of them broken at the
connectivity check, and stopped on a segmentation fault after about 90
minutes and 17 GB. Legalization had moved cells next to the new buffers, so
nets that kept their wires had pins that no longer lay on them. The router
of this OpenROAD build has no mode that keeps routed nets and routes only the
rest.

Fix: the ECO's edits moved into the flow. The global routing stage now
repairs the nets that case analysis holds (``case_repair_ports``, the bank's
``scan_en``), repairs setup with a 15 ps margin for the difference between
global-route and extracted parasitics that run 10 showed, and the bank routes
for 8 iterations instead of 4. The final stage reads the routed database.
The ECO stage stays in the flow as a script but nothing reads its database,
and it has no passing run.

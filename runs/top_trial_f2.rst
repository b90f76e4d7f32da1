Top trial F2: the new floorplan on the old bank views
=====================================================

A trial of the top's fixes, started while the clean build was still making
the bank. It ran the top's stages by their make recipes' commands on 6
threads, on commit 768b80e's top scripts, with the LEF of the new bank (taken
from the clean build's bank floorplan, 149.09 x 82.62 um) and bank run 11's
Liberty views, so every timing figure across the bank pins rests on the old
bank and is an estimate. It was not routed. Its purpose was to see the strip,
grid, macro placement and clock changes work before the clean build reached
the top.

Floorplan and grid
------------------

The strip sized for the routed cells is 71.55 um (run F1: 67.5 um on a
smaller bank), the die 231.01 x 350.46 um. The two PC macros sit under M8
pairs at y = 306.19 and 316.99 um. With only the macros drawing power (2.42 mW
for a PC macro and 6.4 mW for a history macro, the figures sign-off used on
run F1), ``analyze_power_grid`` on this floorplan reads 5.2 mV of worst drop, against
32.3 mV on run F1's routed layout with the same powers (4.62%, which matches
sign-off's 4.69% on that layout). The grid's figure with the cells' power
comes only from the routed top.

Placement and clock tree
------------------------

.. code-block:: text

   fanout: scan_en gets 536 buffers in 4 levels
       final |      26 |    3232 |      402 |     22 |   147 |    +0.1% |   -1.301 |   -15041.3 |       -1.7 |      3 | refund_load\[1\]_reg/D
   tree: slow, bank clk pins 384.1 ps, bank insertion 298.2 ps, top registers 534.9 ps
   tree: u_history.u_data_high.u_macro/clk from 647.5 to 590.0 ps at slow, 1 levels up, register mean 670.1 ps
   tree: u_history.u_data_low.u_macro/clk from 698.3 to 604.3 ps at slow, 1 levels up, register mean 670.1 ps
   tree: u_history.u_meta.u_macro/clk from 686.4 to 600.6 ps at slow, 1 levels up, register mean 670.1 ps
   [INFO RSZ-0032] Inserted 8156 hold buffers.
   slow   setup wns    -50.5 tns     -1086.9   hold wns     6.0 tns       0.0 ps
   fast   setup wns    236.9 tns         0.0   hold wns     3.3 tns       0.0 ps

Placement ended at -1.3 ps with ideal clocks. The history macros' clock
buffers each climbed one level and now clock the macros 66 to 80 ps ahead of
the register mean. The clock stage took 67 minutes and ended at -50.5 ps of
setup (run F1: -212.1 ps) with 8,156 hold buffers (run F1: 6,892). By the
first load behind each chain of hold buffers:

.. list-table::
   :header-rows: 1

   * - From, to
     - Hold buffers
   * - ``u_return`` to ``u_return``
     - 2,764
   * - ports to their input buffers
     - 1,986
   * - ``u_steer`` to ``u_steer``
     - 863
   * - ports to the history macros
     - 640
   * - ``u_tlb_port`` to ``u_tlb_port``
     - 515
   * - other
     - 1,388

The history macros took 640 (run F1: 2,065). The ``u_return`` buffers are not
on data: before repair every ``u_return`` data pin met hold by 25 ps at fast
and 56 ps at slow. They stand on scan links, the ``SI`` pins, where chain
order by location joins flops behind different clock gates (worst -44.4 ps at
slow before repair, ``u_return.g_slot[8].g_element[6].word[0]_reg/SI``). The
functional SDC leaves ``scan_en`` free in the flow, so its hold repair covers
shift too. A chain order that follows the clock leaves would save most of
them; that has not been tried.

Global routing
--------------

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 9/100
   M3             1041225        476596           45.77%             0 /  0 /  0
   Total          4601789       1450100           31.51%             0 /  0 /  0
   slow   setup wns   -246.4 tns    -57694.2   hold wns  -117.0 tns  -31278.8 ps

Global routing ended without overflow after 9 extra iterations (run F1: 45).
Its first setup repair round on global routes went on for over an hour
(-196.4 to -170.9 ps on 763 endpoints, the worst ``refetch_head_seq[7]`` and
``u_return.port_place``, both from bank outputs, which are the old views' here)
and was stopped after 115 minutes in that round, once the clean build's top,
on the real bank views, had reached the same stage.

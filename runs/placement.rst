Placed timing
=============

Bank, run 3
-----------

Slow corner (SS, 0.63 V, 100 C), placement parasitics, ideal clocks, 5% derate
and 10% on the store data buffer. Target: setup WNS at least -59 ps (5% of
1176 ps).

.. list-table::
   :header-rows: 1

   * - Class
     - WNS (ps)
     - Worst endpoint
     - Its startpoint
   * - register to register
     - -14.8
     - ``pick_entry[0]_reg/D``
     - ``u_store_queue.high_value[35]_reg``
   * - input to register
     - -17.0
     - ``u_order.high_candidate[9]_reg/D``
     - ``rst_n``
   * - register to output
     - +74.3
     - ``checked_seq[6]``
     - ``checked_seq[6]_reg``
   * - macro to register
     - +751.0
     - ``u_l1_port.data_flat[154]_reg/D``
     - ``u_sdb.u_low.u_macro/rdata_out[26]``
   * - register to macro
     - +45.8
     - ``u_sdb.u_low.u_macro/ren_in``
     - ``squash_first[1]_reg``

Within units the worst are ``u_forward`` +3.7, ``u_return`` +25.9,
``u_l1_port`` +38.7 and ``u_load_queue`` +45.0 ps. Setup TNS is -424.8 ps over
the failing endpoints below, and hold is +16.3 ps with ideal clocks, which says
nothing yet.

Failing endpoints, grouped by startpoint:

.. list-table::
   :header-rows: 1

   * - Startpoint
     - Endpoints
     - Worst (ps)
     - Cause
   * - ``rst_n``
     - ``u_order.high_candidate[*]_reg/D``
     - -17.0
     - reset tree and the order check's reset logic behind 706 ps outside
   * - ``u_store_queue.high_value[35]_reg``
     - ``pick_entry[0]_reg/D``
     - -14.8
     - store-queue age pick into the drain entry select (RTL)
   * - ``l1_rsp_tag[4]``
     - ``fault_line[*]_reg/D``, ``fault_seq[2]_reg/D``
     - -14.6
     - tag decode into the fault register, behind 630 ps outside (RTL)
   * - ``match_line[2]_reg``
     - ``u_store_queue.valid[*]_reg/D``
     - -13.9
     - line match into the entry invalidation (RTL)
   * - ``squash_first[1]_reg``
     - ``fault_line[*]_reg/D``, ``u_store_queue.writing[1][*]_reg/D``
     - -13.6
     - squash compare fanning out to every entry (RTL)
   * - ``u_return.read_pointer[0]_reg``
     - ``u_load_queue.returned[*][*]_reg/D``
     - -8.4
     - return buffer pointer decode into the load queue (RTL)
   * - ``head_q[0]_reg``
     - ``u_store_queue.age_drain[*]_reg/D``
     - -6.9
     - age from ``head_seq`` into the drain order (RTL)

All are within the target, so none needs an RTL change yet. The ones marked RTL
are the paths to watch when the clock tree and routing take their share.

``signoff run --early`` on this database passed lock, placement, exceptions,
constrained and sdc in ``func``, and failed sdc in ``shift`` only because the
configuration gives no ``[[timing.port]]`` for that mode (every port, ``no
[[timing.port]] gives input_ns``). With a shift entry of [0, 4] ns added to a
scratch copy of the configuration it ended SIGNOFF PARTIAL, the best an early
run gives.

The top's placed timing is in ``top_place.rst``.

Top run 4: first floorplan and placement
========================================

The top was floorplanned and placed on the views of the run-2 bank, which has
the same outline and pins as run 3 (143.046 x 79.380 um). Every figure here
rests on those views and on placement parasitics, so it is an estimate.

Synthesis gave 54,440 cells of the top's own (14,730 scan flops, 214 clock
gates, 10.8% SLVT) and 9,661 um2 of cells, against the plan's 15,000 to 18,000
cells and about 3,500 um2. With 3,317 um2 of SRAMs at 56%, the strip is 69.6 um
wide instead of the plan's 55 um:

.. code-block:: text

   floorplan: strip 69.606 um, core 218.700 x 333.180 um, die 223.020 x 337.500 um
   check_constraints: check_setup clean
   check_macros: 9 macros legal
   check_supplies: every supply pin connected

The first floorplan took the banks' area into the strip (a 313 um strip) and
lost the strip's M6 straps wherever they met a bank (``PDN-0178`` on every
bank row). The strip is now sized from the top's own cells and SRAMs, and the
strip's M5 straps go straight to M8. ``check_setup`` then found
``l1_<n>_req_tag[6]`` unconstrained: with 16 entries the bank drives the bit
from a tie, and its view has no arc. The top SDC now holds those bank pins at 0.

Timing-driven global placement spent over 15 minutes in its first repair of
the 52,700 nets without finishing, and was stopped. The top now places for
wire length, then gets the fanout trees (``scan_en`` 499 buffers in two
levels), ``repair_design`` (4,587 buffers) and ``repair_timing`` on half of the
11,023 failing endpoints. The whole stage took 22 minutes.

.. code-block:: text

   0* |  0 |    0 |   0 |   0 |   0 | +0.0% | -1294.105 | -452764.6 | -6344231.0 | 11023 | u_steer.cur_word\[3\]_reg/D
   final | 127 | 5182 | 475 | 100 | 386 | +0.1% | -288.912 | -130189.2 | -1638490.2 | 7257 | base_seq\[7\]_reg/D

After detailed placement the report reads -354.9 ps:

.. list-table::
   :header-rows: 1

   * - Class
     - WNS (ps)
     - Worst endpoint
     - Its startpoint
   * - register to register
     - -354.9
     - ``u_return.g_slot[5].g_element[5].word[5]_reg/D``
     - ``u_return.head_index[0]_reg``
   * - input to register
     - -285.8
     - ``fault_record_addr[44]_reg/D``
     - ``rst_n``
   * - register to output
     - +155.7
     - ``refetch_cause[1]``
     - ``refetch_cause[1]_reg``
   * - bank to register
     - +235.1
     - ``base_seq[7]_reg/D``
     - ``u_bank0/werr_valid``
   * - register to bank
     - +513.0
     - ``u_bank1/squash_seq[5]``
     - ``fault_record_seq[5]_reg``
   * - input to bank
     - -273.4
     - ``u_bank2/scan_en``
     - ``scan_en``

Setup TNS is -1,728,729 ps, and hold -21.4 ps with ideal clocks. The placed top
has 58,662 cells (taps excluded), 10.0% SLVT, and 59,755 um2 of cells and
macros (82% of the core, banks included).

Failing endpoints by startpoint and endpoint unit, worst first:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Endpoints
     - Worst (ps)
     - Worst path
   * - ``u_return``
     - ``u_return``
     - 4,358
     - -354.9
     - ``head_index[0]`` to the return image words
   * - ``base_seq`` registers
     - top, ``u_csr``, ``u_return``, ``u_squash``, ``u_history``
     - 307
     - -322.5
     - ``base_seq[1]`` to ``fault_record_addr[39]``, ``rollback_count[6]``
   * - ``u_steer``
     - top, ``u_steer``, ``u_tlb_port``
     - 933
     - -299.8
     - ``head[1][1]`` to ``disp_data[108]``, ``cur_lo[0]``
   * - ``u_dispatch``
     - ``u_dispatch``, ``u_tlb_port``
     - 26
     - -289.1
     - ``i_first`` to ``i_va[47]``, ``complete[2]``
   * - ``rst_n``
     - every unit
     - 536
     - -285.8
     - reset tree across the 337 um die behind 470 ps outside
   * - ``entry_stride`` registers
     - ``u_dispatch``, ``u_tlb_port``
     - 845
     - -279.9
     - ``entry_stride[6]`` to ``load_credit[0][5]``, ``page_q[14]``
   * - ``scan_en``
     - the banks, ``u_return``
     - 98
     - -273.4
     - the top's enable tree plus the bank's own behind 470 ps outside

The paths from ``u_return``, ``base_seq``, ``u_steer``, ``u_dispatch`` and
``entry_stride`` are logic depth in the RTL: the return crossbar's slot and
word select, the age compare from ``base_seq`` feeding the fault record and
counters, and the stride and credit arithmetic ahead of the TLB request. They
miss by 230 to 355 ps, far beyond what repair recovers, so they go back to the
RTL. The ``rst_n`` and ``scan_en`` paths are the flow's: a reset and an enable
that reach every flop of a 337 um die in one cycle.

``signoff run --early`` on ``3_place.odb``, with a shift-mode port entry
added to a scratch copy of the configuration, passed lock, placement,
exceptions and constrained, and failed sdc on two items that the configuration
must give: a ``[[timing.port]]`` for ``scan_en`` in ``func``, and the driver of
``clk``, ``aclk`` and ``scan_en``. The clock tree, routing and the top's drop
were not run.

.. image:: top_3_place.png
   :alt: placed top, banks and SRAMs red, flops orange, logic blue

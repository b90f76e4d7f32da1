Bank runs 2 and 3: the scan enable tree
=======================================

Run 2 placed the bank at ``LSU_ENTRIES`` 16 with the same flow as run 1. Every
flop's ``SE`` missed setup by up to 1.2 ns:

.. code-block:: text

   input_to_reg                -1200.5 l1_req_data[45]_reg/SE <- scan_en
        706.00  706.00 v input external delay
     1    1.59   17.11    3.44  709.44 v scan_en (in)
    12   17.16   57.80   68.71  778.15 v input5406/Y (BUFx4_ASAP7_75t_R)
    21   26.80   33.59   54.53  832.69 v load_slew1344/Y (BUFx16f_ASAP7_75t_R)
   ...

``scan_en`` is free in ``func`` with the bank's 706 ps budget and feeds about
7,500 ``SE`` pins and every clock gate. Timing-driven global placement keeps
the resizer's repairs, and those had split the net into a chain of about 60
``load_slew`` and ``wire`` buffers, each taking the next 25 to 30 loads. We
tried ``repair_design -buffer_gain 4`` (area +14%, chain kept) and
``set_max_fanout 24`` (a longer chain, -4.1 ns) on the placed run-1 database,
and neither built a tree.

The fix (``flow/lib/fanout.tcl``): after global placement the kept buffers are
removed, every signal net of more than 64 loads gets a tree of ``BUFx12f``,
32 loads a buffer, tiled by location, and the tied ``SI`` pins get one tie cell
for each 32 flops instead of one tie for all of them. ``repair_design`` and
``repair_timing -setup`` follow. The enable now takes two tree levels:

.. code-block:: text

   u_return.data_flat[366]_reg/SE (SDFHx1_ASAP7_75t_R) 1061.25 1047.94   13.31 (MET)
    32  101.17  111.76  103.17  914.05 v net5409_tree2_4/Y (BUFx12f_ASAP7_75t_R)
    32   40.94   53.80  124.47 1038.51 v net5409_tree1_87/Y (BUFx12f_ASAP7_75t_R)

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - TNS (ps)
     - ``scan_en`` slack (ps)
     - Cells
     - SLVT
   * - 2
     - -1200.5
     - -3,965,013
     - -1200.5
     - 33,383
     - 2.6%
   * - 3
     - -17.0
     - -424.8
     - +13.3
     - 32,989
     - 4.1%

Run 3 is within the placed target of -59 ps. Its failing endpoints are listed
in ``placement.rst``. The figures use placement parasitics and ideal clocks,
and the store data buffer's delays rest on its typical-only view, so they are
estimates. The enable has 13 ps to spare, and a clock tree will eat into it.

.. image:: bank_3_place.png
   :alt: placed bank, flops orange, logic blue, store data buffer red

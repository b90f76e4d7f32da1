Bank run 1: first synthesis and placement
=========================================

The first bank that elaborated had ``LSU_ENTRIES`` at 24. It synthesized to far
more than the plan's 23,000 cells, most of it flops:

.. code-block:: text

   cells 42557 (scan flops 9407, clock gates 67)
     R     38434   90.3%
     L       548    1.3%
     SL     3575    8.4%
   Chip area for module '\lsu_bank': 7274.905280
     of which used for sequential elements: 3428.851500 (47.13%)

At 56% that gave a core of 155.250 x 83.970 um against the plan's first
outline of 115 x 62 um, and a bank column of about 368 um. The flops by unit
were 1,536 in the load queue, 1,043 in the input buffer, 600 in the merge
stage, 591 in the return buffer and 563 in the store queue, with 3,772 at the
bank's own level.

Placement reached -189.5 ps on register paths and -1500.9 ps on ``scan_en``,
which the next record covers:

.. code-block:: text

   reg_to_reg                   -189.5 fault_line[27]_reg/D <- fault_seq[1]_reg/QN
   input_to_reg                -1500.9 l1_req_data[87]_reg/SE <- scan_en
   within u_forward              -87.2 u_forward.read_same_high_reg/D <- u_forward.g_low[0].u_pick.value[11]_reg/QN
   within u_store_queue          -36.3 u_store_queue.valid[20]_reg/D <- u_store_queue.valid[0]_reg/QN

The count went into the choice of ``LSU_ENTRIES``, which the RTL then set to
16, inside the accepted 16 to 32. At 16 the bank synthesizes to 33,109 cells
(7,541 scan flops), still 44% over the planned 23,000 and under the locked
46,000. Nothing was routed, so overflow and DRC were not measured.

Top runs D1 to D5: a legal placement and the last long paths
=============================================================

Run C (``top_timing.rst``) repaired the top to -50.8 ps but its detailed
placement failed:

.. code-block:: text

   [ERROR DPL-0036] Detailed placement failed.

At a density of 0.65, global placement had put logic into the fabric strip
east of the bank column and into the 5 um channels between banks. Repair then
added buffers on nets that cross the banks, 25 to 40 um inside a bank's
outline, where detailed placement cannot reach a free site (1,124 cells over
the banks before legalization in D1). Soft placement blockages now cover the
strip and the channels, so global placement leaves them empty, while detailed
placement may still put the fabric port buffers there. With the blockages the
lowest density that global placement accepts is 0.66, and the flow uses 0.70.
The top's utilization setting stays at 56%.

Every run was placed with the project's flow in a copy of the tree, on the
bank's placed views (slow corner, placement parasitics, ideal clocks, 4
threads; estimates, since they rest on the bank's abstract).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Legal
     - Setup WNS (ps)
     - TNS (ps)
     - Top cells, synthesis / placed
   * - base
     - commit 6e85b6c
     - no, DPL-0036 on 29 cells
     - -28.2 in repair
     - 
     - 50,391 / -
   * - D1
     - a core reset register for each unit and each bank; TLB fault flag
     - no, DPL-0036 on 19 cells
     - -42.8 before legalization
     - -3,534
     - 50,257 / -
   * - D2
     - blockages over the strip and channels, density 0.70
     - yes
     - -19.7
     - -869.5
     - 50,257 / 53,510
   * - D3
     - one-hot restore pick, squash test per return place
     - yes
     - -18.5
     - -703.2
     - 50,161 / 53,134
   * - D4
     - steer reads the entry behind each head in parallel; one-hot
       writeback pick; gated ``squash_addr``
     - yes
     - -12.8
     - -146.2
     - 50,195 / 53,388
   * - D5
     - D4 with the full-window restore fix (review row M4)
     - yes
     - -21.6
     - -376.9
     - 50,324 / 53,302

Hold reads -21.4 ps in every run, with ideal clocks and before hold repair.
Repair varies between runs of nearly the same netlist by 10 ps or so: the
committed RTL of run C reached -28.2 ps in the base run against -50.8 ps
before.

Worst paths by class, before (D1 before legalization, or the run named) and
after (D5):

.. list-table::
   :header-rows: 1

   * - Class
     - Before (ps)
     - D5 (ps)
   * - Core reset register to the four bank ``rst_n`` pins
     - -50.8 (run C)
     - met, +472.7 for the worst register to a bank pin
   * - ``tlb_rsp_tag`` to the TLB fault register
     - -28.2 (base)
     - met; the fault's ``seq`` and VPN are now read through the response
       tag register
   * - Response tag through the expansion pick to ``u_steer`` and
       ``ret_alloc``
     - -42.8
     - -21.6
   * - ``base_seq`` to the restore flags
     - -42.5
     - +343.5
   * - ``squash_seq`` to the return unit's port places
     - -40.3
     - -6.2
   * - ``sent_seq`` to itself
     - 
     - -20.1
   * - Store data read register in ``u_steer``
     - -17.0
     - -11.2
   * - CSR counters
     - about -45
     - +7.9

.. code-block:: text

   reg_to_reg                    -21.6 u_steer.cur_squashed_reg/D <- u_tlb_port.response_tag[3]_reg/QN
   input_to_reg                   14.8 u_dispatch.ready_q_reg/D <- issue_valid
   setup wns -21.6 ps, tns -376.9 ps

The top's own logic stays at 50,324 cells against the size check's 45,000
(return unit about 20,000, steer 15,000, TLB port 7,100, squash 4,700). The
bench passes at both levels on D5's RTL with 1.75 beats per cycle. Scan
stitching, the clock tree and routing were not run on it.

The same RTL placed again in the project's own build folder, on views written
from the bank's global-route database, read -139.8 ps, all on the fabric
inputs into the banks (``u_bank1/l1_rsp_tag[4]``). Those views had been
written with ideal clocks, so their setup arc at that pin was 451 ps against
130 ps with the bank's tree propagated (commit f9f32fb changes that). The top
has not been placed on the routed bank's views yet.

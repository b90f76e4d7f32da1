Build of 3a09d8c: the top with the size and steering changes
============================================================

A second clone of the repository at 3a09d8c (``runs/top_size_steer.rst``)
took the bank of the clean build of b58af8a, copied with its dates and stage
signatures, and ran ``make grt-top THREADS=2`` beside the detailed routing of
b58af8a, which held 12 threads and up to 34 GB. The change to the shared
synthesis script resynthesized the bank, and its netlist came out equal to
the one before, so the bank's later stages were kept (ceef0df):

.. code-block:: text

   synth: build/lsu_bank/synth.v unchanged, later stages kept

An earlier start on 3521051, which still mapped flops with the inverter at D,
was stopped at its floorplan when sign-off's ``rtl`` check rejected that
mapping.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - top synthesis
     - 2 min
     - 48,970 cells (44,141 RVT, 565 LVT, 4,264 SLVT), 14,314 scan flops, 214
       clock gates; 44,504 logic cells as the size check counts them (pass)
   * - top floorplan, placement, scan
     - 26 min on 2 threads
     - placement area 10,773 um2; 2,939 endpoints failing before the
       placement's setup repair, -20.3 ps after it (worst
       ``u_history.read_seq[2]_reg/D``, TNS -251.2 ps on 36 endpoints,
       placement parasitics); eight chains of 1,789 or 1,790 flops
   * - top clock tree
     - 2 h 7 min on 2 threads
     - before repair: setup -369.8 ps and hold -117.0 ps at slow; the banks
       meet the register tree with 3 delay buffers on ``clk`` (slow -4.7 ps,
       fast +8.6 ps after legalizing) and 16 on ``aclk``; 22 tie-low cells
       and one tie-high. Setup repair reached +0.1 ps; hold repair then found
       7,294 endpoints and inserted 9,303 hold buffers (7,240 on b58af8a),
       after which setup read -88.1 ps (TNS -452.0 ps) at slow and hold
       +10.0 ps slow, +7.8 ps fast; 65,044 cells, 11,308 um2, 77.1%
   * - top global routing
     - started 02:50 on 2 threads
     - before repair: setup -109.3 ps at slow, hold +15.3 ps slow and +3.1 ps
       fast; ``grt: round 1, setup WNS -10.8 ps, hold WNS 2.2 ps``, ``grt:
       round 2, setup WNS -3.5 ps, hold WNS 5.8 ps``; its third round was
       running when this record was written (04:20)

The b58af8a top placed with +0.4 ps after the same placement repair. The
placement trial of a2877bf read -2.9 ps there, so without the inverter at D
the placed top stands 17 ps lower; the clock and routing stages' repairs come
after it. The hold buffers cost the setup that the tree stage's repair had won: the
last hold buffer lies on a scan input (``u_return.g_slot[15].g_element[3].word[27]_reg/SI``),
and on b58af8a 3,848 of the chains ended on scan inputs. Global routing
repairs setup again in up to three rounds. Its global routing had not ended, and its detailed routing had not
started, when this record was written.

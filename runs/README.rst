Runs
====

Every run of the physical flow that decided something. Timing is at the slow
corner with placement parasitics and ideal clocks, so hold says little before
the clock tree. Overflow and DRC need routing, which no run has reached yet.
Area is the placed cells and macros, and utilization is over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Block
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - bank, 24 entries
     - placement
     - -1500.9
     - -6,030,229
     - +31.7
     - not run
     - not run
     - 7,581 (58%)
     - ``bank_size.rst``
   * - 2
     - bank, 16 entries
     - placement
     - -1200.5
     - -3,965,014
     - +32.6
     - not run
     - not run
     - 6,012 (58%)
     - ``bank_scan_enable.rst``
   * - 3
     - bank, 16 entries
     - placement
     - -17.0
     - -424.8
     - +16.3
     - not run
     - not run
     - 6,087 (58%)
     - ``bank_scan_enable.rst``, ``placement.rst``
   * - 4
     - top, on run-2 bank views
     - placement
     - -354.9
     - -1,728,729
     - -21.4
     - not run
     - not run
     - 59,755 (82%)
     - ``top_place.rst``

Cell counts at synthesis, with the SLVT share that must stay at or under 35%:

.. list-table::
   :header-rows: 1

   * - Run
     - Block
     - Cells
     - Scan flops
     - Clock gates
     - SLVT
   * - 1
     - bank, 24 entries
     - 42,557
     - 9,407
     - 67
     - 8.4%
   * - 2, 3
     - bank, 16 entries
     - 33,109
     - 7,541
     - 51
     - 8.0%
   * - 4
     - top, own cells
     - 54,440
     - 14,730
     - 214
     - 10.8%

After placement the bank has 32,989 cells (taps excluded) with 4.1% SLVT, and
the top 58,662 with 10.0%. Four banks and the top come to about 190,600 placed
cells against the 107,000 of the requirements. The top's area includes the four
banks, so its utilization is over the whole core, and its figures rest on the
bank's placed views, so they are estimates.

``ci_checks.rst`` records the flow checks seen failing on bad inputs.

Top runs A to C: RTL changes for placed timing and size
=======================================================

Run 4 placed the top at -354.9 ps. Its worst classes were all logic depth in
the RTL, so the fixes went into the top's units, and each candidate was placed
with the project's flow in a scratch copy of the tree on the run-3 bank views
(slow corner, placement parasitics, ideal clocks; estimates).

.. list-table::
   :header-rows: 1

   * - Class
     - Run 4 (ps)
     - Run B (ps)
     - Fix
   * - ``u_return`` read pointer to image words
     - -354.9
     - -115.8
     - Every returned beat is buffered with its slot already found; head and
       port grants registered.
   * - ``base_seq`` to fault record, squash, history
     - -322.5
     - met
     - Oldest-select and ``base_seq`` compare pairs directly; the refetch
       registers serve as the fault record.
   * - ``u_steer.head`` to ``disp_data``
     - -299.8
     - -48.9
     - Store data read one cycle ahead by two ports, even and odd banks.
   * - ``u_dispatch.i_first`` to ``i_va``
     - -289.1
     - +58.1
     - Page and line tests from the stride with short compares; a new page
       adds its part a cycle later.
   * - ``rst_n`` to every flop
     - -285.8
     - met
     - ``rst_n`` registered once at the pin.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Setup WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Top cells at synthesis
   * - 4
     - commit ff54be5
     - -354.9
     - -1,728,729
     - -21.4
     - 54,440
   * - A
     - intermediate
     - -89.6
     - -86,158
     - -21.4
     -
   * - B
     - commit ef572a1 less its last return-unit change
     - -115.8
     - -48,252
     - -21.4
     -
   * - C
     - commit ef572a1
     - -50.8 after repair, not legalized
     - -19,535 after repair
     - not reached
     - 50,386

Run C's repair reached -50.8 ps, but detailed placement then failed with
DPL-0036 on 19 cells near the bank column, at 6 and at 5 threads, so it has
no placed database and its figure is not a result. The goal of -59 ps at this
stage is therefore not met on a legal placement. Also open: synthesis merges
the per-unit reset registers into one despite their keep attribute, and in run
C that one register drove all four bank ``rst_n`` pins (the worst path after
repair, -50.8 ps).

Size went from 56,617 to 50,386 cells: store data slots from 10 to 8, the PC
and fault-record copies folded into the refetch registers, the stride-zero
copy moved to the merge, and duplicate registers removed. The 16 return
images and the two store data read ports stay: 12 images gave 1.47 beats per
cycle and one read port 1.73, against 1.75 with both.

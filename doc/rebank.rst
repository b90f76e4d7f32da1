History buffer rebank
=====================

The history buffer of Funicular-LSU holds 256 entries of 256 bits, one per
sequence number, with 32 bits of metadata per entry. The architecture put the
data in one ``fakeram7_256x256``. The kit's new SRAM release withdraws that
shape, so we rebanked the data onto shapes that the release still lists, with
the read latency unchanged.

Replacement
-----------

The data is split by width over two ``fakeram_256x128`` (1RW). One holds bits
127:0 and the other bits 255:128, and both share one address, enable and write
strobe. The metadata stays in one ``fakeram7_256x32`` on the same address. The
three macros are reached through the wrappers ``lsu_sram_256x128`` (two
instances) and ``lsu_sram_256x32``. They are stacked in the top strip, 84 + 84 +
42 = 210 um tall and 16.72 um wide, with their M4 pins facing west towards the
register-file port.

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Macros
     - Footprint (um)
     - Area (um2)
     - Pin pitch (um)
     - Read path
   * - Withdrawn
     - 1 x ``fakeram7_256x256``
     - 33.25 x 84
     - 2,793
     - 0.144
     - one macro
   * - Width split (chosen)
     - 2 x ``fakeram_256x128``
     - 2 x 16.72 x 84
     - 2,809
     - 0.288
     - two macros in parallel, no multiplexer
   * - Depth split (rejected)
     - 4 x ``fakeram7_64x256``
     - 4 x 33.25 x 46.8
     - 6,224
     - 0.048
     - 4-to-1 multiplexer of 256 bits

The width split takes 2 x 1,404.5 = 2,809 um2, 0.6% more than the withdrawn
shape. Its pins sit at 0.288 um, every sixth M4 track at the 0.048 um pitch,
so the 256 data bits leave the stack easily. The depth split takes 4 x 1,556.1
= 6,224 um2, 2.2 times as much, puts a pin on every M4 track, and adds a
multiplexer on the read path. The history buffer now uses
2,809 + 351 = 3,160 um2 of macros, and the whole design 13 macros, within the 11
to 13 of the requirements.

Read latency
------------

A restore read passes four registers: the address register, the macros'
registered access, the output register and the restore register, which drives
``rf_wr_*``. Both data macros and the metadata macro are read in the same cycle
on the same address, so the split adds no stage and no multiplexer. The restore
register is loaded three cycles after the address register, within the bound of
four cycles. After a fault the address register is loaded at edge 3 and the
first restore is on the port at edge 6. The reads are pipelined, one restore per
cycle.

The macros' clock-to-output is 218 ps in their typical (0.7 V, 25 C) Liberty
view, the only one they have. With the 10% derate on typical-only macros it is
240 ps, which leaves 1176 - 240 - 35 = 901 ps for the wire and setup of the
output register. Every timing figure that rests on these views is an estimate.

The kit's Verilog models of both shapes OR a write into the old word, so we
simulate with our own models, which store the written word.

Removing the shape from the build
---------------------------------

The technology set-up script (``scripts/platform.sh``) builds the run-time
platform under ``build/`` from the installed kit. It deletes every view of
``fakeram7_256x256`` (its LEF, its Liberty and both Verilog models), deletes
any line that names it in a list or configuration, and stops with an error if
any file of the platform still names it. Every stage of the flow reads this
platform, never the installed kit, so no tool can find the shape.

The withdrawn-shape check (``scripts/check_withdrawn.sh``) searches every
netlist, DEF, LEF, Liberty, GDS, database and flow configuration under
``build/`` for the name. It fails if any of them references the shape, if a file
cannot be read, or if there is nothing to check. ``make signoff`` runs it after
both levels are built, and it answers the first exit criterion: no netlist or
database at either level references the withdrawn shape.

Verification
------------

The ``history`` run of the testbench checks the restored registers after more
than 256 operations, the four-cycle read bound and one restore per cycle. The
four-state simulation runs on our macro models and checks that no control
output is unknown after reset.

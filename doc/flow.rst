Physical flow
=============

Funicular-LSU is built in two levels. The bank (``lsu_bank``) is hardened once
and placed four times in the top (``lsu_top``), which sees it only through a
LEF abstract and a Liberty timing view. Both levels run through the same small
Tcl library in ``flow/lib``, one script per stage, with the block's own
settings, floorplan, grid, clock and ECO files in ``flow/lsu_bank`` and
``flow/lsu_top``. Make drives it (``mk/flow.mk``), and every stage leaves one
database under ``build/<block>/``. Yosys synthesizes, OpenROAD does the rest,
and KLayout streams the GDS. The bank runs from RTL to GDS and its hand-off
views. The top runs through placement on the bank's views.

Running it
----------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make platform``
     - ``build/platform/asap7``, the run-time kit without ``fakeram7_256x256``
   * - ``make synth-bank``, ``make synth-top``
     - ``build/<block>/synth.v`` with a cell, area and Vt report
   * - ``make floorplan-bank``
     - ``2_floorplan.odb``: outline, macros, pins, taps and grid
   * - ``make place-bank``
     - ``3_1_global_place.odb`` and ``3_place.odb``
   * - ``make report-bank``
     - ``reports/3_place_slow.rpt``: worst path of each class, Vt shares
   * - ``make scan-bank``
     - ``3_scan.odb``: chains stitched (see the scan notes)
   * - ``make cts-bank``
     - ``4_1_tree.odb`` (tree only) and ``4_cts.odb`` (repaired)
   * - ``make grt-bank``
     - ``5_1_grt.odb``: global routes, repaired on their parasitics
   * - ``make route-bank``
     - ``5_route.odb``: detailed routes
   * - ``make final-bank``
     - ``final.odb``, ``final.def``, ``final.v`` and ``final.spef``
   * - ``make gds-bank``
     - ``final.gds``
   * - ``make views-bank``
     - ``views/lsu_bank.lef``, ``lsu_bank.sdc`` and
       ``lsu_bank_{slow,typical,fast}.lib``
   * - ``make floorplan-top``, ``place-top``, ``report-top``, ``cts-top``,
       ``grt-top``, ``route-top``, ``final-top``, ``gds-top``
     - the same stages for the top, on the bank's views
   * - ``make patch-top``
     - ``5_3_patch.odb``: the routed top with the rect-only patch
   * - ``make handoff-sdc``
     - ``build/<block>/handoff/<block>.<mode>.<corner>.sdc``: static SDC of
       each level, mode (func, shift) and corner, from the final database
   * - ``make check-handoff-sdc``, ``make test-check-handoff-sdc``
     - each static SDC read on its own must give the worst setup and hold
       slacks of the project's SDC (all paths, from inputs, to outputs)
       within 0.5 ps, and the check is seen to reject two spoiled files
   * - ``make views``
     - ``build/handoff``: GDS, netlist and SPEF of both levels, their static
       SDC, and the bank's LEF and Liberty views
   * - ``make ci-flow-bank``
     - the bank through global placement, with the flow checks below
   * - ``make check-floorplan-bank``
     - the placed bank against the floorplan and scan targets
   * - ``make check-floorplan-bank-scan``
     - the same on the stitched bank (``3_scan.odb``), every chain walked
   * - ``make check-withdrawn``
     - no netlist, DEF, LEF, Liberty, GDS or database under ``build/``
       names ``fakeram7_256x256``
   * - ``make test-check-withdrawn``, ``make test-check-floorplan``
     - the two checks, each seen to reject a bad input
   * - ``make picture PICTURE_BLOCK=lsu_bank``
     - ``reports/3_place.png``: macros, flops and logic cells of a database

Each stage depends on a signature of its source files (``build/.sig``, written
by ``scripts/signature.sh``), which changes only when their content does. A
fresh checkout beside a kept build folder therefore redoes only the stages
whose sources changed, whatever the files' dates.

The thread count is fixed per run (``THREADS``, 4 by default) so that a run
repeats exactly. The bank runs in ``runs/`` used ``THREADS=6``. A stage loads
the slow corner unless it asks for more: the clock tree, global routing and
final stages load slow and fast together. Synthesis needs ``TMPDIR=/tmp``,
which the make rule sets. Each stage from the clock tree on writes
``reports/<stage>_summary.txt`` with setup and hold at each corner, clock
latency and skew, cells and utilization.

Technology set-up
-----------------

``scripts/platform.sh`` copies ``$FLOW_HOME/platforms/asap7`` to
``build/platform/asap7``, deletes every view of the withdrawn
``fakeram7_256x256`` (LEF, Liberty, Verilog and SystemVerilog), removes any
line that names it from the platform's lists, and unzips the Liberty files. It
fails if the name is still found anywhere in the copy. Every stage reads its
views from there (``flow/lib/platform.tcl``), never from the installed kit.

``scripts/check_withdrawn.sh`` greps every netlist, DEF, LEF, Liberty, GDS and
database under ``build/`` (or the files named on its command line) and fails
on the first reference. ``make test-check-withdrawn`` runs it on
``tests/cases/withdrawn_shape.v``, a small netlist that instantiates the shape,
and passes only if the check rejects it.

Stages
------

Synthesis (``flow/lib/synth.tcl``). Yosys reads the RTL with ``read_slang``,
removes the assertions, flattens the bank, and keeps ``lsu_bank`` as a black
box at the top. SRAMs come in as black boxes from their Liberty. Flops are
legalized to plain rising-edge flops, mapped to ``DFFHQNx1`` in RVT and then
swapped one for one to ``SDFHx1``, which has the same ``D``, ``CLK`` and
``QN``. ``SE`` is tied to ``scan_en`` and ``SI`` low until stitching. Each flop
is named after its register (``u_forward.read_same_high_reg``). ABC maps the
logic for delay at 1176 ps onto LVT, RVT and SLVT cells at the slow corner,
without the platform's weak ``x1p`` and ``xp`` cells. ABC sees only the logic
between flops, so the top gives it 1000 ps instead (``abc_delay``), the period
less the flop's clock-to-output, setup and uncertainty. That changes sizes and
flavours, not the cells that ABC maps.
``scripts/count_cells.sh`` counts cells by flavour and fails when SLVT passes
35% of them.

Floorplan (``flow/lib/floorplan.tcl``). The netlist is linked and the
functional SDC read with every warning fatal, so a name that matches nothing
stops the run. The core is sized so that the synthesized cells, grown by
``routed_growth`` to what routing leaves of them (the tree, hold buffers,
repair and taps), fill 56% of the core outside the macros, at the top only the
strip beside the bank column. The block's own script places macros and pins,
then taps go in every
25 um with rows cut 2 um around the macros, and the grid is built. The stage
ends with the flow checks.

Placement (``flow/lib/place.tcl``). Global placement, timing driven in the
bank, then the flow checks again. Timing-driven placement keeps the resizer's
buffers, and those chained ``scan_en`` through 60 stages (run 2 in ``runs/``),
so they are removed and ``flow/lib/fanout.tcl`` builds a tree for every signal
net of more than 64 loads, 32 loads a buffer, tiled by location. A net of more
than 1,024 loads (``scan_en``, ``rst_n``) takes 8 buffers a buffer above its
first level, since an upper buffer that drove 32 others across the bank gave
457 ps of slew after extraction in bank run 11. Data nets keep one level,
because a second one cost an L1 tag input 60 ps. The tied
``SI`` pins get one tie cell for each 32 flops. Then come port buffers,
``repair_design``, ``repair_timing -setup``, and detailed placement with one
site of padding. At the top, timing-driven placement spent over 15 minutes in
its first repair pass without finishing, so the top is placed for wire length
and repaired after the trees.

Flow checks (``flow/lib/checks.tcl``). ``check_setup`` must be silent
(unconstrained endpoints, unclocked registers, loops, multiple clocks), every
macro must be fixed inside the core, on the manufacturing grid, clear of the
other macros and in an allowed orientation, and every supply pin must be on its
net. Once cells sit in rows, ``check_power_grid`` must find every instance
reached by the grid.

Scan (``flow/lib/scan.tcl``). The chains are stitched on the placed database,
as the scan notes describe, which gives ``3_scan.odb``.

Clock tree (``flow/lib/cts.tcl``, settings in ``flow/<block>/clock.tcl``).
Stitching leaves ``scan_in`` and ``scan_out`` on flop pins, and case analysis
kept ``buffer_ports`` off ``scan_en``, so every port without a lone buffer gets
a ``BUFx4`` first, and ``repair_design`` buffers the new links. The store data
buffer macros are then taken off ``clk``. Every clock gate that drives more
than 30 flops is copied, and each copy takes one group of nearby flops (found
by halving the group along its longer side), so a gate sits where a leaf
buffer would. One gate for a whole unit sat at the root of a subtree of its
own and was clocked 160 to 180 ps before the flops. The tree is then built
from RVT ``BUFx4``, ``BUFx8`` and ``BUFx12`` cells, with the clock wire
estimated on M5 (19 ohm/um against the platform's 51) and clusters of up to 30
flops within 30 um. Leaves that still spread over more than 50 um (half
perimeter) are split in two, the new half driven by a copy of the leaf buffer
on the same parent net. Such leaves, mostly in the gated H-trees of
``u_return``, gave their far flops clock edges of up to 142 ps on global
routes, against the 60 ps limit. The tree builder would otherwise give the
macros a tree of their own, clocked apart from the flops. After the build each macro clock pin gets its own
``BUFx12``, fed from the parent net of the nearest leaf buffer that no clock
gate stands behind and whose flops are clocked within 20 ps of the median
leaf, so it is clocked with that leaf's flops. The clock gates' own tree also
has leaves that drive a few flops, two levels up, and one of those once put a
macro 137 ps ahead of the registers. At the top, the history buffer's macro
buffers then climb the tree, one level at a time, until their pins are clocked
60 ps ahead of the register mean at the slow corner (``macro_advance``). The
register-file read data goes from the pins to the macros' write data with no
register between, and with the macros clocked with the flops that path needed
150 ps of hold buffering at slow in top run F1, 2,065 buffers in all. The SDC is then
read again with ``clock_tree_built`` set, so that every port budget counts from
the registers' mean arrival, and ``4_1_tree.odb`` is written. Setup and then
hold are repaired at the slow and fast corners together, hold to a margin
(``hold_margin``) over the SDC's 8 ps, because flat timing at the top reads hold
inside a block a few ps worse than the block alone: 10 ps in the bank, 4 ps at
the top, whose ECO stage repairs hold again on extracted wires and where a
10 ps margin put 4,013 of 9,303 hold buffers on scan links
(``runs/top_hold_buffers.rst``). At the top, before the trunk, every parent net
of the register tree that carries at least three leaf copies
(``clock_copy_limit``) is split in two by location, the second half under a
copy of the parent on the net above, because the copies loaded their parents
and the latest registers at FF all hung on two such parents (17.7 ps earlier
after the split, on a trial of the 3a09d8c clock stage). Detailed placement follows.

Global routing (``flow/lib/grt.tcl``). M2 to M6 for signals and M4 to M6 for
the clock, with the platform's 0.25 capacity adjustment. ``global_route``
stops with an error if overflow remains after its congestion iterations. Nets
that case analysis holds in the functional SDC (``case_repair_ports``, the
bank's ``scan_en``) are repaired first with the case taken off, since repair
skips them otherwise and the bank's ``scan_en`` tree reached 599 ps of slew.
The top's ``scan_en`` is repaired the same way, after its tree reached 1.83 ns
in top run F1. Repair here aims 25% below the Liberty slew limit
(``slew_margin``), because extraction read up to 53% more slew than global
routes on some of the bank's nets in run 11. Setup and hold are then repaired
on global-route parasitics, with the block's ``setup_margin`` (15 ps at both
levels: the gap between global routes and extraction was 12 ps in bank run 10
and 48 ps in top run F1), in up to three rounds
of repair, legalization and incremental routing. A repaired net is timed on
an estimated wire until it is routed again, and in the bank a single round
lost 70 ps of setup and 30 ps of hold to that. The stage refuses to hand over
to detailed routing while setup at the slow corner is worse than
``route_setup_limit`` (-20 ps in the bank), because the router does not mend
timing and extraction after routing recovers only some tens of ps. It writes
``5_1_grt_failed.odb`` for diagnosis instead.

Detailed routing (``flow/lib/route.tcl``, settings in
``flow/<block>/route.tcl``). ``detailed_route`` on the same layers, with an end
iteration per block (8 in the bank, which runs iterations 0 to 8, and 12 in the
top). The first iterations of the bank took 25 to 40 minutes each on 6
threads, so the stage writes
``5_route.odb`` with whatever markers remain in ``reports/5_route_drc.rpt``,
and sign-off's routing check fails on any of them.

Rect-only patch (``flow/lib/patch_rect.py``, ``make patch-top``). Where a
``trunk_rule`` wire ends at a via stack, the router's patch rectangle on the
taper can stand a nanometre out of the wide wire, and the layer's
``RECTONLY`` rule marks the merged shape; on 51da0bc three such markers on
one trunk net stayed through iterations 7 to 11. The stage reads the
routing stage's markers and cuts back each patch rectangle of a marked net
that touches a Rect Only marker and stands out of one wide wire of that net
by at most 2 nm on one side. The wire is encoded again op for op and must
decode the same but for that rectangle, and a marker that no rectangle
explains stops the stage. It writes ``5_3_patch.odb``, which the top's final
stage reads when the ECO stage is left out.

ECO (``flow/lib/eco.tcl``, edits in ``flow/<block>/eco.tcl``, ``make
eco-bank``, ``make eco-top``). Nets named like an instance are renamed first
(``flow/lib/names.tcl``), since their SPEF nodes would read as pins and the
timer would drop them. The routed database is extracted in a session of its
own (``flow/lib/eco_extract.tcl``), because extraction rewrites the wires it
reads and drops the router's patches: on the routed bank of 12c7c11, a session
that extracted and then routed its 114 touched nets found 1,635,716
violations in the router's first iteration and 2,090 nets with pins off their
wires, against 537 at 30% of that iteration once extraction ran apart
(``runs/release_12c7c11.rst``). The editing session opens the routed database
anew, reads that SPEF at both corners, and the block's edits run: at the top, ``repair_design`` with
the routing stage's slew margin, setup repair with a 10 ps margin for the
nets the edits make, which have no extracted wire, and hold repair to 3 ps.
The clock and global routing stages repair hold to 10 ps on estimated wires,
but here only the new buffers' own short nets are estimated, and on the routed
b58af8a top a 10 ps margin buffered 945 endpoints where 82 failed. Checks
into the banks are repaired with 20 ps of hold uncertainty at the bank clock
pins instead of 8, because flat timing read them up to 11.3 ps worse than the
bank's Liberty view on that top: the view holds the bank's own clock tree as a
fixed delay, which flat timing derates by 5%. Every
cell that the edits did not add or resize is locked while the new ones are
legalized, so that nothing moves out from under a wire that stays. Every net
whose pins changed, every net of a moved, resized or new cell and every net
that carries one of the router's markers loses its wires, and the
incremental global router and a detailed routing pass route them again into
``5_2_eco.odb``, which is extracted and timed once more. After the
incremental global route, every net that kept its wires is compared with its
guides from before the edits, and a net whose guides moved loses its wires
too: the incremental router may reroute untouched nets to clear overflow, and
the detailed router cannot join a kept wire that lies outside the new guides
(the stage stops instead if more than half the kept nets show new guides, which
would mean the guides are written differently, not moved). The edited
database is written as ``5_2_eco_edit.odb`` before the routing pass
(``flow/lib/eco_route.tcl``). Should the router stop with DRT-1231 (a pin
without an access point) on a net that the edits did not touch, the pass writes
the nets of that pin's cell to ``5_2_eco_access.txt`` and ends; should it stop
on ``checkConnectivity break, net NAME``, which it prints on standard output
only before the process ends, ``scripts/eco_route.sh`` collects those names
from the pass's output (``logs/5_2_eco.out``). Either way the named nets lose
their wires in the edited database (``flow/lib/eco_retry.tcl``) and the pass
starts again in a session of its own, at most twice. A second
``detailed_route`` call in the same session routes the whole block again. The
routed top of 3a09d8c stopped so on ``rf_rd_data[179]``, after the editing
session had extracted its routes, as the bank's trial did on 2,090 nets. On bank run 10 an
earlier form of the stage, which legalized the whole block, left thousands of
nets with pins off their wires and the router stopped on a segmentation
fault (``runs/bank_eco.rst``). The present form, tried on the routed bank of
b58af8a with 3 threads, added 57 hold buffers, moved no other cell and sent
114 nets back to the router, which kept the other wires (no marker at 10% of
its first pass); that trial was stopped there, for memory, beside the top's
detailed routing. The bank's final stage reads ``5_route.odb``, the top's
``5_2_eco.odb`` (``FINAL_INPUT_<block>`` in ``mk/flow.mk``), since the top
lost 76 ps of setup between global routes and sign-off on f3033c8; without
the ECO stage the top's final stage reads ``5_3_patch.odb``
(``FINAL_INPUT_lsu_top=5_3_patch``). On the routed top of 51da0bc the edits
took setup to +7.7 ps and hold to +3.0 ps on the extracted wires, but about
1,590 M1 and 2,400 M2 metal spacing markers stayed through both routing
passes and the stage was stopped (``runs/release_51da0bc_eco.rst``), so no
top has yet been built with it.

Where estimates and extraction part is read off endpoint by endpoint.
``scripts/correlate.tcl`` writes, for one stage's database, every endpoint's
worst setup and hold path at each corner with its slack, its arrival at the
start point (launch clock and clock-to-output, or the input delay) and its
capture clock delay: ``4_cts`` on placement estimates, ``5_1_grt`` on the
global routes the database holds, ``final`` on its SPEF. ``scripts/correlate.py``
joins two such files and prints the mean change of each part by where the
path starts and ends (a bank pin, a register, a port), with the worst
endpoints. On the top of b76b95b it showed that the top's own paths moved
little from global routes to extraction while every path across the bank
boundary moved by about 33 ps on the mean, nearly all of it in the clock
(``runs/release_b76b95b.rst``)::

    BLOCK=lsu_top BUILD_DIR=build/lsu_top STAGE=5_1_grt CORNERS="slow fast" \
      OUT=grt.tsv PLATFORM_DIR=build/platform/asap7 openroad -exit -no_init scripts/correlate.tcl
    scripts/correlate.py grt.tsv final.tsv 15

Final (``flow/lib/final.tcl``). Nets named like an instance are renamed, and
so is a net that kept a port's name after the clock stage moved the port to a
buffer's output: the netlist writer takes a port and a net of one name for one
wire, and the top's first final netlist read 12 port buffers as driving their
own inputs. Filler cells (``FILLER``, ``FILLERxp5``, no
decaps, which could break spacing to the routed wires) fill every row. The
database, DEF and netlist are written before extraction, which drops the
router's patches. OpenRCX extracts with the platform's rules, and each corner
reads the SPEF itself, since one read leaves the fast corner on the slow
corner's figures.

GDS (``mk/flow.mk``). KLayout streams ``final.def`` with ``def2stream.py`` from
the installed flow and the platform's layer map, and merges the kit's cell
layouts, which stay instances. The top's GDS also takes the bank's own GDS,
and its technology file lists the abstracts of the bank and of the top's SRAM
shapes. The technology file is generated into the
block's build folder, because KLayout reads its LEF paths relative to the DEF
and a GDS streamed with broken paths loses its vias with only a warning. The
SRAM shapes have no layout and stay empty.

Views (``flow/lib/abstract.tcl``). ``write_abstract_lef`` gives the LEF,
``write_sdc`` the bank's constraints as the routed bank reads them, and
``write_timing_model`` one Liberty file per corner, each in its own session so
that the fast view keeps the fast clock-to-output. The views come from
``final.odb`` with its SPEF and a built clock. The Liberty views are written
without a driving cell on ``clk`` (see Clock balance), and the SDC view keeps
it. Each Liberty session also writes the mean clock arrival at the bank's
registers from ``clk`` (``lsu_bank_<corner>.insertion``), which the top's tree
takes as the bank's insertion. ``BANK_VIEW_STAGE=3_place`` gives
early views from placement, and every top figure that rests on those is an
estimate.

Constraints
-----------

The SDC is in ps and fF. ``sdc/lsu_common.sdc`` holds what both levels share:
the sign-off helper for port budgets, uncertainty, derates, drivers and loads,
and a small procedure that sets each budget as ``-max`` with ``-min 0``, from
the mean clock arrival (``at_mean_arrival``). Each level has one file per mode.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
   * - ``clk``
     - ``clk``
     - 1176 ps
     - 10 ns
   * - ``aclk`` (top)
     - ``aclk``
     - 2352 ps, waveform 0 to 1176
     - 10 ns

``aclk`` is ``clk`` divided by two outside the LSU. It is declared as its own
clock on its port with edges on ``clk``'s, and the two are not grouped, so a
``clk`` to ``aclk`` crossing is timed over one ``clk`` period as an ordinary
synchronous path. Uncertainty is 35 ps for setup and 8 ps for hold on every
clock. Cells and nets carry a 5% derate early and late, and the SRAM macros
(``fakeram*``, ``fakeregfile*``), which have only a typical view, carry 10% on
their cell delays. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs load
5 fF.

Top budgets
~~~~~~~~~~~

These are the specification's, exactly.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Outside (ps)
     - Inside, input to register (ps)
   * - issue, register file, refetch, core reset
     - ``issue_*``, ``rf_*``, ``refetch_*``, ``rst_n``
     - ``clk``
     - 470
     - 671
   * - TLB
     - ``tlb_*``
     - ``clk``
     - 530
     - 611
   * - L1 fabric
     - ``l1_*``
     - ``clk``
     - 590
     - 551
   * - AXI4-Lite and its reset
     - ``axi_*``, ``aresetn``
     - ``aclk``
     - 940
     - 1377
   * - scan, in ``func``
     - ``scan_*``
     - ``clk``
     - 470
     - 671

The inside figure is the period less the outside delay and the 35 ps of setup
uncertainty, before the capturing register's setup time.

Bank budgets
~~~~~~~~~~~~

The bank's budgets follow from the top's. On the fabric side the top passes
``l1_<n>_*`` through one port buffer in the 6 um strip east of the column.
From the die edge to a bank pin is the 2.16 um core margin plus the strip,
about 10 um of M4 or M6 with the vertical offset, which adds under 2 fF and
under 1 ps. A ``BUFx4`` at the slow corner driving the bank pin and that wire
takes about 25 ps, and the sharper edge it leaves costs the bank a few more. We
take 40 ps for buffer and wire together, so the bank sees 590 + 40 = 630 ps
outside on ``l1_*``, in both directions. This leaves 1176 - 630 - 35 = 511 ps
inside the bank.

On the top side every bank port is registered in the bank and driven from, or
captured into, a register in the top, with the top column strip and up to
80 um of wire in between. The top gets 60% of the period for its
clock-to-output, wire and repeaters: 0.6 x 1176 = 705.6, rounded to 706 ps.
That leaves 435 ps inside the bank, enough for a pin-to-register path.
``fault_valid``, ``fault_seq``, ``ret_valid`` and ``ret_seq`` get 980 ps
outside, which leaves 161 ps for the register's clock-to-output and a port
buffer, so those registers are placed at the pins. They start the top's
oldest-select and return-slot paths, which missed setup by 96 and 75 ps in top
run F1 with 208 ps from the bank's mean register clock to its pins.
``scan_en`` gets the same 706 ps in ``func``, and its tree of about 7,500 loads
must fit in the rest (see the run records).

Clock balance
~~~~~~~~~~~~~

Both sets of bank budgets count from the mean clock arrival at the bank's own
registers, and they hold at the top only if the top's tree clocks the bank's
registers at the top's mean. So the top's tree balances the banks' registers,
not their ``clk`` pins: each bank ``clk`` pin is reached early by the bank's
own insertion delay, which the views stage measures as the mean arrival at
the bank's registers (the Liberty view gives only the extremes of its clock
tree paths). Those views are written from an SDC without a driving cell on
``clk`` (the global ``lsu_timing_view`` leaves it out), because
``write_timing_model`` would otherwise count the driver's delay into every arc.
The bank's own SDC keeps a ``BUFx4`` on ``clk``, and that shifts the mean: on
bank run 11 at the slow corner the registers sit at 336.7 ps with the
``BUFx4`` (31 ps of it before the first tree buffer, with 63 ps of slew),
313.8 ps with a ``BUFx12`` (16 ps before the first buffer) and 298.2 ps with no
driving cell. From the pin, behind a ``BUFx12`` as the top's trunk puts beside
each bank, the mean is 297.6 ps, so the view's figure is the one the top's
tree must allow for.

The top reaches the bank ``clk`` pins by a trunk of its own: a ``BUFx12``
every 70 um from the ``clk`` port down the west side of the column, splitting
at the middle of each group of banks. Its wires are long enough that their
route matters. Global routing spread the 140 um branch nets over M4 to M7 and
made the bank pins 70 to 110 ps later than the clock stage's estimate, which
times every clock wire on M5. The trunk nets therefore carry a rule of their
own. ASAP7 allows each routing layer only the widths of its width table (0.024,
0.12, 0.216 um and up on M4 and M5; 0.032, 0.16, 0.288 um and up on M6 and M7).
A double width, which the rule first had, broke the kit's width and bend rules
on every trunk wire and left 34 router markers on the clean build of f3033c8.
The rule now takes the table's second width, five times the minimum (0.12 um on M4 and M5,
0.16 um on M6 and M7), at double spacing. On a trial placement global routing
then put the four bank pins 19.7 to 21.5 ps earlier than the estimate at slow,
within 0.7 ps of each other, where double width put them 35 to 40 ps later and
a spacing rule alone 48 to 59 ps later, 11 ps apart
(``runs/top_trunk_rule.rst``). The estimate takes the wide wires at the
default width. The clock stage balances the banks to where the routed trunk
will put them, less the register mean's own shift (``trunk_route_allowance``).
It counts every clock arrival midway between its early and late edges, as the
budgets and sign-off do, since the top's clock pins carry the 5% derates and
the bank's insertion does not.
Taken from global routes, that was 25 ps earlier at slow and 28.5 ps at fast.
Extraction then told another story on the clean build of b76b95b: the trunk
came within 7 ps of the clock stage's estimate, but the top's register tree
came 22.5 ps faster at slow and 11.9 ps at fast, so the banks' registers ended
39 to 47 ps after the top's, and the worst setup (from ``u_bank0/werr_valid``)
and hold (into ``u_bank2``) paths of that build both cross the boundary
(``runs/release_b76b95b.rst``). The allowance now comes from extraction:
15.2 ps later at slow and 18.0 ps at fast. Global routing still reads the
boundary about 33 ps off its extracted value, so repair on global routes
cannot close these paths, and the ECO stage, which times extracted wires, has
to. The 3 um stubs from the last trunk
buffers to the bank pins keep the default rule: with the double rule they
overflowed among the bank's own pins, and global routing spent over an hour
before it dropped the rule on them itself (``runs/release_43cbcd5.rst``).

Synthesis leaves one tie cell of each kind for the whole top. Once the scan
ties are gone, the low one still drove the history metadata and PC macros'
unused write bits and the AXI ``bresp`` and ``rresp`` low bits, across the
die, and its port buffers read 2.09 ns of slew at SS on the clean build of
f3033c8. Repair does not touch constant nets, so the top's tree stage ends
with ``repair_tie_fanout``, one tie cell beside each load.

Exceptions
~~~~~~~~~~

There are two, each with its reason in the SDC:

* ``shift``: ``scan_en`` is held at 1 by case analysis. ``func`` leaves it
  free, so the flow times and repairs the enable tree.
* top, both modes: ``u_bank*/l1_req_tag[6]`` is held at 0. With
  ``LSU_ENTRIES`` at 16 the tag's ``entry[4]`` bit is constant, the bank drives
  it from a tie cell, and its view has no arc to the pin. Without the case the
  four ports would count as unconstrained endpoints. It goes when the entry
  count changes.

In ``shift`` every other port gets 4000 ps, 40% of the shift period, for the
tester and the neighbouring blocks.

Floorplan
---------

Bank
~~~~

The bank synthesizes to 31,298 cells and 5,083 um2 of cells with
``LSU_ENTRIES`` at 16, plus 562 um2 for the two ``fakeregfile_128x64``. Bank
run 11 was sized for the synthesized cells at 56% and routed at 63.2%: its
routed cells with taps took 6,047 um2 against 5,103 um2 synthesized, 1.185
times. So the core is 5,083 x 1.185 / 0.56 + 562 = 11,318 um2. We keep the
plan's outline ratio (height 0.54 of the width) so that the column of four
stays near the plan, and round up to whole sites and rows: 144.774 x 78.300 um
of core. The core margin is 2.16 um on every side, the smallest length that is
a whole number of rows (0.27 um) and of M4 tracks (0.048 um), so the macros
sit exactly on the south core edge with their pins on track. The die is
149.094 x 82.620 um.

The store data buffer macros (8.36 x 33.6 um) stand back to back at mid-width
on the south core edge. The macro of elements 0 and 1 is ``R0`` with its pins
facing west, the other is ``MY`` with its pins facing east, so each faces half
of the queue logic. Rows stop 2 um short of them on every side.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
   * - west
     - everything towards the top: ``clk``, ``rst_n``, ``scan_*``, ``disp_*``,
       ``ret_*``, ``fault_*``, ``checked_seq``, ``credit_*``, ``drain_*``,
       ``werr_*``, ``squash_*``, ``head_seq``, ``base_seq``, ``sent_seq``
     - M4, M6
   * - east
     - ``l1_req_*``, ``l1_rsp_*``
     - M4, M6

Signals route on M2 to M6.

Top
~~~

The four banks stand in one column on the east side of the core, ``u_bank0``
at the south, with a 6 um strip east of the column for the fabric port
buffers. Each bank's origin is kept on a multiple of 0.192 um, so that its M4
and M6 pins land on the top's tracks, which makes the channels 5.1 um instead
of 5. With the 82.62 um bank of commit da57fe8 the column is
3 x 87.744 + 82.62 = 345.85 um tall, and the core 346.14 um.

The top synthesizes to 50,278 cells (14,330 scan flops) and 9,092 um2 of
cells, plus 3,317 um2 of SRAMs. In top run F1 the strip was sized for the
synthesized cells at 56%, but after global routing it held 11,793 um2 of cells,
1.30 times as much, and the router left 41,537 markers after its first
iteration. Sized for 1.32 times the synthesized cells (taps included) at 56%
of the area outside the SRAMs, 71.55 um wide, the strip's rows held 60% of
cells after global routing on the clean build of commit 63283c8, and detailed
routing still left 11,747 markers after three iterations. The strip carries
more wire per cell than the bank does: 877 mm of routed wire over 11,749 um2
of cells, 75 um per um2, against the bank's 307 mm over 5,972 um2, 51 um per
um2. The strip is therefore sized at 45% instead: 9,092 x 1.32 / 0.45 +
3,317 = 29,987 um2, or 86.67 um over the core's height, which brings the
routed rows to about 48% and the wire per um2 of core near the bank's. The
core is then 86.67 + 149.09 + 6.0 = 241.81 um wide and the die
246.13 x 350.46 um, 6.5% more area than at 56%. Global placement spreads the
cells at a density of 0.60, close to their padded share of the rows (52%).

In the strip the history buffer's three macros stand in one stack 16 um in
from the west core edge, ``R0`` with their pins facing west to the
register-file staging registers, centred on the die's height: the two
``fakeram_256x128`` (data) and the ``fakeram7_256x32`` (metadata), 4 um apart.
In top run F1 a 10 um channel filled to 75% with the read data's hold buffers
and overflowed. The two ``fakeram7_64x25`` of the PC table sit 20 um east of
the stack near the north edge, beside dispatch and the issue pins, one above
the other, each centred under a pair of M8 straps (see Power grid).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
   * - west, north of the history buffer
     - ``issue_*``
     - M4, M6
   * - west, beside the history buffer
     - ``rf_*``
     - M4, M6
   * - west, south of the history buffer
     - ``refetch_*``
     - M4, M6
   * - north, above the strip
     - ``tlb_*``, ``axi_*``, ``clk``, ``rst_n``, ``aclk``, ``aresetn``
     - M5, M7
   * - east, beside bank n
     - ``l1_<n>_*``
     - M4, M6
   * - south, below the strip
     - ``scan_*``
     - M5, M7

Signals route on M2 to M7.

Power grid
----------

The bank has M1 and M2 followpin rails (0.018 um, one per row pair at
0.54 um), M5 straps of 0.12 um and M6 straps of 0.288 um, both at a 5.4 um
pitch. The M6 straps are the bank's supply pins. Over the store data buffer the
M5 straps meet the macros' M4 supply bars. The bank's share of the static drop
is 1.0%.

The top has the same rails and M5 straps in the strip, then M8 and M9 straps of
1.6 um at a 10.8 um pitch over the whole die, with M9 as the top's supply
pins. Horizontal M6 straps in the strip would run into the banks, so the
strip's M5 straps go straight up to M8. Over the column each M9 strap crosses
every bank M6 strap, and the two are joined by via stacks. The top's SRAMs
join the M5 straps over their M4 bars. The top's share of the drop is 1.5%.
The cut pitches on the stacks (0.078 um from M5, 0.114 um from the bank M6
straps and from M8 to M9) keep the vias apart as the kit's deck asks. Each
stack's cut array is also limited, six rows from M5 and four columns from the
bank straps, because a full array under a 1.6 um strap leaves pads on M6 and
M7 as wide as the strap, and the deck allows those layers 0.64 um at most
(M6.W.2 and M7.W.2, with 589 and 42 markers at sign-off on the clean build of
f3033c8). On a floorplan's grid the deck's upper-layer rules then found none of
those markers, nor V8.S.1-2, where the full arrays gave 1,152, 1,620 and 303.

In top run F1 the straps stood at a 21.6 um pitch, and sign-off read 4.69% of
drop at a PC macro and 1.7% at cells 11 um from their rail's nearest M8 strap.
Each PC macro draws 2.4 mW on 13 x 6 um, and two or three M5 straps of 0.12 um
carried it to an M8 strap up to 11 um away. At the 10.8 um pitch each PC
macro sits under one M8 pair and has its own M5 straps at a 1.08 um pitch, five
times the strip's, joined to that pair. With only the macros' power,
``analyze_power_grid`` gives 5.2 mV of worst drop on the new floorplan against
32.3 mV on run F1's layout.

Checks held in CI
-----------------

``make ci-flow-bank`` runs the bank through global placement and fails on an
unconstrained endpoint, an SDC name that matches nothing, an illegal macro or
an unconnected supply. ``make check-floorplan-bank`` runs
``scripts/check_floorplan.tcl`` on the placed bank. It holds the flow's
settings to the targets (56% utilization, M2 to M6), the core to the
synthesized area at 56%, the store data buffer macros to ``R0`` west and
``MY`` east, back to back on the south core edge, every cell out of the 2 um
keep-outs, every pin to its edge and to M4 or M6, the supply pins to M6, every
flop to a scan flop whose ``SE`` comes from ``scan_en``, and, once the chains
are stitched, each chain from ``scan_in`` through every flop and lockup latch
to ``scan_out``. On the stitched bank it finds both chains and all 7,541 scan
flops on them.
``make test-check-floorplan`` spoils a placed bank (one macro turned to ``R0``,
one L1 pin moved west, by ``tests/cases/spoil_floorplan.tcl``) and passes only
if the check rejects it.

Hand-off SDC
------------

The project's SDC counts each port budget from the clock arrival at a
reference register of the layout (``at_mean_arrival`` from the sign-off
command's SDC library), which another timer cannot evaluate.
``flow/lib/handoff_sdc.tcl`` therefore reads the final database, its SPEF and
the project's SDC at one corner, writes the constraints with ``write_sdc``,
and replaces every ``-reference_pin`` by its number. OpenSTA applies the late
clock arrival at the reference pin to a ``-max`` delay and the early one to a
``-min`` delay, for inputs and outputs alike, so an input delay gains that
arrival and an output delay loses it. The clocks stay propagated. The budgets
then differ by corner, hence one file per corner. The check reads each file
alone on the same database and compares worst slacks with those of the
project's SDC.

ECO stage on the routed top of 51da0bc
======================================

A second clone at bb32b67 (51da0bc's RTL and flow; the commits after it
change documents and the rect-only patch stage only) took a copy of the
release build folder of ``runs/release_51da0bc.rst``, with the routed top
(``5_route.odb``) and the bank's sign-off folder, and ran ``make eco-top
THREADS=14``. Make found every earlier stage up to date and ran only
``scripts/eco_route.sh``. The stage did not end: its routing passes were
stopped by hand 3 h 16 min after the stage began, for markers that did not
converge. The
final database, sign-off and the figures of the README stay those of the
top without the ECO stage.

Failing setup endpoints before the edits
----------------------------------------

A timing session on the final database and its SPEF at SS (func mode, the
project's SDC, ``find_timing_paths`` with one path per endpoint) lists the 85
endpoints under 0 ps by the start of their worst path:

.. code-block:: text

   52  u_return.head_place[3][1]_reg/QN   clock-gate enables in u_return, -25.2 ps worst
   12  u_steer.head[*][*]_reg/QN          u_steer read data and walk, disp_mask, disp_line, -9.1
    9  u_bank0/ret_seq[*]                 u_return.grant, port_bank, place_splat, -14.2
    3  u_bank3/ret_seq[*]                 u_return.grant, -9.3
    3  u_bank3/checked_seq[0]             refetch_head_seq, -26.3
    2  u_bank0, u_bank1 drain_seq         base_seq, -3.1
    4  inputs and squash_seq              -1.5

On the worst path the bank pin ``u_bank3/checked_seq[0]`` drives 34.2 fF
with a 169.9 ps slew, and the bank's slow view gives 492.4 ps from its clock
pin there against 434 ps at its smallest load.

Edits on the extracted wires
----------------------------

Extraction in its own session and the editing session took 8 minutes
together. Before the edits, on the extracted routed top (the editing session's
own figures, which agree with sign-off's):

.. code-block:: text

   slow   setup wns    -26.3 tns      -634.3   hold wns     6.4 tns       0.0 ps
   fast   setup wns    215.6 tns         0.0   hold wns    -7.7 tns     -35.5 ps

- ``repair_design`` with the routing stage's slew margin: 189 slew
  violations, 213 buffers in 162 nets, 29 cells resized.
- ``repair_timing -setup`` with a 10 ps margin: 195 endpoints under the
  margin, worst -25.2 ps; the worst slack went to +7.7 ps by sizing alone
  (79 cells: 25 up, 54 to another threshold voltage) and 12 pin swaps, with
  4 endpoints left under the margin. Rebuffering failed on 12 drivers
  (``RSZ-0075 makeBufferedNet failed``), among them the bank pins
  ``u_bank1/drain_seq[0]`` and ``u_bank3/checked_seq[1]`` and
  ``u_return.head_place[3][1]_reg/QN``, where the worst path of 52 of the
  85 failing endpoints starts.
- ``repair_timing -hold`` to 3 ps: 64 endpoints, 65 buffers, worst
  -7.7 ps to +3.0 ps.

.. code-block:: text

   eco: 278 cells added, 0 removed, 99 resized, 14 moved
   eco: 789 nets to route again, 1 of them with markers
   eco: 0 of 64611 nets with kept wires had new guides and route again

The placement that the editing session wrote (``5_2_eco_edit.odb``) was read
back: every new and moved cell sits on the site grid, no two cells in a row
overlap, and no new cell abuts another cell.

Routing pass
------------

Markers after each iteration, with their time on 14 threads:

.. code-block:: text

   first pass (kept wires)     it 0   9,945  31:46    it 1   4,218  29:35
                               it 2 stopped at 40% by DRT-1231
   second pass, same session   it 0  37,085  23:52    it 1  10,556  39:39
                               it 2   9,224           it 3   4,430  18:26
                               stopped by hand in it 4
   full routing of 5_1_grt     it 0  32,243  21:02    it 1   6,315  34:23
                               it 2   4,930  26:39    it 3     281  15:30

The first pass stopped on DRT-1231 (a pin without an access point) at two
scan-enable pins that the edits did not touch,
``u_return.g_slot[1].g_element[6].word[16]_reg/SE`` and
``u_tlb_port.gen_entry[10].hi_q[0]_reg/SE``, both on ``SDFHx1_ASAP7_75t_R``
cells placed at x = 40.824 um. Pin access, run at the start of each pass,
reported no pin without an access point (``#stdCellPinNoAp = 0``). The stage
then cleared the 10 nets of those two cells and called ``detailed_route``
again in the same session, which routed the whole block again: 37,085
markers after its first iteration, more than the full routing of the global
routes.

Metal spacing on M1 and M2 did not move in either pass, where the full
routing cleared it by its fourth iteration:

.. code-block:: text

                                 M1 metal spacing   M2 metal spacing
   first pass, after it 0            1,591              2,435
   first pass, after it 1            1,588              2,361
   second pass, after it 3           1,589              2,375
   full routing, after it 0            160                831
   full routing, after it 3              0                 15

So the pass was stopped. The router writes its marker report only at the
end, so where these markers lie was not read. ``drt::check_drc`` in 50 um
tiles, with no routing, found 1,037 markers on the edited database and 1,054
on ``5_route.odb``, 2 of them on M1 in each (mostly end-of-line keep-out and
spacing on wires from M2 to M5, which the router's own last iterations did
not report on ``5_route.odb``). So the edited placement and the kept wires
bring no marker that a bare check sees; the M1 and M2 spacing markers arise
in the routing passes. The same check over the whole block in one call was
stopped by the kernel for memory at 28.6 GB.

The same markers without any edit
---------------------------------

A session on the bank's routed database of the same build (``5_route.odb``,
no marker after its own routing) ran ``detailed_route -droute_end_iter 1``
again on 8 threads, with no edit and no other command between reading the
database and routing. Its first iteration read 1,348 markers, every one of
them metal spacing on M1 (526) or M2 (822), in 19 min 49 s; its second
read the same 1,348. The marker report names, among the sources of the
1,348 markers, a clock net 1,368 times, ``VDD`` 612 times, ``VSS`` 559
times and another signal net 79 times: nearly every marker lies between a
clock net's wire or via and a power rail on M1 or M2. The clock nets are
routed from M4 up (``set_routing_layers -clock M4-M6``) and reach their M1
pins through stacked vias. So the detailed router, run again on its own
finished routes, makes these markers itself, at the clock nets' pins: they
come from reading the routed database back, not from the ECO stage's edits,
and a routing pass over kept wires meets them wherever kept clock wires
lie. The same pass with the clock nets allowed from M2
(``set_routing_layers -clock M2-M6``) read the same 1,348 markers, M1 526
and M2 822, after its first iteration, so the clock nets' layer range is not
their cause.

What changed after this run
---------------------------

1c429ce ends a routing pass that stops on DRT-1231 and starts the next pass
in a session of its own (``flow/lib/eco_retry.tcl``), as it already did for
broken nets, so that a new pass starts from the kept wires. The M1 and M2
spacing markers that the router makes on its own routes read back are open,
and until they are mended the stage is not a way to close the top.

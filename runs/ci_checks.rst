Flow checks on bad inputs
=========================

Each check that CI relies on was run once on an input made bad on purpose, on
the run-3 bank, to see it stop the flow.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Check
     - What it printed
   * - ``set_false_path -from [get_ports no_such_port]`` added to the bank SDC
     - ``read_constraints`` (floorplan)
     - ``read_constraints: sdc/lsu_bank.func.sdc: [WARNING STA-0366] port
       'no_such_port' not found.``
   * - the ``l1_*`` budget left out of the bank SDC
     - ``check_constraints`` (floorplan)
     - ``check_constraints: check_setup is not clean``, after the list of
       unconstrained endpoints (``response_error_reg/D`` and others)
   * - a store data buffer macro moved to (1000, 1000) nm, ``PLACED``, ``R90``
     - ``check_macros``
     - ``is PLACED``, ``lies outside the core``, ``has orientation R90``, then
       ``check_macros: 3 illegal macro placements``
   * - one cell's ``VDD`` disconnected
     - ``check_supplies``
     - ``check_supplies: _31353_/VDD is unconnected``
   * - ``tests/cases/spoil_floorplan.tcl``: a macro turned to ``R0``, an L1 pin
       moved west
     - ``make test-check-floorplan``
     - four ``FAIL`` lines and ``check_floorplan: FAIL, 4 faults``; the make
       target then reports PASS
   * - ``tests/cases/withdrawn_shape.v``
     - ``make test-check-withdrawn``
     - ``check_withdrawn: tests/cases/withdrawn_shape.v references
       fakeram7_256x256``

On the stitched bank (``3_scan.odb``) the floorplan check walks both chains
back from ``scan_out`` and finds all 7,541 scan flops on them
(``scan: 7541 scan flops, 2 of the scan outputs stitched``).

The first two edits were made to a copy of the SDC outside the repository, and
the macro and supply cases in a session on a copy of ``2_floorplan.odb`` that
was not written back. The clean bank passes all of them, and
``make check-withdrawn`` passes on every file under ``build/`` (186 files).

The first run of the supply check after timing-driven global placement found
1,598 unconnected supply pins on the buffers that the placer adds. The flow now
runs ``global_connect`` after global placement and again after detailed
placement, and it leaves ``check_power_grid`` out after global placement,
because cells are not in rows there yet.

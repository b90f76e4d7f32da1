Scan
====

Every flop of both levels is a scan flop. Synthesis maps each one to
``SDFHx1_ASAP7_75t_R`` with ``SE`` on ``scan_en`` and ``SI`` tied low, and
every clock gate is an ``ICGx1_ASAP7_75t_R`` whose ``SE`` is also on
``scan_en``. Raising ``scan_en`` therefore opens every clock gate and turns
every flop into a stage of a shift register. The chains themselves are
stitched after placement by ``flow/lib/scan.tcl``, which orders the flops by
location so that each link is a short wire to a neighbour.

``SDFH`` has only an inverting output (``QN``), so every flop on a chain
inverts. A chain of *n* flops returns the bit shifted into it *n* edges later,
inverted if *n* is odd.

Chains
------

A bank has two chains, and each gets half of the bank's flops. Chain 0 holds
the southern half and chain 1 the northern half.

.. list-table::
   :header-rows: 1

   * - Bank chain
     - In
     - Out
     - Flops
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 3,777
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 3,776

The top has eight chains. Chain *k* runs through a segment of the top's own
flops and then on into chain *k* mod 2 of ``u_bank``\ *k*/2, whose output
drives ``scan_out[k]``. The top's flops are cut into eight equal shares by
height, chain 0 at the south, so each segment ends near the bank it feeds.
The 78 ``aclk`` flops of the AXI4-Lite slave sit at the head of chain 7,
which takes correspondingly fewer ``clk`` flops.

.. list-table::
   :header-rows: 1

   * - Top chain
     - Top flops
     - Then
     - Total flops
   * - 0, 1
     - 1,842 each
     - ``u_bank0`` chain 0, 1
     - 5,619, 5,618
   * - 2, 3
     - 1,841 each
     - ``u_bank1`` chain 0, 1
     - 5,618, 5,617
   * - 4, 5
     - 1,841 each
     - ``u_bank2`` chain 0, 1
     - 5,618, 5,617
   * - 6
     - 1,841
     - ``u_bank3`` chain 0
     - 5,618
   * - 7
     - 78 on ``aclk``, lockup latch, 1,763 on ``clk``
     - ``u_bank3`` chain 1
     - 5,617

Order within a chain
--------------------

Within its share a chain follows a serpentine over east-west strips 2.16 um
(eight rows) high, alternating in direction. It starts with the strip nearest
its input, and the number of strips is made odd or even so that the last strip
ends on the side of its output. In the bank, where the scan pins are on the
west edge, each chain therefore starts and ends on the west side.

The strip height was chosen on the bank of placement run 3 (7,541 flops),
where the wire between flops, counted as Manhattan length, came to:

.. list-table::
   :header-rows: 1

   * - Strip height (um)
     - 0.54
     - 1.08
     - 1.62
     - 2.16
     - 3.24
     - 4.32
     - 6.48
   * - Chain wire (mm)
     - 20.0
     - 12.3
     - 10.8
     - 10.3
     - 10.9
     - 12.3
     - 13.9

That is 1.4 um a link on average. The longest links are the ones to the pins:
up to 49 um in the bank, and at the top up to 371 um, from the south edge to a
segment in the north and from a bank's ``scan_out`` back to the south edge.

The ``aclk`` segment and the lockup latch
-----------------------------------------

In ``shift`` both clocks run at 10 ns from their own ports, but their trees
are not balanced to each other. A direct link from an ``aclk`` flop to a
``clk`` flop would then be a hold race. The ``aclk`` flops therefore form a
segment of their own at the head of chain 7, followed by one
``DLLx1_ASAP7_75t_R`` named ``scan_lockup_aclk``. Its clock is the clock net of
the last ``aclk`` flop, and it is transparent while that clock is low. A value
launched by the last ``aclk`` flop at a rising edge reaches the first ``clk``
flop only after the falling edge, so the ``clk`` flop takes it at the next
rising edge, with half the shift period (5 ns) of margin against skew either
way. The latch neither inverts nor adds a cycle.

With the ``aclk`` segment at the head, chain 7 crosses from one clock to the
other only once. At the tail of the top segment it would need a second latch
before the bank chain, which is on ``clk`` again. The lockup latch is the only
latch in the design, so the top's sign-off configuration must list it under
``[[allow]]``.

Stitching
---------

``flow/lib/scan.tcl`` runs in its own OpenROAD session. It reads
``DATABASE``, writes ``OUTPUT`` and, if ``NETLIST`` is set, a Verilog netlist
of the result. ``BLOCK`` and ``BUILD_DIR`` are the flow's. It does the
following:

1. Finds the scan flops by master (``SDF*``) and the clock port of each, by
   tracing ``CLK`` back through clock gates and buffers. A flop on any clock
   other than ``clk`` or ``aclk`` stops the run.
2. Splits the flops into chains and orders each chain as above.
3. Moves each ``SI`` from its tie cell to the ``QN`` of the flop before it,
   the first one to the ``scan_in`` port. At the top the last flop of a segment
   drives the bank's ``scan_in`` pin, and the bank's ``scan_out`` pin drives the
   top's ``scan_out`` port.
4. Takes the ``scan_out`` ports off the constant net that the RTL's tie left
   them on. In the bank they shared the net of a constant SRAM address bit,
   which keeps its tie.
5. Removes every tie cell, and any port buffer, that no longer drives a load
   (240 ties in the bank).
6. Runs ``global_connect`` and, when it has added a cell (the lockup latch),
   ``detailed_placement`` with the flow's one-site padding and every other cell
   locked, so that only the new cell moves.
7. Writes ``reports/scan_chains.txt`` (length, ``aclk`` flops, bank chain,
   wire and longest link of each chain) and ``reports/scan_order.txt`` (every
   element of every chain in shift order).

The script runs on the placed database (``3_place.odb``) and gives
``3_scan.odb``, from which the clock tree stage goes on. The new pin links
are left unbuffered, and that stage gives the scan ports their port buffers
and runs ``repair_design`` before it builds the tree. Shift paths are then
timed and repaired for hold in ``func``, where ``scan_en`` is free. The bank's views for the top must come from
``3_scan.odb`` or a later stage, since a view from ``3_place.odb`` has no arc
to ``scan_out``.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make scan-bank``
     - ``build/lsu_bank/3_scan.odb`` and ``3_scan.v``
   * - ``make scan-sim-bank``
     - shift simulation of the stitched bank
   * - ``make test-scan-sim-bank``
     - the same on a copy with one link cut, which must fail
   * - ``make scan-top``, ``scan-sim-top``, ``test-scan-sim-top``
     - the same for the top, with the stitched bank netlist in each bank.
       They print a message and stop without failing while
       ``build/lsu_top/3_place.odb`` does not exist.

Shift simulation
----------------

``tests/scan/shift_sim.sh`` simulates the stitched netlist in Icarus with the
kit's cell models and our own SRAM models. The testbench
(``tests/scan/scan_shift_tb.v``) holds ``scan_en`` at 1 and drives ``clk``
(and, at the top, ``aclk`` in phase with it) at 10 ns. All functional inputs
are left open. Their unknowns stay off the chains, because every flop takes
``SI`` and every clock gate is open.

Each chain *k* is fed this stream, one bit per cycle:

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 0 to 15
     - alternating, starting with 0
   * - 16 to 31
     - pairs (0 0 1 1 ...)
   * - 32 to 47
     - zeros with a single one at bit 34 + *k*
   * - 48 to 63
     - ones with a single zero at bit 50 + *k*
   * - 64 on
     - zeros

The single one and single zero sit at a different place in each chain, so two
chains that were swapped would fail. The run lasts as many cycles
as the longest chain has flops, plus 64. After each rising edge *e*, every
chain of *n* flops with *e* >= *n* must show bit *e* - *n* at its
``scan_out``, inverted if *n* is odd. Every chain is therefore checked on at
least 64 bits, and a chain one flop longer or shorter than its report fails on
the head of the stream. The script also fails if the number of scan flops in
the netlist is not the sum of the chain lengths, so every flop must be on a
chain.

The netlist is read through a copy in which three things are changed:

* LVT and SLVT cells are read as their RVT twins, the only flavour the kit
  models.
* An instance that has the name of a net gets a ``_cell`` suffix. OpenROAD
  allows this (the fanout trees' buffers are named after their nets), and
  Verilog does not.
* In a copy of the kit's sequential models, the outputs of flops and latches
  get a 20 ps delay. The kit's models switch in the same time step as their
  clock, so a flop behind a clock gate or a buffer took its neighbour's new
  value on the same edge. A three-flop test with one flop behind four buffers
  and a gate showed this before the delay was added.

The tail of zeros keeps the run short. Since every flop inverts, a constant
stream leaves the flops behind it unchanged from edge to edge, and only the
64-bit head toggles logic as it travels. With an alternating tail the bank
took 590 s instead of 102 s.

The cut-chain case (``make test-scan-sim-bank``) copies the netlist,
ties ``SI`` of the middle flop of the last chain to ``1'b0``
(``tests/scan/cut_link.tcl``), and runs the same simulation. It passes only
if the simulation reaches its verdict, ``SCAN FAIL``, with wrong bits on the
cut chain.

Results
-------

The bank is the one placed after the latest synthesis (7,553 flops), and the
top is its latest placement (14,730 flops) with that bank's netlist in each
bank. The four simulations ran side by side on the shared machine with a load
average of 13 to 16 on its 15 cores. Alone on a quieter machine the bank took
41 s.

.. list-table::
   :header-rows: 1

   * - Case
     - Chains
     - Flops per chain
     - Stitch (s)
     - Simulation (s)
     - Verdict
   * - bank
     - 2
     - 3,776 to 3,777
     - 9
     - 110
     - ``SCAN PASS``
   * - bank, chain 1 cut
     - 2
     - 3,776 to 3,777
     - 
     - 118
     - ``SCAN FAIL``, 32 of 66 bits wrong on chain 1
   * - top
     - 8
     - 5,617 to 5,619
     - 12
     - 852
     - ``SCAN PASS``
   * - top, chain 7 cut
     - 8
     - 5,617 to 5,619
     - 
     - 856
     - ``SCAN FAIL``, 32 of 67 bits wrong on chain 7

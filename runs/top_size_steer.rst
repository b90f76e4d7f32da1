Top size and the disp_credit path
=================================

Two findings of the clean build of f3033c8 at the top: its own logic was
45,699 cells as the size check counts them (synthesized cells less buffers
and ties), against the check's 45,000, and its worst setup path at SS,
-75.6 ps, ran from a bank's ``disp_credit`` output through the store data
read port's bank choice and the 128-bit selection into
``u_steer.gen_read[0].data[9]_reg``. The changes below stay inside the top;
the bank's synthesized netlist is byte-identical after each of them (``cmp``
with the netlist of the clean build of b58af8a).

Figures at synthesis are OpenSTA's on the synthesized netlist: SS Liberty of
the three flavours, the SRAM views, the bank's slow view of the clean build of
b58af8a, ``sdc/lsu_top.func.sdc``, ideal clocks and no wire, so they are
estimates. Logic cells are ``signoff run signoff/lsu_top.toml --only size``'s
figure ``logic_cells``.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Logic cells
     - All cells
     - Worst setup, TNS, endpoints
     - ``disp_credit`` worst path
   * - 1c5f1d3
     - none (reference)
     - 45,699
     - 50,278
     - -135.4 ps, -11,256 ps, 191
     - +262 ps, into the read data
   * - 4578f56
     - ABC's delay target for the top 1000 ps (``abc_delay``): the period
       less the flop's clock-to-output, setup and uncertainty, since ABC
       times only the logic between flops
     - 45,699
     - 50,278
     - +0.4 ps, 0, 0
     - +262 ps
   * - 8ea563f
     - flops that feed no logic take their inverter at D
       (``invert_at_d``, 1,099 flops)
     - 44,004
     - 49,346
     - -23.6 ps, -440 ps, 42
     - +208 ps
   * - 9f9223e
     - the read port chooses its bank without ``disp_credit``, which decides
       only whether the read counts
     - 44,013
     - 49,338
     - -42.3 ps, -1,275 ps, 80
     - +760 ps, into ``read_valid``
   * - a2877bf
     - the two return merge ports read the four buffer heads through one
       one-hot head register per bank, in place of a 16-way select each
     - 43,089
     - 48,323
     - -23.2 ps, -31.9 ps, 6
     - +809 ps
   * - 3a09d8c
     - 8ea563f reverted (below)
     - 44,504
     - 48,970
     - not read
     - not read

The bench on the RTL of a2877bf (which 3a09d8c keeps): ``make sim`` 12 of
12, ``make sim-seeds`` 48 of 48, workload 3,407 cycles and 1.76 beats per
cycle (3,422 and 1.75 before). ``signoff run --only`` on that RTL: design and
bench pass, coverage 100% of lines (1,748) and branches (717), mutants 29 of
30 and 17 of 20 with the same four survivors as before, and gatesim passes
all 12 runs on the synthesized netlist from three random starts and all
ones (its item for the final netlist has no final database in such a trial).

The inverter at D
-----------------

``DFFHQN`` has only an inverted output, so every mapped flop is followed by
an inverter that ABC merges into the logic behind it. Of the top's 3,541
inverters, 820 stood between a flop and a bank pin, 349 between a flop and an
output port and 269 between two flops, with no logic to merge into. Mapping
the 1,099 flops that feed no logic with the inverter at D took 1,695 cells
off, but such a flop holds the complement of its RTL register. Sign-off's
``rtl`` check pairs the registers from equal start states. On a placed trial
database of a2877bf (nets renamed apart from instances, as the final stage
does), ``signoff run signoff/lsu_top.toml --only rtl,equiv``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 95 s
   FAIL  rtl          3 of 6 items passed, 985 s
         fail outputs: 258 of 1192 outputs differ from the RTL: rf_wr_restore, ...
         fail registers: 1137 of 14341 registers' next states differ from the RTL: disp_beat[0], ...
         fail macros: 836 of 1897 macro inputs differ from the RTL: u_dispatch.u_pc_low.u_macro/wd_in[0], ...

So 3a09d8c maps every flop as before. The size check then passes with 495
cells to spare:

.. code-block:: text

   PASS  size         2 of 2 items passed, 40 s
   figures: synth_cells=48970 logic_cells=44504

Placement trial
---------------

``make place-top THREADS=1`` on a2877bf (with the inverter at D), on the
bank views of the clean build of b58af8a, against that build's placed top,
both read by one script (the func SDC, placement parasitics, slow corner):

.. list-table::
   :header-rows: 1

   * - 
     - Clean build of b58af8a
     - a2877bf
   * - Cells placed, with taps and repair buffers
     - 61,555
     - 57,963
   * - Placement area
     - 10,988.4 um2
     - 10,660.3 um2
   * - Worst setup
     - -23.5 ps (``u_tlb_port.response_tag`` to ``squash_seq``)
     - -12.9 ps (``squash_seq`` to ``u_steer.count``)
   * - TNS, endpoints
     - -121.1 ps, 16
     - -77.3 ps, 19
   * - ``disp_credit`` worst path
     - -1.0 ps, into ``u_steer.gen_read[0].data[95]_reg``
     - +616 ps, into ``u_steer.read_valid[0]_reg``
   * - Worst path into the read data registers
     - -4.0 ps, from ``u_steer.head[3][1]``
     - +28.6 ps, from ``u_steer.head[1][0]``

3a09d8c itself has not been placed in a trial; its clean build started in
this record's session.

Not done: a store data read port fewer (the plan records 1.75 to 1.73 beats
per cycle for it), or fewer return images, since the size check passes
without them. A wider choice of flops for the inverter at D (1,589) took 53
cells more off and made wide-fanout registers such as ``head_seq`` drive
their logic straight from a x1 ``QN`` (-152.7 ps at synthesis).

# Funicular-LSU

Funicular-LSU is the precise-exception vector load-store unit of one core of a
32-core shared-virtual-memory accelerator. It takes unit-stride and strided
vector loads and stores (256-bit registers, 32-bit elements) from the issue
stage, translates them through the core's TLB, spreads their 64-byte lines over
four load-store queue banks that talk to the L1 fabric, and writes load data
back as whole registers. A history buffer keeps the old value of every register
a load overwrites, so a TLB fault, an L1 read error or an ordering violation
rolls the register file back and asks the core to refetch. The bank
(`lsu_bank`) is hardened once and placed four times beside the top
(`lsu_top`). The target is ASAP7 at 850 MHz at SS, 0.63 V, 100 C, on the kit's
SRAM release without the withdrawn `fakeram7_256x256`.

![Placed top: four banks in a column on the east edge, history buffer and PC macros in the strip to the west](runs/top_3_place.png)

**Status: not signed off.** Both levels are synthesized and placed at full
size with placed timing inside the trial-netlist goal, the testbench passes at
both levels, and the bank has been taken through clock tree, routing and GDS
to a complete `signoff run`, which fails seven checks (`runs/bank_signoff.rst`).
The top stops at its stitched placement and a first clock tree without
repair: it has no routing, GDS or full sign-off run yet. The figures below
come from commits 7d3cf25 (testbench, mutants, CI) and 9f73c1e (the bank's
sign-off run) unless a row names another run.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock | 850 MHz (1176 ps) at SS 0.63 V 100 C | bank: setup -11.8 ps at SS, hold +5.4 ps at FF, extracted, **missed** by 15 endpoints; top: timed to placement only | `runs/bank_signoff.rst` |
| Bank setup WNS at placement, SS | -59 ps at this stage, 0 at sign-off | -9.2 ps (commit 5eb1490) | `runs/ci_5eb1490.rst` |
| Top setup WNS at placement, SS (on the placed bank's views, estimate) | -59 ps at this stage, 0 at sign-off | -21.6 ps, legal placement | `runs/top_legal.rst`, run D5 |
| Sustained unit-stride throughput | at least 1.7 beats per cycle | 1.75 | `signoff run --only bench`, workload run |
| Squash bound | invalidation within 5 cycles of the fault | edge 4 (bank assertion); nothing new of a squashed operation at the ports from edge 5 | squash run |
| History read bound | 4 cycles, one restore per cycle | first restore at edge 6, no gaps | history run |
| Mutants | 26 of 30 overall, 14 of 20 in control | bank 28 of 30 and 19 of 20; top 29 of 30 and 17 of 20 | `signoff run --only mutants` on 7d3cf25's bench |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | CI, `runs/ci_751170a.rst` |
| Cells, bank (`LSU_ENTRIES` 16) | about 23,000; size check 69,000 | 31,941 at synthesis, 37,499 placed after routing | bank synthesis, `runs/bank_signoff.rst` |
| Cells, top's own logic | about 15,000; size check 45,000 | 50,324, **missed** | `runs/top_legal.rst`, run D5 |
| Cells, whole design | about 107,000 | 178,088 at synthesis (4 x 31,941 + 50,324), **missed** | |
| Utilization per partition | 56% | bank 63.1% of the core outside its macros after routing, **missed**; top 44.3% placed (cells over the core outside the banks and SRAMs) | `make check-utilization-bank`, `check-utilization-top` on the placed top of run D5's RTL |
| Channels between banks | at most 10 um | 5.03 um | `make check-channels` on the placed top |
| SLVT share | at most 35% per level | bank 6.2% routed; top 6.5% placed | `make check-slvt-bank`, `check-slvt-top` |
| Static IR drop | 2.5% (bank 1.0%, top 1.5%) | bank 0.90% (its share 1.0%); top not run | `runs/bank_signoff.rst` |
| DRC, LVS | clean | bank: no judged DRC marker, LVS one short of VDD, **missed**; top not run | `runs/bank_signoff.rst` |
| Withdrawn shape | no reference in any netlist or database | none found | `make check-withdrawn` |

## What is closed and what is open

Closed: the specification, interface and partition documents, the review
table, two Murphi models, the RTL of both levels at full size, the testbench
(12 runs, passing at both levels and with four more seeds), constraints for
both modes at both levels, placement of both levels within the trial goal,
scan stitching with a shift simulation of every chain, the run-time platform
without the withdrawn shape and its check, the four-state check, the project's
own checks (flat timing, utilization, channels, SLVT share), each seen to fail
on a bad input, and the landing checks in CI with coverage.

Open, with figures in `signoff/pending` or the runs table:

- The bank's complete sign-off run (`runs/bank_signoff.rst`) fails seven
  checks, five of them with a row in `signoff/pending`: eight router markers after
  five routing iterations, one of them a short that LVS also finds; setup
  -11.8 ps at slow on 15 endpoints; slow edges on the `scan_en` fanout tree;
  the RTL comparison, where unpacked-array registers find no partner by name;
  a constant output now listed with its reason; and the gate-level runs, which
  stopped on an assertion read before the first reset, now switched on after
  it. The last two pass in a run of `--only gatesim,structure` on the same
  layout (24 of 24 and 7 of 7), not yet in a complete run.
- The ECO stage that should clear the markers, the `scan_en` slew and the
  last setup misses (`make eco-bank`) is written but its first run had not
  finished, and the final stage does not read its database yet.
- The bank's utilization is 63.1% against 56%: its core was sized at 56% of
  the synthesized area, before the clock tree, repair and 3,600 hold buffers.
- The top's own logic is 50,324 cells against the size check's 45,000. The
  16 return images and two store data read ports are what hold the workload
  at 1.75 beats per cycle, so cutting them costs the throughput requirement.
  The whole design is 178,088 cells against the planned 107,000.
- Mutants that survive and are argued undetectable at the ports (bank 10, 20
  and 107; top 8, 92, 98 and 103) are listed as weaknesses in
  `doc/testbench.rst`.
- The top's clock tree repair, routing, GDS, full sign-off run, IR drop, DRC
  and LVS, and the flat timing across both levels, which fails until the top
  has a routed netlist and SPEF. The clock stage (trunk to the
  bank pins and delay chains for R12, `flow/lsu_top/tree.tcl`) was tried only
  on an older placement, where the top's own registers spread over 200 ps and
  global routing did not converge.
- RTL freeze is not declared.
- The workload figure, 1.75, sits close to the 1.7 floor.
- The Murphi bank model still has a separate `disp_` register and frees one
  entry per cycle, as the bank did before its last change.

## Building and testing

The test command, run by CI:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, every testbench run with four more seeds, the bank through placement
with the flow checks, the floorplan and scan target script, `signoff run
--early` at both levels, the withdrawn-shape and four-state checks, and the
bad-input case of each of the project's own checks, and ends with a count of
passed and failed steps. A clean clone of 751170a passed all 19 steps in 25
minutes (`runs/ci_751170a.rst`).

`make signoff` rebuilds both levels from a clean checkout to GDS, runs
`signoff run` at each level and every own check, and prints one line per item.
It has not been run through: the top's stages from the clock tree on do not
yet complete, and the bank alone took about four hours to GDS on 6 threads
beside other runs. `make views` gathers the hand-off set in `build/handoff`.

Other targets: `make sim` and `make sim-seeds` (all testbench runs), `make
model` (the Murphi models, outside CI), `make synth-bank place-bank
report-bank cts-bank grt-bank route-bank final-bank gds-bank views-bank`, the
same for the top, and `make check-flat-timing check-utilization
check-channels check-slvt`. Results go to `build/`. A stage is redone when the
content of its sources changes.

The project needs, as installed on the machine: `signoff` (the project's
sign-off tool), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout, rumur (Debian package) for `make model`, and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Documents

- `doc/plan.rst`: the specification (with the unit sections).
- `doc/interface.rst`: ports and registers, fully enough to verify from.
- `doc/partition.rst`: the bank's ports and rules.
- `doc/design_review.rst`: review findings and the runs that cover them.
- `doc/rebank.rst`: the hand-over note on the history buffer rebank.
- `doc/testbench.rst`, `doc/model.rst`, `doc/flow.rst`, `doc/scan.rst`.
- `runs/`: the runs table and a record of each run that decided something.

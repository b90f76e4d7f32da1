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

**Status: not signed off.** The design is at trial-netlist stage. Both levels
are synthesized and placed at full size, the testbench passes at both levels,
and the bank has reached global routing. The top misses its placed timing goal
and its size limit, the bank's mutants fall two short of the bar, and clock
tree, routing, GDS and the full sign-off run are still to come at the top.
Figures come from commit 5eb1490 (the CI run of that commit for the bench,
mutants and the bank's synthesis) unless a row names another run.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock | 850 MHz (1176 ps) at SS 0.63 V 100 C | timed to placement only | |
| Bank setup WNS at placement, SS | -59 ps at this stage, 0 at sign-off | -9.2 ps | `runs/ci_5eb1490.rst` |
| Top setup WNS at placement, SS (on the bank's placed views, estimate) | -59 ps at this stage, 0 at sign-off | -115.8 ps, **missed** | `runs/top_timing.rst`, run B |
| Sustained unit-stride throughput | at least 1.7 beats per cycle | 1.75 | `signoff run --only bench`, workload run |
| Squash bound | invalidation within 5 cycles of the fault | edge 4 (bank assertion); nothing new of a squashed operation at the ports from edge 5 | squash run |
| History read bound | 4 cycles, one restore per cycle | first restore at edge 6, no gaps | history run |
| Mutants | 26 of 30 overall, 14 of 20 in control | top passes; bank 24 of 30 overall, **missed** | CI, `signoff run --only mutants` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff run --only coverage` on 5eb1490 |
| Cells, bank (`LSU_ENTRIES` 16) | about 23,000; size check 69,000 | 31,941 | bank synthesis |
| Cells, top's own logic | about 15,000; size check 45,000 | 50,391, **missed** | `runs/ci_5eb1490.rst` |
| Cells, whole design | about 107,000 | 178,155 (4 x 31,941 + 50,391), **missed** | |
| Utilization per partition | 56% | bank core sized at 56%, 58% after placement | runs table, run 3 |
| Channels between banks | at most 10 um | 5.1 um | top floorplan, run 4 |
| SLVT share | at most 35% per level | bank 7.9%, top 9.6% at synthesis; bank 5.7% placed | `runs/ci_5eb1490.rst` |
| Static IR drop | 2.5% (bank 1.0%, top 1.5%) | not run | |
| DRC, LVS | clean | not run | |
| Withdrawn shape | no reference in any netlist or database | none found | `make check-withdrawn` |

## What is closed and what is open

Closed: the specification, interface and partition documents, the review
table, two Murphi models (both pass with the rules they forced into the
specification), the RTL of both levels at full size, the testbench (12 runs,
passing at both levels, 100% line and branch coverage), constraints for both
modes at both levels, the flow through placement at both levels, scan
stitching with a shift simulation of every chain, the run-time platform
without the withdrawn shape and its check, the four-state check, and the
landing checks in CI.

Open, with figures in `signoff/pending` or the runs table:

- The top's placed setup WNS is -115.8 ps (run B); a later RTL reached
  -50.8 ps in repair but failed legalization near the bank column (run C).
- The top's own logic is 50,391 cells against the size check's 45,000. The
  16 return images and two store data read ports are what hold the workload
  at 1.75 beats per cycle, so cutting them costs the throughput requirement.
- The whole design is 178,155 cells against the planned 107,000 (`runs/lsu_entries.rst`).
- The bank's mutants: 24 of 30 caught over all modules against 26; the six
  survivors are listed in `signoff/pending` and need tests that reach them.
- The workload figure, 1.75, sits close to the 1.7 floor.
- Clock tree, routing, GDS, views from the routed bank, the flat-timing
  script, IR drop, DRC, LVS and the full `signoff run` at both levels. The bank
  has a clock tree and routes globally with no overflow at +0.6 ps setup and
  +10.0 ps hold (`runs/bank_routing.rst`); its detailed routing had not
  finished, and its registers on port paths spread over 150 ps of clock
  arrival at slow, far over the sign-off limit.
- The Murphi bank model still has a separate `disp_` register and frees one
  entry per cycle, as the bank did before its last change.

## Building and testing

The test command, run by CI:

    make ci

It runs `signoff run --only lock,design,bench,mutants` at both levels, the
bank through placement with the flow checks, the floorplan and scan target
script, `signoff run --early` at both levels, the withdrawn-shape check and the
four-state check, each with its failing case, and ends with a count of passed
and failed steps.

Other targets: `make sim` (all testbench runs), `make model` (the Murphi
models, outside CI), `make synth-bank place-bank report-bank`, the same for the
top, and `make views-bank`. Results go to `build/`.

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

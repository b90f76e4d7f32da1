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

**Status: not signed off.** The design is at trial-netlist stage: both levels
are synthesized and placed, the testbench passes at both levels, and clock
tree, routing, GDS and the full sign-off run are still to come. Figures below
are from commit FIGURES_COMMIT unless a row says otherwise.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock | 850 MHz (1176 ps) | placement only, see below | |
| Bank setup WNS at placement, SS | at least -59 ps at this stage, 0 at sign-off | BANK_WNS | BANK_RUN |
| Top setup WNS at placement, SS (on the bank's placed views, estimate) | at least -59 ps at this stage, 0 at sign-off | TOP_WNS | TOP_RUN |
| Sustained unit-stride throughput | at least 1.7 beats per cycle | BPC | `signoff run --only bench`, workload run |
| Squash bound | invalidation within 5 cycles of the fault | edge 4 (assertion), nothing new at the ports from edge 5 | squash run |
| History read bound | 4 cycles, one restore per cycle | first restore at edge 6, no gaps | history run |
| Cells, bank | about 23,000 (limit 69,000 in the size check) | BANK_CELLS at `LSU_ENTRIES` 16 | bank synthesis |
| Cells, top's own logic | about 15,000 (limit 45,000 in the size check) | TOP_CELLS | top synthesis |
| Cells, whole design | about 107,000 | TOTAL_CELLS | |
| Utilization per partition | 56% | core sized at 56%, BANK_UTIL after placement | bank placement |
| Channels between banks | at most 10 um | 5.1 um | top floorplan |
| SLVT share | at most 35% per level | BANK_SLVT (bank), TOP_SLVT (top) | placement |
| Static IR drop | 2.5% (bank 1.0%, top 1.5%) | not run | |
| DRC, LVS | clean | not run | |
| Withdrawn shape | no reference in any netlist or database | none found | `make check-withdrawn` |

## What is closed and what is open

Closed: the specification and interface documents, the review table, two
Murphi models, the RTL of both levels at full size, the testbench (12 runs,
passing at both levels), constraints for both modes at both levels, the flow
through placement at both levels, the run-time platform without the withdrawn
shape and its check, the four-state check, and the landing checks in CI.

Open, each with its figure in `signoff/pending` or the runs table:

OPEN_LIST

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

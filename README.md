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

![Routed top of run F1: four banks in a column on the east edge, the history buffer and PC macros in the strip to the west](runs/top_final.png)

**Status: not signed off.** Both levels are routed and streamed to GDS and
have a complete, recorded `signoff run`. The bank (run 11) is routed without
markers and its run passes 25 checks, with two open: the RTL comparison and
slew (`runs/bank_run11.rst`). The top (run F1, `runs/top_route.rst`) is a
first pass: it was routed from global routes at -138.8 ps of setup, against
the flow's own -20 ps rule, and for one router iteration only, so that every
failure would be known in this session. Its run fails slack, slew, routing,
LVS, IR drop and more, each with a row in `signoff/pending`. The figures
below come from commits 54b7e41 (bank run 11 and its sign-off run), 57d8db2
(top run F1 and its sign-off run, on netlists synthesized before da57fe8),
7d3cf25 (testbench, mutants) and da57fe8 (CI, `runs/ci_da57fe8.rst`) unless a
row names another run. Commit da57fe8 changes synthesis and the bank's
outline for the next build, which has not been run.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock, bank | 850 MHz (1176 ps) at SS 0.63 V 100 C | setup +0.5 ps at SS, hold +3.5 ps at FF, extracted, both modes | `runs/bank_run11.rst` |
| Clock, top | the same | setup -187.2 ps at SS on 977 endpoints, hold -30.6 ps at FF on 297, extracted, **missed** (estimate: bank views and typical SRAM models) | `runs/top_route.rst`, run F1 |
| Flat timing, both levels | setup and hold met in both modes at slow and fast | func slow setup -204.9 ps; func and shift fast hold -24.1 ps; shift slow met, **missed** | `make check-flat-timing`, run F1 with bank run 11 |
| Sustained unit-stride throughput | at least 1.7 beats per cycle | 1.75 | bank sign-off run, workload run |
| Squash bound | invalidation within 5 cycles of the fault | edge 4 (bank assertion); nothing new of a squashed operation at the ports from edge 5 | squash run |
| History read bound | 4 cycles, one restore per cycle | first restore at edge 6, no gaps | history run |
| Mutants | 26 of 30 overall, 14 of 20 in control | bank 28 of 30 and 19 of 20; top 29 of 30 and 17 of 20 | `signoff run --only mutants` on 7d3cf25's bench |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | CI, `runs/ci_da57fe8.rst` |
| Cells, bank (`LSU_ENTRIES` 16) | about 23,000; size check 69,000 | 31,941 at synthesis, 37,630 routed | `runs/bank_run11.rst` |
| Cells, top's own logic | about 15,000; size check 45,000 | 45,773 at synthesis as the size check counts (50,324 in all), **missed**; 69,198 after global routing | `signoff/pending` |
| Cells, whole design | about 107,000 | 178,088 at synthesis (4 x 31,941 + 50,324), **missed** | |
| Utilization per partition | at most 56% | bank 63.2% of the core outside its macros after routing, **missed**; top 52.2% after global routing | `make check-utilization-bank`, run 11; `check-utilization-top` on run F1 |
| Channels between banks | at most 10 um | 5.03 um | `make check-channels` on run F1 |
| SLVT share | at most 35% per level | bank 6.8% routed; top 10.4% after global routing | `make check-slvt-bank` (run 11), `check-slvt-top` (run F1) |
| Static IR drop | 2.5% (bank 1.0%, top 1.5%) | bank 0.90% on VDD, 0.86% on VSS, 25.0 mW; top 4.69% on VDD, 3.71% on VSS at a PC macro, **missed** | `runs/bank_run11.rst`, `runs/top_route.rst` |
| DRC, LVS | clean | bank: no router marker, DRC on 36 of 120 windows and LVS pass; top: 41,537 router markers, 2,222 shorts at LVS, **missed** | `runs/bank_run11.rst`, `runs/top_route.rst` |
| Slew, capacitance, fanout | within the Liberty limits | bank: 297 pins over 320 ps at SS, worst 489 ps; top: 1,435 pins, worst 1.83 ns on the `scan_en` tree, **missed** | `runs/bank_run11.rst`, `runs/top_route.rst` |
| Withdrawn shape | no reference in any netlist or database | none found | `make check-withdrawn` |

## RTL freeze

The RTL is frozen at commit 54b7e41. From here an RTL change needs a reason
from a report, a review finding or a failing test, named in its commit. The
outlines at freeze:

| Level | Die (um) | Area (um2) | Note |
|---|---|---|---|
| `lsu_bank`, as routed in run 11 | 141.21 x 78.30 | 11,057 | 63.2% of the core outside the macros |
| `lsu_bank`, at 56% | 149.09 x 82.62 | 12,318 | the next build's floorplan (commit da57fe8): 5,083 um2 of synthesized cells grown by 1.185 to their routed area in run 11, over the core outside the macros; CI placed it (`runs/ci_da57fe8.rst`) |
| `lsu_top`, run F1 | 219.08 x 332.91 | 72,933 | on the run-11 bank outline |
| `lsu_top`, with the bank at 56% | about 223.5 x 350.5 | about 78,300 | the top floorplan script's sizing worked through by hand for that bank, not yet built |

The changes that the top's global-route report calls for are listed at the
end of `runs/top_route.rst`. Three of them are RTL changes (the squash
select register, the return bypass and the bank's fault pins) and carry that
report as their reason.

## What is closed and what is open

Closed: the specification, interface and partition documents, the review
table, two Murphi models, the RTL of both levels at full size, the testbench
(12 runs, passing at both levels and with four more seeds), constraints for
both modes at both levels, scan stitching with a shift simulation of every
chain, the run-time platform without the withdrawn shape and its check, the
four-state check, the project's own checks (flat timing, utilization,
channels, SLVT share), each seen to fail on a bad input, the landing checks in
CI with coverage, and the bank through routing, GDS and views with a complete
sign-off run.

Open, with figures in `signoff/pending` or the runs table:

- The bank's slew check: 297 pins over 320 ps at SS after extraction, the
  worst a register's data pin (489 ps) and the upper levels of the `scan_en`
  fanout tree (457 ps at every corner, a wire whose RC sets the slew). Repair
  on global routes did not see them.
- The RTL comparison at both levels: synthesis packed the queues' flag arrays,
  so their flops lost their RTL names. Commit da57fe8 fixes synthesis, and a
  trial run of the check passed at both levels on netlists synthesized with
  it, but no layout has been built from it yet.
- The bank's utilization is 63.2% against 56%. The next build sizes the core
  for the routed cells (commit da57fe8), which makes the bank 149.09 x 82.62 um
  and the top taller with it.
- The bank's ECO stage crashed in the router (`runs/bank_eco.rst`); its
  edits moved into global routing.
- The top (run F1) is a first pass, each miss with a row in
  `signoff/pending`: setup -187.2 ps at SS after extraction (the register-file
  inputs over-repaired for hold, the squash and return paths from the banks),
  hold -30.6 ps at FF, 41,537 router markers after one iteration and 2,222
  shorts at LVS, slew up to 1.83 ns on its `scan_en` tree, IR drop of 4.69%
  at a PC macro, and a bank abstract that changed under it (laid out on bank
  run 10's, signed off with run 11's). The fixes the reports call for are
  listed at the end of `runs/top_route.rst`; none has been run.
- Flat timing across both levels fails in three of four mode and corner runs
  (func slow setup -204.9 ps, fast hold -24.1 ps).
- The top's equivalence check found the banks' `scan_in` pins rewired by
  stitching in run F1. `[[inserted]]` now holds those instance pins low in
  the functional comparison (a bank reads them only in shift), and a trial
  of the check on run F1's layout passed its macro-input item with that
  setting. No new top layout has been judged yet, so the row stays open.
- The bank's own sign-off reads its registers at 336.7 ps from `clk` at slow,
  but that figure carries the BUFx4 driving cell of the bank's SDC (31 ps to
  the first tree buffer, 63 ps of slew). Timed from the pin with a BUFx12
  beside it, as the top's trunk has, the mean is 297.6 ps, and 298.2 ps with
  no driving cell, so the top's run F1 (295.5 ps, the Liberty view's
  midpoint) was within 3 ps. The views stage now writes the measured mean.
- The top's own logic is 45,773 cells against the size check's 45,000. The
  16 return images and two store data read ports are what hold the workload
  at 1.75 beats per cycle, so cutting them costs the throughput requirement.
  The whole design is 178,088 cells against the planned 107,000.
- Mutants that survive and are argued undetectable at the ports (bank 10, 20
  and 107; top 8, 92, 98 and 103) are listed as weaknesses in
  `doc/testbench.rst`.
- `make signoff` has not been run through from a clean checkout.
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
passed and failed steps. A clean clone of da57fe8 passed all 19 steps in 18
minutes (`runs/ci_da57fe8.rst`).

`make signoff` rebuilds both levels from a clean checkout to GDS, runs
`signoff run` at each level and every own check, and prints one line per item.
It has not been run through from a clean checkout. Stage by stage in this
project's runs, beside other work: the bank took about four hours from
synthesis to GDS on 6 threads (run 10; run 11's global and detailed routing
took 2 hours), and the top about 3 hours from placement to global routing on
8 threads (run F1), with its detailed routing longer than the bank's. `make views` gathers the hand-off set in `build/handoff`.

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

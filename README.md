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

![Top of 51da0bc, routed: four banks in a column on the east edge, the history buffer and PC macros in the strip to the west](runs/top_51da0bc_final.png)

**Status: not signed off.** The bank is signed off: the clean builds of
commits 768b80e (bank run 12, `runs/bank_run12.rst`), f3033c8, b58af8a,
12c7c11, b76b95b and 0a21ac7, the last four built from an empty folder, each
end their `signoff run signoff/lsu_bank.toml` in `SIGNOFF PASS` with the same
timing (setup +6.0 ps, hold +7.8 ps); the run on 0a21ac7's bank
(`runs/release_0a21ac7.rst`) recorded the bench figures of the restored
workload. The top is not signed off. Commit 9b4c8a3 mended three faults of
the top's RTL (AXI4-Lite readies in core reset, the write-error record under
a stream of errors, counter writes with clear strobes), each with a
testbench case that fails on the RTL before it; f48fe5c and 51da0bc then
folded the write-error holders of `base_seq` into one register and took
the bank choice off the compares, and f3015a3 balances the banks' clock on
the midpoint of early and late arrivals. The top of 51da0bc, routed without
the ECO stage and with the rect-only patch stage (e189b45) that cut one
router patch rectangle back by 1 nm (`runs/release_51da0bc.rst`), ends its
`signoff run signoff/lsu_top.toml --record` in `SIGNOFF OPEN` (25 passed;
open: slack, electrical, goals), run at 1c429ce and again at 448b2d1 on
that build after the bank's own run on it ended in `SIGNOFF PASS` (27
passed). The first
recorded run on it failed clocks and levels, on a pending row for the clock
slew, which is met, and on a bank report made before `rtl/lsu_squash.v`
changed; both are mended. The top misses setup by 26.3 ps at SS on 85 endpoints, the worst on
a path out of the banks (`u_bank3/checked_seq[0]` into
`refetch_head_seq[6]`), hold by 7.7 ps at FF on 15 (worst a scan link in
`u_steer`) and the slew limit on 13 pins. The worst path through the banks'
write-error pins went from -62.5 ps to +10.3 ps; from `werr_seq` it is
44 ps longer in the top's synthesis netlist than on 8e81df6, with seven
holders, which is listed below. Global routing still sees the banks' clock early
against the top's registers, so its repair takes the paths out of the
banks for met. The ECO stage, which repairs on extracted wires before the
top's final stage (`doc/flow.rst`), has not yet run to its end on a routed
top: on 51da0bc its edits reached +7.7 ps of setup and +3.0 ps of hold on
the extracted wires, but its routing pass left M1 and M2 spacing markers
that did not clear and was stopped (`runs/release_51da0bc_eco.rst`). The
sustained throughput misses its target on the restored workload mix (1.62
against 1.7 beats per cycle).
Figures in the table name their runs; those without a run named come from
the clean build of f3033c8.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock, bank | 850 MHz (1176 ps) at SS 0.63 V 100 C | setup +6.0 ps at SS, hold +7.8 ps at FF, extracted, both modes | `runs/bank_run12.rst` |
| Clock, top | the same | 51da0bc routed, without the ECO stage, with the rect-only patch stage: setup -26.3 ps at SS on 85 of 31,256 endpoints (worst `u_bank3/checked_seq[0]` to `refetch_head_seq[6]_reg`, a path out of a bank), hold -7.7 ps at FF on 15 (worst `restore_valid_reg` to a scan input in `u_steer`), clock slew 48.4 ps against 60 ps, **missed** | `runs/release_51da0bc.rst` |
| Flat timing, both levels | setup and hold met in both modes at slow and fast | func slow setup -40.9 ps (TNS -1,243.1 ps, from `u_bank3/checked_seq[0]_reg` into `refetch_head_seq[6]_reg`), func fast hold -7.7 ps (`restore_valid_reg` to a scan input in `u_steer`); both shift runs pass, **missed** | `make check-flat-timing` on 51da0bc routed without the ECO stage |
| Sustained unit-stride throughput | at least 1.7 beats per cycle | 1.62 on equal shares of loads and stores and of bases that are and are not a multiple of 16 bytes, **missed**: a three-beat operation holds the expansion register for two cycles, which bounds the mix at 1.67 | workload run on the RTL of 9b4c8a3 |
| Squash bound | invalidation within 5 cycles of the fault | edge 4 (bank assertion); nothing new of a squashed operation at the ports from edge 5 | squash run |
| History read bound | 4 cycles, one restore per cycle | first restore at edge 6, then one per cycle; each replacement of F holds the restore for one cycle | history run |
| Mutants | 26 of 30 overall, 14 of 20 in control | bank 28 of 30 and 19 of 20; top 29 of 30 and 17 of 20 | `signoff run --only mutants` on 7d3cf25's bench |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | CI, `runs/ci_3fb8fd5.rst` |
| Cells, bank (`LSU_ENTRIES` 16) | about 23,000; size check 69,000 | 31,298 at synthesis, 36,783 routed | `runs/bank_run12.rst` |
| Cells, top's own logic | about 15,000; size check 45,000 | 44,504 at synthesis as the size check counts (45,699 on f3033c8) | `signoff run --only size` on the synthesis of 3a09d8c, `runs/top_size_steer.rst` |
| Cells, whole design | about 107,000 | 174,631 at synthesis (4 x 31,298 + 49,439), **missed** | bank run 12, top synthesis of 51da0bc |
| Utilization per partition | at most 56% | bank 55.8% of the core outside its macros after routing; top 37.1% on the routed 51da0bc, whose strip is sized for about 48% of its rows to carry its wire | `make check-utilization-bank` and `check-utilization-top` on 51da0bc |
| Channels between banks | at most 10 um | 5.12 um | `make check-channels` on 51da0bc |
| SLVT share | at most 35% per level | bank 7.0% routed; top 7.1% routed | `make check-slvt-bank` and `check-slvt-top` on 51da0bc |
| Static IR drop | 2.5% (bank 1.0%, top 1.5%) | bank 0.79% on VDD, 0.83% on VSS, 24.7 mW; top 1.40% worst (b58af8a, b76b95b, 0f2a05b and 51da0bc, the grid's limited via stacks) | `runs/bank_run12.rst`, `runs/release_51da0bc.rst` |
| DRC, LVS | clean | bank: no router marker, DRC and LVS pass; top of 51da0bc: three Rect Only router markers after 12 iterations, cut by the rect-only patch stage, then sign-off's routing and LVS items pass, and its deck found no judged marker on the 180 of 900 windows it ran (the rest of the die not checked); earlier tops failed on the clock trunk's double width (f3033c8) and a short at a bank pin (b58af8a) | `runs/bank_run12.rst`, `runs/release_51da0bc.rst` |
| Slew, capacitance, fanout | within the Liberty limits | bank: none over at any corner; top of 51da0bc without the ECO stage: 13 pins over the slew limit at SS, worst 364 ps (11 pins, worst 334.5 ps on 0f2a05b), capacitance within its limits, **missed** | `runs/bank_run12.rst`, `runs/release_51da0bc.rst` |
| Withdrawn shape | no reference in any netlist or database | none found | `make check-withdrawn` |

## RTL freeze

The RTL is frozen at commit 54b7e41. From here an RTL change needs a reason
from a report, a review finding or a failing test, named in its commit. The
outlines at freeze:

| Level | Die (um) | Area (um2) | Note |
|---|---|---|---|
| `lsu_bank`, as routed in run 11 | 141.21 x 78.30 | 11,057 | 63.2% of the core outside the macros |
| `lsu_bank`, at 56%, routed in run 12 | 149.09 x 82.62 | 12,318 | 5,083 um2 of synthesized cells grown by 1.185 to their routed area, over the core outside the macros; 55.8% after routing |
| `lsu_top`, run F1 | 219.08 x 332.91 | 72,933 | on the run-11 bank outline, strip sized for the synthesized cells |
| `lsu_top`, on the 56% bank | 231.01 x 350.46 | 80,960 | strip of 71.55 um sized for 1.32 times the synthesized cells at 56% (commit 0a47cfb); globally routed in the clean build of 63283c8, stalled in detailed routing |
| `lsu_top`, strip for its wire | 246.13 x 350.46 | 86,260 | strip of 86.67 um sized for 1.32 times the synthesized cells at 45% (commit 55caebf); globally routed in the clean build of 43cbcd5 |

One RTL change came after the freeze, with a report line as its reason: the
squash address register loads an edge after the select (top run F1, -96 ps
from the banks' `fault_seq` into `u_squash.squash_addr`). The bank's fault
and return outputs moved to the pins through their budget, a constraint
change with the same report as its reason. The return bypass that
`runs/top_route.rst` also names was not changed: the workload's 1.62 beats
per cycle sit close to the 1.67 that the expansion register allows for its
mix, and the faster `ret_seq` pins address the same path. Two more followed. The steering read port chooses its bank without the
banks' `disp_credit` (commit 9f9223e), the worst path of the routed top on
the clean build of f3033c8 at -75.6 ps. The return ports read the buffer
heads through one shared select per bank (commit a2877bf), with the size
check missed and 3,781 synthesized cells in front of the image words as its
reason. Commit 9b4c8a3 mended three functional faults, each with a
testbench case that fails before it as its reason: the AXI4-Lite readies
also take the `rst_n` pin, the PC read of a write error keeps its own
sequence number and bank, and the counters keep counting in the bytes whose
strobe is clear. That read in flight had become an eighth holder of
`base_seq`, on the path from the banks' write-error pins, the worst setup
path of the routed 0f2a05b (-62.5 ps): f48fe5c folds the pending and reading
errors into one holder, `werr_hold`, and 51da0bc compares the inputs' error
for each bank and chooses the result by bank beside the compares. Top
synthesis, SS, no wires: 584.2 ps from `werr_valid` and 858.4 ps from
`werr_seq` into `base_seq`, against 891.6 and 814.5 ps on 8e81df6 with
seven holders (`runs/release_51da0bc.rst`).

## What is closed and what is open

Closed: the specification, interface and partition documents, the review
table, two Murphi models, the RTL of both levels at full size, the testbench
(12 runs, passing at both levels and with four more seeds), constraints for
both modes at both levels, scan stitching with a shift simulation of every
chain, the run-time platform without the withdrawn shape and its check, the
four-state check, the project's own checks (flat timing, utilization,
channels, SLVT share, hand-off SDC), each seen to fail on a bad input, the
landing checks in CI with coverage, and the bank: built from a clean checkout
through routing, GDS and views, signed off (bank run 12, and again on
0a21ac7 and beside the tops of 0f2a05b and 51da0bc), with its static
hand-off SDC checked. The top of 51da0bc is routed, with the rect-only
patch stage after detailed routing; it passes sign-off's routing, LVS, DRC
(on the windows its deck ran), IR, clocks, levels and equivalence items, and its
static hand-off SDC of both modes at three corners passes the same check;
its timing and slew are open.

Open, with figures in `signoff/pending` or the runs table:

- The top's timing at the bank boundary. On the routed top of 51da0bc
  without the ECO stage, setup misses by up to 26.3 ps at SS on 85
  endpoints, the worst on paths out of the banks (`u_bank3/checked_seq[0]`
  into `refetch_head_seq[6]`; the bank pin drives 34 fF with a 170 ps
  slew), and hold by 7.7 ps at FF on 15, scan links among them. The worst
  paths of 52 of the 85 start at one register,
  `u_return.head_place[3][1]_reg`, and end at clock-gate enables in
  `u_return` (-25.2 ps at worst), and 12 at `u_steer.head` registers. The clock stage now balances the banks on the midpoint of
  early and late arrivals (f3015a3); extracted, the banks' registers came
  22.7 ps (slow) and 5.7 ps (fast) before the top's, where they were 14.7
  and 19 ps after them on 0f2a05b. Global routes still time the banks'
  trunk early and the register tree late (about 60 ps between the two on
  0f2a05b), so the repair on global routes takes the paths out of the banks
  for met; mending that is the next step (`runs/release_0f2a05b.rst`); the
  gate before detailed routing is -50 ps at the top for it (0f2a05b).
- The path from the banks' `werr_seq` pins into `base_seq` is 44 ps longer
  in the top's synthesis netlist than on 8e81df6 (858.4 against 814.5 ps),
  though 14.5 ps shorter in `lsu_squash` synthesized alone (630.3 against
  644.8 ps), and 80 ps longer on the routed top than on 0f2a05b, where it
  meets (+10.3 ps): each pin now starts twelve compares. The path from
  `werr_valid` is 307 ps shorter in the top's netlist
  (`runs/release_51da0bc.rst`).
- The rect-only patch stage (`make patch-top`) stands in for the router
  where it leaves a patch rectangle a nanometre or two out of a wide wire;
  it ran on one rectangle of 51da0bc. A bare `drt::check_drc` around it
  reported no Rect Only marker before or after, so only sign-off's routing
  check saw its effect.
- The ECO stage has not run to its end on a routed top. On the routed top
  of 51da0bc its edits (278 cells added, 99 resized) took setup from
  -26.3 ps to +7.7 ps and hold from -7.7 ps to +3.0 ps on the extracted
  wires, the new nets estimated. Its routing pass read 9,945 markers after
  its first iteration and stopped in its third on DRT-1231 at two
  scan-enable pins that the edits did not touch; the second pass, then run
  in the same session, routed the whole block again, and about 1,590 M1 and
  2,400 M2 metal spacing markers stayed through both passes, where the full
  routing clears them by its fourth iteration. The pass was stopped after
  3 h 16 min. A routing pass over the bank's finished routes with no edit
  makes the same kind (1,348 markers, M1 and M2 spacing, nearly all between
  clock nets and power rails), so the router makes them on its own routes
  read back; how to avoid them is open (`runs/release_51da0bc_eco.rst`). A pass stopped by DRT-1231 now starts
  again in a session of its own (1c429ce); that path has run only against a
  mocked router. On 12c7c11 the second pass likewise met 32,856 markers
  after its first iteration. A trial of wider margins on global routes (40 ps setup,
  12 ps hold) took 95 minutes and 4,635 hold buffers before it was stopped,
  and is no substitute.
- A build from an empty folder through the top's sign-off run takes about
  7 hours without the ECO stage (`runs/release_b76b95b.rst`).
- The whole design is about 174,200 cells against the planned 107,000. The
  top's own logic, 44,504 cells at synthesis of 3a09d8c (commits 4578f56 to
  a2877bf, less the inverter-at-D mapping that sign-off's `rtl` check
  rejected, `runs/top_size_steer.rst`), is within the size check's 45,000.
  The 16 return images and two store data read ports serve the throughput
  requirement, so cutting them costs throughput that is already short.
- `runs/signoff.csv` holds the figures of the last `--record` runs: the
  top's of 51da0bc without the ECO stage (139.25 mW with the banks' own
  runs, 787,279 um of wire) and the bank's of 0a21ac7.
- The chains are stitched by location alone. 8,721 of the 9,559 scan links
  with less than 18 ps of hold slack at FF on 3a09d8c join flops clocked
  within 10 ps of each other, so a chain order by clock leaf would save
  few hold buffers (`runs/top_hold_buffers.rst`).
- The bank's ECO stage (`make eco-bank`) is not part of `make signoff`; the
  bank's final stage reads its routed database.
- Mutants that survive and are argued undetectable at the ports (bank 10, 20
  and 107; top 8, 92, 98 and 103) are listed as weaknesses in
  `doc/testbench.rst`.
- The Murphi bank model finds that a merge slot completing in the kill cycle
  loads a return beat of a squashed load at edge 5, against the bank plan's
  rule of nothing new of a squashed operation from edge 5. The top drops the
  beat, since its refetch comes at edge 6 (`doc/model.rst`). The RTL was not
  changed.
- Throughput: the workload run, with equal shares of loads and stores and
  of bases that are and are not a multiple of 16 bytes, gives 1.62 beats per
  cycle against 1.7 (9b4c8a3). The front end's expansion register hands out
  at most two beats per cycle, so a three-beat operation holds it for two
  cycles and the even mix is bounded at 1.67 (`doc/plan.rst`, Throughput).
  Meeting the target needs a front end that hands out the third beat with
  the next operation's beats; no such change has been tried.

## Building and testing

The test command, run by CI:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, every testbench run with four more seeds, the bank through placement
with the flow checks, the floorplan and scan target script, `signoff run
--early` at both levels, the withdrawn-shape and four-state checks, and the
bad-input case of each of the project's own checks, and ends with a count of
passed and failed steps. Clean clones of 3fb8fd5 and 2efe7cc passed all 19
steps in 26 minutes each beside other runs (`runs/ci_3fb8fd5.rst`); one of
da57fe8 took 18 on a quieter machine, and one of 0a21ac7 took 29 beside the
bank's detailed routing; ones of 617d690 and 1c429ce took 25 and 24 beside
the top's sign-off runs (`runs/release_51da0bc.rst`).

`make signoff` rebuilds both levels from a clean checkout to GDS, runs
`signoff run` at each level and every own check, and prints one line per item.
On the clean build of f3033c8 it ran to its end at both levels for the first
time (`runs/release_f3033c8.rst`), with the bank's and the top's stages up to
global routing carried over from 43cbcd5: the top's detailed routing took 3 h,
its final stage, GDS and sign-off run 44 minutes more. From an empty build
folder, on a clean clone moved to b58af8a before the top's stages
(`runs/release_b58af8a.rst`, `THREADS=12`), the bank took 2 h 24 min from
synthesis to its views (102 minutes of it in detailed routing), and the top
took 80 minutes from synthesis through its clock stage. On the clean build
of 12c7c11 (`runs/release_12c7c11.rst`) the bank took 87 minutes from an empty
folder to its views on 10 threads (64 of them in detailed routing), and the
top 85 minutes from synthesis through global routing and 2 h 30 min in
detailed routing on 14 threads (4 h 12 min on 3a09d8c). The clean build of
b76b95b (`runs/release_b76b95b.rst`, 14 threads) ran from an empty folder
to the top's GDS in about 4 h 40 min without the top's ECO stage: the bank to its
views in 84 minutes (52 in detailed routing), the top to global routing in
64 and its detailed routing in 2 h 12 min. The top's sign-off run took about
an hour and a half more (`-j 10`). With the ECO stage, whose routing pass
took as long as the first detailed routing on 12c7c11, the total exceeds
eight hours. On 51da0bc the top took 3 h 3 min from synthesis to its GDS
(1 h 56 min of it in detailed routing) and its sign-off run 57 minutes
(`runs/release_51da0bc.rst`). The ECO stage's routing on that top ran
3 h 16 min without converging (`runs/release_51da0bc_eco.rst`).
`make signoff` includes the top's ECO stage;
the checks alone, without it, run with `FINAL_INPUT_lsu_top=5_3_patch
SIGNOFF_LEVELS=` and `SIGNOFF_TOP_STAGES` set to the top's stages with
`patch-top` in place of `eco-top`.
A stopped
build resumes from the build folder's finished stages, since each stage is
redone only when its sources' content changes.
`make views` gathers the hand-off set in `build/handoff`, with a static SDC
for each level, mode and corner written from the final databases (`make
handoff-sdc`); `make check-handoff-sdc` reads each alone and compares its
worst slacks with those of the project's SDC, and `make
test-check-handoff-sdc` sees the check reject two spoiled files.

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

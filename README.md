# DMVR: decoder-side motion vector refinement unit

`dmvr` refines both motion vectors of each bi-predicted block of up to 32x32 luma samples in an 8K60 video decoder and returns one refined record per 16x16 subblock. It runs a block-level bilateral search, a subblock bilateral search and template matching, each a cross walk in one-sample steps with an error-surface fit to 1/16 sample. It is one flat hardened block on ASAP7 at 1.06 GHz (943 ps), with about 46,000 standard cells and nine SRAM macros, and it has four valid/ready ports on its west edge.

<img src="runs/signoff-2.png" width="320" alt="Routed layout: the window macros in two columns facing the spine, the template macro and the pins on the west edge">

The frozen design is **signed off**: the whole run `signoff-2` on commit f786938 ended in SIGNOFF PASS, and `make checks` passed on the same build. The late kit ECO is **not signed off**: its run passed 28 checks, and its `frozen` check stops on a layout that the ECO left unchanged (see Open items). The figures below come from commit f786938 unless the row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, func, SS 0.63 V 100 C, 5% OCV | >= 0 at 943 ps | +81.3 ps | signoff-2 |
| Hold slack, func, FF | >= 0 | +12.1 ps | signoff-2 |
| Setup and hold, scan shift at 10 ns | >= 0 | +9,138 ps and +12.1 ps | signoff-2 |
| Port budgets (380 ps samples and vectors, 470 ps commands) | as specified | sdc check passed | signoff-2 |
| Cycles per 32x32 block, slowest configuration | <= 3,500 | 2,530 | signoff-2, bench workload |
| Search loop, final cost to next row out of the macro | <= 4 cycles | 4 cycles, held by an assertion in every bench run | `make bench` |
| Standard cells | about 50,000 | 46,295 synthesized | freeze |
| Outline | 1.25:1, long edge west | core 174.69 x 218.43 um (1.2504) | freeze |
| Utilization at the floorplan | 52% | 51.97% | freeze |
| SLVT share | <= 28% of cells | 12.6% | signoff-2 build, `make checks` |
| Static IR drop per rail | <= 3% | 2.03% (estimate: typical-only macro power) | pdn-1 |
| Signal layers M1 to M7, pins on M4 and M6, supply on M8 and M9 | as specified | routing and floorplan checks passed | signoff-2, `make checks` |
| DRC (no class beyond a stock block's) | none | passed (83 of 414 windows) | signoff-2 |
| LVS | clean | passed | signoff-2 |
| Late kit: banned instances | 0 | 0 | eco-1 |
| Late kit: setup and hold at +10% capacitance | >= 0 | +78.4 ps and +12.1 ps | eco-1 |
| Late kit: instances changed, added, removed | counted | 0, 0, 0 | eco-1 |

Power on the workload is 66.3 mW at TT (estimate: typical-only macro views plus the specification's figures, signoff-2).

## What is closed and what is open

Closed: the specification and interface (`doc/`), the reference model and cases (`model/`, `tests/cases/`), the RTL (`rtl/`, frozen at 2473f7d), the self-checking testbench (`tb/`, 11 runs), constraints for both modes, the flow from synthesis to GDS, the whole sign-off of the frozen design, and the late kit ECO's timing and banned-cell results.

Open, each listed in `signoff/pending` where it has a key:

- The ECO's sign-off stops at its `frozen` check, because the ECO changed nothing and its layout is the signed one. This is listed as a fault of the command, and `make eco-check` stands in. The ECO run is not yet recorded in `runs/signoff.csv`.
- Two mutants survive the testbench (an inverted y-axis fit result and a template beat count that never reads zero). No run yet tells them apart.
- Routing does not repeat exactly between two builds of the same commit (clock skew 23.6 and 24.4 ps), although every stage up to the clock tree does.
- `COLUMNS` is built for 32 lanes only; the specification's range of 16 to 32 is not built at 16.

## Using it

You need the installed tools named in `tools/README.rst` (synthesis, place and route, simulation, equivalence) and the `signoff` command, which is the project's sign-off. The flow reads the ASAP7 kit from `$FLOW_HOME/platforms/asap7` through the variables in `flow/kit.mk`.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: model tests, sign-off's function checks with coverage and mutants, the flow through detailed placement with equivalence and the early sign-off run, and the floorplan check |
| `make bench` | Every testbench run on the RTL |
| `make synth`, `make layout`, `make route` | Synthesis, floorplan to detailed placement, clock tree to GDS |
| `make checks` | The project's own checks: scan shift through every chain, the four-state reset run, the targets that sign-off does not measure |
| `make signoff` | The whole sign-off run, then `make checks` |
| `make handoff` | GDS, LEF, timing models, netlist, parasitics, constraints and pin order in `build/handoff/` |

Make `build/` a link to a folder outside the checkout before the first run; every result is rebuilt from the committed files.

## Documents

- `doc/specification.rst`: function, units, pipeline, memories, clocks, floorplan and power
- `doc/interface.rst`: ports, command words, sample streams, records, reset
- `doc/integration.rst`: hand-off views, pin order, timing, reset, scan and power for the block's users
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/README.rst`: the table of runs, with a record of each

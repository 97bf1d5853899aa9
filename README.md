# DMVR: decoder-side motion vector refinement unit

`dmvr` refines both motion vectors of each bi-predicted block of up to 32x32 luma samples in an 8K60 video decoder and returns one refined record per 16x16 subblock. It runs a block-level bilateral search, a subblock bilateral search and template matching, each a cross walk in one-sample steps with an error-surface fit to 1/16 sample. It is one flat hardened block on ASAP7 at 1.06 GHz (943 ps), with about 46,000 standard cells and nine SRAM macros, and it has four valid/ready ports on its west edge.

<img src="runs/place-2.png" width="320" alt="Placed layout: the window macros in two columns facing the spine, the template macro and the pins on the west edge">

The design is **not signed off**: the last whole sign-off run ended in SIGNOFF FAIL on the static IR drop and on two rules of the DRC deck at the power grid's vias (see Open items). The figures below come from commit dc140b5 (run `signoff-1`) unless the row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, func, SS 0.63 V 100 C, 5% OCV | >= 0 at 943 ps | +36.1 ps | signoff-1 |
| Hold slack, func, FF | >= 0 | +10.6 ps | signoff-1 |
| Setup and hold, scan shift at 10 ns | >= 0 | +9,093 ps and +10.6 ps | signoff-1 |
| Port budgets (380 ps samples and vectors, 470 ps commands) | as specified | sdc check passed | signoff-1 |
| Cycles per 32x32 block, slowest configuration | <= 3,500 | 2,530 (2,519 at dc140b5) | `make bench`, workload |
| Search loop, final cost to next row out of the macro | <= 4 cycles | 4 cycles, held by an assertion in every bench run | `make bench` |
| Standard cells | about 50,000 | 46,295 synthesized | freeze |
| Outline | 1.25:1, long edge west | core 174.69 x 218.43 um (1.2504) | freeze |
| Utilization at the floorplan | 52% | 51.97% | freeze |
| SLVT share | <= 28% of cells | 10.9% | freeze (flow report) |
| Static IR drop per rail | <= 3% | **5.54%** on VDD (estimate: typical-only macro power) | signoff-1 |
| Signal layers M1 to M7, pins on M4 and M6, supply on M8 and M9 | as specified | routing and floorplan checks passed | signoff-1, `make layout-check` |
| DRC (no class beyond a stock block's) | none | **M6.W.2, V7.M7.EN.1** at the grid's stacked vias | signoff-1 |
| LVS | clean | passed | signoff-1 |
| Late kit release, re-closed by ECO | all targets | not started | |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the reference model and cases (`model/`, `tests/cases/`), the RTL (`rtl/`, frozen at 2473f7d), the self-checking testbench (`tb/`, 11 runs, 99.8% line and branch coverage, 30 of 30 mutants and 19 of 20 control mutants caught), constraints for both modes, and the flow from synthesis to GDS with setup and hold met at both corners.

Open, each listed in `signoff/pending`:

- Static IR drop of 5.54% against 3%, and the DRC markers at the M5-to-M8 stacked vias. The power grid is being redesigned with its own M6 and M7 straps.
- Port buffers and two reserved-bit structure items failed in signoff-1 and are fixed in the flow and the configuration since; they are confirmed only by the next whole run.
- The ECO for the late kit release has not been started.
- `COLUMNS` is built for 32 lanes only; the specification's range of 16 to 32 is not implemented below 32.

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

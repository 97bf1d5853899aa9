# DMVR: decoder-side motion vector refinement unit

`dmvr` refines both motion vectors of each bi-predicted block of up to 32x32 luma samples in an 8K60 video decoder, and returns one refined record per 16x16 subblock. It runs a block-level bilateral search, a subblock bilateral search and template matching, each a cross walk in one-sample steps with an error-surface fit to 1/16 sample. It is one flat hardened block on ASAP7 at 1.06 GHz (943 ps) with 32 cost-engine lanes, about 46,000 standard cells and nine SRAM macros, and four valid/ready ports on its west edge.

<img src="runs/signoff-2.png" width="320" alt="Routed layout: the window macros in two columns facing the spine, the template macro and the pins on the west edge">

The design is **signed off**, and so is its re-closure on the late kit release, which is the layout handed off as release 1.0.1. The figures below come from commit 8688dc3 (RTL frozen at 2473f7d, with a netlist unchanged since): both release runs (`signoff run --release`) ended in SIGNOFF PASS with nothing open, and `make signoff` from a clean clone and an empty build folder rebuilt both layouts and the hand-off and gave the same figures (`release-3`). Each row names its run in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup WNS, func, SS 0.63 V, 5% OCV | >= 0 at 943 ps | +81.3 ps; late kit +78.4 ps | release-3 |
| Hold WNS, func, FF | >= 0 | +12.1 ps; late kit +12.1 ps | release-3 |
| Setup and hold WNS, scan shift at 10 ns | >= 0 | +9,138.3 ps and +12.1 ps; late kit +9,135.4 ps and +12.1 ps | release-3 |
| Port budgets (380 ps samples and vectors, 470 ps commands) | as specified | sdc check passed, 20 of 20 | release-3 |
| Cycles per 32x32 block, slowest configuration | <= 3,500 | 2,530 | release-3 (bench `workload`) |
| Search loop, final cost to next row out of the macro | <= 4 cycles | 4, held by an assertion in every bench run | release-3 (bench, fault `search_loop_cycle`), reset-1 |
| Die area (outline at RTL freeze) | 39,870 to 39,880 um2 | 39,874 um2, 179.010 x 222.750 um | release-3 |
| Standard cells | about 50,000 planned | 46,295 synthesized; planned size corrected to it | release-3, synth-1 |
| Utilization at the floorplan, aspect ratio | 52%, 1.25:1 | 51.97%, 1.2504 | freeze |
| SLVT share | <= 28% of cells | 12.6% | release-3 (`make checks`) |
| Clock skew, insertion delay at SS (project's own targets) | <= 40 ps, <= 400 ps | 23.6 ps, 275.1 ps mean; late kit 24.4 ps, 283.2 ps | release-3 |
| Static IR drop per rail | <= 3% | 2.03% VDD, 1.80% VSS (estimate) | release-3 |
| DRC (no class beyond a stock block's), LVS | clean | both passed | release-3 |
| Late kit: banned instances (xp33, half adder, inverting majority) | 0 | 0 before and 0 after | release-3 (`make eco-check`) |
| Late kit: every target at +10% capacitance on M2 to M7 | as above | all met in both modes at SS and FF; hold at SS +34.6 ps, setup at FF +277.2 ps (`runs/eco-6.rst`) | release-3 |
| Late kit: outline, pins, pin order, macros, placement, clock tree | unchanged | 0 changes each | release-3 (`frozen`) |
| Late kit: instances resized, added, removed, moved | counted | 2, 300, 0, 0 | release-3 (`frozen`) |
| Hold with coupling bounded (x2 late, x0 early), project's own target | >= 0 | +1.4 ps at FF, +3.2 ps at SS (signed layout -7.5 ps) | release-3 |
| Hand-off constraints timed alone | no end unconstrained, WNS within 1 ps of sign-off | 0 ends, 0.0 ps off | release-3, handoff-1 |

The signed layout met the late kit unchanged: it holds no banned instance, and at the late kit's Liberty and extraction it passed sign-off with setup +78.4 ps and hold +12.1 ps (`eco-3`). The ECO's 300 buffers and 2 resized cells serve the project's own crosstalk target alone.

Timing through the SRAM macros rests on their typical-only views (derated by 15%), and drop and power on typical-only macro power, so those figures are estimates. Power on the workload is 66.3 mW at TT, 66.5 mW on the hand-off layout (estimates, release-3).

## Closed and open

Closed:
- Specification, interface and review findings (`doc/`), the reference model and its cases, and the RTL, frozen at 2473f7d with the 16-lane schedule and a search-loop assertion that ignores rounds cut short by reset added since (the 32-lane netlist is byte-identical, `runs/freeze.rst`).
- The self-checking testbench (12 runs at 32 lanes, all again at 16 lanes), with coverage and mutants in CI.
- Whole sign-off of the signed layout and of the late kit ECO's layout, with the release bars (`signoff-6`, `release-3`).
- The project's own checks of what sign-off does not measure: scan shift through the 16 chains, the four-state reset runs, skew, insertion delay, SLVT share and floorplan targets, the ECO's banned cells, and the hand-off views against the netlist.

Open, none of them a miss of a sign-off check, so `signoff/pending` is empty:
- Two mutants survive sign-off's draw, as it notes: survivor 5 (`u_search.u_fit_y.fit_q` inverted) and survivor 108 (`block_beats == 5'd0` stuck at 0 in the logic of `u_template.full_q`). No bench run can observe either. Survivor 5's inversion also feeds the register's hold path, so the stored value flips in each of the five held cycles between its load in phase 0 and its read in phase 6, and the inverted read returns the original value. Survivor 108 keeps the template full flag low for a block without neighbor beats, and that flag is read only by the search controller's template wait state, which such a block never enters (`runs/mutants-1.rst`).
- Sign-off notes what it leaves out: its DRC deck ran on 83 of the die's 414 windows, and 1,006 of 34,184 equivalence compare points rest on 20,000 random cycles.
- The crosstalk bound is the project's own hold target, and it is coarse: a Miller factor of 2 on every net at once, with no timing windows, and only the block's own wires.
- The four-state reset runs do not show that 25 of the 56 registers' resets are needed (`runs/checks-2.rst`).
- Repeatability is shown on machines of one description only (`runs/rebuild-6.rst`, `runs/release-3.rst`).
- The stand-alone hand-off constraints are exact for setup at SS and hold at FF only. At the other corners their fixed port delays misread the ports, by up to 106 ps (hold at SS reads -69.9 ps at `scan_in[12]`), unless the top shifts them by the clock arrivals that they list (`runs/handoff-1.rst`).
- `make bench` fails a run on a failed RTL assertion only because the simulator stops at its default error limit; sign-off's bench check fails on any failed assertion (`runs/reset-1.rst`).

## Release 1.0.1

Release 1.0.1 is commit 8688dc3, and every figure above comes from it (`runs/release-3.rst`). It is release 1.0 (commit 508b7f6, `runs/release-2.rst`) with the search-loop assertion mended, so that a reset of one to three edges that meets a round end no longer fires it, and with the bench run `reset_sweep` that shows the fault (`runs/reset-1.rst`). The netlist is unchanged byte for byte, and both layouts rebuilt from it gave every figure of release 1.0 again. Later commits change only this README and the run records. `signoff run --release` passed with nothing open for both configurations, `make signoff` from a clean clone with an empty build folder passed in 51 minutes, and `bash .ci/run` passed 5 of 5 steps in 7 minutes (418 s) from a clean clone with an empty `HOME`.

The hand-off is the late kit ECO's layout. `make handoff` writes it into `build/handoff/`: the GDS, the LEF abstract, a timing model and a parasitics file for each of SS, TT and FF, the netlist, one stand-alone SDC for each mode (`dmvr_func.sdc`, `dmvr_shift.sdc`) and the pin order. `doc/integration.rst` lists each file with the stage that writes it and the run that checks it.

`signoff/pending` is empty, because no check of sign-off misses. The open items are those listed above. The two mutant survivors and the two estimates stand out: paths through the SRAM macros, power and drop all rest on typical-only macro views.

## Using it

You need the four flow tools named in `tools/README.rst` and the `signoff` command, which is the project's sign-off. Make `build/` a link to a folder outside the checkout before the first run; every result is rebuilt from the committed files.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: model tests, sign-off's function checks with coverage and mutants, the bench at 16 lanes, the flow through detailed placement with equivalence and the early sign-off run, and the floorplan check (7 minutes on commit 8688dc3) |
| `make bench`, `make bench-16` | Every testbench run on the RTL, at 32 and at 16 lanes |
| `make synth`, `make layout`, `make route` | Synthesis, floorplan to detailed placement, clock tree to GDS |
| `make late-kit`, `make eco` | The late kit release applied to copies of the kit, and the ECO on the signed layout |
| `make signoff` | Everything from a clean checkout: both layouts, both whole sign-off runs, `make checks`, `make eco-check` and the hand-off with its checks (51 minutes in `release-3`) |
| `make checks` | The project's own checks with their self-tests |
| `make handoff` | The hand-off views of the ECO'd layout in `build/handoff/` (`doc/integration.rst`), after the ECO's sign-off run, whose parasitics it hands off |
| `make handoff-sdc-check` | The stand-alone constraints timed alone at SS, TT and FF against the ECO's sign-off, with its self-test `make handoff-sdc-broken` |

## Documents

- `doc/specification.rst`: function, units, pipeline, memories, clocks, floorplan and power
- `doc/interface.rst`: ports, command words, sample streams, records and reset
- `doc/integration.rst`: hand-off views, pin order, timing, reset, scan and power for the block's users
- `doc/design_review.rst`: review findings and the test or run of each
- `runs/README.rst`: the table of runs and a record of each, with the build history
- `tools/README.rst`: the flow tools, their versions and the steps that each runs

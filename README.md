# DMVR: decoder-side motion vector refinement unit

`dmvr` refines both motion vectors of each bi-predicted block of up to 32x32 luma samples in an 8K60 video decoder and returns one refined record per 16x16 subblock. It runs a block-level bilateral search, a subblock bilateral search and template matching, each a cross walk in one-sample steps with an error-surface fit to 1/16 sample. It is one flat hardened block on ASAP7 at 1.06 GHz (943 ps), with about 46,000 standard cells and nine SRAM macros, and it has four valid/ready ports on its west edge.

<img src="runs/signoff-2.png" width="320" alt="Routed layout: the window macros in two columns facing the spine, the template macro and the pins on the west edge">

The design is **signed off**: the whole run `signoff-5` on commit f9c2bae ended in SIGNOFF PASS, and `make checks` passed on its build. Every figure below was first measured in the run that its row names and is repeated exactly by every later run of the same kind: `signoff-3` to `signoff-5`, `release-1` (`signoff run --release`), and six rebuilds by `make signoff` from a clean checkout and an empty build folder, `rebuild-1` (commit 7e6142a), `rebuild-2` (commit 4b9d280, on a named machine), `rebuild-3` (commit 5a5ff22, the same machine, 37 minutes), `rebuild-4` (commit 1cdbb1d, with the strengthened own checks, 40 minutes), `rebuild-5` (commit f28772d, with the ECO's hold repair and its sign-off, 35 minutes) and `rebuild-6` (commit d95c285, on a new machine, 92 minutes). The digests of 21 results are in `runs/manifest.sha256`, written again from the build of commit bd0d6bf for the ECO's five results and four hand-off views; the builds of `rebuild-5` and of `rebuild-6`, on a new machine, equal all 21 file for file (`make manifest-check`), and those of `rebuild-2` to `rebuild-4` matched the earlier manifest, whose twelve results of the signed layout did not change. The RTL since the freeze adds only the 16-lane schedule, which leaves the 32-lane netlist byte-identical. The late kit ECO is **signed off** too: its recorded run `eco-6` on the changes of commit bd0d6bf ended in SIGNOFF PASS, its `frozen` check included, and `make checks` and `make eco-check` passed on that build. Besides the late kit, that ECO pads the hold paths that would miss with the coupling capacitance bounded (twice its value for late timing, none for early timing), which the signed layout misses by 7.5 ps at FF; it adds 300 buffers and resizes 2 cells, and moves none. The figures of both sign-off runs and of `make checks` in this README were measured again, and found equal, in the builds of `rebuild-5` (commit f28772d) and `rebuild-6` (commit d95c285); on the build of `rebuild-6` the proof of survivor 108 from a free start (`mutants-4`) passed again, the project's DRC on all windows ran on the ECO's layout, the one handed off (`drc-4`), and sign-off's drc check was drawn fourteen more times on that layout, seeds 11 to 15 on the same build at commit 5e7f14c (`drc-5`); the fifteen DRC draws on the signed layout (`drc-2`) were not run again. The table of runs is in `runs/README.rst`.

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
| DRC (no class beyond a stock block's) | none | passed (83 of 414 windows); 15 draws passed, covering 259 of the 414 windows; the kit's deck on all 414 windows, by the project's own check: clean on the signed layout and on the ECO's; on the ECO's layout, 15 draws passed, covering the same 259 windows | signoff-2, drc-2, drc-3, drc-4, drc-5 |
| LVS | clean | passed | signoff-2 |
| Routed netlist equal to the RTL (functional mode) | proved | proved in full by the project's own check; sign-off's `rtl` check leaves 1,006 of 34,184 points to random cycles | equiv-1, `make checks` |
| Late kit: banned instances | 0 | 0 before and after | eco-6, `make eco-check` |
| Late kit: setup and hold at +10% capacitance | >= 0 | +78.4 ps and +12.1 ps | eco-6 |
| Late kit: static IR drop | <= 3% | 2.03% (estimate: typical-only macro power) | eco-6 |
| Late kit: pins, pin order, outline, logic, placement, clock tree | unchanged | 0 changes in each (sign-off's `frozen` check) | eco-6, `make eco-check` |
| Late kit: instances resized, added, removed, moved | counted | 2, 300, 0, 0 | eco-6 |
| Late kit: setup and hold with the coupling bounded (x2 late, x0 early; the project's own target) | >= 0 | +42.4 ps at SS and +1.4 ps at FF (the signed layout: -7.5 ps at FF) | eco-6, `make crosstalk-bound` |

Power on the workload is 66.3 mW at TT (estimate: typical-only macro views plus the specification's figures, signoff-2).

## What is closed and what is open

Closed: the specification and interface (`doc/`), the reference model and cases (`model/`, `tests/cases/`), the RTL (`rtl/`, frozen at 2473f7d, with only the 16-lane schedule added since, which leaves the 32-lane netlist byte-identical, `runs/freeze.rst`), the self-checking testbench (`tb/`, 11 runs), constraints for both modes, the flow from synthesis to GDS, the whole sign-off of the frozen design, the late kit ECO and its whole sign-off (`runs/eco-6.rst`), with hold repaired against a bound on crosstalk (`make crosstalk-bound`: the coupling capacitance taken twice for late timing and not at all for early timing, setup +42.4 ps and hold +1.4 ps, with a self-test that must fail), the hand-off views from the ECO'd database (`make handoff`), each held to its corner by `tests/check_views.py` and timed against the block's netlist with the full parasitics of every port net at all three corners in both modes (`make model-timing`, optimistic by at most 0.40 ps against the 5 ps of hold margin that `doc/integration.rst` asks the top to keep, and by at most 0.62 ps with eleven other arrangements of registers, input drivers and a clock buffer in `make model-timing-drivers`, runs `model-4` and `eco-6`), the unit at 16 lanes through its own sign-off (`make signoff-16`), and the routed netlist, the ECO's too, proved equal to the RTL in functional mode by the project's own check, which stands beside sign-off's `rtl` check because that check rests on random cycles for 1,006 of its 34,184 compare points (`make equiv-final`, with a self-test, `runs/equiv-1.rst`).

Open, each with its figure. None of these is a miss of a sign-off check, so `signoff/pending`, which holds only such misses, is empty:

- Two mutants survive the testbench at 32 lanes: survivor 5 (the y-axis fit's `fit_q` inverted, `rtl/dmvr_error_surface.sv`) and survivor 108 (numbered 109 in earlier draws; a template block without beats never read as such, in the logic of `u_template.full_q`). The 16-lane sign-off drew two more. Survivor 0 (bit 16 of an accumulator stuck at 1) showed a gap in the bench, and three new blocks in the `config` case now catch it. Survivor 21 is an adder constant of the column step that the 16-lane unit never reads. The command could not prove any of these equivalent in its time, so they stay counted as survivors. The project's own proofs show that survivors 5, 108 and 21 change no output (`make mutant-proof`, part of `make checks` and of the test command, each with self-tests that must fail; `runs/mutants-1.rst`, `runs/mutants-3.rst`). Survivor 5 is proved at its unit's outputs, and survivors 108 and 21 at the block's outputs. Every proof starts from all registers at zero, with the clock gates and SRAMs cut at their pins. For survivor 108 the start from an arbitrary power-up state followed by a reset is now proved too, on both whole tops at 32 lanes (`make mutant-proof-top-reset`, `runs/mutants-4.rst`): the walk registers and stage data that part after such a reset are held to conditions under which no unit reads them, with SRAM pins compared where the macro reads them and clock gates opened by their own enables. Its two self-tests with real differences fail only in the induction step, not by a trace from the start; a third, whose base case alone must fail, shows that the start can be reached and that the tops are compared from the first cycle. The target takes 20 to 50 minutes, so it is not part of `make checks`; the whole target passed on commit 2b104c3 in 53 minutes, on commit 81a4317 in 21 minutes on the machine of `rebuild-2`, with the third self-test on commit 112e467 in 23 minutes, and on commit d95c285 in 57 minutes on the new machine of `rebuild-6`, beside that build. The mutant check itself passes (29 of 30 and 19 of 20 at 32 lanes, 28 of 30 and 19 of 20 at 16).
- Repeatability across machines: the build of `rebuild-6` ran on a new machine, which started with no build folder, cache or installed Python packages, and equals `runs/manifest.sha256` in all 21 results, as the builds of `rebuild-2` to `rebuild-5` on the earlier machine do (the manifest was written again after `rebuild-4` for the ECO's results only). Both machines have the same description (Debian 13, AMD EPYC, 15 cores, 47 GB, the same tool versions), so a machine of another kind, another system or other tool versions has not been compared, and whether the hardware under the two differs is not known. One early build, whose machine is not recorded, gave a routed clock skew of 24.4 ps at SS against 23.6 ps; no later build repeated it, `rebuild-6` included (`runs/eco-2.rst`, `runs/rebuild-1.rst`, `runs/rebuild-6.rst`), and the same layout timed at the late kit gives exactly 24.4 ps, so the figure may have been read from that report, which is not confirmed.
- The unit at 16 lanes (`COLUMNS` = 16) passes every bench run (`make bench-16`, 3,473 cycles a block) and its own whole sign-off (`make signoff-16`, SIGNOFF PASS in run `columns16-2`, setup +38.8 ps, hold +9.0 ps, 39,980 cells), but it has no late kit ECO and no hand-off; the unit that is handed off keeps 32 lanes, and its synthesized netlist is byte-identical to the frozen one (`runs/columns16-1.rst`).
- Sign-off's drc check runs the deck on 83 of the die's 414 windows in each run; on the signed layout fifteen draws (the default and seeds 2 to 15, `make drc-draws`) all passed and together covered 259 windows (`make drc-windows`, `runs/drc-2.rst`), and on the ECO's layout, the one handed off, the same fifteen draws (`make drc-draws-eco`) all passed and covered the same 259 windows (`make drc-windows-eco`, `runs/drc-5.rst`). The other 155 windows of each layout are judged only by the project's own run of the same kit deck on every window (`make drc-tiles`, `runs/drc-3.rst`, on commit 3a1a3c2, and with the same counts on the build of `rebuild-2`): all 414 windows clean apart from the rules that stock blocks break, on the signed layout and, by `make drc-tiles-eco` on the build of `rebuild-6`, on the ECO's layout too (`runs/drc-4.rst`), with the macros' own pin-shape markers set apart, and it fails as it must on a spoiled copy (`make drc-tiles-broken`). That run is not sign-off's verdict. Its latch-up rule (ACTIVE.LUP.1) reaches 30 um, further than a clip, and run alone on the whole die it did not end in 90 minutes; the script holds the die instead to a stricter condition (every device within 30 um of a tap of its kind), which holds and implies the rule. Inside the macros' outlines, below M5, nothing is checked, since the macros are black boxes.
- The four-state reset runs show only that the control outputs and records of one case are known after reset. Of 56 copies of the RTL, each without one register's reset, the RTL run passes 29 (an unknown case selector takes the default branch) and the run of the netlist 25, also with the streams idle for 32 edges after reset, so their power-up values reach no output in that case; whether another sequence needs their resets is not shown (`runs/checks-2.rst`).
- Crosstalk: sign-off's timing, like the flow's, grounds coupling capacitance, so the project's own bound (`make crosstalk-bound`, `runs/eco-6.rst`) stands in, and it is not sign-off's verdict. It takes a Miller factor of 2 on every net at once, which bounds neighbours whose transitions are no faster than the net's own; a faster neighbour can exceed it, and timing windows are not used, so in the other direction the bound is coarse. It covers the block's own wires only, not the top's wires over the block or to its pins. The signed layout of `signoff-2`, which is not the one handed off, misses the bound by 7.5 ps of hold at FF (190 ends) and by 5.8 ps at SS; the ECO's layout meets it.
- The hand-off timing models are held to the netlist view with the drivers named in `runs/model-4.rst`, one buffer standing for the top's clock tree; that comparison grounds coupling capacitance, as sign-off's timing does, and the top's wires to the pins are not modelled. An earlier fault of the harness (its registers' own inputs left out of the port nets' parasitics) made the models look up to 5.69 ps optimistic in `runs/model-3.rst`, and the allowance was raised to 6 ps for it; `runs/model-4.rst` finds the fault, adds a check that stops on it, and sets the allowance back to 5 ps.

## Using it

You need the installed tools named in `tools/README.rst` (synthesis, place and route, simulation, equivalence) and the `signoff` command, which is the project's sign-off. The flow reads the ASAP7 kit from `$FLOW_HOME/platforms/asap7` through the variables in `flow/kit.mk`.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: model tests, sign-off's function checks with coverage and mutants, the bench at 16 lanes, the proofs of the surviving mutants, the flow through detailed placement with equivalence and the early sign-off run, and the floorplan check (6 of 6 steps passed in 17 minutes (992 s) from a clean clone of commit ef7bb90 in 20 minutes (1,219 s) from one of commit 4cf190c and in 18 minutes (1,091 s) from one of commit d38fa50, each with an empty `HOME`, on the new machine of `rebuild-6`, and in 6 minutes from one of commit 9ef06f6 on the machine of `rebuild-2`; `make checks` passed on the working build of commit f28772d in 16 minutes and again in `rebuild-5` and `rebuild-6`, `runs/rebuild-6.rst`) |
| `make bench` | Every testbench run on the RTL |
| `make bench-16` | Every testbench run on a copy of the RTL with 16 lanes |
| `make route-16`, `make signoff-16` | Synthesis to GDS and the whole sign-off of the unit at 16 lanes, in `build/columns16/` |
| `make synth`, `make layout`, `make route` | Synthesis, floorplan to detailed placement, clock tree to GDS |
| `make checks` | The project's own checks: scan shift through every chain, the four-state reset runs of the RTL and of the routed netlist, the targets that sign-off does not measure, the timing views' corners, the proofs of surviving mutants 5, 108 and 21, the bench at 16 lanes, the routed netlist's equivalence with the RTL and its self-test, the timing models against the netlist view with several drivers, the crosstalk bound on the ECO's layout, and the self-tests of `make drc-tiles` and `make manifest-check` |
| `make manifest`, `make manifest-check` | The SHA-256 of 21 results of `make signoff` written into `runs/manifest.sha256`, and a build compared with it file by file, with its self-test `make manifest-check-broken`, which `make checks` runs |
| `make drc-draws`, `make drc-windows` | Sign-off's drc check alone on the seeds of `DRC_SEEDS`, and the count of die windows that those draws and the whole run covered, with its self-test `make drc-windows-broken` |
| `make drc-draws-eco`, `make drc-windows-eco` | The same on the late kit ECO's layout, with the ECO's sign-off configuration, each draw into `build/signoff/eco_drc_seedN` (15 to 20 minutes a draw on 7 or 8 threads, and 28 minutes for the count of fifteen draws, on the machine of `rebuild-6`; `runs/drc-5.rst`) |
| `make drc-tiles` | The kit's DRC deck on every window of the die, one clip each, with the latch-up condition on the whole die (about 40 minutes on 12 cores, after `make signoff`), with its self-test `make drc-tiles-broken`, which `make checks` runs |
| `make drc-tiles-eco` | The same on the late kit ECO's layout, the one handed off, with the stock rules read from the ECO's sign-off run (59 minutes on 12 cores on the machine of `rebuild-6`, after `make signoff`; `runs/drc-4.rst`) |
| `make mutant-proof-reset` | The parts of survivor 108's proof from a free start through the reset, run on the units (`runs/mutants-3.rst`) |
| `make mutant-proof-top-reset` | The proof of surviving mutant 108 on both whole tops from a free start through the reset, with its self-tests (`runs/mutants-4.rst`, 20 to 50 minutes) |
| `make signoff` | The whole sign-off runs of the frozen design and of the late kit ECO, then `make checks` and `make eco-check` |
| `make late-kit`, `make eco` | The late kit release applied by script to copies of the kit, and the ECO on the signed layout |
| `make model-timing` | The hand-off timing models against the ECO'd netlist and parasitics at every port, in functional and scan shift mode, each corner and mode in a session of its own, with its self-test `make model-timing-broken`; both are part of `make checks` |
| `make model-timing-drivers` | The same comparison at SS and FF with other registers, a cell at each input or a buffer on the clock pin, `MODEL_DRIVER_JOBS` sessions at a time (6 minutes with 12); part of `make checks` |
| `make crosstalk-bound` | The ECO's layout at the late kit (or, with `XTALK_TARGET=signed`, the signed layout at the kit) timed with the coupling capacitance taken twice for late timing and not at all for early timing, at SS and FF in both modes, with its self-test `make crosstalk-bound-broken`; both are part of `make checks` |
| `make handoff` | GDS, LEF, timing models per corner, netlist, parasitics, constraints and pin order of the ECO'd database in `build/handoff/` |

Make `build/` a link to a folder outside the checkout before the first run; every result is rebuilt from the committed files.

## Documents

- `doc/specification.rst`: function, units, pipeline, memories, clocks, floorplan and power
- `doc/interface.rst`: ports, command words, sample streams, records, reset
- `doc/integration.rst`: hand-off views, pin order, timing, reset, scan and power for the block's users
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/README.rst`: the table of runs, with a record of each

# Siguniang-SEQ

Siguniang-SEQ is the VLIW bundle sequencer of the inference accelerator's compute tile. It holds a compressed program in a 32 KB bundle store of 16 banks, runs it through a nest of four zero-overhead loops, and issues one bundle a cycle as up to four micro-ops: two DMA slots on the west edge, and a matrix and a vector slot on the east edge. Each slot's address unit keeps its live tensor streams in flops, loads them from a descriptor macro and steps them at loop ends. Thirty-two counting semaphores order each slot against the engines' completions. The tile router loads everything over a 128-bit configuration link and reads status over a 64-bit link.

It is one flat ASAP7 block with one clock `clk` at 850 MHz (1176 ps), 16 `fakeram_256x64` banks and 4 `fakeram7_64x256` descriptor macros.

![routed layout](runs/layout.png)

The layout above and the floorplan by unit (`runs/floorplan.png`) are of release 1.0's final database (run 28).

## Status

**Release 1.0** is the build of commit bfa2c5e (runs/28-third-release-build.rst), made from an empty folder and released in run 29 (runs/29-release-1.0.rst). The release bars on its final database give `SIGNOFF PASS seq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, and the whole sign-off inside `make signoff` passes as well. `make signoff` itself exited with status 1 on release 1.0, on the floorplan check's utilization item alone, so the block is not called signed off until a `make signoff` of a release build exits 0. Of the project's own checks, the scan shift and capture, the SLVT share, the unknown-state check, the clock gate check, both ECO checks, the clock report and the views' readback pass. The floorplan check of release 1.0 failed one item, utilization on the final database (61.3% against the starting figure of 52 +- 5%). The check now judges the starting figure that global placement stores in the database (runs/30). The RTL was frozen at commit 86256d7 and changed twice since, at 58ca900 and 10fcb01, each for a reason from a sign-off run (the specification lists both). The bench, coverage and mutants pass on it, and `make equiv-lineq` proves the second change equal to 58ca900. The flow runs from RTL to GDS (`make gds`) with the read pointer in copies, a tree balanced to a skew window with the scan chains walked leaf by leaf, and a corrected wire model at global routing (runs/15-third-route.rst). Two timing ECO rounds then repair the routed database, the second from the first round's routed and extracted database (runs/17-eco.rst, runs/19-second-eco-round.rst). Each round ends by moving the loads of a net whose routed wire is over the slew limit to a buffer of their own. The first build from an empty folder failed the release bars on such a net (runs/26-release-attempt.rst), and in run 28 that split fixed it. The block's earlier signed-off state, run 21 on run 19's build, is kept in the records. The region budget is now stated in the specification and met at run 31's placement, and the own skew target of 50 ps is missed on release 1.0 (77.8 ps at SS). The block is flat, so its timing is flat by construction.

| target | required | measured | run |
|---|---|---|---|
| bundles per cycle, sustained loop nest | 1.0 | 1.0 | signoff bench, `+test=workload` |
| fetch latency, every bank | at most 5 cycles | 4 | signoff bench, `+test=banks` |
| fetch latency spread | 0 | 0 | signoff bench, `+test=banks` |
| semaphore increment to dependent issue | at most 5 cycles | 5 (second waiter), 4 (first) | signoff bench, `+test=sem` |
| setup at SS with 5% OCV, func | met | +7.9 ps, 0 endpoints below zero (after two ECO rounds); TT +129.6, FF +188.4 | runs/29-release-1.0.rst, RTL 10fcb01 |
| hold at SS and FF, both modes | met | met at every corner in both modes; SS +20.5, TT +11.4, FF +4.1 ps; release 1.1 repairs with 9 ps of margin, not yet measured after routing | runs/29-release-1.0.rst |
| port-register skew | the sign-off's limit (58.8 ps) | 46.0 ps at SS, 39.3 at TT, 35.8 at FF, 0 of 728 registers over | runs/29-release-1.0.rst |
| clock skew, all register clock pins | 50 ps at SS (own target) | 77.8 ps at SS, 53.0 ps at FF (routed, own report); 62.1 ps after the tree (estimate); missed. A trial of the tree stage reached 37.2 ps after the tree (estimate, not routed). Release 1.1's tree reads 37.7 ps after the tree (estimate, run 31); its routed figure is not yet measured | `make clock-report`, runs/29-release-1.0.rst, runs/15-third-route.rst, runs/20-clock-window-trial.rst, runs/31-release-1.1-build.rst |
| slew | Liberty's limits | met at every corner, worst 270.5 ps at SS, 244.8 at TT and 257.8 at FF against 320; run 25's build had 15 pins over at FF, worst 340.4 ps | runs/29-release-1.0.rst, runs/26-release-attempt.rst |
| IR drop per rail | at most 3% | 1.03% VDD, 1.16% VSS, bump-fed (estimate) | runs/29-release-1.0.rst |
| routing, LVS, DRC | clean | routing clean (0 violations, 0 shorts, 0 opens); LVS clean (no device extraction); DRC clean (0 violations in the judged rules, 100 of 500 windows) | runs/29-release-1.0.rst |
| power (TT, bench workload) | reported | 96.8 mW with the macros' added power (68.0 mW in the macros), estimate | runs/29-release-1.0.rst |
| SLVT share | at most 32% of cells | 11.0% of routed cells (9,843 of 89,250) | `make vt-check`, runs/29-release-1.0.rst |
| signal routing M1 to M7 | M1 to M7 | M2 to M7 | floorplan check on run 28's final database, runs/29-release-1.0.rst |
| utilization | 52% of the free area at the start | 51.7% of 22,211 um2 at the start, stored by global placement and judged by the floorplan check at every stage, met (run 31 and the CI placement); release 1.0's final database reads 61.3% | floorplan check, runs/30-release-1.1-trials.rst, runs/31-release-1.1-build.rst |
| die | at most 47,700 um2, about 1.3:1 | 248.3 x 192.0 um (47,675 um2), 1.30:1 | specification, Floorplan |
| scan | 8 chains balanced within one flop | 8 chains of 1,875 or 1,876 flops, 15,006 of 15,008 flops on the chains; shift, and load, capture and unload with 4 patterns, pass on run 28's final netlist | `make scan-check`, `make scan-capture`, runs/29-release-1.0.rst |
| no unknown control output after reset | none | none in 400 cycles | `make xcheck` |
| idle address units gated | clock gate closed without a step or load | closed in every such cycle of the 12 bench runs | `make gate-check` |
| coverage | 90% of lines and branches | 100% and 100% | signoff coverage, CI |
| mutants | the sign-off's bar | passes; 30 of 30 and 19 of 20 control mutants caught; the one survivor (the dma1 address unit's `stepping` stuck at 1) changes no port, since the register that it clocks then reloads its own value, and `make gate-check` fails on that change | signoff mutants, CI, runs/29-release-1.0.rst |

## Release 1.0

Release 1.0 is commit bfa2c5e, tagged `release-1.0`. Its build is run 28 and its release run is run 29.

| item | result |
|---|---|
| release bars, `signoff run signoff/seq.toml --release` | `SIGNOFF PASS seq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` |
| `make signoff` | sign-off PASS; own checks pass except the floorplan check's utilization item (61.3% on the final database, a listed miss) |
| views and readback | written from run 28's final database, read back in both modes at SS, TT and FF, PASS |
| ECO checks, clock report, scan capture | PASS |

The figures in Status come from this release unless their row names another run. Open items stay as listed there and in `runs/29-release-1.0.rst`: the own 50 ps skew target, the utilization item (since changed, see Release 1.1), hold at FF (+4.1 ps) against a top's flat timing, DRC on one fifth of the die, and estimates through the typical-only SRAM views.

## Release 1.1 (not yet made)

Release 1.1 is a respin of the frozen RTL (10fcb01) for the tile's integration. Run 32 (runs/32-release-1.1.rst) built it from an empty folder. After the flow's two ECO rounds its release steps failed setup at SS by 16.0 ps on the line queue's write broadcast, while every other sign-off item and every own check passed, `make signoff`'s floorplan check included. A third timing ECO round was added (`make eco4`, now the default, `ECO=4`), and it left -1.0 ps at SS on one endpoint in the flow's final summary. The release steps were not run on that database, so no release 1.1 exists and no figure below is signed off.

| item | change | measured (run 32) |
|---|---|---|
| `make signoff` exit status | the floorplan check judges the starting utilization that global placement stores in the database, and prints the database's own figure beside it | the check passed on the two-round final database (start 51.7%, that database 62.4%); `make signoff` still exited 1 there, on setup |
| clock skew 50 ps at SS, routed | window 25 ps, strings rounded to the nearest step, six rounds; each ECO round trims the routed tree's leaves by flavor on the extracted wires (specification, Clock tree) | 44.0 / 41.8 / 35.7 ps at SS / TT / FF on the two-round extracted database, against 77.8 ps at SS in release 1.0; met |
| hold for the tile | every hold repair keeps 9 ps of margin in place of 5 | sign-off hold +22.2 / +14.9 / +9.1 ps at SS / TT / FF in both modes on the two-round database, against +4.1 ps at FF; 1,105 hold cells against 918 |
| spare cells | 112 groups of 15 on a 15.3 x 15.6 um grid, tied, unclocked, off the chains, FIRM and dont_touch (specification, Spare cells) | 1,680 spare cells, the same at placement and in the final database |
| pins for abutment | every signal pin placed from `flow/seq/pins.txt`, release 1.0's positions | the abstract's pin and supply tables equal release 1.0's |
| a build that repeats | address randomization off, the mirroring on one thread, `flow/build_record.sh` with database and DEF hashes, `make layout-def` and `make restore-layout` | runs 31 and 32, from empty folders on two machines, gave the same databases from the tree stage to the detailed route; the tree stage's database order varies with the environment and working folder, with an equal DEF |
| region budget | every region at most 67% at placement, each descriptor channel at most 95% of its tracks (specification) | 66.0% at most, channels 94.4% and 93.2%, 0 overflow, 0 routing violations |
| setup at SS | not to fall below release 1.0's +7.9 ps | -16.0 ps signed off after two rounds; -1.0 ps in the flow's summary after three rounds; missed |

## Hand-off views and notes

`make views` writes the views that the tile reads into `build/seq/views`, each named in its `README.txt` with what made it and the commit. None is committed.

| view | contents |
|---|---|
| `seq_top.lef` | abstract: size, pins on their edges and layers, M1 to M7 obstructed less the keep-out, supply pins on M8 and M9 |
| `seq_top_<mode>_<corner>.lib` | late timing model for `func` and `shift` at SS, TT and FF, read with `read_liberty -max` |
| `seq_top_<mode>_<corner>_min.lib` | early timing model with the earliest clock-to-output, read with `read_liberty -min` |
| `seq_top.v`, `seq_top_physical.v` | gate-level netlist without and with physical cells |
| `seq_top_<corner>.spef` | parasitics of the final database |
| `seq_top_func.sdc`, `seq_top_shift.sdc` | constraints for each mode |
| `seq_top.gds` | layout |
| `seq_top_scan.txt` | scan chains with their order, scan enable polarity, clock gates' test enable, flops outside the chains |

`make views-check` reads them back as the tile would. The integration notes for the tile are `doc/integration.rst`: pin map, port budgets, clock insertion and skew, supplies, keep-out, reset, scan, abutment and every known limit of the views. Timing through the macros at SS and FF, power and IR drop rest on typical-only SRAM views and are estimates.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the Verilog RTL, one module per file, top `seq_top` |
| `macros/` | own behavioural models of the two SRAM macros, for simulation only |
| `tb/` | the self-checking top-level testbench (Verilator) |
| `model/` | the reference model, its tests and the generator of `tests/cases/` |
| `tests/` | generated bench cases and the project's own checks |
| `constraints/` | SDC by mode (`func`, `shift`), and the flow's functional view with `scan_en` free |
| `flow/` | the Tcl flow library, the GDS stream and the block's setup, floorplan, power grid, clock and region scripts |
| `designs/`, `signoff/` | the design description and the sign-off configuration, limits and open items |
| `doc/` | specification, interface, design review, integration notes for the tile |
| `runs/` | run records and the runs table |
| `layouts/` | the released final layout as a packed DEF, written by `make layout-def` (from release 1.1 on) |

## Tools

The project needs the machine's EDA tools (Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout), the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Python 3 with pytest, and the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run signoff/seq.toml` signs the block off.

## Commands

- Test command (what CI runs): `make ci`
- Flow: `make gds` (the final stage takes the third timing ECO round's database, each timing round ending with the slew split of `flow/slew_split.tcl`; `ECO=2` takes the second round's, `ECO=3` the separate slew round's, `ECO=1` the first round's and `ECO=0` the detailed route's; `make synth`, `make place`, `make route`, `make eco`, `make eco2`, `make eco3` and so on for single stages; each stage reruns only when the content of its inputs changes), `make views` for the hand-off views in `$(BUILD_DIR)/views` (abstract LEF, netlists with and without physical cells, SPEF, SDC, GDS, scan description, and for each mode at SS, TT and FF a late Liberty model for `read_liberty -max` and an early one for `-min`), `make views-check` to read them back against the final database. Every OpenROAD run starts with address randomization off, and `flow/build_record.sh [BUILD_DIR]` prints each stage's database hash with its slacks and route figures, to compare two builds stage by stage
- Released layout (from release 1.1 on; none is committed yet): `make layout-def` packs the final database as `layouts/seq_top_final.def.gz`, and `make restore-layout` reads the committed DEF back into `$(BUILD_DIR)/restored/released.odb` and fails unless the database writes the same DEF again; `make restore-layout-cases` (in CI) must pass the small layout in `tests/cases/layout_def` and fail on its two bad copies
- Whole sign-off with the own checks, outside CI (hours): `make signoff`
- Release: `make release` from a clean checkout whose `build/` is empty builds to GDS, then runs `make signoff`, `signoff run signoff/seq.toml --release`, the views and their readback, the ECO checks of each round, the clock report and the scan capture side by side, and writes `build/release/summary.txt` with the verdicts and the views' sizes. The lock check needs the lock reference beside the checkout and is not applicable without it. The build takes about 2 h 40 min and the release steps about 40 min on a machine with 15 cores (runs/28, runs/29)
- Own checks (each fails on a bad input kept in `tests/cases/`): `make check CHECK_STAGE=6_final` (floorplan, with the starting utilization that global placement stored in the database; `make check-bad-utilization` must fail it on two bad copies), `make scan-check` (shift through every chain), `make scan-capture` (load, capture and unload on the final netlist, about 40 minutes), `make vt-check` (SLVT share), `make xcheck` (no unknown control output after reset), `make gate-check` (idle address units have their clocks gated), `make equiv-lineq` (line queue against 58ca900), `make eco-check` (an ECO round changed no cell outside its list, and the nets that it re-wired, counted; the first round by default, `ECO_CHECK_SOURCE=5_3_eco ECO_CHECK_STAGE=5_4_eco` for the second, `ECO_CHECK_SOURCE=5_4_eco ECO_CHECK_STAGE=5_5_eco` for the slew round), `make clock-report CHECK_STAGE=6_final` (clock arrival at every register clock pin on the extracted parasitics, SS, TT and FF each in a session of its own, with the hold and delay cells counted), `make floorplan-image STAGE=...` (floorplan picture by unit), `make route-markers MARKER_STAGE=... MARKER_REPORT=...` (a router report's markers by region, layer and type)
- Model tests and cases: `python3 -m pytest -q model`, `python3 model/gen_cases.py`
- Bench on RTL: `signoff run signoff/seq.toml --only bench`

`build/` holds every build result and is not committed.

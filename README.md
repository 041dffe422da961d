# Siguniang-SEQ

Siguniang-SEQ is the VLIW bundle sequencer of the inference accelerator's compute tile. It holds a compressed program in a 32 KB bundle store of 16 banks, runs it through a nest of four zero-overhead loops, and issues one bundle a cycle as up to four micro-ops: two DMA slots on the west edge, and a matrix and a vector slot on the east edge. Each slot's address unit keeps its live tensor streams in flops, loads them from a descriptor macro and steps them at loop ends. Thirty-two counting semaphores order each slot against the engines' completions. The tile router loads everything over a 128-bit configuration link and reads status over a 64-bit link.

It is one flat ASAP7 block with one clock `clk` at 850 MHz (1176 ps), 16 `fakeram_256x64` banks and 4 `fakeram7_64x256` descriptor macros.

![routed layout](runs/layout.png)

The layout above and the floorplan by unit (`runs/floorplan.png`) are of release 1.2's final database (run 37). The pictures of earlier releases are in the history at their tags.

## Status

**Release 1.2** is signed off. Its RTL is ce6d74d, which mends two faults of release 1.1 at the ports: a START after an enabled level's end bundle in that level's end line stopped a legal program on the line order, and at a line-order stop with the status link held low the error word left before the done word (specification, Floorplan, changes after the freeze; design review C17 and C18). The bench runs `+test=order` and `+test=banks` fail on 10fcb01 and pass on ce6d74d, and release 1.1 (tag `release-1.1`) still carries both faults. The RTL was frozen at commit 86256d7 and changed at 58ca900, 10fcb01 and ce6d74d, each for a reason from a sign-off run or a fault at the ports, and `make equiv-lineq` proves the line queue of 10fcb01 equal to 58ca900. The block was built from an empty folder in run 36 (runs/36-start-decision-build.rst) through three timing ECO rounds, the flavor ECO, the final stage and the GDS, and finished and released in run 37 (runs/37-release-1.2.rst) at commit d536cc3, whose flavor ECO gave the same database byte for byte with a corrected timing update. `make release` there gave `SIGNOFF PASS seq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` with the release bars, and `make signoff` passed with every own check (exit status 0). The views, their readback, the four ECO checks, the spare check, the clock report and the scan capture passed on the same database. The release was made by several `make release` runs in one build folder, whose stage inputs are equal but for one pin in the first round's seed list and the flavor ECO's timing update (runs/37). Release 1.2 is a new run from the changed RTL, not an ECO on release 1.1's database, so no ECO patch or metal-change script was written for it and none is left in the tree.

The flow runs from RTL to GDS (`make gds`): pins from the committed pin map, spare cells after global placement, a tree balanced to a 25 ps window with the scan chains walked leaf by leaf, a detailed route that starts from the global route's DEF and guides, three timing ECO rounds on the routed database, each starting with a trim of the routed tree's leaves and ending with a slew split, and the flavor ECO (runs/15, runs/17, runs/19, runs/28, runs/32 to runs/37). The block is flat, so its timing is flat by construction. Open items are listed in runs/37-release-1.2.rst and in the integration notes.

| target | required | measured (run 37 unless named) | run |
|---|---|---|---|
| bundles per cycle, sustained loop nest | 1.0 | 1.0 | signoff bench, `+test=workload` |
| fetch latency, every bank | at most 5 cycles | 4 | signoff bench, `+test=banks` |
| fetch latency spread | 0 | 0 | signoff bench, `+test=banks` |
| semaphore increment to dependent issue | at most 5 cycles | 5 (second waiter), 4 (first) | signoff bench, `+test=sem` |
| setup at SS with 5% OCV, func | met | +15.0 ps, 0 endpoints below zero; TT +143.6, FF +206.4 | runs/37-release-1.2.rst, RTL ce6d74d |
| hold at SS, TT and FF, both modes | met, and at least +6 ps for the tile (own target) | SS +24.9, TT +15.2, FF +8.8 ps in both modes | runs/37-release-1.2.rst |
| port-register skew | the sign-off's limit (58.8 ps) | 19.0 ps at SS, 20.2 at TT, 24.2 at FF, 0 of 728 registers over | runs/37-release-1.2.rst |
| clock skew, all register clock pins | 50 ps at SS (own target) | 40.4 ps at SS, 40.6 at TT, 38.0 at FF (routed, extracted, own report); met | `make clock-report`, runs/37-release-1.2.rst |
| slew | Liberty's limits | met at every corner, worst 278.4 ps at SS, 279.9 at TT and 287.4 at FF against 320 | runs/37-release-1.2.rst |
| IR drop per rail | at most 3% | 0.90% VDD, 1.10% VSS, bump-fed (estimate) | runs/37-release-1.2.rst |
| routing, LVS, DRC | clean | routing clean (0 violations, 0 shorts, 0 opens); LVS clean (no device extraction); DRC clean (0 violations in the judged rules, 100 of 500 windows) | runs/37-release-1.2.rst |
| power (TT, bench workload) | reported | 96.9 mW with the macros' added power (68.0 mW in the macros, 7.6 mW in the clock network), estimate | runs/37-release-1.2.rst |
| SLVT share | at most 32% of cells | 11.3% of routed cells (10,343 of 91,220) | `make vt-check`, runs/37-release-1.2.rst |
| signal routing M1 to M7 | M1 to M7 | M2 to M7 | floorplan check on the final database |
| utilization | 52% of the free area at the start | 51.7% of 22,211 um2 at the start, stored by global placement and judged by the floorplan check at every stage; the final database reads 62.3% | floorplan check, runs/37-release-1.2.rst |
| die | at most 47,700 um2, about 1.3:1 | 248.3 x 192.0 um (47,675 um2), 1.29:1 | specification, Floorplan |
| scan | 8 chains balanced within one flop | 8 chains of 1,878 or 1,879 flops, 15,025 of 15,027 function flops on the chains, 224 spare flops apart; shift, and load, capture and unload with 4 patterns, pass on the final netlist | `make scan-check`, `make scan-capture`, runs/37-release-1.2.rst |
| spare cells | 1 to 2% of the cells, on a grid (own target) | 1,680 in 112 groups, 1.84% of the 91,220 placed cells | specification, Spare cells; runs/37-release-1.2.rst |
| no unknown control output after reset | none | none in 400 cycles | `make xcheck` |
| idle address units gated | clock gate closed without a step or load | closed in every such cycle of the 12 bench runs | `make gate-check` |
| coverage | 90% of lines and branches | 100% and 100% | signoff coverage, CI |
| mutants | the sign-off's bar | passes; 30 of 30 and 19 of 20 control mutants caught; the one survivor (the dma1 address unit's `stepping` stuck at 1) changes no port, since the register that it clocks then reloads its own value, and `make gate-check` fails on that change | signoff mutants, CI |

## Releases

| figure | release 1.0 (bfa2c5e, runs 28 and 29) | release 1.1 (98773ac, runs 32 and 33) | release 1.2 (d536cc3, RTL ce6d74d, runs 36 and 37) |
|---|---|---|---|
| verdict | release bars SIGNOFF PASS; `make signoff` exit 1 (floorplan check's utilization item) | release bars SIGNOFF PASS; `make signoff` exit 0 | release bars SIGNOFF PASS; `make signoff` exit 0 |
| known faults at the ports | START decision, error word order (design review C17, C18) | the same | none known |
| setup at SS / TT / FF | +7.9 / +129.6 / +188.4 ps | +11.2 / +130.3 / +189.4 ps | +15.0 / +143.6 / +206.4 ps |
| hold at SS / TT / FF, both modes | +20.5 / +11.4 / +4.1 ps | +22.2 / +14.8 / +9.1 ps | +24.9 / +15.2 / +8.8 ps |
| port-register skew at SS / TT / FF | 46.0 / 39.3 / 35.8 ps | 14.7 / 18.7 / 22.3 ps | 19.0 / 20.2 / 24.2 ps |
| register skew, routed, SS / TT / FF | 77.8 / not measured / 53.0 ps | 44.1 / 41.9 / 35.7 ps | 40.4 / 40.6 / 38.0 ps |
| mean insertion, routed, SS / TT / FF | 353.5 / not measured / 187.0 ps | 373.2 / 275.8 / 193.8 ps | 380.0 / 281.9 / 198.8 ps |
| delay buffers in the tree | 135 | 276 | 334 |
| hold cells | 918 | 1,108 | 1,067 |
| spare cells | none | 1,680 | 1,680 |
| placed cells (spares included), SLVT share | 89,250, 11.0% | 91,257, 11.0% | 91,220, 11.3% |
| wire, vias | 811,786 um, 1,024,293 | 814,594 um, 1,038,785 | 808,622 um, 1,035,322 |
| worst slew at SS, IR drop VDD / VSS | 270.5 ps, 1.03 / 1.16% | 273.4 ps, 1.00 / 1.19% | 278.4 ps, 0.90 / 1.10% |
| build from an empty folder | 2 h 41 min (two ECO rounds) | 3 h 43 min (three ECO rounds and the flavor ECO, stage times of runs 32 and 33) | about 8 h 5 min on a slower machine (stage times of runs 36 and 37) |
| pins moved | | none: every pin from the pin map, whose tables equal release 1.0's | none: every pin from the pin map (floorplan check and readback) |

Release 1.1 keeps every figure of release 1.0 or betters it, except these: the mean insertion at SS (+19.7 ps) and the delay buffers, from the tree's narrower window; the hold cells, from the larger hold margin; the cells, wire and vias, from the spares, the hold cells and the third round; the worst slew (273.4 ps at SS against 270.5, still met); the VSS drop (1.19% against 1.16%); and the build time, from the third round.

Release 1.2 keeps every figure of release 1.1 or betters it, except these: hold at FF (+8.8 ps against +9.1, above the tile's +6 ps); the port-register skew (up to 24.2 ps against 22.3, limit 58.8); the register skew at FF (38.0 ps against 35.7, target 50 at SS); the mean insertion (+5 to +7 ps) and the delay buffers (334 against 276); the worst slew (278.4 ps at SS, still met); and the SLVT share (11.3%). Its build time was measured on a machine on which each stage took 2.0 to 2.9 times as long as in run 32 (runs/36). Each release tag (`release-1.0` on bfa2c5e, `release-1.1` on 55b3704, `release-1.2`) builds its own release: `git checkout release-1.0` and `make release` give release 1.0's flow with two ECO rounds.

### What release 1.2 changed

| item | change | result |
|---|---|---|
| START decision | at START the fetch engine matches a level in START's line only when the level's end PC lies in that line at or after START (specification, Fetch and alignment; design review C17) | `+test=order` and `+test=banks` pass at ce6d74d and fail on 10fcb01; in release 1.2's layout |
| error word after the done word | the status unit takes error bit 4 from the posted done word (design review C18) | the same bench runs hold the status link low for 0 to 40 cycles and pass; in release 1.2's layout |
| detailed route start | the detailed route starts from the global route's DEF and a listing of its guides (`flow/canonical.tcl`, `make canonical-cases`) | run 36: 30,931 first-pass violations to 0 |
| timing ECO rounds | each round gives its repairs a global route of the whole block without its wires, the cause of RSZ-0074 (runs/35) | run 36: every round's route in one attempt, 0 violations |
| final stage supplies | the final stage sets the supply connection rules again (design review C16) | final supply check passes (runs/35, runs/37) |
| flavor ECO timing | each pass ends with a full timing update, and the stage fails when its worst slack differs from the worst listed path (runs/37) | same database as before the change; the stage's summary reads +15.0 ps at SS, as sign-off |

### What release 1.1 changed

| item | change | result |
|---|---|---|
| `make signoff` exit status | the floorplan check judges the starting utilization that global placement stores in the database, and prints the database's own figure beside it; `make check-bad-utilization` (CI) fails it on two bad copies | exit 0 (run 33); start 51.7%, final database 62.4% |
| clock skew 50 ps at SS, routed | window 25 ps, strings rounded to the nearest step, six rounds; each timing ECO round trims the routed tree's leaves by flavor on the extracted wires (specification, Clock tree) | 37.6 ps after the tree (estimate), 55.9 ps after the detailed route, 43.9 ps after the first round's trim (run 32), 44.1 ps at SS on the final database (run 33) |
| hold for the tile | every hold repair keeps 9 ps of margin in place of 5 | +9.1 ps at FF at sign-off, against +4.1 ps; 1,108 hold cells against 918 |
| spare cells | 112 groups of 15 on a 15.3 x 15.6 um grid, tied, unclocked, off the chains, FIRM and dont_touch (specification, Spare cells) | 1,680 spare cells, the same instances, places and connections at placement and in the final database |
| pins for abutment | every signal pin placed from `flow/seq/pins.txt`, release 1.0's positions; the floorplan and the views' readback fail on any difference | the abstract's pin and supply tables equal release 1.0's |
| a build that repeats | address randomization off for every OpenROAD run, the mirroring on one thread, `flow/build_record.sh` with database and DEF hashes, the released layout committed as a DEF (`layouts/seq_top_final.def.gz`, `make restore-layout`); after release 1.1 the detailed route starts from the global route's DEF and a listing of its guides (`flow/canonical.tcl`) | release 1.1: a rebuild is not certain to give the released layout, which is restored from the committed DEF (runs/32, runs/33). After it: in run 34 the tree stage gave a fourth database order at an equal DEF, and the detailed route from the global route's DEF and guides took runs/33's trial course pass for pass on another machine (32,401 first-pass violations to 0, 814,199 um, 1,036,716 vias); in run 35, from the corrected guide reading, the detailed route took the same course and wrote run 34's routed layout again, byte for byte in DEF, and the third round's repair session gave one database byte for byte in two folders; the ECO routes were not run twice from one database, and the stages before the detailed route still vary in internal order (runs/34, runs/35); partly met |
| region budget | stated in the specification: every region at most 67% at placement, each descriptor channel at most 95% of its tracks | 66.0% at most, channels 94.4% and 93.2%, 0 overflow, 0 routing violations (run 32) |
| third timing ECO round | `make eco4`: the second round left -16.0 ps at SS on the line queue's write broadcast (run 32) | -1.0 ps at SS in the flow's reading on one endpoint |
| flavor ECO | `make eco5`, the release's default (`ECO=5`): cells of paths under +10 ps at SS move to SL on the routed wires, with the constraints read after the extracted wires; `make eco-check ECO_CHECK_FLAVOR=1` fails on any rewired net | 147 cells, no wire changed, +11.2 ps at SS at sign-off |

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
- Flow: `make gds` (the final stage takes the flavor ECO's database, made on the third timing ECO round's routed database, each timing round ending with the slew split of `flow/slew_split.tcl`; `ECO=4` takes the third round's, `ECO=2` the second round's, `ECO=3` the separate slew round's, `ECO=1` the first round's and `ECO=0` the detailed route's; `make synth`, `make place`, `make route`, `make eco`, `make eco2`, `make eco3`, `make eco4` and `make eco5` for single stages; each stage reruns only when the content of its inputs changes), `make views` for the hand-off views in `$(BUILD_DIR)/views` (abstract LEF, netlists with and without physical cells, SPEF, SDC, GDS, scan description, and for each mode at SS, TT and FF a late Liberty model for `read_liberty -max` and an early one for `-min`), `make views-check` to read them back against the final database. Every OpenROAD run starts with address randomization off, and `flow/build_record.sh [BUILD_DIR]` prints each stage's database hash with its slacks and route figures, to compare two builds stage by stage
- Released layout (from release 1.1 on): `make layout-def` packs the final database as `layouts/seq_top_final.def.gz`, and `make restore-layout` reads the committed DEF back into `$(BUILD_DIR)/restored/released.odb` and fails unless the database writes the same DEF again; `make restore-layout-cases` (in CI) must pass the small layout in `tests/cases/layout_def` and fail on its two bad copies; `make canonical-cases` (in CI) must pass the reading of a small layout from its DEF and guide listing (`tests/cases/canonical`) and fail on its five bad copies
- Whole sign-off with the own checks, outside CI (hours): `make signoff`
- Release: `make release` from a clean checkout whose `build/` is empty builds to GDS, then runs `make signoff`, `signoff run signoff/seq.toml --release`, the views and their readback, the ECO checks of each round, the spare check, the clock report and the scan capture side by side, and writes `build/release/summary.txt` with the verdicts and the views' sizes. The lock check needs the lock reference beside the checkout and is not applicable without it. The build takes about 3 h 45 min and the release steps about 35 to 44 min on a machine with 15 cores (runs/32, runs/33, runs/35). On a slower 15-core machine the build took about 8 h and the release steps 1 h 44 min (runs/36, runs/37). Every stage is stamped with a hash of its inputs' content, so `make release` run again in the same folder starts from the first stage that did not end
- Own checks (each fails on a bad input kept in `tests/cases/`): `make check CHECK_STAGE=6_final` (floorplan, with the starting utilization that global placement stored in the database; `make check-bad-utilization` must fail it on two bad copies), `make scan-check` (shift through every chain), `make scan-capture` (load, capture and unload on the final netlist, about 40 minutes), `make vt-check` (SLVT share), `make xcheck` (no unknown control output after reset), `make gate-check` (idle address units have their clocks gated), `make equiv-lineq` (line queue against 58ca900), `make eco-check` (an ECO round changed no cell outside its list, and the nets that it re-wired, counted; the first round by default, `ECO_CHECK_SOURCE=5_3_eco ECO_CHECK_STAGE=5_4_eco` for the second, `ECO_CHECK_SOURCE=5_4_eco ECO_CHECK_STAGE=5_5_eco` for the slew round, `ECO_CHECK_SOURCE=5_4_eco ECO_CHECK_STAGE=5_6_eco` for the third, and `ECO_CHECK_SOURCE=5_6_eco ECO_CHECK_STAGE=5_7_eco ECO_CHECK_FLAVOR=1` for the flavor ECO, which must change no net's pins or wires and no cell but in flavor), `make spares-check CHECK_STAGE=6_final` (the spare cells of a stage the same as at placement in name, master, place, status and connections), `make clock-report CHECK_STAGE=6_final` (clock arrival at every register clock pin on the extracted parasitics, SS, TT and FF each in a session of its own, with the hold and delay cells counted), `make floorplan-image STAGE=...` (floorplan picture by unit), `make route-markers MARKER_STAGE=... MARKER_REPORT=...` (a router report's markers by region, layer and type)
- Model tests and cases: `python3 -m pytest -q model`, `python3 model/gen_cases.py`
- Bench on RTL: `signoff run signoff/seq.toml --only bench`

`build/` holds every build result and is not committed.

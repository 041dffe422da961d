# Siguniang-SEQ

Siguniang-SEQ is the VLIW bundle sequencer of the inference accelerator's compute tile. It holds a compressed program in a 32 KB bundle store of 16 banks, runs it through a nest of four zero-overhead loops, and issues one bundle a cycle as up to four micro-ops: two DMA slots on the west edge, and a matrix and a vector slot on the east edge. Each slot's address unit keeps its live tensor streams in flops, loads them from a descriptor macro and steps them at loop ends. Thirty-two counting semaphores order each slot against the engines' completions. The tile router loads everything over a 128-bit configuration link and reads status over a 64-bit link.

It is one flat ASAP7 block with one clock `clk` at 850 MHz (1176 ps), 16 `fakeram_256x64` banks and 4 `fakeram7_64x256` descriptor macros.

![placed layout](runs/layout.png)

## Status

The block is **not signed off**. The RTL, the reference model and the testbench are complete and the bench passes. The flow runs through placement and a first clock tree. With timing repair, placed setup is 9 ps short at SS (runs/06-placement-with-repair.rst), and hold after the tree is 54 to 56 ps short. Detailed routing, GDS and the whole sign-off run are not done yet, so most targets below are open. Open items, each with its figure, are listed in `signoff/pending`.

| target | required | measured | run |
|---|---|---|---|
| bundles per cycle, sustained loop nest | 1.0 | 1.0 | signoff bench, `+test=workload` |
| fetch latency, every bank | at most 5 cycles | 4 | signoff bench, `+test=banks` |
| fetch latency spread | 0 | 0 | signoff bench, `+test=banks` |
| semaphore increment to dependent issue | at most 5 cycles | 5 (second waiter), 4 (first) | signoff bench, `+test=sem` |
| setup at SS with 5% OCV, func | met | -9.0 ps WNS placed with repair, -5.8 ps after the clock tree | runs/06-placement-with-repair.rst, RTL 86256d7 |
| hold at SS and FF | met | -53.9 / -55.9 ps after the first clock tree | runs/06-placement-with-repair.rst |
| IR drop per rail | at most 3% | not measured | |
| SLVT share | at most 32% of cells | 13.9% of placed cells, 14.3% at synthesis | `make vt-check` on the placed database; runs/01-sizing.rst |
| signal routing M1 to M7 | M1 to M7 | flow setting, not yet routed | |
| utilization | 52% of the free area | 51.5% of 22,211 um2 (core 244.0 x 187.7 um, from the measured scan netlist; RTL not frozen) | floorplan check in CI, quick placement |
| aspect | about 1.3:1 | 1.30 | floorplan check |
| scan | 8 chains balanced within one flop | 8 chains of 1812 or 1813 flops, shift simulation passes | `make scan-check` on the placed database |
| no unknown control output after reset | none | none in 400 cycles | `make xcheck` |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the Verilog RTL, one module per file, top `seq_top` |
| `macros/` | own behavioural models of the two SRAM macros, for simulation only |
| `tb/` | the self-checking top-level testbench (Verilator) |
| `model/` | the reference model, its tests and the generator of `tests/cases/` |
| `tests/` | generated bench cases and the project's own checks |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | the Tcl flow library and the block's setup, floorplan, power grid, clock and region scripts |
| `designs/`, `signoff/` | the design description and the sign-off configuration, limits and open items |
| `doc/` | specification, interface, design review |
| `runs/` | run records and the runs table |

## Tools

The project needs the machine's EDA tools (Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout), the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Python 3 with pytest, and the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run signoff/seq.toml` signs the block off.

## Commands

- Test command (what CI runs): `make ci`
- Flow through placement: `make place` (`make synth`, `make floorplan` for single stages; each stage reruns only when the content of its inputs changes)
- Model tests and cases: `python3 -m pytest -q model`, `python3 model/gen_cases.py`
- Bench on RTL: `signoff run signoff/seq.toml --only bench`

`build/` holds every build result and is not committed.

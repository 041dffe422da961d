Fifth whole sign-off: run 19's final database
=============================================

Command: ``signoff run signoff/seq.toml -j 8 --out build/signoff/run21 --record``, on the final database of run 19 (RTL 10fcb01, final stage from the second ECO round, flow of 4ce12d3). The pending row for setup was taken out before the run, since the flow's final report showed setup and hold met at SS and FF (+3.9 ps setup at SS, +2.8 ps hold at FF). The own checks, the hand-off views and their readback ran beside it on the same database. The whole run took 37 minutes.

Verdict: ``SIGNOFF PASS seq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``.

Timing
------

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - hold WNS (ps)
   * - func
     - SS
     - +3.9
     - +20.3
   * - func
     - TT
     - +123.6
     - +11.4
   * - func
     - FF
     - +181.0
     - +2.8
   * - shift
     - SS
     - +5,364.4
     - +20.3
   * - shift
     - TT
     - +5,537.6
     - +11.4
   * - shift
     - FF
     - +5,595.0
     - +2.8

.. code-block:: text

   pass setup/func/SS | 0.003922 ns (at least 0), start_valid$_SDFF_PP0_/QN to u_bstore.quad0_bank2.wdata[8]$_DFFE_PP_/D
   pass hold/func/FF | 0.002764 ns (at least 0), u_addr_mtx.g_stream[1].stride[58]$_DFF_P_/QN to u_slot_mtx.entries[861]$_DFF_P_/SI

Every slack group passes, 42 of 42 items, with no endpoint below zero in either mode at any corner (run 18: -9.9 ps and -0.114 ns on 23 endpoints at SS). The worst setup path is the same bank write-data path as in run 18, now 3.9 ps positive. The worst hold path at FF is a scan link from the matrix address unit into the matrix slot, 2.8 ps (run 18: 4.4 ps). Recovery, pulse width and the macros' minimum period pass at every corner. Slew passes at every corner, the worst 294.4 ps at FF against 320 ps (``clone29667/A``). Capacitance and fanout pass.

Clocks
------

The tree check passes on 15,028 clock pins, and clock slew at TT is 40.2 ps against 60 ps. Port-register skew is 46.2 ps at SS, 39.5 ps at TT and 35.9 ps at FF against 58.8 ps, 0 of 728 registers over. The mean arrival at the registers is 330.5 / 246.8 / 200.5 ps at SS / TT / FF, and the sign-off's skew figure 71.6 ps. The project's own report on the extracted database (``make clock-report CHECK_STAGE=6_final``) gives 77.3 ps at SS and 52.8 ps at FF across all 15,026 register clock pins, mean insertion 353.5 and 187.0 ps, and 916 hold cells (run 18: 912). The 50 ps skew target stays missed (runs/20 has a trial of the tree stage towards it).

Other groups
------------

- Routing: 0 violations, 0 shorts, 0 of 90,767 signal nets open, nothing above M7.
- LVS: 0 shorts, 0 of 90,769 nets open, every one of the 698 ports labelled (no device extraction, since the kit has no LVS deck).
- DRC: 0 violations in the judged rules (258 rules run). The GDS holds every wire, via, pin and cell of the database.
- IR drop: 1.03% on VDD and 1.16% on VSS against 3%, bump-fed (estimate).
- Power at TT with the bench workload: 96.8 mW, 68.0 mW of it in the macros (estimate, typical-only macro views).
- Mutants: 30 of 30 and 19 of 20 control mutants caught. The survivor is again the dma1 address unit's ``stepping`` stuck at 1, and ``make gate-check`` fails on that change.
- Cells: 89,242 placed cells besides taps and fill, 13,419.7 um2, 811,799 um of wire, 1,025,080 vias.
- Bench, coverage, gate-level simulation, equivalence, crossings, structure, placement, macros, grid, corners, parasitics, sdc, constrained, exceptions and goals pass.

Own checks on the same database
-------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check CHECK_STAGE=6_final``
     - 9 of 10 pass. Utilization reads 61.3% of the 22,211 um2 free area against the starting figure of 52 +- 5%, which the check judges at every stage. The final figure is not a target, and the item stays listed as a miss.
   * - ``make scan-check``
     - PASS, 8 chains of 1,875 or 1,876 flops, 15,006 of 15,006 scan flops traced, 512 bits compared over 1,940 edges
   * - ``make scan-capture``
     - PASS, 4 patterns loaded, captured and unloaded, 60,024 flop values against the netlist's own response with 0 mismatches, 64 of 64 clock gates open in shift, 15,006 of 15,008 flops on the chains (2,350 s)
   * - ``make vt-check``
     - PASS, 9,837 SLVT of 89,242 cells, 11.0% against 32%
   * - ``make xcheck``, ``make gate-check``
     - PASS (RTL unchanged since run 16)
   * - ``make eco-check``, both rounds
     - PASS. First round: 95,999 instances before and 96,094 after, all 117 differences listed; 179 nets changed pins, 75 more touch a listed cell or the access pin, 255 others re-wired. Second round: 96,094 and 96,104, all 16 differences listed; 29 nets changed pins, 18 more touch a listed cell, 257 others re-wired. Each run also failed on the bad case.
   * - ``make views``, ``make views-check``
     - PASS. The abstract has 698 pins against 698 in the database and the database's size, and the func and shift models load at SS, TT and FF in a tile netlist. The readback failed on the copy with ``clk`` moved by 0.2 um, and the scan description on its bad netlist.

Not run on this database: a build from an empty folder, and the sign-off with ``--release``. The build takes about 7 h 45 min before the sign-off with both ECO rounds (runs/19).

Third whole sign-off: run 15's final database
=============================================

Command: ``signoff run signoff/seq.toml -j 12 --out build/signoff/run16 --record``, on the final database of run 15 (RTL 10fcb01, final stage from the detailed route, no repair after routing). The own checks ran on the same database beside it.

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
     - -21.7
     - +9.0
   * - func
     - TT
     - +125.2
     - +2.0
   * - func
     - FF
     - +181.9
     - -8.8
   * - shift
     - SS
     - +5,366.4
     - +9.0
   * - shift
     - TT
     - +5,539.1
     - +2.0
   * - shift
     - FF
     - +5,595.9
     - -8.8

Setup misses at SS in func on 18 of 31,881 endpoints, -0.109 ns in all (run 11: 356 endpoints, -8.64 ns). The worst path runs from the line queue's count register into the aligner's ``second_data`` registers:

.. code-block:: text

   fail setup/func/SS: -0.021653 ns (at least 0), u_lineq.count[2]$_SDFF_PP0_/QN to second_data[0]$_DFF_P_/D; 18 of 31881 endpoints miss, by 0.1091 ns in all
   fail hold/func/FF: -0.008758 ns (at least 0), u_slot_vec.entries[1009]$_DFF_P_/QN to u_lineq.entry[485]$_DFFE_PP_/SI; 14 of 31881 endpoints miss, by 0.0515 ns in all

Hold misses only at FF, on 14 endpoints, the worst on a scan link between two clock leaves. The 14 misses at the bank pins of run 11 are gone.

Slew is over the 320 ps limit on 28 pins at SS (worst 335 ps), 18 at TT and 22 at FF (worst 364 ps), against 333, 27 and 28 pins (worst 447 ps) in run 11. Capacitance and fanout pass.

Clocks
------

The tree check passes on 15,028 clock pins, and clock slew at TT is 40.2 ps against 60 ps. Port-register skew now passes at every corner: 45.4 ps at SS, 38.9 ps at TT and 35.5 ps at FF against 58.8 ps, the worst at a bank's return data register (run 11: 73.7 ps at SS, 5 registers over). The mean arrival at the registers is 330.2 / 246.5 / 200.2 ps at SS / TT / FF. The clocks group reads FAIL only because the pending row for the port-register skew was still listed when the run started, and nothing fails under it. The row has been removed.

The sign-off's own skew figure is 71.6 ps. The project's report on the same database gives 77.3 ps at SS and 52.8 ps at FF across every register clock pin (runs/15).

Other groups
------------

- Routing: 0 violations, 0 shorts, 0 of 90,662 signal nets open, nothing above M7.
- LVS: 0 shorts, 0 of 90,664 nets open, every port labelled (no device extraction, since the kit has no LVS deck).
- DRC: 0 violations in the judged rules (258 rules run).
- IR drop: 1.03% on VDD and 1.16% on VSS against 3%, bump-fed.
- Power at TT with the bench workload: 96.8 mW, 68.0 mW of it in the macros (estimate, typical-only macro views).
- Mutants: 30 of 30 and 19 of 20 control mutants caught. The survivor is again the dma1 address unit's ``stepping`` stuck at 1, which changes no port. ``make gate-check`` fails on that change.
- Bench, coverage, gate-level simulation, equivalence, crossings, structure, macros, grid, corners, parasitics, sdc, constrained, exceptions and goals pass.
- Cells: 89,137 placed cells besides taps and fill, 13,409 um2, SLVT 11.0% (``make vt-check``).

Own checks on the same database: floorplan 9 of 10 (utilization at 61.3% against the starting 52%), scan shift through all 8 chains passes (192 s), SLVT share passes, clock report as in runs/15. The load, capture and unload check and the hand-off views were not run on this database in this round. They ran on run 10's (runs/13, runs/12).

Verdict: ``SIGNOFF FAIL seq (not signed off): 25 passed; failed: clocks; open: slack, electrical``. Setup and hold after routing and the slew are what is left, all of them for the repair after routing, which has not run.

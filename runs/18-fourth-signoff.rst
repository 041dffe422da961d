Fourth whole sign-off: run 17's final database
==============================================

Command: ``signoff run signoff/seq.toml -j 8 --out build/signoff/run18 --record``, on the final database of run 17, attempt B (RTL 10fcb01, final stage from the timing ECO). The pending row for slew was taken out before the run, since the flow's final report showed no slew, capacitance or fanout violator at SS or FF. The own checks, the hand-off views and their readback ran beside it on the same database. The whole run took 41 minutes.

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
     - -9.9
     - +20.4
   * - func
     - TT
     - +124.9
     - +11.1
   * - func
     - FF
     - +180.9
     - +4.4
   * - shift
     - SS
     - +5,366.2
     - +20.4
   * - shift
     - TT
     - +5,538.9
     - +11.1
   * - shift
     - FF
     - +5,594.9
     - +4.4

.. code-block:: text

   fail setup/func/SS | -0.00989 ns (at least 0), start_valid$_SDFF_PP0_/QN to u_bstore.quad0_bank2.wdata[8]$_DFFE_PP_/D; 23 of 31881 endpoints miss, by 0.1136 ns in all
   pass hold/func/FF | 0.004357 ns (at least 0), u_slot_mtx.entries[126]$_DFF_P_/QN to u_slot_mtx.entries[666]$_DFF_P_/SI

Setup misses at SS in func on 23 endpoints, -0.114 ns in all (run 16: 18 endpoints, -21.7 ps, -0.109 ns). The misses of run 16 into ``second_data`` are repaired. The new ones are the bank write data of quad 0 behind ``wire29948``, as runs/17 describes. Hold is met at every corner in both modes (run 16: -8.8 ps at FF on 14 endpoints). Slew passes at every corner, the worst 294.4 ps at FF against 320 ps (run 16: 28, 18 and 22 pins over). Capacitance and fanout pass.

Clocks
------

The tree check passes on 15,028 clock pins, and clock slew at TT is 40.2 ps against 60 ps. Port-register skew is 46.1 ps at SS, 39.4 ps at TT and 35.9 ps at FF against 58.8 ps, 0 of 728 registers over. The mean arrival at the registers is 330.7 / 247.0 / 200.6 ps at SS / TT / FF, and the sign-off's skew figure 71.6 ps. The project's own report on the extracted database (``make clock-report CHECK_STAGE=6_final``) gives 77.3 ps at SS and 52.8 ps at FF across all 15,026 register clock pins, mean insertion 353.7 and 187.1 ps, and 912 hold cells (run 15: 856, before the ECO's 56).

Other groups
------------

- Routing: 0 violations, 0 shorts, 0 of 90,757 signal nets open, nothing above M7.
- LVS: 0 shorts, every one of the 698 ports labelled (no device extraction, since the kit has no LVS deck).
- DRC: 0 violations in the judged rules (258 rules run).
- IR drop: 1.03% on VDD and 1.16% on VSS against 3%, bump-fed.
- Power at TT with the bench workload: 96.8 mW, 68.0 mW of it in the macros (estimate, typical-only macro views).
- Mutants: 30 of 30 and 19 of 20 control mutants caught. The survivor is again the dma1 address unit's ``stepping`` stuck at 1, and ``make gate-check`` fails on that change.
- Cells: 89,232 placed cells besides taps and fill, 13,419 um2, 811,785 um of wire.
- Bench, coverage, gate-level simulation, equivalence, crossings, structure, placement, macros, grid, corners, parasitics, sdc, constrained and exceptions pass.

Verdict: ``SIGNOFF OPEN seq (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record``. All that fails is the setup row in ``signoff/pending``.

Own checks on the same database
-------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check CHECK_STAGE=6_final``
     - 9 of 10 pass. Utilization reads 61.3% of the 22,211 um2 free area against the starting figure of 52 +- 5%, which the check judges at every stage. The final figure is not a target.
   * - ``make scan-check``
     - PASS, 8 chains of 1,875 or 1,876 flops, 15,006 of 15,006 scan flops traced and shifted
   * - ``make scan-capture``
     - PASS, 4 patterns loaded, captured and unloaded, 60,024 flop values against the netlist's own response with 0 mismatches, 64 of 64 clock gates open in shift, 15,006 of 15,008 flops on the chains (2,730 s)
   * - ``make vt-check``
     - PASS, 9,837 SLVT of 89,232 cells, 11.0% against 32%
   * - ``make xcheck``, ``make gate-check``
     - PASS (RTL, unchanged since run 16)
   * - ``make eco-check``
     - PASS, see runs/17
   * - ``make views``, ``make views-check``
     - PASS. The abstract has 698 pins against 698 in the database and the database's size, and the func and shift models load at SS, TT and FF in a tile netlist. The readback fails on the copy with ``clk`` moved by 0.2 um, and the scan description on its bad netlist. The model-against-block figures are in ``build/seq/views_check`` and the integration notes.

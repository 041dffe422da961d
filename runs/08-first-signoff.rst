First whole sign-off run
========================

This is ``signoff run signoff/seq.toml -j 12 --record`` on the GDS and routed database of run 07 (RTL 86256d7, flow bbe979b), every check group, both modes (``func`` and ``shift``) and the SS, TT and FF corners. It was expected to fail, since the detailed router stopped after two passes with 8,364 violations and nothing was repaired after routing. The configuration differed from the committed one only in ``power.macro_mw`` (0.71 and 2.71 mW then, 0.58 and 2.58 mW now) and in the pending rows, which still described the placed database.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, bench, coverage, mutants
     - pass
   * - gatesim, equiv, rtl, structure, crossings
     - pass on the final netlist (equivalence with ``scan_en`` at 0)
   * - placement, macros, grid, antenna
     - pass (the kit has no antenna rules)
   * - corners, parasitics, clocks, sdc, constrained, exceptions
     - pass
   * - power, ir
     - pass: IR drop 0.87% on VDD (6.1 mV) and 1.06% on VSS (7.4 mV) against 3%
   * - slack
     - fail: setup and hold, below
   * - electrical
     - fail: slew, below
   * - lvs
     - fail: 397 shorts
   * - drc
     - fail on 6 rules in the 100 windows checked (a fifth of the die), below
   * - routing
     - fail: 7,863 checker markers in 23 rule items, and 692 shorts in the wire trace
   * - record
     - written by this run (``runs/signoff.csv``)

Timing
------

Sign-off extracts the routed database afresh and times each mode and corner in a session of its own:

.. code-block:: text

   setup/func/SS: -0.12654 ns, quad_ret_port[1]$_DFFE_PP_/QN to second_data[64]$_DFF_P_/D;
                  919 of 31649 endpoints miss, by 29.58 ns in all
   hold/func/FF:  -0.005669 ns, u_bstore.quad0_bank1.wdata[37]$_DFFE_PP_/QN to
                  u_bstore.quad0_bank1.u_macro/wd_in[37]; 30 of 31649 endpoints miss
   hold/shift/FF: -0.005669 ns on the same worst path; 30 of 31649 endpoints miss

Setup at SS is 126.5 ps short on the crossbar's port select into ``second_data``, the path that was -38.5 ps at global routing and -9.0 ps placed in run 06. The router's detours on a crowded M2 and M3 and the missing repair after routing account for the rest. Hold misses by at most 5.7 ps, at FF in both modes, with the worst at a bank write-data pin, where the SRAM clock comes about 40 ps after the mean flop (run 07). Slew exceeds 320 ps on 435 pins at SS (worst 429 ps), 90 at TT and 164 at FF.

The port-register skew and clock slew items of ``clocks`` pass.

Layout
------

The DRC deck ran on 100 windows of 10 um, a fifth of the die. Markers of rules that stock blocks do not break:

.. code-block:: text

   rule/M4.S.2       36   Min. horizontal spacing between M4 : 40nm
   rule/M4.AUX.3     30   M4 may not bend
   rule/M4.S.1       27   Min. vertical spacing between M4 : 24nm
   rule/V4.S.1-2-3    8   Min. spacing between V4 : 33nm
   rule/V5.S.1-2-3    3   Min. spacing between V5 : 33nm
   rule/V6.S.1-2-3    1   Min. spacing between V6 : 45nm

The routing check's own markers follow the router's counts of run 07: end-of-line keep-out on M2 (4,098), M3 (364) and M4 (223), end-of-line spacing on M2 (909), metal spacing on M3 (863), shorts on M2 to M4 (735) and cut spacing on V3 (146), 7,863 in all, with 692 shorts in its wire trace. The run took 34 minutes, most of it in that check.

The M4, V4 and V5 markers of the deck lie where the router left violations. The V6 marker is in the power grid's M6 to M7 via arrays, whose cut pitch (0.078 um) must be widened. LVS finds 397 shorts, from the same unfinished routing, and no open, port or well fault.

Power
-----

Each macro's own Liberty power in the workload is 2.42 mW (2.419 to 2.424 mW for the banks, 2.417 to 2.419 mW for the descriptor macros), so ``power.macro_mw`` is now 0.58 and 2.58 mW (review finding R14). The IR figures above used 0.13 mW more for each macro, 2.6 mW in all. The block is fed at the tile's bumps over its M9 straps (the specification's Power section).

The sum over ``power/instances.tsv`` of that run, at TT in the bench's workload, is 76.6 mW (64.2 mW internal, 9.7 mW switching, 2.8 mW leakage), of which the 20 macros' Liberty power is 48.4 mW. The ``power.macro_mw`` additions come on top of that sum.

Own checks
----------

On the final database and its netlist:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check`` (floorplan, keep-out, macros, pins, chains, layers)
     - 9 of 10 pass; utilization reads 61.2% of the 22,211 um2 free, after port buffers, repair, the clock tree and 6,744 hold buffers (the 52% target is the starting utilization, 51.5% in CI)
   * - ``make scan-check``
     - pass: 8 chains of 1,861 or 1,862 flops, flushed through the final netlist
   * - ``make vt-check``
     - pass: 10,530 SLVT of 90,525 standard cells, 11.6% (limit 32%)
   * - ``make xcheck``
     - pass: no unknown control output 400 cycles after reset

The floorplan check now reads routed wires through the wire decoder. With M7 left out of its allowed layers it reported 592 nets above the limit, so it is seen to find routed wires. The keep-out item reads the same wires but was not tried on a database with a wire in the keep-out.

Next
----

- Detailed routing to convergence. The first passes take most of an hour each at this density, with M2 carrying most of the violations (eolKeepOut). A lower global-route capacity on M2 and M3 would move wires to M4 to M7, which global routing used at 3 to 30%.
- Timing repair after routing, by an ECO stage on the routed database, for the crossbar paths, the bank write-data hold misses and the slew misses.
- SRAM clock buffers driven one level higher in the tree, to bring the SRAMs to the mean flop latency, and a setup false path on ``scan_en`` in the flow's view, which filled the worst endpoints at global routing. Neither has been run.

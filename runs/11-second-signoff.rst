Second whole sign-off run
=========================

This is ``signoff run signoff/seq.toml -j 12 --out build/signoff/full --record`` on the GDS and routed database of run 10 (RTL 58ca900, final stage from the detailed route with no repair after routing), every check group, both modes and the SS, TT and FF corners, with the project's own checks of ``make signoff`` beside it. The pending rows were still those of run 08. It took 25 minutes.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - run 08
     - run 11
   * - routing
     - 7,863 checker markers, 692 shorts
     - pass: 0 violations, 0 shorts, 0 opens, 0 nets above M7
   * - lvs
     - 397 shorts
     - pass: 0 shorts, 0 opens of 93,513 nets, every port labelled
   * - drc (100 of 500 windows)
     - 105 markers in 6 rules, one of them V6 in the grid
     - pass: 0 markers in judged rules (64,908 in the 17 rules that stock blocks break too)
   * - setup, func, SS
     - -126.5 ps, 919 endpoints, -29.58 ns
     - -112.4 ps, 356 of 31,721 endpoints, -8.64 ns
   * - hold, func and shift, FF
     - -5.7 ps, 30 endpoints
     - -4.0 ps, 14 endpoints, -0.025 ns
   * - slew over 320 ps, func
     - 435 / 90 / 164 pins at SS / TT / FF
     - 333 / 27 / 28 pins (worst 447 ps at SS)
   * - port-register skew
     - pass
     - fail: 73.7 ps at SS against 58.8 ps (5 of 728 registers), 63.9 ps at TT (1)
   * - IR drop
     - 0.87% VDD, 1.06% VSS
     - 0.88% VDD, 1.07% VSS (at most 3%)
   * - power, TT, bench workload
     - 98.8 mW
     - 96.1 mW, of which 68.0 mW in the macros
   * - cell area
     - 13,386 um2
     - 13,496 um2
   * - mutants
     - 28 of 30, 18 of 20
     - pass, with one survivor left (dma1 address unit's ``stepping`` stuck at 1)

Every other group passes: lock, design, size, bench, coverage, equiv, rtl, structure, crossings, gatesim, placement, macros, grid, parasitics, corners, power, ir, constrained, exceptions, sdc, goals. The run ends ``SIGNOFF FAIL``: routing, drc and lvs fail only on their pending rows, which no longer have a miss to cover and are removed, and clocks fails on the port-register skew.

Timing
------

.. code-block:: text

   setup/func/SS: -0.11237 ns, u_lineq.read_ptr[7]$_SDFFE_PP0P_/QN to u_lineq.next1_rest_q[44]$_DFF_P_/D;
                  356 of 31721 endpoints miss, by 8.642 ns in all
   hold/func/FF:  -0.003987 ns, u_bstore.quad2_bank0.addr[3]$_DFFE_PP_/QN to
                  u_bstore.quad2_bank3.u_macro/addr_in[3]; 14 of 31721 endpoints miss
   port_skew/func/SS/clk: 0.073699 ns (at most 0.0588), quad_ret_data[706]$_DFFE_PP_/CLK at 0.4268, mean 0.3531

The figures equal the flow's own extracted timing of the routed database (-112.4 ps, -8,227.7 ps TNS in the flow's view, -4.0 ps hold at FF), which the ECO stage was built to repair. The crossbar's select paths and the rotate no longer appear among the worst. The worst paths start at the line queue's read pointer, which selects among the ten entries of the backing store for every refill register, the same kind of fanout that the select copies removed from the crossbar.

Own checks
----------

.. code-block:: text

   check_floorplan: 9 passed, 1 failed  (utilization: 61.7% of 22211 um2 free (52% +- 5))
   scan-check: PASS, 8 chains balanced and flushed, 512 bits compared over 1930 edges (168 s)
   trace_chains: PASS, 8 chains of {1865 1866 1866 1866 1865 1866 1866 1866} flops
   vt-check: PASS, 8203 SLVT of 91965 standard cells, 8.9% (limit 32.0%)

What was not checked
--------------------

The DRC deck ran on 100 of the die's 500 windows, drawn by the run's seed; the other four fifths were not checked. The ASAP7 kit has no LVS deck, so LVS traced metal and vias to the cells' pins and extracted no devices. The SRAMs are black boxes with typical-only timing views, so paths through them, their power and the IR drop are estimates.

Hand-off views
--------------

The views script (``flow/views.tcl``, one session for each corner) ran on run 07's final database, not yet on run 10's. It wrote the abstract LEF, the netlist, the SPEF, the GDS and a Liberty model for each mode at SS and FF. The first clock-to-output arc of the func models reads 229 / 250 ps (rise / fall) at SS and 148 / 154 ps at FF, so the fast model does not carry the slow delays.

Scan capture on the final netlist of run 10 (draft)
===================================================

This run is ``make scan-capture BUILD_DIR=build/run10 CHECK_DIR=build/h-scan CHECK_STAGE=6_final NUM_THREADS=2`` on the final database of run 10 (RTL 58ca900, final stage from the detailed route). The netlist written from ``6_final.odb`` is identical to ``build/run10/6_final.v``. The simulator is Icarus Verilog 13.0 with the kit's RVT TT cell models, as in ``make scan-check``.

Method
------

- Four patterns, seed 1. Each chain bit flips the bit before it with a chance of 1 in 8, so the loaded states are random runs with a mean length of 8 flops. The 159 functional input bits take random values for each pattern, and ``rst_n`` is held high.
- Each pattern is shifted in with ``scan_en`` high, which is also the test enable of the 64 clock gates. The previous pattern's captured state is shifted out at the same time. One capture edge follows with ``scan_en`` low.
- A second instance of the same netlist is the reference. Its chain flops are forced to the loaded state through the hierarchical names from the chain trace. Its ``scan_en`` is low, and it gets a clock edge only at each capture. Each flop's D is read at that edge. A flop whose clock does not rise keeps its loaded value, as a flop behind a closed gate should. The unloaded bits are compared with this reference, position by position, with the inversions that the trace counts along each chain.
- The SRAM output registers are not on the chains. Their models start unknown, and during shift they read and write at whatever address the shifted state gives. Before each capture the bench writes the same random word into the output register of each of the 20 macros in both instances. The flops that read the macros therefore capture known values, and no unknown is expected anywhere. The memory contents are not set, since they reach no flop within one capture cycle.
- The two reset synchronizer flops are off the chains by design. The reference takes their state from the shifted instance.
- During shift every clock gate must pass every clock edge. It must also be seen passing edges while its functional enable is low.
- The share of flops on the chains counts every flop and latch cell in the netlist. Apart from the synchronizer's two flops, any sequential cell off the chains fails the check.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - verdict
     - ``scan-capture: PASS, 4 patterns, 59704 flop values compared, 0 mismatches, 64 of 64 clock gates open in shift``
   * - patterns
     - 4 (seed 1)
   * - flop values compared (unloaded)
     - 59,704: every chain flop, 14,926, in each of the 4 patterns
   * - mismatches, unknown captured, unknown in the reference
     - 0, 0, 0
   * - flops clocked at capture (the rest held by closed clock gates)
     - 9,954 / 10,466 / 9,974 / 10,254 of 14,926
   * - clock gates passing every shift edge
     - 64 of 64, each also seen passing edges with its functional enable low
   * - share of flops on the chains
     - 14,926 of 14,928 (99.99%); off the chains: 2 ``DFFASRHQNx1_ASAP7_75t_L``, the reset synchronizer (``rst_sync``, ``u_reset_sync.stage1``)
   * - run time
     - 39 min 4 s for the make target: 2 s netlist, 27 s trace and bench map, 86 s compile, 37 min 1 s simulation (2,336 s from the script's own count)

Run time is spent mostly in the gates behind flops that toggle in shift. In trial runs on this machine, with other jobs running, a load of independent random bits ran at about 0.5 s per edge once the chains were full. A fill with a 1 in 16 chance of flipping ran at 0.12 s per edge. In that trial, shifting out the captured state ran at about 0.48 s per edge near the start of the unload. The first run of the check stopped at its first time limit of 900 s, after 2 of the 4 captures; pattern 0 had unloaded with no mismatch. The limit is now 3600 s (``CAPTURE_SECONDS``). At 39 minutes the check takes far longer than the shift check (2 min 49 s on the same netlist, ``build/h-scan``). The 37 minutes of simulation cover 5 shift passes of 1,866 edges, so each further pattern adds about 7 minutes.

Bad inputs
----------

``tests/cases/scan_capture/make_bad.py`` writes the bad netlists from the good one into ``build/h-scan/bad``. Each bad netlist was run with ``CHECK_NETLIST`` set to it, with ``CAPTURE_PATTERNS=1`` to keep the runs short.

.. list-table::
   :header-rows: 1

   * - netlist
     - change
     - result
   * - ``link``
     - SI of ``quad_ret_data[101]`` tied low
     - FAIL in the trace, 4 faults: chain 1 ends after 1,505 flops, and 14,565 of 14,926 scan flops are on the chains (25 s)
   * - ``scan_enable``
     - SE of scan flop ``quad_ret_data[99]`` tied low
     - FAIL: 4,702 mismatches of 14,926, all of them unknown values. The flop takes its D in shift, so it loads unknowns from the functional logic into the rest of its chain, and the capture spreads them. All 64 gates pass (765 s)
   * - ``gate_enable``
     - SE of the clock gate ``u_addr_dma0.g_stream[0].u_address_gate.u_icg`` tied low
     - FAIL: that gate passed 3,730 of 3,733 shift edges and none with its enable low; 4,362 mismatches, all unknown values (779 s)
   * - ``open_d_extra_flop``
     - D of ``u_addr_dma1.rst_q`` left undriven, and a flop ``probe_flop`` added off the chains
     - FAIL: the share step names ``probe_flop`` (``DFFHQNx1_ASAP7_75t_R``) off the chains, 14,926 of 14,929; the capture finds 1 unknown in the reference and 1 unknown captured, with no mismatch, since both sides are unknown; all 64 gates pass (675 s)

In the first version of the last netlist, the undriven D was on ``u_addr_dma1.g_stream[0].stride[10]``. That flop sits behind a clock gate that was closed at the capture, so it held its loaded value. The run failed on the added flop, with no unknown and no mismatch (850 s). The script now takes a flop on an ungated clock.

What was not checked
--------------------

- The simulation has zero delay: cells have no delay, and the scan flops have only the 50 ps of ``tests/scan/scan_flop.v``. Shift and capture timing belong to the sign-off's ``shift`` and ``func`` views.
- Four patterns give no fault coverage figure. The check is not ATPG.
- The reference is the same netlist, so a fault that changes the functional logic of both instances alike is not seen here. That belongs to the equivalence check.
- LVT and SLVT cells are simulated as their RVT twins.
- The SRAM contents and the read and write paths into the macros are not checked, since the macros are off the chains.
- The bad netlists were run with one pattern, not four.
- An unknown value that is unknown in the reference too is counted, and it fails the check, but the bench does not name its flop.
- ``make signoff`` does not run this check.

Outline from the measured scan netlist
======================================

The floorplan check in CI (``make ci-flow``: synthesis, floorplan, quick global placement with scan stitching, legalization, then ``tests/check_floorplan.tcl``) failed at the trial outline of 226.0 x 174.2 um on commit 86256d7:

.. code-block:: text

   FAIL utilization: 73.5% of 15550 um2 free (52% +- 5)
   check_floorplan: 9 passed, 1 failed

The scan-inserted netlist is larger than the plan's estimate (about 11,430 um2 of placed cells against 7,700), so at the trial outline the free area was 73.5% used. We resized the core to the measured area at 52%, as the specification's Floorplan section derives: 244.0 x 187.7 um (4,519 sites by 695 rows). The same commit with only that change:

.. code-block:: text

   PASS aspect: core 244.03 x 187.65 um, 1.30:1
   PASS utilization: 51.5% of 22211 um2 free (52% +- 5)
   PASS macros: 20 macros, 0 faults
   PASS scan_chains: lengths {1861 1861 1861 1862 1861 1861 1861 1862}, 14890 of 14890 flops traced
   check_floorplan: 10 passed, 0 failed

The macros are placed relative to the core's edges, so the bank band, the descriptor pairs and the keep-out moved with it and stayed legal. Timing was not measured at this outline, and the region budgets and the descriptor channels' tracks were not re-measured.

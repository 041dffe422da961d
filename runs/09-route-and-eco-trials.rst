Trials on the databases of run 07
=================================

Four short trials on the saved databases of run 07 (RTL 86256d7) decided the changes that run 10 makes to the flow. Each ran one stage or one script on a copy of the database; none of them routed in detail.

Global route with derated M2 and M3
-----------------------------------

The first detailed route left 5,896 of its 8,375 markers on M2 and 1,725 on M3, while M7 carried 3% of its tracks. Global routing alone (no repair) on the tree database of run 07, with the flow's constraints, at three sets of layer adjustments:

.. list-table::
   :header-rows: 1

   * - adjustment
     - M2 demand
     - M3 demand
     - M4 / M5 / M6 / M7 demand
     - overflow
     - WNS (ps)
     - TNS (ps)
     - runtime
   * - 0.25 on every layer (run 07)
     - 312,818 (41.2%)
     - 401,536 (39.0%)
     - 234,676 / 157,105 / 186,564 / 22,197
     - 0
     - -228.6
     - -88,506
     - 53 s
   * - M2 0.5, M3 0.35, M4 to M7 0.15
     - 229,639 (45.7%)
     - 358,454 (41.8%)
     - 292,798 / 200,587 / 208,029 / 20,959
     - 0
     - -216.5
     - -83,628
     - 50 s
   * - M2 0.65, M3 0.5, M4 to M7 0.15
     - 159,897 (49.0%)
     - 314,316 (45.9%)
     - 332,747 / 241,387 / 235,873 / 32,401
     - 0
     - -205.9
     - -47,539
     - 2 min 15 s

The last set halves the demand on M2 and takes a fifth off M3 with no overflow, and its timing estimate is the best of the three. The flow's global route now uses it (flow/global_route.tcl); the placer does not read these figures. Slack here is before any repair at global route, with the setup false path on ``scan_en`` of the flow's constraints.

SRAM clock buffers one level higher
-----------------------------------

The tree stage with each SRAM's clock buffer driven from the input of the buffer above the nearest free leaf, in place of that leaf's own input, on the placed database of run 07. Clock arrival at SS from the flow's estimate (placement parasitics), in ps:

.. list-table::
   :header-rows: 1

   * - sinks
     - run 07 (min / mean / max)
     - one level higher
   * - 9,044 free flops
     - 310.7 / 355.5 / 409.7
     - 318.4 / 361.0 / 426.7
   * - 5,848 gated flops
     - 315.3 / 343.4 / 369.4
     - unchanged
   * - 20 SRAMs
     - 376.6 / 397.3 / 426.8
     - 351.5 / 364.7 / 386.2

The SRAMs now come 4 ps after the mean free flop in place of 42 ps. The stage's own report read setup -9.3 ps (-17.6 ps TNS) against -6.7 (-65.3), and hold at FF -2.0 ps against 0.0, before routing. The change is in flow/cts.tcl.

The flow's extraction against sign-off's
----------------------------------------

Run 07's reports after routing read setup +180.4 ps at SS: ``extract_parasitics`` alone had left the timer without wire parasitics. On run 07's final database, extraction with the kit's rules, written as SPEF and read back once for each corner (flow/parasitics.tcl), gives setup -126.5 ps at SS with -29.58 ns TNS, hold +9.8 ps at SS and -5.67 ps at FF, the figures of sign-off's run 08 to the tenth of a picosecond. The ECO stage and the final reports now read parasitics this way.

The worst path of run 08 at global route and after routing: the launch and capture clocks differ by about the same amount (50 and 44 ps), while the data path, from the crossbar's port register through its select tree to ``second_data[64]``, took 1,112 ps at global route and 1,218 ps extracted. The global-route estimate of the long select nets was 100 ps short.

Timing repair on the routed database
------------------------------------

The ECO stage's repairs (flow/eco.tcl) up to the point where they route, on the routed database of run 07: extraction as above, then ``repair_design``, ``repair_timing -setup``, ``repair_timing -hold -hold_margin 5`` and legalization of the new and resized cells only. Its log:

.. code-block:: text

   [INFO FLW-0020] ECO: 493 cells added, resized or moved; 790 nets to route again.
   after-repair slow setup 0.5678790793649003 tns 0.0 hold 10.924289294631075
   after-repair fast setup 206.58297377575144 tns 0.0 hold 5.004427448009253

These figures time the 790 changed nets with estimated parasitics, not extracted ones, and the changed nets were not routed, so they are not a routed result. Slew was still over the limit on 61 pins, most of them at inputs of cells that the setup repair had cloned, so the stage now repairs slew again after the setup repair. The SPEF also lost the parasitics of the scan enable nets (STA-1652), whose names are those of their buffers; the ECO stage now renames them before it extracts, which the final stage did before.

What followed
-------------

The return selects of the crossbar and the rotate offset were split into copies in the RTL (the specification lists the change and its reason), and run 10 rebuilds the block from synthesis with the layer adjustments, the SRAM buffers one level higher, the setup false path on ``scan_en`` in the flow's constraints, a wider cut pitch between the M6 and M7 straps, detailed routing to convergence and the ECO stage.

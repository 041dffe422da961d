Second release build from an empty folder
=========================================

Run 27 builds the block again from an empty folder, since run 25's build was lost with its machine (runs/26-release-attempt.rst). It started on 2026-12-22 at 09:25 UTC from a clean clone of commit 229e22c with ``make gds`` and its default of three ECO rounds. Commit dc7ea1a, which corrects the slew round before that round runs, was taken into the clone during the detailed route; it changes no input of the stages before the slew round. The thread counts are the flow's (8, and 14 for detailed routing and the ECO rounds). The project's CI ran beside global placement and placement, which is why those two stages took longer than in run 25.

Stages so far
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
     - run 25
   * - synthesis
     - 145 s
     - 83,213 cells
     - 83,213 cells
   * - floorplan
     - 45 s
     - n/a
     - n/a
   * - global placement
     - 1,259 s
     - n/a
     - 700 s
   * - placement
     - 1,266 s
     - setup -8.5 ps at SS, hold +16.6 / +1.8 ps at SS / FF
     - same summary
   * - clock tree
     - 414 s
     - setup -0.0 ps, hold +18.1 / +4.1 ps
     - same summary
   * - global route
     - 721 s
     - setup -27.1 ps, hold +13.5 / -10.1 ps
     - same summary
   * - detailed route
     - 7,206 s
     - 31,550 violations after the first pass, then 5,520, 4,086, 88, 6, 2 and 0 after the seventh
     - 31,464, 0 after the fifth
   * - first ECO round
     - running
     - extracted setup -12.4 ps at SS before repair, +10.3 ps after on the estimate, hold +5.0 ps at FF on the estimate; 110 cells added, resized or moved, 133 nets to route again. The route's first three attempts each stopped on one pin without an access point, which the next attempt lists (``u_lineq.entry[323]$_DFFE_PP_/SE`` and ``u_slot_dma1.entries[212]$_DFF_P_/D`` among them)
     - -8.5 ps before repair, +10.4 ps after, 122 cells

The stage summaries up to the global route equal run 25's, but the detailed route took another course again, so the placement's difference of a few bytes seen in runs/25 is back in this build too. The ECO rounds and the final stage have their own figures, and the sign-off of this build has not run.

The session that started run 27 ended while the first ECO round was routing. Its stages are kept in the build folder and rerun only where their inputs' content changed. The second timing round, the slew round, the final stage, GDS and ``make release`` are still to run.

The machine was replaced again before the next session, and run 27's build folder was lost with it. Run 28 built the block from an empty folder once more (runs/28-third-release-build.rst).

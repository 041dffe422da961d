Release build from an empty folder
==================================

Run 25 is the build for release 1.0. It started from a clean clone of commit 1786e67 with an empty build folder, with the same thread counts as the flow's other runs (8, and 14 for detailed routing and the ECO rounds). The commits after 1786e67 change views, checks, documents and run records, but none of the stage inputs, so every stage's input hash is the same at the later commits. The build is made stage by stage with ``make``, and ``make release`` completes it.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
     - against run 15's build
   * - synthesis
     - 126 s
     - 83,213 cells
     - same netlist, byte for byte
   * - floorplan
     - 38 s
     - n/a
     - same database, byte for byte
   * - global placement
     - 700 s
     - n/a
     - same database, byte for byte
   * - placement
     - 888 s
     - setup -8.5 ps at SS, hold +16.6 / +1.8 ps at SS / FF
     - same summary; 3 bytes of one record differ
   * - clock tree
     - 462 s
     - setup -0.0 ps, hold +18.1 / +4.1 ps
     - same summary and clock arrival reports
   * - global route
     - 817 s
     - setup -27.1 ps, hold +13.5 / -10.1 ps
     - same summary, same instances, places and route guides
   * - detailed route
     - 6,782 s
     - 31,464 violations after the first pass, 0 after the fifth
     - run 15: 31,021, 0 after the sixth
   * - first ECO round
     - 4,593 s
     - extracted setup -8.5 ps at SS before repair, +10.4 ps after on the estimate; 122 cells; route 1,945, 577, 554, 2, 0 violations in 66 min, peak 35.9 GB
     - runs 17 and 19: -21.7 ps before repair, 117 cells, route 1,818 to 0 in 82 min
   * - second ECO round
     - 5,121 s
     - extracted setup -26.2 ps at SS on 85 endpoints before repair, +10.7 ps after on the estimate; 11 cells; route 525, 306, 305, 4, 0 violations in 71 min, peak 36.7 GB
     - run 19: -9.9 ps before repair, 16 cells, route 639 to 0 in 82 min
   * - final
     - 391 s
     - setup +7.6 ps at SS, +193.1 ps at FF; hold +20.4 / +4.1 ps at SS / FF (the flow's own report on the extracted database)
     - run 19: +3.9 ps, hold +20.3 / +2.8 ps
   * - GDS
     - 23 s
     - n/a
     - n/a

The detailed route was held for 4 minutes 40 seconds at its start (SIGSTOP and SIGCONT), so that it would not run out of memory beside another route that was finishing. The stage time includes that pause.

Up to the clock tree the results equal those of run 15's build, and the global route has the same instances, places and route guides. The databases are not the same byte for byte from placement on, though. In the placement stage's database one record differs by 3 bytes, a flag bit and a 32-bit field. The clock tree's database differs in 22,270 bytes and the global route's in 394,020. The differing bytes look like the order of the pins on some nets, which is not among what was compared. The detailed route then took a different course:

.. code-block:: text

   pass  run 25   run 15
   0     31,464   31,021
   1      5,564    5,364
   2      4,306    4,063
   3        112      165
   4          0        1
   5                   0

This route ran alone and took 1 h 41 min to the end of its passes, against 2 h 23 min for run 15's. Wire length is 811,497 um with 1,022,045 vias. Run 23's first pass, on run 15's own global route database, gave 31,021 again, so the route repeats on the same database. The placement stage is what does not repeat exactly, and why was not traced. So the release's final database is not run 19's, and its figures come from its own sign-off.

After the first round the bank write data of quad 0 read -26.2 ps extracted, where the round's repair had estimated +10.4 ps. The estimate for the nets that the round changed missed by 36 ps, against 20 ps in runs 17 and 19. The second round repaired from the extracted database to +10.7 ps on the estimate, and the final stage reads +7.6 ps at SS on the extracted database. The build stands at GDS. The sign-off, the release bars and the own checks have not run on it yet (``make release``, which finds every stage up to date).

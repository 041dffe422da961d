Third release build from an empty folder, with the slew split in the timing rounds
==================================================================================

Run 28 builds the block from an empty folder for the third time, since run 27's build folder was lost with its machine before its first ECO round ended (runs/27-second-release-build.rst). It started on 2026-12-22 at 14:53 UTC with ``make gds`` in a clean clone of commit 9594bbe, on a machine of the same kind with 15 cores and 47 GB. Thread counts are the flow's: 8, and 14 for detailed routing and the ECO routes.

Two flow changes went into the clone while the stages before them ran:

- 429c476, during global placement: each timing ECO round ends with the slew split of ``flow/slew_split.tcl``, and the final stage takes the second timing round by default (``ECO ?= 2``). The separate slew round of runs/26 stays as ``ECO=3``. The reason is time. Each ECO route visits the whole die in its first passes, and the third round would have added about 75 minutes to a build that a machine replacement has twice cut short. The first round's list of pins without access points gained the two pins on which run 27's first round had stopped.
- bfa2c5e, during detailed routing: a fault in the split that a trial found (below).

Neither commit changes an input of the stages up to detailed routing, and those stages' stamps, hashed from their inputs' content, matched at each restart. ``make gds`` was stopped and started again when the detailed route had stamped its database, 11 seconds into the first ECO round, so that the ECO stages ran with the new Makefile.

Trial of the split
------------------

Before any build ran it, the split was tried on this build's clock tree database (``4_cts.odb``, copied to a scratch folder, placement estimate, 4 threads). That database has 23 pins over their limits, on 9 nets of 2 or 3 loads each whose every load is slow. The split has no move defined for such a net, so it wrote each of them to its record with warning FLW 54 and changed nothing. That is the path for a timing round. The split's own path faulted on the first net that it tried: it looked up the load's cell by the timer's name, which escapes brackets otherwise than the database, and found no instance. The load's cell now comes from the timer's object (bfa2c5e). With the slew limit lowered to 150 ps and the list cut to two nets of 22 and 28 loads whose loads are not all slow, the split moved 15 and 14 loads to two new buffers. Setup and hold were repaired again with the buffers held (``set_dont_touch``, released afterwards), and legalization placed everything. The worst load slews on the four nets were then 91.6, 37.7, 72.1 and 25.5 ps, with no pin over the limit. The trial script was not committed. It was a copy of the round's steps with the limit lowered and the list cut, as described here.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
     - run 25
   * - synthesis
     - 57 s
     - 83,213 cells
     - 83,213 cells
   * - floorplan
     - 18 s
     - n/a
     - n/a
   * - global placement
     - 361 s
     - n/a
     - 700 s
   * - placement
     - 509 s
     - setup -8.5 ps at SS, hold +16.6 / +1.8 ps at SS / FF
     - same summary
   * - clock tree
     - 219 s
     - setup -0.0 ps, hold +18.1 / +4.1 ps
     - same summary
   * - global route
     - 413 s
     - setup -27.1 ps, hold +13.5 / -10.1 ps
     - same summary
   * - detailed route
     - 3,102 s
     - 31,464 violations after the first pass, then 5,564, 4,306, 112 and 0 after the fifth; 811,497 um of wire, 1,022,045 vias, peak 35.9 GB
     - the same passes, wire and vias
   * - first ECO round
     - 2,311 s
     - extracted setup -8.5 ps at SS (TNS -45.7 ps) and hold -8.6 ps at FF before repair; +10.4 ps setup and +5.1 ps hold at FF after, on the estimate for the changed nets; the split found no pin over its limit; 122 cells added, resized or moved, 156 nets to route again and 3 more for the listed pins; route in one attempt, 1,984, 584, 554, 2 and 0 violations, 31 minutes, peak 35.7 GB, 811,708 um of wire, 1,024,190 vias
     - -8.5 ps before repair, +10.4 ps after, 122 cells; route 1,945, 577, 554, 2, 0
   * - second ECO round
     - 2,378 s
     - extracted setup -26.2 ps at SS (TNS -609.6 ps) before repair, hold +5.2 ps at FF; +10.7 ps setup after, hold +20.4 / +5.2 ps at SS / FF; the split found the 15 pins of ``net29940`` over 320 ps at FF, as in runs/26, and moved 39 of its 77 loads to ``slew_split_030060`` at (116.777, 163.173) um; worst load slew then 55.0 ps on the old net and 69.1 ps on the new one, on the estimate; no setup or hold violation in the repairs after the split; 12 cells, 29 nets to route again; route in one attempt, 552, 308, 302, 4 and 0 violations, 31 minutes, peak 36.1 GB, 811,786 um of wire, 1,024,293 vias
     - -26.2 ps before repair, +10.7 ps after, 11 cells; route 525, 306, 305, 4, 0
   * - final stage
     - 244 s
     - setup +7.9 ps at SS (TNS 0), +193.1 ps at FF; hold +20.4 / +4.1 ps at SS / FF; 0 slew and 0 capacitance violations; 96,092 cells in the floorplan picture's count
     - setup +7.6 ps at SS, hold +20.4 / +4.1 ps (flow's report); 15 slew violations at FF in the sign-off
   * - GDS
     - 14 s
     - ``6_final.gds``
     - n/a

From the start of synthesis to GDS the build took 2 h 41 min. Run 25's stages add up to 5 h 32 min (runs/25) on the machine before. This machine ran every stage in about half the time, for example global placement in 361 s against 700 s, with the same thread counts. The stage results up to the first ECO round repeat run 25's exactly: the detailed route has the same violations after each pass, the same wire length and the same number of vias, and the first round's extracted timing and list of changed cells match. Run 27, on the machine before, left that course at its detailed route. Why the two builds parted was not traced.

The first round's route gave the three listed pins' nets new wires (FLW 41) and did not stop. Whether either of run 27's two pins would have stopped this route was not tried. The split in the first round found nothing over the limit, as runs/26 found: ``net29940`` is slow only on the wires that the first round routes.

The layout picture ``runs/layout.png`` and the floorplan picture ``runs/floorplan.png`` are now of this build's final database (``make image STAGE=6_final`` and ``make floorplan-image STAGE=6_final``).

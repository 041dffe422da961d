Build of RTL ce6d74d from an empty folder
=========================================

Run 36 is one ``make release`` in a clean clone of commit ce6d74d with an empty build folder and the lock reference beside it, started on 2026-12-24 at 17:21 UTC on a machine with 15 cores (AMD EPYC, 2.0 GHz) and 47 GB. Commit ce6d74d mends two faults of RTL 10fcb01 at the ports (specification, Floorplan, changes after the freeze; design review C17 and C18). The flow is that of run 35 with the final stage's supply rules (036d56d), so every stage after synthesis differs from run 35 only through the netlist.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
     - run 32 (RTL 10fcb01, AMD EPYC)
   * - synthesis
     - 147 s
     - 83,437 cells, 10,719.1 um2 (83,213 and 10,696 before)
     - 59 s, 83,213 cells
   * - floorplan
     - 43 s
     - 696 pins placed from the pin map
     - 18 s
   * - global placement
     - 816 s, with the CI run of the same commit beside it for its first 10 minutes
     - starting utilization 51.7%
     - 366 s
   * - placement
     - 1,399 s
     - setup -10.4 ps at SS (TNS -70.4 ps), hold +14.0 / +0.7 ps at SS / FF; regions at most 66.7% (crossbar and line queue), channels 675 nets against 715 and 724 tracks
     - 489 s, setup -11.7 ps
   * - clock tree
     - 657 s
     - 291 delay buffers in five rounds (124, 106, 46, 12, 3); 745 hold buffers; register arrivals 371.4 to 409.8 ps at SS on the estimate (38.4 ps); setup +0.3 ps, hold +21.4 / +8.7 ps
     - 313 s, 276 delay buffers, 776 hold buffers, setup +0.2 ps
   * - global route
     - 909 s
     - 0 overflow, 992,021 um; 228 hold buffers; setup -44.7 ps at SS (TNS -1,805.6 ps), hold +19.3 / -2.0 ps
     - 409 s, setup -23.5 ps, hold +20.1 / +3.9 ps
   * - global route read from DEF and guides
     - part of the detailed route's time
     - 189,750 listed lines equal, 1,035,795 guides made, 8,637 items set again from the listing; database as read 0b710321f091a95d
     -
   * - detailed route
     - 7,006 s, with the export and the import
     - 30,931, 5,490, 4,263, 126, 6 and 0 violations; 808,494 um, 1,033,030 vias; peak 36,193 MB
     - 3,076 s; 32,120, 5,823, 4,416, 184, 8 and 0
   * - first timing round (``5_3_eco``), repairs
     - about 30 min to the start of its route
     - extracted before: setup -87.6 ps at SS (TNS -2,073.0 ps), hold +18.4 / -1.5 ps at SS / FF, register arrivals 346.8 to 403.9 ps (57.1 ps). Trim to 40.7 ps (539, 9, 12 and 8 leaves swapped, 17, 7, 4 and 4 taken back), then -99.3 ps. Setup repair to +15.8 ps on the estimate (15 resized, 4 buffers, 1 clone, 5 pin swaps); 88 hold buffers, hold +24.8 / +9.0 ps; no slew split needed. 655 cells added, resized or moved, 543 of them in flavor only; 285 signal nets to route, 4 pins without access from the seed list
     - before: setup -40.2 ps, hold +17.4 / +0.1 ps; 832 cells, 728 in flavor only

The worst path at the global route is the aligner's next-PC recurrence, from the line queue's head data (``head_data[128]``) to the read pointer copy ``u_lineq.ptr_copy[0].ptr[2]``, as in release 1.1's builds. It does not pass through the logic that ce6d74d added, whose START compare reads registers only. After the detailed route the worst path runs from the line queue's count (``u_lineq.count[2]``) to ``second_data[100]``: the count's decode is carried across the die through seven wire and length buffers (about 400 ps), and an ``AO32x1`` with 15.3 fF at its output takes 134.9 ps at 239.6 ps of slew. Design review C1 and the open item on the line queue's spread (release 1.1's item 7, runs/30) name this path. The first round's repairs resized that cell's drivers and reached +15.8 ps on the estimate. Runs 32 and 35 started their first rounds from -40.2 and -36.4 ps, so this placement left the recurrence 47 to 51 ps worse.

Machine
-------

Each stage took 2.0 to 2.9 times as long as in run 32, also on a 15-core AMD EPYC. Short checks on other databases ran beside placement, the tree and the global route for some of their minutes, and the detailed route ran alone. At that rate the build to GDS takes about 8 hours, against 3 h 43 min in run 32 and about 3 h 50 min in run 35, and the release steps come on top.

Outcome
-------

The first round's route started at 20:58 UTC on 285 signal nets. The run was stopped at 22:15 UTC, in that route's third pass (1,812 and 623 violations after the first two, 598 at 90% of the third), so the first round, the two later rounds, the flavor ECO, the final stage and every release step did not run. No database of ce6d74d is signed off, and none of its figures after the first round's repairs is measured.

The build folder is kept outside the repository. Each stage is stamped with a hash of its inputs' content, so ``make release`` in that folder would start again from the first timing round. That would make the release of two ``make release`` runs in one folder at one commit, as run 35 was at two commits.

What went unchecked:

- The routed figures after the first round, every later round, sign-off, the views and the own checks of ce6d74d.
- Whether the placement that left the recurrence 47 to 51 ps worse than runs 32 and 35 comes from the netlist's change or from the placer's course on a new netlist. No placement of ce6d74d was repeated.

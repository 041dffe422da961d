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
     - 334 delay buffers in six rounds (43, 124, 106, 46, 12, 3); 745 hold buffers; register arrivals 371.4 to 409.8 ps at SS on the estimate (38.4 ps); setup +0.3 ps, hold +21.4 / +8.7 ps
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
     - extracted before: setup -87.6 ps at SS (TNS -2,073.0 ps), hold +18.4 / -1.5 ps at SS / FF, register arrivals 346.8 to 403.9 ps (57.1 ps). Trim to 40.7 ps (539, 9, 12 and 8 leaves swapped, 17, 7, 4 and 4 taken back), then -99.3 ps. Setup repair to +15.8 ps on the estimate (15 resized, 4 buffers, 1 clone, 5 pin swaps); 88 hold buffers, hold +24.8 / +9.0 ps; no slew split needed. 655 cells added, resized or moved, 543 of them in flavor only; 257 signal nets without wires to route, 4 pins without access from the seed list
     - before: setup -40.2 ps, hold +17.4 / +0.1 ps; 832 cells, 728 in flavor only
   * - first timing round, route (third ``make release``)
     - 6,449 s for the round, 4,064 s of it in the route
     - one attempt with 5 pins listed: 1,812, 623, 600 and 0 violations; 808,630 um, 1,034,609 vias; peak 37,247 MB
     - 3,890 s for the round; 1,852 to 0 violations in five passes, in a second attempt
   * - second timing round (``5_4_eco``)
     - 5,384 s, 3,643 s of it in the route
     - extracted before: setup -43.3 ps at SS (TNS -542.0 ps), hold +25.0 / +7.6 ps, register skew 40.4 ps (the trim swapped 10 leaves and took all of them back). Repairs: 2 buffers for slew, 2 for setup, 59 cells resized (57 in flavor), 8 pin swaps, 5 hold buffers; setup +15.6 ps on the estimate, hold +25.0 / +9.0 ps; 67 cells, 56 of them in flavor only; 40 signal nets to route. Route: 1,221, 356, 324, 2 and 0 violations; 808,604 um, 1,035,143 vias
     - 1,984 s; before: setup -51.5 ps, hold +22.0 / -0.0 ps; 65 cells; route 761, 346, 336 and 0
   * - third timing round (``5_6_eco``)
     - 5,247 s, 3,356 s of it in the route
     - extracted before: setup -14.7 ps at SS (TNS -156.1 ps), hold +24.6 / +9.0 ps, register skew 40.6 ps (the trim swapped 9 leaves and took 8 back). Repairs: 3 buffers, 10 cells resized (6 in flavor), 7 pin swaps, 1 hold buffer; setup +10.3 ps on the estimate, hold +24.6 / +9.1 ps; 15 cells, 7 of them in flavor only; 54 signal nets to route; no pin over its slew limit. Route: 592, 260, 248, 1 and 0 violations; 808,622 um, 1,035,322 vias
     - about 100 min; before: setup -16.0 ps, hold +22.2 / +9.0 ps; 10 cells; route 490, 268, 263 and 0

The worst path at the global route is the aligner's next-PC recurrence, from the line queue's head data (``head_data[128]``) to the read pointer copy ``u_lineq.ptr_copy[0].ptr[2]``, as in release 1.1's builds. It does not pass through the logic that ce6d74d added, whose START compare reads registers only. After the detailed route the worst path runs from the line queue's count (``u_lineq.count[2]``) to ``second_data[100]``: the count's decode is carried across the die through seven wire and length buffers (about 400 ps), and an ``AO32x1`` with 15.3 fF at its output takes 134.9 ps at 239.6 ps of slew. Design review C1 and the open item on the line queue's spread (release 1.1's item 7, runs/30) name this path. The first round's repairs resized that cell's drivers and reached +15.8 ps on the estimate. Runs 32 and 35 started their first rounds from -40.2 and -36.4 ps, so this placement left the recurrence 47 to 51 ps worse.

Machine
-------

Each stage took 2.0 to 2.9 times as long as in run 32, also on a 15-core AMD EPYC. Short checks on other databases ran beside placement, the tree and the global route for some of their minutes, and the detailed route ran alone. The first and second timing rounds of the third ``make release`` took 1.7 and 2.7 times as long as run 32's, with the CI run of 6e58ef3 beside the second round's repairs for about ten minutes. At that rate the build to GDS takes about 8 hours, against 3 h 43 min in run 32 and about 3 h 50 min in run 35, and the release steps come on top.

First make release, stopped
---------------------------

The first round's route started at 20:58 UTC on 257 signal nets. Its first attempt stopped after 64 minutes, in the third pass, with DRT-1231 on ``u_addr_dma0.g_stream[1].stride[92]$_DFF_P_/D``, a pin without an access point on a net that the round did not change. The second attempt, with that pin listed, was stopped at 22:15 UTC at the start of its first pass. The first round's figures after its repairs, and everything later, therefore come from the runs below.

Second make release in the same folder
--------------------------------------

The build folder was kept outside the repository. Each stage is stamped with a hash of its inputs' content, so ``make release`` there started again at the first timing round. It was started on 2026-12-24 at 22:26 UTC at commit 87186a5, which differs from ce6d74d only in documents, on the same machine. Its extraction and repairs gave the same figures, the same list of changed cells and the same legalized database as the first (``5_3_eco_placed.odb``, df58f17e38951167). It was stopped again at 23:05 in the route, and commit 6e58ef3 added the pin above to the first round's seed list (``flow/seq/eco_access.txt``), so that the route lays its net from the pins in the first attempt. ``make release`` at 6e58ef3 started at 23:07 UTC. The seed list is an input of the first round only, so every earlier stage stayed stamped, and the round's repairs gave the same database a third time.

The worst path before the second and third rounds is the aligner's next-PC recurrence, from ``u_align.pc`` to the line queue's read pointer copies (``u_lineq.ptr_copy[2].ptr[4]`` at -43.3 ps, ``u_lineq.ptr_copy[0].ptr[8]`` at -14.7 ps), design review C1.

Outcome
-------

The three timing rounds ran through, each route in one attempt, and the third round's routed database reads 0 violations. The flavor ECO (``5_7_eco``, 293 s) read -1.0 ps at SS on 28 endpoints under its 10 ps target and swapped 40 cells (38 in its first pass, 2 in its second). The final stage (435 s) reads setup +15.0 ps at SS (TNS 0), worst from ``start_valid`` to ``u_bstore.quad0_bank1.wdata[13]``, hold +24.9 ps at SS and +8.8 ps at FF, and no slew or capacitance violation, and the GDS was written (24 s). The third ``make release`` took 17,834 s to GDS and went on into the release steps at about 04:04 UTC; they were stopped at 04:05 UTC so that the work could land. No database of ce6d74d was signed off in this run.

The flavor ECO's own summary after its second and third passes reads -514.2 and then -1,410.0 ps at SS (``5_7_eco.flavor.txt``, ``5_7_eco.repaired.summary.txt``), while its timing report written in the same session and the final stage read +15.0 ps. Run 37 traced it to a stale running figure in the timer, fixed the stage, and ran the release steps on the same database (runs/37-release-1.2.rst).

What went unchecked:

- Sign-off, the views and the own checks of ce6d74d, in this run. They ran in run 37.
- Whether the placement that left the recurrence 47 to 51 ps worse than runs 32 and 35 comes from the netlist's change or from the placer's course on a new netlist. No placement of ce6d74d was repeated.
- Whether a route from an equal database repeats: the first round's route ran to its end once, from a database that the first two runs also made.

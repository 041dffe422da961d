Release 1.1 rebuilt from an empty folder, detailed route from DEF and guides
============================================================================

Run 34 is a build of release 1.1 from an empty folder in one ``make release``. It started on 2026-12-23 at 19:47 UTC in a clean clone of commit 188db03, with an empty build folder, on a machine with 15 cores (Intel Xeon at 2.6 GHz) and 47 GB. Runs 32 and 33 ran on a machine with 15 AMD EPYC cores, and the stages took 1.3 to 1.6 times as long here. Thread counts are the flow's: 8, and 14 for detailed routing and the ECO routes.

Commit 188db03 differs from release 1.1's first build (98773ac, runs 32 and 33) in one stage: the detailed route now starts from the global route's DEF and route guides, read into a new database, and no longer from the global route's database (``flow/canonical.tcl``). Every other file that a stage hashes is unchanged.

Detailed route from DEF and guides
----------------------------------

Runs 32 and 33 found that the databases of one commit vary in their internal order with the environment and the working folder, at equal DEFs and equal route guides, and that the detailed route from the other order took another course to another layout (runs/33). Two global routes of that kind, read again from their DEF and guides, gave one database byte for byte.

The detailed route stage therefore runs three sessions:

- export: the global route's database is written as ``5_1_global_route.def`` and ``5_1_global_route.guide``, with a listing (``5_1_global_route.keep.txt``) of every instance (master, place, orientation, placement status, dont_touch, source, group), every net (use, wire type, dont_touch, special, non-default rule, pin counts), every port (net, direction, use, shapes, status), the counts of regions, groups, blockages, obstructions, rows and non-default rules, and the block's stored starting utilization;
- import: the kit's LEFs, the DEF and the guides are read into a new database, and what the DEF does not carry is set again from the listing (the spares' FIRM status and dont_touch, the tie nets' dont_touch, the FIRM macros, the starting utilization). The new database is listed the same way, and the stage fails if any line differs;
- the detailed route from that database, as before.

That is the stage as built at 188db03. Its reading of the guides was corrected after this run (see the third round below).

At 188db03 ``make canonical-cases`` (in CI) passed a small layout with a non-default rule, a fenced group, a soft blockage, a FIRM dont_touch spare and route guides, and failed, as required, on a copy of its DEF with one instance turned, on one without the non-default rule (both on the listing's comparison) and on an export without its guides.

In run 34 the export listed 189,735 lines, and the import found all of them equal after setting 8,637 items again. The figures below compare the stages with the two earlier builds of the same stage inputs from empty folders, and with the trial of runs/33, which read run 32's and the second clone's global routes from DEF and guides in a scratch session and routed from that database once.

.. list-table:: Stages of the builds from empty folders
   :header-rows: 1

   * - stage
     - run 32 (release 1.1's first build)
     - second clone (runs/33)
     - run 34
   * - synthesis, floorplan, global placement
     - e48e7da85f056285, eb365954c2474d24, a2339291959f8c1c
     - the same
     - the same
   * - placement
     - 1342c1041170c293
     - a505707a6cc94b7c
     - a505707a6cc94b7c; setup -11.7 ps at SS, hold +16.6 / +1.8 ps
   * - tree
     - cd587812a5745866, DEF 9baa0b6deee588f7
     - cfcfa18cd7611d12, DEF 9baa0b6deee588f7
     - 982580a3d720c77c; setup +0.2 ps, hold +21.8 / +9.0 ps
   * - global route
     - f9b0bec9931a9d0f, DEF 3bd797287a040ec1, guides f5d7e15b2821dfce
     - 0003b582ddc5aa4a, DEF 3bd797287a040ec1, guides f5d7e15b2821dfce
     - 0c0b2f60f2dd744c, DEF 3bd797287a040ec1, guides f5d7e15b2821dfce; setup -23.5 ps, hold +20.1 / +3.9 ps
   * - global route read from DEF and guides
     - 5d5baf39a4d51887 (trial, runs/33)
     - 5d5baf39a4d51887 (trial, runs/33)
     - 5d5baf39a4d51887 (the stage's import, before the listing's items are set); 36e458791c97fc13 with them
   * - detailed route
     - from the global route's database: 32,120, 5,823, 4,416, 184, 8 and 0 violations; 814,221 um, 1,036,186 vias
     - from the global route's database: 31,762, 5,555, 4,215, 117, 3 and 0; 814,201 um, 1,036,409 vias. From the database read from DEF and guides (trial, runs/33): 32,401, 5,700, 4,370, 92, 13, 7, 7 and 0; 814,199 um, 1,036,716 vias
     - 32,401, 5,700, 4,370, 92, 13, 7, 7 and 0; 814,199 um, 1,036,716 vias; 2fe3e6a1954951e5; 5,041 s

The tree stage gave a fourth database order (982580a3d720c77c) at the same DEF-level result: its global route wrote the DEF and guides of every earlier build, and the import read them into the same database as the trial of runs/33, byte for byte. From that database the detailed route took the trial's course pass for pass, on another machine, in another folder and process, and ended with the same wire length and via count. The trial's routed database was not kept, so the two routed databases were not compared by hash.

Timing ECO rounds
-----------------

.. list-table::
   :header-rows: 1

   * - stage
     - before the repair (extracted, SS; hold SS / FF)
     - after the repair (estimate on the changed nets)
     - route
     - time
   * - first round (``5_3_eco``)
     - setup -36.4 ps, TNS -943.0 ps; hold +16.7 / +1.0 ps
     - setup +10.2 ps; hold +22.5 / +9.0 ps; 888 cells added, resized or moved, 771 of them in flavor only; 133 nets routed again
     - first attempt stopped on a pin without an access point (``u_addr_dma0.g_stream[1].stride[82]$_DFF_P_/D``), not in the round's seed list; the second attempt: 2,111, 684, 640, 5 and 0 violations, 814,327 um, 1,038,985 vias
     - 5,905 s
   * - second round (``5_4_eco``)
     - setup -53.4 ps, TNS -3,374.8 ps; hold +22.8 / +5.2 ps
     - setup +10.1 ps; hold +22.8 / +9.0 ps; 26 cells, 6 in flavor only; 35 nets
     - 691, 330, 322 and 0 violations, 814,412 um, 1,039,195 vias
     - 2,645 s
   * - third round (``5_6_eco``)
     - setup +2.6 ps; hold +22.4 / +8.4 ps
     - stopped in its second ``repair_design`` with RSZ-0074: ``Failed to build tree from global routes for pin '_116255_/Y' and net '_052573_' ... found route to 1 pins, expected 8``
     - not reached
     - failed after about 11 minutes

``make release`` therefore stopped at 00:30 UTC with ``build: FAIL`` in ``build/release/summary.txt``, and no release step ran.

Cause of the third round's stop
-------------------------------

Not found. The ECO rounds repair inside an incremental global route (``global_route -start_incremental``), and the resizer builds the trees of the nets that it rebuffers from their global routes. In this round the setup repair swapped the pins of 7 cells and resized 10; the ``repair_design`` after it then found the route of ``_052573_`` (a NOR2 driving eight AOI inputs) to reach one of its eight loads, and stopped. Five ``makeBufferedNet failed`` warnings (RSZ-0075, on ``wire22604``, ``wire22944`` and ``_116255_``) came before it; the first two rounds had none.

The database read from DEF and guides differs from the global route's in its guides, which the ECO rounds keep. The guide file of ``write_guides`` holds a layer and a box a line. Read back with ``read_guides``, every guide lost its via layer (the global route writes, for ``_052573_``, guides such as M1 to M2 and M3 to M4; read back, each has its own layer as via layer) and its flag of reaching a pin (309,781 flagged guides in the global route's database, none after the reading), and each net's guides came in another order. Three trials of the third round's repair session alone (``flow/eco.tcl`` at 188db03 on 14 threads, from the second round's database) tested whether that was the cause:

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - the setup repair's pin swaps turned off (``-skip_pin_swap``)
     - stopped earlier, in the setup repair, with RSZ-0074 on ``_039601_`` (route to 1 of 2 pins)
   * - the pin flags copied back onto the guides from the global route's database (281,563 guides)
     - the same stop on ``_052573_``
   * - every net's guides replaced by the global route's, with their via layers, flags and order (89,722 nets; 880 nets that the rounds changed left as they were)
     - the same stop on ``_052573_``

So neither the pin swaps nor the guides' lost detail cause the stop, and what does was not found in this run. Runs 31 to 33 took the three rounds through from the global route's own database without this stop, on other layouts.

The reading from DEF and guides was corrected all the same, since it dropped what the global route wrote: the export now lists every guide with its layer, via layer, congestion and pin and jumper flags, net by net in the database's order (``5_1_global_route.guides.txt``), and the import makes the guides from that listing in place of ``read_guides``. The stage's listing counts each net's guides, its via guides and its flagged guides, so a database that loses any of them fails the stage. On run 34's global route the corrected export and import made 1,040,075 guides and found all 189,735 listed lines equal (the database as read: 98acca89847a6119). ``make canonical-cases`` fails, as required, on a guide listing without its pin flags and on one without its via layers, and on an export without its guide listing. No detailed route was run from the corrected reading, so its course, and whether the three rounds then run through, is not known.

Status
------

- Release 1.1 stays the database of runs 32 and 33 (tag ``release-1.1``, commit 55b3704), which passed its release steps. Run 34 did not make a release, and no release step ran on it.
- The detailed route repeated from the global route's DEF and guides across two builds on two machines (this run and the trial of runs/33). With the corrected reading the detailed route's input changes (its guides now carry their via layers and flags), so that repeat has to be shown again.
- The flow at the commit after this run has not built through: the third timing round stopped on RSZ-0074 in run 34, with the cause not found, and the corrected reading has not been built.
- The first round stopped once on a pin without an access point that its seed list does not hold (``u_addr_dma0.g_stream[1].stride[82]$_DFF_P_/D``), which cost one route attempt (about 45 minutes on this machine). The seed list was not changed, since its round's layout changes with the corrected reading.
- The stages before the detailed route still vary in their database's internal order (a fourth tree database in four builds) at equal DEFs.

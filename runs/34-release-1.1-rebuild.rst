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

``make canonical-cases`` (in CI) passes a small layout with a non-default rule, a fenced group, a soft blockage, a FIRM dont_touch spare and route guides, and fails, as required, on a copy of its DEF with one instance turned, on one without the non-default rule (both on the listing's comparison) and on an export without its guides.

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

The tree stage gave a fourth database order (982580a3d720c77c) at the same DEF-level result: its global route wrote the DEF and guides of every earlier build, and the import read them into the same database as the trial of runs/33, byte for byte. From that database the detailed route took the trial's course pass for pass, on another machine, in another folder and session, and ended with the same wire length and via count. The trial's routed database was not kept, so the two routed databases were not compared by hash.

Status
------

The first timing ECO round started at 21:55 UTC on the routed database above. This record is completed with the ECO rounds, the final stage and the release steps as they end.

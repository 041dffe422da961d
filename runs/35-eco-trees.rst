Cause of the third round's stop, and a rebuild with its fix
===========================================================

Run 34's third timing ECO round stopped in its second ``repair_design`` with RSZ-0074: the resizer found the global route of ``_052573_`` to reach one of its eight loads (runs/34, design review C15). This record gives the cause, the fix at commit 6f039ea, the third round run again with the fix on run 34's second-round database, and run 35, a build of 6f039ea from an empty folder. Every run here was on the machine of run 34 (15 Intel Xeon cores at 2.6 GHz, 47 GB), with the flow's thread counts (8, and 14 for the repair sessions and routes) and address randomization off.

Cause
-----

On a routed block ``repair_timing`` sets the parasitics source to the detailed routing (its Tcl body: ``if { [design_is_routed] } { est::set_parasitics_src "detailed_routing" }``). From then on the resizer builds the tree of each net that it rebuffers from the global router's route of that net, and it stops with RSZ-0074 when the tree reaches fewer loads than the net has, or warns with RSZ-0075 and leaves the net when it reaches none. This holds for the setup repair and for every ``repair_design`` after it. The ECO round's session starts the global router with ``global_route -start_incremental``, which routes nothing and loads nothing, so the router holds routes only for the nets that the repairs change and it routes again.

Five sessions of the third round's repair script (``flow/eco.tcl``) on run 34's second-round database showed this. Sessions A to D printed the resizer's trees with ``set_debug_level RSZ repair_net 2``.

.. list-table::
   :header-rows: 1

   * - session
     - change to ``flow/eco.tcl`` at 9837dfa
     - result
   * - A
     - none
     - the same stop on ``_052573_``. The resizer listed the eight loads' grid points and no route segment for that net or any other net that it looked at. The driver ``_116255_/Y`` and one load, ``_116271_/B1``, share the grid point (141075, 149625), so the tree held that one load. Five RSZ-0075 warnings before it, on ``wire22604`` and ``wire22944``, are nets with no load in the driver's cell
   * - B
     - the routes loaded from the database's guides (``grt::have_routes``, 5 s) before ``global_route -start_incremental``
     - the same stop. Now the route had 31 segments, but each on one layer at one point: run 34's guides had been read with ``read_guides``, which gives each guide its own layer as its via layer, so no segment joins two layers and the driver's point connects to nothing
   * - C
     - as B, on the scratch database of runs/34 in which every net that the rounds left unchanged has the global route's own guides, with via layers
     - stopped earlier, in the setup repair, on ``net22598`` (driver ``wire22606``): 23 loads of 28. Its route was one connected piece of 156 segments, but the grid points of 5 loads (``_089399_/A``, ``_089519_/A``, ``wire22604/A``, ``_088195_/A``, ``_087981_/A``) were not on it. After the detailed route the global router places a pin on the grid by its access points, so guides written at global routing do not reach every pin
   * - D
     - a whole ``global_route`` with the global route stage's layers and adjustments before ``global_route -start_incremental``
     - the same stop on ``_052573_``. A separate session found why: the global router routed 0 nets on that database, since it routes no net that has wires
   * - E
     - the fix below
     - the repairs ran through, with no RSZ-0074 or RSZ-0075

Whether the rounds of release 1.1 (runs 32 and 33) built their trees the same way is not known here: their logs were made on another machine and were not kept. They ran the same script on the same OpenROAD, so their repairs most likely rebuffered no net with loads outside the driver's cell either.

Fix
---

Commit 6f039ea gives the repairs a route of every net that reaches every pin:

- the extraction session of each timing round (``flow/eco_extract.tcl``, with ``ECO_ROUTES=1`` from the Makefile's ``eco_command``), which saves nothing but the SPEF, now also takes the wires off every signal net, routes the block globally with the layers and adjustments of the global route stage, and writes the routes as segments (``ECO_SOURCE.segments``). Congestion is allowed there and written to ``ECO_STAGE.repair_routes.rpt``, since these routes shape the repairs' trees and nothing else;
- the repair session reads them with ``grt::read_segments`` before ``global_route -start_incremental``. The reading fails on a net whose segments are not connected (GRT-0262) or miss one of its pins (GRT-0263);
- at the end of the round the global router writes the guides of every net that it holds a route for. The session therefore lists every net's guides before the repairs and puts them back on each net that still has its wires (FLW-0102), so that a net's guides stay those of the route that its wires follow. Nets without wires keep the guides of their new routes;
- FLW-0020 now also counts the signal nets without wires. The resizer takes the wires off the nets that it changes on a routed block, so the count of nets whose wires the script itself takes off (0 in session E) says little;
- the first round's seed list (``flow/seq/eco_access.txt``) gains run 34's pin without an access point, ``u_addr_dma0.g_stream[1].stride[82]$_DFF_P_/D``.

Third round with the fix, on run 34's second-round database
-----------------------------------------------------------

Session E ran ``flow/eco_extract.tcl`` and ``flow/eco.tcl`` of 6f039ea on run 34's ``5_4_eco`` database in a scratch folder:

- extraction and the global route without wires took 97 s. The global route routed 90,725 nets, 1,001,092 um, with no overflow, in 57 s;
- the repair session read the segments without an error and took 276 s. Setup at SS went from +2.6 ps (extracted) to +12.2 ps (estimate on the changed nets), hold at FF from +8.4 to +9.1 ps and at SS stayed +22.4 ps. The round changed 15 cells: 12 resized (1 up, 11 in flavor, 11 of the 15 counted as flavor only in place) and 3 hold buffers added, with 4 pin swaps. The slew split found no pin over its limit. The guides of 90,682 nets were put back;
- its route (``flow/eco_route.sh``) found 46 signal nets without wires and routed them in one attempt in 35 minutes: 641, 286, 276 and 0 violations;
- the flavor ECO's extraction of that routed database read setup at SS -1.4 ps on one endpoint and hold +22.4 / +9.1 ps at SS / FF. The flavor ECO (``flow/eco_vt.tcl``, run by hand on 2 threads) swapped 1 cell and left +3.6 ps, on the port path from ``mtx_uop_ready`` to ``u_slot_mtx.read_ptr[0]``, which no swap on the path improved further. This database was not taken further: its first two rounds were made by the script before the fix.

The repair session was run a second time in another folder, from the same database with a new extraction, at 6f039ea on 14 threads (the first ran the same script with two log messages worded otherwise). The SPEFs were equal but for their date line, the segment files were equal (f22f4197dd520db6), and the legalized databases were equal byte for byte (``5_6_eco_placed.odb``, 7680173520a8679d), with the same list of changed cells. So a timing round's repairs repeat from an equal routed database. The second route of that database was not run, since a detailed route needs about 35 GB and run 35's was running.

Run 35: build from an empty folder at 6f039ea
---------------------------------------------

Run 35 is one ``make release`` in a clean clone of 6f039ea with an empty build folder, started on 2026-12-24 at 01:51 UTC.

The stages so far, against run 34 (commit 188db03, the same machine), with each database's hash:

.. list-table::
   :header-rows: 1

   * - stage
     - run 34
     - run 35
     - stage ended (UTC)
   * - synthesis, floorplan, global placement
     - e48e7da85f056285, eb365954c2474d24, a2339291959f8c1c
     - the same
     - 01:52, 01:53, 01:59
   * - placement
     - a505707a6cc94b7c; setup -11.7 ps at SS, hold +16.6 / +1.8 ps
     - 1342c1041170c293 (run 32's); the same slacks
     - 02:08
   * - tree
     - 982580a3d720c77c
     - 982580a3d720c77c
     - 02:14
   * - global route
     - 0c0b2f60f2dd744c, DEF 3bd797287a040ec1; setup -23.5 ps, hold +20.1 / +3.9 ps
     - the same database, DEF and slacks
     - 02:24
   * - global route read from DEF and guides
     - 5d5baf39a4d51887 as read (guides by ``read_guides``)
     - 98acca89847a6119 as read, from a guide listing equal to the one that the corrected export wrote from run 34's global route (37a117aa4c9b4f7e, runs/34); 189,735 listed lines equal; 1,040,075 guides; e1a84797768445cd with the listing's items set again
     -
   * - detailed route
     - 32,401, 5,700, 4,370, 92, 13, 7, 7 and 0 violations; 814,199 um, 1,036,716 vias; 2fe3e6a1954951e5; 5,041 s
     - the same course, wire and vias; 95f63fefb2dd8449. Both databases, written as DEF by ``flow/layout_def.tcl``, give the same DEF byte for byte (b25c22551e9c7383); 3,624 s with the export and the import
     - 03:24
   * - first round (``5_3_eco``)
     - before: setup -36.4 ps (TNS -943.0 ps), hold +16.7 / +1.0 ps. After the repairs (estimate): +10.2 ps, +22.5 / +9.0 ps; 888 cells, 771 in flavor only. Route: a first attempt stopped on a pin without an access point; the second 2,111, 684, 640, 5 and 0 violations, 814,327 um, 1,038,985 vias; 5,905 s
     - before and after the repairs the same figures and the same 888 cells; 240 signal nets without wires. Route with run 34's pin in the seed list, in one attempt: 2,065, 701, 640, 5 and 0 violations, 814,368 um, 1,039,015 vias; 4da0f3ffd11263e1; 3,015 s
     - 04:14
   * - second round (``5_4_eco``)
     - before: -53.4 ps (TNS -3,374.8 ps), hold +22.8 / +5.2 ps. After: +10.1 ps, +22.8 / +9.0 ps; 26 cells, 6 in flavor only. Route: 691, 330, 322 and 0 violations, 814,412 um, 1,039,195 vias; 2,645 s
     - before: -29.4 ps (TNS -1,466.3 ps), hold +23.0 / +5.1 ps. After: +10.9 ps, +23.0 / +9.0 ps; 30 cells, 8 in flavor only (2 buffers removed, 2 inserted by the setup repair, 2 by the slew repair, 12 resized, 14 hold buffers); 58 signal nets without wires. Route: 717, 327, 323 and 0 violations, 814,453 um, 1,039,320 vias; 653a5bb1e0ed933b; 2,536 s
     - 04:57
   * - third round (``5_6_eco``)
     - before: +2.6 ps, hold +22.4 / +8.4 ps; stopped in its repairs with RSZ-0074
     - before: +2.9 ps, hold +22.6 / +9.0 ps. After: +11.0 ps, +22.6 / +9.0 ps; 10 cells, 8 in flavor only, 1 hold buffer; 25 signal nets without wires. Route: 535, 291, 282 and 0 violations, 814,469 um, 1,039,394 vias; 2,470 s
     - 05:38
   * - flavor ECO (``5_7_eco``)
     -
     - before: +2.3 ps at SS on one endpoint, the port path from ``mtx_uop_ready`` to ``u_slot_mtx.read_ptr[0]``; 1 cell to SL; after: +7.3 ps, hold +22.5 / +9.1 ps; 135 s
     - 05:40

No RSZ-0074 or RSZ-0075 came in any of run 35's rounds. The first round changed the same 888 cells as run 34's, so in that round no tree decided a change; its route differs from run 34's second attempt from its first pass on, since the guides of the nets that kept their wires now carry their via layers and flags. From the second round on the repairs differ.

Final stage
-----------

The final stage of 6f039ea stopped after the fill: ``check_supplies`` found 698,366 supply pins unconnected (FLW-0013). The database that the detailed route stage reads from DEF and guides has no global connection rules, since the DEF carries none, while the global route's database had the two of ``flow/seq/pdn.tcl``. So every ``global_connect`` after it did nothing: the cells' own supply pins kept their connections from the DEF (97,964 on VDD in both databases), but the cells that the ECO rounds added and the fillers got none. The stage's listing compares instances, nets and ports, and did not list the rules, so the import passed. Run 34 never reached the final stage, so this was not seen before.

Commit 036d56d sets the two rules again in the final stage where the database has none (``flow/final.tcl``). The clone was brought to 036d56d, whose stage inputs up to the flavor ECO are those of 6f039ea, so those stages stayed stamped, and ``make release`` ran again at 05:48 UTC: the final stage and the GDS took 252 s, and the release steps followed. The final stage's summary reads setup +7.3 ps at SS (TNS 0), hold +22.5 ps at SS and +9.1 ps at FF, and no slew or capacitance violation.

The release steps ran side by side from 05:52 to 06:36 UTC (about 44 minutes), and ``build/release/summary.txt`` ended with ``0 failed``:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``make signoff``
     - PASS, exit status 0, 1,860 s: ``SIGNOFF PASS seq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``, and the own checks
   * - ``signoff run signoff/seq.toml --release``
     - PASS, 1,728 s, the same line. The lock check was not applicable, since the clone had no lock reference beside it
   * - views, views-check
     - PASS, 464 s and 206 s
   * - ECO checks of the three timing rounds and of the flavor ECO
     - PASS, 51, 94, 71 and 56 s
   * - spares-check, clock-report, scan-capture
     - PASS, 16, 290 and 1,371 s

The sign-off's slack items read setup +7.1 ps at SS, +128.7 ps at TT and +189.0 ps at FF, each on the port path from ``mtx_uop_ready`` to ``u_slot_mtx.read_ptr[0]``, and hold +22.5, +15.2 and +9.1 ps at SS, TT and FF in both modes, on scan links. The other figures of the sign-off (skew, slew, power, IR drop) were not read out for this record; they are in the run's report, which is not kept in the repository, and ``runs/signoff.csv`` was not renewed from it, since run 35 is not a release.

Status
------

- The cause of RSZ-0074 is found and fixed: with the fix, run 34's third round and run 35's three rounds ran through.
- Run 35 is not a release. Its build from an empty folder at 6f039ea stopped at the final stage, and it was finished by a second ``make release`` at 036d56d in the same folder, so it is two runs at two commits. Release 1.1 stays the tagged build of runs 32 and 33. From an empty folder at 036d56d, the stage times of run 35 add up to about 3 h 50 min to GDS, and the release steps took about 44 minutes on this machine.
- Setup at SS after the flavor ECO is +7.3 ps in the flow's reading, 0.6 ps under release 1.0's +7.9 ps and 3.9 ps under release 1.1's +11.2 ps. It sits on one port path, from ``mtx_uop_ready`` through two NOR gates, a chain of seven buffers, an inverter and a buffer of 76 loads to ``u_slot_mtx.read_ptr[0]``, whose input delay is 590 ps of the 1,176 ps period after the reference register's clock. The third round's route left it at +2.3 ps after +11.0 ps on the estimate, and the flavor ECO found one cell to swap on it. The same path was the worst in the trial on run 34's layout (+3.6 ps).
- Repeat: from the corrected reading the detailed route wrote run 34's routed layout again, byte for byte in DEF, and a timing round's repair session repeated byte for byte from one database in two folders. An ECO route was not run twice from one database, and the stages before the detailed route still vary in internal order at equal DEFs.
- The ECO rounds' databases hold the cells that they add without supply connections until the final stage sets the rules again (design review C16).

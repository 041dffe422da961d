Where the first detailed route pass leaves its violations
=========================================================

Run 23 routes run 15's global route with the first pass only and sorts the pass's markers by place, layer and type. The commands were ``make route BUILD_DIR=<scratch folder> ROUTE_LAST_PASS=0 ROUTE_THREADS=7`` on a copy of run 15's stages up to global route (up to date by their input hashes at commit 1786e67), then ``make route-markers MARKER_STAGE=5_route`` on the same folder. The pass ran on 7 threads beside the placement of another build, and took 48 min with a peak of 30.5 GB.

The pass ended with the same count as run 15's first pass on 14 threads:

.. code-block:: text

   Completing 100% with 22078 violations.
   [INFO DRT-0199]   Number of violations = 31021.

The report that ``-output_drc`` writes lists 27,210 markers, not 31,021. Where the other 3,811 went (merged boxes or markers the report leaves out) was not traced, so the tables below cover the 27,210 in the report.

By place
--------

The regions are the floorplan's, with cell area and free area from the placement (runs/15). A marker within 2 um of a macro's outline counts as macro edge.

.. list-table::
   :header-rows: 1

   * - place
     - markers
     - on M2
     - cells (um2)
     - markers per 1,000 um2 of cells
   * - west column
     - 4,246
     - 2,935
     - 1,512
     - 2.81
   * - east column
     - 3,284
     - 2,043
     - 1,546
     - 2.12
   * - west address units
     - 5,665
     - 3,836
     - 2,426
     - 2.34
   * - east address units
     - 4,542
     - 2,233
     - 2,520
     - 1.80
   * - crossbar and line queue
     - 5,390
     - 3,047
     - 2,646
     - 2.04
   * - centre
     - 3,219
     - 2,048
     - 1,953
     - 1.65
   * - macro edge
     - 539
     - 0
     - n/a
     - n/a
   * - over a macro
     - 91
     - 0
     - n/a
     - n/a
   * - other (channels of the bank band)
     - 234
     - 23
     - n/a
     - n/a

By type, the largest groups:

.. code-block:: text

   Lef58EolKeepOut|M2         8764
   Recheck|M2                 4107
   Recheck|M3                 3154
   Lef58SpacingEndOfLine|M2   1626
   Recheck|M4                 1367
   Short|M2                   1194
   Metal Spacing|M3           1081

Reading
-------

The markers lie in every standard cell region, 1.65 to 2.81 for every 1,000 um2 of cells, and the busiest regions are not the ones with the highest utilization (the address-unit strips and the crossbar, runs/15). The macro edges, the space over the macros and the channels hold 864 markers, 3.2% of them. So the first pass's count does not come from one place in the floorplan, and no change to the regions or the channels would remove most of it.

59% of the markers are on M2 (16,165), and a third of all are M2 end-of-line keep-outs (8,764), the kit's rule on the ends of M2 segments near cell pins. A third (8,943) are recheck markers, places that the router marks to look at again rather than drawn shapes. The first pass is therefore mostly M2 pin access at this cell density, and the later passes spend their 1 h 50 min (runs/15) clearing it. Lower density around the pins or other pin-access settings are the candidates for a shorter route. Neither was tried, and the route time of 2 h 23 min stands.

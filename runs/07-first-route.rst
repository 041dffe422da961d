First pass to GDS at the committed outline
==========================================

This run took the RTL of commit 86256d7 through placement, clock tree, routing, fill and GDS at the committed core of 244.0 x 187.7 um (die 248.3 x 192.0 um), with the flow of commit 7335ce7 and the fixes recorded below. Every stage ran at 8 threads.

Placement
---------

From placement on, the flow times a functional view with ``scan_en`` free (``constraints/flow.sdc``). In run 06 the case analysis on ``scan_en`` had kept ``repair_design`` off the enable's tree, and the clock tree report showed 6.5 ns of slew on the enable buffers:

.. code-block:: text

   scan_enable_4_48/A                    320.00 6571.22 -6251.22 (VIOLATED)

With the enable free, its tree is repaired and the scan-enable paths are timed at 1176 ps as well, which moves the worst endpoints little and adds TNS. Placed, SS in ``func``, ideal clocks, placement parasitics (``3_place.summary.txt``):

.. list-table::
   :header-rows: 1

   * - figure
     - run 06 (smaller core)
     - this run
   * - setup WNS / TNS (ps)
     - -9.0 / -103
     - -35.0 / -3,006
   * - hold WNS SS / FF (ps)
     - +7.1 / -2.2
     - +12.8 / -0.1
   * - standard cells
     - 81,455
     - 81,537

The worst paths are the ones of run 06: a semaphore list head into its buffer, the aligner's PC into the line queue's read pointer, and the crossbar's port select into ``second_data``. The floorplan check passes 9 of 10 items. Utilization reads 57.2% of the 22,211 um2 free after port buffers and repair, against 51.5% for the same netlist before repair in CI. Regions and channels:

.. code-block:: text

   west_column               1448      3136  46.2%
   east_column               1470      3003  49.0%
   west_address_units        2371      3945  60.1%
   east_address_units        2385      3949  60.4%
   crossbar_line_queue       2586      4073  63.5%
   center                    2036      4091  49.8%

   channel    nets     M3     M5     M7 tracks
   west        675    323    232    160    715
   east        675    325    233    166    724

Clock tree
----------

Four variants of the tree were built on the run-06 placement and their clock arrivals read at SS with placement parasitics, before any repair (max arrival at each clock pin, ps):

.. list-table::
   :header-rows: 1

   * - variant
     - free flops
     - gated flops
     - SRAMs
   * - stock (SRAMs on the nearest leaf net)
     - 365 to 455
     - 337 to 384
     - 393 to 470
   * - ``-balance_levels``
     - same as stock
     - same as stock
     - same as stock
   * - ``-no_insertion_delay``
     - 304 to 392
     - 405 to 463
     - 329 to 402
   * - SRAMs on their own buffer beside the leaf
     - 365 to 440
     - 337 to 384
     - 400 to 448

``-balance_levels`` changed nothing, and ``-no_insertion_delay`` puts the clock gates on the register tree, so gated flops come about 120 ps after free ones. The flow keeps the stock builder, which clocks the gates ahead of the flops, and gives each SRAM its own buffer driven from the leaf's input.

At the committed outline the first tree used a hold margin of 15 ps. Repair then inserted 11,398 hold buffers and still left hold 35.2 / 47.4 ps short at SS / FF:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 11398 hold buffers.

Almost all of them sit on scan links. A link is a flop's QN wired straight into the next flop's SI, with about 11 ps of hold slack at FF when both flops share a leaf, so any margin above that buffers nearly every link. With a margin of 5 ps the same tree needed 6,110 hold buffers and met hold at both corners:

.. list-table::
   :header-rows: 1

   * - figure
     - margin 15 ps
     - margin 5 ps
   * - setup WNS / TNS at SS (ps)
     - -6.7 / -67
     - -6.7 / -65
   * - hold WNS SS / FF (ps)
     - -35.2 / -47.4
     - +15.3 / 0.0
   * - hold buffers
     - 11,398
     - 6,110
   * - standard cells
     - 94,956
     - 89,668

Clock arrivals of the margin-15 tree at SS: free flops 311 to 410 ps, gated flops 315 to 369 ps, clock gates 218 to 253 ps, SRAMs 377 to 427 ps. The SRAMs are clocked about 40 ps after the mean flop.

Global routing
--------------

Global routing found no overflow on the first try, with plenty of room above M4:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              759182        312818           41.20%             0 /  0 /  0
   M3             1030427        401536           38.97%             0 /  0 /  0
   M4              794778        234676           29.53%             0 /  0 /  0
   M5              945006        157105           16.62%             0 /  0 /  0
   M6              770864        186564           24.20%             0 /  0 /  0
   M7              780629         22197            2.84%             0 /  0 /  0
   Total          5080886       1314896           25.88%             0 /  0 /  0

The first repair after it ran inside incremental global routing and stopped:

.. code-block:: text

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (243, 187) usage=65535 limit=3400

The repair now reads the global routes' parasitics without incremental routing, and the block is routed globally again afterwards, which takes under a minute. Setup before repair was -228.6 ps at SS (``a_bundle``, the aligner's output). After repair, with 634 more hold buffers (``5_1_global_route.summary.txt``):

.. code-block:: text

   setup_wns_slow_ps         -38.5
   setup_tns_slow_ps      -14773.3
   hold_wns_slow_ps           12.7
   hold_wns_fast_ps           -7.7

Most failing endpoints are scan-enable pins. The flow's view leaves ``scan_en`` free and times it from an input delay of 470 ps through its buffer tree, which no sign-off mode does (``func`` holds it at 0 and ``shift`` has a 10 ns period). The worst functional paths are the crossbar into ``second_data`` (-38.5 ps) and descriptor loads in ``u_addr_dma0``. The worst hold endpoints are data pins of bank ``quad2_bank2`` (-7.7 ps at FF), whose clock comes late.

Detailed routing
----------------

On 8 threads the router's first pass took 49 minutes and 31 GB and left 40,941 violations, most of them end-of-line keep-outs and shorts on M2:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0   3025      0    380      0    185      0     35      0      1      0      7
   Metal Spacing      181   1010      0   1753      0    407      0     94      0     12      0      7
   Short                0   3346    111    835     34    320     31     91     17    140      6     10
   eolKeepOut           0  17199      0   1309      0    863      0    135      0      6      0     21

The second pass stood at 32,012 violations after 25 minutes at 40% and was stopped, since the passes would not have ended in time for a whole sign-off run in this session. The detailed route stage now has its passes capped (``ROUTE_LAST_PASS``, the index of the last pass, from 0) and runs on 12 threads. A first try with the cap at 2 reached 30% of the first pass in the same 10 minutes as on 8 threads and was stopped. With the cap at 1 the router makes two passes, and this run's database comes from those two. It is knowingly dirty.

The second pass (``ROUTE_LAST_PASS`` 1) brought the router's violations from 40,941 to 8,364, in 48 minutes on 12 threads, with 35.7 GB at the peak:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     V6
   CutSpcTbl            0      0      0      0    146      0     31      0      6      1
   EOL                  0    909      0    109      0     42      0      2      0      0
   Metal Spacing       75    189      0    870      0     85      0      9      0      0
   Recheck              6    234      0    183      0     23      0      0      0      0
   Short                0    466     12    199      1     72      0      0      0      0
   eolKeepOut           0   4098      0    364      0    223      0      9      0      0

   Total wire length = 766085 um.
   Total number of vias = 1052858.

The stage's own report, from ``extract_parasitics`` with the platform's rules (``5_route.summary.txt``), reads setup +180.4 ps at SS and hold -41.6 / -36.6 ps at SS / FF. The clock latencies in that report are far below the placement estimates (``6_final.skew.rpt``: 215 ps at the latest register against about 355 ps estimated), so these figures are not the sign-off's. Sign-off's own extraction and timing are in runs/08-first-signoff.rst.

The final stage adds filler cells, renames the 492 nets that share a buffer's name (a trial netlist from the global-route database had failed to compile in the scan simulation on them), writes the database, DEF, netlist and SPEF, and ``flow/gds.sh`` streams the GDS with the platform's KLayout technology. The SRAMs have no layout in the kit and stay empty cells.

What was not done in this run: no timing repair after detailed routing, no further router passes, and no ECO. The routed picture is ``layout.png``.

Third route: read pointer copies, balanced tree, scan order by leaf
===================================================================

Run 15 rebuilds the block from synthesis with RTL 10fcb01 (the line queue's read pointer in nine copies) and the flow of 15f3fbe and after: the clock tree balanced to a 40 ps window with the chains walked leaf by leaf, long wires buffered at placement with a 15% slew margin, and the global route's wire model with M2 to M4 resistance raised by 30% (runs/14 has the trials behind each change). Command: ``make route BUILD_DIR=build/r12`` (8 threads, detailed route on 14), then ``make gds ECO=0``.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup WNS / TNS at SS (ps)
     - hold WNS SS / FF (ps)
     - notes
   * - synthesis
     - 124 s
     - n/a
     - n/a
     - 83,213 cells (76,165 without buffers), 10,695.6 um2; 20.1% LVT, 66.3% RVT, 13.5% SLVT
   * - placement
     - 22 + 28 min
     - -8.5 / -141.1
     - +16.6 / +1.8
     - run 10: -6.2 / -176.6
   * - clock tree
     - 10 min
     - -0.0 / 0.0
     - +18.1 / +4.1
     - 659 hold buffers (run 10: 6,866); register skew 62.1 ps
   * - global route and repair
     - 15 min
     - -27.1 / -1,562.7
     - +13.5 / -10.1
     - 0 overflow, 29.6% of the resources; 197 hold buffers; first attempt failed, see below
   * - detailed route
     - 2 h 23 min
     - -21.7 / -109.1 (extracted)
     - +9.0 / -8.8 (extracted)
     - 0 violations after 6 passes, peak 35.8 GB on 14 threads

Placed, the line queue's pointer copies leave WNS about where run 10 had it (-8.5 against -6.2 ps), since the placement's estimates had not seen the pointer's long trees as slow. After the tree, WNS and TNS are 0, and the repair after the tree added 659 hold buffers where run 10's added 6,866. The walk leaf by leaf put 13,692 of the 14,998 scan links inside a leaf, and removed 22 buffers that the placement repair had put on links.

Clock arrival at SS after the tree, estimated (ps, min / mean / max), from ``reports/4_cts.tree.clock.txt``, ``4_cts.balanced.clock.txt`` and ``4_cts.clock.txt``:

.. list-table::
   :header-rows: 1

   * - pins
     - tree
     - balanced
     - end of stage
   * - 9,158 free flops
     - 339.3 / 366.7 / 416.7
     - 355.3 / 372.8 / 416.7
     - 355.3 / 372.8 / 416.7
   * - 5,848 gated flops
     - 320.0 / 349.7 / 368.8
     - 354.6 / 367.3 / 381.1
     - 354.6 / 367.3 / 381.1
   * - 20 SRAMs
     - 345.6 / 366.5 / 390.0
     - 362.5 / 374.3 / 390.0
     - 362.5 / 374.3 / 390.0
   * - register skew
     - 96.7
     - 62.1
     - 62.1

With the tree's buffers legalized before the balancing, the latest pin did not move between the balancing and the end of the stage (run 14's trial A had risen by 19 ps there). The skew is 62.1 ps and not the 40 ps window, because a node gets a delay string only when its subtree is a whole step (20 ps) early. Pins up to one step below the window stay where they are, so the window is in effect 60 ps. Rounding the string's length to the nearest step would close most of that gap and was not tried.

Global route
------------

The first attempt of the stage failed. The repair buffered every wire over 50 um at global routing too, which found 2,193 long wires there against the placement's estimate and put 2,385 buffers on them (RSZ-0065 warns that a limit under 151 um adds delay). Setup then read -166.1 ps, and 18 of the new buffers sat over the macros, where legalization failed:

.. code-block:: text

   [INFO RSZ-0037] Found 2193 long wires.
   [INFO RSZ-0038] Inserted 2385 buffers in 2204 nets.
   [INFO DPL-0034] Detailed placement failed on the following 18 instances:
   [ERROR DPL-0036] Detailed placement failed.

The length limit now applies at placement only (``flow/global_route.tcl``). In the second attempt the repair found 28 slew violations and buffered 26 nets, repaired setup from -116.6 ps (1,213 endpoints, -43.7 ns) to +0.1 ps and added 197 hold buffers. After legalization and the second global route the slack reads -27.1 ps and -1,562.7 ps TNS at SS, and hold -10.1 ps at FF, on the raised M2 to M4 resistance. Global route demand by layer: M2 50.3%, M3 50.3%, M4 39.4%, M5 26.6%, M6 25.5%, M7 4.2%, 29.6% in all, with no overflow.

Detailed route
--------------

.. code-block:: text

   pass  violations  time
   0     31,021      33:15
   1      5,364      45:25
   2      4,063      36:26
   3        165      24:15
   4          1       3:48
   5          0       0:06
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 811543 um.

The first pass left about as many violations as run 10's (29,322) and the route took as long (2 h 23 min, against 2 h 23 min on 12 threads), so neither the RTL nor the flow changes of this round moved it. Where the first pass's violations lie was not analysed.

Estimate against extraction
---------------------------

The same comparison as in runs/14, now between run 15's global route (with the raised resistance) and its final database with the extracted parasitics read for each corner (scratch sessions, not committed). Extracted less estimate, at SS:

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - mean (ps)
     - sd (ps)
     - within 20 ps
   * - worst 100 extracted
     - 100
     - +2.3
     - 18.6
     - 63
   * - worst 100 by the estimate
     - 100
     - +34.4
     - 9.8
     - 8
   * - in both lists of the worst 3,000
     - 2,807
     - +15.3
     - 17.7
     - 1,420

WNS reads -27.1 ps at global route and -21.7 ps extracted. On the worst 100 extracted endpoints the estimate is right on average, but the spread is 18.6 ps and 37 of them lie further than 20 ps away, so the target of about 20 ps on those endpoints is met on the mean and not on each one. The worst extracted endpoints are the aligner's ``second_data`` registers (-21.7 ps), which the estimate saw at +6.7 to +26.5 ps. The estimate's own worst endpoints, the bank write-data registers of quad 0, are pessimistic by 34 ps on average, the cost of the raised resistance on nets that routing does not lengthen, as the trial in runs/14 predicted. With the read pointer's large trees gone, a single factor on M2 to M4 no longer fits both kinds of net.

Final database
--------------

The final stage (fill, net renames, extraction read for each corner) took 10 minutes and the GDS 27 s. The flow's own timing of the final database reads -21.7 ps and -109.1 ps TNS at SS, hold +9.0 / -8.8 ps at SS / FF, the same as sign-off's (runs/16). The floorplan check passes 9 of its 10 items. Its utilization item fails at 61.3% of the 22,211 um2 free area against the starting figure of 52% within 5 points, which it judges at every stage. The final figure is reported beside the starting one and is not a target.

Clock arrival on the extracted parasitics, from ``make clock-report CHECK_STAGE=6_final`` (ps, min / mean / max; SS latest with the late derate, FF earliest with the early derate):

.. list-table::
   :header-rows: 1

   * - pins
     - SS, run 15
     - SS, run 10
     - FF, run 15
     - FF, run 10
   * - free flops
     - 328.1 / 355.1 / 405.4
     - 362.7 / 388.1 / 455.7
     - 172.1 / 188.0 / 225.0
     - 189.0 / 204.4 / 252.1
   * - gated flops
     - 336.7 / 350.1 / 364.3
     - 314.1 / 359.9 / 398.4
     - 175.3 / 184.7 / 195.3
     - 158.3 / 184.6 / 202.9
   * - SRAMs
     - 332.2 / 356.3 / 369.1
     - 375.4 / 389.8 / 420.6
     - 176.1 / 189.1 / 199.8
     - 196.3 / 206.0 / 228.8
   * - register skew
     - 77.3
     - 141.6
     - 52.8
     - 93.8
   * - hold cells in the database
     - 856
     - 8,431
     - 
     - 

Routing moved the skew from 62.1 ps on the placement's estimates to 77.3 ps extracted, mostly at the top (the latest free flops at 405 ps). The ECO stage was not run on this database. It needs about as much memory as the detailed route, and it did not fit in this round's time beside the sign-off.

Pictures: ``runs/layout.png`` (routed, without the grid) and ``runs/floorplan.png`` (macros, regions and cells coloured by unit) are both of this final database.

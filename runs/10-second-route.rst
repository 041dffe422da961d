Second route: converged detailed route and the ECO stage
=======================================================

Run 10 rebuilds the block from synthesis with RTL 58ca900 (return selects and rotate offset in copies) and the flow of 520e285: M2 and M3 derated at global routing, SRAM clock buffers one level higher, a setup false path on ``scan_en`` in the flow's constraints, a cut pitch of 0.34 x 0.08 um between the M6 and M7 straps, detailed routing to convergence on 12 threads and the timing ECO stage (runs/09 has the trials behind each change). Command: ``make eco NUM_THREADS=8``, then ``make gds``.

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
     - 111 s
     - n/a
     - n/a
     - 82,290 cells (75,404 without buffers), 10,609 um2; 20.3% LVT, 66.5% RVT, 13.2% SLVT
   * - placement
     - 17 + 18 min
     - -6.2 / -176.6
     - +7.0 / -1.6
     - run 07 at the same point: -35.0 / -3,006
   * - clock tree
     - 7 min
     - -11.5 / -85.5
     - +8.1 / -6.4
     - 6,866 hold buffers
   * - global route and repair
     - 23 min
     - -18.4 / -209.0
     - +4.1 / -6.7
     - 0 overflow, 28.0% of the resources; 1,057 hold buffers
   * - detailed route
     - 2 h 23 min
     - -112.4 / -8,227.7 (extracted)
     - +13.2 / -4.0 (extracted)
     - 0 violations after 7 passes, peak 34.8 GB

Placed, WNS is 29 ps better than in run 07 and TNS is a seventeenth. The select copies and the false path on ``scan_en`` both contribute, and this run does not separate them. The worst paths at global routing and after it start at the line queue's read pointer (``u_lineq.read_ptr``) and end in the window's refill registers (``next0_rest_q``, ``next1_rest_q``) and ``second_data``.

Global route demand by layer (run 07 in brackets): M2 48.9% (41.2%), M3 46.2% (39.0%), M4 38.1%, M5 22.4%, M6 26.9%, M7 4.1% (2.8%).

Clock arrival at SS after the tree, estimated (ps, min / mean / max): 9,080 free flops 386.1 / 410.6 / 471.6, 5,848 gated flops 330.9 / 381.2 / 411.3, 64 clock gates 211.1 / 272.3 / 318.5, 20 SRAMs 396.8 / 410.3 / 434.8. The SRAMs now sit at the mean of the free flops.

Detailed route
--------------

.. code-block:: text

   pass  violations  time
   0     29,322      29:00
   1      4,827      50:35
   2      3,867      34:51
   3        131      17:52
   4          3       2:33
   5          3       0:00
   6          0       0:53
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 765843 um.  (M2 89,061 um, run 07: 144,341 um)

Run 07 had 40,941 violations after its first pass and 8,364 after its second, when it was stopped. With half the M2 demand the router converged in seven passes.

ECO stage
---------

The ECO stage reads the routed wires' parasitics (extracted and read for each corner, which matched sign-off to 0.1 ps in runs/09). Before the repairs, setup at SS is -112.4 ps on 295 endpoints, all from the read pointer of the line queue, and hold at FF -4.0 ps at SRAM address and write-data pins. Its log:

.. code-block:: text

   [INFO RSZ-0034] Found 77 slew violations.
   [INFO RSZ-0038] Inserted 92 buffers in 77 nets.
   [INFO RSZ-0094] Found 295 endpoints with setup violations.
       final |  0 |  28 |  0 |  6 |  5 |  +0.0% |  0.336 |  0.0 |  0.0 |  0 | u_lineq.read_ptr\[7\]$_SDFFE_PP0P_/D
   [INFO RSZ-0034] Found 17 slew violations.
   [INFO RSZ-0046] Found 255 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 252 hold buffers.
   [INFO FLW-0020] ECO: 401 cells added, resized or moved; 440 nets to route again.

The repairs time the changed nets with wire-load estimates (EST-0027), so the slack that they report is not a routed figure.

The stage's detailed route then failed. Its first pass went from 0 violations at a fifth of the block to 1,124,547 at three tenths:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       Completing 20% with 0 violations.
       Completing 30% with 1124547 violations.

The stage was stopped there, and the final database of run 10 comes from the detailed route itself (``make gds ECO=0``), with no repair after routing. The extraction at the start of the stage, in the same session as that route, is the likely cause. A count of the wires' patch rectangles on run 10's routed database, before and after ``extract_parasitics`` in one session, read 170,885 and 0, so the extraction does drop the router's patches, and the route then works on wires without them. That this accounts for every one of the violations was not checked. The stage now extracts in a session of its own (flow/eco_extract.tcl) and reads the SPEF back; that version has not run.

Final database
--------------

The final stage (fill, net renames, extraction read for each corner) and the GDS took 7 minutes. The final database holds 91,965 standard cells besides taps and fill (8.9% SLVT), 13,496 um2 of cells, 61.7% of the free area. Its timing in the flow's view equals that after detailed routing above: -112.4 ps and -8,227.7 ps TNS at SS, hold +13.2 / -4.0 ps at SS / FF. The whole sign-off of this database is run 11.

Trial: a narrower skew window, delay strings rounded to the nearest step
========================================================================

Run 20 is a trial of the clock tree stage alone, on run 15's placed database (``3_place.odb``, RTL 10fcb01), in a scratch copy of the flow with two changes:

- ``flow/clock.tcl``: each early subtree gets ``floor(slack / step + 0.5)`` delay buffers, the nearest whole count, in place of ``floor(slack / step)``. With the step at the largest delay of one buffer (20 ps), rounding down left a subtree up to one whole step early, so the 40 ps window acted as about 60 ps (runs/15: 62.1 ps after the tree). Rounding to the nearest count can put a subtree at most half a step past the target, which the window still keeps below the latest pin.
- ``flow/seq/clock.tcl``: ``clock_skew_window`` 25 ps in place of 40.

Command: ``openroad -threads 1 flow/cts.tcl`` with ``BUILD_DIR`` on a copy of run 15's ``3_place.odb``; 15 minutes on one thread, beside the ECO of run 19. The trial was judged on the tree stage's own reports (placement parasitics, SS latest), and was not routed. The flow as committed is unchanged by it, since the clock stage's inputs would make every later stage of the build run again.

.. list-table:: Clock arrival at SS after the tree, estimated (ps)
   :header-rows: 1

   * - figure
     - run 15 (window 40, rounded down)
     - run 20 (window 25, nearest)
   * - free flops min / mean / max
     - 355.3 / 372.8 / 416.7
     - 376.4 / 388.5 / 412.3
   * - gated flops min / mean / max
     - 354.6 / 367.3 / 381.1
     - 375.1 / 389.2 / 402.7
   * - SRAM clock pins min / mean / max
     - 362.5 / 374.3 / 390.0
     - 381.4 / 386.1 / 392.3
   * - register skew, all register clock pins
     - 62.1
     - 37.2
   * - mean insertion
     - 370.7
     - 388.8
   * - delay buffers in the four balance rounds
     - 50, 45, 28, 12 (135)
     - 20, 101, 146, 42 (309)
   * - hold buffers after the tree
     - 659
     - 429
   * - setup WNS / TNS at SS after the tree
     - -0.0 / 0.0
     - -0.7 / -0.7
   * - hold WNS at SS / FF after the tree
     - +18.1 / +4.1
     - +19.0 / +4.9

The register skew after the tree falls from 62.1 to 37.2 ps, and the hold buffers from 659 to 429, since fewer early captures remain. The mean insertion rises by 18 ps, because the early pins are brought up towards the latest; the latest pin is 4 ps earlier. Routing added 15 ps to run 15's skew (62.1 ps estimated, 77.3 ps extracted, runs/18), so this tree would land near 52 ps routed against the 50 ps target. That figure is an extrapolation, not a measurement. The fourth balance round still inserted 42 buffers, so the rounds' cap of 4 may leave a few subtrees early. Neither change is in the committed flow. They go into the next full rebuild, with a routed measurement.

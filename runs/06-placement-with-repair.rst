Placement with timing repair, and the first clock tree
======================================================

This run used the RTL of commit 86256d7 (82,773 cells, 10,645 um2 at synthesis) and the flow of commit e23066b, which removes synthesis buffers at the floorplan, buffers the ports, and runs ``repair_timing -setup`` after ``repair_design`` at placement. The core was set by ``CORE_WIDTH`` and ``CORE_HEIGHT`` to a die of 246.78 x 189.81 um, slightly smaller than the committed 244.0 x 187.7 um core with its margins, so the committed outline itself has not been placed with timing yet.

Placement (``build/seq/reports/3_place.summary.txt``), SS in ``func`` with scan flops, clock gates, 5% derates and 35 ps of uncertainty, ideal clocks, placement parasitics:

.. code-block:: text

   setup_wns_slow_ps          -9.0
   setup_tns_slow_ps        -103.4
   hold_wns_slow_ps            7.1
   setup_wns_fast_ps         266.3
   hold_wns_fast_ps           -2.2

The placement meets the aim of about -60 ps. Before repair_timing the same paths were strung along chains of 10 to 20 slew buffers (runs/02 and runs/04), and repair_timing took those chains apart. The worst remaining paths are a few picoseconds short:

.. code-block:: text

   quad_ret_port[1] -> u_lineq.entry[213]            -9.0   crossbar select to the backing store's write
   u_align.pc[1]    -> u_lineq.read_ptr[2]           -7.2   pop decision to the store pointer
   loop_wr_start[9] -> u_bstore.quad0_bank1.wdata    -6.3   packet write data into the banks

Placed: 81,455 standard cells (5,914 buffers), 12,482 um2, 12.1% SLVT, 54.5% of 23,261 um2 free, 8 chains of 1,861 or 1,862 flops, floorplan check 10 passed.

.. list-table:: Regions at this placement
   :header-rows: 1

   * - region
     - utilization
   * - west column
     - 40.5%
   * - east column
     - 45.3%
   * - west address-unit strip
     - 60.8%
   * - east address-unit strip
     - 60.2%
   * - crossbar and line queue
     - 63.3%
   * - rest of the centre
     - 42.2%

Line queue flops spread into every region. The descriptor channels carry 675 used nets against 715 (west) and 705 (east) vertical tracks on M3, M5 and M7 less the straps, about 95% of the channel's own tracks.

The clock tree stage (``4_cts.summary.txt``) then gave setup -5.8 ps WNS and -25.3 ps TNS at SS, and hold -53.9 ps at SS and -55.9 ps at FF after 11,931 hold buffers. The skew between gated and free branches is about 200 ps, so the tree must be balanced across the clock gates before hold can close. The route stage ran global routing and repair (setup +0.05 ps, hold +10 ps with 3,778 more buffers) and stopped at detailed routing on an option that the router no longer takes (DRT-0509). The script has been corrected but not run again, and the final stage has never run.

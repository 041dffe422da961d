First placement: the line queue's read pointer
==============================================

The first placement of the full netlist (``LIVE_STREAMS`` = 4, trial outline 226 x 174 um, scan flops swapped and stitched, clock gates in, ideal clocks, placement parasitics) was timed at SS in ``func`` with the 5% derates and 35 ps of setup uncertainty, before any timing repair. ``make place`` wrote ``build/seq/reports/3_place.summary.txt``:

.. code-block:: text

   setup_wns_slow_ps        -721.3
   setup_tns_slow_ps      -127287.5
   hold_wns_slow_ps           -8.7
   setup_wns_fast_ps         -46.1

Only 264 endpoints failed, and every one of them started at the line queue's read pointer:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - endpoints
     - worst slack (ps)
   * - ``u_lineq.read_ptr``
     - ``a_bundle`` (aligned bundle register)
     - 194
     - -721
   * - ``u_lineq.read_ptr``
     - ``u_lineq`` pointers and count
     - 28
     - -404
   * - ``u_lineq.read_ptr``
     - fetch credits, aligner, loop stack, PC
     - 42
     - -340 to -137

The worst path shows the cause. Each bit of the one-hot read pointer selects 2 x 266 bits out of 12 entries, so it drives about 600 loads, and repair_design had built a chain of twelve buffers of fanout 10 for it (1,390 ps) ahead of the 12:1 select and the 16:1 rotate:

.. code-block:: text

   u_lineq.read_ptr[5]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)      98.1
   _083746_/Y (INVx2_ASAP7_75t_SL)                              170.6
   _083747_/Y (BUFx3_ASAP7_75t_SL)                              286.2
   ... ten more buffers of fanout 10 ...
   _092482_/Y (BUFx2_ASAP7_75t_SL)                             1387.3
   _111066_/Y (AOI221x1_ASAP7_75t_R)                           1554.8
   a_bundle[106]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)              1833.8   slack -721.3

The fix is in the RTL, not in the flow: the two oldest lines become a window of registers in front of a 10-entry backing store, so that the aligner's header select and rotate read registers only, and the backing store's wide select is driven by its own early pointer with only a 3:1 select by the pop count at the window's inputs.

The regions were measured at the same placement (``3_place.regions.txt``). The slot columns were well below the plan's 52% and the address-unit strips and crossbar area near 60%, so the region budget of the plan does not hold yet. The descriptor channels carried 675 nets each against about 715 vertical tracks on M3, M5 and M7 less the straps, which is within the tracks but with little room.

Not done in this run: timing repair, clock tree, routing, hold at the fast corner with a real clock.

Window line queue, quick placement
==================================

This run placed the netlist with the two-line window (commit f48549b) in its own folder, with the quick global placement that CI uses (``make place BUILD_DIR=build/p2 QUICK_PLACE=1 NUM_THREADS=4``: no timing-driven or routability passes, then repair_design and legalization, no timing repair). It was meant to show quickly whether the read pointer's paths were gone, ahead of the flow's timing-driven run.

.. code-block:: text

   cells 82977, cells without buffers 76104, cell area 10605.5 um2 (synthesis)
   setup_wns_slow_ps       -1326.6
   setup_tns_slow_ps      -1348382.6
   hold_wns_slow_ps          -10.5
   setup_wns_fast_ps        -218.2

The read pointer no longer appears. Without timing-driven placement, 4,961 endpoints fail, grouped by the register that starts them:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - endpoints
     - worst slack (ps)
   * - window registers (``head_data``)
     - window registers, through the pop's 3:1 select
     - 480
     - -1327
   * - quad return registers (``quad_ret_port``)
     - line queue backing store, through the crossbar select
     - 2,451
     - -697
   * - START pulse (``start_valid``)
     - bank request registers, fetch engine
     - 379
     - -520
   * - ``u_cfg``
     - ``u_status``
     - 427
     - -417
   * - ``u_sem``
     - ``u_sem``
     - 1,039
     - -322

We read this as the cost of a placement that ignores timing: the first timing-driven run had none of the last four groups failing. The pop path is the one to watch, because it is the next-PC recurrence followed by a 532-bit select, and the pop needs only the header's mask, PC and the loop stack's compares, which come from registers. The timing-driven placement with repair decides whether the RTL needs a further cut there.

Not done in this run: timing-driven placement, timing repair, clock tree.

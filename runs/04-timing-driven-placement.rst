Window line queue, timing-driven placement
==========================================

The flow's own placement (``make place``: timing- and routability-driven global placement, scan stitching, repair_design, legalization; no timing repair) of commit f48549b, at the trial outline of 226 x 174 um, was timed at SS in ``func`` with derates, uncertainty and ideal clocks:

.. code-block:: text

   setup_wns_slow_ps        -989.5
   setup_tns_slow_ps      -1126579.7
   hold_wns_slow_ps          -10.3
   setup_wns_fast_ps         -37.2
   hold_wns_fast_ps          -11.6

4,595 endpoints fail. Grouped by the register that starts them and the unit that ends them:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - endpoints
     - worst slack (ps)
   * - window registers (``head_data``)
     - window registers, line numbers and valid bits
     - 453
     - -990
   * - START pulse (``start_valid``)
     - fetch engine, bank request registers
     - 381
     - -712
   * - quad return registers
     - line queue backing store
     - 2,307
     - -586
   * - ``u_expand``
     - ``u_status``
     - 416
     - -387
   * - ``u_sem``
     - ``u_sem``
     - 798
     - -286
   * - ``mtx_uop_ready``, ``vec_uop_ready``
     - their output registers
     - 170
     - -172

The worst path is the next-PC recurrence followed by the pop's select of the 532 window bits. The pop is known at about 900 ps, after the header select, the length and the loop decision. repair_design then drives the select over two chains of about ten buffers each, because the 532 window flops are spread along the queue and the aligner:

.. code-block:: text

   head_data[193]$_DFF_P_/QN                       143.9
   ... header select, length, loop decision ...    856.7
   _085225_/Y (NAND2x2_ASAP7_75t_R)                899.4
   wire20636/Y ... load_slew20626/Y (10 buffers)  1304.0
   _085237_/Y (NOR2x1_ASAP7_75t_SL)               1340.2
   load_slew20498/Y ... (6 buffers)               1548.9
   ...
   second_data[7]$_DFF_P_/D                        slack -989.5

Diagnosis and the fix planned for the next RTL change:

- Recurrence and window: the pop must not reach the 532 data bits in its own cycle. Only the header masks, line numbers and valid bits of the window (about 170 bits) need the pop at once, because the next decision reads nothing else. The data window can take the registered pop one cycle later and form the current lines with a 3:1 select by that register, whose copies can each drive a bounded group of bits.
- START: the START pulse enters the fetch decision, the crossbar and the quad request registers in one cycle. The counts can be reloaded at edge s+1 and the first request made from registered state, within the same edge budget, if the configuration unit registers the start PC one edge earlier.
- Return path: each returning line is written into every backing entry through the crossbar select. Registering the selected line once (which is the line queue write of the specification's stage 4) ahead of the entry enables removes the crossbar from this path.
- ``u_expand`` to ``u_status`` and ``u_sem``: deep status-word and grant logic, to be cut at the unit level before the next placement.
- Ready inputs: ``*_uop_ready`` arrives 590 ps into the cycle and holds 128 output bits. A ready input may gate only its own link's register, so the output register's hold select must be a single gate level after the pin's buffer tree.

The timing repair stage (repair_timing) was not run on this database. Placement parasitics only. Not done: clock tree, routing.

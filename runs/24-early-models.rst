Early timing models
===================

The block's Liberty models held one clock-to-output value for each output arc, the latest, so a tile that reads them alone times hold at the block's outputs on data that is 28.1 to 52.8 ps late at SS (runs/19). ``make views`` now writes an early model beside each late one, ``seq_top_<mode>_<corner>_min.lib``, for ``read_liberty -min``. Run 24 wrote the six model sessions of ``flow/views.tcl`` and ran the readback of ``make views-check`` on run 19's final database (the database of run 21's sign-off) in a scratch folder, at 2 threads per session.

Making the early model
----------------------

``write_timing_model`` has no option for the earliest value. Each early table is the late table moved by a fixed amount per arc and edge, measured in the same session without derates: the block's earliest arrival at the port, less the late table's value. Both are taken at the SDC's output load of 5 fF, and the table is read at that load plus the port's own capacitance, since that is where the timer reads it.

A plain shift by the earliest less the latest arrival was tried first and left the early model as late as the late one is. ``write_timing_model`` measures each output with the SDC's 5 fF on the port but files the value under the port's own wire capacitance (0.70 fF on ``rtr_cfg_ready``), so every late table reads late by the delay of that load. The session prints it:

.. code-block:: text

   SS  early model: 515 clock arcs, moved by -55.9 to -26.9 ps, late tables 10.9 to 14.7 ps above the latest arrival at 5 fF
   TT  early model: 515 clock arcs, moved by -38.5 to -19.2 ps, late tables 7.7 to 9.5 ps above the latest arrival at 5 fF
   FF  early model: 515 clock arcs, moved by -31.2 to -14.3 ps, late tables 5.8 to 6.7 ps above the latest arrival at 5 fF

The func and shift sessions gave the same lines. The late models are unchanged apart from their comment line, and the written SDC views are unchanged.

Readback
--------

The readback reads each corner's late model with ``-max`` and its early model with ``-min`` in the tile's netlist, and compares the earliest clock-to-output with the block's own under the same conditions, 7 outputs at each corner in both modes. The tolerance is 0.5 ps, since the early tables are fitted at the load that the readback uses and only the rounding of the two figures separates them.

.. code-block:: text

   readback: PASS, .../views/seq_top.lef and the func late and early models at slow, typical, fast
   readback: PASS, .../views/seq_top.lef and the shift late and early models at slow, typical, fast
   early models: clock-to-output +0.0 to +0.0 ps from the block's earliest, 21 figures, tolerance 0.5 ps

It fails on its two bad inputs, as ``make views-check`` requires:

.. code-block:: text

   readback: FAIL, 21 faults in the views, the first: early clock-to-output of rtr_cfg_ready at slow: 566.1 ps in the model against 513.3 ps in the block (+52.8 ps, more than 0.5)
   readback: FAIL, 3 faults in the views, the first: early model tests/cases/early_model/truncated_min.lib does not load: STA-0164

A missing early model was tried once by hand and failed with "early model ... is missing". It is not among the Makefile's cases.

Away from 5 fF
--------------

The fit is exact at 5 fF only. A script outside the repository read every early table of the func models (1,030 tables, 515 arcs) at other loads and compared it with the block's earliest arrival at that load:

.. list-table:: Early table less the block's earliest arrival (ps)
   :header-rows: 1

   * - load
     - SS
     - TT
     - FF
   * - 2.88 fF
     - 0.0 to +0.4
     - not run
     - not run
   * - 5 fF
     - 0.0
     - not run
     - not run
   * - 11.52 fF
     - -1.0 to -0.2
     - -0.9 to -0.2
     - -0.9 to -0.2
   * - 23.04 fF
     - -2.8 to -0.6
     - not run
     - not run

The +0.4 ps at 2.88 fF is on the optimistic side for hold. The shift models were not compared away from 5 fF.

The models stay without derates and driving cells. Against the block with the sign-off's derates and drivers, the early clock-to-output of the models lies 4.2 to 9.4 ps early at SS, 0.5 ps early to 3.3 ps late at TT and 2.4 to 5.1 ps late at FF (func, 7 outputs). The tile's own derates apply to the model on top of this.

The early models are not yet in ``build/seq/views``, which was written before them. They enter the shipped set with the next ``make views``.

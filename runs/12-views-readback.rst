Hand-off views and their readback (draft)
=========================================

We wrote the hand-off views from run 10's final database (``build/run10``, RTL 58ca900, final stage from the detailed route) and read them back as the tile would. The views that go to the tile will be written from the final database of the timing closure, not from this one. This run tests the scripts and the readback only.

The commands were ``make -o gds views BUILD_DIR=build/run10 NUM_THREADS=2`` and ``make views-check BUILD_DIR=build/run10 NUM_THREADS=2``. The ``-o gds`` option stops make from rebuilding the earlier stages, because run 10's folder holds no stamps for them. The machine was shared with other runs, with a load of 13 to 22. The views took 13 min 24 s. The abstract session and the scan description took under a minute together, and each of the six timing sessions took about 2 min. The readback took 5 min 25 s, most of it in the block session, which reads the database and the SPEF at three corners. The models and the SDC were written at commit 3e02c62 and the other files at 6efbe66, which differs only in the locked limits. Both had local changes from this work and from other work in the tree.

Files
-----

.. list-table::
   :header-rows: 1

   * - file in ``build/run10/views``
     - size
     - made by
   * - ``seq_top.lef``
     - 118.4 kB
     - ``write_abstract_lef -bloat_occupied_layers``, obstructions rewritten by ``flow/views.tcl``
   * - ``seq_top.v``
     - 11.6 MB
     - ``write_verilog -remove_cells`` with the fill and tap masters
   * - ``seq_top_physical.v``
     - 37.5 MB
     - ``write_verilog -include_pwr_gnd``, with 354,256 fill and 6,842 tap cells
   * - ``seq_top.gds``
     - 146.7 MB
     - copy of ``6_final.gds``
   * - ``seq_top_SS.spef``, ``_TT``, ``_FF``
     - 163.5 MB each
     - copies of ``6_final.spef``
   * - ``seq_top_func.sdc``, ``seq_top_shift.sdc``
     - 282.6 kB, 270.8 kB
     - ``write_sdc`` in the SS sessions
   * - ``seq_top_func_SS.lib``, ``_TT``, ``_FF``
     - 662.8, 661.4, 660.7 kB
     - ``write_timing_model``, one session each
   * - ``seq_top_shift_SS.lib``, ``_TT``, ``_FF``
     - 662.8, 661.4, 660.7 kB
     - ``write_timing_model``, one session each
   * - ``seq_top_scan.txt``
     - 597.7 kB
     - ``flow/scan_description.tcl``, which runs ``tests/scan/trace_chains.tcl``
   * - ``README.txt``
     - 1.6 kB
     - the abstract session, one line for each file with what made it

Each model names its script, database, SDC, kit corner and commit in its ``comment`` attribute. The kit has one extraction rules set, so the three SPEF files are the same file under three names.

Abstract
--------

``write_abstract_lef -bloat_occupied_layers`` gave the right size (248.346 x 191.97 um), 696 signal pins on the die's edges and the supply pins on their straps. The signal pins are 480 on M4 on the west and east edges and 216 on M5 on the north and south edges. VDD has 17 M8 and 22 M9 straps, and VSS has 18 and 23. Its obstructions, however, covered every layer from the implants to M9 over the whole die. That hides the keep-out from the tile and puts an obstruction over the supply pins. The views script now replaces them with M1 to M7 over the die less the 14 x 14 um keep-out in the south-east corner. M8 and M9 carry only the supply pins. The LEF has no antenna data.

The readback compares the abstract with the pins that the database reports, rectangle by rectangle in database units. It also checks that every signal pin touches the die's edge, that the supply pins lie on M8 and M9 only, and that the obstructions cover M1 to M7 exactly but for the keep-out. It passed:

.. code-block:: text

   abstract: 698 pins against 698 in the database, size 248.346 x 191.97 um
   readback: PASS, build/run10/views/seq_top.lef and the func models at slow, typical, fast
   readback: PASS, build/run10/views/seq_top.lef and the shift models at slow, typical, fast

``make views-check`` then moves clk by 0.2 um in a copy of the LEF, which the script makes from the good one, and requires the readback to fail on that pin:

.. code-block:: text

   fault: pin clk: {M5 124376 0 124400 96} against the database's {M5 124176 0 124200 96}
   readback: FAIL, 1 faults in build/run10/views_check/moved_pin.lef

Scan description
----------------

.. code-block:: text

   scan flops    14926 SE pins from port scan_en, active high
   clock gates      64 SE pins from port scan_en, active high

.. list-table::
   :header-rows: 1

   * - chains
     - scan_in, scan_out
     - length
     - scan_out against scan_in
   * - 0 and 4
     - ``scan_in[i]``, ``scan_out[i]``
     - 1,865
     - inverted
   * - 1, 2, 3, 5, 6, 7
     - ``scan_in[i]``, ``scan_out[i]``
     - 1,866
     - true

Only the reset synchronizer's two flops stay outside the chains (``u_reset_sync.stage1`` and ``rst_sync``). The file also lists the 20 SRAMs, which are not scanned, and the order of every chain from its ``scan_in``. The description fails when an SE pin does not come from ``scan_en`` without inversion, or when a flop stays outside the chains for no known reason. ``make views-check`` runs it on ``tests/cases/scan_description``, which has one of each, and requires it to fail with both faults.

Models
------

Each model has 168 setup and 167 hold arcs against clk, and 515 clock-to-output arcs. ``scan_en`` has no arc, because both modes hold it constant. ``rst_n`` has a setup arc only, since the SDC drops its removal check. The 11 outputs ``rtr_sts_data[63]`` and ``[59:50]`` are tied low and have no arc. The clock pin's insertion delay shows that each corner was written in its own session:

.. list-table::
   :header-rows: 1

   * - model
     - clk insertion, earliest rise / fall (ps)
     - latest rise / fall (ps)
   * - func SS
     - 248.3 / 260.9
     - 394.0 / 428.5
   * - func TT
     - 189.0 / 197.8
     - 309.7 / 331.9
   * - func FF
     - 154.5 / 161.2
     - 261.0 / 277.0

The shift models equal the func models but for the SS clock pin's earliest rise, which is 296.4 ps in shift. We did not look into this. The closing notes say that OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so shift may leave the gated registers out.

The models were written with ``set_driving_cell`` held back on every input, the clock included. write_timing_model counts an input's driving cell into that input's arcs, and the clock's into every arc, and the tile adds its own drivers again. The written SDC makes the held calls, so it has all 170 driving cells.

Readback of the port arcs
-------------------------

The readback session reads the tech LEF, the abstract and each corner's model, and wires the block into a tile netlist of its own. It times 7 inputs and 7 outputs with a propagated clock, input and output delays of 0 against clk and 5 fF on the outputs. The block session times the same ports on the database with the final SPEF at the same corner. It does so twice: once as write_timing_model does, with no derate, driving cell or uncertainty, and once with the sign-off derates and driving cells, still without uncertainty. Setup counts from the clock pin's edge, hold is the time that data must stay, and clock-to-output is in ps. Some of the func figures:

.. list-table::
   :header-rows: 1

   * - corner, port, figure
     - model
     - block, same conditions
     - block, sign-off derates and drivers
   * - SS, ``rtr_cfg_valid`` setup / hold
     - 213.0 / 186.1
     - 213.0 / 186.1
     - 222.5 / 247.3
   * - SS, ``dma1_sem_index[0]`` setup / hold
     - -136.9 / 216.6
     - -136.9 / 216.6
     - -145.5 / 273.5
   * - SS, ``rtr_cfg_ready`` clock-to-output latest / earliest
     - 686.5 / 681.5
     - 672.5 / 612.0
     - 748.0 / 618.7
   * - SS, ``dma0_uop_valid`` clock-to-output latest / earliest
     - 538.0 / 532.6
     - 526.2 / 501.9
     - 594.5 / 514.1
   * - FF, ``rtr_cfg_valid`` setup / hold
     - 114.8 / 134.9
     - 114.8 / 134.9
     - 130.4 / 160.0
   * - FF, ``rtr_cfg_ready`` clock-to-output latest / earliest
     - 402.6 / 399.2
     - 396.2 / 358.0
     - 429.2 / 351.8

Over all 14 ports:

- Input setup and hold in the models equal the block's figures under the same conditions to 0.1 ps, at every corner.
- The latest clock-to-output in the models lies 11.8 to 14.7 ps above the block's at SS, 8.3 to 9.1 at TT and 6.2 to 6.6 at FF.
- A model holds one clock-to-output value for each arc, the latest. The tile's hold check at an output therefore sees data 28.0 to 69.5 ps later than the block's earliest at SS, and 14.9 to 41.2 ps later at FF. This is optimistic for hold at the tile.
- Against the block with sign-off derates and drivers, the models ask 57 to 62 ps less hold at SS, 34 to 37 at TT and 24 to 26 at FF, and give a latest clock-to-output 52 to 62 ps earlier at SS. Setup differs by -16 to +9 ps. The tile applies its own derates and clock driver to the model, so part of this returns there. We did not measure how much.

The full tables are ``build/run10/views_check/readback_func.txt`` and ``readback_shift.txt``. The shift models were read and timed but not compared with the block, which was timed in func only.

What failed
-----------

- The first readback of the moved pin stopped with a Tcl error, because the search for the pin's ``RECT`` matched ``DIRECTION``. ``make views-check`` failed there, since it requires the pin fault and not just any failure. The search now takes ``" RECT "``.
- The first tile timing used an ideal clock. The timer then moved the clock at the model's pin by the model's insertion delay (setup +248.3 ps and hold -394.0 ps against the block at every corner, which are the SS insertion values). The readback now propagates the clock.
- In a trial on a small netlist, ``set_mode`` crashed OpenSTA (segmentation fault). Each mode's model is therefore written in a session of its own, not from two modes in one session.

What was not checked
--------------------

- The GDS is a copy and was not compared with the LEF. The physical netlist was not read back or compared with the layout.
- The SDC views were not read back.
- Only 7 inputs and 7 outputs were compared, in func only.
- The models list VDD and VSS as plain input pins, without ``pg_pin`` groups. The readback's tile netlist leaves them unconnected, so the way a tile links them was not tried.
- The sign-off command was not run on the views.

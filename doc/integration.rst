Siguniang-SEQ integration notes
===============================

Siguniang-SEQ, the VLIW bundle sequencer of the compute tile, is placed once in every tile. The chip has 64 tiles, so the block is placed 64 times from one set of views. It is a flat ASAP7 hard block with one clock ``clk`` at 850 MHz (1176 ps) and a scan shift mode at 100 MHz. Its neighbours are the tile router on the north edge, the DMA engine on the west edge, which abuts the block, the matrix and vector engines on the east edge, which sit across the tile, and the tile's test controller on the south edge. The block takes its supply from the tile's bumps over it, through its own M8 and M9 straps. Port, packet and status formats are in the interface document (Siguniang-SEQ interface) and are not repeated here.

Release 1.2 of the block was made at commit d536cc3 (RTL ce6d74d). It comes from several ``make release`` runs in one build folder, not from one run in an empty folder. Run 36 built RTL ce6d74d from an empty folder and repaired its routed database in three rounds of the timing ECO after detailed routing, each ending with a slew split. It then ran a flavor ECO, which changes cells to a faster flavor on the routed wires and changes no wire, the final stage and the GDS. Run 37 ran the flavor ECO again in the same folder at d536cc3 with a corrected timing update, which gave the same database byte for byte, then the final stage, the GDS and the release. The release signed off the final database with the release bars, which give ``SIGNOFF PASS seq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, and ``make signoff`` passed with every own check. It wrote the views from that database and read them back, and it ran the clock report, the ECO checks of every round, the spares check, the scan capture and the project's own checks on the same database. Figures of the release database, its sign-off, the views, their readback, the clock report and the own checks are marked runs/37. Release 1.1 (commit 98773ac, RTL 10fcb01, runs 32 and 33) is quoted beside them only where the comparison helps the tile, marked runs/33. The few figures that were not measured again keep their older run and say so. For these notes the pin table script was run on release 1.2's abstract, and the ``clk`` arcs of the models and the reference pins of the SDC views were read from the view files. Nothing else was timed, extracted or simulated for them.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 248.346 x 191.97 um (47,675 um2), origin at the lower left corner
   * - placement grid
     - 4,599 sites by 711 rows of the ASAP7 7.5-track library (0.054 x 0.27 um)
   * - core
     - 244.026 x 187.65 um, 2.16 um inside the die on every side
   * - orientation of the views
     - R0, with the DMA pins on the west edge and the matrix and vector pins on the east edge
   * - routing blockage
     - M1 to M7 over the whole die, less the keep-out
   * - supply pins
     - M8 and M9 straps (see Power)
   * - macros
     - 16 ``fakeram_256x64`` banks along the south edge, 4 ``fakeram7_64x256`` descriptor macros in the two north corners

No standard cell, row or macro lies within 2.16 um of the die edge, and the M8 and M9 straps stop about 2.16 um inside it. Only the signal pins reach the edge itself.

The documents in this repository do not state the tile floorplan: where in the tile the block is placed, whether some tiles hold it mirrored, or how far the matrix and vector engines are from its east edge. What the outline and pins allow is the following:

- The block is designed for the R0 orientation, with the DMA engine to its west, the matrix and vector engines to its east and the router to its north. If a tile is placed mirrored on the chip, the block mirrors with it and its supply straps move against the bump pattern assumed for IR drop (see Power). Only the R0 placement was analysed.
- The outline is a whole number of sites and rows, so the block can sit on the tile's placement grid with its edges on site and row boundaries.
- The abstract leaves M8 and M9 open between the supply straps. The block's SPEF and IR analysis contain no tile wiring, so any wiring that the tile places over the block is not in the block's figures.

West edge abutment
~~~~~~~~~~~~~~~~~~

The DMA engine abuts the west edge. Abutment needs the following from the engine and the tile:

- The engine's 208 DMA pins must meet the block's pins on M4 at the same y positions (see Pin map). The block's pins are 0.024 um wide, two M4 tracks (0.096 um) apart, and reach 0.084 um into the block from its edge. The two slots' pins are interleaved. Where the engine's pins cannot match these positions, the tile must leave a routing channel between the two blocks.
- The pin positions are fixed by the block's pin map (``flow/seq/pins.txt``), which holds every signal pin of release 1.0's abstract. The floorplan places each pin from its row and fails on any difference, and the views' readback fails when the abstract differs from the map. Release 1.2's abstract matches the map on all 696 signal pins (runs/37). A pin that moves in a later release is a change to the map, made with its reason.
- The engine's registers at the DMA pins should be clocked at the mean arrival at the block's registers, because the west budget of 470 ps, the smallest of the three functional edges, counts from that edge (see Port timing).
- DRC across the abutment is the tile's check. The block's DRC ran on one fifth of its own die and never with a neighbour (runs/37).

Pin map
-------

The tables below were generated from the abstract of release 1.0 (``build/seq/views/seq_top.lef``, written from run 28's final database in run 29) by ``tclsh tests/views/pin_table.tcl LEF``. The tables generated in the same way from release 1.2's abstract (runs/37) for these notes are the same, line for line, as are those of release 1.1 (runs/33) and of runs 19, 17 and 10, so no pin has moved since run 10. Positions are the centres of the pin shapes in um from the die's lower left corner, in y on the west and east edges and in x on the north and south edges. Groups on one edge can interleave, so a group's span can overlap its neighbours'. The exact shape of every pin is in the abstract. The abstract has 696 signal pins: 197 on the north edge and 19 on the south edge on M5, 208 on the west edge and 272 on the east edge on M4.

.. list-table:: Signal pins by group
   :header-rows: 1

   * - group
     - direction
     - edge
     - layer
     - pins
     - from (um)
     - to (um)
   * - ``rtr_cfg_data``
     - input
     - N
     - M5
     - 128
     - 108.444
     - 126.972
   * - ``rtr_sts_data``
     - output
     - N
     - M5
     - 64
     - 108.732
     - 127.260
   * - ``rtr_sts_valid``
     - output
     - N
     - M5
     - 1
     - 112.284
     - 112.284
   * - ``rtr_sts_ready``
     - input
     - N
     - M5
     - 1
     - 117.948
     - 117.948
   * - ``rtr_cfg_valid``
     - input
     - N
     - M5
     - 1
     - 122.268
     - 122.268
   * - ``rtr_cfg_ready``
     - output
     - N
     - M5
     - 1
     - 123.036
     - 123.036
   * - ``rtr_cfg_last``
     - input
     - N
     - M5
     - 1
     - 127.164
     - 127.164
   * - ``dma1_uop_data``
     - output
     - W
     - M4
     - 96
     - 83.484
     - 103.356
   * - ``dma1_sem_valid``
     - input
     - W
     - M4
     - 1
     - 92.124
     - 92.124
   * - ``dma1_sem_index``
     - input
     - W
     - M4
     - 5
     - 92.220
     - 92.604
   * - ``dma0_uop_valid``
     - output
     - W
     - M4
     - 1
     - 92.700
     - 92.700
   * - ``dma0_uop_ready``
     - input
     - W
     - M4
     - 1
     - 92.796
     - 92.796
   * - ``dma0_uop_data``
     - output
     - W
     - M4
     - 96
     - 92.892
     - 102.012
   * - ``dma0_sem_valid``
     - input
     - W
     - M4
     - 1
     - 102.108
     - 102.108
   * - ``dma0_sem_index``
     - input
     - W
     - M4
     - 5
     - 102.204
     - 102.588
   * - ``dma1_uop_ready``
     - input
     - W
     - M4
     - 1
     - 103.164
     - 103.164
   * - ``dma1_uop_valid``
     - output
     - W
     - M4
     - 1
     - 103.260
     - 103.260
   * - ``vec_uop_data``
     - output
     - E
     - M4
     - 128
     - 85.980
     - 111.996
   * - ``vec_uop_valid``
     - output
     - E
     - M4
     - 1
     - 86.076
     - 86.076
   * - ``vec_uop_ready``
     - input
     - E
     - M4
     - 1
     - 86.172
     - 86.172
   * - ``mtx_sem_index``
     - input
     - E
     - M4
     - 5
     - 92.892
     - 93.276
   * - ``mtx_sem_valid``
     - input
     - E
     - M4
     - 1
     - 93.372
     - 93.372
   * - ``mtx_uop_data``
     - output
     - E
     - M4
     - 128
     - 93.468
     - 105.660
   * - ``mtx_uop_ready``
     - input
     - E
     - M4
     - 1
     - 105.756
     - 105.756
   * - ``mtx_uop_valid``
     - output
     - E
     - M4
     - 1
     - 105.852
     - 105.852
   * - ``vec_sem_index``
     - input
     - E
     - M4
     - 5
     - 105.948
     - 106.332
   * - ``vec_sem_valid``
     - input
     - E
     - M4
     - 1
     - 106.428
     - 106.428
   * - ``scan_in``
     - input
     - S
     - M5
     - 8
     - 16.044
     - 217.452
   * - ``scan_out``
     - output
     - S
     - M5
     - 8
     - 17.052
     - 218.460
   * - ``rst_n``
     - input
     - S
     - M5
     - 1
     - 123.180
     - 123.180
   * - ``clk``
     - input
     - S
     - M5
     - 1
     - 124.188
     - 124.188
   * - ``scan_en``
     - input
     - S
     - M5
     - 1
     - 125.196
     - 125.196

.. list-table:: South edge pins
   :header-rows: 1

   * - pin
     - direction
     - layer
     - x (um)
   * - ``scan_in[0]``
     - input
     - M5
     - 16.044
   * - ``scan_out[0]``
     - output
     - M5
     - 17.052
   * - ``scan_in[1]``
     - input
     - M5
     - 44.796
   * - ``scan_out[1]``
     - output
     - M5
     - 45.804
   * - ``scan_in[2]``
     - input
     - M5
     - 73.596
   * - ``scan_out[2]``
     - output
     - M5
     - 74.604
   * - ``scan_in[3]``
     - input
     - M5
     - 102.348
   * - ``scan_out[3]``
     - output
     - M5
     - 103.356
   * - ``rst_n``
     - input
     - M5
     - 123.180
   * - ``clk``
     - input
     - M5
     - 124.188
   * - ``scan_en``
     - input
     - M5
     - 125.196
   * - ``scan_in[4]``
     - input
     - M5
     - 131.148
   * - ``scan_out[4]``
     - output
     - M5
     - 132.156
   * - ``scan_in[5]``
     - input
     - M5
     - 159.900
   * - ``scan_out[5]``
     - output
     - M5
     - 160.908
   * - ``scan_in[6]``
     - input
     - M5
     - 188.700
   * - ``scan_out[6]``
     - output
     - M5
     - 189.708
   * - ``scan_in[7]``
     - input
     - M5
     - 217.452
   * - ``scan_out[7]``
     - output
     - M5
     - 218.460

.. list-table:: Signal pin shapes
   :header-rows: 1

   * - layer
     - width x height (um)
   * - M5
     - 0.024 x 0.096
   * - M4
     - 0.084 x 0.024

Port timing
-----------

The ready inputs ``dma0_uop_ready``, ``dma1_uop_ready``, ``mtx_uop_ready`` and ``vec_uop_ready`` go straight into the load of their slot's output register and the read of its queue in the same cycle, and ``rtr_sts_ready`` does the same for the status output register and the status queue. Every other functional input is registered at its pin. Every functional output comes from a register, and no path runs from an input pin to an output pin without a register. The budgets below are the tile's share of the period at each edge, outside the block. Both modes count them from the clock edge as it arrives at the block's registers on average, not from the ``clk`` pin. The constraints call ``at_mean_arrival clk`` from the sign-off command's SDC library, which sets every input and output delay against a register clock pin whose arrival is the mean. The written SDC views name that pin (``u_lineq.entry[1108]$_DFFE_PP_/CLK`` in the release's func view and ``u_sem.counts[17]$_SDFF_PP0_/CLK`` in its shift view, runs/37), so they can be read only with the block's netlist. Both pins differ from those in release 1.1's views (``u_lineq.entry[1844]`` and ``u_lineq.entry[664]``, runs/33), so an SDC view must be used with the netlist of the same release. The mean arrival for each corner is in Clock.

.. list-table:: Functional mode (1176 ps)
   :header-rows: 1

   * - edge
     - ports
     - maximum input and output delay (ps)
     - share of the period
     - minimum delay (ps)
     - left to the block (ps)
   * - N
     - ``rtr_*``
     - 530
     - 45%
     - 0
     - 611
   * - E
     - ``mtx_*``, ``vec_*``
     - 590
     - 50%
     - 0
     - 551
   * - W
     - ``dma*``
     - 470
     - 40%
     - 0
     - 671
   * - S
     - ``scan_in``, ``scan_out``
     - 470.4
     - 40%
     - 0
     - 670.6
   * - S
     - ``rst_n``
     - 470.4, and at most 1176 from the pin to the synchronizer, clock latency ignored
     - 40%
     - no hold or removal check
     - 
   * - S
     - ``scan_en``
     - none, held at 0
     - 
     - 
     - 

"Left to the block" is the period less the budget and less 35 ps of setup uncertainty. A tile register that is clocked later than the mean arrival loses the difference from an input's budget and from an output's hold margin. One clocked earlier loses it from an output's budget and from an input's hold margin.

.. list-table:: Shift mode (10 ns)
   :header-rows: 1

   * - ports
     - maximum input and output delay (ps)
     - minimum delay (ps)
   * - every ``rtr_*``, ``dma*``, ``mtx_*``, ``vec_*`` and ``scan_*`` port
     - 4,000 (40%)
     - 0
   * - ``rst_n``
     - 4,000, and at most 10,000 from the pin to the synchronizer
     - no hold or removal check
   * - ``scan_en``
     - none, held at 1
     - 

The sign-off applies the same terms in both modes: 35 ps of setup and 10 ps of hold uncertainty, derates of 0.95 and 1.05 on cells and wires, 0.90 and 1.10 on the SRAM macros, a ``BUFx4_ASAP7_75t_R`` driving every input including ``clk``, and 5 fF on every output. The timing models carry no driving cell (see Hand-off views), so the tile's own drivers and loads are timed against the models' tables.

Clock
-----

``clk`` enters at one M5 pin in the middle of the south edge. The tree inside the block is built after placement from LVT buffers and reaches 15,047 register clock pins, those of the 15,027 flops and the 20 SRAMs (runs/37). The spare flops are not clocked (see Spare cells). Its 64 clock gates sit ahead of the gated flops, and SRAM clocks are not gated. The same tree serves both modes, and the sign-off reports the same arrivals in ``shift`` as in ``func`` (runs/37).

.. list-table:: Clock of the routed block, func
   :header-rows: 1

   * - corner
     - mean arrival at the registers (ps)
     - port register farthest from the mean (ps)
     - port-register skew (ps), at most 58.8
     - ``clk`` insertion in the model, earliest rise / fall (ps)
     - ``clk`` insertion in the model, latest rise / fall (ps)
   * - SS
     - 355.2 (runs/37)
     - 336.2, before the mean (runs/37)
     - 19.0, none of 728 registers over (runs/37), against 14.7 in release 1.1 (runs/33)
     - 298.4 / 322.2 (runs/37)
     - 344.0 / 375.2 (runs/37)
   * - TT
     - 263.9 (runs/37)
     - 284.2 (runs/37)
     - 20.2, none over (runs/37), against 18.7 (runs/33)
     - 225.3 / 240.0 (runs/37)
     - 271.2 / 291.6 (runs/37)
   * - FF
     - 213.0 (runs/37)
     - 237.1 (runs/37)
     - 24.2, none over (runs/37), against 22.3 (runs/33)
     - 183.1 / 190.5 (runs/37)
     - 229.9 / 244.8 (runs/37)

The mean arrival and the port-register skew come from the release bars' report of run 37 on the release database. The port-register skew is the distance from the mean of the farthest of the 728 registers that the sign-off counts as port registers, early or late, and its limit is 5% of the period (500 ps in shift). At TT and FF the farthest is a bank return data register (``quad_ret_data[708]``), later than the mean. At SS it is a semaphore register (``u_sem.increment_index[16]``), earlier than the mean, so the SS row gives no latest port register. The model's insertion delays are the ``clk`` pin's clock tree arcs in the func models of release 1.2. The shift models give the same values to within 0.002 ps. The worst clock slew at a register clock pin was 41.3 ps at TT, within the 60 ps limit (runs/37).

For the tile's tree, the block's ``clk`` pin should be taken as a sink whose insertion delay is the mean arrival above, because the port budgets count from it. The mean arrival falls from 355.2 ps at SS to 213.0 ps at FF (runs/37). Where the tile's own latency to the registers next to the block scales differently between corners, the difference at each corner comes out of the budgets and hold margins as described in Port timing. The model must be timed with a propagated clock. With an ideal clock at the tile, the timer shifted the clock at the model's pin by the model's insertion delay in run 10's draft models (runs/12). This was not tried again with later models, including those of release 1.2.

The release's clock tree was built from an empty folder in run 36. The builder balances levels across the clock gates. After the tree, strings of ``BUFx2_ASAP7_75t_L`` delay buffers, in steps of 20 ps, aim to bring every register clock pin (free and gated flops and SRAMs) within a 25 ps window below the latest one at SS, on the placement's estimate. The number of buffers in a string is rounded to the nearest step, and the balance ran in six rounds. On that estimate the register clock pins of release 1.2 spread over 38.4 ps at SS (runs/36). Routing widens the tree, so each of the three timing ECO rounds first trims the routed tree's leaves by cell flavor (SL, L or R) on the extracted wires. The flavors share footprint and pins, so the wires stay as they are. After the third round a flavor ECO moved 40 cells on paths under +10 ps at SS to their SL flavor without changing any wire (runs/37). The project's clock report on the release's extracted final database, each corner timed apart, gives the following (runs/37):

.. list-table:: Arrival at the clock pins by group, release 1.2
   :header-rows: 1

   * - corner
     - group
     - pins
     - earliest (ps)
     - mean (ps)
     - latest (ps)
   * - SS, latest arrival
     - free flops
     - 9,177
     - 358.1
     - 379.8
     - 394.6
   * - SS, latest arrival
     - gated flops
     - 5,848
     - 369.0
     - 380.2
     - 391.8
   * - SS, latest arrival
     - SRAMs
     - 20
     - 354.1
     - 375.4
     - 391.5
   * - SS, latest arrival
     - clock gates
     - 64
     - 221.6
     - 264.6
     - 292.7
   * - TT, latest arrival
     - free flops
     - 9,177
     - 262.2
     - 281.3
     - 302.8
   * - TT, latest arrival
     - gated flops
     - 5,848
     - 274.0
     - 282.9
     - 293.7
   * - TT, latest arrival
     - SRAMs
     - 20
     - 262.3
     - 278.4
     - 295.1
   * - TT, latest arrival
     - clock gates
     - 64
     - 168.9
     - 200.2
     - 220.6
   * - FF, earliest arrival
     - free flops
     - 9,177
     - 184.1
     - 198.9
     - 222.1
   * - FF, earliest arrival
     - gated flops
     - 5,848
     - 190.2
     - 198.5
     - 207.9
   * - FF, earliest arrival
     - SRAMs
     - 20
     - 187.1
     - 198.8
     - 215.3
   * - FF, earliest arrival
     - clock gates
     - 64
     - 122.6
     - 143.9
     - 158.3

Over all register clock pins, the flops and SRAMs without the clock gates, the skew is 40.4 ps at SS, 40.6 ps at TT and 38.0 ps at FF (runs/37), against 44.1, 41.9 and 35.7 ps in release 1.1 (runs/33). The routed tree is wider than the 25 ps window set on the estimate and within the project's own target of 50 ps at SS. The mean insertion is 380.0 ps at SS, 281.9 ps at TT and 198.8 ps at FF. The report counts 334 delay buffers and 1,067 hold cells in the database. With the timer's default activity the clock network draws 6.68 mW at SS, 8.30 mW at TT and 10.98 mW at FF, which is 4.3, 4.7 and 5.1% of the block's power at that activity (runs/37).

Power
-----

The block's supply pins are its M8 and M9 straps, 1.6 um wide. Each rail has one strap every 10.8 um on each layer, and the two rails are 5.4 um apart. The M8 straps run east to west across the core and the M9 straps north to south. Below them the block's own grid runs through M7, M6 and M5 straps to the M1 and M2 rails, and the M5 straps cross the macros' M4 supply pins. The table was generated from release 1.0's abstract together with the pin map. It is the same, line for line, as the one generated for these notes from release 1.2's abstract (runs/37), and as those of release 1.1 (runs/33) and of runs 19, 17 and 10.

.. list-table:: Supply pins
   :header-rows: 1

   * - net
     - layer
     - direction
     - straps
     - width (um)
     - pitch (um)
     - first centre (um)
     - last centre (um)
     - extent (um)
   * - VDD
     - M8
     - east-west
     - 17
     - 1.600
     - 10.800
     - 9.560
     - 182.360
     - x 2.16 to 246.186
   * - VDD
     - M9
     - north-south
     - 22
     - 1.600
     - 10.800
     - 9.560
     - 236.360
     - y 2.151 to 189.819
   * - VSS
     - M8
     - east-west
     - 18
     - 1.600
     - 10.800
     - 4.160
     - 187.760
     - x 2.16 to 246.186
   * - VSS
     - M9
     - north-south
     - 23
     - 1.600
     - 10.800
     - 4.160
     - 241.760
     - y 2.151 to 189.819

The IR analysis assumes the tile's bump array over the block, in the block's own coordinates:

- VDD bumps at (12.5 + 50 i, 12.5 + 50 j) um and VSS bumps at (37.5 + 50 i, 37.5 + 50 j) um from the die's lower left corner, each rail on a 50 um grid and the two rails staggered by 25 um, with 16 um pads. Over the die that is 20 bumps of each rail (i = 0 to 4, j = 0 to 3).
- Each pad feeds the M9 straps of its rail that run under it, at three points 6 um apart along each strap. The sign-off configuration holds 96 such points for VDD and 88 for VSS, written by ``flow/power_sources.tcl``.

A tile that places the bumps at another offset from the block's origin, or mirrors the block, changes these sources, and the IR drop below does not cover it.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - static IR drop, bump-fed
     - 0.90% on VDD and 1.10% on VSS, against 3% per rail (runs/37)
   * - power at TT in the bench's workload
     - 96.9 mW, of which 68.0 mW in the 20 macros and 7.6 mW in the clock network (runs/37)
   * - power added for each bank (``fakeram_256x64``)
     - 0.58 mW on top of its Liberty power, 3 mW in all at full rate
   * - power added for each descriptor macro (``fakeram7_64x256``)
     - 2.58 mW on top of its Liberty power, 5 mW in all at full rate

Each macro's Liberty power in the workload is 2.42 mW (runs/37), and the sign-off adds the rest to reach 3 mW for a bank and 5 mW for a descriptor macro, the full-rate figures used for IR. The macros' power and the IR drop therefore rest on typical-only SRAM views and are estimates. The block's IR drop was analysed with ideal sources at the straps, so the drop in the tile's grid, the bumps and the package adds to it. How the IR limit is shared between the tile and the block is not set in this repository.

Keep-out
--------

The south-east corner of the die, x = 234.346 to 248.346 um and y = 0 to 14 um, is kept free for the tile's thermal and process monitor on every layer up to M7. It holds no row, standard cell, pin or wire of the block on M1 to M7, and the abstract's obstructions leave exactly this square open. The floorplan check's keep-out items (empty, blocked to routing and to placement) pass on the release's final database, and the release's abstract passed the readback's obstruction check (runs/37).

Above the keep-out the block's supply straps cross it:

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - strap over the keep-out (um)
   * - VSS
     - M8
     - y = 3.36 to 4.96
   * - VDD
     - M8
     - y = 8.76 to 10.36
   * - VDD
     - M9
     - x = 235.56 to 237.16
   * - VSS
     - M9
     - x = 240.96 to 242.56

The keep-out lies on the die's south and east edges, so the monitor's wiring can reach it on M1 to M7 from outside the block on those two sides. Its north and west sides face the block's obstructions. The floorplan keeps the east pins at least 2 um above the keep-out (from y = 16 um) and the scan pins at least 2 um west of it (to x = 232.346 um). The block's SPEF holds nothing in the keep-out, so coupling between the monitor's wiring and the block's wires along its edges is not in the block's figures.

Spare cells
-----------

The block carries spare cells for a metal-only fix (Siguniang-SEQ specification, Spare cells). They are not part of the function, and the flop and register counts of these notes leave them out.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - groups
     - 112 groups of 15 cells on a grid of 15.3 x 15.6 um over the standard-cell rows, 23 of them moved to a free spot near their grid point (runs/36)
   * - cells
     - 1,680 in all: per group one TIELOx1 that ties every input, one TIEHIx1 with its output open, 2 INVx1, 1 BUFx2, 2 NAND2x1, 2 NOR2x1, one each of AOI21x1, OAI21x1, AOI22x1 and XOR2x2, and 2 SDFHx1
   * - names
     - ``spare_<column>_<row>_<cell>``
   * - status
     - placed FIRM and dont_touch, unchanged by the tree, the repairs and every ECO stage. ``make spares-check CHECK_STAGE=6_final`` found the 1,680 spare cells at placement and in the final database the same in name, master, place, status and connections (runs/37)
   * - spare flops
     - 224, not clocked (CLK tied low) and not on the scan chains, and the scan description lists them apart as idle spares (runs/37)
   * - share
     - 1,680 of the 91,220 placed cells of the final database (1.84%), taps, fill and decap not counted (runs/37)

The spares draw only leakage, which the block's power figure includes. They add no load to any functional or clock net, since their inputs hang on their own tie cells. A fix that uses a spare flop joins its CLK to the nearest clock leaf and takes SI and SE from its chain in metal, and the scan description then changes with it. Such a fix changes the block's views, which the tile must take again.

Reset
-----

``rst_n`` is active low and asynchronous at the pin. It enters a two-flop synchronizer that asserts at once and releases at the second rising edge, and every unit takes a registered copy of the synchronized reset. The path from the pin is bounded to one period (1176 ps in ``func``, 10 ns in ``shift``) with clock latency ignored, and no removal check is made, since the synchronizer makes the release safe at any time. The tile can therefore drive ``rst_n`` asynchronously to ``clk``.

The block has one clock domain, so a reset of the block resets all of it. It clears every control register and valid bit, the loop enables and counts, the live streams, the semaphore counts, the wait lists, the slot queues, the status queue and the error bits. The bundle store and the descriptors keep their contents. The engines' semaphore increments for micro-ops issued before the reset can still arrive after it and are counted, so the block may be reset alone only in a drained tile.

Edges are counted from the release, and edge 1 is the first rising edge of ``clk`` at which ``rst_n`` is seen high.

.. list-table::
   :header-rows: 1

   * - port
     - during reset
     - first transfer after release
   * - ``rtr_cfg_ready``
     - low from the first edge after ``rst_n`` falls
     - high after edge 4, so the first flit is taken at edge 5
   * - ``rtr_sts_valid``
     - low from the first edge after ``rst_n`` falls
     - with the first status word
   * - ``*_uop_valid``
     - low from the first edge after ``rst_n`` falls
     - with the first micro-op of a program
   * - ``*_sem_valid``
     - ignored
     - an increment seen before edge 4 is dropped, and one seen at edge 4 or later counts

A transfer at the first edge after ``rst_n`` falls still completes, and a flit taken at that edge is lost with the reset. After every reset the configuration unit discards flits up to and including the next flit with ``rtr_cfg_last``, so the router must send a one-flit NOP first. If the reset fell inside a packet, the NOP ends the discard and the rest of that packet is lost. If not, the NOP itself is discarded. Either way the first packet after the NOP is decoded. The interface document (Siguniang-SEQ interface, Reset) is the reference for these rules.

Scan
----

Every functional flop of the block except the reset synchronizer's two is a scan flop, in 8 chains balanced within one flop and ordered leaf by leaf along the clock tree. The spare flops are scan cells too, but idle and off the chains (see Spare cells). Each chain has its own ``scan_in`` and ``scan_out`` pin on the south edge, under the chain's slice of the block, from west to east (see Pin map). Shift runs at 100 MHz with ``scan_en`` high. The chains are inserted in layout, so the RTL ties ``scan_out`` low and only the netlist has the chains.

.. list-table:: Chains of release 1.2 (runs/37)
   :header-rows: 1

   * - chain
     - ports
     - flops
     - ``scan_out`` against ``scan_in``
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - 1,878
     - true
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - 1,878
     - true
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - 1,878
     - true
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - 1,878
     - true
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - 1,878
     - true
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - 1,878
     - true
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - 1,878
     - true
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - 1,879
     - inverted

The scan flops are the kit's SDFH cells, which have only a QN output, and each flop's QN drives the next flop's SI. The data therefore inverts at every link, so a chain of odd length inverts from ``scan_in`` to ``scan_out`` and the state of each flop alternates in polarity along the chain. The pattern tool must take each flop's polarity from its place in the chain order.

- ``scan_en`` is active high. It drives the SE pins of all 15,025 scan flops and the SE pins of the 64 clock gates, each without inversion (runs/37). The spare flops' SE pins are tied low. On a clock gate SE is the test enable, which passes the clock while it is high, so every gated flop shifts. With ``scan_en`` low in capture, the clock gates follow their functional enables.
- The reset synchronizer's two flops (``u_reset_sync.stage1`` and ``rst_sync``) are outside the chains. Their output follows ``rst_n`` alone, so ``rst_n`` must be held steady through shift and capture. The project's shift and capture testbenches hold it high.
- The 20 SRAM macros are not scanned and are black boxes to the chains, and the block has no memory BIST. Registers that capture from the macros' outputs (the quad return registers, for example) see only what the pattern tool's model of the macros gives them.
- The time that ``scan_en`` takes to settle across its 15,089 SE pins is not reported, because both modes hold it constant and the models have no arc for it. The test controller must allow for it between shift and capture.

``make views`` writes the scan description (``seq_top_scan.txt``), which gives the polarity of ``scan_en`` at every SE pin, each chain's ports, length and polarity, the flops and macros outside the chains with the reason for each, the idle spare flops, and the order of every chain from its ``scan_in``. It is traced from the delivered netlist, and it fails when an SE pin does not come from ``scan_en`` without inversion or when a flop stays outside the chains for no known reason. It accepts a spare flop off the chains only when it is idle, with every input tied low and QN open. The shift simulation (``make scan-check``) of the release's final netlist flushed all 8 chains and compared 512 bits over 1,943 edges (runs/37). Load, capture and unload (``make scan-capture``) passed on the same netlist with 4 patterns, 60,100 flop values compared against the netlist's own response and no mismatch, and all 64 clock gates open in shift (runs/37). 15,025 of the 15,027 flops are on the chains (runs/37).

Since run 15 the chains are stitched again after the clock tree, so that the flops of one clock leaf follow each other. Release 1.2's netlist has 19 more flops than release 1.1's (15,027 against 15,008), so its chains are longer than those of release 1.1 (1,875 and 1,876 flops, runs/33), and the chain of odd length, which inverts, is now chain 7 and not chains 0 and 4. The order was not compared with that of release 1.1, so the pattern tool must take lengths, polarities and order from the scan description of release 1.2's views.

Hand-off views
--------------

``make views`` writes the views of the final database into ``$(BUILD_DIR)/views``, and ``make views-check`` reads them back against that database. The set for the tile is that of release 1.2, written into ``build/seq/views`` of the release build from its final database (runs/37). Its README, the models and the scan description name commit d536cc3. The draft set in ``build/run10/views`` (runs/12) only tested the scripts and must not be used.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``seq_top.lef``
     - abstract with the size, 696 signal pins, supply straps on M8 and M9, obstructions on M1 to M7 over the die less the keep-out
   * - ``seq_top.v``
     - netlist without fill, tap and decap cells
   * - ``seq_top_physical.v``
     - netlist with fill and tap cells and supply connections
   * - ``seq_top.gds``
     - layout, with fill
   * - ``seq_top_SS.spef``, ``seq_top_TT.spef``, ``seq_top_FF.spef``
     - parasitics of the routed block, one file under three names, since the kit has one extraction rules set
   * - ``seq_top_func.sdc``, ``seq_top_shift.sdc``
     - the block's constraints for each mode, with the driving cells
   * - ``seq_top_func_SS.lib``, ``_TT``, ``_FF``
     - late timing models in ``func``, one for each corner, written without driving cells and read with ``read_liberty -max``
   * - ``seq_top_func_SS_min.lib``, ``_TT_min``, ``_FF_min``
     - early timing models in ``func``, the late models with the clock-to-output arcs moved to the block's earliest arrival, read with ``read_liberty -min``
   * - ``seq_top_shift_SS.lib``, ``_TT``, ``_FF``
     - late timing models in ``shift``
   * - ``seq_top_shift_SS_min.lib``, ``_TT_min``, ``_FF_min``
     - early timing models in ``shift``
   * - ``seq_top_scan.txt``
     - scan description
   * - ``README.txt``
     - the database and commit that the views come from, and the script that made each file

The readback compares the abstract's pins with the database rectangle by rectangle, checks that every signal pin touches the die's edge, that the supply pins lie on M8 and M9 only and that the obstructions cover M1 to M7 exactly but for the keep-out. It passed on the release's views, with 698 pins against 698 in the database, for the func and the shift models at SS, TT and FF (runs/37). ``make views-check`` also required the readback to fail on a copy of the abstract with ``clk`` moved by 0.2 um, on the late models read in place of the early ones and on a cut early model. It required the scan description to fail on a netlist with an inverted SE and an unscanned flop and on one with a clocked spare flop, and to pass on one with an idle spare flop. Every case gave the required result (runs/37). The readback also times 7 inputs and 7 outputs through the models in a tile netlist and compares them with the block.

The views have these known limits:

- A late model holds one clock-to-output value for each output arc, the latest. Read alone, it lets the tile's hold check at an output see data 27.6 to 71.0 ps later than the block's earliest at SS and 14.5 to 41.5 ps later at FF (runs/37, 7 outputs, the most at ``rtr_cfg_ready``), which is optimistic for hold. The early models carry the earliest value instead. The tile reads each corner's late model with ``read_liberty -max`` and its early model with ``read_liberty -min``. Both hold the cell ``seq_top`` with the same pins and arcs, so the timer takes setup from the late model and hold from the early one.
- Each clock-to-output table of an early model is the late table moved by the block's earliest arrival at the port less the late table's value. Both are taken at 5 fF, the output load of the SDC, without derates, and the table is read at that load plus the port's own capacitance, as the timer reads it. In the release's models the tables moved by 25.6 to 74.7 ps at SS, 18.3 to 52.8 ps at TT and 14.0 to 42.4 ps at FF, the same in both modes (515 arcs, runs/37). Read back beside the late models, these early models gave the block's earliest clock-to-output to 0.0 ps at every corner in both modes (7 outputs, runs/37). ``make views-check`` allows 0.5 ps and fails when the late models are read in place of the early ones. Against the block with the sign-off's derates and drivers, the early clock-to-output lies between 7.4 ps early and 0.8 ps late at SS, 0.4 to 6.2 ps late at TT, and 2.9 to 7.5 ps late at FF (runs/37), so the tile's own early derate is needed on it.
- Away from 5 fF an early table follows the slope of the late table. Against the block's earliest arrival at 11.52 fF, the early tables of run 19's final database lie 0.2 to 1.0 ps early at SS and 0.2 to 0.9 ps early at TT and FF. At SS they lie up to 0.4 ps late at 2.88 fF, which is optimistic for hold, and 0.6 to 2.8 ps early at 23.04 fF (func, all 515 arcs, runs/24). This comparison was not made again on the models of releases 1.0, 1.1 or 1.2. Other loads, and the shift models away from 5 fF, were not compared.
- The models are written as the timer measures them, without derates, uncertainty or driving cells. Against the block with the sign-off's derates and drivers they ask 48.9 to 51.7 ps less hold at SS, 30.1 to 32.0 ps at TT and 21.4 to 23.0 ps at FF, and give a latest clock-to-output 43.0 to 52.9 ps earlier at SS. Setup differs by -17.1 to +0.1 ps (runs/37, 7 inputs and 7 outputs). The tile applies its own derates and clock driver to the model, which recovers part of this. How much was not measured.
- Input setup and hold in the models equal the block's figures under the same conditions to 0.1 ps at every corner, and the latest clock-to-output lies 12.3 to 14.3 ps above the block's at SS, 8.5 to 9.3 ps at TT and 6.1 to 6.5 ps at FF (runs/37). This comes from ``write_timing_model``, which measures each output with the SDC's 5 fF load on it and files the value under the port's own capacitance, so the late tables read late by the delay of that load (runs/24). It errs on the safe side for setup at the tile. Only 14 ports were read back through the models. Over all 515 clock-to-output arcs, ``make views`` puts the late tables at 5 fF 10.8 to 14.7 ps above the block's latest arrival at SS, 7.6 to 9.6 ps at TT and 5.7 to 6.7 ps at FF (runs/37). The shift models, compared with the block in ``shift`` without the sign-off's terms, give the same figures as the func models (runs/37).
- ``scan_en`` has no arc, since both modes hold it constant. ``rst_n`` has a setup arc only. The 11 outputs ``rtr_sts_data[63]`` and ``rtr_sts_data[59:50]`` are tied low and have no arc.
- The shift models equal the func models but for the ``clk`` pin's insertion delays, whose difference is given in Clock (runs/37). Run 10's draft shift model at SS had an earliest clock rise 48.1 ps later than its func model (runs/12). Why that difference has gone was not looked into.
- The models list VDD and VSS as plain input pins without ``pg_pin`` groups. How a tile links them was not tried.
- The abstract has no antenna data.
- The SDC views set port delays against a register clock pin inside the block, so they need the block's netlist. They were not read back.
- The GDS is a copy of the final stream, with the same checksum as the stream that run 37 signed off, and was not compared with the abstract. The physical netlist was not read back or compared with the layout.
- The sign-off command was not run on the views.
- The SRAM macros have typical-only Liberty views, which every corner uses with 10% derates. Timing through the macros at SS and FF is therefore an estimate, in the models as in the block's sign-off.

Open items and limitations
--------------------------

The sign-off's list of open items (``signoff/pending``) is empty. The flow's own budgets and release 1.2's open items, each with the figure of the newest run that has it:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - effect at the tile
   * - utilization
     - 51.7% of the 22,211 um2 free area at the start, against 52 +- 5%. The floorplan check judges this starting figure, which global placement stores in the database, and passes the item on the release database. Its line gives 62.3% of the free area for the final database (runs/37).
     - none, the outline is fixed
   * - region budgets
     - the specification states the budget that the routes carried, every region at most 67% at placement and each channel at most 95% of its tracks. Release 1.2's placement meets it with 66.7% at most (crossbar and line queue) and descriptor channels of 675 nets against 715 and 724 tracks, 94.4% and 93.2% (runs/36). The row has left the sign-off's open items.
     - none, the block routes with 0 violations (runs/37)

Setup in ``func`` is met at every corner, with +15.0 ps at SS the least, on a path from ``start_valid`` to ``u_bstore.quad0_bank1.wdata[13]`` (runs/37). At TT and FF the worst path runs from the input ``mtx_uop_ready`` to the ``mtx_uop_data[51]`` output register, with +143.6 ps and +206.4 ps (runs/37). Hold, slew and the port-register skew, which were open on run 10's database, pass. Hold is met at every corner in both modes, and the least hold, at FF, is on the scan link from ``u_slot_vec.entries[111]`` to the SI pin of ``u_lineq.second_rest[169]`` (runs/37). No pin is over its slew or capacitance limit. The worst slew is 278.4 ps at SS, 279.9 ps at TT and 287.4 ps at FF against 320 ps, each at ``clone28456/A`` (runs/37). The port-register skew is in Clock.

Release 1.2 repaired its routed database in three timing ECO rounds and a flavor ECO. Each timing round repairs setup with 10 ps of margin on its estimate for the nets that it changes, and its route moves other wires that the round did not time. The third round reached +10.3 ps of setup at SS on its estimate (runs/36). The timing rounds read the constraints before the extracted wires, so their port budgets can differ from the sign-off's by a few ps. The flavor ECO and the final stage read them after. Read that way, the third round's routed database had 28 endpoints under the flavor ECO's target of +10 ps at SS, -1.0 ps the worst, from ``u_align.pc[1]`` to ``u_lineq.ptr_copy[0].ptr[8]``. The flavor ECO moved 40 cells to SL in two passes and left +15.0 ps with no swap undone for hold (runs/37). Its ECO check found all 40 changes to be changes of flavor in place and no net with changed pins or wires, so the extracted parasitics stay valid (runs/37).

Other limitations:

- Release 1.2 was not built in one ``make release`` from an empty folder at its commit. It comes from several ``make release`` runs in one build folder. In run 36 the stages up to detailed routing were built from an empty folder at ce6d74d, and the three timing rounds, the first flavor ECO, the final stage and the GDS ran at 6e58ef3, which differs from ce6d74d in the first round's seed list (runs/36). Run 37 ran the flavor ECO again at d536cc3 with a corrected timing update, which gave the same database byte for byte, then the final stage, the GDS and the release steps (runs/37). DRC ran on 100 of the die's 500 windows, and the other four fifths were not checked. The kit has no LVS deck, so LVS traced metal and vias to the cells' pins and extracted no devices (runs/37).
- The views and figures in these notes come from the release database of run 37. Every signal pin comes from the pin map, so a rebuild does not move the pins. Runs 31 and 32, from empty folders on two machines, gave the same databases from the tree stage to the detailed route, but the tree stage's database varies in internal order with the environment and the working folder at an equal DEF (runs/32), and a third build, whose tree and global route had another order at equal DEFs, routed to another layout (runs/33). A rebuild therefore does not give the released layout again, so the released layout is committed as ``layouts/seq_top_final.def.gz``. ``make restore-layout`` read release 1.2's DEF back to a database that writes the same DEF byte for byte (runs/37). Run 36's stage times add up to about 8 hours from an empty folder to GDS, on a machine where each stage took 2.0 to 2.9 times as long as in run 32, against 3 h 43 min for release 1.1 (runs/33, runs/36).
- Every hold repair in the flow keeps 9 ps of margin on its own timing. Hold at sign-off is +24.9 ps at SS, +15.2 ps at TT and +8.8 ps at FF in both modes (runs/37), against +22.2, +14.8 and +9.1 ps in release 1.1 (runs/33). At FF it is 0.2 ps under that margin. The third round left +9.1 ps on its estimate (runs/36), and its routed database reads +8.8 ps on the extracted wires (runs/37). In flat timing of a top with a block's netlist and parasitics, hold inside a block has been seen 4 to 6 ps worse than in the block timed alone with this kit (the sign-off command's notes on closing, ASAP7 section), and the 9 ps margin was set to cover that loss (Siguniang-SEQ specification, Clock tree). The loss was not measured for this block. Tile sign-off should time the block's hold paths at FF flat, from its netlist and SPEF, and not from the models alone.
- Release 1.2 is of RTL ce6d74d, which mends two faults at the ports of RTL 10fcb01. A START after an enabled level's end bundle in that level's end line no longer stops a legal program on the line order, and at a line-order stop with ``rtr_sts_ready`` held low the done word now leaves before the error word. Release 1.1 still carries both faults (Siguniang-SEQ specification, Floorplan, changes after the freeze).
- Stated in their own sections: the estimates that rest on typical-only SRAM views (Power, Hand-off views), the share of the IR limit between the tile and the block (Power), the settling time of ``scan_en`` (Scan) and the limits of the views (Hand-off views).

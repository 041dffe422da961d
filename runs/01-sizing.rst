Sizing of LIVE_STREAMS
======================

The requirements plan about 50,000 cells and let ``LIVE_STREAMS`` move between 4 and 8 after trial synthesis. We synthesized the full RTL with the flow's own script (``make synth``, yosys with ABC mapping for delay at SS, LVT, RVT and SLVT), once for each candidate value, in separate build folders.

The first synthesis, of the first complete RTL at ``LIVE_STREAMS`` = 6, gave 102,870 cells (94,038 without buffers, 12,526 um2 of cells, 15,284 flops). The unit copies of the reset and stall were merged by synthesis in that netlist, and the slot queues and streams still used hold multiplexers.

After per-entry clock gating in the slot queues and streams and kept unit copies (commit 3b819a1 and the files it leads to), the three values gave:

.. list-table::
   :header-rows: 1

   * - LIVE_STREAMS
     - cells
     - cells without buffers
     - cell area (um2)
     - flops
     - clock gates
     - SLVT share
   * - 4
     - 80,462
     - 73,662
     - 10,348
     - 14,498
     - 64
     - 14.3%
   * - 6
     - 85,894
     - 78,944
     - 11,126
     - 15,630
     - 80
     - 15.4%
   * - 8
     - 92,413
     - 85,184
     - 12,008
     - 16,762
     - 96
     - 14.8%

Each live stream costs about 3,000 cells across the four slots. Every value is far above the planned 50,000, because ASAP7 maps each flop to a DFFHQN with an inverter on its output and the line queue's two 12:1 read selects alone are about 10,000 cells. We set ``LIVE_STREAMS`` = 4, the value nearest 50,000, in ``seq_top`` and as the flow's default. The function was neither padded nor cut to reach a count. The locked planned size is 100,000 cells, and 80,462 is within it.

Not done here: placement at each value. The counts are from synthesis, before scan insertion, buffering and the clock tree.

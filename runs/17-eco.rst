Timing ECO on the routed database of run 15
===========================================

Run 17 repairs run 15's routed database (RTL 10fcb01) after detailed routing and routes the change, as the stage ``5_3_eco`` of the flow: extraction in a session of its own (``flow/eco_extract.tcl``), the repairs on the extracted parasitics read for each corner (``flow/eco.tcl``), and the route of what they changed (``flow/eco_route.sh`` and ``flow/eco_route.tcl``). Command: ``make gds`` (``ECO = 1`` is now the default), on the build folder of run 15, so that synthesis to detailed route were up to date and only the ECO, final and GDS stages ran. Detailed route on 14 threads, everything else on 8.

Two attempts ran to a routed database. Attempt A showed two faults of the stage, which attempt B does not have. Both are kept here.

Attempt A
---------

The repairs read the routed timing exactly as sign-off does (-21.7 ps and -109.1 ps TNS at SS, hold -8.8 ps at FF, ``reports/5_3_eco.before.summary.txt``). Then:

- slew: 22 violations; 36 buffers on 20 nets, 5 cells resized;
- setup, 5 ps margin: 31 endpoints; 8 cells resized (4 larger, 4 to a faster Vt), 1 pin swap, 3 clones; WNS +5.9 ps on the repair's own figures;
- slew again: 6 nets, nothing added;
- hold, 5 ps margin: 54 endpoints; 56 hold buffers, WNS at FF +5.1 ps.

In all 108 cells were added or resized (95 added, 13 resized, none removed), and 130 nets lost their wires to be routed again. Only the new and resized cells were legalized; every other cell was locked in place meanwhile.

**First fault: the route stopped on a pin without an access point.** The router stopped at 70% of its first pass with ``[ERROR DRT-1231] Pin u_slot_dma1.entries\[294\]$_DFF_P_/SE does not have access point``. That flop, its net (a scan-enable leaf of 33 pins) and every cell within 10 um of it were untouched by the ECO. The stage now saves the repaired and legalized database (``5_3_eco_placed.odb``), and ``flow/eco_route.sh`` routes from it. When the router stops on such a pin, the script adds the pin to a list, removes the wires of the listed pins' nets as well and starts the route again, at most 4 times. The list starts from ``flow/seq/eco_access.txt``, which holds this one pin. With it the route ran through:

.. code-block:: text

   pass  violations
   0     1,717
   1       587
   2       547
   3         4
   4         1
   5         1
   6         0
   81 min on 14 threads, peak 36.2 GB; 811,747 um of wire (run 15: 811,543)

The first pass still visits the whole die: 31 minutes and 35 GB, as much as the first pass of a full route. It left 1,717 violations against the full route's 31,021.

**Second fault: the changed nets were timed without wires.** The final database read -30.7 ps and -831.5 ps TNS at SS (hold +4.4 ps at FF), worse than before the ECO. Every path among the worst runs from ``start_valid`` to the bank write-data registers of quad 0 through ``wire29948``. That buffer was added by the slew repair and drives 77 loads over 75.9 fF of routed wire, and the next buffer's delay reads 171.4 ps. The repairs had read setup as met because the session had parasitics only from the SPEF. Every net that a repair created or changed was timed with wire-load models (``EST-0027 no estimated parasitics``). Now the placement estimate is made for every net before the SPEF is read, so the SPEF replaces it wherever it has the net, and new or changed nets keep the estimate. The figures before repair are unchanged by this (-21.7 / -109.1 ps). The setup margin is now 10 ps, for the estimate on those nets and for the wires that the router moves around them.

``make eco-check`` compared attempt A's database with run 15's (``tests/eco/state.tcl``, ``tests/eco/compare.py``):

- instances: 95,999 before and 96,094 after; every difference is one of the 108 listed, and no listed cell is unchanged (PASS);
- nets: 174 changed their pins (new buffers, pin swaps), 52 more touch a listed cell or the access pin, and the router changed the wires of 262 other nets around them.

Wires are compared by their entry count and a checksum of their entries, not shape by shape. The check failed on its bad case (``tests/cases/eco_compare``, a moved cell that is not listed). Its first version took the wire length from ``dbWire getLength``, which returns a pointer in Tcl, so every net read as changed. It now compares the count and the checksum only.

Attempt B
---------

Attempt B is the stage as committed: changed nets on the placement estimate, setup margin 10 ps, the route from the saved database with the access list. Before repair the figures were again exactly sign-off's (-21.7 / -109.1 ps at SS, -8.8 ps hold at FF).

- slew: the same 22 violations, 36 buffers on 20 nets, 5 cells resized;
- setup, 10 ps margin: 71 endpoints; 17 cells resized (8 larger, 9 to a faster Vt), 2 buffers, 1 clone, 2 pin swaps; WNS +10.3 ps on the repair's figures;
- slew again: nothing to do;
- hold, 5 ps margin: 54 endpoints, 56 hold buffers, WNS at FF +5.1 ps.

In all 117 cells were added or resized (95 added, 22 resized), and 158 nets, with the net of the listed pin 159, lost their wires. The route did not stop on a pin this time:

.. code-block:: text

   pass  violations  time
   0     1,818       26:42
   1       571       26:16
   2       544       12:06
   3         1        9:21
   4         1        0:16
   5         0        2:01
   1 h 17 min on 14 threads, peak 36.4 GB; 811,785 um of wire, 1,024,841 vias

``make eco-check`` on attempt B: 95,999 instances before and 96,094 after, every difference one of the 117 listed (PASS). 179 nets changed their pins, 75 more touch a listed cell or the access pin, and the router changed the wires of 255 other nets.

The whole stage took 91 minutes (extraction 8, repair and legalization 6, route 77). Final stage 445 s, GDS 32 s.

.. list-table:: Flow timing on the extracted parasitics (ps)
   :header-rows: 1

   * - database
     - setup WNS / TNS at SS
     - hold WNS at SS / FF
     - slew, capacitance, fanout violators at SS and FF
   * - run 15, detailed route
     - -21.7 / -109.1
     - +9.0 / -8.8
     - 36 slew (worst 363.6 ps against 320)
   * - run 17 A, after the ECO
     - -30.7 / -831.5
     - +20.4 / +4.4
     - 21 slew
   * - run 17 B, after the ECO
     - -9.9 / -113.6
     - +20.4 / +4.4
     - none

Hold and slew are repaired. Setup is not. Every one of the worst paths still runs from ``start_valid`` to the bank write-data registers of quad 0 through ``wire29948``, now a BUFx24, which drives 77 loads over 76.0 fF. The buffer after its farthest load, ``load_slew20326``, takes 143.3 ps. Before the ECO that net missed its slew limit at ``load_slew20326/A`` (359.5 ps). The slew repair put its buffer at the driver's end of the net and not near the far loads, and the placement estimate of the new net read the path at +10.3 ps. The routed net is slower than that estimate by about 20 ps. A second round of the stage on its own routed database would time that net from its extraction. Neither that nor an estimate from the global route for the changed nets was tried.

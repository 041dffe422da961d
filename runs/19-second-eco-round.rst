Timing ECO in two rounds
========================

Run 19 gives the timing ECO a second round. Run 17 B left setup at SS at -9.9 ps, on 23 endpoints behind a slew buffer whose new net the repair had timed on the placement estimate, which the routed net missed by about 20 ps (runs/17). The second round repairs again from the first round's routed database, extracted in its own session, so that the nets that the first round changed are timed from their wires.

The ECO scripts now take the round's source and name (``ECO_SOURCE`` and ``ECO_STAGE``): ``make eco`` is the first round (``5_route`` to ``5_3_eco``), and ``make eco2`` the second (``5_3_eco`` to ``5_4_eco``), with the same repairs and margins. The final stage takes ``5_4_eco`` (``ECO = 2``, the default). A round whose repairs change no net saves its database without a detailed route. Command: ``make gds`` on the build folder of runs 15 and 17, in which synthesis to detailed route were up to date. Since the scripts changed, the first round ran again. Detailed route on 14 threads, everything else on 8.

First round again
-----------------

The first round repeated run 17 B exactly. Its legalized database and its routed database have the same checksums as run 17 B's (``5_3_eco_placed.odb``, ``5_3_eco.odb``), and its list of 117 changed cells is the same. The route ran through the same passes (1,818, 571, 544, 1, 1, 0 violations). With the thread counts pinned, the stage repeats exactly. It took 5,420 s: extraction 2 min, repair and legalization 7 min, route 82 min.

Second round
------------

The repairs read the first round's routed database as run 18's sign-off did: -9.9 ps and -113.6 ps TNS at SS, hold +20.4 / +4.4 ps at SS / FF (``reports/5_4_eco.before.summary.txt``). Then:

- slew: 2 violations, 2 buffers on 2 nets;
- setup, 10 ps margin: 79 endpoints under the margin; 6 cells resized (4 larger, 2 to a faster Vt), 4 buffers, 5 pin swaps; WNS +10.9 ps on the repair's figures, the worst endpoint now the line queue's pointer copy ``u_lineq.ptr_copy[0].ptr[2]``;
- slew again: 1 net, nothing added;
- hold, 5 ps margin: 4 endpoints at bank write-data pins, 4 hold buffers, WNS at FF +5.2 ps.

In all 16 cells were added or resized (10 added, 6 resized, none removed; ``reports/5_4_eco.changed.txt``), and 37 nets lost their wires, 47 signal nets without wires with the new ones. A trial of the same round in a scratch folder on run 17 B's database, on 4 threads, gave the same list before the stage ran. The route:

.. code-block:: text

   pass  violations  time
   0       639       25:08
   1       337       24:44
   2       335        7:49
   3         5        8:18
   4         5        1:16
   5         0        6:46
   82 min on 14 threads, peak 36.7 GB; 811,799 um of wire, 1,025,080 vias

The first two passes visit the whole die, as in the first round, so a round of 47 nets takes as long as one of 159. The stage took 5,340 s (extraction 2 min, repair and legalization 5 min, route 82 min). Final stage 456 s, GDS 31 s.

.. list-table:: Flow timing on the extracted parasitics (ps)
   :header-rows: 1

   * - database
     - setup WNS / TNS at SS
     - hold WNS at SS / FF
     - slew, capacitance, fanout violators at SS and FF
   * - run 15, detailed route
     - -21.7 / -109.1
     - +9.0 / -8.8
     - 36 slew
   * - first round (run 17 B, repeated)
     - -9.9 / -113.6
     - +20.4 / +4.4
     - none
   * - second round, final database
     - +3.9 / 0.0
     - +20.3 / +2.8
     - none

Setup at SS is met in the flow, +3.9 ps, where the repair's own figure was +10.9 ps: the second round's changed nets and the wires moved around them cost 7 ps, against 20 ps in the first round. The worst paths still run from ``start_valid`` into the write data of quad 0's banks, now from +3.9 to +5.1 ps over the worst eight. Hold at FF fell from +4.4 to +2.8 ps; run 21 names the path. The whole sign-off of this database is run 21 (runs/21-fifth-signoff.rst).

The two rounds together take 3 hours, 2 h 44 min of it in the two routes. A build from an empty folder now takes about 7 h 45 min before the sign-off: 4 h 38 min from synthesis to the end of detailed routing by the stage files of run 15's build folder, 3 h for the two rounds, and 8 min for the final and GDS stages.

First release attempt on run 25's build, and the slew round
===========================================================

Run 26 is ``make release`` on run 25's build (runs/25-release-build.rst), from a clean clone of commit 3f3b818 with the build folder of run 25. ``make gds`` found every stage up to date, so the release started from run 25's final database.

What ran and what it gave
-------------------------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - views
     - PASS, 889 s
   * - views-check
     - PASS, 320 s
   * - eco-check, first and second round
     - PASS
   * - clock-report
     - PASS
   * - release bars, ``signoff run signoff/seq.toml --release``
     - ``SIGNOFF FAIL seq: 28 passed; failed: electrical``. The record (19 of 19), DRC, IR drop, routing, mutants, gate-level simulation and slack (42 of 42) passed.
   * - ``make signoff`` and its own checks, scan-capture
     - still running when the machine was shut down; no result
   
The machine that ran run 26 was shut down and replaced before the release ended. Its build folder and every log of run 26 were on that machine and are lost. The figures above were read from those logs and the sign-off's report while the run went on. No log of run 26 is committed, and ``make signoff``, its own checks and the scan capture gave no verdict on run 25's build.

The electrical failure
----------------------

Slew in ``func`` and ``shift`` at FF had 15 pins over the limit, the worst ``clone29667/A`` at 340.4 ps against 320 ps. At SS the worst slew was 312.7 ps and at TT 319.9 ps, both met. All 15 pins were loads of one net, ``net29940``, driven by the buffer ``wire29948`` (``BUFx24_ASAP7_75t_R`` at (118.8, 143.5) um) with 77 loads, AND3x1 cells and two BUFx12f clones, spread over about x = 104 to 132 um and y = 143 to 167 um. Its input net comes from ``load_slew20333``, on the ``start_valid`` path. The driver's own slew was 13.8 ps, so the time is in the routed wire's resistance and capacitance.

The violation was already on the first ECO round's routed database. The second round's ``repair_design`` reported "Found 1 slew violations" and inserted nothing, because it rebuffers a net from its Steiner estimate, on which this net is not slow. The final stage's ``6_final.timing.rpt`` listed the 15 pins, but its summary had no slew line, so run 25's record read the final stage as clean. The loads of ``net29940`` had setup slack at SS from 11 ps (the clones) to about 160 ps, and the sign-off's worst setup at SS on run 25 was +7.6 ps on other paths (``u_align.pc`` to ``u_lineq.ptr_copy`` and paths of ``u_sem``). Hold was +4.1 ps at FF and +20.5 ps at SS.

The slew round
--------------

``flow/eco_slew.tcl`` is a third ECO round (stage ``5_5_eco``, ``make eco3``), which the final stage now takes by default (``ECO ?= 3``). From the second round's routed database, extracted per corner, it parses ``report_check_types -max_slew -violators`` and stops if a line is not understood (FLW 50) or if the count differs from the timer's (FLW 51). For each net with a load over its limit, the loads whose slew is above the limit less 15% move to one new ``BUFx12f_ASAP7_75t_R`` at their centroid. Nothing else is repaired. The old cells are locked for legalization, the changed nets lose their wires and are routed again by the ECO route. The record is ``reports/5_5_eco.slew.txt``, with the reports before and after. ``flow/final.tcl`` now writes ``max_slew_violations`` and ``max_capacitance_violations`` into ``6_final.summary.txt``, and ``make release`` checks the third round with ``make eco-check`` as it does the other two.

What was tried of it:

- The parser, on run 25's final database with the FF parasitics: 15 pins read, the timer's count 15, no capacitance violation.
- The commands that change the design, in a session of their own on the global route database of run 27: ``insert_buffer`` with ``-location`` in um put the buffer at (77.841, 135.891) um, and legalization moved it 0.4 um. The incremental global route gave its net 39 guides. ``get_property slew_max`` read the loads' slews. The trial found two faults in the first version of the round, which were fixed before any build ran it. The incremental global route started after the buffers went in, so it would not have seen them. The resizer takes ``-buffer_name`` and ``-net_name`` as prefixes and appends a number (``slew_eco_029948``), so the round now takes the names that it returns.
- The whole round, on a routed database and with its ECO route, has not run yet.

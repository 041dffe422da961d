Release 1.0
===========

Run 29 is ``make release`` on run 28's build (runs/28-third-release-build.rst), in the same clean clone at commit bfa2c5e. ``make gds`` found every stage up to date, and the release started from run 28's final database on 2026-12-22 at 17:34 UTC. It ended at 18:11 UTC. The release bars were then run a second time on the same database, with the lock reference beside the clone. In the first run the lock check had found no reference and was not applicable.

Verdict
-------

::

   signoff run signoff/seq.toml --release -j 12 --out build/signoff/release2
   SIGNOFF PASS seq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars pass. The first release-bar run, inside ``make release`` (``-j 6``, 1,384 s), gave ``SIGNOFF PASS seq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults`` on the same database. The sign-off inside ``make signoff`` gave the same line. ``signoff lock`` in the working checkout also passes.

.. list-table::
   :header-rows: 1

   * - step of ``make release``
     - result
   * - release bars
     - PASS, 1,384 s (lock not applicable in that run, see above)
   * - ``make signoff``
     - FAIL, 1,584 s. Its sign-off gives ``SIGNOFF PASS``. Of the own checks, scan-check, vt-check, xcheck and gate-check pass, and the floorplan check passes 9 of its 10 items. Utilization reads 61.3% of the 22,211 um2 free area against the starting figure of 52 +- 5%, which the check judges at every stage. This is the same listed miss as in run 21.
   * - views
     - PASS, 422 s
   * - views-check
     - PASS, 174 s. The abstract has 698 pins against 698 in the database and measures 248.346 x 191.97 um. Both modes' late and early models load and match the block, and each of the four bad inputs fails as it must.
   * - eco-check, first and second round
     - PASS. First round: 202 nets with changed pins, 62 more on a listed cell or access pin, and 243 others re-wired by the router. Second round: 23, 14 and 255.
   * - clock-report
     - PASS, register skew 77.8 ps at SS and 53.0 ps at FF, 918 hold cells
   * - scan-capture
     - PASS, 1,460 s. 4 patterns and 60,024 flop values were compared with 0 mismatches, and 64 of 64 clock gates were open in shift.

Figures
-------

These figures come from the release bars' report (``build/signoff/release/report.json``) and agree with the second run's figure line.

.. list-table::
   :header-rows: 1

   * - figure
     - run 29
     - run 21 (run 19's build)
   * - setup slack, func, SS / TT / FF
     - +7.9 / +129.6 / +188.4 ps
     - +3.9 / +123.6 / +181.0 ps
   * - hold slack, both modes, SS / TT / FF
     - +20.5 / +11.4 / +4.1 ps
     - +20.3 / +11.4 / +2.8 ps
   * - worst slew, SS / TT / FF, limit 320 ps
     - 270.5 / 244.8 / 257.8 ps, 0 pins over
     - 294.4 ps at FF
   * - port-register skew, SS / TT / FF, limit 58.8 ps
     - 46.0 / 39.3 / 35.8 ps, 0 of 728 over
     - 46.2 / 39.5 / 35.9 ps
   * - mean clock arrival at the port registers, SS / TT / FF
     - 330.5 / 246.8 / 200.5 ps
     - 330.5 / 246.8 / 200.5 ps
   * - IR drop, VDD / VSS
     - 1.03% / 1.16% (estimate)
     - 1.03% / 1.16%
   * - power, TT, bench workload
     - 96.8 mW, 68.0 mW of it in the macros (estimate)
     - 96.8 mW
   * - placed cells, SLVT share
     - 89,250, 11.0%
     - 89,242, 11.0%
   * - wire, vias
     - 811,786 um, 1,024,293
     - n/a
   * - routing, LVS, DRC
     - 0 violations, 0 shorts, 0 opens; LVS clean without device extraction; DRC 0 in the judged rules on 100 of 500 windows
     - the same
   * - mutants
     - 30 of 30, control 19 of 20 (the known survivor, ``u_addr_dma1.stepping`` stuck at 1)
     - the same

The slew miss of runs/26 is gone. ``net29940`` is no longer among the worst pins at any corner, and the worst slew at FF is 257.8 ps, on ``_122983_/A2``. Setup at SS is 0.3 ps better than run 25's +7.6 ps. The worst setup path at SS is ``u_align.pc[0]`` to ``u_lineq.ptr_copy[0].ptr[9]``, one of run 25's worst paths (runs/26). The split buffer's paths were not reported on their own. Hold at FF is +4.1 ps, as in run 25.

Views
-----

``make views`` wrote these files from run 28's final database at commit bfa2c5e. None is committed.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
   * - ``seq_top.lef``
     - 118,403
   * - ``seq_top.v``
     - 11,436,514
   * - ``seq_top_physical.v``
     - 37,423,983
   * - ``seq_top.gds``
     - 149,682,270
   * - ``seq_top_SS.spef``, ``seq_top_TT.spef``, ``seq_top_FF.spef``
     - 170,001,225 each (one extraction rule set)
   * - ``seq_top_func.sdc``, ``seq_top_shift.sdc``
     - 279,807 and 279,114
   * - ``seq_top_<mode>_<corner>.lib``, 6 late models
     - 660,846 to 662,871
   * - ``seq_top_<mode>_<corner>_min.lib``, 6 early models
     - 660,926 to 662,952
   * - ``seq_top_scan.txt``
     - 601,522
   * - ``README.txt``
     - 2,444

Record
------

The main figures in ``runs/signoff.csv`` were renewed from this database with ``signoff run signoff/seq.toml -j 12 --record --out build/signoff/record``, which gave ``SIGNOFF PASS seq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`` (the record check does not judge the run that writes it). Setup slack moved from 3.922 to 7.865 ps, hold slack from 2.764 to 4.115 ps, cell area from 13,419.7 to 13,420.5 um2, power from 96.8285 to 96.8307 mW and wire length from 811,799 to 811,786 um. The release bars had passed the record check against the old file, 19 of 19 items.

Still open
----------

- The own floorplan check fails its utilization item on the final database (61.3% against 52 +- 5%). The target is the starting utilization, which the CI placement meets at 51.5%.
- The own clock skew target of 50 ps at SS is missed, with 77.8 ps at SS and 53.0 ps at FF.
- The region budgets stay in ``signoff/pending``.
- Hold at FF has +4.1 ps, which does not cover the 4 to 6 ps by which hold inside a block has read worse in flat timing of a top with this kit (the sign-off command's notes on closing, ASAP7 section). This was not measured for this block.
- DRC ran on 100 of the die's 500 windows. The kit has no LVS deck, so no devices were extracted.
- Figures through the SRAM macros at SS and FF, power and IR drop rest on typical-only macro views and are estimates.
- Run 27 left run 25's course at its detailed route, and the cause was not traced. A build from an empty folder may therefore differ from run 28. Run 28 took 2 h 41 min to GDS on this machine.

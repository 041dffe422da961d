Closure trials on the databases of run 10
==========================================

Each trial below starts from a database of run 10 (RTL 58ca900), so that one cause at a time could be judged before the third route (run 15). The scripts are the committed ones unless the text names a scratch copy.

Clock tree and scan order
-------------------------

Run 10's tree spread its register clock pins over 141 ps at SS (331 to 472 ps), and the repair after the tree added 6,866 hold buffers. A count on run 10's database after the tree found that 4,425 of those buffer strings end on a scan flop's SI pin, so most of them sit on scan links. A link is a flop's QN straight into the next flop's SI. Inside one clock leaf the two flops share the whole clock path and the link meets hold with about 11 ps to spare at FF. Between leaves it carries their skew and the 5% derates of the clock paths that they do not share.

We made three changes to the clock tree stage (``flow/cts.tcl``, ``flow/clock.tcl``, ``flow/scan_order.tcl``) and ran the stage on run 10's placed database with 4 threads:

- ``-balance_levels`` for the tree builder.
- A balancing step after the tree. Every node whose whole subtree arrives at least one step (20 ps) early gets a string of BUFx2 delay buffers ahead of its clock input, highest node first, until every register clock pin lies within 40 ps of the latest one. Four rounds, each on fresh estimates.
- The chains walked again leaf by leaf. Each chain keeps its flops and its first and last flop, and the flops of one leaf follow each other, the leaves in their order along the old chain.

Arrival at SS, estimated on the placement, with the late derate (ps, min / mean / max), from the stage's own report (``reports/4_cts*.clock.txt``):

.. list-table::
   :header-rows: 1

   * - pins
     - run 10 after the tree
     - trial A, tree only
     - trial A, end of stage
     - trial B, end of stage
   * - 9,078 free flops
     - 386.1 / 410.6 / 471.6
     - 365.3 / 389.5 / 451.9
     - 410.0 / 426.2 / 470.6
     - 409.7 / 426.2 / 470.6
   * - 5,848 gated flops
     - 330.9 / 381.2 / 411.3
     - 320.1 / 369.7 / 401.5
     - 399.1 / 415.7 / 429.3
     - 407.5 / 421.2 / 435.1
   * - 20 SRAMs
     - 396.8 / 410.3 / 434.8
     - 375.1 / 389.1 / 413.6
     - 413.2 / 420.7 / 433.8
     - 413.2 / 420.7 / 433.8
   * - register skew
     - 140.7
     - 131.8
     - 71.5
     - 63.1
   * - hold buffers after the tree
     - 6,866
     - n/a
     - 511
     - 518
   * - setup WNS / TNS (ps)
     - -11.5 / -85.5
     - n/a
     - -10.4 / -45.1
     - -10.4 / -133.4
   * - hold WNS SS / FF (ps)
     - +8.1 / -6.4
     - n/a
     - -4.1 / -6.6
     - -14.3 / -14.0

Trial A balanced once, with 251 delay buffers in four rounds against a target of 411 ps. After the walk, 13,572 of the 14,918 links lie inside a leaf (91%), and one buffer that the placement repair had put on a link was left without a load and removed. The repair after the tree then added 511 hold buffers in place of 6,866.

The window held until the end of the stage but for its top. The latest pins rose from 451.9 to 470.6 ps between the balancing and the stage's end, all on eleven leaves of two level-6 branches (``clkbuf_6_0__f_clk_regs`` and ``clkbuf_6_2__f_clk_regs``) in the south band between the banks, the latest a leaf 67 um east of its parent. Trial B balanced a second time after the repairs were placed. It brought the gated flops up and the skew to 63.1 ps, but the 112 new delay buffers came after the hold repair and left hold at -14 ps at both corners. We kept trial A's order and moved the legalization of the tree's buffers ahead of the balancing, since the tree builder places its buffers without legalizing them. Whether that removes the rise at the top is seen in run 15.

Estimate against extraction
---------------------------

The worst path of run 10 read -18.4 ps at global routing and -112.4 ps extracted. Both sessions were repeated on run 10's databases (global route with ``estimate_parasitics -global_routing``, detailed route with the SPEF read for each corner) and compared endpoint by endpoint and net by net (scratch scripts, not committed).

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - extracted less estimate, mean (ps)
     - sd (ps)
     - within 20 ps
   * - worst 100 by the estimate
     - 100
     - -13.7
     - 38.0
     - 44
   * - worst 100 extracted
     - 100
     - -64.5
     - 11.7
     - 0
   * - in both lists of the worst 3,000
     - 2,713
     - -1.8
     - 34.8
     - 975

The gap sits on the line queue's endpoints (``entry``, ``next0_rest_q``, ``next1_rest_q``, ``second_data``, -59 to -82 ps on average), and other groups are within 5 ps or better once routed. On the worst path the data path is 95.8 ps later once routed, 70.0 ps of it in wire delay on the seven repeater nets that carry the read pointer. Those nets have the same capacitance within 5%, the same layers (about 10% M2, 45% M3, 45% M4) and routed lengths 17 to 22% shorter than their guides. What differs is the resistance from driver to sink. The routed trees of nets with 30 or more sinks have 1.18 times the estimate's mean driver-to-sink resistance (1.12 for 10 to 29 sinks, 0.96 to 0.98 for long nets of 3 sinks or fewer), because the router's trees are deeper than the estimate's Steiner trees. A fit of extracted resistance against routed length over 11,353 nets gives per-um values at or below the platform's, so the layers themselves are not too optimistic.

.. list-table::
   :header-rows: 1

   * - wire model at global route
     - WNS / TNS (ps)
     - worst 100 extracted: mean / sd / within 20 ps
   * - platform's values
     - -18.4 / -209
     - -64.5 / 11.7 / 0
   * - M2 to M4 resistance x 1.27
     - -91.6 / -8,370
     - -7.8 / 5.8 / 97
   * - M2 to M4 resistance x 1.30
     - -100.1 / -10,517
     - -1.5 / 5.4 / 100

The extracted figure is -112.4 / -8,227.7 ps. The global route stage now raises the resistance of M2 to M4 by 30% (``flow/global_route.tcl``). It is a stand-in for the shape of large trees and not a per-um value, and it makes other endpoints about 25 ps pessimistic (bank write data), so the repair at global routing does some work that routing would not have needed. The read pointer's trees are gone in run 15's RTL, so the factor is judged again there.

Slew after routing
------------------

The 333 pins over the 320 ps limit at SS in run 11 lie on 76 nets. Sorted by kind, every one is a logic net of 60 to 137 um left to a small driver: 34 nets from INVx1, 19 from AO221x1, 12 from AO21x1, 10 from the QN of a bank's return-data register (SDFHx1) and one from a repair buffer with 50 loads. None is a clock, scan enable, reset, descriptor channel or SRAM output net. The estimates at placement and global routing had passed them, so the repairs at those stages now buffer every net over 50 um and keep a 15% slew margin (``flow/seq/repair.tcl``).

Hold at the SRAM pins
---------------------

The 14 hold misses at FF in run 11 (-4.0 ps) end on bank address and write-data pins. The SRAM's clock pin arrives about 60 ps after the flops that launch into it at FF (its buffer drives a 25 fF pin at the end of its own wire), and the macro's library hold time is 50 ps. The 10% derate of the typical-only macro view is on its cell delays, which these paths do not use, and the flow reads the same constraints as sign-off, so the flow's hold repair already sees the same check. The repair at global routing left these paths at +5 ps on estimates, and routing took 9 ps of that. The ECO stage repairs them on extracted parasitics.

ECO stage on run 10's routed database
-------------------------------------

The corrected stage (extraction in a session of its own, ``flow/eco_extract.tcl``) ran on run 10's routed database with 12 threads. Its repairs were the same as in run 10 (92 slew buffers on 77 nets, setup from -112.4 to +0.3 ps on wire-load estimates, 252 hold buffers), and 401 cells and 440 nets were changed. The first pass of its detailed route had 0 violations at a fifth of the block after 11 minutes. At that point the session held 35 GB, with run 15's placement about to need memory, so the stage was stopped there. Run 10's failed attempt also had 0 violations at that point and 1.1 million at three tenths, so this trial does not show that the stage now converges. Run 15 runs it through.

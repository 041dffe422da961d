Design review
=============

The plan was reviewed before design work from the requirements and the plan alone, in readings of ordinary operation, of limits, errors and mode changes, and of the budgets. A second reading of the plan followed later (S1 to S5). Each row below gives the failing case that was worked through, its severity, what changed, and the bench run (``+test=NAME`` of the top-level testbench) or flow run that covers it. The result column comes from the runs that were made: "passes" means the named bench runs pass in ``signoff run signoff/seq.toml --only bench`` at commit 232eaad.

.. list-table::
   :header-rows: 1
   :widths: 5 36 7 26 14 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - R1
     - A one-bundle loop posts an event every cycle while the router holds ``rtr_sts_ready`` low for 20 cycles. A 4-entry status queue fills after 4 and about 15 events are lost, because only the slot queues stall the front end.
     - high
     - The status queue's almost-full flag joins the stall, with 2 entries kept for bundles in flight. Replies and error words are written only outside that reserve.
     - ``stalls``, ``packets``
     - passes

   * - R2
     - With a registered grant and the wait at the queue head, the head is granted twice, a grant during a held ready is lost, satisfied waits take two cycles, and a second waiter wakes at t+7.
     - high
     - A wait list for each slot in program order in ``seq_sem``, fed from stage X, one grant per slot a cycle, counted in order at the slot.
     - ``sem``
     - passes

   * - R3
     - A vector micro-op (bundle 10) and a DMA micro-op (bundle 11) wait on one semaphore at count 0. Grants in slot order let the DMA op run first and the loop deadlocks.
     - medium
     - Oldest bundle first among competing entries. Otherwise the order between slots is free, and programs that need one use separate semaphores.
     - ``sem``, ``review``
     - passes

   * - R4
     - A level from 160 to 190 with a 4-parcel end bundle ends in line 12, but the fetch engine can only derive line 11 and fetches 10, 11, 10, 11.
     - high
     - An end-line field in every level. The aligner reports error bit 3 when an end bundle does not end there, and error bit 4 with a halt when a line arrives out of order.
     - ``workload``, ``review``
     - passes

   * - R5
     - Bundles 40 and 41 load streams 2 and 3 of one slot back to back. A stall holds both while the macro is read again with bundle 41's address, and stream 2 receives the wrong descriptor.
     - high
     - The macro is enabled only when X advances, and its output holds while U is stalled.
     - ``review`` with ready drops
     - passes

   * - R6
     - A 13-parcel one-bundle loop across a line consumes two lines a cycle. With a 6-cycle credit loop, 10 entries give 0.83 bundles a cycle.
     - high
     - The pop returns the credit in the same cycle, and the line queue has 12 entries.
     - ``workload`` (``bundles_per_cycle``)
     - passes (1.0)

   * - R7
     - A vector stream used at bundle 320 must step at bundle 324, which has no vector field. With streams gated while the unit is idle it never steps.
     - high
     - A stream's clock enable is "a level stepped, or this slot loads a stream".
     - ``review``, ``random``
     - passes

   * - R8
     - Level 1 (trip 3) around level 0 (trip 4) and an epilogue bundle. The hardware gives 1000 i1 + 30, while base plus index times stride with a reloaded index gives 1000 i1.
     - medium
     - The specification defines the step rule, and the reference model is built on it.
     - ``review``, model tests
     - passes

   * - R9
     - 26 operation bits and two 40-bit addresses are 106 bits against a 96-bit DMA port, and 134 with attributes against 128.
     - high
     - DMA micro-ops carry 16 operation bits, matrix and vector micro-ops 26 bits and two 11-bit attributes.
     - every run (every field compared)
     - passes

   * - R10
     - A column walk of a 4096 x 4096 fp16 matrix needs a pre-adjusted stride of -16,773,118, outside the signed 24-bit field.
     - medium
     - None in hardware, since the 24-bit stride is the requirements'. The specification states the range and the modulo 2^40 arithmetic.
     - ``review`` (strides at both limits, a wrap at 2^40)
     - passes

   * - R11
     - A stacked descriptor pair needs 99.6 um of height where 83 um lie above the bank band, and the centre starts near 76%.
     - high
     - Descriptor pairs side by side in the top corners with a shared 12 um pin channel, address units south of them, and a region budget.
     - first placement run (region utilization, channel tracks)
     - open: channels 675 nets against 715 (west) and 724 (east) tracks, 93 to 94%; address-unit strips 60.9% and 62.3% and crossbar 64.4% against 44.6 to 49.7% elsewhere (runs/10); the block still routes with 0 violations there (runs/10, runs/11)

   * - R12
     - ``mtx_uop_valid`` is high when ``rst_n`` falls. The output register clears one edge after the slot's reset copy, so the engine takes a micro-op that the reset discards.
     - high
     - Handshake outputs clear straight from the synchronizer, one stage ahead of the unit copies.
     - ``reset``
     - passes

   * - R13
     - ``rst_n`` falls after a header and three payload flits. The router's fourth payload flit is decoded as a header and framing never returns.
     - high
     - ``rtr_cfg_last`` marks every packet's last flit, and after a reset or an error the unit discards to the next last flit.
     - ``reset``, ``packets``
     - passes

   * - R14
     - Liberty already gives each macro about 2.3 mW at 850 MHz, so adding 3 and 5 mW on top counts macro power twice.
     - medium
     - ``power.macro_mw`` is the requirements' figure less Liberty's own, derived in the specification (Power).
     - signoff power report
     - fixed: the first whole run reports 2.42 mW of Liberty power for each macro, so 0.58 and 2.58 mW are added (runs/08)

   * - R15
     - All 20 SRAM instances have only a typical view, and the sdc check wants a 10% derate on them.
     - low
     - Both modes' constraints set it.
     - ``signoff run --early`` (sdc)
     - passes (early run on the floorplan)

   * - R16
     - A loop level is 14 + 14 + 16 + 16 + 1 = 61 bits, not 58, and 71 with the end line.
     - low
     - Corrected in the plan.
     - none needed
     - none needed

   * - S1
     - At power-up no packet is in progress, yet the unit discards to the next last flit, so the router's first packet is accepted and thrown away.
     - high
     - A one-flit NOP packet, which the router sends first after every reset. It ends the discard, or is discarded itself.
     - ``reset``, ``packets``
     - passes

   * - S2
     - Fetch runs 12 lines ahead of a stop. The next START enters the same loop with the fetch counts and the loop counts apart, and reads still in flight arrive as the new program's first lines.
     - high
     - START needs idle, which includes no read in flight and an empty line queue, and reloads both sets of counts.
     - ``packets`` (STOP inside a one-bundle loop, then START of the same loop)
     - passes

   * - S3
     - A descriptor write meets a stream load on the macro's one port, and a semaphore write changes a count that an old micro-op still waits on.
     - high
     - Every write and START needs idle, defined in the specification (Start, stop and idle).
     - ``packets``
     - passes

   * - S4
     - Five bundles can still post events after the status flag rises, but a status read or a saturation error takes one of the reserved entries and the fifth event is lost.
     - high
     - Replies and error words are written only while more than the reserve is free. Error bits are sticky until then.
     - ``stalls``, ``packets``
     - passes

   * - S5
     - A store write sent during a run waits for idle on the link, so the STOP behind it never arrives.
     - high
     - A packet that needs idle and arrives while busy is taken, dropped and reported with error bit 1.
     - ``packets``
     - passes

Closure findings
----------------

The second whole sign-off (runs/11) left setup, hold, slew and the port-register skew open. Each class below was traced to its cause in the reports of runs 10 and 11, fixed where it arises, and judged in the trials of runs/14 before the third route (runs/15). The result column names the run that measured it. Run 21's sign-off of run 19's database passes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 33 32

   * - id
     - finding
     - fix
     - result
   * - C1
     - Every one of the 356 setup misses at SS starts at the line queue's one-hot read pointer. Each pointer bit selected a whole 266-bit line for both oldest entries, about 530 gates spread over the store behind eight buffers in series.
     - The pointer is kept in nine copies, one for each 32-bit slice of the store and one for the line number (RTL 10fcb01). ``make equiv-lineq`` proves the line queue equal to 58ca900 by induction on register correspondence. Bench, coverage and mutants pass.
     - Setup at SS -21.7 ps on 18 endpoints, -0.109 ns in all, against -112.4 ps on 356 endpoints and -8.64 ns (run 16). The worst path now runs from the line queue's count into ``second_data``. After the two ECO rounds setup at SS is met, +3.9 ps on the bank write data of quad 0, and the sign-off passes (runs/19, runs/21).
   * - C2
     - The worst path read -18.4 ps at global routing and -112.4 ps extracted. Capacitance, length and layers of its nets matched, but the routed trees of nets with 10 or more sinks have 12 to 22% more resistance from driver to sink than the estimate's trees.
     - The global route stage raises M2 to M4 resistance by 30%, which brought the worst 100 extracted endpoints of run 10 to 1.5 ps of the estimate (sd 5.4 ps).
     - On run 15 the worst 100 extracted endpoints lie +2.3 ps from the estimate on average, sd 18.6 ps, 63 of them within 20 ps. The bank write data reads 34 ps pessimistic (runs/15). Partly met.
   * - C3
     - The tree spread its register clock pins over 141 ps at SS, and 6,866 hold buffers went in after it, 4,425 strings of them ending on a scan input. A scan link between two leaves carries their skew and the derates of the unshared clock path.
     - The tree is balanced to a 40 ps window below its latest register pin with strings of delay buffers, and the chains are walked leaf by leaf after the tree, so that 91% of the links lie inside a leaf.
     - Routed register skew at SS 77.3 ps and at FF 52.8 ps, against 141.6 and 93.8 ps in run 10, by the own report (``make clock-report``). Hold cells in the final database 856, against 8,431, and 912 after the ECO's 56 (runs/18). The 40 ps window acts as 60 ps, because a string is only added for a whole step (runs/15). The 50 ps target is missed. A trial of the tree stage alone with a 25 ps window and strings rounded to the nearest step gave 37.2 ps after the tree against 62.1, and 429 hold buffers against 659, with the mean insertion 18 ps later (runs/20, not routed, not in the flow); the second ECO round left 916 hold cells (runs/19). Port-register skew 46.2 ps at SS against 58.8 ps, met at every corner (run 21).
   * - C4
     - The 14 hold misses at FF (-4.0 ps) end on bank address and write-data pins. The SRAM's clock pin arrives about 60 ps after its launching flops at FF and its library hold time is 50 ps. The 10% derate of the typical-only macro view is on its cell delays and plays no part, and the flow reads the same constraints as sign-off.
     - Hold is repaired on extracted parasitics in the ECO stage. No extra margin was added.
     - No hold miss at a bank pin in run 16. After the ECO's 56 hold buffers, hold is met at every corner in both modes, +4.4 ps at FF (run 18). The second round added 4 at bank write-data pins, and hold is +2.8 ps at FF in run 21.
   * - C5
     - The 333 pins over the slew limit at SS lie on 76 logic nets of 60 to 137 um left to x1 drivers. No clock, scan enable, reset, channel or SRAM output net is among them.
     - Nets over 50 um are buffered at placement, and every repair keeps a 15% slew margin. At global routing the length limit put 18 buffers over the macros where legalization failed, so it is applied at placement only.
     - 28 pins over at SS (worst 335 ps), 18 at TT and 22 at FF in run 16, against 333, 27 and 28 in run 11. After the ECO none is over at any corner, worst 294.4 ps at FF (runs 18 and 21).
   * - C6
     - The ECO stage's detailed route failed with 1.1 million violations in run 10. Extraction in the same session drops the router's patch shapes (170,885 before, 0 after). On run 15's database the route then stopped on a pin without an access point (DRT-1231) on a net that the ECO had not touched, and the repairs timed the nets that they changed with wire-load models, since the session had parasitics only from the SPEF. After that was fixed, the nets that the repair changed were still timed on the placement estimate, which one 77-load net missed by about 20 ps once routed.
     - Extraction runs in a session of its own. The stage saves its legalized database and routes from it, and a route that stops on such a pin starts again with that pin's net routed from its pins. Changed nets keep the placement estimate, and the SPEF replaces it on every other net. A second round repairs again from the first round's routed database, so that the first round's changes are timed from their extraction. ``make eco-check`` shows for each round that no cell outside its list changed.
     - First round: 117 cells, route from 1,818 violations to 0 in 82 min; setup at SS -9.9 ps in the flow (runs/17, repeated exactly in runs/19). Second round: 16 cells, route from 639 violations to 0 in 82 min; setup at SS +3.9 ps, hold +20.3 / +2.8 ps at SS / FF, no slew violator (runs/19). Both rounds take 3 hours, since each route's first passes visit the whole die.
   * - C7
     - The first detailed route pass of run 10 left 29,322 violations and the route took 2 h 23 min.
     - No change was aimed at it in this round.
     - Open. Run 15's first pass left 31,021 violations and the route took 2 h 23 min on 14 threads (runs/15). The first pass alone, repeated on run 15's global route, gave the same count, and ``make route-markers`` sorted its report's 27,210 markers (runs/23). They lie in every standard cell region, 1.65 to 2.81 for every 1,000 um2 of cells, with 3.2% at macro edges, over macros and in the channels. 59% are on M2 and a third are M2 end-of-line keep-outs, so the first pass is mostly M2 pin access at this density and no floorplan region causes it. Lower density at the pins or other pin-access settings were not tried. The second ECO round's route took as long as the first round's (82 min each, runs/19), since its first passes visit the whole die.
   * - C8
     - The release bars on run 25's build failed on slew at FF: 15 loads of one 77-load net behind ``wire29948`` on the ``start_valid`` path at up to 340.4 ps against 320 ps, while the driver's own slew was 13.8 ps. The time is in the routed wire. ``repair_design`` in the second ECO round reported the net and inserted nothing, since on its Steiner estimate the net is not slow, and the final stage's summary had no slew count, so the flow's records read clean (runs/26).
     - Each timing ECO round ends with a slew split. The loads above the limit less 15%, read on the extracted wires of the round's source, move to a new buffer at their centroid, and setup and hold are repaired again with the new buffers held. The changed nets are routed again with the round's other changes. The separate slew round that was first written for this (``ECO=3``) is kept but no longer taken by default, since it costs a route of its own. The final stage's summary counts slew and capacitance violations.
     - Closed. In run 28 the first round's split found nothing, and the second round's split moved 39 of the 77 loads of ``net29940`` to one buffer, with no setup or hold violation after it (runs/28). The release bars on that build pass, with no pin over its slew limit at any corner, worst 257.8 ps at FF (runs/29).
   * - C9
     - Release 1.0's routed tree spread its register clock pins over 77.8 ps at SS against the own target of 50 ps. A 40 ps window set on the estimate acted as about 60 ps, because a delay string was only added for a whole step, and routing added about 15 ps more (runs/15, runs/20).
     - Window 25 ps with strings rounded to the nearest step and six balance rounds, and a flavor trim of the routed tree's leaves on the extracted wires at the start of each ECO round (specification, Clock tree).
     - Met in release 1.1: 44.1 / 41.9 / 35.7 ps at SS / TT / FF on the final database's extracted wires (``make clock-report``, runs/33), from 55.9 ps after the detailed route and 43.9 ps after the first round's trim (runs/32). The mean insertion rose from 353.5 to 373.2 ps at SS and the delay buffers from 135 to 276. Release 1.2 reads 40.4 / 40.6 / 38.0 ps, with 380.0 ps of mean insertion at SS and 334 delay buffers (runs/37).
   * - C10
     - Hold at FF was +4.1 ps on release 1.0's database. Hold inside a block of this kit reads 4 to 6 ps worse in a top's flat timing (the sign-off command's notes on closing, ASAP7 section), and the integration notes ask the tile to time the block flat.
     - Every hold repair keeps 9 ps of margin, in place of 5.
     - Met in release 1.1 at sign-off: +22.2 / +14.8 / +9.1 ps at SS / TT / FF in both modes, with 1,108 hold cells against 918, and setup at SS +11.2 ps against release 1.0's +7.9 ps (runs/33). Release 1.2: +24.9 / +15.2 / +8.8 ps with 1,067 hold cells, setup +15.0 ps at SS (runs/37).
   * - C11
     - The flow fixed only each edge's pin region, so a rebuild could move the 208 DMA pins that the abutting engine must meet.
     - Every signal pin is placed from the pin map ``flow/seq/pins.txt``, which holds release 1.0's positions, and the floorplan and the views' readback fail on any difference from it.
     - The floorplan of run 31 placed all 696 pins from the map. The map's pin tables equal release 1.0's, and scratch maps with a missing row, a row for no port, an unreadable line and a pin moved by one database unit each stopped the floorplan (runs/30).
   * - C12
     - Builds of one commit gave three courses of the detailed route (runs 15, 25 and 27). Their databases differed from placement on.
     - One build in four flipped one cell in the placement's mirroring (runs/30). Every OpenROAD run starts without address randomization, the mirroring runs on one thread, each build prints a hash of every stage's database (``flow/build_record.sh``), and the released layout is committed as a DEF (``make layout-def``, ``make restore-layout``). After release 1.1 the detailed route starts from the global route's DEF and a listing of its route guides read into a new database, with what the DEF does not carry set again from a listing that the stage compares line for line (``flow/canonical.tcl``, ``make canonical-cases``).
     - Partly met. The two builds of release 1.1 from empty folders, on two machines, gave the same databases byte for byte from the tree stage to the detailed route (32,120, 5,823, 4,416, 184, 8 and 0 violations, 814,221 um, 1,036,186 vias in both), and their placements differ in the database only (runs/31, runs/32). The tree stage's database still follows the size of the process's environment and the length of its working folder: seven runs from one placement gave five databases with one DEF, and a global route from another of them gave the same DEF as the release's. The order that varies is inside OpenROAD and was not fixed there. A third build from an empty folder gave run 31's tree and global route databases, whose DEFs equal the release's, and its detailed route took another course (31,762 first-pass violations against 32,120) to another layout, so the order decides the routed layout. The released layout is committed as a DEF and restored from it (runs/32, runs/33). In run 34 the tree stage gave a fourth database order, while its global route wrote the same DEF and guides as every earlier build. Read from them, the detailed route stage's database equals byte for byte the one that a scratch reading of two other builds' global routes gave in runs/33 (5d5baf39a4d51887), and the detailed route took that trial's course pass for pass on another machine (32,401, 5,700, 4,370, 92, 13, 7, 7 and 0 violations, 814,199 um, 1,036,716 vias). So the detailed route now repeats from the global route's DEF and guides. The stages before it still vary in internal order at equal DEFs, and the ECO rounds start from the routed database; whether an ECO round repeats from an equal routed database in another folder was not run. The guide reading of run 34 dropped the guides' via layers and pin flags; it was corrected after the run and has not been built (runs/34).
   * - C13
     - A late functional fix needs new cells, which a metal-only change cannot place.
     - 112 groups of 15 spare cells on a 15.3 x 15.6 um grid, tied, unclocked, off the chains, held FIRM and dont_touch (specification, Spare cells).
     - Met in release 1.1: 1,680 spare cells, 1.84% of the 91,257 placed cells. ``make spares-check`` found them the same at placement and in the final database in name, master, place, status and connections, and failed on a listing with one spare moved; the scan checks count the 224 spare flops apart and fail on a clocked one (runs/30, runs/33). Release 1.2: the same 1,680 spare cells, 1.84% of 91,220, and the same checks passed (runs/37).
   * - C14
     - Each timing ECO round routes its changed nets again, and the router moves wires around them that the round did not time. Run 32's second round left -16.0 ps at SS after +7.4 ps on its estimate, and its third round -1.0 ps after +10.2 ps (runs/32).
     - A flavor ECO after the third round moves the cells of the paths under +10 ps at SS to their SL flavor, which shares footprint and pins, so no wire changes and the extracted parasitics stay valid; ``make eco-check ECO_CHECK_FLAVOR=1`` fails on any rewired net. It reads the constraints after the extracted wires, so that the ports' reference register is chosen on them as in sign-off.
     - Met in release 1.1: 147 cells swapped, no net rewired, setup +11.2 ps at SS at sign-off. A first attempt that read the constraints before the wires swapped 88 cells and signed off at +7.3 ps on port paths that the flow had read at +11.2 ps or better (runs/33). Release 1.2: 40 cells swapped, no net rewired, +15.0 ps at SS at sign-off (runs/37).
   * - C15
     - Run 34's third timing ECO round stopped in ``repair_design`` with RSZ-0074: the resizer found the global route of ``_052573_`` to reach one of its eight loads, after the setup repair had swapped pins and resized cells. Runs 31 to 33 took the three rounds through on other layouts.
     - Cause found in runs/35. On a routed block ``repair_timing`` sets the parasitics source to the detailed routing, and the resizer then builds the tree of each net that it rebuffers from the global router's route of that net. The round's router held routes only for the nets that it had routed itself, so the tree of an unchanged net held only the loads in the driver's own routing cell. Routes read from the guides missed pins that the router places by their access points after the detailed route, and the router routes no net that has wires. Each timing round's extraction session now routes the block globally without its wires and writes the routes as segments, which the repair session reads with the router's connection and pin checks, and the guides of every net that keeps its wires are put back after the round.
     - Met for the stop. In run 35, one ``make release`` from an empty folder at 6f039ea, the three timing rounds ran through with no RSZ-0074 or RSZ-0075. Run 34's third round, run again with the fix on its second-round database, routed clean, and its repair session gave the same database byte for byte in another folder (runs/35).
   * - C16
     - The database read from DEF and guides before the detailed route had no global connection rules, since the DEF carries none, and the stage's listing did not cover them. Every later ``global_connect`` did nothing, so the cells that the ECO rounds added and the fillers had no supplies, and run 35's final stage stopped with 698,366 unconnected supply pins (FLW-0013).
     - The final stage sets the two rules of ``flow/seq/pdn.tcl`` again where the database has none (commit 036d56d).
     - Met at the final stage: run 35's final stage passed its supply check at 036d56d (runs/35). Open before it: the ECO rounds' databases hold their new cells without supply connections until the final stage, the import does not set the rules again, and a database restored from the committed layout DEF (``make restore-layout``) has none either, so a metal-only ECO on it must set them before ``global_connect``.
   * - C17
     - START after an enabled level's end bundle in that level's end line: lines 800 and 801, level 0 over b0 and b1 (end line 800, trip 3), level 1 over b0 to b4 (end line 801, trip 2), START at b2. The loop nest gives 13 bundles, and the fetch engine's first decision iterated level 0 in line 800 and requested line 800 where the aligner needed line 801, so the program stopped on the line order after 2 bundles. The same happened with START in the line where a level's end bundle only ends.
     - At START the fetch engine matches a level in START's line only when the level's end PC lies in that line at or after START's PC, from each level's end parcel and a bit that says whether its end PC lies in its end line (specification, Fetch and alignment). The reference model follows the same rule (RTL ce6d74d).
     - Met: both cases pass in the bench runs ``order`` and ``banks`` and in the model tests at ce6d74d, and fail on 10fcb01. Release 1.2 is laid out and signed off from ce6d74d (runs/36, runs/37). Releases 1.0 and 1.1 carry the fault.
   * - C18
     - A line-order stop with ``rtr_sts_ready`` held low from START for 14 cycles or more: the error word with bit 4 left before the done word, against the rule that the done word comes first, because the aligner raised bit 4 at stage A while the done word waited in stage X behind the status flag.
     - The status unit sets bit 4 from the done word with bit 49 at the edge that writes that word, so the error word is always queued behind it (RTL ce6d74d).
     - Met: the bench runs ``order`` and ``banks`` hold the link low for 0, 7, 14, 20, 27 and 40 cycles and pass at ce6d74d. Holds of 14 cycles and more fail on 10fcb01. Release 1.2 is laid out and signed off from ce6d74d (runs/36, runs/37). Releases 1.0 and 1.1 carry the fault.
   * - C19
     - The flavor ECO's summary of run 36 read -1,410.0 ps of setup at SS while every listed path and the final stage read +15.0 ps. The timer's running worst slack went stale after cell swaps with hold slack read between them, and named a pin whose own slack was +35.4 ps.
     - Each pass of the flavor ECO ends with a full timing update, and the stage fails when its worst setup slack at SS differs from the worst listed path by more than 0.05 ps (commit d536cc3).
     - Met: the stage gave the same database byte for byte and read +15.0 ps at SS, as the final stage and sign-off. With the update removed, the check stopped the stage on the same database (runs/37).

Siguniang-SEQ specification
===========================

Siguniang-SEQ is the bundle sequencer of one compute tile. It holds a compressed VLIW program in a 32 KB bundle store, runs it through a nest of up to four zero-overhead loops, and issues one bundle a cycle as up to four micro-ops: two DMA slots on the west edge, and a matrix and a vector slot on the east edge. Each slot has an address unit that keeps its live tensor streams in flops and steps them at every loop end. Counting semaphores order each slot against the completions that the engines return. The tile router loads everything over a 128-bit configuration link and receives status and events over a 64-bit link.

The block is flat ASAP7 with one clock ``clk`` at 850 MHz (1176 ps). Setup is signed off at SS (0.63 V, 100 C) with 5% OCV, and hold at SS and FF. Ports, packet, program, micro-op and status formats are in the interface document (Siguniang-SEQ interface), and this document does not repeat them.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
     - region
   * - configuration
     - ``seq_cfg``
     - decodes packets, writes the store, descriptors, loop registers and semaphore counts, starts and stops, answers status reads
     - north centre
   * - status
     - ``seq_status``
     - status queue (8 entries) to the router, with its almost-full flag into the stall
     - north centre
   * - fetch engine
     - ``seq_fetch``
     - follows the loop nest at line granularity with its own copy of the loop registers, and requests up to two lines a cycle
     - centre
   * - bundle store
     - ``seq_bstore``
     - 16 banks in 4 quads, a request register and a return register at each quad
     - south band
   * - crossbar
     - ``seq_xbar``
     - routes fetch ports 0 and 1 and the packet write to the quads, and returns two lines in port order
     - centre, north of the banks
   * - line queue
     - ``seq_lineq``
     - 12 lines (a two-line window and a 10-entry backing store), each with its line number
     - centre
   * - aligner
     - ``seq_align``
     - finds the bundle at PC in the two oldest lines and makes the next-PC decision with the loop stack
     - centre
   * - loop stack
     - ``seq_loop``
     - four levels of enable, start, end, end line, trip count and count; the one-cycle loop-end decision
     - centre
   * - expander
     - ``seq_expand``
     - turns the slot mask into four 48-bit slot fields, feeds the wait lists, posts bundle events
     - centre
   * - address unit (x4)
     - ``seq_addr``
     - descriptor macro, ``LIVE_STREAMS`` live streams, stepping adders; forms the micro-op
     - north-west (dma0, dma1), north-east (mtx, vec)
   * - slot (x4)
     - ``seq_slot``
     - clock-gated slot queue (8 entries), grant counter, output register
     - west and east columns
   * - semaphores
     - ``seq_sem``
     - 32 counts, four increment ports, a wait list of 10 entries for each slot
     - centre
   * - wrappers
     - ``seq_sram_256x64``, ``seq_sram_64x256``, ``seq_clock_gate``, ``seq_reset_sync``
     - the only modules that name kit cells or macros
     -

Pipeline
--------

The fetch path is a fixed pipeline of registers, the same for every bank:

.. list-table::
   :header-rows: 1

   * - fetch stage
     - register
     - work in the cycle before the register
   * - 1
     - quad request register
     - fetch decision, crossbar routing of the request
   * - 2
     - bank (macro input latch)
     - wire to the bank
   * - 3
     - quad return register
     - macro read
   * - 4
     - line queue
     - crossbar select of the two returns
   * - 5
     - aligned bundle register (stage A)
     - next-PC decision, bundle rotate

Fetch latency, from the request register to the aligned bundle register, is 4 cycles for every bank, within the 5 allowed. No bank has a shorter path, so the far quad sets nothing. A fifth stage, added to every bank alike, is held in reserve for the far quad's return wire.

After stage A the bundle moves through the expander (X), the address units (U), the slot queues (Q) and the output registers (O). The slot fields travel from the centre to the address units in X, so the loop decision and the stream step reach the far units as a registered field of the bundle, never as a broadcast.

A START taken at edge s runs as follows when the first bundle has no wait:

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - s
     - START flit taken into the configuration unit's input register
   * - s+1
     - start command registered, counts reloaded
   * - s+2
     - first request in the quad request register (fetch stage 1)
   * - s+6
     - first bundle in the aligned bundle register (fetch stage 5)
   * - s+7, s+8, s+9
     - X, U, slot queue
   * - s+10
     - output register: ``*_uop_valid`` is high after this edge
   * - s+11
     - the micro-op can be taken by its engine

The stages outside fetch therefore count 7 edges: fetch latency is the edge at which the first micro-op can be taken, less the START's edge, less 7. The bench measures it so for a first bundle in each of the 16 banks.

Fetch and alignment
-------------------

The fetch engine repeats the loop-end decision on line numbers, using each level's end line, so it requests lines in exactly the order that the aligner consumes them. At its current line L it examines the enabled levels from 0 outwards. A level whose end line is L either iterates (its fetch count is above 1: decrement, the next line is the level's start line, and the search stops) or completes (count reloaded, and the search goes on outwards). If no level iterates, the next line is L + 1.

The first decision at START differs in one respect. There an enabled level whose end line is START's line takes part only when its end PC lies in that line at or after START's PC. A level whose end bundle lies before START in that line, or starts in the line before and only ends in START's line, is not on the program's path in that pass and is passed over, as the loop stack passes it over by PC. For this the fetch engine keeps, for each level, the end PC's parcel and whether the end PC lies in the end line, both written with the LOOP_WRITE. Every later decision follows the rule above.

It makes two such decisions in a cycle. Port 0 requests the next line and port 1 the one after it, which at a back edge is the loop top. Port 1 is used only when the two lines lie in different quads and two credits are free. The crossbar gives each quad one access a cycle, fetch ports first, and a packet write takes a quad that no fetch port uses in that cycle.

The aligner holds the two oldest lines of the queue. Each cycle it takes the header at ``PC[3:0]`` of the head line, computes the bundle's length ``1 + 3 x popcount(mask)``, makes the loop decision with the loop stack, and pops lines:

- a bundle that iterates a level pops every line it touches (1 or 2), since the next lines in the queue are the loop top's;
- otherwise it pops the head line when the next PC lies in the next line, and nothing else.

This next-PC loop (a 16:1 select of the 4-bit mask, a popcount, a 14-bit add, four 14-bit compares, the priority and the PC select) is the block's one single-cycle recurrence. The two oldest lines are a window of registers in front of a 10-entry backing store. The lines that may refill the window are chosen before the pop is known, from the backing store by its own early pointer or straight from the crossbar when the store is empty. Only the fields that the next decision reads (the low 5 bits of every parcel, the line number and the valid bit, 90 bits a line) take the pop in its own cycle, through a 3:1 select at their inputs, which closes the loop. The rest of each line is kept one cycle behind with its refill candidates, and the current lines are formed from them by registered copies of the pop, each driving a group of 44 bits, before the rotate. The 208-bit rotate of the bundle is outside it. A bundle is taken only when every line that it touches is in the window, so a short queue gives bubbles, never wrong bundles.

Each queue entry carries its line number. The aligner compares the head's number with ``PC[13:4]`` (and the second line's with the next line when a bundle crosses). A mismatch stops the program as a STOP packet does, and the stop posts the done word with bit 49. The status unit sets error bit 4 from that done word, at the edge that writes it into the status queue. The aligner also sets error bit 3 when a level's end bundle does not end in its end line.

Straight-line code consumes at most one line a cycle. A back edge whose end bundle crosses a line consumes two lines in one cycle, and a one-bundle body that crosses a line consumes two lines every cycle. A line's credit is taken when the fetch engine decides to request it, and the aligner's pop returns it straight into the credit counter at the edge that ends the pop's cycle, with no register between. A credit is therefore out for 5 cycles (the decision and the four fetch stages up to the pop), and 2 x 5 = 10 entries sustain two lines a cycle. The queue has 12, which leaves room for the reserve stage (2 x 6 = 12). Feeding the pop into the same cycle's fetch decision would save one entry but join the recurrence to the request register, so it is not done.

Loop nest
---------

At the bundle at PC, the enabled levels are examined from 0 outwards. A level with PC equal to its end either iterates (count above 1: decrement, the next PC is its start, it is the level that stepped, and the search stops) or completes (count reloaded to the trip count, and the search goes on outwards). A level whose end is not PC is passed over. If no level iterates, the next PC is PC plus the bundle's length. This is the counter scheme of the reference paper on controller generation for tiled loop accelerators (Section III.B), with the stride table moved into the address units.

The fetch engine and the loop stack keep separate counts, which agree because both see the same sequence of end lines and end bundles. Both sets are reloaded from the trip counts at every START, so a stopped program leaves nothing behind.

Streams
-------

A live stream holds a 40-bit address, four 24-bit pre-adjusted strides and an 11-bit attribute. It is loaded from one of its slot's 64 descriptors.

The step rule: at every bundle at which level l stepped, every live stream of every slot adds its pre-adjusted stride for level l, sign-extended, modulo 2^40. This happens whether or not the slot has a field in that bundle, so a stream's clock enable is "a level stepped, or this slot loads a stream", never the slot's presence. A level that completes holds its last index until an outer level steps, so an epilogue bundle after an inner loop sees the inner index at its trip count less one. The compiler computes each pre-adjusted stride as the level's stride less the spans of the inner levels (``stride[l] - sum over k < l of (trip[k] - 1) x stride[k]``), and it must fit the signed 24-bit field (-2^23 to 2^23 - 1). No hardware checks the range, so a stride that does not fit gives a wrong address without an error.

A micro-op carries its streams' addresses from before its own bundle's step. A stream load issued by bundle b reads the macro as b moves from X to U. The macro is enabled only when that stage advances, so a stalled bundle in U keeps the macro's output, and the stream takes the data as b leaves U. The load therefore takes effect from bundle b+1 and costs no cycle.

Descriptors are stored in macro word bits ``[39:0]`` base, ``[63:40]``, ``[87:64]``, ``[111:88]`` and ``[135:112]`` the strides of levels 0 to 3, and ``[146:136]`` the attribute. Bits ``[255:147]`` are written as zero and never read.

Issue and stalls
----------------

A ready drop holds only its own slot's output register and queue. Each slot queue raises a registered almost-full flag while its free entries are 2 or fewer, and the status queue raises a fifth flag by the same rule. Each front-end unit (aligner, loop stack, expander and the four address units) registers its own copy of the OR of the five flags, so no single net fans out to all of them. While the copy is high, stages A, X and U hold together. The fetch engine runs on until the line queue's credit ends.

The threshold of 2 comes from the stall latency. Occupancy seen after edge e sets the flag at edge e+1, and the unit copies at edge e+2, so stage U can still write the queue at edges e+1 and e+2 and holds from edge e+3. Two free entries therefore cover every bundle in flight. The status queue counts the same way, since a bundle posts its word as it leaves X. Its last 2 entries are kept for bundles: a status reply or an error word is written only while more than 2 entries are free, and ``seq_cfg`` holds ``rtr_cfg_ready`` low while a reply waits. While a reply or an error word waits, the status flag also rises at 3 free entries. Without that, a steady bundle event every cycle can hold the queue at exactly 3 free entries, below the flag, and the reply would wait until the program ends.

Each slot queue has 8 entries, so 6 can fill before the flag rises, which covers several waiting micro-ops and short ready drops without a stall.

Semaphore waits are granted in ``seq_sem``. Each slot's wait field (or the field's absence) enters that slot's wait list as the bundle moves from X to U. An entry stays until it is granted, which is before or while its micro-op is in U or in the queue, so a list needs 1 + 8 = 9 entries and has 10. The grant travels to the slot as a registered pulse, and the slot counts grants against its queue in order: the head issues once it is granted and the output register is free. A grant is never repeated for one entry and never lost while the output register is held. An entry without a wait is granted without a count, so satisfied waits cost no cycle and a slot issues one micro-op a cycle.

An increment seen at edge t is in the pin register after t, updates the count at t+1, makes a registered grant at t+2 and fills the output register at t+3, so the dependent micro-op can be taken at edge t+4: 4 cycles. A second waiter in the same slot whose increment came in the same cycle is granted one cycle later and can be taken at t+5. Both are within the 5 allowed.

Start, stop and idle
--------------------

The sequencer is idle when it is not running, stages A, X and U are empty, every slot queue, output register and wait list is empty, and the fetch engine has no read in flight and an empty line queue. Packets that write state or start a program are taken only while idle (see the interface).

START loads PC, reloads every count in both the loop stack and the fetch engine, and sets running. Because START needs idle, the line queue is empty, every credit is back and no read is in flight, so nothing from an earlier program can reach the aligner.

A bundle with the stop bit is executed like any other, including its loop decision and stream step, and is the last one taken. A STOP packet makes the aligner take no further bundle. It acts when the aligner next advances, and running then clears and the done word is posted, so a stall of the front end delays both. In both cases running is cleared, the fetch engine stops requesting, the line queue is emptied, and lines still in flight are dropped as they return, counted by the fetch engine's outstanding-read counter. The micro-ops already past stage A still issue.

Idle is set by the second edge after the later of the last micro-op's transfer and the done word's write into the status queue. The exception is a stop bundle without slot fields. It enters stage U as its done word is written and stays there while the status queue's flag stalls the front end, so idle then also waits for the router to take status words.

A STOP does not end a micro-op that waits, so a wait that is never satisfied keeps the block busy until a reset, which needs a drained tile.

Clocks, reset and test
----------------------

There is one clock, ``clk``. The constraints set 35 ps of setup and 10 ps of hold uncertainty and 5% derates, early and late, in both modes, and 10% on the SRAM instances, whose Liberty is typical only. Clock gates are ``seq_clock_gate`` around the kit's ICG, with its test enable on ``scan_en``. They gate each slot queue's storage (enabled on a write) and each address unit's streams (enabled when a level steps or the slot loads a stream). SRAM clocks are not gated.

``rst_n`` enters ``seq_reset_sync``, two flops that assert at once and release at the second edge. Every unit takes a registered copy of the synchronized reset. The handshake outputs (``rtr_cfg_ready``, ``rtr_sts_valid`` and every ``*_uop_valid``) are cleared straight from the synchronizer, one stage ahead of the unit copies, and rise again only from the unit's own state, so no port completes a transfer while the logic behind it is in reset. The cycle in which each port first accepts a transfer is in the interface document (Reset). What the reset clears and keeps is stated there too.

Every flop except the synchronizer's two is a scan flop, in 8 chains balanced within one flop, with ``scan_in`` and ``scan_out`` on the south edge. The chains are stitched by placement and walked again once the clock tree is built, so that the flops of each clock leaf follow each other along a chain. SRAMs are outside the chains. In ``shift`` mode ``scan_en`` is 1 and every port has 40% of the 10 ns period.

Clock tree
----------

The tree is built from ``clk`` after placement by the flow's script (``flow/cts.tcl``, settings in ``flow/seq/clock.tcl``). Its plan:

- Buffers are LVT, the flops' flavor: BUFx12 at the root and BUFx4 to BUFx12 below it, with sinks clustered 20 at a time within 40 um. The tree's wires are estimated as M5 and routed on M4 to M7, with double spacing on the root nets.
- The 64 clock gates are taken by the builder as sinks of their own, with levels balanced across them (``-balance_levels``). With it the gated flops still arrive 20 ps ahead of the free ones on average, and the register clock pins spread over 132 ps at SS (runs/14).
- The tree is then balanced to a skew target of 50 ps across every register clock pin at SS, free and gated flops and SRAMs together. Every node whose whole subtree arrives early gets a string of BUFx2 delay buffers ahead of its clock input, highest node first, so that each pin lies within 25 ps of the latest one (``flow/clock.tcl``). The count of buffers in a string is rounded to the nearest step of 20 ps, so a string overshoots by at most 10 ps, which the window keeps below the latest pin. With counts rounded down, the 40 ps window of release 1.0 acted as about 60 ps (runs/15, runs/20). The flow's own report gives the arrivals at each stage (``reports/*.clock.txt``), since the sign-off figure counts only the port registers.
- Routing widened release 1.0's tree from 62.1 ps on the estimate to 77.3 ps extracted (runs/15, runs/18). Each ECO round therefore trims the routed tree on its extracted wires before it repairs timing. A leaf buffer or clock gate whose registers arrive more than 30 ps before the latest one changes to the next slower flavor (SL to L, L to R), and one among the latest changes to the next faster one. The flavors share footprint and pins, so the routed wires stay. A swap is taken back when it makes its leaf the latest or the earliest or puts more than 45 ps of slew on its register pins at SS, against the sign-off's 60 ps.
- The 20 SRAM clock pins are taken off the clock net before the tree is built, since the builder would otherwise put them on a tree of their own, clocked well ahead of the flops that read and write them. After the tree each SRAM gets a buffer of its own beside the nearest free leaf buffer, driven from the input of the buffer above that leaf, so that it takes a leaf's place without loading the leaf's flops. Its 25 fF pin at the end of its own wire is slower than a leaf, and one level higher it arrives at the mean of the free flops (runs/09, runs/10).
- Port registers are timed against the mean arrival at the registers (``at_mean_arrival``), so that the port budgets hold with the tree in place, and the skew between port registers is judged by the sign-off command.
- After the tree the constraints are read again with propagated clocks, and setup and hold are repaired at SS and FF after the tree, after global routing and in each ECO round on the routed database, each time with 9 ps of hold margin. Hold inside a block of this kit read 4 to 6 ps worse in a top's flat timing than in the block alone (the sign-off command's notes on closing, ASAP7 section), and the ECO's routes moved release 1.0's final hold by up to 0.9 ps below the repair's margin (5 ps margin, +4.1 ps at FF, runs/29), so 9 ps leaves at least 6 ps after routing with 2 ps to spare. A margin of 15 ps after the tree had buffered nearly every scan link, each of which has about 11 ps at FF within a leaf (runs/07).
- Three timing ECO rounds repair setup with 10 ps of margin on their estimate for the nets that they change, and each route of the changed nets moves other wires that the round did not time, so a round can end a few ps under zero (runs/32). After the third round a flavor ECO (``flow/eco_vt.tcl``) moves every L or R cell of the paths under +10 ps at SS (release 1.0's +7.9 ps with 2 ps above it) to the SL cell of the same name on the extracted wires. No wire changes, and a swap that puts a pin's hold under the 9 ps margin is undone. It reads the constraints after the extracted wires, so that the ports' reference register is chosen on them as in sign-off (runs/33).
- Scan links are the block's shortest paths, a flop's QN straight into the next flop's SI. A link between two flops of one leaf shares the whole clock path and meets hold, while a link between leaves carries their skew and the derates of the paths that they do not share. With the chains walked leaf by leaf after the tree, 91% of the links lie inside a leaf, and the repair after the tree added 518 hold buffers where it added 6,866 with the chains in placement order (trial on the placed database of runs/10, runs/14).

The flow times one functional view with ``scan_en`` left free (``constraints/flow.sdc``), so that the scan enable's tree gets slew repair and the shift paths get hold repair with the same tree. Setup from ``scan_en`` is not repaired there, since sign-off holds the pin constant in both modes. Sign-off times ``func`` and ``shift`` apart, each with its own case analysis.

Floorplan
---------

The block is flat, so its timing is flat by construction: sign-off times the whole block in one session for each mode and corner, with no partition views or budgets between levels. The outline is rectangular at about 1.3:1, and the starting utilization is 52% of the core area that macros, halos and the keep-out leave.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - 16 banks (16.72 x 42.0)
     - 11,235
   * - 4 descriptor macros (33.25 x 46.8)
     - 6,224
   * - halos (2 um, a 6 um pin channel for each facing pair of banks, a 12 um channel for each descriptor pair)
     - about 6,900
   * - keep-out, 14 x 14 um in the south-east corner, all layers to M7
     - 196
   * - standard cells of the scan-inserted netlist (trial estimate)
     - about 7,700
   * - free area at 52%
     - about 14,800
   * - core
     - about 39,400, so about 226 x 174 um

The trial outline came from this estimate. Placed at it, the scan-inserted netlist of commit 86256d7 filled 73.5% of the 15,550 um2 left free, about 11,430 um2 of cells, so the outline was resized to that measured area: 11,430 / 0.52 = 21,980 um2 free, plus the 23,815 um2 of macros, halos and keep-out, is a core of about 45,800 um2, which at 1.3:1 is 244.0 x 187.7 um (4,519 sites by 695 rows, 45,791 um2). The CI placement of that commit then reads 51.5% of 22,211 um2 free.

The RTL is frozen at commit 86256d7, the netlist that this derivation measured, so the outline stands: a core of 244.026 x 187.65 um inside a 2.16 um margin, which gives a die of 248.346 x 191.97 um (47,675 um2) at 1.29:1. After the freeze an RTL change needs a reason from a report, a review finding or a failing test.

Changes after the freeze, each with its reason:

- Return selects and rotate offset in copies (commit 58ca900). The first whole sign-off run (runs/08-first-signoff.rst) missed setup at SS by up to 126.5 ps on 919 endpoints, 703 of them from the quad return port and valid registers, whose two decoded selects a quad drove all 512 return multiplexer bits through a tree of buffers (about 840 ps from the clock to the first multiplexer, of the 1,176 ps period), and 64 from the rotate offset into the aligned bundle (108 ps short). The bundle store now registers the selects themselves, one copy for each bank of a quad (quad_ret_sel0 and quad_ret_sel1, 32 registers in place of 8), and the align unit keeps four copies of the offset, each steering a quarter of the 208-bit rotate. Both are kept through synthesis. The function is unchanged; synthesis gives 82,290 cells and 10,609 um2 against 82,773 and 10,645 um2 before, so the outline stands.
- Line queue read pointer in copies. The second whole sign-off run (runs/11-second-signoff.rst) missed setup at SS by up to 112.4 ps on 356 endpoints, every one from the line queue's one-hot read pointer into the refill registers and ``second_data``. Each pointer bit selected a whole 266-bit line for both oldest entries, so one flop drove about 530 gates spread over the store through eight buffers in series (about 950 ps of the period). The pointer is now kept in nine one-hot copies (``u_lineq.ptr_copy[0]`` to ``[8]``), one for each group of two parcels and one for the line number, and each copy selects only its own slice. Each copy is a kept block of its own. The function is meant to be unchanged. ``make equiv-lineq`` proves the line queue equal to its version at commit 58ca900 by induction on register correspondence, the old pointer matched to each copy (7,856 matched signals and outputs, 92 s). The unbounded proof from reset without that correspondence (``make equiv-lineq-reset``) did not finish within 900 s and is undecided. Synthesis gives 83,213 cells and 10,696 um2 against 82,290 and 10,609 um2 before.
- Fetch decision at START and the line-order error bit (commit ce6d74d). Two faults were seen at the ports, each against the interface. A START after an enabled level's end bundle, in that level's end line, or in the line where a level's end bundle only ends, stopped a legal program on the line order, because the first decision matched every level whose end line was START's line. At a line-order stop with ``rtr_sts_ready`` held low for 14 cycles or more, the error word left before the done word, because the aligner raised error bit 4 at stage A while the done word waited in stage X. The fetch engine now keeps each level's end parcel and whether its end PC lies in its end line (Fetch and alignment), and the status unit takes bit 4 from the done word. The bench runs ``+test=order`` (also at the end of ``+test=banks``) fail on 10fcb01 and pass on ce6d74d. Synthesis gives 83,437 cells and 10,719 um2 against 83,213 and 10,696 um2 before.

Regions follow the data flow:

- South band: the bundle store in two rows of eight banks (upper row quads 0 and 1, lower row quads 2 and 3), about 170 x 90 um. Banks are mirrored in pairs so that each pair's pins face one shared channel, and a quad is two adjacent pairs.
- North-west and north-east corners: the descriptor macros side by side in pairs (dma0 and dma1 west, mtx and vec east), about 83 x 51 um each with halos, mirrored so that the two macros' pin edges face one 12 um channel. The channel carries about 300 used nets from each macro south to its address unit.
- Directly south of each descriptor pair: the pair's two address units.
- West and east columns, about 28 um wide: slot queues and output registers next to their pins. The keep-out lies at the foot of the east column, below the east pins, so it displaces no bank.
- Centre of the strip, north of the bank rows: crossbar and line queue. North of them: aligner, loop stack, fetch engine, expander, semaphores, and the configuration and status units at the router pins.
- South edge: scan pins, ``clk`` and ``rst_n`` near the middle. The keep-out holds no pin, cell or wire below M8.

The first budget kept every region near 52% of its free area. The placement fills the address-unit strips and the crossbar and line queue region further: 61.5%, 63.8% and 65.0% at the placement of runs/15, against 47.7 to 51.5% elsewhere. The routes do not find those regions harder. Release 1.0's global route had no overflow, its detailed route closed to zero violations (runs/15, runs/28), and the first detailed pass left 1.80 to 2.34 markers per 1,000 um2 of cells in the three fuller regions against 2.81 in the west column at 48.2% (runs/23). The budget is therefore set on what the routes carried, with 2 points of room above the fullest region: every region at most 67% of its free area at placement. Each descriptor channel carries at most 95% of its vertical tracks on M3, M5 and M7 (675 nets on 715 and 724 tracks, 94.4% and 93.2%, in every build so far). The placement's region report (``reports/3_place.regions.txt``) measures both at every build.

Macros sit on the manufacturing grid in orientations N and FN only (the fakeram pins are on one side, on M4). Signal routing uses M1 to M7. The grid uses M1 and M2 rails, M5 and M6 straps that also cross the macros' M4 supply pins, and M8 and M9 straps that carry the block's supply pins.

Spare cells
-----------

Groups of spare cells sit on a regular grid over the standard-cell rows, so that a late functional fix can be made in the metal layers alone. Each group holds 15 cells, named ``spare_<column>_<row>_<cell>``:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - flavor
   * - TIELOx1, drives every input of the group
     - 1
     - LVT
   * - TIEHIx1, output open, a logic 1 for a fix
     - 1
     - LVT
   * - INVx1, BUFx2
     - 2, 1
     - RVT
   * - NAND2x1, NOR2x1
     - 2 each
     - RVT
   * - AOI21x1, OAI21x1, AOI22x1, XOR2x2
     - 1 each
     - RVT
   * - SDFHx1
     - 2
     - LVT

The gates take the flavor that synthesis gives most of the logic, and the flops and tie cells the flavor that it gives all flops and ties. Every input is tied to the group's tie-low cell and every output is left open.

We keep 1 to 2% of the block's cells as spares. The release has 89,250 placed cells (runs/29), so the spares are 893 to 1,785 cells, or 60 to 119 groups. The standard-cell rows cover 23,631 um2 of the floorplan, so that range spreads evenly at a pitch of 19.8 um down to 14.1 um.

The pitch within that range is set by the reach of a fix. On a grid of pitch p, no point is more than p/2 in x plus p/2 in y from a group, so a fix needs at most p of wire from the old driver to the spare and p again from the spare to the old load. We take 16 um, half on M2 and half on M3. The platform's layer figures (M2 46.2 ohm and 0.185 fF per um, M3 36.3 ohm and 0.154 fF per um) give 0.66 kohm and 2.7 fF for it. An INVx1 (RVT) at SS slows by 6.4 ps for each fF of load (its rising delay between 2.9 and 11.5 fF), which is 17 ps, and the wire's own RC adds about 1 ps, so each leg costs about 19 ps and a fix about 37 ps, 3% of the 1,176 ps period. A coarser pitch saves cells and costs each fix more of the period.

The flow grids the core at no more than 16 um (16 by 12 points, 15.3 x 15.6 um). A point on a macro or its halo, a blockage (the pin channels and the keep-out) or off the rows moves its group to the nearest free spot within half a pitch, or the group is left out. On the floorplan this places 112 groups, 23 of them moved, and leaves out 80 points, for 1,680 spare cells (``place_spare_cells`` in ``flow/spares.tcl``). In a trial placement and tree build from the flow's global placement they were 1,680 of 90,759 placed cells after the tree (1.9%, taps not counted).

The groups are made after global placement, legalized with the other cells at placement and then held FIRM, so that no later legalization moves them. Cells and tie nets are dont_touch, so that no repair resizes, buffers or removes them.

Besides the synchronizer's two, the spare flops are the only flops off the chains. They are not clocked (CLK is tied low with their other inputs) and are not on the chains. A clocked spare on the tree would load a leaf and need balancing like any register, and on a chain it would lengthen the shift and need the chains walked again. A fix that needs a flop joins its CLK to the nearest leaf net in metal and takes SI and SE from its chain by a metal change too. The scan checks accept only idle spares (every input tied low, QN open) off the chains, so a spare taken into use and left off the chain fails them like any other flop outside the chains.

Power
-----

The tile feeds the block from its bump array over it. Each rail's bumps lie on a 50 um grid and the two rails are staggered by 25 um, so a VDD bump sits at (12.5 + 50 i, 12.5 + 50 j) um and a VSS bump at (37.5 + 50 i, 37.5 + 50 j) um from the die's lower left corner, each with a 16 um pad. The block's own supply pins are its M8 and M9 straps (1.6 um wide, 10.8 um apart for each rail). The static IR analysis feeds each rail at the M9 straps that run under that rail's pads, at three points 6 um apart along each strap (``flow/power_sources.tcl`` writes these points into the sign-off configuration).

IR drop is computed with 3 mW for each bank and 5 mW for each descriptor macro at full rate. The macro Liberty already gives each macro an internal energy of 1.345 pJ on each clock edge, 2.29 mW at 850 MHz, and signoff adds ``power.macro_mw`` to that. The first whole sign-off run (runs/08) reports each macro's Liberty total with leakage and switching as 2.42 mW (2.419 to 2.424 mW for the banks, 2.417 to 2.419 mW for the descriptor macros), so the configuration sets 3 - 2.42 = 0.58 mW for a bank and 5 - 2.42 = 2.58 mW for a descriptor macro. That run itself still used 0.71 and 2.71 mW from the Liberty arithmetic, 0.13 mW more for each macro.

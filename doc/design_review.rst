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

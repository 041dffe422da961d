Siguniang-SEQ interface
=======================

Siguniang-SEQ is seen by four neighbours: the tile router on the north edge, the two DMA slots on the west edge, the matrix and vector engines on the east edge, and the test controller on the south edge. The ready inputs ``dma0_uop_ready``, ``dma1_uop_ready``, ``mtx_uop_ready`` and ``vec_uop_ready`` go straight into the load of their slot's output register and the read of its queue in the same cycle, and ``rtr_sts_ready`` does the same for the status output register and the status queue. Every other functional input is registered at its pin. Every functional output comes from a register, and no path runs from an input pin to an output pin without a register. All transfers are valid/ready: a word moves at a rising edge of ``clk`` where both are high. A valid, once raised, is held with its data until the transfer.

Bit fields are written ``[msb:lsb]``. Reserved fields are ignored on input and driven to zero on output.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - S
     - the one clock, 1176 ps in ``func`` and 10 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     - S
     - reset, active low, asynchronous at the pin
   * - ``rtr_cfg_valid``, ``rtr_cfg_ready``
     - in, out
     - 1, 1
     - N
     - configuration flit handshake
   * - ``rtr_cfg_last``
     - in
     - 1
     - N
     - marks the last flit of a packet
   * - ``rtr_cfg_data``
     - in
     - 128
     - N
     - configuration flit
   * - ``rtr_sts_valid``, ``rtr_sts_ready``
     - out, in
     - 1, 1
     - N
     - status word handshake
   * - ``rtr_sts_data``
     - out
     - 64
     - N
     - status word
   * - ``dmaN_uop_valid``, ``dmaN_uop_ready``
     - out, in
     - 1, 1
     - W
     - DMA micro-op handshake, N = 0, 1
   * - ``dmaN_uop_data``
     - out
     - 96
     - W
     - DMA micro-op
   * - ``dmaN_sem_valid``, ``dmaN_sem_index``
     - in
     - 1, 5
     - W
     - semaphore increment from the DMA engine
   * - ``mtx_uop_valid``, ``mtx_uop_ready``, ``mtx_uop_data``
     - out, in, out
     - 1, 1, 128
     - E
     - matrix micro-op
   * - ``mtx_sem_valid``, ``mtx_sem_index``
     - in
     - 1, 5
     - E
     - semaphore increment from the matrix engine
   * - ``vec_uop_valid``, ``vec_uop_ready``, ``vec_uop_data``
     - out, in, out
     - 1, 1, 128
     - E
     - vector micro-op
   * - ``vec_sem_valid``, ``vec_sem_index``
     - in
     - 1, 5
     - E
     - semaphore increment from the vector engine
   * - ``scan_en``
     - in
     - 1
     - S
     - scan shift enable, 0 in ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - S
     - one pair for each scan chain

A semaphore increment has no ready. Every cycle in which ``*_sem_valid`` is high counts one increment of semaphore ``*_sem_index``.

Bundle store and program format
-------------------------------

A parcel is 16 bits and a line is 16 parcels. Parcel p of a line occupies line bits ``[16p+15:16p]``. The store holds 1024 lines, and a program counter (PC) is a 14-bit parcel address: ``PC[13:4]`` is the line and ``PC[3:0]`` the parcel. Line L is held in quad ``L mod 4`` at row ``L div 4``, and bank k of a quad (k = 0 to 3) holds line bits ``[64k+63:64k]``, that is parcels 4k to 4k+3. Addresses wrap from line 1023 to line 0.

A bundle is a header parcel followed by one 48-bit slot field (three parcels) for each slot whose mask bit is set, in the order dma0, dma1, mtx, vec. Its length is 1, 4, 7, 10 or 13 parcels. It may start at any parcel and may cross into the next line. The first parcel of a slot field holds field bits ``[15:0]``, the second ``[31:16]`` and the third ``[47:32]``.

.. list-table:: Bundle header parcel
   :header-rows: 1

   * - bits
     - name
     - meaning
   * - ``[3:0]``
     - mask
     - slot present: bit 0 dma0, bit 1 dma1, bit 2 mtx, bit 3 vec
   * - ``[4]``
     - stop
     - the sequencer stops after this bundle
   * - ``[5]``
     - event
     - post a bundle event when this bundle issues
   * - ``[15:6]``
     - reserved
     -

.. list-table:: Slot field
   :header-rows: 1

   * - bits
     - name
     - meaning
   * - ``[0]``
     - wait
     - wait on a semaphore before issue
   * - ``[5:1]``
     - sem
     - semaphore index
   * - ``[8:6]``
     - stream_a
     - live stream whose address and attribute form operand A
   * - ``[11:9]``
     - stream_b
     - live stream for operand B
   * - ``[12]``
     - load
     - load a live stream from a descriptor
   * - ``[15:13]``
     - load_stream
     - live stream to load
   * - ``[21:16]``
     - load_desc
     - descriptor index, 0 to 63
   * - ``[47:22]``
     - op
     - operation bits, passed to the engine

A stream select or ``load_stream`` at or above ``LIVE_STREAMS`` names no stream. As a select it gives an address and attribute of zero, and as a load target the load is dropped.

Micro-ops
---------

A micro-op carries the addresses of its streams as they were before its own bundle's step (see the specification, Loop nest and streams).

.. list-table:: DMA micro-op, 96 bits
   :header-rows: 1

   * - bits
     - field
   * - ``[15:0]``
     - ``op[15:0]`` of the slot field (``op[25:16]`` is reserved for DMA slots)
   * - ``[55:16]``
     - address of stream A
   * - ``[95:56]``
     - address of stream B

.. list-table:: Matrix and vector micro-op, 128 bits
   :header-rows: 1

   * - bits
     - field
   * - ``[25:0]``
     - ``op[25:0]``
   * - ``[36:26]``
     - attribute of stream A
   * - ``[47:37]``
     - attribute of stream B
   * - ``[87:48]``
     - address of stream A
   * - ``[127:88]``
     - address of stream B

Configuration packets
---------------------

A packet is a header flit followed by its payload flits. ``rtr_cfg_last`` is high on the last flit of every packet and on no other. The opcode in the header fixes the packet's length.

.. list-table:: Packets
   :header-rows: 1

   * - opcode ``[127:124]``
     - packet
     - flits
     - needs idle
   * - 0
     - NOP
     - 1
     - no
   * - 1
     - STORE_WRITE
     - 3
     - yes
   * - 2
     - DESC_WRITE
     - 3
     - yes
   * - 3
     - LOOP_WRITE
     - 1
     - yes
   * - 4
     - SEM_WRITE
     - 1
     - yes
   * - 5
     - START
     - 1
     - yes
   * - 6
     - STOP
     - 1
     - no
   * - 7
     - STATUS_READ
     - 1
     - no
   * - 8 to 15
     - reserved
     - any
     -

.. list-table:: Header fields
   :header-rows: 1

   * - packet
     - header bits
     - payload
   * - STORE_WRITE
     - ``[9:0]`` line
     - flit 1 is line bits ``[127:0]``, flit 2 is line bits ``[255:128]``
   * - DESC_WRITE
     - ``[5:0]`` descriptor, ``[9:8]`` slot (0 dma0, 1 dma1, 2 mtx, 3 vec)
     - flit 1: ``[39:0]`` base, ``[50:40]`` attribute. Flit 2: ``[23:0]``, ``[47:24]``, ``[71:48]`` and ``[95:72]`` the pre-adjusted strides of levels 0 to 3
   * - LOOP_WRITE
     - ``[1:0]`` level, ``[2]`` enable, ``[17:4]`` start PC, ``[33:20]`` end PC, ``[45:36]`` end line, ``[63:48]`` trip count
     -
   * - SEM_WRITE
     - ``[4:0]`` semaphore, ``[15:8]`` count
     -
   * - START
     - ``[13:0]`` start PC
     -
   * - STATUS_READ
     - ``[7:0]`` tag
     -

A packet takes effect after its last flit has been accepted, and as a whole: a packet that is dropped writes nothing.

A packet is malformed, dropped and reported with error bit 0 when its opcode is reserved, when ``rtr_cfg_last`` comes before the opcode's length (a truncated packet ends there), when the opcode's last flit arrives without ``rtr_cfg_last`` (the unit then discards flits up to and including the next flit with ``rtr_cfg_last``), or when a LOOP_WRITE has a trip count of zero.

A packet that is both malformed and needs idle while the sequencer is busy is reported with error bit 0 only.

A packet marked "needs idle" that arrives while the sequencer is not idle is accepted from the link, dropped and reported with error bit 1. STOP and STATUS_READ are therefore never held behind a write. A router that needs the write waits for idle (status reply bit 1) and sends it again.

The unit accepts at most one flit a cycle. ``rtr_cfg_ready`` is low only after reset (see Reset) and while a STATUS_READ reply waits for room in the status queue. Because ``rtr_cfg_ready`` is registered, one more flit can be taken in the cycle after a reply starts to wait. That flit is held in the input register and decoded once the reply has been written.

After every reset the unit discards flits up to and including the next one with ``rtr_cfg_last``. The router must therefore send a NOP first after each reset. If the reset fell inside a packet, the NOP is the flit that ends the discard and the rest of the interrupted packet is lost with it. If not, the NOP itself is discarded. Either way the first packet after the NOP is decoded. The discard reports no error.

Loop registers
--------------

Each of the four levels has the fields below. A LOOP_WRITE sets all of them, and the level's count is set to the trip count at the write and at every START.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - rule
   * - enable
     - 1
     - a disabled level is never examined
   * - start PC
     - 14
     - first parcel of the body
   * - end PC
     - 14
     - first parcel of the last bundle of the body
   * - end line
     - 10
     - line that holds the last parcel of that bundle
   * - trip count
     - 16
     - iterations, at least 1

Level 0 is the innermost. START does not touch the live streams, so a program can use streams that an earlier program left. Every enabled level must have its end bundle on the path that the program runs, and a level's body must lie inside the body of every enabled outer level. A program that breaks these rules is reported (error bits 3 and 4) but its micro-ops are undefined. Whether bit 3 is also set when the line order breaks at an end bundle is not defined.

Status words
------------

.. list-table::
   :header-rows: 1

   * - kind ``[63:60]``
     - word
     - fields
   * - 1
     - bundle event
     - ``[13:0]`` PC of the bundle, ``[47:16]`` its bundle number since START (the first bundle is 0)
   * - 2
     - done
     - ``[13:0]`` PC of the last bundle executed, ``[47:16]`` bundles executed since START, ``[48]`` stopped by a STOP packet, ``[49]`` stopped by a line-order error
   * - 3
     - error
     - ``[7:0]`` error bits, one or more
   * - 4
     - status reply
     - ``[0]`` running, ``[1]`` idle, ``[15:8]`` the read's tag, ``[47:16]`` bundles executed since START

.. list-table:: Error bits
   :header-rows: 1

   * - bit
     - cause
   * - 0
     - malformed packet
   * - 1
     - a packet that needs idle arrived while not idle
   * - 2
     - a semaphore increment would have passed 255
   * - 3
     - an end bundle does not end in its level's end line
   * - 4
     - line order: the line that the aligner holds is not the line at PC
   * - 5 to 7
     - reserved

The count in a done word or a status reply is the number of bundles executed since the last START, which is one more than the last bundle number. It stays at that value until the next START, and reset sets it to zero. A reply counts the bundles that have left the expander when it is written. Running clears at the aligner, so a reply can show running clear while up to 2 bundles are still to be counted.

A bundle whose event bit is set posts one bundle event when it leaves the expander. A bundle with the stop bit posts a done word instead (so a bundle posts at most one word). A STOP packet, or a line-order error, posts a done word after the last bundle that was executed, with PC and count of that bundle (PC zero and count zero if none was executed). Error bits are sticky: each cause sets its bit, and one error word carries every bit that is set when it is written, which clears them.

At a line-order stop the done word comes before the error word that reports it. Error words written while a program runs have no fixed place among its bundle events.

The status queue holds 8 words behind the ``rtr_sts_data`` output register. Status words leave in the order in which they are written. In a cycle where several are ready, a bundle's word is written first, then a status reply, then an error word. Holding ``rtr_sts_ready`` low loses no word of any kind: bundles stall before the queue fills, and replies and error words wait for room outside the entries kept for bundles in flight.

Semaphores
----------

There are 32 semaphores with 8-bit counts. SEM_WRITE sets a count while idle. Reset sets every count to zero.

- Every increment presented in a cycle counts, including several on one semaphore in one cycle. A count never passes 255: increments beyond it are dropped and set error bit 2.
- Each slot has a wait list in program order. Its oldest entry is granted when it has no wait, or when its semaphore's count is above zero after older competing entries (below) have been served. A grant of a waiting entry takes one from the count. At most one entry of each slot is granted a cycle.
- Where the oldest entries of several slots wait on one semaphore in the same cycle, the one from the oldest bundle is granted first, and entries of one bundle go in slot order (dma0, dma1, mtx, vec). The order of two slots' waits on one semaphore is otherwise free, so a program that needs an order between slots must use separate semaphores.
- A SEM_WRITE and an increment of the same semaphore in one cycle: the write wins and the increment is lost. A SEM_WRITE is only taken while idle, so only a late increment from an earlier program can meet it.
- An increment and a grant of the same semaphore in one cycle both take effect: the grant is decided on the count before the increment, and the new count is the old one plus the increments less the grants.
- A wait must not depend on an increment that only a micro-op of its own or a later bundle causes. A wait on a later bundle's increment deadlocks once the waiting slot's queue fills (from 8 bundles ahead when the slot has a field in every bundle), because the front end stalls and the producing bundle is never taken.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - several increments of one semaphore in one cycle
     - all count, saturating at 255 with error bit 2
   * - increments and waits on one semaphore in one cycle
     - the grant sees the count before the increments; the increments then add
   * - waits of several slots on one semaphore
     - oldest bundle first, then slot order; otherwise free
   * - a stream load and a step in one bundle, same stream
     - the load wins: from the next bundle the stream holds the descriptor's base, without the step
   * - a stream load and the same stream selected in one bundle
     - the micro-op carries the stream as it was before the bundle
   * - two levels ending at one bundle
     - levels are examined from 0 outwards; the first that iterates is the level that stepped, and every level before it completes
   * - a packet write while a program runs or drains
     - accepted, dropped, error bit 1; fetch is never disturbed
   * - STOP while not running
     - no effect and no word
   * - a STOP and the stop bundle at the aligner in one cycle
     - the STOP wins: one done word, with bit 48, without the stop bundle
   * - STATUS_READ while bundle events are pending
     - the reply is queued after every word already written and before any word of a later bundle that is not yet at the expander
   * - a status read while the queue has no room outside the reserve
     - ``rtr_cfg_ready`` is held low until room appears
   * - an increment during reset
     - dropped

Reset
-----

The sequencer has one clock domain, so a reset of this block is a reset of all of it. It clears every control register and valid bit, the line queue, the loop counts and enables, the live streams, the semaphore counts, the wait lists, the slot queues, the status queue and the error bits. Data registers behind a cleared valid bit (line queue entries, the aligned bundle, bank return data) are not cleared, and no port shows them. The bundle store and the descriptors keep their contents. The engines' increments for micro-ops issued before the reset can still arrive after it and are counted, so the block alone is reset only in a drained tile.

Edges are counted from the release: edge 1 is the first rising edge of ``clk`` at which ``rst_n`` is seen high.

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

A transfer at the first edge after ``rst_n`` falls still completes, because the logic behind the port leaves its state at that edge too. A flit taken at that edge is lost with the reset. No transfer completes after it until the times above.

import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gen_cases import (  # noqa: E402
    DMA0, DMA1, MTX, VEC, Field, Loop, Program, bundle, desc_write, loop_write, nop, sem_write,
    start, status_read, stop, store_write)
from seq_model import Deadlock, OrderNotFixed, SequencerModel, UndefinedProgram  # noqa: E402

TOP = (1 << 23) - 1
BOTTOM = -(1 << 23)


def fresh(live_streams=4, strict=True):
    model = SequencerModel(live_streams, strict)
    model.send(nop())
    return model


def load(model, program, loops):
    for line, image in sorted(program.images().items()):
        model.send(store_write(line, image))
    for level, start_pc, end_pc, end_line, trip in loops:
        model.send(loop_write(level, 1, start_pc, end_pc, end_line, trip))


def run(model, program, loops):
    load(model, program, loops)
    model.send(start(program.start_pc))
    model.finish()


def matrix_op(op, address_a, address_b, attribute_a=0, attribute_b=0):
    return op | (attribute_a << 26) | (attribute_b << 37) | (address_a << 48) | (address_b << 88)


def dma_op(op, address_a, address_b):
    return (op & 0xFFFF) | (address_a << 16) | (address_b << 56)


# ENCODING

def test_packet_headers_follow_interface_tables():
    assert loop_write(2, 1, 0x123, 0x456, 0x2A, 7) == [(0x3000000000000000000702A045601236, 1)]
    assert sem_write(31, 0xFF) == [(0x4000000000000000000000000000FF1F, 1)]
    assert desc_write(3, 63, 0x12_3456_789A, 0x7FF, [1, -1, 0, TOP])[1:] == [
        (0x7FF123456789A, 0), (0x7FFFFF000000FFFFFF000001, 1)]
    assert start(0x3FFF) == [(0x50000000000000000000000000003FFF, 1)]


# LOOP NEST

def test_shared_end_of_two_levels():
    model = fresh()
    program = Program(0x100, [Loop(1, 2, [bundle(event=True),
                                          Loop(0, 3, [bundle(event=True), bundle(event=True)])]),
                              bundle(stop=True)])
    run(model, program, [(0, 0x101, 0x102, 0x10, 3), (1, 0x100, 0x102, 0x10, 2)])
    pcs = [0x100, 0x101, 0x102, 0x101, 0x102, 0x101, 0x102] * 2
    events = [(1 << 60) | (number << 16) | pc for number, pc in enumerate(pcs)]
    assert model.status == events + [0x2000_0000_000F_0103]


def test_epilogue_holds_inner_index():
    # Level 1 trip 3 around level 0 trip 4, strides 10 and 1000 (pre-adjusted 970)
    model = fresh()
    model.send(desc_write(MTX, 5, 0x1000, 0x155, [10, 970, 0, 0]))
    program = Program(0x200, [bundle(mtx=Field(1, load=(0, 5))),
                              Loop(1, 3, [Loop(0, 4, [bundle(mtx=Field(2, 0, 0))]),
                                          bundle(mtx=Field(3, 0, 0))]),
                              bundle(mtx=Field(4, 0, 0), stop=True)])
    run(model, program, [(0, 0x204, 0x204, 0x20, 4), (1, 0x204, 0x208, 0x20, 3)])
    expected = [matrix_op(1, 0, 0)]
    for outer in range(3):
        expected += [matrix_op(2, 0x1000 + 1000 * outer + 10 * inner, 0x1000 + 1000 * outer + 10 * inner,
                               0x155, 0x155) for inner in range(4)]
        expected.append(matrix_op(3, 0x1000 + 1000 * outer + 30, 0x1000 + 1000 * outer + 30, 0x155, 0x155))
    expected.append(matrix_op(4, 0x1000 + 2030, 0x1000 + 2030, 0x155, 0x155))
    assert model.uops["mtx"] == expected


def test_strides_at_limits_and_wrap():
    model = fresh()
    model.send(desc_write(DMA0, 1, 0xFF_FFF0_0000, 0, [TOP, BOTTOM, 0, 0]))
    model.send(desc_write(DMA0, 2, 0x10, 0, [BOTTOM, TOP, 0, 0]))
    program = Program(0x300, [bundle(Field(0, load=(0, 1))), bundle(Field(0, load=(1, 2))),
                              Loop(1, 2, [Loop(0, 3, [bundle(Field(0x8000 - 1, 0, 1))])]),
                              bundle(stop=True)])
    run(model, program, [(0, 0x308, 0x308, 0x30, 3), (1, 0x308, 0x308, 0x30, 2)])
    streams_a = [0xFF_FFF0_0000, 0x00_006F_FFFF, 0x00_00EF_FFFE, 0x00_006F_FFFE, 0x00_00EF_FFFD, 0x00_016F_FFFC]
    streams_b = [0x00_0000_0010, 0xFF_FF80_0010, 0xFF_FF00_0010, 0xFF_FF80_000F, 0xFF_FF00_000F, 0xFF_FE80_000F]
    assert model.uops["dma0"][2:] == [dma_op(0x7FFF, a, b) for a, b in zip(streams_a, streams_b)]
    assert model.streams[DMA0][0].address == 0x00_016F_FFFC
    assert model.streams[DMA0][1].address == 0xFF_FE80_000F


def test_one_bundle_body_across_a_line():
    # 13 parcels at parcel 10 of line 40, so each pass pops lines 40 and 41
    model = fresh()
    body = bundle(Field(0), Field(0), Field(0), Field(0))
    program = Program(640 + 10, [Loop(0, 5, [body]), bundle(stop=True)])
    run(model, program, [(0, 650, 650, 41, 5)])
    assert len(model.uops["vec"]) == 5
    assert model.status == [0x2000_0000_0006_0297]


def test_end_bundle_across_a_line():
    # Start 160, end 190 with a 4-parcel end bundle that ends in line 12
    items = [bundle() for _ in range(30)] + [bundle(dma0=Field(0x77))]
    program = Program(160, [Loop(0, 3, items), bundle(stop=True)])
    model = fresh()
    run(model, program, [(0, 160, 190, 12, 3)])
    assert model.status == [0x2000_0000_005E_00C2]
    assert model.uops["dma0"] == [0x77] * 3


def test_wrong_end_line_stops_on_line_order():
    # End line 11 sends the fetch engine back to line 10 after line 11, and the
    # aligner stops when the end bundle at 190 needs line 12
    items = [bundle() for _ in range(30)] + [bundle(dma0=Field(0x77))]
    program = Program(160, [Loop(0, 3, items), bundle(stop=True)])
    model = fresh()
    run(model, program, [(0, 160, 190, 11, 3)])
    assert model.status == [0x2002_0000_001E_00BD, 0x3000_0000_0000_0010]
    assert model.uops["dma0"] == []


def test_end_bundle_outside_end_line_sets_bit_3():
    program = Program(160, [Loop(0, 2, [bundle(), bundle()]), bundle(stop=True)])
    model = fresh()
    with pytest.raises(UndefinedProgram):
        run(model, program, [(0, 160, 161, 11, 2)])

    # The fetch engine brings line 11 where the loop top needs line 10 again
    model = fresh(strict=False)
    run(model, program, [(0, 160, 161, 11, 2)])
    assert model.status == [0x2002_0000_0002_00A1, 0x3000_0000_0000_0018]


def test_start_after_an_end_bundle_in_its_end_line():
    # Line 800 holds b0 to b3 and line 801 holds b4 and the start of b5. START
    # at b2 is past level 0's end bundle b1, which is not on this pass in line
    # 800, so the fetch engine goes on to line 801 where level 1 iterates.
    b = [bundle(Field(0x10)), bundle(dma1=Field(0x11)), bundle(mtx=Field(0x12)), bundle(vec=Field(0x13)),
         bundle(Field(0x14), Field(0x14), Field(0x14), Field(0x14)), bundle(Field(0x15), Field(0x15), stop=True)]
    program = Program(0x3200, [Loop(1, 2, [Loop(0, 3, b[:2]), b[2], b[3], b[4]]), b[5]])
    assert [item.pc for item in b] == [0x3200, 0x3204, 0x3208, 0x320C, 0x3210, 0x321D]
    model = fresh()
    load(model, program, [(0, 0x3200, 0x3204, 800, 3), (1, 0x3200, 0x3210, 801, 2)])
    model.send(start(0x3208))
    model.finish()
    path = [2, 3, 4] + [0, 1] * 3 + [2, 3, 4, 5]
    for slot, name in enumerate(("dma0", "dma1", "mtx", "vec")):
        ops = [0x10 + index for index in path if b[index].fields[slot] is not None]
        assert model.uops[name] == [dma_op(op, 0, 0) if slot < 2 else matrix_op(op, 0, 0) for op in ops]
    assert model.status == [0x2000_0000_000D_321D]


def test_start_in_the_line_where_an_end_bundle_ends():
    # b0 runs from parcel 4 of line 820 to parcel 0 of line 821 and is level 0's
    # whole body. START at b1, in line 821, does not reach level 0 there.
    every = [Field(0x20), Field(0x20), Field(0x20), Field(0x20)]
    b = [bundle(*every), bundle(Field(0x21)), bundle(dma1=Field(0x22)), bundle(vec=Field(0x23)),
         bundle(Field(0x24), Field(0x24), Field(0x24), Field(0x24)), bundle(dma1=Field(0x25), stop=True)]
    program = Program(16 * 820 + 4, [Loop(1, 2, [Loop(0, 3, [b[0]]), b[1], b[2], b[3], b[4]]), b[5]])
    assert [item.pc for item in b] == [16 * 820 + 4, 16 * 821 + 1, 16 * 821 + 5, 16 * 821 + 9, 16 * 821 + 13,
                                       16 * 822 + 10]
    assert [(loop.level, loop.end_line) for loop in program.loops] == [(1, 822), (0, 821)]
    model = fresh()
    run_from = b[1].pc
    load(model, program, [(0, b[0].pc, b[0].pc, 821, 3), (1, b[0].pc, b[4].pc, 822, 2)])
    model.send(start(run_from))
    model.finish()
    path = [1, 2, 3, 4, 0, 0, 0, 1, 2, 3, 4, 5]
    assert model.uops["dma1"] == [dma_op(0x20 + index, 0, 0) for index in path if b[index].fields[1] is not None]
    assert model.uops["vec"] == [matrix_op(0x20 + index, 0, 0) for index in path if b[index].fields[3] is not None]
    assert model.status == [0x2000_0000_000C_0000 | b[5].pc]


def test_loops_outside_the_nest_are_refused():
    # Two loops one after the other, and a level whose end bundle is never reached
    model = fresh()
    program = Program(0xC00, [Loop(0, 2, [bundle()]), Loop(1, 2, [bundle()]), bundle(stop=True)])
    with pytest.raises(UndefinedProgram):
        run(model, program, [(0, 0xC00, 0xC00, 0xC0, 2), (1, 0xC01, 0xC01, 0xC0, 2)])

    model = fresh()
    program = Program(0xC00, [bundle(), bundle(stop=True)])
    with pytest.raises(UndefinedProgram):
        run(model, program, [(2, 0xC00, 0xC05, 0xC0, 2)])


# STREAMS

def test_load_wins_over_step_and_select_sees_old_stream():
    model = fresh()
    model.send(desc_write(VEC, 7, 0x5000, 0x11, [0x100, 0, 0, 0]))
    model.send(desc_write(VEC, 8, 0x9000, 0x22, [0x10, 0, 0, 0]))
    first = bundle(vec=Field(1, load=(0, 7)))
    body = bundle(vec=Field(2, 0, 0, load=(0, 8)))
    program = Program(0x400, [first, Loop(0, 2, [body]), bundle(vec=Field(3, 0, 0), stop=True)])
    run(model, program, [(0, 0x404, 0x404, 0x40, 2)])
    assert model.uops["vec"] == [
        matrix_op(1, 0, 0),
        matrix_op(2, 0x5000, 0x5000, 0x11, 0x11),
        matrix_op(2, 0x9000, 0x9000, 0x22, 0x22),
        matrix_op(3, 0x9000, 0x9000, 0x22, 0x22),
    ]


def test_streams_step_without_their_slot():
    model = fresh()
    model.send(desc_write(VEC, 12, 0x2_0000_0000, 0x2AA, [0x40, 0x400 - 3 * 0x40, 0, 0]))
    used = bundle(vec=Field(5, 1, 1))
    program = Program(0x500, [bundle(vec=Field(4, load=(1, 12))),
                              Loop(1, 3, [used, Loop(0, 4, [bundle(dma0=Field(0)), bundle()]),
                                          bundle(dma1=Field(0))]),
                              bundle(vec=Field(6, 1, 1), stop=True)])
    run(model, program, [(0, 0x508, 0x50C, 0x50, 4), (1, 0x504, 0x50D, 0x51, 3)])
    base = 0x2_0000_0000
    expected = [matrix_op(4, 0, 0)]
    expected += [matrix_op(5, base + 0x400 * outer, base + 0x400 * outer, 0x2AA, 0x2AA) for outer in range(3)]
    expected.append(matrix_op(6, base + 0x800 + 0xC0, base + 0x800 + 0xC0, 0x2AA, 0x2AA))
    assert model.uops["vec"] == expected


def test_selects_and_loads_beyond_live_streams():
    for live_streams, expected in ((4, 0), (8, 0x7000)):
        model = fresh(live_streams)
        model.send(desc_write(DMA1, 9, 0x7000, 0, [0, 0, 0, 0]))
        program = Program(0x600, [bundle(dma1=Field(0, load=(4, 9))), bundle(dma1=Field(0, 4, 7)),
                                  bundle(stop=True)])
        run(model, program, [])
        assert model.uops["dma1"] == [0, dma_op(0, expected, 0)]


def test_stop_bundle_steps_and_streams_outlive_start():
    model = fresh()
    model.send(desc_write(DMA0, 3, 0x100, 0, [0x20, 0, 0, 0]))
    program = Program(0x700, [bundle(Field(0, load=(0, 3))), Loop(0, 2, [bundle(Field(1, 0, 0), stop=True)])])
    run(model, program, [(0, 0x704, 0x704, 0x70, 2)])
    model.send(start(0x704), wait=True)
    model.finish()
    assert model.uops["dma0"] == [0, dma_op(1, 0x100, 0x100), dma_op(1, 0x120, 0x120)]
    assert model.status == [0x2000_0000_0002_0704, 0x2000_0000_0001_0704]


# SEMAPHORES

def test_wait_needs_an_earlier_bundle():
    model = fresh()
    supplier = Field(0x8000 | (3 << 10))
    program = Program(0x800, [bundle(supplier, Field(0, wait=3)), bundle(stop=True)])
    with pytest.raises(Deadlock):
        run(model, program, [])

    model = fresh()
    program = Program(0x800, [bundle(supplier), bundle(dma1=Field(0, wait=3)), bundle(stop=True)])
    run(model, program, [])
    assert model.sems[3] == 0


def test_two_slots_on_one_semaphore_need_every_count_ahead():
    # With one count, mtx can take it first and leave dma0 waiting for its own increment
    program = Program(0x900, [bundle(mtx=Field(0)), bundle(dma0=Field(0x8000 | (7 << 10), wait=7)),
                              bundle(mtx=Field(0, wait=7)), bundle(stop=True)])
    model = fresh()
    model.send(sem_write(7, 1))
    with pytest.raises(Deadlock):
        run(model, program, [])

    model = fresh()
    model.send(sem_write(7, 2))
    run(model, program, [])
    assert model.sems[7] == 1


def test_saturation_sets_bit_2():
    model = fresh(strict=False)
    model.send(sem_write(4, 255))
    program = Program(0xA00, [bundle(mtx=Field(0x8000 | (4 << 10))), bundle(stop=True)])
    run(model, program, [])
    assert model.sems[4] == 255
    assert model.status == [0x2000_0000_0002_0A04, 0x3000_0000_0000_0004]


# PACKETS

def test_nop_first_after_reset():
    model = SequencerModel()
    model.send(status_read(0x11))
    model.send(status_read(0x12))
    assert model.status == [0x4000_0000_0000_1202]

    # A reset inside a packet: the NOP ends the discard of the rest of it
    model.send(store_write(3, 0x1234)[:2])
    model.reset()
    model.flit(0xFFFF, 0)
    model.send(nop())
    model.send(status_read(0x13))
    assert model.store[3] is None
    assert model.status[-1] == 0x4000_0000_0000_1302


def test_malformed_packets_write_nothing():
    model = fresh()
    model.send(loop_write(0, 1, 0x10, 0x20, 2, 9))

    model.send([(0x8 << 124, 1)])
    header, first, second = store_write(5, (1 << 256) - 1)
    model.send([header, first[:1] + (1,)])
    model.send([entry[:1] + (0,) for entry in desc_write(MTX, 1, 0x55, 0, [0] * 4)] + start(0x10))
    model.send(loop_write(0, 1, 0x30, 0x40, 4, 0))
    model.send(status_read(0x42))

    assert model.status == [0x3000_0000_0000_0001] * 4 + [0x4000_0000_0000_4202]
    assert model.store[5] is None
    assert model.descriptors[MTX][1] is None
    assert (model.loops[0].start, model.loops[0].end, model.loops[0].trip) == (0x10, 0x20, 9)


def test_busy_write_is_dropped_ahead_of_done():
    model = fresh()
    model.send(sem_write(9, 2))
    program = Program(0xB00, [Loop(0, 250, [bundle()]), bundle(stop=True)])
    load(model, program, [(0, 0xB00, 0xB00, 0xB0, 250)])
    model.send(start(0xB00))
    model.send(sem_write(9, 0))
    with pytest.raises(OrderNotFixed):
        model.send(sem_write(9, 0))
    assert model.status == [0x3000_0000_0000_0002]

    model.send(status_read(0x99), wait=True)
    assert model.sems[9] == 2
    assert model.status[1:] == [0x2000_0000_00FB_0B01, 0x4000_0000_00FB_9902]


def test_stop_while_not_running():
    model = fresh()
    model.send(stop())
    model.send(status_read(0x01))
    assert model.status == [0x4000_0000_0000_0102]

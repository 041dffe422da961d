#!/usr/bin/env python3
import argparse
import copy
import functools
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from seq_model import (  # noqa: E402
    DESC_WRITE, LOOP_WRITE, NOP, SEM_WRITE, SLOTS, START, STATUS_READ, STOP, STORE_WRITE,
    ADDRESS_MASK, PC_MASK, Deadlock, ModelError, Saturation, SequencerModel, bundle_length)

CASES_DIR = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
FLIT_MASK = (1 << 128) - 1
DMA0, DMA1, MTX, VEC = range(4)


def ones(msb, lsb):
    return ((1 << (msb - lsb + 1)) - 1) << lsb


# PACKETS

RESERVED = {
    NOP: ones(123, 0),
    STORE_WRITE: ones(123, 10),
    DESC_WRITE: ones(123, 10) | ones(7, 6),
    LOOP_WRITE: ones(123, 64) | ones(47, 46) | ones(35, 34) | ones(19, 18) | ones(3, 3),
    SEM_WRITE: ones(123, 16) | ones(7, 5),
    START: ones(123, 14),
    STOP: ones(123, 0),
    STATUS_READ: ones(123, 8),
}


def header(opcode, fields, reserved=False):
    word = (opcode << 124) | fields
    if reserved:
        word |= RESERVED[opcode]
    return word


def nop(reserved=False):
    return [(header(NOP, 0, reserved), 1)]


def store_write(line, image, reserved=False):
    return [(header(STORE_WRITE, line & 0x3FF, reserved), 0),
            (image & FLIT_MASK, 0),
            ((image >> 128) & FLIT_MASK, 1)]


def desc_write(slot, index, base, attribute, strides, reserved=False):
    first = (base & ADDRESS_MASK) | ((attribute & 0x7FF) << 40)
    second = 0
    for level, stride in enumerate(strides):
        second |= (stride & 0xFFFFFF) << (24 * level)
    if reserved:
        first |= ones(127, 51)
        second |= ones(127, 96)
    return [(header(DESC_WRITE, (slot << 8) | index, reserved), 0), (first, 0), (second, 1)]


def loop_write(level, enable, start_pc, end_pc, end_line, trip, reserved=False):
    fields = (level | (enable << 2) | ((start_pc & PC_MASK) << 4) | ((end_pc & PC_MASK) << 20)
              | ((end_line & 0x3FF) << 36) | ((trip & 0xFFFF) << 48))
    return [(header(LOOP_WRITE, fields, reserved), 1)]


def sem_write(sem, count, reserved=False):
    return [(header(SEM_WRITE, sem | (count << 8), reserved), 1)]


def start(pc, reserved=False):
    return [(header(START, pc & PC_MASK, reserved), 1)]


def stop(reserved=False):
    return [(header(STOP, 0, reserved), 1)]


def status_read(tag, reserved=False):
    return [(header(STATUS_READ, tag, reserved), 1)]


# BUNDLES AND PROGRAMS

class Field:
    def __init__(self, op=0, a=0, b=0, load=None, wait=None):
        self.op = op & 0x3FFFFFF
        self.stream_a = a
        self.stream_b = b
        self.load = load
        self.wait = wait
        self.load_bits = 0

    def encode(self):
        value = (self.stream_a << 6) | (self.stream_b << 9) | (self.op << 22)
        if self.wait is not None:
            value |= 1 | (self.wait << 1)
        if self.load is not None:
            value |= (1 << 12) | (self.load[0] << 13) | (self.load[1] << 16)
        else:
            value |= self.load_bits
        return value

    def supply(self, sem):
        self.op = (self.op & ~ones(15, 10)) | (1 << 15) | (sem << 10)


class Bundle:
    def __init__(self, fields=None, stop=False, event=False, reserved=0):
        self.fields = list(fields) if fields is not None else [None] * 4
        self.stop = stop
        self.event = event
        self.reserved = reserved
        self.pc = None

    @property
    def mask(self):
        return sum(1 << slot for slot, value in enumerate(self.fields) if value is not None)

    @property
    def length(self):
        return bundle_length(self.mask)

    def parcels(self):
        words = [self.mask | (int(self.stop) << 4) | (int(self.event) << 5) | (self.reserved << 6)]
        for value in self.fields:
            if value is not None:
                encoded = value.encode()
                words += [encoded & 0xFFFF, (encoded >> 16) & 0xFFFF, encoded >> 32]
        return words


def bundle(dma0=None, dma1=None, mtx=None, vec=None, **options):
    return Bundle([dma0, dma1, mtx, vec], **options)


class Loop:
    def __init__(self, level, trip, items):
        self.level = level
        self.trip = trip
        self.items = items
        self.start = self.end = self.end_line = None


def first_bundle(items):
    item = items[0]
    return first_bundle(item.items) if isinstance(item, Loop) else item


def last_bundle(items):
    item = items[-1]
    return last_bundle(item.items) if isinstance(item, Loop) else item


class Program:
    def __init__(self, start_pc, items):
        self.start_pc = start_pc & PC_MASK
        self.items = items
        self.bundles = []
        self.loops = []
        self.layout()

    def layout(self):
        self.bundles = []
        self.loops = []
        pc = self.start_pc

        def place(items):
            nonlocal pc
            for item in items:
                if isinstance(item, Loop):
                    self.loops.append(item)
                    place(item.items)
                else:
                    item.pc = pc
                    self.bundles.append(item)
                    pc = (pc + item.length) & PC_MASK

        place(self.items)
        for loop in self.loops:
            head = first_bundle(loop.items)
            tail = last_bundle(loop.items)
            loop.start = head.pc
            loop.end = tail.pc
            loop.end_line = ((tail.pc + tail.length - 1) & PC_MASK) >> 4

    def images(self):
        lines = {}
        for item in self.bundles:
            for offset, parcel in enumerate(item.parcels()):
                address = (item.pc + offset) & PC_MASK
                line = address >> 4
                lines[line] = lines.get(line, 0) | (parcel << (16 * (address & 15)))
        return lines

    def executed(self):
        def count(items):
            total = 0
            for item in items:
                total += item.trip * count(item.items) if isinstance(item, Loop) else 1
            return total
        return count(self.items)

    def at(self, pc):
        for item in self.bundles:
            if item.pc == pc:
                return item
        raise KeyError(pc)


# CASES

def detach(model):
    saved = (model.uops, model.status, model.programs, model.notes)
    model.uops, model.status, model.programs, model.notes = {slot: [] for slot in SLOTS}, [], [], []
    twin = copy.deepcopy(model)
    model.uops, model.status, model.programs, model.notes = saved
    return twin


class Case:
    def __init__(self, name, summary, live_streams, depends_on_live_streams=False):
        self.name = name
        self.summary = summary
        self.live_streams = live_streams
        self.depends_on_live_streams = depends_on_live_streams
        self.model = SequencerModel(live_streams)
        self.flits = []
        self.status_seen = 0

    def send(self, packet, wait=None, reports=False):
        if wait is None:
            wait = self.model.busy or (reports and len(self.model.status) > self.status_seen)
        for index, (data, last) in enumerate(packet):
            flag = wait and index == 0
            if flag:
                self.model.drain()
                self.status_seen = len(self.model.status)
            self.flits.append((data, last, flag))
            self.model.flit(data, last, flag)

    def load(self, program, sems=None, loops=True):
        for line, image in sorted(program.images().items()):
            self.send(store_write(line, image))
        if loops:
            for packet in self.loop_packets(program):
                self.send(packet)
        for sem, count in sorted((sems or {}).items()):
            self.send(sem_write(sem, count))

    def loop_packets(self, program):
        used = {loop.level: loop for loop in program.loops}
        packets = []
        for level in range(4):
            if level in used:
                loop = used[level]
                packets.append(loop_write(level, 1, loop.start, loop.end, loop.end_line, loop.trip))
            elif self.model.loops[level].enable:
                packets.append(loop_write(level, 0, 0, 0, 0, 1))
        return packets

    def run(self, program, sems=None, loops=True, expect_line_error=False):
        self.load(program, sems, loops)
        self.send(start(program.start_pc))
        record = self.model.programs[-1]
        if record["line_error"] != expect_line_error:
            raise ModelError("%s: program at 0x%04x %s a line-order error"
                             % (self.name, program.start_pc, "lacks" if expect_line_error else "has"))
        return record

    def write(self, root):
        self.model.finish()
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        ports = [(slot, 24 if slot.startswith("dma") else 32) for slot in SLOTS]
        counts = [len(self.flits)]

        with open(os.path.join(folder, "cfg.hex"), "w") as handle:
            for data, last, wait in self.flits:
                handle.write("%x%032x\n" % (int(last) | (int(wait) << 1), data))
        for slot, digits in ports:
            counts.append(write_words(os.path.join(folder, "exp_%s.hex" % slot), self.model.uops[slot], digits))
        counts.append(write_words(os.path.join(folder, "exp_sts.hex"), self.model.status, 16))
        with open(os.path.join(folder, "counts.hex"), "w") as handle:
            for count in counts:
                handle.write("%08x\n" % count)

        if self.depends_on_live_streams:
            origin = "Made by model/gen_cases.py for LIVE_STREAMS %d: %s." % (self.live_streams, self.summary)
        else:
            origin = "Made by model/gen_cases.py, valid for LIVE_STREAMS 4 to 8: %s." % self.summary
        with open(os.path.join(folder, "README"), "w") as handle:
            handle.write(origin + "\n")
        return counts


def write_words(path, words, digits):
    with open(path, "w") as handle:
        for word in words or [0]:
            handle.write("%0*x\n" % (digits, word))
    return len(words)


def pre_adjusted(strides, trips):
    values = []
    for level, stride in enumerate(strides):
        value = stride - sum((trips[k] - 1) * strides[k] for k in range(level))
        assert -(1 << 23) <= value < (1 << 23)
        values.append(value)
    return values


def quiet_op(rng):
    return rng.getrandbits(26) & ~(1 << 15)


# WORKLOAD

def workload_case(live_streams):
    rng = random.Random(20251)
    case = Case("workload", "four-level loop nest with every slot in every bundle and no waits",
                live_streams)
    case.send(nop())

    trips = [6, 4, 3, 30]
    indexes = [2, 9, 23, 38, 51, 63]
    for slot in range(4):
        for index in indexes:
            strides = [rng.choice((-1, 1)) * rng.randrange(2, 1 << 9) * (2 << level) for level in range(4)]
            case.send(desc_write(slot, index, rng.getrandbits(40), rng.getrandbits(11),
                                 pre_adjusted(strides, trips)))

    def full(loads=None, **options):
        fields = []
        for slot in range(4):
            load = (loads[slot] if isinstance(loads, list) else loads) if loads else None
            value = Field(quiet_op(rng), rng.randrange(4), rng.randrange(4), load)
            value.load_bits = (rng.getrandbits(10) << 12) & ~(1 << 12)
            fields.append(value)
        return Bundle(fields, **options)

    prologue = [full((stream, indexes[stream])) for stream in range(4)]
    outer_top = full([(3, indexes[4]), (3, indexes[5]), (3, indexes[4]), (3, indexes[5])])
    middle_top = full((2, indexes[5]))
    inner_top = full()
    body = full()
    epilogue = full()
    shared_end = full(event=True)
    last = full(stop=True)

    nest = Loop(3, trips[3], [
        outer_top,
        Loop(2, trips[2], [
            middle_top,
            Loop(1, trips[1], [inner_top, Loop(0, trips[0], [body]), epilogue]),
            shared_end])])
    program = Program(2 * 16 + 9, prologue + [nest, last])

    # Layout: the level-0 body crosses from line 8 into 9, the level-1 end and the
    # shared level-2/3 end both start in line 9, and the shared end crosses into 10.
    assert body.pc == 0x84 and epilogue.pc == 0x91 and shared_end.pc == 0x9E
    case.run(program)
    return case


# REVIEW FINDINGS

def tag(section, index):
    return (section << 18) | (index << 4)


def review_case(live_streams):
    case = Case("review", "end bundles across lines and a wrong end line, back-to-back stream loads, "
                "steps at bundles without the slot, epilogue bundles, extreme fields and strides, "
                "two slots on one semaphore", live_streams)
    case.send(nop())
    top = (1 << 23) - 1
    bottom = -(1 << 23)

    # Descriptors
    for slot in range(4):
        case.send(desc_write(slot, 63, ADDRESS_MASK, 0x7FF, [-1, -1, -1, -1]))
        case.send(desc_write(slot, 0, 0, 0, [0, 0, 0, 0]))
        case.send(desc_write(slot, 3, 0x0012345000 + slot * 0x100000, 0x123 + slot, [16, 256, 4096, 65536]))
        case.send(desc_write(slot, 4, 0x00A0000000 + slot * 0x100000, 0x456 + slot, [-8, 512, -4096, 1]))
    case.send(desc_write(MTX, 17, 0x1700000000, 0x017, [0x11, 0x1100, 0, 0]))
    case.send(desc_write(MTX, 30, 0x3000000000, 0x030, [0x33, 0x3300, 0, 0]))
    case.send(desc_write(DMA1, 17, 0x1710000000, 0, [0x21, 0x2100, 0, 0]))
    case.send(desc_write(DMA1, 30, 0x3010000000, 0, [0x43, 0x4300, 0, 0]))
    case.send(desc_write(MTX, 5, 0x1000, 0x155, [10, 1000 - 3 * 10, 5000 - 2 * 1000 - 3 * 10, 0]))
    case.send(desc_write(VEC, 12, 0x200000000, 0x2AA, [0x40, 0x400 - 3 * 0x40, 0, 0]))
    case.send(desc_write(DMA0, 40, (1 << 40) - (1 << 20), 0, [top, bottom, top, bottom]))
    case.send(desc_write(DMA1, 41, 0x10, 0, [bottom, top, bottom, top]))
    case.send(desc_write(MTX, 42, ADDRESS_MASK, 0x7FF, [1, top, bottom, 1]))
    case.send(desc_write(VEC, 43, 0, 0x001, [-1, bottom, top, -1]))

    # R4: end bundles that cross a line, level 0 from 160 to 190 as in the design review
    loads = bundle(Field(tag(1, 0), load=(0, 3)), Field(tag(1, 0), load=(0, 3)),
                   Field(tag(1, 0), load=(0, 3)), Field(tag(1, 0), load=(0, 3)))
    b0 = bundle(Field(tag(1, 1)), Field(tag(1, 1)), Field(tag(1, 1)), Field(tag(1, 1)))
    b1 = bundle(Field(tag(1, 2)), None, Field(tag(1, 2)), Field(tag(1, 2)))
    b2 = bundle(None, Field(tag(1, 3)), None, Field(tag(1, 3)))
    end0 = bundle(None, None, Field(tag(1, 4)))
    after0 = bundle(Field(tag(1, 5)), Field(tag(1, 5)), Field(tag(1, 5)))
    end1 = bundle(Field(tag(1, 6)), Field(tag(1, 6)))
    last = bundle(vec=Field(tag(1, 7)), stop=True)
    program = Program(147, [loads, Loop(1, 2, [Loop(0, 3, [b0, b1, b2, end0]), after0, end1]), last])
    assert (b0.pc, end0.pc, end0.length, end1.pc) == (160, 190, 4, 204)
    case.run(program)

    # R6: a one-bundle body of 13 parcels at parcel 10 of line 40
    head = bundle(Field(tag(2, 0)), Field(tag(2, 0)), Field(tag(2, 0)))
    body = bundle(Field(tag(2, 1), 0, 1), Field(tag(2, 1), 1, 0), Field(tag(2, 1), 0, 0),
                  Field(tag(2, 1), 1, 1), event=True)
    last = bundle(dma0=Field(tag(2, 2)), stop=True)
    program = Program(640, [head, Loop(0, 20, [body]), last])
    assert body.pc == 650
    case.run(program)

    # End bundle that crosses from line 1023 into line 0
    head = bundle(Field(tag(3, 0)), None, Field(tag(3, 0)))
    wrap = bundle(Field(tag(3, 1)), Field(tag(3, 1)), Field(tag(3, 1)), Field(tag(3, 1)))
    tail = bundle(None, Field(tag(3, 2)))
    last = bundle(mtx=Field(tag(3, 3)), stop=True)
    program = Program(1023 * 16 + 2, [head, Loop(2, 3, [Loop(0, 2, [wrap]), tail]), last])
    assert wrap.pc == 1023 * 16 + 9 and tail.pc == 6
    case.run(program)

    # R5: stream loads of one slot back to back at bundles 40 and 41
    warm = [bundle(*[Field(tag(4, 0), 0, 1) if (number >> slot) & 1 else None for slot in range(4)])
            for number in range(40)]
    first = bundle(None, Field(tag(4, 1), 2, 3, load=(2, 17)), Field(tag(4, 1), 2, 3, load=(2, 17)))
    second = bundle(None, Field(tag(4, 2), 2, 3, load=(3, 30)), Field(tag(4, 2), 2, 3, load=(3, 30)))
    use = bundle(None, Field(tag(4, 3), 2, 3), Field(tag(4, 3), 2, 3))
    again = bundle(Field(tag(4, 4), 0, 0, load=(0, 4)), None, Field(tag(4, 4), 3, 2, load=(2, 30)))
    swap = bundle(Field(tag(4, 5), 0, 1, load=(1, 3)), None, Field(tag(4, 5), 2, 3, load=(3, 17)),
                  Field(tag(4, 5), 0, 0, load=(0, 4)))
    same = bundle(Field(tag(4, 6), 1, 1, load=(1, 4)), Field(tag(4, 6), 2, 2, load=(2, 30)),
                  Field(tag(4, 6), 2, 3, load=(2, 17)), Field(tag(4, 6), 0, 0, load=(0, 3)))
    last = bundle(Field(tag(4, 7), 0, 1), Field(tag(4, 7), 2, 3), Field(tag(4, 7), 2, 3),
                  Field(tag(4, 7), 0, 1), stop=True)
    program = Program(100 * 16, warm + [first, second, use, Loop(1, 25, [again, swap]), same, last])
    case.run(program)
    assert case.model.programs[-1]["bundles"] == 40 + 3 + 50 + 2

    # R7: streams step at bundles that lack the slot
    loads = bundle(Field(tag(5, 0), load=(0, 3)), None, None, Field(tag(5, 0), load=(1, 12)))
    used = bundle(None, None, None, Field(tag(5, 1), 1, 0))
    dma_only = bundle(Field(tag(5, 2), 0, 1))
    empty = bundle()
    dma1_only = bundle(dma1=Field(tag(5, 3), 0, 1))
    last = bundle(Field(tag(5, 4), 0, 0), None, None, Field(tag(5, 4), 1, 1), stop=True)
    program = Program(200 * 16 + 5, [loads, Loop(1, 3, [used, Loop(0, 4, [dma_only, empty]), dma1_only]), last])
    case.run(program)

    # R8: epilogue bundles after an inner loop (level 1 trip 3, level 0 trip 4)
    loads = bundle(mtx=Field(tag(6, 0), load=(0, 5)))
    inner = bundle(mtx=Field(tag(6, 1), 0, 1))
    epilogue = bundle(mtx=Field(tag(6, 2), 0, 1))
    outer = bundle(mtx=Field(tag(6, 3), 0, 1))
    last = bundle(mtx=Field(tag(6, 4), 0, 1), stop=True)
    program = Program(300 * 16, [loads, Loop(2, 2, [Loop(1, 3, [Loop(0, 4, [inner]), epilogue]), outer]), last])
    case.run(program)

    # R9: every micro-op field at its extremes
    every = 0x3FFFFFF
    loads = bundle(*[Field(0, load=(0, 63)) for _ in range(4)])
    loads_zero = bundle(*[Field(0, 0, 0, load=(1, 0)) for _ in range(4)])
    high = bundle(*[Field(every, 0, 0) for _ in range(4)], reserved=0x3FF)
    low = bundle(*[Field(0, 1, 1) for _ in range(4)])
    mixed = bundle(Field(0x2AAAAAA, 0, 1), Field(0x1555555, 1, 0), Field(0x2AAAAAA, 0, 1),
                   Field(0x1555555, 1, 0), reserved=0x2AA)
    dma_reserved = bundle(Field(0x3FF7FFF, 0, 0), Field(0x3FF0000, 1, 1))
    waits = bundle(*[Field(0x3FF7FFF, 7, 7, load=(3, 63), wait=31) for _ in range(4)])
    stepped = bundle(*[Field(0, 0, 3) for _ in range(4)])
    last = bundle(*[Field(every & ~(1 << 15), 3, 0) for _ in range(4)], stop=True, event=True, reserved=0x3FF)
    program = Program(400 * 16 + 15, [loads, loads_zero, high, low, mixed, dma_reserved, waits,
                                      Loop(0, 2, [stepped]), last])
    case.run(program, sems={31: 0, 10: 0})

    # R10: strides at +(2^23 - 1) and -2^23, and addresses that wrap at 2^40
    loads = bundle(Field(0, load=(0, 40)), Field(0, load=(0, 41)), Field(0, load=(0, 42)), Field(0, load=(0, 43)))
    walk = bundle(*[Field(tag(8, 1), 0, 0) for _ in range(4)])
    last = bundle(*[Field(tag(8, 2), 0, 0) for _ in range(4)], stop=True)
    program = Program(500 * 16 + 3, [loads, Loop(3, 2, [Loop(2, 2, [Loop(1, 2, [Loop(0, 3, [walk])])])]), last])
    case.run(program)

    # R3: two slots wait on one semaphore, with both counts in place before either
    supply_mtx = bundle(mtx=Field(tag(9, 0)))
    supply_mtx.fields[MTX].supply(7)
    supply_dma1 = bundle(dma1=Field(tag(9, 1)))
    supply_dma1.fields[DMA1].supply(7)
    vec_waits = bundle(vec=Field(tag(9, 2), wait=7))
    dma0_waits = bundle(dma0=Field(tag(9, 3), wait=7))
    both_wait = bundle(Field(tag(9, 4), wait=6), None, Field(tag(9, 4), wait=6))
    last = bundle(*[Field(tag(9, 5)) for _ in range(4)], stop=True)
    program = Program(600 * 16 + 7, [supply_mtx, supply_dma1, vec_waits, dma0_waits, both_wait, last])
    case.run(program, sems={7: 0, 6: 2})

    # R4: a wrong end line. Level 0 ends in line 12 but names line 11, so the
    # fetch engine goes back to line 10 after line 11 and the aligner finds line
    # 10 where it needs line 12. The mismatch is at a bundle that is no level's
    # end, so only error bit 4 can be set.
    items = [bundle() for _ in range(34)]
    program = Program(160, [Loop(0, 3, items)])
    items[-1].stop = True
    program.layout()
    case.load(program, loops=False)
    case.send(loop_write(0, 1, 160, 193, 11, 3))
    for level in range(1, 4):
        if case.model.loops[level].enable:
            case.send(loop_write(level, 0, 0, 0, 0, 1))
    case.send(start(160))
    assert case.model.programs[-1]["line_error"]
    return case



# PACKETS

def packets_case(live_streams):
    case = Case("packets", "every packet kind, packets cut short or too long, reserved opcodes, "
                "a zero trip count, and writes while a program runs", live_streams)

    case.send(nop())
    case.send(status_read(0x01), reports=True)
    case.send(nop(reserved=True))
    case.send(stop(reserved=True))
    case.send(status_read(0x02, reserved=True), reports=True)

    # Every write with its reserved bits set
    for slot in range(4):
        case.send(desc_write(slot, 20, 0x0500000000 + (slot << 32), 0x100 + slot, [4, -12, 0, 0], reserved=True))
        case.send(desc_write(slot, 21, 0x0A00000000 + (slot << 32), 0x200 + slot, [8, 8, 8, 8], reserved=True))

    loads = bundle(*[Field(tag(1, 0), load=(0, 20)) for _ in range(4)])
    matrix = bundle(None, None, Field(tag(1, 1), 0, 1), Field(tag(1, 1), 1, 0))
    dma = bundle(Field(tag(1, 2), 0, 1), Field(tag(1, 2), 1, 0))
    late_load = bundle(mtx=Field(tag(1, 3), 0, 1, load=(1, 21)))
    last = bundle(Field(tag(1, 4), 0, 0), None, Field(tag(1, 4), 1, 0), stop=True)
    long_program = Program(700 * 16 + 4, [loads, Loop(0, 110, [matrix, dma]), late_load, last])
    last_line = (last.pc + last.length - 1) >> 4

    for line, image in sorted(long_program.images().items()):
        case.send(store_write(line, image, reserved=True))
    case.send(loop_write(0, 1, matrix.pc, dma.pc, long_program.loops[0].end_line, 110, reserved=True))
    case.send(loop_write(1, 0, matrix.pc, dma.pc, long_program.loops[0].end_line, 5, reserved=True))
    case.send(sem_write(9, 2, reserved=True))
    case.send(sem_write(30, 255))
    case.send(start(long_program.start_pc, reserved=True))
    assert case.model.programs[-1]["bundles"] >= 200

    # Writes while the program runs are dropped with error bit 1
    stray = Program(last_line * 16, [bundle(*[Field(0x155, 1, 1) for _ in range(4)], stop=True)])
    short = Program(720 * 16, [bundle(dma1=Field(tag(2, 0)), stop=True)])
    busy_writes = [
        store_write(last_line, stray.images()[last_line]),
        desc_write(MTX, 21, 0x0BAD000000, 0x7FF, [1, 1, 1, 1]),
        loop_write(0, 1, matrix.pc, dma.pc, long_program.loops[0].end_line, 5),
        sem_write(9, 0),
        start(short.start_pc),
    ]
    for number, packet in enumerate(busy_writes):
        if number:
            case.send(start(long_program.start_pc))
        case.send(packet, wait=False)

    # Malformed packets while the program runs, one a run
    running_malformed = [
        nop() + nop() + [(status_read(0x0E)[0][0], 0), (status_read(0x0F)[0][0], 1)],
        [(header(9, 0), 0), (start(short.start_pc)[0][0], 0), (0, 1)],
        [(stop()[0][0], 0), (nop()[0][0], 1)],
    ]
    for packet in running_malformed:
        case.send(start(long_program.start_pc))
        case.send(packet, wait=False)

    # Malformed packets while idle, each followed by a packet that works
    first, second, third = store_write(last_line, stray.images()[last_line])
    idle_malformed = [
        [(header(8, 0), 1)],
        [(header(15, ones(123, 0)), 0), (start(short.start_pc)[0][0], 0), (status_read(0x55)[0][0], 1)],
        [first, second[:1] + (1,)],
        [desc_write(MTX, 21, 0x0BAD000000, 0x7FF, [1, 1, 1, 1])[0][:1] + (1,)],
        [entry[:1] + (0,) for entry in desc_write(MTX, 21, 0x0BAD000000, 0x7FF, [1, 1, 1, 1])]
        + [start(short.start_pc)[0]],
        [nop()[0][:1] + (0,), start(short.start_pc)[0]],
        [(loop_write(0, 1, matrix.pc, dma.pc, long_program.loops[0].end_line, 7)[0][0], 0), sem_write(9, 0)[0]],
        loop_write(0, 1, matrix.pc, dma.pc, long_program.loops[0].end_line, 0),
    ]
    for number, packet in enumerate(idle_malformed):
        case.send(packet, reports=True)
        case.send(status_read(0x10 + number), reports=True)

    # The first program again, unchanged by any of the above
    case.send(start(long_program.start_pc))
    case.send(status_read(0x20), reports=True)

    # Semaphore 9 still holds the count of 2 that two waits need
    waits = [bundle(dma1=Field(tag(3, 0), 0, 0, wait=9), event=True),
             bundle(Field(tag(3, 1)), Field(tag(3, 1), 0, 0, wait=9), event=True),
             bundle(vec=Field(tag(3, 2), 0, 0, wait=30)),
             bundle(*[Field(tag(3, 3), 0, 1) for _ in range(4)], stop=True)]
    case.run(Program(730 * 16 + 9, waits))
    case.send(stop())
    case.send(status_read(0x30), reports=True)
    case.send(nop())
    case.send(status_read(0x31), reports=True)
    return case



# LIVE STREAM LIMIT

def live_streams_case(live_streams):
    case = Case("live_streams", "stream loads and selects on both sides of the LIVE_STREAMS limit, and every "
                "live stream stepping at each level and loading with and without a step",
                live_streams, depends_on_live_streams=True)
    case.send(nop())
    for slot in range(4):
        for index in (1, 2, 3):
            case.send(desc_write(slot, index, (index << 36) | (slot << 32) | 0x1000, (index << 8) | slot,
                                 [index * 0x10, -index * 0x100, 0, 0]))

    last_live = live_streams - 1
    beyond = min(live_streams, 7)
    loads = [bundle(*[Field(tag(1, index), load=(stream, index)) for _ in range(4)])
             for index, stream in ((1, last_live), (2, beyond), (3, 7))]
    selects = bundle(*[Field(tag(1, 4), last_live, beyond) for _ in range(4)])
    walk = bundle(*[Field(tag(1, 5), 7, last_live) for _ in range(4)])
    last = bundle(*[Field(tag(1, 6), beyond, 7) for _ in range(4)], stop=True)
    case.run(Program(50 * 16, loads + [selects, Loop(1, 2, [Loop(0, 3, [walk])]), last]))

    # Every live stream of every slot steps at each level, also at bundles
    # without the slot, and the highest loads both with and without a step
    for slot in range(4):
        for stream in range(live_streams):
            strides = [(stream + 1) * 0x10 + slot, -(stream + 1) * 0x300 - slot, (stream + 1) * 0x5000,
                       -0x70001 - stream]
            case.send(desc_write(slot, 10 + stream, (slot << 38) | (stream << 32) | 0x40000 * (stream + 1),
                                 (slot << 8) | (stream << 4) | 5, strides))
        case.send(desc_write(slot, 30, (slot << 36) | 0xABC000, 0x7F0 | slot, [0x111, -0x2222, 0x33333, 0x7FFFFF]))
    below_last = last_live - 1
    loads = [bundle(*[Field(tag(2, stream), stream, below_last, load=(stream, 10 + stream)) for _ in range(4)])
             for stream in range(live_streams)]
    top = bundle(mtx=Field(tag(2, 8), last_live, 0, load=(last_live, 30)), vec=Field(tag(2, 8), 0, last_live))
    inner = bundle(dma0=Field(tag(2, 9), last_live, below_last))
    middle_end = bundle(dma1=Field(tag(2, 10), last_live, 1),
                        vec=Field(tag(2, 10), last_live, below_last, load=(last_live, 30)))
    outer_end = bundle()
    nest_end = bundle(mtx=Field(tag(2, 11), below_last, last_live))
    uses = [bundle(*[Field(tag(2, 12), stream, (stream + 1) % live_streams) for _ in range(4)])
            for stream in range(live_streams)]
    uses[-1].stop = True
    nest = Loop(3, 2, [Loop(2, 2, [top, Loop(1, 3, [Loop(0, 3, [inner]), middle_end]), outer_end]), nest_end])
    case.run(Program(60 * 16 + 5, loads + [nest] + uses))
    return case


# RANDOM PROGRAMS

SEM_GROUPS = [list(range(8 * slot, 8 * slot + 8)) for slot in range(4)]
MASKS = [0xF] * 4 + list(range(16))


class RandomPrograms:
    def __init__(self, rng, case):
        self.rng = rng
        self.case = case
        self.descriptors = [[] for _ in SLOTS]
        self.active = None

    def write_descriptor(self, slot, index):
        rng = self.rng
        strides = []
        for _ in range(4):
            if rng.random() < 0.2:
                strides.append(rng.randrange(-(1 << 23), 1 << 23))
            else:
                strides.append(rng.randrange(-(1 << 12), 1 << 12))
        self.case.send(desc_write(slot, index, rng.getrandbits(40), rng.getrandbits(11), strides))
        if index not in self.descriptors[slot]:
            self.descriptors[slot].append(index)

    def field(self, slot):
        rng = self.rng
        value = Field(quiet_op(rng), self.select(), self.select())
        if rng.random() < 0.25:
            value.load = (rng.randrange(4), rng.choice(self.descriptors[slot]))
        else:
            value.load_bits = (rng.getrandbits(10) << 12) & ~(1 << 12)
        if rng.random() < 0.2:
            value.wait = rng.choice(self.active[slot])
        if rng.random() < 0.1:
            targets = [sem for group in self.active for sem in group]
            value.supply(rng.choice(targets) if rng.random() < 0.85 else rng.randrange(32))
        return value

    def select(self):
        return self.rng.randrange(4) if self.rng.random() < 0.85 else self.rng.randrange(4, 8)

    def bundle(self, event=0.1, mask=None):
        rng = self.rng
        mask = rng.choice(MASKS) if mask is None else mask
        fields = [self.field(slot) if mask & (1 << slot) else None for slot in range(4)]
        reserved = rng.getrandbits(10) if rng.random() < 0.1 else 0
        return Bundle(fields, event=rng.random() < event, reserved=reserved)

    def nest(self, levels, event_loop, stop_inside):
        rng = self.rng
        level = levels[0]
        if len(levels) > 1:
            inner = self.nest(levels[1:], event_loop, stop_inside)
            before = [self.bundle() for _ in range(rng.choice((0, 0, 1, 2)))]
            after = [] if stop_inside else [self.bundle() for _ in range(rng.choice((0, 0, 1, 2)))]
            return Loop(level, rng.randint(1, 4), before + [inner] + after)
        if event_loop:
            loop = Loop(level, rng.randint(24, 40), [self.bundle(event=1.0)])
            loop.fixed = True
            return loop
        items = [self.bundle() for _ in range(rng.choice((1, 1, 2, 3, 4)))]
        if stop_inside:
            items[-1].stop = True
        return Loop(level, rng.randint(1, 10), items)

    def program(self, target, event_loop=False, stop_inside=False, near_top=False):
        rng = self.rng
        self.active = [rng.sample(group, 2) for group in SEM_GROUPS]
        depth = rng.choice((0, 1, 2, 2, 3, 3, 4, 4, 4))
        if event_loop or stop_inside:
            depth = max(depth, 1)
        levels = sorted(rng.sample(range(4), depth), reverse=True)
        items = [self.bundle() for _ in range(rng.choice((0, 1, 2, 3)) if levels else rng.randint(8, 24))]
        if levels:
            items.append(self.nest(levels, event_loop, stop_inside))
        if not stop_inside:
            items += [self.bundle() for _ in range(rng.choice((0, 1, 2)))]
            items.append(self.bundle(event=0.0))
            items[-1].stop = True
        start_pc = (1021 << 4) + rng.randrange(48) if near_top else rng.randrange(1 << 14)
        program = Program(start_pc, items)

        # Trip counts toward the target, keeping some levels at one trip
        loops = [loop for loop in program.loops if not getattr(loop, "fixed", False)
                 and (loop.trip > 1 or rng.random() < 0.7)]
        while loops and program.executed() < target:
            loop = rng.choice(loops)
            loop.trip += 1
            if loop.trip == 64:
                loops.remove(loop)
        while program.executed() > target + target // 2:
            loops = [loop for loop in program.loops if loop.trip > 1 and not getattr(loop, "fixed", False)]
            if not loops:
                break
            max(loops, key=lambda loop: loop.trip).trip -= 1
        return program

    def counts(self, program):
        rng = self.rng
        sems = {}
        for group in self.active:
            for sem in group:
                sems[sem] = rng.choice((0, 0, 0, 1, 2, rng.randint(8, 40)))
        used = set()

        def pair(items, runs, looped):
            siblings = [item for item in items if isinstance(item, Bundle)]
            for item in items:
                if isinstance(item, Loop):
                    pair(item.items, runs * item.trip, True)
                    continue
                position = siblings.index(item)
                for value in item.fields:
                    if value is None or value.wait is None:
                        continue
                    earlier = self.suppliers(siblings[:position], used)
                    later = self.suppliers(siblings[position + 1:], used) if looped else []
                    if earlier and rng.random() < 0.8:
                        supplier = rng.choice(earlier)
                    elif later:
                        # Increment from the previous pass, primed by one count
                        supplier = rng.choice(later)
                        sems[value.wait] += 1
                    elif runs <= 24:
                        sems[value.wait] += runs
                        continue
                    else:
                        value.wait = None
                        continue
                    supplier.supply(value.wait)
                    used.add(id(supplier))

        pair(program.items, 1, False)
        return sems

    @staticmethod
    def suppliers(bundles, used):
        return [value for item in bundles for value in item.fields
                if value is not None and id(value) not in used]

    def settle(self, program, sems):
        """Drop waits and increments until the program runs to its stop under any timing."""
        rng = self.rng
        for _ in range(400):
            trial = detach(self.case.model)
            trial.drain()
            try:
                for line, image in sorted(program.images().items()):
                    trial.send(store_write(line, image))
                for packet in self.case.loop_packets(program):
                    trial.send(packet)
                for sem, count in sorted(sems.items()):
                    trial.send(sem_write(sem, count))
                trial.send(start(program.start_pc))
                return
            except Deadlock as failure:
                if rng.random() < 0.5 and sems.get(failure.sem, 0) < 60:
                    sems[failure.sem] = sems.get(failure.sem, self.case.model.sems[failure.sem]) + 1
                else:
                    program.at(failure.pc).fields[failure.slot].wait = None
            except Saturation as failure:
                suppliers = [value for item in program.bundles for value in item.fields
                             if value is not None and value.op & (1 << 15)
                             and (value.op >> 10) & 0x1F == failure.sem]
                if sems.get(failure.sem, self.case.model.sems[failure.sem]):
                    sems[failure.sem] = 0
                elif suppliers:
                    rng.choice(suppliers).op &= ~(1 << 15)
                else:
                    break
        raise ModelError("program could not be settled")


RANDOM_SEEDS = (11, 23, 37, 41)


def random_case(name, seed, live_streams, programs=8):
    rng = random.Random(seed)
    case = Case(name, "random programs from seed %d" % seed, live_streams)
    maker = RandomPrograms(rng, case)
    case.send(nop())

    for slot in range(4):
        for index in sorted(rng.sample(range(64), 8)):
            maker.write_descriptor(slot, index)

    event_program, stop_program, top_program = rng.sample(range(programs), 3)
    repeat_program = rng.randrange(programs)
    for number in range(programs):
        stop_inside = number == stop_program
        program = maker.program(rng.randint(100, 320), event_loop=number == event_program,
                                stop_inside=stop_inside, near_top=number == top_program)
        sems = maker.counts(program)
        for level in range(4):
            if level not in {loop.level for loop in program.loops} and rng.random() < 0.3:
                case.send(loop_write(level, 0, rng.getrandbits(14), rng.getrandbits(14),
                                     rng.getrandbits(10), rng.randint(1, 0xFFFF)))
        for _ in range(rng.choice((0, 0, 1, 3))):
            maker.write_descriptor(rng.randrange(4), rng.randrange(64))
        maker.settle(program, sems)
        initial = {sem: sems.get(sem, case.model.sems[sem]) for sem in range(32)}
        case.run(program, sems)

        if number == repeat_program:
            used = set()
            for item in program.bundles:
                for value in item.fields:
                    if value is not None:
                        used.add(value.wait)
                        if value.op & (1 << 15):
                            used.add((value.op >> 10) & 0x1F)
            for sem in sorted(sem for sem in used if sem is not None):
                case.send(sem_write(sem, initial[sem]))
            case.send(start(program.start_pc))

        extra = rng.random()
        if extra < 0.3:
            case.send(status_read(rng.choice([value for value in range(256) if value != 0xA5])), reports=True)
        elif extra < 0.45:
            case.send(stop())
        elif extra < 0.6:
            case.send(nop())
    return case


def main():
    parser = argparse.ArgumentParser(description="Write the test cases under tests/cases.")
    parser.add_argument("--live-streams", type=int, default=4, help="LIVE_STREAMS of the design")
    parser.add_argument("--output", default=CASES_DIR)
    parser.add_argument("cases", nargs="*", help="cases to write (default all)")
    arguments = parser.parse_args()
    if not 4 <= arguments.live_streams <= 8:
        parser.error("LIVE_STREAMS is 4 to 8")

    builders = {"workload": workload_case, "review": review_case, "packets": packets_case,
                "live_streams": live_streams_case}
    for number, seed in enumerate(RANDOM_SEEDS, 1):
        builders["rand%d" % number] = functools.partial(random_case, "rand%d" % number, seed)
    names = arguments.cases or list(builders)
    for name in names:
        case = builders[name](live_streams=arguments.live_streams)
        counts = case.write(arguments.output)
        print("%-10s flits %5d  dma0 %5d  dma1 %5d  mtx %5d  vec %5d  status %4d" % ((name,) + tuple(counts)))
    return 0


if __name__ == "__main__":
    sys.exit(main())

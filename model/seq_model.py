#!/usr/bin/env python3
import argparse
import os
import sys

SLOTS = ("dma0", "dma1", "mtx", "vec")
LEVELS = 4
LINES = 1024
PC_MASK = (1 << 14) - 1
ADDRESS_MASK = (1 << 40) - 1

NOP, STORE_WRITE, DESC_WRITE, LOOP_WRITE, SEM_WRITE, START, STOP, STATUS_READ = range(8)
PACKET_FLITS = {NOP: 1, STORE_WRITE: 3, DESC_WRITE: 3, LOOP_WRITE: 1,
                SEM_WRITE: 1, START: 1, STOP: 1, STATUS_READ: 1}
NEEDS_IDLE = (STORE_WRITE, DESC_WRITE, LOOP_WRITE, SEM_WRITE, START)

KIND_EVENT, KIND_DONE, KIND_ERROR, KIND_REPLY = 1, 2, 3, 4
ERROR_MALFORMED = 1 << 0
ERROR_BUSY = 1 << 1
ERROR_SATURATION = 1 << 2
ERROR_END_LINE = 1 << 3
ERROR_LINE_ORDER = 1 << 4

# A busy write is only predictable when the program outlasts the flits sent
# right after its START by a wide margin, so shorter programs are refused.
BUSY_PROGRAM_BUNDLES = 200
BUNDLE_LIMIT = 1 << 20


class ModelError(Exception):
    pass


class OrderNotFixed(ModelError):
    pass


class Deadlock(ModelError):
    def __init__(self, pc, slot, sem):
        super().__init__("wait of %s at PC 0x%04x on semaphore %d can deadlock" % (SLOTS[slot], pc, sem))
        self.pc = pc
        self.slot = slot
        self.sem = sem


class Saturation(ModelError):
    def __init__(self, sem):
        super().__init__("semaphore %d can pass 255" % sem)
        self.sem = sem


class UndefinedProgram(ModelError):
    pass


class UnwrittenData(ModelError):
    pass


def field(value, msb, lsb):
    return (value >> lsb) & ((1 << (msb - lsb + 1)) - 1)


def signed24(value):
    value &= 0xFFFFFF
    return value - (1 << 24) if value & 0x800000 else value


def popcount(value):
    return bin(value).count("1")


def bundle_length(mask):
    return 1 + 3 * popcount(mask & 0xF)


def status_word(kind, payload):
    return (kind << 60) | payload


class Descriptor:
    def __init__(self, base, attribute, strides):
        self.base = base & ADDRESS_MASK
        self.attribute = attribute & 0x7FF
        self.strides = [s & 0xFFFFFF for s in strides]


class Stream:
    def __init__(self, address=0, attribute=0, strides=(0, 0, 0, 0)):
        self.address = address
        self.attribute = attribute
        self.strides = list(strides)

    def step(self, level):
        self.address = (self.address + signed24(self.strides[level])) & ADDRESS_MASK


class LoopLevel:
    def __init__(self):
        self.enable = 0
        self.start = 0
        self.end = 0
        self.end_line = 0
        self.trip = 0


class SlotField:
    def __init__(self, value):
        self.value = value
        self.wait = field(value, 0, 0)
        self.sem = field(value, 5, 1)
        self.stream_a = field(value, 8, 6)
        self.stream_b = field(value, 11, 9)
        self.load = field(value, 12, 12)
        self.load_stream = field(value, 15, 13)
        self.load_desc = field(value, 21, 16)
        self.op = field(value, 47, 22)

    def supplies(self):
        # Engine convention of the testbench: op bit 15 returns one increment
        # of semaphore op[14:10].
        if self.op & (1 << 15):
            return field(self.op, 14, 10)
        return None


class SequencerModel:
    def __init__(self, live_streams=4, strict=True):
        if not 1 <= live_streams <= 8:
            raise ValueError("live_streams must be 1 to 8")
        self.live_streams = live_streams
        self.strict = strict
        self.store = [None] * LINES
        self.descriptors = [[None] * 64 for _ in SLOTS]
        self.uops = {slot: [] for slot in SLOTS}
        self.status = []
        self.notes = []
        self.programs = []
        self.reset()

    # RESET

    def reset(self):
        self.loops = [LoopLevel() for _ in range(LEVELS)]
        self.counts = [0] * LEVELS
        self.streams = [[Stream() for _ in range(self.live_streams)] for _ in SLOTS]
        self.sems = [0] * 32
        self.error_bits = 0
        self.executed = 0
        self.busy = False
        self.pending = []
        self.busy_bundles = 0
        self.busy_reported = False
        self.discarding = True
        self.packet = []

    # CONFIGURATION LINK

    def flit(self, data, last, wait=False):
        if wait:
            self.drain()
        data &= (1 << 128) - 1

        if self.discarding:
            if last:
                self.discarding = False
            return

        self.packet.append(data)
        opcode = field(self.packet[0], 127, 124)
        length = PACKET_FLITS.get(opcode)

        if length is None:
            if last:
                self.packet = []
                self.report(ERROR_MALFORMED)
            return

        if last and len(self.packet) < length:
            self.packet = []
            self.report(ERROR_MALFORMED)
            return

        if len(self.packet) == length:
            packet = self.packet
            self.packet = []
            if not last:
                self.discarding = True
                self.report(ERROR_MALFORMED)
                return
            self.execute(opcode, packet)

    def send(self, flits, wait=False):
        for index, (data, last) in enumerate(flits):
            self.flit(data, last, wait and index == 0)

    def execute(self, opcode, packet):
        header = packet[0]

        if opcode == LOOP_WRITE and field(header, 63, 48) == 0:
            self.report(ERROR_MALFORMED)
            return

        if opcode in NEEDS_IDLE and self.busy:
            self.report(ERROR_BUSY)
            return

        if opcode == STORE_WRITE:
            line = field(header, 9, 0)
            self.store[line] = packet[1] | (packet[2] << 128)
        elif opcode == DESC_WRITE:
            index = field(header, 5, 0)
            slot = field(header, 9, 8)
            strides = [field(packet[2], 24 * k + 23, 24 * k) for k in range(LEVELS)]
            self.descriptors[slot][index] = Descriptor(field(packet[1], 39, 0), field(packet[1], 50, 40), strides)
        elif opcode == LOOP_WRITE:
            level = self.loops[field(header, 1, 0)]
            level.enable = field(header, 2, 2)
            level.start = field(header, 17, 4)
            level.end = field(header, 33, 20)
            level.end_line = field(header, 45, 36)
            level.trip = field(header, 63, 48)
            self.counts[field(header, 1, 0)] = level.trip
        elif opcode == SEM_WRITE:
            self.sems[field(header, 4, 0)] = field(header, 15, 8)
        elif opcode == START:
            self.run(field(header, 13, 0))
        elif opcode == STOP:
            if self.busy:
                raise OrderNotFixed("STOP while a program runs ends it at a point that depends on timing")
        elif opcode == STATUS_READ:
            if self.busy:
                if self.strict:
                    raise OrderNotFixed("status read while a program runs")
                self.notes.append("status read while busy")
            running = 1 if self.busy else 0
            idle = 0 if self.busy else 1
            payload = ((self.executed & 0xFFFFFFFF) << 16) | (field(header, 7, 0) << 8) | (idle << 1) | running
            self.status.append(status_word(KIND_REPLY, payload))

    def report(self, bits):
        if self.busy:
            # While busy the error word lands among the program's own words. Its
            # place is fixed only ahead of a lone done word at the end of a long
            # program, and only for the first error of that run.
            fixed = (len(self.pending) == 1 and self.busy_bundles >= BUSY_PROGRAM_BUNDLES
                     and not self.busy_reported)
            if not fixed:
                if self.strict:
                    raise OrderNotFixed("error word during a program run has no fixed place")
                self.notes.append("error word during a program run placed ahead of its words")
            self.busy_reported = True
        self.error_bits |= bits
        self.write_error()

    def write_error(self):
        if self.error_bits:
            self.status.append(status_word(KIND_ERROR, self.error_bits))
            self.error_bits = 0

    def drain(self):
        if not self.busy:
            return
        self.status.extend(self.pending)
        self.pending = []
        self.busy = False

    def finish(self):
        self.drain()

    # BUNDLE STORE

    def parcel(self, address):
        address &= PC_MASK
        line = self.store[address >> 4]
        if line is None:
            raise UnwrittenData("line %d is read but was never written" % (address >> 4))
        return field(line, 16 * (address & 15) + 15, 16 * (address & 15))

    def read_bundle(self, pc):
        header = self.parcel(pc)
        mask = header & 0xF
        fields = [None] * 4
        offset = 1
        for slot in range(4):
            if mask & (1 << slot):
                value = 0
                for k in range(3):
                    value |= self.parcel(pc + offset + k) << (16 * k)
                fields[slot] = SlotField(value)
                offset += 3
        return header, fields

    # FETCH ENGINE

    def fetch_lines(self, start_pc):
        # In START's line a level is reached only when its end PC lies in that
        # line at or after START's PC: one whose end bundle lies before START,
        # or starts in the line before and only ends there, is not on this pass.
        counts = [level.trip for level in self.loops]
        line = start_pc >> 4
        first = True
        while True:
            yield line
            following = (line + 1) % LINES
            for index, level in enumerate(self.loops):
                if not level.enable or level.end_line != line:
                    continue
                if first and (level.end >> 4 != line or (level.end & 15) < (start_pc & 15)):
                    continue
                if counts[index] > 1:
                    counts[index] -= 1
                    following = level.start >> 4
                    break
                counts[index] = level.trip
            line = following
            first = False

    # PROGRAM RUN

    def run(self, start_pc):
        self.counts = [level.trip for level in self.loops]
        fetch = self.fetch_lines(start_pc)
        window = []
        words = []
        pc = start_pc
        bundles = 0
        last_pc = 0
        line_error = False
        end_line_error = False
        executed_ends = set()
        issued_before = sum(len(port) for port in self.uops.values())
        events = 0

        available = list(self.sems)
        supplied = [0] * 32
        supplied_ahead = [0] * 32
        waits = [[] for _ in range(32)]

        while True:
            if bundles >= BUNDLE_LIMIT:
                raise UndefinedProgram("program does not stop within %d bundles" % BUNDLE_LIMIT)
            while len(window) < 2:
                window.append(next(fetch))

            # Line order check
            line = pc >> 4
            if window[0] != line:
                line_error = True
                break
            header = self.parcel(pc)
            length = bundle_length(header)
            crosses = (pc & 15) + length > 16
            if crosses and window[1] != (line + 1) % LINES:
                line_error = True
                break

            header, fields = self.read_bundle(pc)
            stop = field(header, 4, 4)
            event = field(header, 5, 5)

            # Micro-ops carry the addresses from before the step
            for slot, slot_field in enumerate(fields):
                if slot_field is not None:
                    self.uops[SLOTS[slot]].append(self.micro_op(slot, slot_field))

            # Semaphores
            for slot, slot_field in enumerate(fields):
                if slot_field is None or not slot_field.wait:
                    continue
                if available[slot_field.sem] <= 0:
                    raise Deadlock(pc, slot, slot_field.sem)
                available[slot_field.sem] -= 1
                if not waits[slot_field.sem]:
                    supplied_ahead[slot_field.sem] = supplied[slot_field.sem]
                waits[slot_field.sem].append((pc, slot))
            for slot_field in fields:
                if slot_field is not None and slot_field.supplies() is not None:
                    available[slot_field.supplies()] += 1
                    supplied[slot_field.supplies()] += 1

            # Loop decision
            next_pc = (pc + length) & PC_MASK
            stepped = None
            end_of_bundle = ((pc + length - 1) & PC_MASK) >> 4
            for index, level in enumerate(self.loops):
                if level.enable and level.end == pc and level.end_line != end_of_bundle:
                    end_line_error = True
            for index, level in enumerate(self.loops):
                if not level.enable or level.end != pc:
                    continue
                if self.counts[index] > 1:
                    self.counts[index] -= 1
                    next_pc = level.start
                    stepped = index
                    break
                self.counts[index] = level.trip

            # Stream step, then loads, which win over the step
            if stepped is not None:
                for slot_streams in self.streams:
                    for stream in slot_streams:
                        stream.step(stepped)
            for slot, slot_field in enumerate(fields):
                if slot_field is None or not slot_field.load:
                    continue
                if slot_field.load_stream >= self.live_streams:
                    continue
                descriptor = self.descriptors[slot][slot_field.load_desc]
                if descriptor is None:
                    raise UnwrittenData("%s descriptor %d is loaded but was never written"
                                        % (SLOTS[slot], slot_field.load_desc))
                self.streams[slot][slot_field.load_stream] = Stream(
                    descriptor.base, descriptor.attribute, descriptor.strides)

            # Status words
            if stop:
                words.append(status_word(KIND_DONE, ((bundles + 1) << 16) | pc))
            elif event:
                words.append(status_word(KIND_EVENT, (bundles << 16) | pc))
                events += 1

            # Line pops
            if stepped is not None:
                del window[:2 if crosses else 1]
            elif (next_pc >> 4) != line:
                del window[0]

            executed_ends.update(index for index, level in enumerate(self.loops) if level.end == pc)
            last_pc = pc
            bundles += 1
            pc = next_pc
            if stop:
                break

        if self.strict:
            issued = sum(len(port) for port in self.uops.values()) - issued_before
            self.check_nest(executed_ends, line_error, issued)
        if end_line_error:
            self.error_bits |= ERROR_END_LINE
            if self.strict:
                raise UndefinedProgram("an end bundle does not end in its end line")
        if line_error:
            self.error_bits |= ERROR_LINE_ORDER
            if self.strict and events:
                raise OrderNotFixed("bundle events ahead of a line-order error")
            done = (1 << 49) | ((bundles & 0xFFFFFFFF) << 16) | (last_pc if bundles else 0)
            words.append(status_word(KIND_DONE, done))

        self.check_semaphores(available, supplied, supplied_ahead, waits)

        # The done word of a line-order stop is written ahead of its error word
        if self.error_bits:
            words.append(status_word(KIND_ERROR, self.error_bits))
            self.error_bits = 0

        self.executed = bundles
        self.busy = True
        self.pending = words
        self.busy_bundles = bundles
        self.busy_reported = False
        self.programs.append({"start": start_pc, "bundles": bundles, "line_error": line_error,
                              "waits": sum(len(entries) for entries in waits), "words": list(words)})

    def check_nest(self, executed_ends, line_error, issued):
        def distance(first, second):
            return (second - first) & PC_MASK

        broken = []
        enabled = [index for index in range(LEVELS) if self.loops[index].enable]
        for inner in enabled:
            if inner not in executed_ends:
                broken.append("level %d never reaches its end bundle" % inner)
            for outer in enabled:
                if outer <= inner:
                    continue
                body_start = self.loops[outer].start
                start_offset = distance(body_start, self.loops[inner].start)
                end_offset = distance(body_start, self.loops[inner].end)
                if not start_offset <= end_offset <= distance(body_start, self.loops[outer].end):
                    broken.append("level %d lies outside level %d" % (inner, outer))

        # Such a program is only predictable up to its line-order stop, and only
        # when it issues no micro-op
        if broken and not (line_error and issued == 0):
            raise UndefinedProgram("; ".join(broken))

    def check_semaphores(self, available, supplied, supplied_ahead, waits):
        for sem in range(32):
            # Any timing may return every increment before any grant
            if self.sems[sem] + supplied[sem] > 255:
                if waits[sem] or self.strict:
                    raise Saturation(sem)
                self.error_bits |= ERROR_SATURATION
                available[sem] = 255

            # Slots that share a semaphore may take its counts in any order, so
            # every such wait must be covered before the first of them.
            if len({slot for _, slot in waits[sem]}) > 1:
                if self.sems[sem] + supplied_ahead[sem] < len(waits[sem]):
                    pc, slot = waits[sem][0]
                    raise Deadlock(pc, slot, sem)
        self.sems = available

    # ADDRESS UNITS

    def select(self, slot, index):
        if index >= self.live_streams:
            return 0, 0
        stream = self.streams[slot][index]
        return stream.address, stream.attribute

    def micro_op(self, slot, slot_field):
        address_a, attribute_a = self.select(slot, slot_field.stream_a)
        address_b, attribute_b = self.select(slot, slot_field.stream_b)
        if slot < 2:
            return (slot_field.op & 0xFFFF) | (address_a << 16) | (address_b << 56)
        return (slot_field.op | (attribute_a << 26) | (attribute_b << 37)
                | (address_a << 48) | (address_b << 88))


# CASE FILES

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def replay(case_dir, live_streams):
    model = SequencerModel(live_streams)
    for word in read_hex(os.path.join(case_dir, "cfg.hex")):
        flags = word >> 128
        model.flit(word & ((1 << 128) - 1), flags & 1, bool(flags & 2))
    model.finish()

    counts = read_hex(os.path.join(case_dir, "counts.hex"))
    names = ["exp_%s.hex" % slot for slot in SLOTS] + ["exp_sts.hex"]
    produced = [model.uops[slot] for slot in SLOTS] + [model.status]
    mismatches = 0
    for index, name in enumerate(names):
        expected = read_hex(os.path.join(case_dir, name))[:counts[index + 1]]
        if expected != produced[index]:
            mismatches += 1
            print("%s: %d words expected, model gives %d" % (name, len(expected), len(produced[index])))
    return mismatches


def main():
    parser = argparse.ArgumentParser(description="Replay a case through the reference model.")
    parser.add_argument("cases", nargs="+", help="case folders under tests/cases")
    parser.add_argument("--live-streams", type=int, default=4)
    arguments = parser.parse_args()
    failed = 0
    for case_dir in arguments.cases:
        mismatches = replay(case_dir, arguments.live_streams)
        print("%s: %s" % (case_dir, "matches" if mismatches == 0 else "differs"))
        failed += mismatches != 0
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# smu_model.py -- reference model of the string-match unit
# ============================================================================

import argparse
import sys

# ============================================================================
# Sizes and codes
# ============================================================================

REGISTERS   = 32
BEATS       = 8
BEAT_BYTES  = 256
LANE_BYTES  = 32
CLASSES     = 4
TABLE_BYTES = 17
NO_MATCH    = 0xFFFF

STORE    = 0
CLASSIFY = 1
MATCH    = 2
FIND     = 3

KIND_NAMES = ("STORE", "CLASSIFY", "MATCH", "FIND")

STATE_Q0 = 0x1


# ============================================================================
# Operation word
# ============================================================================

class Operation:

    def __init__(self, kind, register, first=0, count=BEATS - 1,
                 continue_scan=False, steps=(0, 1, 2, 3), delimit=False,
                 reserved=0):
        self.kind          = kind
        self.register      = register
        self.first         = first
        self.count         = count
        self.continue_scan = bool(continue_scan)
        self.steps         = tuple(steps)
        self.delimit       = bool(delimit)
        self.reserved      = reserved

    @classmethod
    def decode(cls, word):
        steps = tuple((word >> (14 + 2 * k)) & 0x3 for k in range(4))
        return cls(kind=word & 0x3,
                   register=(word >> 2) & 0x1F,
                   first=(word >> 7) & 0x7,
                   count=(word >> 10) & 0x7,
                   continue_scan=(word >> 13) & 0x1,
                   steps=steps,
                   delimit=(word >> 22) & 0x1,
                   reserved=word >> 23)

    def encode(self):
        word = self.kind & 0x3
        word |= (self.register & 0x1F) << 2
        word |= (self.first & 0x7) << 7
        word |= (self.count & 0x7) << 10
        word |= int(self.continue_scan) << 13
        for k, step in enumerate(self.steps):
            word |= (step & 0x3) << (14 + 2 * k)
        word |= int(self.delimit) << 22
        word |= (self.reserved & ((1 << 73) - 1)) << 23
        return word

    def beat_order(self):
        return [(self.first + i) % BEATS for i in range(self.count + 1)]

    def reads_table(self):
        return self.kind != STORE

    def __repr__(self):
        return ("%s v%d first=%d count=%d continue=%d steps=%s delimit=%d"
                % (KIND_NAMES[self.kind], self.register, self.first,
                   self.count, self.continue_scan, self.steps, self.delimit))


# ============================================================================
# Class table
# ============================================================================

class ClassTable:

    def __init__(self, table_bytes):
        if len(table_bytes) != TABLE_BYTES:
            raise ValueError("a class table has 17 bytes")
        self.table_bytes = bytes(table_bytes)

    @classmethod
    def from_ranges(cls, ranges, delimiter):
        """ranges[k] holds the two (lo, hi) pairs of class k."""
        table = bytearray(TABLE_BYTES)
        for k in range(CLASSES):
            for r in range(2):
                lo, hi = ranges[k][r]
                table[4 * k + 2 * r] = lo
                table[4 * k + 2 * r + 1] = hi
        table[16] = delimiter
        return cls(table)

    def low(self, k, r):
        return self.table_bytes[4 * k + 2 * r]

    def high(self, k, r):
        return self.table_bytes[4 * k + 2 * r + 1]

    @property
    def delimiter(self):
        return self.table_bytes[16]

    def in_class(self, value, k):
        return any(self.low(k, r) <= value <= self.high(k, r) for r in range(2))

    def class_bits(self, value):
        bits = 0
        for k in range(CLASSES):
            if self.in_class(value, k):
                bits |= 1 << k
        return bits


# ============================================================================
# Pattern scan
# ============================================================================

def scan_byte(state, value, table, steps, delimit):
    """Returns the state after one byte and whether the byte is a full match."""
    hits = [table.in_class(value, steps[k]) for k in range(4)]
    reset = delimit and value == table.delimiter
    full = bool(state & 0x8) and hits[3] and not reset
    if reset:
        return STATE_Q0, full
    after = STATE_Q0
    if (state & 0x1) and hits[0]:
        after |= 0x2
    if (state & 0x2) and hits[1]:
        after |= 0x4
    if (state & 0x4) and hits[2]:
        after |= 0x8
    return after, full


def scan_beat(state, data, table, steps, delimit):
    """Returns the MATCH result beat, the state after it and the first match byte."""
    result = bytearray(BEAT_BYTES)
    first = None
    for j, value in enumerate(data):
        state, full = scan_byte(state, value, table, steps, delimit)
        result[j] = state | (0x10 if full else 0)
        if full and first is None:
            first = j
    return bytes(result), state, first


def classify_beat(data, table):
    result = bytearray(BEAT_BYTES)
    for j, value in enumerate(data):
        bits = table.class_bits(value)
        if value == table.delimiter:
            bits |= 0x10
        result[j] = bits
    return bytes(result)


# ============================================================================
# Ring chain
# ============================================================================

class Ring:

    def __init__(self):
        self.reset()

    def reset(self):
        self.chain = [0] * TABLE_BYTES
        self.pending = None

    def shift(self, value):
        self.chain = [value & 0xFF] + self.chain[:-1]

    def update(self):
        self.pending = self.table()

    def clock(self, shift=False, value=0, update=False):
        # An update takes the chain as it stood before the edge.
        if update:
            self.update()
        if shift:
            self.shift(value)

    @property
    def ring_out(self):
        return self.chain[16]

    def table(self):
        return ClassTable(bytes(self.chain[16 - n] for n in range(TABLE_BYTES)))


def ring_sequence(table):
    """The bytes a master shifts in, T0 first."""
    return list(table.table_bytes)


# ============================================================================
# Unit
# ============================================================================

class Result:

    def __init__(self, beats, index):
        self.beats = beats
        self.index = index


class StringMatchUnit:

    def __init__(self):
        self.registers = [[bytes(BEAT_BYTES) for _ in range(BEATS)]
                          for _ in range(REGISTERS)]
        self.table = None
        self.running_state = STATE_Q0
        self.ring = Ring()

    def load(self, register, beat, data):
        if len(data) != BEAT_BYTES:
            raise ValueError("a beat has 256 bytes")
        self.registers[register][beat] = bytes(data)

    def load_register(self, register, data):
        for beat in range(BEATS):
            self.load(register, beat,
                      data[beat * BEAT_BYTES:(beat + 1) * BEAT_BYTES])

    def set_table(self, table):
        self.table = table

    def take_pending_table(self):
        if self.ring.pending is not None:
            self.table = self.ring.pending
            self.ring.pending = None

    def core_reset(self):
        self.running_state = STATE_Q0

    def execute(self, operation):
        if isinstance(operation, int):
            operation = Operation.decode(operation)
        if operation.reads_table() and self.table is None:
            raise RuntimeError("class table used before the first update")
        source = self.registers[operation.register]
        beats = []
        index = None

        if operation.kind == STORE:
            beats = [source[b] for b in operation.beat_order()]
            return Result(beats, None)

        if operation.kind == CLASSIFY:
            beats = [classify_beat(source[b], self.table)
                     for b in operation.beat_order()]
            return Result(beats, None)

        state = self.running_state if operation.continue_scan else STATE_Q0
        for b in operation.beat_order():
            result, state, first = scan_beat(state, source[b], self.table,
                                             operation.steps,
                                             operation.delimit)
            if operation.kind == MATCH:
                beats.append(result)
            if first is not None and index is None:
                index = BEAT_BYTES * b + first
        self.running_state = state
        return Result(beats, NO_MATCH if index is None else index)


# ============================================================================
# Hex formats
# ============================================================================

def beat_hex(data):
    """A beat as one $readmemh word, byte 0 in bits 7:0."""
    return bytes(reversed(data)).hex()


def beat_from_hex(text):
    return bytes(reversed(bytes.fromhex(text)))


# ============================================================================
# Self-test
# ============================================================================

def filled(filler, size=BEAT_BYTES * BEATS):
    return bytearray(filler * size)


def place(buffer, offset, text):
    buffer[offset:offset + len(text)] = text


def tern_table(delimiter=ord("\n")):
    return ClassTable.from_ranges(
        [[(ord("T"), ord("T")), (ord("t"), ord("t"))],
         [(ord("E"), ord("E")), (ord("e"), ord("e"))],
         [(ord("R"), ord("R")), (ord("r"), ord("r"))],
         [(ord("N"), ord("N")), (ord("n"), ord("n"))]],
        delimiter)


class SelfTest:

    def __init__(self):
        self.failures = 0
        self.checks = 0

    def expect(self, name, got, want):
        self.checks += 1
        if got != want:
            self.failures += 1
            print("FAIL %s: got %r, expected %r" % (name, got, want))

    def run(self):
        self.lane_boundary()
        self.beat_boundary()
        self.delimiter_reset()
        self.continue_across_operations()
        self.wrapped_range()
        self.empty_range()
        self.ring_chain()
        self.operation_word()
        print("%d passed, %d failed" % (self.checks - self.failures,
                                        self.failures))
        return self.failures == 0

    def lane_boundary(self):
        # "TERN" on bytes 30, 31 of lane 1 and bytes 0, 1 of lane 2
        unit = StringMatchUnit()
        unit.set_table(tern_table())
        data = filled(b".")
        place(data, 3 * BEAT_BYTES + 59, b"PATTERNS")
        unit.load_register(5, data)
        result = unit.execute(Operation(MATCH, 5, first=3, count=0))
        beat = result.beats[0]
        self.expect("lane boundary states", list(beat[58:68]),
                    [0x01, 0x01, 0x01, 0x03, 0x03, 0x05, 0x09, 0x11, 0x01,
                     0x01])
        self.expect("lane boundary index", result.index, 3 * 256 + 65)
        self.expect("lane boundary state after", unit.running_state, 0x01)

        classes = unit.execute(Operation(CLASSIFY, 5, first=3, count=0))
        self.expect("lane boundary classes", list(classes.beats[0][59:67]),
                    [0x00, 0x00, 0x01, 0x01, 0x02, 0x04, 0x08, 0x00])

    def beat_boundary(self):
        # "TERN" on bytes 254, 255 of beat 6 and bytes 0, 1 of beat 7
        unit = StringMatchUnit()
        unit.set_table(tern_table())
        data = filled(b".")
        place(data, 6 * BEAT_BYTES + 254, b"tErn")
        unit.load_register(9, data)
        result = unit.execute(Operation(MATCH, 9, first=6, count=1))
        self.expect("beat boundary tail", list(result.beats[0][252:256]),
                    [0x01, 0x01, 0x03, 0x05])
        self.expect("beat boundary head", list(result.beats[1][0:3]),
                    [0x09, 0x11, 0x01])
        self.expect("beat boundary index", result.index, 7 * 256 + 1)

        find = unit.execute(Operation(FIND, 9, first=6, count=1))
        self.expect("beat boundary find beats", find.beats, [])
        self.expect("beat boundary find index", find.index, 7 * 256 + 1)

        alone = unit.execute(Operation(MATCH, 9, first=7, count=0))
        self.expect("beat boundary split index", alone.index, NO_MATCH)

    def delimiter_reset(self):
        # The delimiter 'E' is in class 1, so only delimit tells them apart
        unit = StringMatchUnit()
        unit.set_table(tern_table(delimiter=ord("E")))
        data = filled(b".")
        place(data, 100, b"TERN")
        unit.load_register(0, data)

        plain = unit.execute(Operation(MATCH, 0, first=0, count=0))
        self.expect("delimit off states", list(plain.beats[0][100:104]),
                    [0x03, 0x05, 0x09, 0x11])
        self.expect("delimit off index", plain.index, 103)

        cut = unit.execute(Operation(MATCH, 0, first=0, count=0,
                                     delimit=True))
        self.expect("delimit on states", list(cut.beats[0][100:104]),
                    [0x03, 0x01, 0x01, 0x01])
        self.expect("delimit on index", cut.index, NO_MATCH)

        classes = unit.execute(Operation(CLASSIFY, 0, first=0, count=0))
        self.expect("delimiter bit", list(classes.beats[0][100:104]),
                    [0x01, 0x12, 0x04, 0x08])

        # A delimiter on the last step blocks the full match itself
        unit.set_table(tern_table(delimiter=ord("N")))
        last = unit.execute(Operation(MATCH, 0, first=0, count=0,
                                      delimit=True))
        self.expect("delimiter on last step", list(last.beats[0][100:104]),
                    [0x03, 0x05, 0x09, 0x01])
        self.expect("delimiter on last step index", last.index, NO_MATCH)

    def continue_across_operations(self):
        unit = StringMatchUnit()
        unit.set_table(tern_table())
        data = filled(b".")
        place(data, 253, b"TER")
        place(data, 256, b"N")
        unit.load_register(2, data)

        head = unit.execute(Operation(MATCH, 2, first=0, count=0))
        self.expect("continue head index", head.index, NO_MATCH)
        self.expect("continue head state", unit.running_state, 0x09)

        store = unit.execute(Operation(STORE, 2, first=1, count=0))
        self.expect("store keeps state", unit.running_state, 0x09)
        self.expect("store data", store.beats[0][0:2], b"N.")

        tail = unit.execute(Operation(MATCH, 2, first=1, count=0,
                                      continue_scan=True))
        self.expect("continue tail first byte", tail.beats[0][0], 0x11)
        self.expect("continue tail index", tail.index, 256)

        unit.execute(Operation(FIND, 2, first=0, count=0))
        fresh = unit.execute(Operation(FIND, 2, first=1, count=0))
        self.expect("find from q0", fresh.index, NO_MATCH)

        unit.execute(Operation(FIND, 2, first=0, count=0))
        unit.core_reset()
        after_reset = unit.execute(Operation(MATCH, 2, first=1, count=0,
                                             continue_scan=True))
        self.expect("reset clears state", after_reset.index, NO_MATCH)

    def wrapped_range(self):
        unit = StringMatchUnit()
        unit.set_table(tern_table())
        data = bytearray()
        for beat in range(BEATS):
            data += bytes([0x30 + beat]) * BEAT_BYTES
        place(data, 7 * BEAT_BYTES + 7, b"TERN")
        place(data, 0 * BEAT_BYTES + 0, b"TERN")
        unit.load_register(31, data)

        store = unit.execute(Operation(STORE, 31, first=6, count=3))
        self.expect("wrapped order", [beat[200] for beat in store.beats],
                    [0x36, 0x37, 0x30, 0x31])
        result = unit.execute(Operation(MATCH, 31, first=6, count=3))
        self.expect("wrapped index", result.index, 7 * 256 + 10)
        self.expect("wrapped beat 0 match", result.beats[2][3], 0x11)

    def empty_range(self):
        unit = StringMatchUnit()
        unit.set_table(ClassTable.from_ranges(
            [[(0x41, 0x40), (ord("a"), ord("z"))],
             [(0x00, 0xFF), (0x01, 0x00)],
             [(0x80, 0x80), (0x7F, 0x7F)],
             [(0xFF, 0x00), (0x01, 0x00)]],
            0x00))
        data = bytearray(BEAT_BYTES)
        place(data, 0, bytes([0x40, 0x41, 0x62, 0x7F, 0x80, 0xFF, 0x00]))
        unit.load(4, 0, data)
        result = unit.execute(Operation(CLASSIFY, 4, first=0, count=0))
        self.expect("empty ranges", list(result.beats[0][0:7]),
                    [0x02, 0x02, 0x03, 0x06, 0x06, 0x02, 0x12])

    def ring_chain(self):
        ring = Ring()
        table = tern_table()
        outputs = []
        for value in ring_sequence(table):
            ring.clock(shift=True, value=value)
            outputs.append(ring.ring_out)
        self.expect("ring out while filling", outputs, [0] * 16 + [ord("T")])
        ring.clock(update=True, shift=True, value=0x5A)
        self.expect("update takes the old chain", ring.pending.table_bytes,
                    table.table_bytes)
        self.expect("chain shifts on", ring.ring_out, ord("T"))
        ring.clock(shift=True, value=0x00)
        self.expect("ring out follows", ring.ring_out, ord("t"))

    def operation_word(self):
        operation = Operation(FIND, 17, first=6, count=3, continue_scan=True,
                              steps=(3, 2, 1, 0), delimit=True)
        word = operation.encode()
        self.expect("operation word", word, 0x46EF47)
        decoded = Operation.decode(word | (0x1234 << 40))
        self.expect("reserved bits ignored", decoded.beat_order(), [6, 7, 0, 1])


# ============================================================================
# Command line
# ============================================================================

def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true",
                        help="run the hand-worked cases")
    options = parser.parse_args(argv)
    if options.selftest:
        return 0 if SelfTest().run() else 1
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

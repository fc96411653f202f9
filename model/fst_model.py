#!/usr/bin/env python3
"""Batiste-FST reference model."""

import argparse
import random
import sys
from collections import deque
from dataclasses import dataclass, field

SAMPLES_PER_WORD = 8
TABLE_ENTRIES = 16
FRAGMENTS_PER_SECTOR = 8
FORMAT_WORDS = 8

# The model lets the dclk side catch up at once after every input record.
# These margins, in rclk cycles, mark the input whose outcome would depend on
# real crossing and drain times. Such input is refused, never guessed at.
# TIMEOUT's reset value of 1,024 dclk cycles is 487 rclk cycles at 37.5 MHz
# and 975 at 75 MHz.
SAFE_WAIT = 450
CERTAIN_WAIT = 1000
CROSSING = 16
DRAIN = 32


class ModelError(Exception):
    pass


# Arithmetic

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def lead(taps):
    return taps // 2 - 1


def phase_split(phase, reference):
    difference = signed(phase - reference, 10)
    return difference >> 5, difference & 31


def output_length(length, shift):
    return max(length - shift, 1)


def reciprocal(gain):
    clamped = max(gain, 256)
    return ((1 << 18) + clamped // 2) // clamped


RECIPROCAL = [reciprocal(gain) for gain in range(1024)]


def gain_factor(reference_gain, gain):
    return (max(reference_gain, 256) * RECIPROCAL[gain] + 128) >> 8


def saturate(value, symmetric=True):
    low = -127 if symmetric else -128
    return min(max(value, low), 127)


def full_scale(lanes, symmetric=True):
    """Tell whether an output word sets FULL_SCALE.

    lanes holds the eight samples of the word as it leaves, with the lanes at
    and above det_count at 0, and symmetric is the word's own range.
    """
    if symmetric and -128 in lanes:
        raise ModelError("a word of -127 .. 127 never holds -128")
    return any(sample in (127, saturate(-128, symmetric)) for sample in lanes)


def interpolate(samples, shift, fraction, factor, row, taps, symmetric=True):
    """Return the output samples of one fragment."""
    last = len(samples) - 1
    offset = shift - lead(taps)
    result = []
    for k in range(output_length(len(samples), shift)):
        acc = 0
        for t in range(taps):
            index = min(max(k + offset + t, 0), last)
            acc += row[t] * samples[index]
        rounded = (acc + 128) >> 8
        product = rounded * factor
        result.append(saturate((product + 512) >> 10, symmetric))
    return result


def unpack(word):
    return [signed(word >> (8 * lane), 8) for lane in range(SAMPLES_PER_WORD)]


def pack(samples):
    word = 0
    for lane, sample in enumerate(samples):
        word |= (sample & 0xFF) << (8 * lane)
    return word


def is_short(words, shift):
    """Tell whether a fragment yields fewer samples than one output word."""
    return output_length(SAMPLES_PER_WORD * words, shift) < SAMPLES_PER_WORD


def check_format(sectors):
    """Return the breaches of the format rule in a plan of sectors.

    Each sector is a list of fragment lengths in words, with a wedge between
    consecutive fragments. An empty list means that the plan keeps the rule.
    """
    problems = []
    position = 0
    last_wedge = None
    for index, fragments in enumerate(sectors):
        if not fragments or min(fragments) < 1:
            problems.append(f"sector {index} has an empty fragment")
            continue
        if sum(fragments) < FORMAT_WORDS:
            problems.append(f"sector {index} holds {sum(fragments)} words")
        for words in fragments[:-1]:
            position += words
            if last_wedge is not None and position - last_wedge < FORMAT_WORDS:
                problems.append(f"wedges at words {last_wedge} and {position} are closer "
                                f"than {FORMAT_WORDS} words")
            last_wedge = position
        position += fragments[-1]
    return problems


def behind(key, expected):
    difference = signed(key[0] - expected[0], 16)
    return difference < 0 or (difference == 0 and key[1] < expected[1])


# Event model

@dataclass(frozen=True)
class Sample:
    value: int
    frag_start: bool
    sector_start: bool
    sector: int
    abort: bool


@dataclass(frozen=True)
class SplitState:
    phase: int
    gain: int
    sector: int
    frag: int

    @property
    def key(self):
        return (self.sector, self.frag)


@dataclass
class Fragment:
    arrived: int
    words: list = field(default_factory=list)
    complete: bool = False
    wedge: bool = False
    abort: bool = False
    state: SplitState = None


class Stitcher:
    """Output stream of the block for a sequence of input events."""

    def __init__(self, taps=4):
        if not 3 <= taps <= 6:
            raise ModelError(f"TAPS = {taps} is outside 3 .. 6")
        self.taps = taps
        self.coef = [[256 if t == lead(taps) else 0 for t in range(taps)]
                     for _ in range(32)]
        self.now = 0
        self.symmetric = True
        self.full_scale = False
        self.armed = False
        self.start_sector = 0
        self.output = []
        self.drops = []
        self.fragments_done = 0
        self.drained_at = 0
        self._clear()

    def _clear(self):
        self.expected = (self.start_sector, 0)
        self.table = {}
        self.current = None
        self.queue = deque()
        self.capturing = None
        self.reference = None
        self.stopped = False
        self.wait_since = None
        self.freed = deque()

    # Inputs

    def write_coef(self, row, tap, value):
        if tap < self.taps:
            self.coef[row][tap] = signed(value, 10)

    def start(self, sector):
        if any(fragment.state is not None for fragment in self.queue):
            raise ModelError(f"cycle {self.now}: flush during a released fragment")
        if self.now < self.drained_at:
            raise ModelError(f"cycle {self.now}: flush before the stream has "
                             f"drained (cycle {self.drained_at})")
        self.start_sector = sector & 0xFFFF
        self._clear()
        self.armed = True

    def write_format(self, value):
        """Write FORMAT. Only a drained stream takes it at a known sample."""
        if any(fragment.state is not None for fragment in self.queue):
            raise ModelError(f"cycle {self.now}: FORMAT write during a released fragment")
        if self.now < self.drained_at:
            raise ModelError(f"cycle {self.now}: FORMAT write before the stream has "
                             f"drained (cycle {self.drained_at})")
        self.symmetric = bool(value & 1)

    def word(self, data, first, last, wedge, lost=False):
        """Take one fe_* word. A lost word found its bank full."""
        self._watch()
        fragment = self.capturing
        if not self.armed or (fragment is None and not first):
            self.now += 1
            return
        if first:
            if fragment is not None:
                raise ModelError(f"cycle {self.now}: fe_first inside a fragment")
            fragment = Fragment(arrived=self.now)
            self.capturing = fragment
            self.queue.append(fragment)

        # Drop this and every later word after an overflow
        if lost:
            if not fragment.words:
                raise ModelError(f"cycle {self.now}: first word of a fragment lost")
            fragment.abort = True
        if not fragment.abort:
            fragment.words.append(unpack(data))

        if last:
            fragment.complete = True
            fragment.wedge = bool(wedge)
            self.capturing = None
        self._settle()
        self.now += 1

    def split(self, phase, gain, sector, frag):
        self._watch()
        state = SplitState(phase & 0x3FF, gain & 0x3FF, sector & 0xFFFF, frag & 7)
        key = state.key

        # Drop duplicates, stale keys and overflow of the table
        reason = None
        if key in self.table or (key == self.expected and self.current is not None):
            reason = "duplicate"
        elif behind(key, self.expected):
            reason = "behind"
        elif len(self.table) >= TABLE_ENTRIES:
            reason = "full"
        elif len(self.table) + self._recently_freed() >= TABLE_ENTRIES:
            raise ModelError(f"cycle {self.now}: table fill depends on timing")

        if reason:
            self.drops.append((key, reason))
        else:
            self.table[key] = state
        self._settle()
        self.now += 1

    def idle(self, cycles):
        self.now += cycles
        self._watch()

    def finish(self):
        if any(fragment.state is not None for fragment in self.queue):
            raise ModelError("input ends inside a released fragment")

    # dclk side

    def _recently_freed(self):
        while self.freed and self.now - self.freed[0] >= CROSSING:
            self.freed.popleft()
        return len(self.freed)

    def _watch(self):
        if self.wait_since is not None and self.now - self.wait_since > CERTAIN_WAIT:
            self.stopped = True

    def _settle(self):
        while not self.stopped:
            # Release the expected key
            if self.current is None and self.expected in self.table:
                self.current = self.table.pop(self.expected)
                self.freed.append(self.now)

            # Pair it with the next fragment record
            if not self.queue:
                return
            head = self.queue[0]
            if head.state is None:
                if self.current is None:
                    if self.wait_since is None:
                        self.wait_since = self.now
                    return
                if self.wait_since is not None and self.now - self.wait_since > SAFE_WAIT:
                    raise ModelError(f"cycle {self.now}: TIMEOUT may have fired")
                head.state = self.current
                self.wait_since = None
            if not head.complete:
                return

            # Join, then move the expected key
            self.queue.popleft()
            self._emit(head)
            sector, frag = self.expected
            if head.wedge:
                if frag + 1 >= FRAGMENTS_PER_SECTOR:
                    raise ModelError(f"sector {sector:#06x} has over eight fragments")
                self.expected = (sector, frag + 1)
            else:
                self.expected = ((sector + 1) & 0xFFFF, 0)
            self.current = None

            # Purge entries now behind
            for key in [key for key in self.table if behind(key, self.expected)]:
                del self.table[key]
                self.drops.append((key, "purged"))
                self.freed.append(self.now)

    def _emit(self, fragment):
        state = fragment.state
        if state.frag == 0:
            self.reference = state
        shift, fraction = phase_split(state.phase, self.reference.phase)
        factor = gain_factor(self.reference.gain, state.gain)
        samples = [sample for word in fragment.words for sample in word]
        values = interpolate(samples, shift, fraction, factor,
                             self.coef[fraction], self.taps, self.symmetric)

        # Every sample leaves in a word of this fragment's range
        if full_scale(values, self.symmetric):
            self.full_scale = True
        for k, value in enumerate(values):
            self.output.append(Sample(
                value=value,
                frag_start=k == 0,
                sector_start=k == 0 and state.frag == 0,
                sector=state.sector,
                abort=fragment.abort and k == len(values) - 1))
        self.fragments_done += 1
        self.drained_at = max(self.drained_at, self.now + DRAIN) + 2 * len(fragment.words)

    # Vector records

    def apply(self, record):
        kind, fields = record
        if kind == COEF:
            self.write_coef(fields["row"], fields["tap"], fields["value"])
        elif kind == START:
            self.start(fields["sector"])
        elif kind == WORD:
            self.word(fields["data"], fields["first"], fields["last"], fields["wedge"])
        elif kind == SPLIT:
            self.split(fields["phase"], fields["gain"], fields["sector"], fields["frag"])
        elif kind == IDLE:
            self.idle(fields["cycles"])
        elif kind == FORMAT:
            self.write_format(fields["symmetric"])
        else:
            raise ModelError(f"record type {kind:#04x} is not an input")


# Vector file format

END, COEF, START, WORD, SPLIT, IDLE, EXPECT, FORMAT = range(8)

LAYOUT = {
    END: (),
    COEF: (("value", 0, 10), ("row", 16, 5), ("tap", 24, 3)),
    START: (("sector", 0, 16),),
    WORD: (("data", 0, 64), ("first", 64, 1), ("last", 65, 1), ("wedge", 66, 1)),
    SPLIT: (("phase", 0, 10), ("gain", 10, 10), ("sector", 20, 16), ("frag", 36, 3)),
    IDLE: (("cycles", 0, 16),),
    EXPECT: (("value", 0, 8), ("frag_start", 8, 1), ("sector_start", 9, 1),
             ("sector", 10, 16), ("abort", 26, 1)),
    FORMAT: (("symmetric", 0, 1),),
}


def encode(kind, **fields):
    names = {name for name, _, _ in LAYOUT[kind]}
    if set(fields) - names:
        raise ModelError(f"unknown fields {sorted(set(fields) - names)}")
    value = kind << 120
    for name, low, width in LAYOUT[kind]:
        value |= (int(fields.get(name, 0)) & ((1 << width) - 1)) << low
    return f"{value:032x}"


def decode(text):
    value = int(text, 16)
    kind = value >> 120
    if kind not in LAYOUT:
        raise ModelError(f"unknown record type {kind:#04x}")
    fields = {name: (value >> low) & ((1 << width) - 1)
              for name, low, width in LAYOUT[kind]}
    return kind, fields


def expect_record(sample):
    return encode(EXPECT, value=sample.value, frag_start=sample.frag_start,
                  sector_start=sample.sector_start, sector=sample.sector,
                  abort=sample.abort)


def read_vectors(path):
    records = []
    with open(path, encoding="ascii") as handle:
        for line_number, line in enumerate(handle, 1):
            text = line.split("//")[0].strip()
            if not text:
                continue
            if len(text) != 32:
                raise ModelError(f"{path}:{line_number}: record is not 32 hex digits")
            record = decode(text)
            if record[0] == END:
                return records
            records.append(record)
    raise ModelError(f"{path}: no END record")


def run(records, taps):
    """Apply the input records and return the model and, for each input
    record, the samples that it completed."""
    model = Stitcher(taps)
    trace = []
    for record in records:
        if record[0] == EXPECT:
            continue
        before = len(model.output)
        model.apply(record)
        trace.append((record, model.output[before:]))
    model.finish()
    return model, trace


# Command line

def print_stream(path, taps):
    records = read_vectors(path)
    model, _ = run(records, taps)
    print(f"{'index':>6} {'value':>6} {'sector':>6}  flags")
    for index, sample in enumerate(model.output):
        flags = " ".join(flag for flag, on in (("F", sample.frag_start),
                                               ("S", sample.sector_start),
                                               ("A", sample.abort)) if on)
        print(f"{index:6d} {sample.value:6d} 0x{sample.sector:04x}  {flags}")
    print(f"{len(model.output)} samples in {model.fragments_done} fragments, "
          f"{len(model.drops)} split states dropped, "
          f"FULL_SCALE {'set' if model.full_scale else 'clear'}")

    # Compare with the file's own EXPECT records
    expected = [fields for kind, fields in records if kind == EXPECT]
    if not expected:
        return 0
    produced = [decode(expect_record(sample))[1] for sample in model.output]
    for index, (want, got) in enumerate(zip(expected, produced)):
        if want != got:
            print(f"EXPECT record {index} differs: file {want}, model {got}")
            return 1
    if len(expected) != len(produced):
        print(f"file has {len(expected)} EXPECT records, model gives {len(produced)}")
        return 1
    print(f"all {len(expected)} EXPECT records of the file agree")
    return 0


def self_test():
    results = {"passed": 0, "failed": 0}

    def check(name, got, want):
        ok = got == want
        results["passed" if ok else "failed"] += 1
        print(f"{'ok  ' if ok else 'FAIL'} {name}" + ("" if ok else f": got {got}, want {want}"))

    def identity(taps):
        return [256 if t == lead(taps) else 0 for t in range(taps)]

    def word_of(samples):
        return pack(samples)

    # Reciprocal table
    print("reciprocal table and gain factor")
    check("R(256) = 1024", RECIPROCAL[256], 1024)
    check("R(1023) = 256", RECIPROCAL[1023], 256)
    check("R(512) = 512", RECIPROCAL[512], 512)
    check("R(300) = 874", RECIPROCAL[300], 874)
    check("R(g < 256) = R(256)", {RECIPROCAL[g] for g in range(256)}, {1024})
    check("table has 1024 entries", len(RECIPROCAL), 1024)
    check("table fits 11 bits", max(RECIPROCAL) < 2048 and min(RECIPROCAL) >= 256, True)
    check("K(300, 300) = 1024", gain_factor(300, 300), 1024)
    check("K(256, 1023) = 256", gain_factor(256, 1023), 256)
    check("K(1023, 256) = 4092", gain_factor(1023, 256), 4092)
    check("K(100, 100) = 1024", gain_factor(100, 100), 1024)
    check("K fits 12 bits", max(gain_factor(a, b) for a in range(1024)
                                for b in (0, 256, 257, 1023)) < 4096, True)

    # Phase difference
    print("phase difference")
    check("d = 0", phase_split(700, 700), (0, 0))
    check("d = -1", phase_split(0, 1), (-1, 31))
    check("d = +32 across the wrap", phase_split(8, 1000), (1, 0))
    check("d = -512", phase_split(512, 0), (-16, 0))
    check("d = +511", phase_split(511, 0), (15, 31))
    check("d = -96 + 5", phase_split(1024 - 91, 0), (-3, 5))
    check("LEAD for TAPS 3..6", [lead(taps) for taps in range(3, 7)], [0, 1, 1, 2])

    # Shift and clamp
    print("shift, clamp and output length")
    ramp = list(range(10, 26))
    for taps in range(3, 7):
        check(f"TAPS {taps}: shift -3 repeats sample 0",
              interpolate(ramp, -3, 0, 1024, identity(taps), taps),
              [10, 10, 10] + ramp)
        check(f"TAPS {taps}: shift +5 drops five samples",
              interpolate(ramp, 5, 0, 1024, identity(taps), taps), ramp[5:])
    last_tap = [0, 0, 0, 256]
    check("last tap clamps at the fragment end",
          interpolate(ramp, 0, 0, 1024, last_tap, 4), ramp[2:] + [25, 25])
    first_tap = [256, 0, 0, 0]
    check("first tap clamps at the fragment start",
          interpolate(ramp, 0, 0, 1024, first_tap, 4), [10] + ramp[:-1])
    eight = list(range(-4, 4))
    check("one word, shift 15, gives one sample",
          interpolate(eight, 15, 31, 1024, [64, 64, 64, 64], 4), [3])
    check("one word, shift 7, gives one sample",
          interpolate(eight, 7, 0, 1024, identity(4), 4), [3])
    check("one word, shift 6, gives two samples",
          interpolate(eight, 6, 0, 1024, identity(4), 4), [2, 3])
    check("M = max(N - s, 1)", [output_length(8, s) for s in (-16, 0, 7, 8, 15)],
          [24, 8, 1, 1, 1])

    # Interpolation and rounding
    print("interpolation, rounding and saturation")
    check("half-way tap pair", interpolate([10, 20], 0, 16, 1024, [0, 128, 128, 0], 4),
          [15, 20])
    check("acc -128 rounds to 0", interpolate([-1], 0, 0, 1024, [0, 128, 0, 0], 4), [0])
    check("acc +128 rounds to 1", interpolate([1], 0, 0, 1024, [0, 128, 0, 0], 4), [1])
    check("acc -129 rounds to -1", interpolate([-1], 0, 0, 1024, [0, 129, 0, 0], 4), [-1])
    check("w +512 rounds to 1", interpolate([1], 0, 0, 512, identity(4), 4), [1])
    check("w +511 rounds to 0", interpolate([1], 0, 0, 511, identity(4), 4), [0])
    check("w -512 rounds to 0", interpolate([-1], 0, 0, 512, identity(4), 4), [0])
    check("w -513 rounds to -1", interpolate([-1], 0, 0, 513, identity(4), 4), [-1])
    check("gain 4092 saturates at +127",
          interpolate([127, 40], 0, 0, 4092, identity(4), 4), [127, 127])
    check("gain 4092 saturates at -127",
          interpolate([-128, -40], 0, 0, 4092, identity(4), 4), [-127, -127])
    check("gain 4092 saturates at -128 with FORMAT 0",
          interpolate([-128, -40], 0, 0, 4092, identity(4), 4, False), [-128, -128])
    check("gain 4092 saturates at +127 with FORMAT 0",
          interpolate([127, 40], 0, 0, 4092, identity(4), 4, False), [127, 127])
    check("taps sum saturates at +127",
          interpolate([100] * 8, 0, 0, 1024, [511] * 4, 4), [127] * 8)
    check("-128 and -127 at unity gain",
          interpolate([-128, -127, 127], 0, 0, 1024, identity(4), 4), [-127, -127, 127])
    check("-128 and -127 at unity gain with FORMAT 0",
          interpolate([-128, -127, 127], 0, 0, 1024, identity(4), 4, False), [-128, -127, 127])
    check("w = -131,072 lands on -128",
          [saturate((-257 * 512 + 512) >> 10, symmetric) for symmetric in (True, False)],
          [-127, -128])
    check("saturation bounds", [saturate(v, symmetric) for symmetric in (True, False)
                                for v in (-6138, -129, -128, -127, 127, 128, 6138)],
          [-127, -127, -127, -127, 127, 127, 127, -128, -128, -128, -127, 127, 127, 127])
    check("gain 256 is a quarter", interpolate([100, -100], 0, 0, 256, identity(4), 4),
          [25, -25])

    # Worst-case widths
    for taps in range(3, 7):
        peak = taps * 512 * 128
        check(f"TAPS {taps}: |acc| fits 20 bits", peak < 1 << 19, True)
        check(f"TAPS {taps}: |v| fits 12 bits", ((peak + 128) >> 8) < 1 << 11, True)
        check(f"TAPS {taps}: |w| fits 24 bits", ((peak + 128) >> 8) * 4092 < 1 << 23, True)

    # Event model procedures
    def fragment(model, words, wedge):
        for index, samples in enumerate(words):
            model.word(word_of(samples), index == 0, index == len(words) - 1, wedge)

    def flat(samples):
        return [(s.value, s.frag_start, s.sector_start, s.sector, s.abort) for s in samples]

    block = [list(range(8 * n, 8 * n + 8)) for n in range(3)]

    # In-order sector with a shift
    print("release order")
    model = Stitcher(4)
    model.start(0x0100)
    model.split(100, 512, 0x0100, 0)
    fragment(model, block[:1], True)
    model.split(100 + 64, 512, 0x0100, 1)
    fragment(model, block[1:3], False)
    check("reference fragment passes unchanged", [s.value for s in model.output[:8]],
          block[0])
    check("shift 2 drops two samples", [s.value for s in model.output[8:]],
          block[1][2:] + block[2])
    check("fragment and sector flags", flat(model.output)[7:9],
          [(7, False, False, 0x0100, False), (10, True, False, 0x0100, False)])
    check("key moves to the next sector", model.expected, (0x0101, 0))

    # Out-of-order split states
    model = Stitcher(4)
    model.start(7)
    model.split(0, 512, 7, 2)
    model.split(32 * 1023, 512, 7, 1)
    fragment(model, [block[0]], True)
    check("fragment waits for its own split state", model.output, [])
    model.split(0, 512, 7, 0)
    check("release after the late split state", len(model.output), 8)
    fragment(model, [block[1]], True)
    fragment(model, [block[2]], False)
    check("out-of-order states release in key order",
          [s.value for s in model.output[8:]], [8] + block[1] + block[2])
    check("sector start only at fragment 0",
          [i for i, s in enumerate(model.output) if s.sector_start], [0])

    # Duplicates, stale keys and purge
    model = Stitcher(4)
    model.start(0xFFFF)
    model.split(0, 512, 0xFFFF, 0)
    model.split(64, 512, 0xFFFF, 1)
    model.split(0, 512, 0xFFFF, 1)
    model.split(0, 512, 0xFFFF, 6)
    model.split(0, 300, 0x0000, 0)
    fragment(model, [block[0]], True)
    model.split(0, 512, 0xFFFF, 1)
    fragment(model, [block[1]], False)
    check("first of two split states is used", [s.value for s in model.output[8:]],
          block[1][2:])
    model.split(0, 512, 0xFFF0, 3)
    model.split(0, 512, 0xFFFF, 1)
    fragment(model, [block[2]], False)
    check("sector wraps to 0", model.output[-1].sector, 0)
    check("new reference gain", model.output[-1].value, block[2][-1])
    check("drops", model.drops, [((0xFFFF, 1), "duplicate"), ((0xFFFF, 1), "duplicate"),
                                 ((0xFFFF, 6), "purged"), ((0xFFF0, 3), "behind"),
                                 ((0xFFFF, 1), "behind")])

    # Full table
    model = Stitcher(4)
    model.start(3)
    future = [(3, f) for f in range(1, 8)] + [(4, f) for f in range(8)] + [(5, 0)]
    for key in future:
        model.split(0, 512, *key)
    model.split(0, 512, 3, 0)
    fragment(model, [block[0]], False)
    check("table full drops the expected key", (model.drops, model.output),
          ([((3, 0), "full")], []))
    model.idle(CERTAIN_WAIT + 1)
    model.split(0, 512, 5, 1)
    check("reader stops after TIMEOUT", model.stopped, True)
    model.start(9)
    model.split(0, 512, 9, 0)
    fragment(model, [block[1]], False)
    check("flush clears table and timeout", [s.value for s in model.output], block[1])

    # Timing checks
    model = Stitcher(4)
    model.start(1)
    fragment(model, [block[0]], False)
    model.idle(SAFE_WAIT + 10)
    try:
        model.split(0, 512, 1, 0)
        refused = False
    except ModelError:
        refused = True
    check("late split state near TIMEOUT is refused", refused, True)
    model = Stitcher(4)
    model.start(1)
    model.split(0, 512, 1, 0)
    model.word(word_of(block[0]), True, False, False)
    try:
        model.start(2)
        refused = False
    except ModelError:
        refused = True
    check("flush inside a released fragment is refused", refused, True)

    # Capture arming and overflow
    model = Stitcher(4)
    model.split(0, 512, 0, 0)
    fragment(model, [block[0]], False)
    check("words before START are ignored", model.output, [])
    model.start(0)
    model.word(word_of(block[1]), False, True, False)
    model.split(0, 512, 0, 0)
    model.word(word_of(block[1]), True, False, False)
    model.word(word_of(block[2]), False, False, False, lost=True)
    model.word(word_of(block[0]), False, True, False)
    check("lost word ends the fragment with abort", flat(model.output)[-2:],
          [(14, False, False, 0, False), (15, False, False, 0, True)])


    # FORMAT register
    print("FORMAT register")
    low = [-128] * 8
    model = Stitcher(4)
    check("FORMAT resets to symmetric", model.symmetric, True)
    model.start(2)
    model.split(0, 512, 2, 0)
    fragment(model, [low], False)
    model.idle(DRAIN + 20)
    model.apply((FORMAT, {"symmetric": 0}))
    model.split(0, 512, 3, 0)
    fragment(model, [low], False)
    model.idle(DRAIN + 20)
    model.write_format(3)
    model.split(0, 512, 4, 0)
    fragment(model, [low], False)
    check("each fragment takes the FORMAT of its release",
          [s.value for s in model.output], [-127] * 8 + [-128] * 8 + [-127] * 8)
    model.split(0, 512, 5, 0)
    model.word(word_of(low), True, False, False)
    try:
        model.write_format(0)
        refused = False
    except ModelError:
        refused = True
    check("FORMAT write inside a released fragment is refused", refused, True)

    # FULL_SCALE, one row of the interface's table at a time
    print("FULL_SCALE")

    def lane_word(lane, value):
        return [value if j == lane else 0 for j in range(SAMPLES_PER_WORD)]

    for symmetric, name in ((True, "-127 .. 127"), (False, "-128 .. 127")):
        check(f"+127 sets in {name}, every lane",
              [full_scale(lane_word(j, 127), symmetric) for j in range(8)], [True] * 8)
        check(f"any other value sets nothing in {name}",
              any(full_scale([value] * 8, symmetric) for value in range(-126, 127)), False)
    check("-127 sets in -127 .. 127, every lane",
          [full_scale(lane_word(j, -127), True) for j in range(8)], [True] * 8)
    check("-127 does not set in -128 .. 127",
          [full_scale(lane_word(j, -127), False) for j in range(8)], [False] * 8)
    check("-128 sets in -128 .. 127, every lane",
          [full_scale(lane_word(j, -128), False) for j in range(8)], [True] * 8)
    try:
        full_scale(lane_word(3, -128), True)
        refused = False
    except ModelError:
        refused = True
    check("-128 is never sent in -127 .. 127", (refused, min(saturate(v) for v in range(-6138, 0))),
          (True, -127))
    check("a partial word's zero lanes set nothing", full_scale([5, -9, 0, 0, 0, 0, 0, 0]), False)

    # The stream sets the bit from the samples in their fragment's range
    near = [[-127, 126, -126, 0, 1, -1, 100, -100]]
    model = Stitcher(4)
    model.apply((FORMAT, {"symmetric": 0}))
    model.start(6)
    model.split(0, 512, 6, 0)
    fragment(model, near, False)
    check("-127 at FORMAT 0 leaves FULL_SCALE clear", model.full_scale, False)
    model.split(0, 512, 7, 0)
    fragment(model, [[-128] + [0] * 7], False)
    check("-128 at FORMAT 0 sets FULL_SCALE", model.full_scale, True)
    model = Stitcher(4)
    model.start(6)
    model.split(0, 512, 6, 0)
    fragment(model, [[-128, -40, 0, 0, 0, 0, 0, 0]], False)
    check("-128 in, -127 out at FORMAT 1 sets FULL_SCALE", (model.full_scale, model.output[0].value),
          (True, -127))

    # Format rule
    print("format rule")
    check("one word, shift 1, is short", is_short(1, 1), True)
    check("one word, shift 0, is not short", is_short(1, 0), False)
    check("one word, shift -16, is not short", is_short(1, -16), False)
    check("two words, shift 8, give a full word", is_short(2, 8), False)
    check("two words, shift 9, are short", is_short(2, 9), True)
    check("three words are never short", any(is_short(3, s) for s in range(-16, 16)), False)
    limit = FORMAT_WORDS
    check("sector at the limit keeps the rule", check_format([[limit]]), [])
    check("sector a word short breaks it", len(check_format([[limit - 1]])), 1)
    check("wedges at the limit across sector boundaries",
          check_format([[1, limit - 1], [1, limit - 1], [limit - 1, 1]]), [])
    check("wedges a word too close across a sector boundary",
          len(check_format([[2, limit - 2], [1, limit - 1]])), 1)
    check("two short fragments in a row break it",
          len(check_format([[limit, 1, 1, limit]])), 2)
    check("short end of sector, short start of the next",
          len(check_format([[limit - 1, 1], [1, limit - 1]])), 1)

    # Derivation of the rule, on random plans with worst-case shifts
    rng = random.Random(5)
    worst_rate = None
    most_fragments = 0
    adjacent_short = 0
    for _ in range(4000):
        sectors = []
        while len(sectors) < 4:
            fragments = [rng.randint(1, limit + 1) for _ in range(rng.randint(1, 3))]
            if not check_format(sectors + [fragments]):
                sectors.append(fragments)
        lengths = []
        shorts = []
        for fragments in sectors:
            for f, words in enumerate(fragments):
                shift = 0 if f == 0 else rng.choice((-16, 1, 7, 9, 12, 15, 15))
                lengths.append(output_length(SAMPLES_PER_WORD * words, shift))
                shorts.append(f > 0 and is_short(words, shift))
        adjacent_short += any(a and b for a, b in zip(shorts, shorts[1:]))
        rate = sum(lengths) / len(lengths)
        worst_rate = rate if worst_rate is None else min(worst_rate, rate)
        for start in range(SAMPLES_PER_WORD):
            edges = [start]
            for length in lengths:
                edges.append(edges[-1] + length)
            for word in range(edges[-1] // SAMPLES_PER_WORD + 1):
                low, high = SAMPLES_PER_WORD * word, SAMPLES_PER_WORD * (word + 1)
                count = sum(1 for a, b in zip(edges, edges[1:]) if a < high and b > low)
                most_fragments = max(most_fragments, count)
    check("no two short fragments in a row", adjacent_short, 0)
    check("at most three fragments in an output word", most_fragments, 3)

    # The bound 8L - 15k in k + 1 fragments, over the shortest sector for k wedges
    bound = min((8 * max(limit, limit * (k - 1) + 2) - 15 * k) / (k + 1) for k in range(1, 8))
    check(f"at least {bound:.1f} samples a fragment", worst_rate >= bound, True)

    # Record format
    print("record format")
    text = encode(SPLIT, phase=1023, gain=5, sector=0xBEEF, frag=6)
    check("SPLIT record", text, "04000000000000000000006beef017ff")
    check("SPLIT round trip", decode(text),
          (SPLIT, {"phase": 1023, "gain": 5, "sector": 0xBEEF, "frag": 6}))
    check("WORD flags", encode(WORD, data=1, first=1, last=1, wedge=1),
          "03000000000000070000000000000001")
    check("EXPECT of -1", expect_record(Sample(-1, True, True, 0x1234, True)),
          "0600000000000000000000000448d3ff")
    check("FORMAT record", encode(FORMAT, symmetric=1), "07000000000000000000000000000001")
    check("FORMAT round trip", decode(encode(FORMAT, symmetric=0)), (FORMAT, {"symmetric": 0}))

    print(f"{results['passed']} passed, {results['failed']} failed")
    return 1 if results["failed"] else 0


def main():
    parser = argparse.ArgumentParser(description="Batiste-FST reference model")
    parser.add_argument("vectors", nargs="?", help="vector file to run")
    parser.add_argument("--taps", type=int, default=5, help="taps per lane (3 to 6)")
    parser.add_argument("--self-test", action="store_true", help="run the self-test")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.vectors:
        parser.error("give a vector file or --self-test")
    try:
        return print_stream(args.vectors, args.taps)
    except ModelError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())

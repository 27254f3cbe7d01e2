#!/usr/bin/env python3
"""Writes every test input and expected result in tests/cases/ from the reference model."""

import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import mda_model as mm  # noqa: E402

MASK32 = mm.MASK32

# Fault kinds, as tb/mda_tb.sv reads them
NO_FAULT = 0
EARLY_LAST = 1
MISSING_LAST = 2
BAD_LOOK = 3
RESET_AT = 4

# Look patterns
SCENE = 0
CONSTANT = 1
COMB = 2
COMB_TAIL = 3
BLOB = 4
STEP = 5

# Patch options
ARM_LATE = 1
GAPS = 2


# Synthetic scene, mirrored by the testbench's sample function

def lcg(value):
    return (value * 1664525 + 1013904223) & MASK32


def scatterers(seed, line):
    state = (seed ^ ((line * 0x9E3779B9) & MASK32)) & MASK32
    points = []
    for _ in range(6):
        state = lcg(state)
        position = 40960 + ((state >> 8) % 440320)
        state = lcg(state)
        amplitude = 4000 + ((state >> 8) % 12000)
        state = lcg(state)
        width = 1536 + ((state >> 8) % 6144)
        points.append((position, amplitude, width))
    return points


def noise(seed, look, line, azimuth):
    value = (azimuth * 0x9E3779B1 + look * 0x85EBCA77 + line * 0xC2B2AE3D + seed) & MASK32
    value ^= value >> 15
    value = (value * 0x2C1B3C6D) & MASK32
    value ^= value >> 12
    value = (value * 0x297A2D39) & MASK32
    value ^= value >> 15
    return value


def look_line(kind, parameter, seed, look, line):
    """I and Q of one look line, as two lists of 512 signed values."""
    in_phase = []
    quadrature = []
    points = scatterers(seed, line) if kind == SCENE else []
    for azimuth in range(mm.BINS):
        if kind == SCENE:
            amplitude = 500
            for position, height, width in points:
                distance = abs(azimuth * 1024 - parameter - position)
                if distance < width:
                    amplitude += height * (width - distance) // width
            amplitude = min(amplitude, 32767)
            hashed = noise(seed, look, line, azimuth)
            i_value = -amplitude if (hashed >> 16) & 1 else amplitude
            q_value = (hashed & 0x7FF) - 1024
        elif kind == BLOB:
            distance = abs(azimuth * 1024 - parameter)
            amplitude = 500 + (20000 * (24576 - distance) // 24576 if distance < 24576 else 0)
            hashed = noise(seed, look, line, azimuth)
            i_value = amplitude
            q_value = (hashed & 0x7FF) - 1024
        elif kind == CONSTANT:
            i_value = q_value = parameter
        elif kind == COMB:
            i_value = q_value = parameter if azimuth % 2 == 0 else 0
        elif kind == STEP:
            i_value = q_value = parameter & 0xFFFF if azimuth < parameter >> 16 else 0
        else:
            i_value = q_value = parameter if azimuth % 2 == 0 or azimuth >= 500 else 0
        in_phase.append(i_value)
        quadrature.append(q_value)
    return in_phase, quadrature


def patch_samples(definition):
    setting = mm.Settings(definition["setting"])
    looks = setting.looks
    data = []
    for line in range(2):
        for look in range(looks):
            kind, parameter = definition["looks"][look]
            in_phase, quadrature = look_line(kind, parameter, definition["seed"], look, line)
            data += [((i & 0xFFFF) << 16) | (q & 0xFFFF) for i, q in zip(in_phase, quadrature)]
    data = np.array(data, dtype=np.uint32)
    side = mm.patch_sides(looks).copy()
    fault, position = definition["fault"]
    if fault == EARLY_LAST:
        side[position] |= 0x10
    elif fault == MISSING_LAST:
        side[position] &= 0xEF
    elif fault == BAD_LOOK:
        side[position] = (side[position] & 0xF8) | 7
    return data, side


# Pseudo-inverse for a quadratic-through-quartic fit of the pair shifts

def pseudo_inverse(looks):
    pairs = looks - 1
    centre = np.array([(j - (pairs - 1) / 2) / max(1, (pairs - 1) / 2) for j in range(pairs)])
    design = np.stack([2 * np.ones(pairs), 6 * centre, 12 * centre ** 2], axis=1)
    inverse = np.linalg.pinv(design)
    matrix = [0] * 24
    for row in range(3):
        for pair in range(pairs):
            matrix[8 * row + pair] = int(np.clip(np.round(inverse[row, pair] * 4096), -32768, 32767))
    return matrix


def scaled_matrix(matrix, numerator, denominator):
    return [int(np.clip(value * numerator // denominator, -32768, 32767)) for value in matrix]


class Case:
    """One bench run: a command script for the bench, and the model run in step with it."""

    def __init__(self, name):
        self.name = name
        self.model = mm.Model()
        self.lines = []
        self.definitions = []
        self.turn = 0
        self.epoch = 0
        self.epoch_frames = 0
        self.frames = []
        self.seen = 0
        self.synced = 0

    def emit(self, *fields):
        self.lines.append(" ".join(fields))

    def collect(self):
        while self.seen < len(self.model.frames_fitted):
            frame = self.model.frames_fitted[self.seen]
            self.frames.append({"epoch": self.epoch, "index": self.epoch_frames, "frame": frame,
                                "lossy": 0, "alternatives": []})
            self.epoch_frames += 1
            self.seen += 1

    def define(self, setting, looks, seed=1, fault=(NO_FAULT, 0)):
        index = len(self.definitions)
        pattern = list(looks) + [(SCENE, 0)] * (8 - len(looks))
        definition = {"setting": setting, "seed": seed, "fault": fault, "looks": pattern}
        self.definitions.append(definition)
        fields = ["D", "%x" % index, "%08x" % setting, "%08x" % seed, "%x" % fault[0], "%x" % fault[1]]
        for kind, parameter in pattern:
            fields += ["%x" % kind, "%08x" % (parameter & MASK32)]
        self.emit(*fields)
        return index

    def junk(self, index):
        self.emit("J", "%x" % index)
        data, side = patch_samples(self.definitions[index])
        self.model.stream(data, side)
        self.collect()

    def patch(self, index, options=0):
        definition = self.definitions[index]
        self.emit("P", "%x" % index, "%x" % options)
        self.model.write(mm.SET_A + 4 * self.turn, definition["setting"])
        self.model.write(mm.ARM, 1 << self.turn)
        self.turn ^= 1
        data, side = patch_samples(definition)
        fault, position = definition["fault"]
        if fault == RESET_AT:
            self.model.stream(data[:position], side[:position])
            self.collect()
            self.model.core_reset()
            self.next_epoch()
            self.model.stream(data[position:], side[position:])
            self.emit("WR")
        else:
            self.model.stream(data, side)
        self.collect()

    def next_epoch(self):
        self.epoch += 1
        self.epoch_frames = 0
        self.synced = self.seen
        self.turn = 0

    def write(self, address, data):
        self.emit("W", "%03x" % address, "%08x" % (data & MASK32))
        self.model.write(address, data)
        self.collect()

    def read(self, address, expect=None, mask=MASK32):
        value = self.model.read(address) if expect is None else expect
        if value is None:
            value, mask = 0, 0
        self.emit("R", "%03x" % address, "%08x" % (value & mask), "%08x" % mask)

    def read_either(self, address, first, second):
        self.emit("Q", "%03x" % address, "%08x" % first, "%08x" % second)

    def sync(self):
        self.emit("S", "%x" % self.epoch_frames)
        self.synced = self.seen

    def reset(self):
        self.emit("RST")
        self.model.core_reset()
        self.next_epoch()

    def load_pinv(self, matrix, commit=True):
        for index, value in enumerate(matrix):
            self.write(mm.PINV_BASE + 4 * index, value & 0xFFFF)
        if commit:
            self.write(mm.PINV_CTRL, 1)

    def commit_in_traffic(self):
        """Commit while frames are in flight: those fitted since the last sync may take either matrix."""
        self.write(mm.PINV_CTRL, 1)
        loaded = list(self.model.loaded)
        new_id = (self.model.active_id + 1) & 3
        for entry in self.frames[self.synced:]:
            if entry["epoch"] == self.epoch:
                frame = entry["frame"]
                mask, _, coefficients = mm.fit(frame["words"], frame["looks"], loaded)
                header = mm.header_word(entry["index"], mask, new_id)
                entry["alternatives"].append((new_id, [header] + coefficients))

    def wait_commit(self):
        """The bench waits until the pending commit is applied, so the first frame since reset has fitted."""
        self.emit("WC")
        first = next(number for number, entry in enumerate(self.frames) if entry["epoch"] == self.epoch)
        self.synced = first + 1

    def lossy_last(self):
        self.frames[-1]["lossy"] = 1

    def corr_check(self):
        self.emit("C", "1" if self.model.correlated_open else "0")

    def text(self):
        out = ["# generated by gen_cases.py, do not edit"]
        out += self.lines
        out.append("END")
        for entry in self.frames:
            frame = entry["frame"]
            choices = [(frame["id"], frame["result"])] + entry["alternatives"]
            for pinv_id, words in choices:
                out.append("E %x %x %x %x %s" % (entry["epoch"], entry["index"], pinv_id, entry["lossy"],
                                                  " ".join("%08x" % word for word in words)))
        return "\n".join(out) + "\n"


def scene_looks(shifts, base=0):
    """Scene looks whose positions step by the given pair shifts, in azimuth."""
    looks = [(SCENE, base)]
    position = base
    for shift in shifts:
        position += int(round(shift * 1024))
        looks.append((SCENE, position))
    return looks


def check_fresh(case, entry, patches):
    """A frame must give the same coefficients as on a fresh model."""
    fresh = mm.Model()
    fresh.loaded = list(case.model.active)
    fresh.commit_pending = True
    looks = mm.Settings(case.definitions[patches[0]]["setting"]).looks
    fresh.stream(*patch_samples({"setting": mm.make_setting(looks, first=True), "seed": 0,
                                 "fault": (NO_FAULT, 0), "looks": [(SCENE, 0)] * 8}))
    turn = 0
    for index in patches:
        definition = case.definitions[index]
        fresh.write(mm.SET_A + 4 * turn, definition["setting"])
        fresh.write(mm.ARM, 1 << turn)
        turn ^= 1
        fresh.stream(*patch_samples(definition))
    assert fresh.results[-3:] == entry["frame"]["result"][1:], "frame differs from a fresh one"


# Runs

def start(case, looks, matrix=None):
    case.read(mm.ID, expect=(mm.ID_CODE << 16) | (mm.VERSION << 8), mask=0xFFFFFF00)
    case.load_pinv(matrix if matrix is not None else pseudo_inverse(looks))
    junk = case.define(mm.make_setting(looks, first=True), [(SCENE, 0)] * looks, seed=0xABC)
    case.junk(junk)


def finish(case):
    case.sync()
    case.corr_check()
    case.read(mm.FRAMES)
    case.read(mm.STATUS)
    case.read(mm.DROPS)


def workload():
    case = Case("workload")
    start(case, 5)
    pair_shifts = [[2.25, 3.5, 4.75, 6.0], [-1.4, 0.3, 2.1, 3.6], [5.2, 4.1, 3.3, 2.7], [-6.6, -3.8, -1.1, 1.9]]
    for frame, shifts in enumerate(pair_shifts):
        looks = scene_looks(shifts, base=frame * 300)
        first = case.define(mm.make_setting(5, block=frame, first=True, shift=20), looks, seed=101 + frame)
        last = case.define(mm.make_setting(5, block=7 - frame, last=True), looks, seed=201 + frame)
        case.patch(first)
        case.patch(last)
    finish(case)
    return case


def four_five_eight():
    case = Case("looks")
    start(case, 4)
    shifts = [3.3, -2.6, 7.9]
    plan = [(2, True, False, 19), (5, False, False, 0), (5, False, True, 0), (7, True, True, 14)]
    for number, (block, first, last, shift) in enumerate(plan):
        index = case.define(mm.make_setting(4, block=block, first=first, last=last, shift=shift),
                            scene_looks([value + number * 0.4 for value in shifts]), seed=300 + number)
        case.patch(index, GAPS if number == 1 else 0)
    case.sync()
    case.load_pinv(pseudo_inverse(5))
    first = case.define(mm.make_setting(5, block=1, first=True, shift=18),
                        scene_looks([1.6, -4.2, 0.7, 9.1]), seed=400)
    last = case.define(mm.make_setting(5, block=6, last=True), scene_looks([1.9, -3.9, 1.0, 9.4]), seed=401)
    case.patch(first)
    case.patch(last, ARM_LATE)
    case.sync()
    case.load_pinv(pseudo_inverse(8))
    shifts = [4.4, -1.7, 2.9, -6.3, 5.5, 0.8, -3.1]
    plan = [(0, True, False, 20), (3, False, False, 0), (3, False, True, 0)]
    for number, (block, first, last, shift) in enumerate(plan):
        index = case.define(mm.make_setting(8, block=block, first=first, last=last, shift=shift),
                            scene_looks([value - number * 0.3 for value in shifts]), seed=500 + number)
        case.patch(index, GAPS if number == 2 else 0)
    finish(case)

    # After a reset, a frame that grows from four to eight looks. Line 0 of looks 4 to 7 takes
    # the derived shift that the reset cleared, while the last line before the reset was look 7's.
    assert case.model.line_shift[7] != 0, "look 7 has no derived shift before the reset"
    case.reset()
    start(case, 4, matrix=pseudo_inverse(8))
    opening = case.define(mm.make_setting(4, block=1, first=True, shift=19), scene_looks([2.2, -1.3, 4.6]),
                          seed=510)
    closing = case.define(mm.make_setting(8, block=1, last=True), scene_looks([2.5, -1.0, 4.9, -5.2, 3.7, 1.1, -2.4]),
                          seed=511)
    case.patch(opening)
    case.write(mm.SET_B, mm.make_setting(8, first=True))
    assert case.model.line_shift[4:] == [0] * 4
    case.patch(closing)
    finish(case)
    return case


def frames():
    case = Case("frames")
    start(case, 4)
    plans = [
        ([0, 1, 1], [2.6, -3.1, 5.4], 600),
        ([1, 0, 0], [-7.3, 4.8, 1.2], 610),
        ([2, 5, 7], None, 620),
    ]
    blobs = [(BLOB, 200 * 1024), (BLOB, 245 * 1024), (BLOB, 200 * 1024), (BLOB, 200 * 1024 + 614)]
    for number, (blocks, shifts, seed) in enumerate(plans):
        indices = []
        for position, block in enumerate(blocks):
            setting = mm.make_setting(4, block=block, first=position == 0, last=position == len(blocks) - 1,
                                      shift=20)
            looks = blobs if shifts is None else scene_looks(shifts, base=position * 700)
            indices.append(case.define(setting, looks, seed=seed + position))
        for index in indices:
            case.patch(index)
        if number:
            check_fresh(case, case.frames[-1], indices)
    ends = [(word >> 28, (word & 0xFFFF) >> 10) for word in case.frames[-1]["frame"]["words"]]
    assert (0, 31) in ends and (1, 32) in ends, "no peak at the lag ends"
    finish(case)
    return case


def full_scale():
    case = Case("fullscale")
    start(case, 4)
    count = 66
    looks = [(CONSTANT, 32767), (CONSTANT, 32767), (COMB, 32767), (COMB_TAIL, 32767)]
    first = case.define(mm.make_setting(4, first=True, shift=23), looks, seed=7)
    middle = case.define(mm.make_setting(4), looks, seed=7)
    last = case.define(mm.make_setting(4, last=True), looks, seed=7)
    for number in range(count):
        case.patch(first if number == 0 else last if number == count - 1 else middle)
    finish(case)
    surfaces = case.model.surfaces
    assert max(surfaces[0].values[0]) == MASK32, "pair 0 does not saturate"
    row = surfaces[2].values[0]
    peak = row.index(max(row))
    curvature = row[peak - 1] - 2 * row[peak] + row[peak + 1]
    assert curvature < -(1 << 32), "curvature fits in 33 bits"

    # Plateaus whose first maximum sits in lane 12 of partition 0 and lane 13 of partition 3
    case.load_pinv(pseudo_inverse(5))
    count = 9
    full = (CONSTANT, 32767)
    looks = [full, (STEP, (508 << 16) | 32767), full, full, (STEP, (509 << 16) | 32767)]
    first = case.define(mm.make_setting(5, block=6, first=True, shift=23), looks, seed=8)
    middle = case.define(mm.make_setting(5, block=6), looks, seed=8)
    last = case.define(mm.make_setting(5, block=6, last=True), looks, seed=8)
    for number in range(count):
        case.patch(first if number == 0 else last if number == count - 1 else middle)
    finish(case)
    row = case.model.surfaces[0].values[6]
    assert row.index(max(row)) == 28, "pair 0 peak is not at lag 28"
    assert row[28] - row[28] // count < (1 << 29) <= row[28], "lag 28 does not cross 2^29 in the last patch"
    row = case.model.surfaces[3].values[6]
    assert row.index(max(row)) == 29, "pair 3 peak is not at lag 29"
    assert row[29] // count < (1 << 26) <= row[29], "lag 29 does not reach bit 26"
    return case


def drops():
    case = Case("drops")
    start(case, 4)
    looks = scene_looks([3.7, -2.2, 6.1])
    wholes = [case.define(mm.make_setting(4, block=number, first=True, last=True, shift=20),
                          scene_looks([3.7 - number, -2.2 + number, 6.1]), seed=710 + number) for number in range(5)]
    opening = case.define(mm.make_setting(4, block=2, first=True, shift=20), looks, seed=701)
    middle = case.define(mm.make_setting(4, block=3), looks, seed=702)
    closing = case.define(mm.make_setting(4, block=3, last=True), looks, seed=703)

    def clear():
        case.read(mm.DROPS)
        case.read(mm.STATUS)
        case.write(mm.STATUS, 0x7FF)
        case.write(mm.DROPS, 0)

    case.patch(wholes[0])
    case.sync()
    clear()

    # core reset in mid-patch
    cut = case.define(mm.make_setting(4, block=2, first=True, shift=20), looks, seed=704, fault=(RESET_AT, 1500))
    case.patch(cut)
    case.load_pinv(pseudo_inverse(4))
    case.patch(wholes[1])
    case.sync()
    clear()

    # early last in a last patch: its frame gives no result
    early = case.define(mm.make_setting(4, block=3, last=True), looks, seed=705, fault=(EARLY_LAST, 2 * 512 + 200))
    case.patch(opening)
    case.patch(early)
    case.patch(closing)
    case.patch(wholes[2])
    case.sync()
    clear()

    # missing last in the middle of a frame
    missing = case.define(mm.make_setting(4, block=0), looks, seed=706, fault=(MISSING_LAST, 3 * 512 + 511))
    case.patch(opening)
    case.patch(missing)
    case.patch(wholes[3])
    case.sync()
    clear()

    # out-of-range look in a first patch: later patches discarded until a first one
    wrong = case.define(mm.make_setting(4, block=1, first=True, shift=20), looks, seed=707, fault=(BAD_LOOK, 600))
    case.patch(wrong)
    case.patch(middle)
    case.patch(closing)
    case.patch(wholes[4])
    case.sync()
    case.read(mm.DROPS)
    case.read(mm.STATUS, mask=MASK32 & ~mm.ABANDON)
    case.write(mm.STATUS, 0x7FF)
    case.write(mm.DROPS, 0)
    finish(case)
    return case


def register_port():
    case = Case("regport")
    model = case.model
    case.read(mm.ID, expect=(mm.ID_CODE << 16) | (mm.VERSION << 8), mask=0xFFFFFF00)
    for address in (mm.STATUS, mm.DROPS, mm.ARM, mm.SET_A, mm.SET_B, mm.FRAMES, mm.CORR_MAX, mm.PINV_CTRL,
                    mm.PINV_BASE, mm.PINV_BASE + 0x5C, 0x024, 0x0FC, 0x160, 0xFFFC):
        case.read(address, expect=0)

    # unmapped write
    case.write(0x024, 0x12345678)
    case.read(mm.STATUS)
    case.read(0x024)
    case.write(mm.STATUS, mm.BAD_ADDR)
    case.read(mm.STATUS)

    # set refusals
    good = mm.make_setting(8, block=3, first=True, shift=5)
    case.write(mm.SET_A, good)
    case.read(mm.SET_A)
    refusals = [
        (mm.SET_A, mm.make_setting(9, first=True), mm.BAD_SETTING),
        (mm.SET_A, mm.make_setting(3, first=True), mm.BAD_SETTING),
        (mm.SET_A, mm.make_setting(5, first=True, shift=25), mm.BAD_SETTING),
        (mm.SET_A, mm.make_setting(8, block=5, first=True), mm.BLOCK_RANGE),
        (mm.SET_A, mm.make_setting(6, block=4, first=True), mm.BLOCK_RANGE),
        (mm.SET_B, mm.make_setting(5, block=1), mm.LOOKS_CHANGE),
    ]
    for address, value, flag in refusals:
        case.write(address, value)
        assert model.status == flag
        case.read(mm.STATUS)
        case.read(address)
        case.write(mm.STATUS, flag)
    case.write(mm.SET_B, mm.make_setting(5, block=5, first=True, shift=24))
    case.write(mm.SET_B, mm.make_setting(5, block=2))
    case.read(mm.SET_B)
    case.read(mm.STATUS)
    case.write(mm.ARM, 2)
    case.read(mm.ARM)
    case.write(mm.SET_B, mm.make_setting(5, block=3))
    case.read(mm.STATUS)
    case.read(mm.SET_B)
    case.write(mm.ARM, 2)
    case.read(mm.ARM)
    case.write(mm.STATUS, 0xFFFFFFFF)

    # pseudo-inverse copy and commit
    case.write(mm.PINV_BASE, 0x1234FFF0)
    case.write(mm.PINV_BASE + 0x5C, 0x00007FFF)
    case.read(mm.PINV_BASE)
    case.read(mm.PINV_BASE + 0x5C)
    case.write(mm.PINV_CTRL, 1)
    case.read(mm.PINV_CTRL)
    case.write(mm.PINV_BASE + 4, 0x0000ABCD)
    case.write(mm.PINV_CTRL, 1)
    case.read(mm.STATUS)
    case.read(mm.PINV_BASE + 4)
    case.write(mm.STATUS, mm.PINV_BUSY)

    # accesses while the core is in reset
    case.emit("CRI", "%03x" % mm.ARM, "%08x" % 2)
    model.core_reset()
    case.next_epoch()
    model.write(mm.ARM, 2)
    case.read(mm.STATUS)
    case.read(mm.ARM)
    case.read(mm.PINV_CTRL)
    case.read(mm.PINV_BASE)
    case.write(mm.STATUS, mm.ARM_UNWRITTEN)
    value = mm.make_setting(4, block=2, first=True, shift=3)
    case.emit("CRI", "%03x" % mm.SET_A, "%08x" % value)
    model.core_reset()
    case.next_epoch()
    model.write(mm.SET_A, value)
    case.read(mm.SET_A)
    case.read(mm.STATUS)

    # access in the first register cycle after a core reset
    value = mm.make_setting(4, block=1, first=True, shift=6)
    case.emit("CRF", "%03x" % mm.SET_B, "%08x" % value)
    model.core_reset()
    case.next_epoch()
    model.write(mm.SET_B, value)
    case.read(mm.SET_B)
    case.read(mm.SET_A)

    # arm pending across a core reset
    case.write(mm.SET_A, mm.make_setting(4, first=True))
    case.emit("CRA", "%03x" % mm.ARM, "%08x" % 1)
    model.core_reset()
    case.next_epoch()
    case.read(mm.ARM)
    case.read(mm.SET_A)
    case.read(mm.STATUS, expect=0, mask=MASK32 & ~mm.ARM_UNWRITTEN)
    case.emit("LKLOW", "%x" % 400)
    case.write(mm.STATUS, 0xFFFFFFFF)

    # register-port reset in mid-access, then an access in its first cycle
    old = mm.make_setting(4, block=0, first=True, shift=2)
    new = mm.make_setting(4, block=1, first=True, shift=2)
    case.write(mm.SET_B, old)
    case.emit("RPR", "%03x" % mm.SET_B, "%08x" % new, "0")
    case.read_either(mm.SET_B, old, new)
    case.write(mm.SET_B, old)
    case.emit("RPR", "%03x" % mm.SET_B, "%08x" % new, "1")
    model.write(mm.SET_B, new)
    case.read(mm.SET_B)
    case.read(mm.STATUS)

    # pseudo-inverse load and commit during traffic
    case.reset()
    looks = 4
    start(case, looks, matrix=pseudo_inverse(looks))
    second = scaled_matrix(pseudo_inverse(looks), -3, 2)
    indices = []
    for number in range(6):
        shifts = [2.1 + number, -3.4 + 0.5 * number, 4.2 - number]
        setting = mm.make_setting(looks, block=number % 4, first=number != 0, last=True, shift=20)
        indices.append(case.define(setting, scene_looks(shifts), seed=800 + number))
    opening = case.define(mm.make_setting(looks, block=3, first=True, shift=20), scene_looks([2.0, -3.5, 4.3]),
                          seed=799)
    case.patch(opening)
    case.patch(indices[0])
    case.patch(indices[1])
    case.wait_commit()
    case.load_pinv(second, commit=False)
    case.patch(indices[2])
    case.commit_in_traffic()
    case.patch(indices[3])
    case.emit("RPRST")
    case.patch(indices[4])
    case.patch(indices[5])
    finish(case)
    case.read(mm.PINV_CTRL)
    case.read(mm.PINV_BASE + 4)
    return case


def backpressure():
    case = Case("backpressure")
    start(case, 4)
    indices = []
    for number in range(9):
        shifts = [1.3 * number - 4, 2.2, -0.9 * number]
        setting = mm.make_setting(4, block=(3 * number) % 8, first=number != 0, last=True, shift=20)
        indices.append(case.define(setting, scene_looks(shifts), seed=900 + number))
    opening = case.define(mm.make_setting(4, block=4, first=True, shift=20), scene_looks([-4.1, 2.3, 0.2]),
                          seed=899)
    case.patch(opening)
    case.emit("RM", "0")
    for number in range(4):
        case.patch(indices[number])
    case.emit("WT", "%x" % 20000)
    case.emit("LKLOW", "%x" % 50)
    case.emit("RM", "1")
    case.sync()
    case.emit("RM", "2")
    case.patch(indices[4])
    case.patch(indices[5])
    case.sync()
    case.emit("RM", "3")
    case.patch(indices[6])
    case.sync()

    # Three rows of one frame behind a stalled result. The third row's scan ends while the
    # second row's word still waits for the peak output register.
    case.emit("RM", "0")
    single = case.define(mm.make_setting(4, block=5, first=True, last=True, shift=20), scene_looks([2.7, -5.1, 0.6]),
                         seed=920)
    case.patch(single)
    for number in range(3):
        setting = mm.make_setting(4, block=number, first=number == 0, last=number == 2, shift=20)
        case.patch(case.define(setting, scene_looks([-3.3 + 2.1 * number, 1.8, 4.4 - number]), seed=921 + number))
    case.emit("WT", "%x" % 30000)
    case.emit("RM", "1")
    case.sync()

    # header first after a core reset
    case.emit("RM", "0")
    case.patch(indices[7])
    case.emit("WV")
    case.emit("RM", "1")
    case.emit("WW", "2")
    case.emit("RM", "0")
    case.lossy_last()
    case.corr_check()
    case.reset()
    case.emit("RM", "1")
    start(case, 4)
    case.patch(indices[8])
    finish(case)
    return case


# Unit cases of the fit

def fit_cases():
    matrix = scaled_matrix(pseudo_inverse(8), 5, 1)
    pinv_id = 2
    frames_in = []

    def word(pair, block, shift, marked=False):
        return (int(marked) << 31) | (pair << 28) | (block << 25) | (shift & 0xFFFF)

    frames_in.append((8, [word(j, b, 1000 * j - 3100 + 37 * b) for j in range(7) for b in range(3)]))
    frames_in.append((8, [word(0, 0, 5000), word(1, 0, -2500), word(2, 0, 700), word(2, 1, 900, True),
                          word(2, 2, 1300), word(3, 4, -31744), word(4, 3, 30720), word(5, 0, 1234, True),
                          word(5, 1, -99, True), word(6, 2, 512)]))
    frames_in.append((5, [word(0, 0, 400, True), word(1, 0, -7), word(1, 1, -8), word(2, 7, 3),
                          word(3, 7, -1000, True)]))
    frames_in.append((4, [word(0, 3, 8191), word(2, 3, -8192)]))
    frames_in.append((6, [word(j, 7, -3 - (j % 2)) for j in range(5)] + [word(0, 6, -4), word(4, 2, -4)]))
    frames_in.append((8, [word(j, 0, 1 << 14, True) for j in range(7)]))
    frames_in.append((8, [word(j, b, -32768 + 17 * b) for j in range(7) for b in range(4)]))
    out = ["# generated by gen_cases.py, do not edit"]
    out.append("M %x " % pinv_id + " ".join("%04x" % (value & 0xFFFF) for value in matrix))
    for count, (looks, words) in enumerate(frames_in):
        mask, _, coefficients = mm.fit(words, looks, matrix)
        header = mm.header_word(count, mask, pinv_id)
        out.append("F %x %x" % (looks, len(words)))
        for value in words:
            partition, _ = mm.PAIR_SLOT[(value >> 28) & 7]
            out.append("K %x %08x" % (partition, value))
        out.append("X " + " ".join("%08x" % value for value in [header] + coefficients))
    out.append("END")
    return "\n".join(out) + "\n"


def main():
    for builder in (workload, four_five_eight, frames, full_scale, drops, register_port, backpressure):
        case = builder()
        with open(os.path.join(HERE, case.name + ".txt"), "w") as handle:
            handle.write(case.text())
    with open(os.path.join(HERE, "shift_fit.txt"), "w") as handle:
        handle.write(fit_cases())


if __name__ == "__main__":
    main()

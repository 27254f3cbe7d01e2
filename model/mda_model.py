"""Reference model of Teesta-MDA as seen at its ports, bit for bit."""

import numpy as np

MASK32 = 0xFFFFFFFF
BINS = 512
LAGS = 64
LAG_LOW = -32
MARKER = 0xA5
VERSION = 0x01
ID_CODE = 0x4D44

# Register map
ID = 0x000
STATUS = 0x004
DROPS = 0x008
ARM = 0x00C
SET_A = 0x010
SET_B = 0x014
FRAMES = 0x018
CORR_MAX = 0x01C
PINV_CTRL = 0x020
PINV_BASE = 0x100
PINV_WORDS = 24

# Status flags
SET_BUSY = 1 << 0
BAD_SETTING = 1 << 1
BLOCK_RANGE = 1 << 2
LOOKS_CHANGE = 1 << 3
ARM_UNWRITTEN = 1 << 4
PINV_BUSY = 1 << 5
BAD_ADDR = 1 << 6
DROP = 1 << 8
DISCARD = 1 << 9
ABANDON = 1 << 10

SET_FIELDS = 0x001F037F

# Pair j runs on (partition, round)
PAIR_SLOT = {0: (0, 0), 1: (1, 0), 2: (2, 0), 3: (3, 0), 4: (3, 1), 5: (1, 1), 6: (0, 1)}


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator < 0) == (denominator < 0) else -quotient


def side_code(look, line, last):
    return (look & 7) | (line << 3) | (last << 4)


def patch_sides(looks):
    index = np.arange(1024 * looks)
    look = (index // BINS) % looks
    line = index // (BINS * looks)
    last = (index % BINS == BINS - 1).astype(np.int64)
    return (look | (line << 3) | (last << 4)).astype(np.uint8)


class Settings:
    def __init__(self, word):
        self.word = word & SET_FIELDS
        self.looks = word & 0xF
        self.block = (word >> 4) & 7
        self.first = bool((word >> 8) & 1)
        self.last = bool((word >> 9) & 1)
        self.shift = (word >> 16) & 0x1F


def make_setting(looks, block=0, first=False, last=False, shift=0):
    return looks | (block << 4) | (int(first) << 8) | (int(last) << 9) | (shift << 16)


# Detector

def power(data):
    data = np.asarray(data, dtype=np.uint32)
    i_part = (data >> 16).astype(np.int64)
    q_part = (data & 0xFFFF).astype(np.int64)
    i_part = np.where(i_part >= 0x8000, i_part - 0x10000, i_part)
    q_part = np.where(q_part >= 0x8000, q_part - 0x10000, q_part)
    return i_part * i_part + q_part * q_part


def normalize(values, shift):
    return np.minimum(255, values >> shift).astype(np.int64)


def derived_shift(values):
    largest = int(np.max(values))
    if largest < 256:
        return 0
    return largest.bit_length() - 1 - 7


def pack_bank(line_bytes):
    """Bank words of one look line, byte n mod 4 of word n / 4."""
    quads = np.asarray(line_bytes, dtype=np.uint32).reshape(BINS // 4, 4)
    return quads[:, 0] | (quads[:, 1] << 8) | (quads[:, 2] << 16) | (quads[:, 3] << 24)


def unpack_bank(words):
    words = np.asarray(words, dtype=np.uint32)
    quads = np.stack([(words >> (8 * byte)) & 0xFF for byte in range(4)], axis=1)
    return quads.reshape(BINS).astype(np.int64)


# Correlator

def correlate(look_a, look_b):
    """C(k) for k = -32 to +31 over both lines, as 64 integers."""
    result = []
    for lag in range(LAG_LOW, LAG_LOW + LAGS):
        total = 0
        for line in range(2):
            a = look_a[line]
            b = look_b[line]
            if lag >= 0:
                total += int(np.dot(a[:BINS - lag], b[lag:]))
            else:
                total += int(np.dot(a[-lag:], b[:BINS + lag]))
        result.append(total)
    return result


def peak_shift(row):
    """Signed shift of one surface row, in bins with 10 fractional bits."""
    largest = max(row)
    position = row.index(largest)
    offset = 0
    if 0 < position < LAGS - 1:
        below = row[position - 1]
        above = row[position + 1]
        curvature = below - 2 * largest + above
        if curvature != 0:
            offset = trunc_div((below - above) * 1024, 2 * curvature)
    return (position + LAG_LOW) * 1024 + offset


def peak_word(row, pair, block):
    return (pair << 28) | (block << 25) | (peak_shift(row) & 0xFFFF)


class Surface:
    def __init__(self):
        self.values = [[0] * LAGS for _ in range(8)]
        self.written = [False] * 8

    def clear_half(self, split, round_index):
        rows = range(4 * round_index, 4 * round_index + 4) if split else range(8)
        for row in rows:
            self.written[row] = False

    def accumulate(self, row, lag_sums):
        if self.written[row]:
            self.values[row] = [min(MASK32, old + new) for old, new in zip(self.values[row], lag_sums)]
        else:
            self.values[row] = list(lag_sums)
        self.written[row] = True

    def peak_words(self, pair, split, round_index):
        rows = range(4 * round_index, 4 * round_index + 4) if split else range(8)
        words = []
        for row in rows:
            if self.written[row]:
                block = row - 4 * round_index if split else row
                words.append(peak_word(self.values[row], pair, block))
        return words


# Fit

def fit(words, looks, pinv):
    """Pair shifts, invalid-pair mask and the three coefficients of one frame."""
    mask = 0
    shifts = [0] * 8
    for pair in range(looks - 1):
        chosen = [to_signed(word, 16) for word in words
                  if (word >> 28) & 7 == pair and not (word >> 31) & 1]
        if chosen:
            shifts[pair] = trunc_div(sum(chosen), len(chosen))
        else:
            mask |= 1 << pair
    coefficients = []
    for row in range(3):
        total = sum(pinv[8 * row + pair] * shifts[pair] for pair in range(8))
        total >>= 6
        total = max(-(1 << 31), min((1 << 31) - 1, total))
        coefficients.append(total & MASK32)
    return mask, shifts, coefficients


def header_word(frame_count, mask, pinv_id):
    void = 1 if mask else 0
    return (MARKER << 24) | ((frame_count & 0xFF) << 16) | (void << 15) | ((pinv_id & 3) << 12) | (mask & 0x7F)


class Model:
    def __init__(self):
        self.results = []
        self.frames_fitted = []
        self.core_reset()

    # Core reset

    def core_reset(self):
        self.sets = [0, 0]
        self.written = [False, False]
        self.armed = [False, False]
        self.next_set = 0
        self.newest_first_looks = None
        self.status = 0
        self.dropped = 0
        self.discarded = 0
        self.frames = 0
        self.loaded = [0] * PINV_WORDS
        self.active = [0] * PINV_WORDS
        self.active_id = 0
        self.commit_pending = False
        self.surfaces = [Surface() for _ in range(4)]
        self.line_shift = [0] * 8
        self.frame_open = False
        self.frame_words = []
        self.pending = []
        self.state = "reset_drop"
        self.partial = None
        self.correlated_open = 0

    # Register port

    def read(self, address):
        if address == ID:
            return None
        if address == STATUS:
            return self.status
        if address == DROPS:
            return (self.discarded << 16) | self.dropped
        if address == ARM:
            return int(self.armed[0]) | (int(self.armed[1]) << 1) | (self.next_set << 4)
        if address in (SET_A, SET_B):
            return self.sets[(address - SET_A) // 4]
        if address == FRAMES:
            return self.frames
        if address == CORR_MAX:
            return None
        if address == PINV_CTRL:
            return int(self.commit_pending) | (self.active_id << 4)
        if PINV_BASE <= address < PINV_BASE + 4 * PINV_WORDS and address % 4 == 0:
            return self.loaded[(address - PINV_BASE) // 4] & MASK32
        return 0

    def write(self, address, data):
        data &= MASK32
        if address == STATUS:
            self.status &= ~data
        elif address == DROPS:
            self.dropped = 0
            self.discarded = 0
        elif address == ARM:
            for index in range(2):
                if (data >> index) & 1:
                    if not self.written[index]:
                        self.status |= ARM_UNWRITTEN
                    else:
                        self.armed[index] = True
        elif address in (SET_A, SET_B):
            self.write_set((address - SET_A) // 4, data)
        elif address == PINV_CTRL:
            if data & 1:
                if self.commit_pending:
                    self.status |= PINV_BUSY
                else:
                    self.commit_pending = True
        elif PINV_BASE <= address < PINV_BASE + 4 * PINV_WORDS and address % 4 == 0:
            if self.commit_pending:
                self.status |= PINV_BUSY
            else:
                self.loaded[(address - PINV_BASE) // 4] = to_signed(data, 16)
        elif address in (ID, FRAMES, CORR_MAX):
            pass
        else:
            self.status |= BAD_ADDR
        self.run()

    def write_set(self, index, data):
        setting = Settings(data)
        refused = 0
        if self.armed[index]:
            refused |= SET_BUSY
        if not 4 <= setting.looks <= 8 or setting.shift > 24:
            refused |= BAD_SETTING
        if setting.block > 3 and setting.looks >= 6:
            refused |= BLOCK_RANGE
        if not setting.first and setting.looks != self.newest_first_looks:
            refused |= LOOKS_CHANGE
        self.status |= refused
        if not refused:
            self.sets[index] = setting.word
            self.written[index] = True
            if setting.first:
                self.newest_first_looks = setting.looks

    # Look stream

    def stream(self, data, side):
        self.pending.append((np.asarray(data, dtype=np.uint32), np.asarray(side, dtype=np.uint8)))
        self.run()

    def available(self):
        if not self.pending:
            return np.zeros(0, dtype=np.uint32), np.zeros(0, dtype=np.uint8)
        data = np.concatenate([chunk[0] for chunk in self.pending])
        side = np.concatenate([chunk[1] for chunk in self.pending])
        return data, side

    def consume(self, count):
        data, side = self.available()
        self.pending = [(data[count:], side[count:])] if count < len(data) else []

    def find_end(self, side, start, looks):
        marker = side_code(looks - 1, 1, 1)
        hits = np.nonzero((side[start:] & 0x1F) == marker)[0]
        return None if len(hits) == 0 else start + int(hits[0])

    def run(self):
        while True:
            data, side = self.available()
            if len(data) == 0:
                return
            if self.state == "reset_drop":
                if not self.armed[0]:
                    return
                looks = Settings(self.sets[0]).looks
                end = self.find_end(side, 0, looks)
                if end is None:
                    self.consume(len(data))
                    return
                self.consume(end + 1)
                self.count_drop()
                self.state = "boundary"
                continue
            if self.state == "dropping":
                end = self.find_end(side, 0, self.partial.looks)
                if end is None:
                    self.consume(len(data))
                    return
                self.consume(end + 1)
                self.finish_drop(self.partial)
                continue
            if self.state == "boundary":
                if not self.armed[self.next_set]:
                    return
                self.partial = Settings(self.sets[self.next_set])
                self.armed[self.next_set] = False
                self.next_set ^= 1
                self.state = "patch"
            setting = self.partial
            length = 1024 * setting.looks
            expected = patch_sides(setting.looks)
            seen = min(length, len(data))
            wrong = np.nonzero((side[:seen] & 0x1F) != expected[:seen])[0]
            if len(wrong):
                end = self.find_end(side, int(wrong[0]), setting.looks)
                if end is None:
                    self.consume(len(data))
                    self.state = "dropping"
                    return
                self.consume(end + 1)
                self.finish_drop(setting)
                continue
            if seen < length:
                return
            self.consume(length)
            self.state = "boundary"
            self.take_patch(setting, data[:length])

    def count_drop(self):
        self.status |= DROP
        self.dropped = min(0xFFFF, self.dropped + 1)

    def finish_drop(self, setting):
        # A first patch opens its frame when it starts, so its own drop abandons it.
        if self.frame_open or setting.first:
            self.status |= ABANDON
        self.frame_open = False
        self.count_drop()
        self.state = "boundary"

    def take_patch(self, setting, data):
        if setting.first:
            if self.frame_open:
                self.status |= ABANDON
            self.frame_open = True
        elif not self.frame_open:
            self.status |= DISCARD
            self.discarded = min(0xFFFF, self.discarded + 1)
            return
        banks = self.detect_patch(setting, data)
        self.correlate_patch(setting, banks)
        if not setting.last:
            self.correlated_open += 1
        if setting.last:
            self.frame_open = False
            self.close_frame(setting)

    def detect_patch(self, setting, data):
        """Bank half contents of one patch: two lines of 128 words for every look."""
        looks = setting.looks
        samples = power(data).reshape(2, looks, BINS)
        banks = []
        for look in range(looks):
            shift = setting.shift if setting.first else self.line_shift[look]
            line0 = pack_bank(normalize(samples[0, look], shift))
            shift = derived_shift(samples[0, look])
            line1 = pack_bank(normalize(samples[1, look], shift))
            self.line_shift[look] = derived_shift(samples[1, look])
            banks.append((line0, line1))
        return banks

    def correlate_patch(self, setting, banks):
        split = setting.looks >= 6
        detected = [[unpack_bank(line) for line in bank] for bank in banks]
        for pair in range(setting.looks - 1):
            partition, round_index = PAIR_SLOT[pair]
            surface = self.surfaces[partition]
            if setting.first:
                surface.clear_half(split, round_index)
            row = setting.block + 4 * round_index if split else setting.block
            surface.accumulate(row, correlate(detected[pair], detected[pair + 1]))

    def close_frame(self, setting):
        split = setting.looks >= 6
        words = []
        for pair in range(setting.looks - 1):
            partition, round_index = PAIR_SLOT[pair]
            words += self.surfaces[partition].peak_words(pair, split, round_index)
        self.fit_frame(words, setting.looks)

    def fit_frame(self, words, looks):
        if self.commit_pending:
            self.active = list(self.loaded)
            self.active_id = (self.active_id + 1) & 3
            self.commit_pending = False
        mask, shifts, coefficients = fit(words, looks, self.active)
        header = header_word(self.frames, mask, self.active_id)
        frame = [header] + coefficients
        self.frames_fitted.append({"words": words, "shifts": shifts, "mask": mask,
                                   "pinv": list(self.active), "id": self.active_id,
                                   "result": frame, "looks": looks})
        self.results += frame
        self.frames = (self.frames + 1) & MASK32

import math

PIXELS = 2048
WORDS = PIXELS // 2
INVALID = 0xFFFFF
HEIGHT_MAX = 0xFFFFE

CONTROL = 0x0
FRAMES = 0x1
THRESHOLD = 0x2
FRAMES_RESET = 64
FRAMES_MIN = 8
THRESHOLD_RESET = 16

ATAN_TABLE = [math.floor(math.atan(2.0 ** -i) * 32768 / math.pi + 0.5) for i in range(12)]

# Stream codes of the case files
CODE_WORD = 0x0
CODE_IDLE = 0x1
CODE_CAM_RESET = 0x2
CODE_CORE_RESET = 0x3
CODE_WAIT = 0x4
END = 0xFFFFFFFF

# Readout window at the pins, in half periods after the scan's last word.
# The readout cannot end before 2,048 heights have left, and the latency
# bound of 38 cycles plus a few cycles of control puts the latest end at
# 2,096. A line that starts in between has no defined outcome.
READOUT_EARLIEST_END = 2048 - 8
READOUT_LATEST_END = 2048 + 48
READOUT_START_GUARD = 48
WAIT_SETTLE = 64
RESET_QUIET_BEFORE = 16
RESET_QUIET_AFTER = 32

IDLE = "idle"
SCAN = "scan"
READOUT = "readout"


class AmbiguousStream(Exception):
    pass


# PIXEL STATE

LANES = 2
SRAMS = 4
WORD_MASK = 0xFFFFFFFF
FIELD_MASK = 0xFFF

# Hot word, SRAM 1 : SRAM 0
SAMPLE_WIDTH = 10
SAMPLES_MASK = (1 << 4 * SAMPLE_WIDTH) - 1
PREVIOUS_AT = 40
TOP_AT = 52

# M never exceeds 3,069, so this previous-modulation code is free.
AFTER_PENDING = 4095

# Cold word, SRAM 3 : SRAM 2
PEAK_AT = 0
BEFORE_AT = 12
N_AT = 24
D_AT = 36
AFTER_AT = 48
BEFORE_VALID_AT = 60
AFTER_VALID_AT = 61

# SRAM 3 masks at a new peak (every bit but Mf, 20 bits) and in the frame after it (13 bits)
PEAK_MASK = WORD_MASK & ~(FIELD_MASK << AFTER_AT - 32)
AFTER_MASK = FIELD_MASK << AFTER_AT - 32 | 1 << AFTER_VALID_AT - 32


def field(word, at, width=12):
    return (word >> at) & ((1 << width) - 1)


def signed12(value):
    return value - 4096 if value & 0x800 else value


class PortCounts:
    """Enabled cycles of both ports and written mask bits of port A, per SRAM of one lane."""

    def __init__(self):
        self.a_enabled = [0] * SRAMS
        self.a_mask_bits = [0] * SRAMS
        self.b_enabled = [0] * SRAMS

    def add(self, other):
        for sram in range(SRAMS):
            self.a_enabled[sram] += other.a_enabled[sram]
            self.a_mask_bits[sram] += other.a_mask_bits[sram]
            self.b_enabled[sram] += other.b_enabled[sram]


def sram_read(words, sram, counts):
    if counts is not None:
        counts.b_enabled[sram] += 1
    return words[sram]


def sram_write(words, sram, value, mask, counts):
    if counts is not None:
        counts.a_enabled[sram] += 1
        counts.a_mask_bits[sram] += mask.bit_count()
    words[sram] = words[sram] & ~mask | value & mask


class PixelState:
    """The pixel's four SRAM words at its address, hot word in SRAMs 0 and 1, cold word in 2 and 3."""
    __slots__ = ("words",)

    def __init__(self):
        self.words = [0] * SRAMS

    @property
    def hot(self):
        return self.words[1] << 32 | self.words[0]

    @property
    def cold(self):
        return self.words[3] << 32 | self.words[2]

    @property
    def top(self):
        return field(self.hot, TOP_AT)

    @property
    def peak(self):
        return field(self.cold, PEAK_AT)

    @property
    def before(self):
        return field(self.cold, BEFORE_AT)

    @property
    def after(self):
        return field(self.cold, AFTER_AT)

    @property
    def n(self):
        return signed12(field(self.cold, N_AT))

    @property
    def d(self):
        return signed12(field(self.cold, D_AT))


def five_frame_terms(samples, sample):
    oldest, older, old, last = samples
    n = 2 * (older - last)
    d = 2 * old - oldest - sample
    return n, d


def modulation(n, d):
    a = abs(n)
    b = abs(d)
    return max(a, b) + min(a, b) // 2


def update_pixel(state, frame, sample, counts=None):
    words = state.words

    # frame 0 writes both words without reading them
    if frame == 0:
        sram_write(words, 0, sample, WORD_MASK, counts)
        sram_write(words, 1, 0, WORD_MASK, counts)
        sram_write(words, 2, 0, WORD_MASK, counts)
        sram_write(words, 3, 0, WORD_MASK, counts)
        return state

    hot = sram_read(words, 1, counts) << 32 | sram_read(words, 0, counts)
    samples = hot & SAMPLES_MASK
    shifted = (samples << SAMPLE_WIDTH | sample) & SAMPLES_MASK
    previous = hot >> PREVIOUS_AT & FIELD_MASK
    top = hot >> TOP_AT

    if frame >= 4:
        stored = [samples >> 30, samples >> 20 & 0x3FF, samples >> 10 & 0x3FF, samples & 0x3FF]
        n, d = five_frame_terms(stored, sample)
        m = modulation(n, d)
        after_pending = previous == AFTER_PENDING

        # new peak
        if m > top:
            before = top if after_pending else previous
            cold = ((frame - 2) << PEAK_AT | before << BEFORE_AT | (n & FIELD_MASK) << N_AT
                    | (d & FIELD_MASK) << D_AT | (frame >= 5) << BEFORE_VALID_AT)
            sram_write(words, 2, cold & WORD_MASK, WORD_MASK, counts)
            sram_write(words, 3, cold >> 32, PEAK_MASK, counts)
            previous = AFTER_PENDING
            top = m

        # frame after a peak
        elif after_pending:
            cold = m << AFTER_AT | 1 << AFTER_VALID_AT
            sram_write(words, 3, cold >> 32, AFTER_MASK, counts)
            previous = m

        else:
            previous = m

    hot = shifted | previous << PREVIOUS_AT | top << TOP_AT
    sram_write(words, 0, hot & WORD_MASK, WORD_MASK, counts)
    sram_write(words, 1, hot >> 32, WORD_MASK, counts)
    return state


def readout_record(state, counts=None):
    """Release 2.0's 128-bit record, rebuilt from the four words."""
    words = [sram_read(state.words, sram, counts) for sram in range(SRAMS)]
    hot = words[1] << 32 | words[0]
    cold = words[3] << 32 | words[2]
    previous = field(hot, PREVIOUS_AT)
    top = field(hot, TOP_AT)
    after_pending = previous == AFTER_PENDING

    record = hot & SAMPLES_MASK
    record |= (top if after_pending else previous) << 40
    record |= field(cold, PEAK_AT) << 52
    record |= field(cold, BEFORE_AT) << 64
    record |= top << 76
    record |= field(cold, AFTER_AT) << 88
    record |= field(cold, N_AT) << 100
    record |= field(cold, D_AT) << 112
    record |= 1 << 124
    record |= field(cold, BEFORE_VALID_AT, 1) << 125
    record |= after_pending << 126
    record |= field(cold, AFTER_VALID_AT, 1) << 127
    return record


# READOUT ARITHMETIC

def fit_fraction(before, top, after):
    num = before - after
    den = 2 * (before - 2 * top + after)
    magnitude = (256 * abs(num)) // abs(den)
    if (num < 0 and den > 0) or (num > 0 and den < 0):
        return -magnitude
    return magnitude


def cordic_phase(n, d):
    x = 16 * d
    y = 16 * n
    z = 0
    if x < 0:
        x = -x
        y = -y
        z = 32768 if n >= 0 else -32768
    for i, step in enumerate(ATAN_TABLE):
        if y > 0:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - step
    return (z + 32) >> 6


def phase_height(peak, q8):
    return (256 * peak - q8) % 1024


def fringe_height(peak, d8, psi8):
    coarse = 256 * peak + d8
    order = (coarse - psi8 + 512) // 1024
    return psi8 + 1024 * order


def pixel_height(state, threshold, counts=None):
    """Height h8 before the window, or None when the pixel has no valid1."""
    record = readout_record(state, counts)
    peak = field(record, 52)
    before = field(record, 64)
    top = field(record, 76)
    after = field(record, 88)
    n = signed12(field(record, 100))
    d = signed12(field(record, 112))
    before_valid = field(record, 125, 1)
    after_valid = field(record, 127, 1)

    den = 2 * (before - 2 * top + after)
    if not (before_valid and after_valid and top >= threshold and den != 0):
        return None
    d8 = fit_fraction(before, top, after)
    psi8 = phase_height(peak, cordic_phase(n, d))
    h8 = fringe_height(peak, d8, psi8)
    if 0 <= h8 <= HEIGHT_MAX:
        return h8
    return None


def window_median(heights, own):
    ordered = sorted(heights)
    count = len(ordered)
    if count % 2:
        return ordered[count // 2]
    low = ordered[count // 2 - 1]
    high = ordered[count // 2]
    if abs(low - own) <= abs(high - own):
        return low
    return high


def correct_height(own, median):
    diff = median - own
    if abs(diff) > 512:
        steps = (abs(diff) + 512) // 1024
        own += 1024 * steps if diff > 0 else -1024 * steps
    if 0 <= own <= HEIGHT_MAX:
        return own
    return INVALID


def window_correct(raw):
    """raw holds h8 or None per pixel; returns the heights as sent."""
    heights = []
    for p, own in enumerate(raw):
        if own is None:
            heights.append(INVALID)
            continue
        window = [raw[q] for q in range(max(0, p - 2), min(len(raw), p + 3)) if raw[q] is not None]
        heights.append(correct_height(own, window_median(window, own)))
    return heights


def readout(states, threshold, counts=None):
    if counts is None:
        raw = [pixel_height(state, threshold) for state in states]
    else:
        raw = [pixel_height(state, threshold, counts[p % LANES]) for p, state in enumerate(states)]
    return raw, window_correct(raw)


# STREAM AND CONTROL

class ScanRecord:
    def __init__(self, frames, threshold, start_time):
        self.frames = frames
        self.threshold = threshold
        self.start_time = start_time
        self.last_word_time = None
        self.raw = None
        self.heights = None
        self.tops = None
        self.outcome = "running"


class Mezdra:
    """Word-level model of the part. Time runs in camera half periods (core cycles)."""

    def __init__(self, strict=True):
        self.strict = strict
        self.time = 0
        self.last_word_end = -RESET_QUIET_BEFORE
        self.quiet_until = 0
        self.scans = []
        self.states = [PixelState() for _ in range(PIXELS)]
        self.counts = [PortCounts() for _ in range(LANES)]
        self.undecided = []
        self.scan = None
        self.mode = IDLE
        self.reset_core_domain()

    def reset_core_domain(self):
        self.frames = FRAMES_RESET
        self.threshold = THRESHOLD_RESET
        self.held = False
        self.mode = IDLE
        self.scan = None
        self.word_count = 0

    def ambiguous(self, reason):
        if self.strict:
            raise AmbiguousStream(f"half period {self.time}: {reason}")

    # The SRAM accesses of the words still in the pipeline at a reset are not modelled.
    def undecide(self, reason):
        self.undecided.append(f"half period {self.time}: {reason}")

    # readout end
    def settle(self):
        if self.mode != READOUT:
            return
        if self.time >= self.scan.last_word_time + READOUT_LATEST_END:
            self.scan.outcome = "complete"
            self.mode = IDLE
            self.scan = None

    def in_readout_end_window(self):
        if self.mode != READOUT:
            return False
        elapsed = self.time - self.scan.last_word_time
        return READOUT_EARLIEST_END <= elapsed < READOUT_LATEST_END

    # camera words
    def camera_word(self, fv, lv, data):
        if lv:
            if self.time < self.quiet_until:
                self.ambiguous("word inside the acceptance window after a reset")
            if fv:
                self.pixel_word(data)
            else:
                self.configuration_write((data >> 16) & 0xF, data & 0xFFFF)
            self.last_word_end = self.time + 1
        self.time += 1

    def configuration_write(self, address, value):
        self.settle()
        if address == CONTROL:
            # start or withdraw
            self.held = bool(value & 1)
        elif address == FRAMES:
            if self.held and self.mode == IDLE:
                self.ambiguous("FRAMES written between a start command and its first line")
            self.frames = max(value & 0xFFF, FRAMES_MIN)
        elif address == THRESHOLD:
            if self.held and self.mode == IDLE:
                self.ambiguous("THRESHOLD written between a start command and its first line")
            self.threshold = value & 0xFFF

    def pixel_word(self, data):
        j = self.word_count
        self.word_count = (j + 1) % WORDS

        if j == 0 and self.held and self.in_readout_end_window():
            self.ambiguous("line starts at the end of a readout with a start command held")
        self.settle()

        if self.mode == IDLE and self.held and j == 0:
            self.held = False
            self.mode = SCAN
            self.scan = ScanRecord(self.frames, self.threshold, self.time)
            self.scans.append(self.scan)
            self.frame = 0

        if self.mode != SCAN:
            return

        even = data & 0x3FF
        odd = (data >> 10) & 0x3FF
        self.states[2 * j] = update_pixel(self.states[2 * j], self.frame, even, self.counts[0])
        self.states[2 * j + 1] = update_pixel(self.states[2 * j + 1], self.frame, odd, self.counts[1])

        if j == WORDS - 1:
            self.frame += 1
            if self.frame == self.scan.frames:
                self.scan.last_word_time = self.time
                self.scan.raw, self.scan.heights = readout(self.states, self.scan.threshold, self.counts)
                self.scan.tops = [state.top for state in self.states]
                self.mode = READOUT

    # events
    def check_quiet_before_reset(self):
        if self.time - self.last_word_end < RESET_QUIET_BEFORE:
            self.ambiguous("reset too close to the last word")

    def cam_reset(self, low_ns):
        self.check_quiet_before_reset()
        self.settle()
        if self.mode == READOUT and self.time - self.scan.last_word_time < READOUT_START_GUARD:
            self.ambiguous("camera reset while the readout may not have started")
        if self.mode == SCAN:
            self.scan.outcome = "abandoned"
            self.undecide("camera reset abandons a scan with pixels in flight")
            self.scan = None
            self.mode = IDLE
        self.word_count = 0
        self.time += -(-low_ns // 10)
        self.quiet_until = self.time + RESET_QUIET_AFTER

    def core_reset(self, low_ns):
        self.check_quiet_before_reset()
        if self.in_readout_end_window():
            self.ambiguous("core reset at the end of a readout")
        self.settle()
        if self.mode == SCAN:
            self.scan.outcome = "abandoned"
            self.undecide("core reset abandons a scan with pixels in flight")
        elif self.mode == READOUT:
            self.scan.outcome = "cut"
            self.undecide("core reset cuts a readout")
        self.reset_core_domain()
        self.time += -(-low_ns // 10)
        self.quiet_until = self.time + RESET_QUIET_AFTER

    def wait(self, count):
        self.time += count
        if self.mode == READOUT:
            self.time = max(self.time, self.scan.last_word_time + READOUT_LATEST_END + WAIT_SETTLE)
        self.settle()

    def run(self, entries):
        for code in entries:
            if code == END:
                break
            kind = code >> 28
            if kind == CODE_WORD:
                self.camera_word((code >> 21) & 1, (code >> 20) & 1, code & 0xFFFFF)
            elif kind == CODE_IDLE:
                self.time += code & 0xFFFFFFF
            elif kind == CODE_CAM_RESET:
                self.cam_reset(code & 0xFFFF)
            elif kind == CODE_CORE_RESET:
                self.core_reset(code & 0xFFFF)
            elif kind == CODE_WAIT:
                self.wait(code & 0xFFFFFFF)
            else:
                raise ValueError(f"unknown stream code {code:08x}")
        if self.mode == SCAN:
            self.undecide("the stream ends during a scan")
        self.time += READOUT_LATEST_END
        self.settle()
        return self.completed()

    def completed(self):
        return [scan for scan in self.scans if scan.outcome == "complete"]

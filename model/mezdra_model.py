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

class PixelState:
    __slots__ = ("samples", "previous", "previous_valid", "peak", "before", "top", "after",
                 "n", "d", "before_valid", "after_pending", "after_valid")

    def __init__(self, sample=0):
        self.samples = [0, 0, 0, sample]
        self.previous = 0
        self.previous_valid = False
        self.peak = 0
        self.before = 0
        self.top = 0
        self.after = 0
        self.n = 0
        self.d = 0
        self.before_valid = False
        self.after_pending = False
        self.after_valid = False


def five_frame_terms(samples, sample):
    oldest, older, old, last = samples
    n = 2 * (older - last)
    d = 2 * old - oldest - sample
    return n, d


def modulation(n, d):
    a = abs(n)
    b = abs(d)
    return max(a, b) + min(a, b) // 2


def update_pixel(state, frame, sample):
    if frame == 0:
        return PixelState(sample)

    if frame >= 4:
        n, d = five_frame_terms(state.samples, sample)
        m = modulation(n, d)
        if m > state.top:
            state.before = state.previous
            state.before_valid = state.previous_valid
            state.top = m
            state.peak = frame - 2
            state.n = n
            state.d = d
            state.after_pending = True
            state.after_valid = False
        elif state.after_pending:
            state.after = m
            state.after_valid = True
            state.after_pending = False
        state.previous = m
        state.previous_valid = True

    state.samples = state.samples[1:] + [sample]
    return state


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


def pixel_height(state, threshold):
    """Height h8 before the window, or None when the pixel has no valid1."""
    den = 2 * (state.before - 2 * state.top + state.after)
    if not (state.before_valid and state.after_valid and state.top >= threshold and den != 0):
        return None
    d8 = fit_fraction(state.before, state.top, state.after)
    psi8 = phase_height(state.peak, cordic_phase(state.n, state.d))
    h8 = fringe_height(state.peak, d8, psi8)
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


def readout(states, threshold):
    raw = [pixel_height(state, threshold) for state in states]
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
        self.states[2 * j] = update_pixel(self.states[2 * j], self.frame, even)
        self.states[2 * j + 1] = update_pixel(self.states[2 * j + 1], self.frame, odd)

        if j == WORDS - 1:
            self.frame += 1
            if self.frame == self.scan.frames:
                self.scan.last_word_time = self.time
                self.scan.raw, self.scan.heights = readout(self.states, self.scan.threshold)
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
        elif self.mode == READOUT:
            self.scan.outcome = "cut"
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
        self.time += READOUT_LATEST_END
        self.settle()
        return self.completed()

    def completed(self):
        return [scan for scan in self.scans if scan.outcome == "complete"]

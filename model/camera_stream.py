from mezdra_model import (CODE_CAM_RESET, CODE_CORE_RESET, CODE_IDLE, CODE_WAIT, END,
                          RESET_QUIET_AFTER, WORDS)

BLANK = 16  # eight cam_clk periods after every line and packet


class CameraStream:
    """Builds the entry list of a case file. Time counts camera half periods."""

    def __init__(self):
        self.entries = []
        self.time = 0
        self.lines = 0
        self.notes = []

    def word(self, value):
        self.entries.append(value)
        self.time += 1

    def idle(self, count):
        if count % 2:
            raise ValueError("idle count must be even")
        if count:
            self.entries.append((CODE_IDLE << 28) | count)
            self.time += count

    def packet(self, writes, blank=BLANK):
        if self.time % 2:
            raise ValueError("packet must start after a rising edge")
        for address, value in writes:
            self.word((1 << 20) | (address << 16) | (value & 0xFFFF))
        if len(writes) % 2:
            self.word(0)
        self.idle(blank)

    def line(self, samples, blank=BLANK):
        if self.time % 2:
            raise ValueError("line must start after a rising edge")
        if len(samples) != 2 * WORDS:
            raise ValueError("line must hold 2048 pixels")
        self.pixel_words(samples, 0, WORDS)
        self.idle(blank)
        self.lines += 1

    def pixel_words(self, samples, first, last):
        for j in range(first, last):
            self.word((3 << 20) | (samples[2 * j + 1] << 10) | samples[2 * j])

    def scan(self, lines, blank=BLANK):
        for samples in lines:
            self.line(samples, blank)

    def reset(self, core, low_ns=200, stop_clock=False):
        if low_ns < 100 or low_ns % 20:
            raise ValueError("reset low time must be a multiple of 20 ns from 100 ns")
        code = CODE_CORE_RESET if core else CODE_CAM_RESET
        self.entries.append((code << 28) | (int(stop_clock) << 16) | low_ns)
        self.time += -(-low_ns // 10)
        self.idle(RESET_QUIET_AFTER)

    def wait(self, count=64):
        self.entries.append((CODE_WAIT << 28) | count)
        self.time += count

    def end(self):
        self.entries.append(END)

    def words(self):
        return sum(1 for code in self.entries if code >> 28 == 0)

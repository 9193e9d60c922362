import argparse
import itertools
import math
import pathlib
import random
import subprocess
import sys
import tempfile

import mezdra_model as model
from camera_stream import CameraStream
from surface import Pixel, scan_lines

NOISE_FREE_BOUND = 0.01  # frames
NOISY_BOUND = 0.05

MODEL = pathlib.Path(__file__).resolve().parent
CASES = MODEL.parent / "tests" / "cases"


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail=""):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail else ''}")


def run_scan(pixels, frames, threshold, seed):
    stream = CameraStream()
    stream.packet([(model.FRAMES, frames), (model.THRESHOLD, threshold), (model.CONTROL, 1)])
    stream.scan(scan_lines(pixels, frames, seed))
    stream.wait()
    stream.end()
    scans = model.Mezdra().run(stream.entries)
    if len(scans) != 1:
        raise RuntimeError(f"expected one complete scan, got {len(scans)}")
    return scans[0].heights


def height_errors(pixels, heights):
    errors = []
    for pixel, height in zip(pixels, heights):
        if height == model.INVALID:
            errors.append(math.inf)
        else:
            errors.append(abs(height / 256 - pixel.height))
    return errors


def check_surface(tally, name, pixels, frames, bound, seed=1, threshold=16):
    errors = height_errors(pixels, run_scan(pixels, frames, threshold, seed))
    worst = max(range(len(errors)), key=errors.__getitem__)
    outside = sum(1 for error in errors if error > bound)
    detail = (f"max error {errors[worst]:.4f} frame at pixel {worst} (h = {pixels[worst].height:.4f}), "
              f"{outside} of {len(pixels)} outside {bound}")
    tally.check(name, outside == 0, detail)
    return errors


# ARITHMETIC AGAINST FLOATING POINT

def check_arithmetic(tally):
    rng = random.Random(7)
    worst = 0
    # Vectors shorter than 64 lose bits in the shifts and are left out.
    for _ in range(20000):
        n = rng.randint(-2046, 2046)
        d = rng.randint(-2046, 2046)
        if math.hypot(n, d) < 64:
            continue
        exact = math.atan2(n, d) * 512 / math.pi
        error = abs((model.cordic_phase(n, d) - exact + 512) % 1024 - 512)
        worst = max(worst, error)
    tally.check("cordic against atan2, length 64 and up", worst <= 1.0, f"max error {worst:.3f} of 1/256 quarter turn")

    terms = [model.five_frame_terms(samples[:4], samples[4]) for samples in itertools.product((0, 1023), repeat=5)]
    largest = max(max(abs(n), abs(d)) for n, d in terms)
    top = max(model.modulation(n, d) for n, d in terms)
    tally.check("M stays below the after-pending code", largest == 2046 and top == 3069 < model.AFTER_PENDING,
                f"|N|, |D| <= {largest}, M <= {top}, code {model.AFTER_PENDING}")

    worst = 0
    for _ in range(20000):
        top = rng.randint(1, 3069)
        before = rng.randint(0, top - 1)
        after = rng.randint(0, top)
        exact = 256 * (before - after) / (2 * (before - 2 * top + after))
        fraction = model.fit_fraction(before, top, after)
        worst = max(worst, abs(fraction - exact))
        if abs(fraction) > 128:
            worst = math.inf
    tally.check("parabolic fit against division", worst < 1.0, f"max error {worst:.3f} of 1/256 frame")

    frames = 256
    window = [100 * frames, 100 * frames, 110 * frames, 110 * frames]
    tally.check("even window at a step keeps pixel 1",
                model.window_correct(window)[1] == 100 * frames)
    tally.check("isolated pixel one fringe high is moved back",
                model.window_correct([4000, 4000, 5024, 4000, 4000])[2] == 4000)
    tally.check("negative correction is invalid",
                model.window_correct([300, 300, 900, 300, 300])[2] == model.INVALID)


# SURFACES OF KNOWN HEIGHT

def ramp(start, slope, **options):
    return [Pixel(start + slope * p, **options) for p in range(model.PIXELS)]


def check_surfaces(tally):
    # Quarter frames fall on every 16th pixel of the first ramp.
    bright = dict(background=512.0, amplitude=450.0)
    check_surface(tally, "ramp 16 to 48 frames, w 16, noise-free", ramp(16.0, 1 / 64, width=16.0, **bright), 64, NOISE_FREE_BOUND)
    check_surface(tally, "ramp 20.123 frames up, w 12, noise-free", ramp(20.123, 0.0117, width=12.0, **bright), 56, NOISE_FREE_BOUND)
    check_surface(tally, "ramp 30.5 frames down, w 20, noise-free", ramp(30.5, -0.0091, width=20.0, **bright), 64, NOISE_FREE_BOUND)

    quarter = [Pixel(24.0 + 0.25 * (p % 17), width=16.0, **bright) for p in range(model.PIXELS)]
    errors = check_surface(tally, "every quarter frame over one fringe, w 16", quarter, 52, NOISE_FREE_BOUND)
    for step in range(17):
        worst = max(errors[step::17])
        tally.check(f"quarter height {24.0 + 0.25 * step:.2f}", worst <= NOISE_FREE_BOUND, f"max error {worst:.4f}")

    dim = dict(background=300.0, amplitude=120.0)
    check_surface(tally, "dim ramp, w 12, noise-free", ramp(18.3, 1 / 100, width=12.0, **dim), 48, NOISE_FREE_BOUND)

    check_surface(tally, "ramp, w 16, noise 1.5 LSB", ramp(16.0, 1 / 64, width=16.0, noise=1.5, **bright), 64, NOISY_BOUND, seed=11)
    check_surface(tally, "ramp, w 8, noise 3 LSB", ramp(12.2, 1 / 128, width=8.0, noise=3.0, **bright), 40, NOISY_BOUND, seed=12)
    check_surface(tally, "flat 102.0 frames, w 6, noise 2 LSB", [Pixel(102.0, width=6.0, noise=2.0, **bright) for _ in range(model.PIXELS)], 112, NOISY_BOUND, seed=13)


# SCAN SEQUENCE

def count_scans(steps, lines):
    stream = CameraStream()
    stream.packet([(model.FRAMES, 8)])
    for step in steps:
        if step == "line":
            stream.line(lines[stream.lines % len(lines)])
        elif step == "reset":
            stream.reset(core=False)
        elif step == "wait":
            stream.wait()
        elif step == "ahead":
            stream.packet([(model.CONTROL, 0)], blank=0)
        else:
            stream.packet([(model.CONTROL, value) for value in step])
    stream.wait()
    stream.end()
    return len(model.Mezdra().run(stream.entries))


def check_sequence(tally):
    lines = scan_lines(ramp(3.5, 0.0003, width=3.0), 8, seed=21)
    start = (1,)
    withdraw = (0,)
    scan = ["line"] * 8
    rows = [
        ("start while idle", [start] + scan, 1),
        ("withdraw while idle with a start held", [start, "wait", withdraw] + scan, 0),
        ("withdraw during a scan with a start held",
         [start] + scan[:3] + [start] + scan[3:5] + [withdraw] + scan[5:] + scan * 2, 1),
        ("withdraw during a readout with a start held", [start] + scan[:2] + [start] + scan[2:] + ["line", withdraw] + scan * 2, 1),
        ("withdraw with nothing held", [withdraw, "wait", start] + scan, 1),
        ("start and withdraw in one packet", [(1, 0)] + scan, 0),
        ("withdraw and start in one packet", [(0, 1)] + scan, 1),
        ("withdraw one word ahead of word 0", [start, "ahead"] + scan, 0),
        ("withdraw once word 0 has started the scan", [start, "line", withdraw] + scan[1:], 1),
        ("bits 15:1 of a withdraw ignored", [start, (0xFFFE,)] + scan, 0),
        ("camera reset keeps a held start", [start, "reset"] + scan, 1),
        ("withdraw, then camera reset", [start, withdraw, "reset"] + scan, 0),
    ]
    for name, steps, scans in rows:
        got = count_scans(steps, lines)
        tally.check(f"scan sequence: {name}", got == scans, f"{got} scans, expected {scans}")


# SRAM PORT COUNTS

def scan_events(lines):
    """Pixel-frames, new peaks and frames after a peak, from the samples alone."""
    new_peaks = 0
    after = 0
    for p in range(model.PIXELS):
        samples = [line[p] for line in lines]
        top = 0
        peak_before = False
        for k in range(4, len(samples)):
            n, d = model.five_frame_terms(samples[k - 4:k], samples[k])
            m = model.modulation(n, d)
            if m > top:
                new_peaks += 1
                top = m
                peak_before = True
            else:
                after += peak_before
                peak_before = False
    return len(lines) * model.PIXELS, new_peaks, after


def check_port_counts(tally):
    pixels = [Pixel(4.5 + 6.0 * p / 2047, width=5.0, noise=1.0) for p in range(model.PIXELS)]
    frames = 16
    lines = scan_lines(pixels, frames, seed=31)
    stream = CameraStream()
    stream.packet([(model.FRAMES, frames), (model.THRESHOLD, 32), (model.CONTROL, 1)])
    stream.scan(lines)
    stream.wait()
    stream.end()
    machine = model.Mezdra()
    machine.run(stream.entries)

    pixel_frames, new_peaks, after = scan_events(lines)
    first = model.PIXELS
    expected = {
        "A": [pixel_frames, pixel_frames, first + new_peaks, first + new_peaks + after],
        "A mask bits": [32 * pixel_frames, 32 * pixel_frames, 32 * (first + new_peaks),
                        32 * first + 20 * new_peaks + 13 * after],
        "B": [pixel_frames - first + model.PIXELS] * 2 + [model.PIXELS] * 2,
    }
    got = {"A": [], "A mask bits": [], "B": []}
    for sram in range(model.SRAMS):
        got["A"].append(sum(counts.a_enabled[sram] for counts in machine.counts))
        got["A mask bits"].append(sum(counts.a_mask_bits[sram] for counts in machine.counts))
        got["B"].append(sum(counts.b_enabled[sram] for counts in machine.counts))
    events = f"{pixel_frames} pixel-frames, {new_peaks} new peaks, {after} frames after a peak"
    tally.check("port counts of a scan from its pixel-frames, new peaks and frames after a peak",
                got == expected and not machine.undecided,
                events if got == expected else f"{events}, counts {got}, expected {expected}")


# CASE FILES

def first_difference(generated, committed):
    if generated == committed:
        return None
    offset = next((i for i, (a, b) in enumerate(zip(generated, committed)) if a != b), min(len(generated), len(committed)))
    line = generated[:offset].count(b"\n") + 1
    return f"differs from byte {offset + 1} (line {line}) on, {len(generated)} bytes generated, {len(committed)} on file"


def check_cases(tally, committed):
    shown = committed.resolve()
    if shown.is_relative_to(pathlib.Path.cwd()):
        shown = shown.relative_to(pathlib.Path.cwd())
    with tempfile.TemporaryDirectory() as folder:
        run = subprocess.run([sys.executable, str(MODEL / "make_cases.py"), "--out", folder],
                             capture_output=True, text=True)
        output = (run.stdout + run.stderr).strip().splitlines() or ["no output"]
        tally.check("make_cases.py writes every case to a scratch folder", run.returncode == 0,
                    "" if run.returncode == 0 else output[-1])

        generated = {path.name: path.read_bytes() for path in pathlib.Path(folder).iterdir()}
        on_file = {path.name: path.read_bytes() for path in committed.iterdir() if path.suffix in (".cam", ".hgt", ".txt")}
        same = 0
        for name in sorted(set(generated) | set(on_file)):
            if name not in generated:
                tally.check(f"case file {name}", False, "committed but not generated")
            elif name not in on_file:
                tally.check(f"case file {name}", False, f"generated but not in {shown}")
            else:
                difference = first_difference(generated[name], on_file[name])
                same += difference is None
                tally.check(f"case file {name}", difference is None,
                            difference or f"{len(on_file[name])} bytes, identical to {shown / name}")
        print(f"{same} of {len(on_file)} case files in {shown} regenerated byte for byte")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bad-phase", action="store_true", help="use psi = (c + q) mod 4 to show that the checks fail")
    parser.add_argument("--committed", type=pathlib.Path, default=CASES,
                        help="folder of case files that make_cases.py must reproduce")
    arguments = parser.parse_args()
    if arguments.bad_phase:
        model.phase_height = lambda peak, q8: (256 * peak + q8) % 1024

    tally = Tally()
    try:
        check_arithmetic(tally)
        check_surfaces(tally)
        check_sequence(tally)
        check_port_counts(tally)
        check_cases(tally, arguments.committed)
    except Exception as error:
        tally.check("model run", False, repr(error))
    print(f"{tally.passed} passed, {tally.failed} failed")
    return 1 if tally.failed else 0


if __name__ == "__main__":
    sys.exit(main())

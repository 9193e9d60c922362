#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import sys
from collections import Counter, defaultdict

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
LIBERTY = [
    "{FLOW_HOME}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
    "{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
    "{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib",
]

LOGIC_UNITS = [
    "lane 0", "lane 1", "readout", "receiver", "camera FIFO", "control", "transmitter", "reset", "clock controllers",
]
SRAM_UNITS = [f"lane {lane} SRAM {sram}" for lane in range(2) for sram in range(4)]
OTHER_ROWS = ["pads", "spare cells", "hold buffers", "fill and antenna cells", "unattributed"]
ROWS = LOGIC_UNITS + ["clock tree"] + SRAM_UNITS + OTHER_ROWS
RULES = ["hierarchy name", "role name", "clock net", "fanout", "fan-in", "none"]

# Named cells, by their place in the RTL hierarchy or their role in the flow
NAMES = [
    (r"u_core\.u_lane(\d)\.u_sram(\d)\.", "lane {0} SRAM {1}"),
    (r"u_core\.u_lane(\d)\.", "lane {0}"),
    (r"u_core\.u_readout\.", "readout"),
    (r"u_core\.u_receiver\.", "receiver"),
    (r"u_core\.u_cam_fifo\.", "camera FIFO"),
    (r"u_core\.u_control\.", "control"),
    (r"u_core\.u_transmitter\.", "transmitter"),
    (r"u_core\.u_reset\.", "reset"),
    (r"u_core\.u_\w+_(?:occ|gate)\.", "clock controllers"),
    (r"clkbuf_|clkload\d|clock_", "clock tree"),
    (r"u_pad_|IO_", "pads"),
    (r"spare_", "spare cells"),
    (r"FILLER_|ANTENNA_|block_diode_", "fill and antenna cells"),
]

# Hold buffers are placed by connectivity like other unnamed cells, so that
# the logic ahead of them can see through them, and are then reported apart.
HOLD = r"hold\d+"


def fail(message):
    print(f"power_units: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_power(path):
    lines = read_text(path).splitlines()
    header = lines[0].split("\t") if lines else []
    missing = [name for name in COLUMNS if name not in header]
    if missing:
        fail(f"{path} has no column {', '.join(missing)}")
    index = [header.index(name) for name in COLUMNS]
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        values = [fields[position] for position in index] if len(fields) == len(header) else []
        try:
            internal, switching, leakage, total = (float(value) for value in values[2:])
        except ValueError:
            fail(f"{path} line {number} unparsed: {line[:120]}")
        name, cell = values[:2]
        # A total must be the sum of its parts, which also catches a number cut short.
        parts = internal + switching + leakage
        if not (name and cell and name not in power and math.isfinite(total)
                and math.isclose(parts, total, rel_tol=1e-6, abs_tol=1e-15)):
            fail(f"{path} line {number} unparsed: {line[:120]}")
        power[name] = (cell, total)
    if not power:
        fail(f"{path} has no instances")
    return power


def read_liberty(paths):
    directions = {}
    clocks = set()
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*"?([^";]*?)"?\s*;')
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S).replace("\\\n", " ")
        groups = []
        for match in token.finditer(text):
            if match[1]:
                groups.append((match[1], match[2].strip(' "').split("[")[0]))
            elif match[0] == "}":
                if not groups:
                    fail(f"{path}: unbalanced braces")
                groups.pop()
            elif len(groups) > 2 and groups[1][0] == "cell" and groups[-1][0] in ("pin", "bus"):
                pin = (groups[1][1], groups[-1][1])
                if match[3] == "direction":
                    directions[pin] = match[4]
                elif match[3] == "clock" and match[4] == "true":
                    clocks.add(pin)
        if groups or not directions:
            fail(f"{path}: unbalanced braces or no pins")
    return directions, clocks


def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", read_text(path))
    token = re.compile(r"\\\S+|\.\w+|[(){},]|[^\s(){},]+")
    constant = re.compile(r"\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+")
    instances = {}
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in ("module", "endmodule", "input", "output", "inout", "wire"):
            continue
        match = re.fullmatch(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*", statement, flags=re.S)
        if not match:
            fail(f"{path}: unparsed statement {' '.join(words)[:120]}")
        pins = defaultdict(list)
        pin = None
        depth = 0
        for word in token.findall(match[3]):
            if word.startswith(".") and depth == 0:
                pin = word[1:]
            elif word in "(){},":
                depth += {"(": 1, ")": -1}.get(word, 0)
            elif pin is not None and not constant.fullmatch(word):
                pins[pin].append(word.lstrip("\\"))
        if depth or pin is None and match[3].strip():
            fail(f"{path}: unparsed connections of {match[2]}")
        instances[match[2].lstrip("\\")] = (match[1], pins)
    if not instances or not text.rstrip().endswith("endmodule"):
        fail(f"{path} has no instances or does not end its module")
    return instances


def attribute(power, instances, directions, clock_pins):
    unit = {}
    rule = {}
    for name in power:
        for pattern, target in NAMES:
            match = re.match(pattern, name)
            if match:
                unit[name] = target.format(*match.groups())
                rule[name] = "hierarchy name" if name.startswith("u_core.") else "role name"
                break
        else:
            if name.startswith("u_core."):
                fail(f"{name} is in the core but in no unit")
    unknown = [name for name in instances if name not in power]
    if unknown:
        fail(f"{len(unknown)} instances of the netlist are not in the power table, e.g. {unknown[0]}")

    # CONNECTIVITY
    drivers = defaultdict(list)
    loads = defaultdict(list)
    inputs = defaultdict(list)
    outputs = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            direction = directions.get((cell, pin))
            clock = (cell, pin) in clock_pins
            if direction is None and name not in unit:
                fail(f"no Liberty direction for pin {pin} of {cell} ({name})")
            for net in nets:
                if direction in ("output", "inout"):
                    drivers[net].append(name)
                    outputs[name].append(net)
                if direction in ("input", "inout"):
                    loads[net].append((name, clock))
                    inputs[name].append((net, clock))

    # CLOCK NETS
    # Traced back from every clock pin through single-input cells and the
    # clock pins of gates. The trace ends at named logic, so the controllers
    # keep their own gates and OR cells and the pads stay pads.
    queue = [net for name in instances for net, clock in inputs[name] if clock]
    traced = set()
    while queue:
        for driver in drivers[queue.pop()]:
            if driver in traced:
                continue
            traced.add(driver)
            if driver not in unit:
                unit[driver] = "clock tree"
                rule[driver] = "clock net"
            elif unit[driver] != "clock tree":
                continue
            through = [net for net, clock in inputs[driver] if clock]
            if not through and len(inputs[driver]) == 1:
                through = [inputs[driver][0][0]]
            queue.extend(through)

    # FANOUT, THEN FAN-IN
    # An unnamed cell takes the unit of most of its loads, one level of cells
    # per pass, so the nearest registers decide. An SRAM's pins count for its
    # lane, and a tie goes to the unit listed first. A cell whose loads are
    # all outside the logic (pads, spares) takes the unit of most of its
    # drivers instead. Clock pins do not vote.
    def vote(name):
        target = unit.get(name, "").split(" SRAM")[0]
        return target if target in LOGIC_UNITS else None

    def fanout(name):
        return [load for net in outputs[name] for load, clock in loads[net] if not clock]

    def fanin(name):
        return [driver for net, clock in inputs[name] for driver in drivers[net]]

    pending = [name for name in instances if name not in unit]
    while pending:
        for step, neighbours in (("fanout", fanout), ("fan-in", fanin)):
            found = {}
            for name in pending:
                votes = Counter(vote(other) for other in neighbours(name))
                votes.pop(None, None)
                if votes:
                    found[name] = min(votes, key=lambda target: (-votes[target], LOGIC_UNITS.index(target)))
            if found:
                break
        if not found:
            break
        for name, target in found.items():
            unit[name] = target
            rule[name] = step
        pending = [name for name in pending if name not in found]

    for name in power:
        if name not in unit:
            unit[name], rule[name] = "unattributed", "none"
        elif re.fullmatch(HOLD, name) and rule[name] != "clock net":
            unit[name] = "hold buffers"
    return unit, rule


def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    border = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(value).rjust(width) if column else str(value).ljust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        return "  ".join(cells).rstrip()

    return "\n".join([border, line(header), border] + [line(row) for row in rows] + [border])


def main():
    parser = argparse.ArgumentParser(description="Sign-off power summed by unit of the chip")
    parser.add_argument("power", help="instance power table of sign-off (power/instances.tsv)")
    parser.add_argument("netlist", help="final netlist that the power was computed on (layout/final.v)")
    parser.add_argument("--liberty", action="append",
                        help="Liberty for pin directions, repeated, default the kit's typical views")
    parser.add_argument("--csv", help="also write the units to this CSV file")
    args = parser.parse_args()
    liberty = args.liberty
    if not liberty:
        for variable in ("FLOW_HOME", "PDK_ROOT"):
            if not os.environ.get(variable):
                fail(f"{variable} is not set and no --liberty is given")
        liberty = [path.format(**os.environ) for path in LIBERTY]

    power = read_power(args.power)
    directions, clock_pins = read_liberty(liberty)
    instances = read_netlist(args.netlist)
    unit, rule = attribute(power, instances, directions, clock_pins)

    # SUMS
    cells = Counter(unit.values())
    watts = Counter()
    rule_cells = Counter(rule.values())
    rule_watts = Counter()
    for name, (cell, drawn) in power.items():
        watts[unit[name]] += drawn
        rule_watts[rule[name]] += drawn
    total = math.fsum(drawn for cell, drawn in power.values())
    strays = set(unit.values()) - set(ROWS)
    if strays or sum(cells.values()) != len(power):
        fail(f"cells left out of the rows: {', '.join(sorted(strays))}")

    # The table must add up as printed, not only in floating point.
    milliwatts = {row: round(watts[row] * 1e3, 3) for row in ROWS}
    printed = sum(milliwatts.values())
    drift = abs(printed - round(total * 1e3, 3))
    if abs(math.fsum(watts.values()) - total) > 1e-9 * total or drift > 0.0005 * len(ROWS):
        fail(f"the rows sum to {printed:.3f} mW and the instances to {total * 1e3:.3f} mW")

    rows = [[row, cells[row], f"{milliwatts[row]:.3f}", f"{100 * watts[row] / total:.2f}"] for row in ROWS]
    rows.append(["total", len(power), f"{total * 1e3:.3f}", "100.00"])
    print(f".. Generated by scripts/power_units.py from {args.power} and {args.netlist}")
    print()
    print(simple_table(["Unit", "Cells", "Power (mW)", "Share (%)"], rows))
    print()
    rules = [[name, rule_cells[name], f"{rule_watts[name] * 1e3:.3f}"] for name in RULES]
    print(simple_table(["Rule", "Cells", "Power (mW)"], rules))

    if args.csv:
        try:
            with open(args.csv, "w", newline="") as file:
                writer = csv.writer(file)
                writer.writerow(["unit", "cells", "power_mw", "share_percent"])
                writer.writerows(rows)
        except OSError as error:
            fail(f"cannot write {args.csv}: {error.strerror}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

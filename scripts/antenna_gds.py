#!/usr/bin/env python3
import argparse
import collections
import os
import subprocess
import sys

import klayout.rdb as rdb

# The kit's antenna deck counts a diode or driver on a net from the first
# metal, although it protects a gate only from the layer that joins it, and
# sign-off's check_antennas passed nets into the SRAMs that this check fails.
# This copy of the deck counts a diode only from the layer that joins it and
# judges every gate by the limit without a diode, 200, as the technology LEF
# does. Every marker fails.
STRICT = [
    "-e", "s/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ \"d\" => diode, var =>/; "
          "s/area(#{var})/area(d) > 0.16 ? 0 : &/",
]
LIMIT = 200.0


# Cumulative ratio that each Ant.b marker is judged by, by layer
CUMULATIVE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}


def values(report, item):
    """The marker's polygon and its named values"""
    shape = None
    named = {}
    for value in item.each_value():
        text = value.to_s()
        if value.tag_id:
            named[report.tag_name(value.tag_id).lstrip("#")] = float(text.split(":", 1)[1])
        elif shape is None:
            shape = text
    return shape, named


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", default="mezdra")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    # The deck opens relative paths from the layout's folder
    args.gds = os.path.abspath(args.gds)
    args.out = os.path.abspath(args.out)

    kit = os.environ.get("PDK_ROOT")
    if not kit:
        sys.exit("antenna gds: PDK_ROOT is not set")
    decks = os.path.join(kit, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    deck = os.path.join(decks, "antenna.drc")
    for path in (args.gds, deck):
        if not os.path.isfile(path):
            sys.exit(f"antenna gds: {path} not found")
    os.makedirs(args.out, exist_ok=True)

    # STRICT DECK
    strict = os.path.join(args.out, "antenna_strict.drc")
    with open(strict, "w") as output:
        subprocess.run(["sed", *STRICT, "-e", f"s|^ *script_dir = .*|script_dir = '{decks}'|", deck],
                       stdout=output, check=True)
    with open(strict) as text:
        body = text.read()
    for needle in ('{ "d" => diode, var =>', "area(d) > 0.16 ? 0 : area(", f"script_dir = '{decks}'"):
        if needle not in body:
            sys.exit(f"antenna gds: the kit's deck changed, '{needle}' is not in the strict copy")

    # RUN
    report_path = os.path.join(args.out, "antenna.lyrdb")
    if os.path.exists(report_path):
        os.remove(report_path)
    log_path = os.path.join(args.out, "antenna.log")
    with open(log_path, "w") as log:
        status = subprocess.run(
            ["klayout", "-b", "-r", strict, "-rd", f"input={args.gds}", "-rd", f"topcell={args.top}",
             "-rd", f"report={report_path}"],
            stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(report_path):
        sys.exit(f"antenna gds: the deck failed (exit {status}), see {log_path}")

    # MARKERS
    # Each gate over the limit is reported once for every layer from the first
    # one that takes it over, so gates are listed by their polygon.
    report = rdb.ReportDatabase("")
    report.load(report_path)
    names = {category.rdb_id(): category.name() for category in report.each_category()}
    if not any(name.startswith("Ant.b_") for name in names.values()):
        sys.exit(f"antenna gds: no Ant.b rule in {report_path}")
    counts = collections.Counter()
    gates = {}
    for item in report.each_item():
        rule = names[item.category_id()]
        counts[rule] += 1
        shape, named = values(report, item)
        ratio = 0.0
        if rule.startswith("Ant.b_"):
            layer = rule.split("_", 1)[1]
            if layer not in CUMULATIVE or CUMULATIVE[layer] not in named:
                sys.exit(f"antenna gds: a {rule} marker carries no cumulative ratio that can be read")
            ratio = named[CUMULATIVE[layer]]
        first, worst = gates.get(shape, (rule, ratio))
        gates[shape] = (first, max(worst, ratio))

    print(f"antenna gds: {args.gds}, top cell {args.top}")
    for rule, count in sorted(counts.items()):
        print(f"antenna gds: {count} {rule} markers")
    # Rules other than Ant.b carry no cumulative ratio and are listed at 0
    for shape, (first, worst) in sorted(gates.items(), key=lambda entry: -entry[1][1]):
        print(f"  ratio {worst:7.1f} from {first:18} gate {shape}")
    if gates:
        print(f"antenna gds: FAIL, {len(gates)} gates above a ratio of {LIMIT:g}")
        return 1
    print(f"antenna gds: pass, no gate above a ratio of {LIMIT:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

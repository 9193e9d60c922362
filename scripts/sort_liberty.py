#!/usr/bin/env python3
"""Puts each pin's timing groups of a Liberty model in a fixed order.

write_timing_model lists the arcs of a pin with several related clocks in an
order that changes from run to run, so the groups are sorted by their text.
"""
import re
import sys


def group_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    raise SystemExit(f"sort_liberty: group at line {start + 1} is not closed")


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: sort_liberty.py IN OUT")
    lines = open(sys.argv[1]).read().splitlines()
    out = []
    index = 0
    sorted_runs = 0
    while index < len(lines):
        if not re.match(r"\s*timing\s*\(\s*\)\s*\{\s*$", lines[index]):
            out.append(lines[index])
            index += 1
            continue
        groups = []
        while index < len(lines) and re.match(r"\s*timing\s*\(\s*\)\s*\{\s*$", lines[index]):
            end = group_end(lines, index)
            groups.append(lines[index:end + 1])
            index = end + 1
        if len(groups) > 1:
            sorted_runs += 1
        for group in sorted(groups, key="\n".join):
            out.extend(group)
    if not any(line.startswith("library") for line in out):
        raise SystemExit("sort_liberty: no library group")
    with open(sys.argv[2], "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"sort_liberty: {sorted_runs} pins with several timing groups")


if __name__ == "__main__":
    main()

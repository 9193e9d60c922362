#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

# Sign-off reads no marker inside a pad cell, and some of the kit's supply
# pads break the contact and TopVia2 spacing rules at an edge that they share
# with another pad. The kit's decks run on a copy of the ring's cells in their
# places, and beside it on copies of the same cells split into sets in which
# no two abut. A marker near a shared edge fails the check unless one of its
# two cells has it in its own set too. Some of the kit's own markers depend on
# where the cell is placed, so the cells are not moved within a copy. Markers
# away from the shared edges lie inside one cell and are listed but not judged.
RING_CELL = re.compile(r"^sg13g2_(IOPad\w+|Filler\d+|Corner)$")
BAND = 5.0  # judged beyond each shared edge
SHIFT = 10000.0  # between the copies, a whole number of grid steps

Ring = collections.namedtuple("Ring", "master box trans")
Edge = collections.namedtuple("Edge", "axis where low high first second")


def lef_sizes(path):
    sizes = {}
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def ring_cells(top, sizes):
    cells = []
    for inst in top.each_inst():
        master = inst.cell.name
        if not RING_CELL.match(master):
            continue
        if master not in sizes:
            sys.exit(f"pad drc: no LEF size for {master}")
        width, height = sizes[master]
        box = db.DBox(0, 0, width, height).transformed(inst.dcplx_trans)
        cells.append(Ring(master, box, inst.dcplx_trans))
    return cells


def shared_edges(cells):
    """Edges where two outlines touch over more than 1 um"""
    edges = []
    for index, first in enumerate(cells):
        a = first.box
        for second in cells[index + 1:]:
            b = second.box
            if abs(a.right - b.left) < 1e-3 or abs(b.right - a.left) < 1e-3:
                x = a.right if abs(a.right - b.left) < 1e-3 else a.left
                low, high = max(a.bottom, b.bottom), min(a.top, b.top)
                if high - low > 1.0:
                    edges.append(Edge("x", x, low, high, first, second))
            elif abs(a.top - b.bottom) < 1e-3 or abs(b.top - a.bottom) < 1e-3:
                y = a.top if abs(a.top - b.bottom) < 1e-3 else a.bottom
                low, high = max(a.left, b.left), min(a.right, b.right)
                if high - low > 1.0:
                    edges.append(Edge("y", y, low, high, first, second))
    return edges


def apart(cells, edges):
    """Sets of ring cells in which no two share an edge"""
    neighbours = collections.defaultdict(set)
    for edge in edges:
        neighbours[id(edge.first)].add(id(edge.second))
        neighbours[id(edge.second)].add(id(edge.first))
    colour = {}
    for cell in cells:
        taken = {colour[other] for other in neighbours[id(cell)] if other in colour}
        colour[id(cell)] = min(set(range(len(taken) + 1)) - taken)
    sets = collections.defaultdict(list)
    for cell in cells:
        sets[colour[id(cell)]].append(cell)
    return colour, [sets[index] for index in sorted(sets)]


def box_key(rule, box):
    return (rule, round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))


def edge_box(edge, across, along):
    if edge.axis == "x":
        return db.DBox(edge.where - across, edge.low - along, edge.where + across, edge.high + along)
    return db.DBox(edge.low - along, edge.where - across, edge.high + along, edge.where + across)


def run_decks(runner, gds, top, run_dir, cores):
    """The kit's main and maximal decks without density; returns the merged report"""
    subprocess.run(["rm", "-rf", run_dir], check=True)
    log_path = run_dir + ".log"
    with open(log_path, "w") as log:
        status = subprocess.run(
            [sys.executable, runner, f"--path={gds}", f"--topcell={top}", f"--run_dir={run_dir}",
             "--no_density", f"--mp={cores}"],
            stdout=log, stderr=subprocess.STDOUT).returncode
    with open(log_path) as log:
        if "Total DRC Run time" not in log.read():
            sys.exit(f"pad drc: the kit's decks did not finish on {gds} (exit {status}), see {log_path}")
    maximal = glob.glob(os.path.join(run_dir, "*_sg13g2_maximal.log"))
    if not maximal or "maximum ruleSet completed" not in open(maximal[0]).read():
        sys.exit(f"pad drc: the maximal deck did not complete on {gds}, see {run_dir}")
    # The runner merges the reports of both decks into one
    reports = glob.glob(os.path.join(run_dir, "*_full.lyrdb"))
    if len(reports) != 1:
        sys.exit(f"pad drc: {len(reports)} merged reports in {run_dir}, expected 1")
    return reports[0]


def placements(report, cell_id, memo):
    """Transformations from a report cell to the top"""
    if cell_id not in memo:
        result = []
        for reference in report.cell_by_id(cell_id).each_reference():
            for outer in placements(report, reference.parent_cell_id, memo):
                result.append(outer * reference.trans)
        memo[cell_id] = result or [db.DCplxTrans()]
    return memo[cell_id]


def markers(report_path):
    """Every marker as (rule, box in top coordinates)"""
    report = rdb.ReportDatabase("")
    report.load(report_path)
    names = {category.rdb_id(): category.name() for category in report.each_category()}
    memo = {}
    found = []
    for item in report.each_item():
        rule = names[item.category_id()]
        local = db.DBox()
        for value in item.each_value():
            for x, y in re.findall(r"(-?\d+(?:\.\d+)?),(-?\d+(?:\.\d+)?)", value.to_s()):
                local += db.DPoint(float(x), float(y))
        if local.empty():
            sys.exit(f"pad drc: a {rule} marker in {report_path} has no readable shape")
        # A deep run reports a marker once in its cell, for every placement
        for trans in placements(report, item.cell_id(), memo):
            found.append((rule, local.transformed(trans)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", default="mezdra")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cores", type=int, default=4)
    args = parser.parse_args()

    kit = os.environ.get("PDK_ROOT")
    if not kit:
        sys.exit("pad drc: PDK_ROOT is not set")
    io_lef = os.path.join(kit, "ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef")
    runner = os.path.join(kit, "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py")
    for path in (args.gds, io_lef, runner):
        if not os.path.isfile(path):
            sys.exit(f"pad drc: {path} not found")
    os.makedirs(args.out, exist_ok=True)

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"pad drc: no cell {args.top} in {args.gds}")
    cells = ring_cells(top, lef_sizes(io_lef))
    edges = shared_edges(cells)
    pads = sum(1 for cell in cells if cell.master.startswith("sg13g2_IOPad"))
    print(f"pad drc: {len(cells)} ring cells, {pads} pads, {len(edges)} shared edges")
    if pads == 0 or not edges:
        sys.exit("pad drc: no pad ring found")

    # COPIES
    combined = layout.create_cell("pad_drc")
    colour, sets = apart(cells, edges)
    for index, members in enumerate([cells] + sets):
        for cell in members:
            shift = db.DCplxTrans(db.DVector(index * SHIFT, 0)) * cell.trans
            combined.insert(db.DCellInstArray(layout.cell(cell.master).cell_index(), shift))
    options = db.SaveLayoutOptions()
    options.select_cell(combined.cell_index())
    copy_gds = os.path.join(args.out, "pad_drc.gds")
    layout.write(copy_gds, options)
    print(f"pad drc: the ring, and its cells in {len(sets)} sets that do not abut")

    # DECKS
    found = markers(run_decks(runner, copy_gds, "pad_drc", os.path.join(args.out, "drc"), args.cores))
    ring_markers = []
    own = [set() for _ in sets]
    for rule, box in found:
        index = int(round(box.center().x / SHIFT))
        if index == 0:
            ring_markers.append((rule, box))
        elif 1 <= index <= len(sets):
            own[index - 1].add(box_key(rule, box.moved(-index * SHIFT, 0)))

    # MARKERS AT SHARED EDGES
    bands = [(edge, edge_box(edge, BAND, 0.0)) for edge in edges]
    judged = collections.defaultdict(collections.Counter)
    inherent = collections.Counter()
    away = collections.Counter()
    for rule, box in ring_markers:
        hit = [index for index, (edge, band) in enumerate(bands)
               if band.overlaps(box) or band.contains(box.center())]
        if not hit:
            away[rule] += 1
            continue
        edge = edges[hit[0]]
        if any(box_key(rule, box) in own[colour[id(cell)]] for cell in (edge.first, edge.second)):
            inherent[rule] += 1
            continue
        judged[hit[0]][rule] += 1

    def counts(counter):
        return ", ".join(f"{rule} {count}" for rule, count in sorted(counter.items()))

    if away:
        print(f"pad drc: not judged, away from the shared edges: {counts(away)}")
    if inherent:
        print(f"pad drc: not judged, at shared edges and also on one cell apart: {counts(inherent)}")
    total = collections.Counter()
    for index in sorted(judged):
        edge = edges[index]
        middle = edge_box(edge, 0.0, 0.0).center()
        print(f"  {counts(judged[index])} at ({middle.x:.3f}, {middle.y:.3f}) "
              f"between {edge.first.master} and {edge.second.master}")
        total.update(judged[index])
    if total:
        print(f"pad drc: FAIL, {sum(total.values())} markers at {len(judged)} shared edges ({counts(total)})")
        return 1
    print(f"pad drc: pass, no marker within {BAND:g} um of {len(edges)} shared edges")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import hashlib
import os
import pathlib
import subprocess
import sys
import time

import klayout.db as kdb
import klayout.rdb as rdb

DECK = "libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc"
DONE = "KLayout DRC run for maximum ruleSet completed"

# The deck's longest reach is the 150 um pad opening test (Pad.a1), and its
# other rules reach 50 um at most. A tile is checked with this much of its
# neighbours around it, so every rule sees the same shapes near the tile as
# on the whole die, and a false marker where the clip cuts a shape lies
# outside the tile.
HALO_UM = 160.0


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--columns", type=int, default=4)
    parser.add_argument("--rows", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=12)
    parser.add_argument("--timeout", type=float, default=4 * 3600.0, help="seconds per tile")
    parser.add_argument("--stand", help="CSV of markers that stand: rule, cell, markers, reason")
    parser.add_argument("--reuse", action="store_true", help="keep finished tiles of the same input")
    return parser.parse_args()


def tile_boxes(die, columns, rows):
    xs = [die.left + die.width() * i // columns for i in range(columns + 1)]
    ys = [die.bottom + die.height() * j // rows for j in range(rows + 1)]
    for j in range(rows):
        for i in range(columns):
            yield f"t{j}{i}", kdb.Box(xs[i], ys[j], xs[i + 1], ys[j + 1])


def write_clips(layout, top_index, tiles, halo, out):
    die = layout.cell(top_index).bbox().dup()
    paths = {}
    for name, core in tiles:
        clip = core.enlarged(halo, halo) & die
        index = layout.clip(top_index, clip)
        options = kdb.SaveLayoutOptions()
        options.format = "GDS2"
        options.select_cell(index)
        path = out / f"{name}.gds"
        layout.write(str(path), options)
        paths[name] = (path, layout.cell(index).name)

        # A clip that holds the whole die is the top cell itself.
        if index != top_index:
            layout.prune_cell(index, -1)
    return paths


def finished(out, name):
    log = out / f"{name}.log"
    return (out / f"{name}.lyrdb").is_file() and log.is_file() and DONE in log.read_text(errors="replace")


def stamp(gds, deck, columns, rows):
    digest = hashlib.sha256()
    for path in (gds, deck):
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
    digest.update(f"{columns} {rows} {HALO_UM}".encode())
    return digest.hexdigest()


def run_tile(deck, name, clip, out, timeout):
    gds, top = clip
    report = out / f"{name}.lyrdb"
    log = out / f"{name}.log"
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"log={out / (name + '.deck.log')}",
               "-rd", "threads=1", "-rd", "run_mode=deep", "-rd", "no_recommended=false"]
    start = time.time()
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return name, f"timed out after {timeout:.0f} s", time.time() - start
    if status != 0:
        return name, f"klayout exited with {status}", time.time() - start
    if DONE not in log.read_text(errors="replace"):
        return name, "the deck's completion line is missing from its log", time.time() - start
    if not report.is_file():
        return name, "no report database", time.time() - start
    return name, None, time.time() - start


def geometry(value):
    for kind in ("box", "polygon", "edge", "edge_pair", "path", "text"):
        if getattr(value, f"is_{kind}")():
            return getattr(value, kind)().bbox()
    return None


def placements(layout, name):
    """Placements of a cell in the top cell, in micrometres."""
    cell = layout.cell(name)
    if cell is None:
        raise SystemExit(f"extra_drc: the report names a cell {name} that the tile does not hold")
    if cell.cell_index() == layout.top_cell().cell_index():
        return [kdb.DCplxTrans()]
    to_microns = kdb.CplxTrans(layout.dbu)
    found = []
    walk = kdb.RecursiveInstanceIterator(layout, layout.top_cell())
    walk.targets = [cell.cell_index()]
    while not walk.at_end():
        if walk.inst_cell().cell_index() == cell.cell_index():
            placement = walk.trans() * walk.current_inst_element().specific_cplx_trans()
            found.append(to_microns * placement * to_microns.inverted())
        walk.next()
    return found


def markers(report, clip, core):
    # In deep mode a marker is reported once in the cell where it lies, so it
    # is repeated at each placement of that cell in the tile. A cell that the
    # deck split into orientation variants names one placement of a group of
    # orientations, so every variant's markers go to every placement and the
    # count below takes each position once. That can add a marker, never lose
    # one.
    layout = kdb.Layout()
    layout.read(str(clip))
    database = rdb.ReportDatabase("")
    database.load(str(report))
    cached = {}
    found = []
    for item in database.each_item():
        category = database.category_by_id(item.category_id()).name()
        boxes = [geometry(value) for value in item.each_value()]
        boxes = [box for box in boxes if box is not None]
        if not boxes:
            raise SystemExit(f"extra_drc: {report}: a {category} item has no geometry")
        box = kdb.DBox()
        for each in boxes:
            box += each
        cell = database.cell_by_id(item.cell_id()).name()
        if cell not in cached:
            cached[cell] = placements(layout, cell)

        # Clipping renames a cut cell with a suffix
        name = cell.split("$")[0]
        found += [(category, name, placement * box) for placement in cached[cell]]
    return [(category, name, box) for category, name, box in found if box.touches(core)]


def standing(path):
    if not path:
        return {}
    entries = {}
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            if not row.get("reason", "").strip():
                raise SystemExit(f"extra_drc: {path}: {row['rule']} in {row['cell']} has no reason")
            entries[(row["rule"], row["cell"])] = int(row["markers"])
    return entries


def main():
    args = parse_arguments()
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        raise SystemExit("extra_drc: PDK_ROOT is not set")
    deck = pathlib.Path(kit) / "ihp-sg13g2" / DECK
    if not deck.is_file():
        raise SystemExit(f"extra_drc: no deck {deck}")
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    layout = kdb.Layout()
    layout.read(args.gds)
    if not layout.has_cell(args.top):
        raise SystemExit(f"extra_drc: no cell {args.top} in {args.gds}")
    top_index = layout.cell(args.top).cell_index()
    tiles = list(tile_boxes(layout.cell(top_index).bbox().dup(), args.columns, args.rows))
    halo = int(round(HALO_UM / layout.dbu))

    # Tiles
    # A finished tile is kept only when the input, the deck and the tiling
    # are those that it was made from.
    key = stamp(args.gds, deck, args.columns, args.rows)
    record = out / "stamp.txt"
    if args.reuse and record.is_file() and record.read_text().strip() == key:
        clips = {}
        for name, _ in tiles:
            clip = kdb.Layout()
            clip.read(str(out / f"{name}.gds"))
            clips[name] = (out / f"{name}.gds", clip.top_cell().name)
    else:
        record.unlink(missing_ok=True)
        clips = write_clips(layout, top_index, tiles, halo, out)
        for name, _ in tiles:
            for suffix in (".lyrdb", ".log"):
                (out / f"{name}{suffix}").unlink(missing_ok=True)
        record.write_text(key + "\n")
    waiting = [name for name, _ in tiles if not finished(out, name)]
    print(f"extra_drc: {len(tiles)} tiles with a {HALO_UM:.0f} um halo, {len(tiles) - len(waiting)} kept, "
          f"{args.jobs} at a time", flush=True)

    failures = []
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        runs = [pool.submit(run_tile, deck, name, clips[name], out, args.timeout) for name in waiting]
        for run in concurrent.futures.as_completed(runs):
            name, failure, seconds = run.result()
            print(f"extra_drc: {name} {'failed: ' + failure if failure else 'done'} in {seconds:.0f} s", flush=True)
            if failure:
                failures.append(f"{name}: {failure}")

    # Markers that touch each tile's own area
    # A marker that touches two tiles is found in both and counted once.
    counts = {}
    rows = {}
    for name, core in tiles:
        report = out / f"{name}.lyrdb"
        if not report.is_file():
            continue
        dcore = core.to_dtype(layout.dbu)
        for category, cell, box in markers(report, clips[name][0], dcore):
            key = (category, cell, *(f"{value:.3f}" for value in (box.left, box.bottom, box.right, box.top)))
            if key not in rows:
                rows[key] = name
                counts[(category, cell)] = counts.get((category, cell), 0) + 1
    with open(out / "markers.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["rule", "cell", "x1", "y1", "x2", "y2", "tile"])
        writer.writerows(sorted((*key, name) for key, name in rows.items()))

    # Verdict
    # A listed group stands only at exactly its listed count, so a new marker
    # of the same rule in the same cell fails too.
    stand = standing(args.stand)
    unlisted = 0
    for key in sorted(set(counts) | set(stand)):
        found, listed = counts.get(key, 0), stand.get(key)
        verdict = "stands" if found == listed else f"listed {listed}" if listed is not None else "new"
        print(f"extra_drc: {key[0]} {found} in {key[1]} ({verdict})")
        if found != listed:
            unlisted += 1
    for failure in failures:
        print(f"extra_drc: tile {failure}")
    total = sum(counts.values())
    rules = len({category for category, _ in counts})
    print(f"extra_drc: {total} markers in {rules} rules, {unlisted} groups not as listed, {len(failures)} tiles failed")
    return 1 if failures or unlisted else 0


if __name__ == "__main__":
    sys.exit(main())

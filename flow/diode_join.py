# DIODE JOIN
# Runs on the routed database after the slew step, before fill. For every gate
# on a signal net, and for every SRAM input, it sums the metal of each layer
# that joins the gate with the layers below it, over the gate's area, as the
# kit's antenna deck does: a layer's island counts unless a diffusion (a
# driver's output or a diode) joins it at that layer or below. An SRAM pin
# adds its own wire, from the macro's maximum cumulative ratio.
#
# check_antennas counts a net's driver and diodes at every layer, even where
# they join the gate only through a higher layer. A diode beside an SRAM pin
# that the router reached over Metal3 thus left a long Metal2 run from the pin
# unprotected, over the ratio limit in the GDS. Each gate over JOIN_MARGIN of
# the limit gets a new antenna diode under a vertical Metal2 wire of the
# gate's own Metal2 island, joined by a Via1 from a junction of that wire,
# with no other wire touched. A gate over the margin that finds no free place
# is listed. The step fails when a gate stays over the limit.
#
# Environment: JOIN_ODB (input); JOIN_OUTPUT, the database with the diodes
# (without it the step only measures); JOIN_REPORT, the gates over the margin
# before and after; JOIN_BOXES, the areas around the new cells for the
# routing check (diode_join_drc.tcl).
import collections
import os
import sys

import odb

DIODE_MASTER = "sg13g2_antennanp"
DIODE_PREFIX = "block_diode_join_"
# A diffusion protects a gate when its area is over this, as in the kit's deck
DIFF_MIN_AREA = 0.16
# Gates over this share of the limit get a diode
JOIN_MARGIN = 0.8
# No other via of the net within this distance of the new one (um)
VIA_CLEARANCE = 0.5
# Metal1 spacing, kept from every other net's Metal1 around the new cell (um)
M1_SPACING = 0.18
BUCKET = 10000  # dbu


def log(text):
    print(text, flush=True)


class Net:
    """One net's wiring up to the top routing layer, its pins, and the
    junctions of its vertical Metal2 wires."""

    def __init__(self, net, levels):
        self.net = net
        self.rects = []  # (level, x1, y1, x2, y2, kind); kind wire, pad or pin
        self.pin_of = {}  # rect index -> iterm
        self.vias = []  # (lower rect index, upper rect index)
        self.m2_segments = []  # (x, ya, yb, jid) vertical Metal2 wire, jid at one end
        self.via_points = []  # (x, y) of every via of the net
        self.levels = levels
        self._decode()
        self._pins()

    def _decode(self):
        wire = self.net.getWire()
        if wire is None:
            return
        dec = odb.dbWireDecoder()
        dec.begin(wire)
        layer = None
        prev = None
        prev_jid = None
        width = 0
        while True:
            op = dec.next()
            if op == odb.dbWireDecoder.END_DECODE:
                break
            if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
                layer = dec.getLayer()
                width = layer.getWidth()
                prev = None
                prev_jid = None
            elif op == odb.dbWireDecoder.RULE:
                rule = dec.getRule()
                if rule is not None:
                    width = rule.getWidth()
            elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                point = dec.getPoint()
                x, y = point[0], point[1]
                jid = dec.getJunctionId()
                level = layer.getRoutingLevel()
                if prev is not None and level in self.levels and (x, y) != prev:
                    half = width // 2
                    self.rects.append((level, min(prev[0], x) - half, min(prev[1], y) - half,
                                       max(prev[0], x) + half, max(prev[1], y) + half, "wire"))
                    if level == 2 and x == prev[0]:
                        self.m2_segments.append((x, min(prev[1], y), max(prev[1], y),
                                                 jid if prev_jid is None else prev_jid, width))
                prev = (x, y)
                prev_jid = jid
            elif op in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
                via = dec.getTechVia() if op == odb.dbWireDecoder.TECH_VIA else dec.getVia()
                low = via.getBottomLayer()
                high = via.getTopLayer()
                pads = {}
                for box in via.getBoxes():
                    box_layer = box.getTechLayer()
                    level = box_layer.getRoutingLevel()
                    if box_layer.getType() == "ROUTING" and level in self.levels:
                        self.rects.append((level, prev[0] + box.xMin(), prev[1] + box.yMin(),
                                           prev[0] + box.xMax(), prev[1] + box.yMax(), "pad"))
                        pads[level] = len(self.rects) - 1
                if len(pads) == 2:
                    self.vias.append((pads[low.getRoutingLevel()], pads[high.getRoutingLevel()]))
                self.via_points.append(prev)
                layer = high if layer.getName() == low.getName() else low
                width = layer.getWidth()
                prev_jid = dec.getJunctionId()
            # RECT patches lie on the wire that they widen and are not needed
            # to join its parts.

    def _pins(self):
        for iterm in self.net.getITerms():
            transform = iterm.getInst().getTransform()
            for mpin in iterm.getMTerm().getMPins():
                for box in mpin.getGeometry():
                    box_layer = box.getTechLayer()
                    if box_layer is None or box_layer.getType() != "ROUTING":
                        continue
                    level = box_layer.getRoutingLevel()
                    if level not in self.levels:
                        continue
                    low = odb.Point(box.xMin(), box.yMin())
                    high = odb.Point(box.xMax(), box.yMax())
                    transform.apply(low)
                    transform.apply(high)
                    self.rects.append((level, min(low.x(), high.x()), min(low.y(), high.y()),
                                       max(low.x(), high.x()), max(low.y(), high.y()), "pin"))
                    self.pin_of[len(self.rects) - 1] = iterm

    def islands(self, top_level):
        """Yields (level, find) after joining every shape up to each level."""
        parent = list(range(len(self.rects)))

        def find(i):
            while parent[i] != i:
                parent[i] = parent[parent[i]]
                i = parent[i]
            return i

        def union(i, j):
            a, b = find(i), find(j)
            if a != b:
                parent[b] = a

        # The shapes of one pin are joined inside its cell
        pins = {}
        for i, iterm in self.pin_of.items():
            if iterm.getId() in pins:
                union(pins[iterm.getId()], i)
            else:
                pins[iterm.getId()] = i

        for level in range(1, top_level + 1):
            buckets = collections.defaultdict(list)
            for i, rect in enumerate(self.rects):
                if rect[0] != level:
                    continue
                for bx in range(rect[1] // BUCKET, rect[3] // BUCKET + 1):
                    for by in range(rect[2] // BUCKET, rect[4] // BUCKET + 1):
                        buckets[(bx, by)].append(i)
            for members in buckets.values():
                for a in range(len(members)):
                    ra = self.rects[members[a]]
                    for b in range(a + 1, len(members)):
                        rb = self.rects[members[b]]
                        if ra[1] <= rb[3] and rb[1] <= ra[3] and ra[2] <= rb[4] and rb[2] <= ra[4]:
                            union(members[a], members[b])
            for low, high in self.vias:
                if self.rects[high][0] == level:
                    union(low, high)
            yield level, find


def gate_area(mterm):
    if not mterm.hasDefaultAntennaModel():
        return 0.0
    return sum(area for area, _ in mterm.getDefaultAntennaModel().getGateArea())


def own_ratio(mterm):
    """A macro pin's own cumulative ratio, from its LEF model."""
    if not mterm.getMaster().isBlock() or not mterm.hasDefaultAntennaModel():
        return 0.0
    ratios = [ratio for ratio, _ in mterm.getDefaultAntennaModel().getMaxAreaCAR()]
    return max(ratios) if ratios else 0.0


def diff_area(iterm):
    mterm = iterm.getMTerm()
    master = mterm.getMaster()
    if master.isBlock():
        return 0.0
    if master.getName() != DIODE_MASTER and iterm.getIoType() != "OUTPUT":
        return 0.0
    return sum(area for area, _ in mterm.getDiffArea())


class Checker:
    def __init__(self, block, tech):
        self.block = block
        self.tech = tech
        self.dbu = block.getDbUnitsPerMicron()
        self.top_level = max(layer.getRoutingLevel() for layer in tech.getLayers()
                             if layer.getType() == "ROUTING" and layer.getName().startswith("Metal"))
        self.levels = set(range(1, self.top_level + 1))
        self.limit = {}
        for layer in tech.getLayers():
            if layer.getType() == "ROUTING" and layer.getRoutingLevel() in self.levels:
                rule = layer.getDefaultAntennaRule()
                car = rule.getCAR() if rule is not None else None
                value = car.getValue() if hasattr(car, "getValue") else car
                if not value:
                    raise SystemExit("diode join: no cumulative area ratio in the technology for %s"
                                     % layer.getName())
                self.limit[layer.getRoutingLevel()] = float(value)

    def nets(self):
        for net in self.block.getNets():
            if net.getSigType() in ("SIGNAL", "CLOCK", "RESET", "SCAN") and not net.isSpecial():
                yield net

    def measure(self, net):
        """Returns {gate name: (share of the limit, first level, iterm, rect
        index)} for the net's gates. As in the kit's deck, each level's
        island counts its metal of that level over the gate area of all the
        gates that it joins."""
        wiring = Net(net, self.levels)
        first = {}
        for i, iterm in wiring.pin_of.items():
            first.setdefault(iterm.getId(), i)
        gates = [i for i in first.values()
                 if wiring.pin_of[i].getIoType() == "INPUT" and gate_area(wiring.pin_of[i].getMTerm()) > 0]
        if not gates:
            return {}, wiring
        diffusion = {i: diff_area(wiring.pin_of[i]) for i in first.values()}
        share = {i: 0.0 for i in gates}
        worst_level = {i: 0 for i in gates}
        for level, find in wiring.islands(self.top_level):
            metal = collections.defaultdict(float)
            for i, rect in enumerate(wiring.rects):
                if rect[0] == level and rect[5] == "wire":
                    metal[find(i)] += (rect[3] - rect[1]) * (rect[4] - rect[2]) / self.dbu ** 2
            diff = collections.defaultdict(float)
            for i, area in diffusion.items():
                diff[find(i)] += area
            gate = collections.defaultdict(float)
            for i in gates:
                mterm = wiring.pin_of[i].getMTerm()
                gate[find(i)] += gate_area(mterm)
                if level == wiring.rects[i][0]:
                    # A macro's own wire up to its pin's layer joins the
                    # island that the pin starts
                    metal[find(i)] += own_ratio(mterm) * gate_area(mterm)
            for i in gates:
                root = find(i)
                if diff[root] > DIFF_MIN_AREA or metal[root] == 0:
                    continue
                share[i] += metal[root] / gate[root] / self.limit[level]
                if worst_level[i] == 0:
                    worst_level[i] = level
        result = {}
        for i in gates:
            iterm = wiring.pin_of[i]
            name = iterm.getInst().getName() + "/" + iterm.getMTerm().getName()
            result[name] = (share[i], worst_level[i], iterm, i)
        return result, wiring

    def survey(self):
        over = []
        gates = 0
        worst = (0.0, None)
        for net in self.nets():
            result, wiring = self.measure(net)
            gates += len(result)
            for name, (share, level, iterm, index) in result.items():
                if share > worst[0]:
                    worst = (share, net.getName() + " " + name)
                if share > JOIN_MARGIN:
                    over.append((share, net, name, level))
        return gates, sorted(over, key=lambda item: -item[0]), worst


class Placer:
    """Free places for a diode whose pin lies under a given Metal2 wire."""

    def __init__(self, block, tech):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.master = block.getDataBase().findMaster(DIODE_MASTER)
        self.via = tech.findVia("Via1_YY")
        self.width = self.master.getWidth()
        self.height = self.master.getHeight()
        self.rows = collections.defaultdict(list)
        for row in block.getRows():
            box = row.getBBox()
            self.rows[box.yMin()].append(row)
        self.cells = collections.defaultdict(list)
        for inst in block.getInsts():
            if not inst.isPlaced():
                continue
            box = inst.getBBox()
            self._add(self.cells, (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        for blockage in block.getBlockages():
            box = blockage.getBBox()
            self._add(self.cells, (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        self.metal1 = collections.defaultdict(list)
        self.via_pad = None
        for box in self.via.getBoxes():
            if box.getTechLayer().getRoutingLevel() == 1:
                self.via_pad = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        self.offsets = {orient: self._pin_offsets(orient) for orient in ("R0", "MX")}

    @staticmethod
    def _add(index, rect):
        for bx in range(rect[0] // BUCKET, rect[2] // BUCKET + 1):
            for by in range(rect[1] // BUCKET, rect[3] // BUCKET + 1):
                index[(bx, by)].append(rect)

    @staticmethod
    def _hits(index, rect):
        for bx in range(rect[0] // BUCKET, rect[2] // BUCKET + 1):
            for by in range(rect[1] // BUCKET, rect[3] // BUCKET + 1):
                for other in index.get((bx, by), ()):
                    if rect[0] < other[2] and other[0] < rect[2] and rect[1] < other[3] and other[1] < rect[3]:
                        return True
        return False

    def add_metal1(self, wiring):
        for rect in wiring.rects:
            if rect[0] == 1 and rect[5] != "pin":
                self._add(self.metal1, rect[1:5])

    def _pin_offsets(self, orient):
        """Via centres, relative to the cell's origin, whose Metal1 pad lies on
        the diode's pin, for each track offset of the site."""
        boxes = []
        for mpin in self.master.findMTerm("A").getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer().getRoutingLevel() != 1:
                    continue
                y1, y2 = box.yMin(), box.yMax()
                if orient == "MX":
                    y1, y2 = self.height - y2, self.height - y1
                boxes.append((box.xMin(), y1, box.xMax(), y2))
        px1, py1, px2, py2 = self.via_pad
        offsets = []
        site = self.block.getRows()[0].getSite().getWidth()
        for dx in range(site, self.width, site):
            for bx1, by1, bx2, by2 in boxes:
                # The pad may stand out of the pin by at most 0.01 um across it,
                # as the router's own pin access does on this cell
                if dx + px1 < bx1 - 10 or dx + px2 > bx2 + 10:
                    continue
                if by2 - by1 < py2 - py1:
                    continue
                offsets.append((dx, (by1 + by2) // 2))
        return offsets

    def candidates(self, x, ya, yb):
        """Places (x0, y0, orient, via_y) for a diode under the Metal2 wire at
        x from ya to yb, the pad kept 0.05 um inside the wire's ends."""
        found = []
        margin = 50 + (self.via_pad[3] - self.via_pad[1]) // 2
        for y0, rows in self.rows.items():
            if y0 + self.height < ya or y0 > yb:
                continue
            for row in rows:
                orient = row.getOrient()
                origin = row.getOrigin()
                site = row.getSite().getWidth()
                box = row.getBBox()
                for dx, dy in self.offsets.get(orient, ()):
                    x0 = x - dx
                    via_y = y0 + dy
                    if (x0 - origin[0]) % site or x0 < box.xMin() or x0 + self.width > box.xMax():
                        continue
                    if via_y - margin < ya or via_y + margin > yb:
                        continue
                    found.append((x0, y0, orient, via_y))
        return found

    def free(self, x0, y0):
        cell = (x0, y0, x0 + self.width, y0 + self.height)
        if self._hits(self.cells, cell):
            return False
        spacing = int(M1_SPACING * self.dbu)
        inner = (x0 - spacing, y0 + spacing, x0 + self.width + spacing, y0 + self.height - spacing)
        return not self._hits(self.metal1, inner)

    def take(self, x0, y0):
        self._add(self.cells, (x0, y0, x0 + self.width, y0 + self.height))


def power_nets(block):
    """The core supply nets, from any placed standard cell."""
    for inst in block.getInsts():
        if inst.getMaster().getName() != DIODE_MASTER:
            continue
        nets = {}
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is not None:
                nets[iterm.getMTerm().getName()] = iterm.getNet()
        if len(nets) == 2:
            return nets
    raise SystemExit("diode join: no placed %s with both supplies connected" % DIODE_MASTER)


def join(block, tech, checker, over):
    placer = Placer(block, tech)
    for net in checker.nets():
        wiring = Net(net, {1})
        placer.add_metal1(wiring)
    supplies = power_nets(block)
    index = 0
    added = []
    missed = []
    for share, net, name, level in over:
        result, wiring = checker.measure(net)
        if name not in result or result[name][0] <= JOIN_MARGIN:
            continue
        gate_index = result[name][3]
        # The gate's own Metal2 island
        find = None
        for lvl, f in wiring.islands(2):
            find = f
        root = find(gate_index)
        island_segments = []
        for segment in wiring.m2_segments:
            x, ya, yb, jid, width = segment
            for i, rect in enumerate(wiring.rects):
                if rect[0] == 2 and rect[5] == "wire" and rect[1] <= x <= rect[3] \
                        and rect[2] <= ya and yb <= rect[4] and find(i) == root:
                    island_segments.append(segment)
                    break
        pin_box = result[name][2].getBBox()
        pin = ((pin_box.xMin() + pin_box.xMax()) // 2, (pin_box.yMin() + pin_box.yMax()) // 2)
        best = None
        for x, ya, yb, jid, width in island_segments:
            for x0, y0, orient, via_y in placer.candidates(x, ya, yb):
                if any(abs(vx - x) + abs(vy - via_y) < VIA_CLEARANCE * checker.dbu
                       for vx, vy in wiring.via_points):
                    continue
                if not placer.free(x0, y0):
                    continue
                distance = abs(pin[0] - x) + abs(pin[1] - via_y)
                if best is None or distance < best[0]:
                    best = (distance, x0, y0, orient, x, via_y, jid)
        if best is None:
            missed.append((share, net.getName(), name))
            continue
        distance, x0, y0, orient, x, via_y, jid = best
        while block.findInst(DIODE_PREFIX + str(index)) is not None:
            index += 1
        diode = odb.dbInst.create(block, placer.master, DIODE_PREFIX + str(index))
        diode.setOrient(orient)
        diode.setLocation(x0, y0)
        diode.setPlacementStatus("FIRM")
        diode.findITerm("A").connect(net)
        for mterm_name, supply in supplies.items():
            diode.findITerm(mterm_name).connect(supply)
        placer.take(x0, y0)
        # A branch from the wire's junction, back along the same wire to the
        # via, so that the new shapes lie on the old ones but the via
        encoder = odb.dbWireEncoder()
        encoder.append(net.getWire())
        encoder.newPath(jid, "ROUTED")
        encoder.addPoint(x, via_y)
        encoder.addTechVia(placer.via)
        encoder.end()
        reach = 5 * checker.dbu
        added.append((diode.getName(), net.getName(), name, share, distance / checker.dbu,
                      (x0 - reach, y0 - reach, x0 + placer.width + reach, y0 + placer.height + reach)))
    return added, missed


def main():
    source = os.environ["JOIN_ODB"]
    output = os.environ.get("JOIN_OUTPUT", "")
    report_path = os.environ["JOIN_REPORT"]
    boxes_path = os.environ.get("JOIN_BOXES", "")
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    if block is None:
        raise SystemExit("diode join: no design in %s" % source)
    tech = db.getTech()
    checker = Checker(block, tech)
    gates, over, worst = checker.survey()
    if gates == 0:
        raise SystemExit("diode join: no gate found on any routed net")
    report = open(report_path, "w")
    report.write("# gates over %.0f%% of the ratio limit, as a share of it\n" % (JOIN_MARGIN * 100))
    report.write("# before\n")
    for share, net, name, level in over:
        report.write("%.3f %s %s from level %d\n" % (share, net.getName(), name, level))
    log("Diode join: %d gates, %d over %.0f%% of the ratio limit, worst %.3f of it (%s)"
        % (gates, len(over), JOIN_MARGIN * 100, worst[0], worst[1]))
    added, missed = [], []
    if output and over:
        added, missed = join(block, tech, checker, over)
        gates, over, worst = checker.survey()
    for name, net, gate, share, distance, box in added:
        log("Diode join: %s on %s for %s (%.3f of the limit), via %.1f um from the pin"
            % (name, net, gate, share, distance))
    for share, net, name in missed:
        log("Diode join: no free place under the Metal2 of %s on %s (%.3f of the limit)"
            % (name, net, share))
    report.write("# after\n")
    for share, net, name, level in over:
        report.write("%.3f %s %s from level %d\n" % (share, net.getName(), name, level))
    report.close()
    log("Diode join: %d diodes added, %d gates over %.0f%%, worst %.3f of the limit (%s)"
        % (len(added), len(over), JOIN_MARGIN * 100, worst[0], worst[1]))
    if boxes_path:
        # Where the routing check looks: each new cell with 5 um around it
        with open(boxes_path, "w") as boxes:
            for item in added:
                boxes.write("%d %d %d %d\n" % item[5])
    if output:
        odb.write_db(db, output)
    if worst[0] > 1.0:
        log("Diode join: FAIL, %s stays over the ratio limit" % worst[1])
        sys.exit(1)


main()

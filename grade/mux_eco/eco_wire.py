#!/usr/bin/env python3
"""Release 2.1's metal-only ECO: the APB clock mux's clk_core pin leaves the
clock tree's root net and joins the trunk net above the root buffer, on
release 2.0's routed database (doc/plan.rst, Release 2.1).

    openroad -python -exit grade/mux_eco/eco_wire.py -- IN.odb OUT.odb REPORT.txt [TAP_XY]

No router runs, and no cell is added, removed, moved or resized. The script
  1. finds the mux pin, the root net and the trunk net by query
     (grade/mux_eco/find.py);
  2. finds the root net's landing on the pin: its wires and vias on M1 to M4
     that join the pin's access via without passing a via to M5, and the one
     M4-M5 via where the landing meets the rest of the stub;
  3. writes the root net's wire again without the landing and that via, so
     that the rest of the stub keeps its shapes;
  4. draws the trunk's new segment on free tracks, in each layer's preferred
     direction only, from the landing's M4 wire to the trunk's nearest shape
     on M4, M5 or M6 (a shortest-path search over the M4, M5 and M6 tracks;
     every other net's shapes, the rest of the root net, power, and macro
     blockages are obstacles, kept at the spacing, line-end and wide-metal
     distances of the technology and cut spacing for vias). With TAP_XY
     ("x,y" in microns) the segment must end on the trunk shape nearest that
     point;
  5. appends the landing (unchanged shapes) and the new segment to the trunk
     net's wire, leaving its existing paths as they are, and moves the pin.

The report lists the shapes that each net lost and gained, the segment's
runs and vias, and the counts of cells and rerouted nets; the script fails
(MUX ECO FAIL) on anything it can't find or draw, and when the wires that it
writes decode to other shapes than it meant.
"""
import bisect
import heapq
import os
import sys
from collections import Counter

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from find import FindError, mux_pin, tree_nets  # noqa: E402


class EcoError(Exception):
    pass


# Distances kept to other shapes, nm (asap7_tech_1x_201209.lef): a wire's body keeps
# the layer's spacing (24 nm on M4 and M5, 32 nm on M6) and 72 nm to wide metal; at a
# via pad, where a run of the segment ends, the side distance is raised to the
# end-of-line window and corner spacing of 40 nm, and other shapes are kept END
# clear ahead of the pad (end-of-line and end-to-end rules, end-of-line keep-out).
SIDE = {"M4": 40, "M5": 40, "M6": 40}
WIDE_SIDE = 72
END = 50
CUT = 50  # cut to cut, centre box gap; the rule is 34 nm
VIA_COST = 2000  # nm of wire that one via is worth in the search
LAYERS = ("M4", "M5", "M6")
VIAS = {("M4", "M5"): "VIA45", ("M5", "M6"): "VIA56"}


# Wires as paths
def decode(wire):
    """The wire's paths: [layer, wire type, rule, [items]], items ('pt', x, y, ext), ('via', name)
    or ('rect', dx1, dy1, dx2, dy2), a patch at the last point."""
    paths = []
    # The decoder gives no patch's offsets to Python, so they are read from the wire's
    # raw data: a patch is opcode 14 (RECT) with its four offsets as data there and in
    # the three operands after it, in the order that the decoder meets them.
    rects = [index for index in range(wire.length()) if wire.getOpcode(index) & 0x1F == 14]
    rects.reverse()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op == odb.dbWireDecoder.PATH:
            paths.append([decoder.getLayer().getName(), decoder.getWireType(), None, []])
        elif op == odb.dbWireDecoder.RULE:
            paths[-1][2] = decoder.getRule()
        elif op == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            paths[-1][3].append(("pt", x, y, None))
        elif op == odb.dbWireDecoder.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            paths[-1][3].append(("pt", x, y, ext))
        elif op == odb.dbWireDecoder.TECH_VIA:
            paths[-1][3].append(("via", decoder.getTechVia().getName()))
        elif op == odb.dbWireDecoder.RECT:
            if not rects:
                raise EcoError(f"{wire.getNet().getName()}: more patches decoded than found in the data")
            index = rects.pop()
            if [wire.getOpcode(index + k) & 0x1F for k in range(1, 4)] != [11, 11, 11]:
                raise EcoError(f"{wire.getNet().getName()}: patch at {index} without its three operands")
            paths[-1][3].append(("rect", *[wire.getData(index + k) for k in range(4)]))
        else:
            raise EcoError(f"{wire.getNet().getName()}: wire opcode {op} is not handled")
    if rects:
        raise EcoError(f"{wire.getNet().getName()}: {len(rects)} patches in the data that the decoder did not meet")
    return paths


def patches(paths, tech):
    """(layer, xmin, ymin, xmax, ymax) of every patch of decoded paths."""
    found = []
    for layer, _type, _rule, items in paths:
        current, last = layer, None
        for item in items:
            if item[0] == "pt":
                last = (item[1], item[2])
            elif item[0] == "via":
                via = tech.findVia(item[1])
                bottom, top = via.getBottomLayer().getName(), via.getTopLayer().getName()
                current = top if current == bottom else bottom
            else:
                found.append((current, last[0] + item[1], last[1] + item[2], last[0] + item[3], last[1] + item[4]))
    return found


def encode_paths(encoder, tech, paths):
    for layer, wire_type, rule, items in paths:
        if rule is not None:
            encoder.newPath(tech.findLayer(layer), wire_type, rule)
        else:
            encoder.newPath(tech.findLayer(layer), wire_type)
        for item in items:
            if item[0] == "pt":
                if item[3] is None:
                    encoder.addPoint(item[1], item[2])
                else:
                    encoder.addPoint(item[1], item[2], item[3])
            elif item[0] == "rect":
                encoder.addRect(*item[1:])
            else:
                encoder.addTechVia(tech.findVia(item[1]))


def elements(paths, tech):
    """Each path as elements: ('seg', layer, x1, y1, x2, y2) and ('via', name, bottom, top, x, y)."""
    result = []
    for layer, _type, _rule, items in paths:
        current = layer
        last = None
        found = []
        for item in items:
            if item[0] == "rect":
                found.append(("patch", current, last[0], last[1]))
                continue
            if item[0] == "pt":
                if last is not None and (item[1], item[2]) != last:
                    found.append(("seg", current, last[0], last[1], item[1], item[2]))
                last = (item[1], item[2])
            else:
                via = tech.findVia(item[1])
                bottom, top = via.getBottomLayer().getName(), via.getTopLayer().getName()
                found.append(("via", item[1], bottom, top, last[0], last[1]))
                current = top if current == bottom else bottom
        result.append(found)
    return result


def on_segment(x, y, element):
    _kind, _layer, x1, y1, x2, y2 = element
    return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2)


def touches(a, b):
    """Two elements meet: a via on a segment's layer at a point of it, two vias at one point
    sharing a layer, or two segments of one layer sharing a point."""
    if a[0] == "patch" or b[0] == "patch":
        patch, other = (a, b) if a[0] == "patch" else (b, a)
        if other[0] == "patch":
            return patch[1:] == other[1:]
        if other[0] == "via":
            return patch[1] in (other[2], other[3]) and (patch[2], patch[3]) == (other[4], other[5])
        return patch[1] == other[1] and on_segment(patch[2], patch[3], other)
    if a[0] == "via" and b[0] == "via":
        return (a[4], a[5]) == (b[4], b[5]) and bool({a[2], a[3]} & {b[2], b[3]})
    if a[0] == "seg" and b[0] == "seg":
        return a[1] == b[1] and any(on_segment(x, y, b) for x, y in ((a[2], a[3]), (a[4], a[5]))) or \
            b[1] == a[1] and any(on_segment(x, y, a) for x, y in ((b[2], b[3]), (b[4], b[5])))
    via, seg = (a, b) if a[0] == "via" else (b, a)
    return seg[1] in (via[2], via[3]) and on_segment(via[4], via[5], seg)


def landing(paths, tech, pin_box, other_boxes):
    """Indices of the paths that form the landing, and of the via path that leaves it to M5."""
    elems = elements(paths, tech)
    flat = [(index, element) for index, found in enumerate(elems) for element in found]
    low = {"M1", "M2", "M3", "M4"}

    def inside(box, x, y):
        return box[0] <= x <= box[2] and box[1] <= y <= box[3]

    start = [i for i, e in flat if e[0] == "via" and e[2] == "M1" and inside(pin_box, e[4], e[5])]
    if len(start) != 1:
        raise EcoError(f"{len(start)} access vias on the mux pin, 1 expected")
    taken, exits, queue = {start[0]}, set(), [start[0]]
    while queue:
        current = flat[queue.pop()][1]
        for i, element in flat:
            if i in taken or i in exits or not touches(current, element):
                continue
            if element[0] == "via" and element[2] == "M4":
                exits.add(i)
            elif element[0] == "via" and {element[2], element[3]} <= low or element[0] in ("seg", "patch") \
                    and element[1] in low:
                taken.add(i)
                queue.append(i)
    for i in taken:
        element = flat[i][1]
        if element[0] == "via" and element[2] == "M1" and any(inside(box, element[4], element[5]) for box in other_boxes):
            raise EcoError("the landing reaches another pin of the root net")
    if len(exits) != 1:
        raise EcoError(f"the landing leaves to M5 by {len(exits)} vias, 1 expected")
    # A patch on M5 at the exit via goes with it.
    via = flat[next(iter(exits))][1]
    exits |= {i for i, e in flat if e[0] == "patch" and e[1] == "M5" and (e[2], e[3]) == (via[4], via[5])}
    taken_paths = {flat[i][0] for i in taken}
    exit_paths = {flat[i][0] for i in exits}
    # A path must be wholly in the landing, wholly the exit via, or wholly outside.
    for index in taken_paths | exit_paths:
        members = {i for i, (p, _e) in enumerate(flat) if p == index}
        if not (members <= taken or members <= exits):
            raise EcoError(f"path {index} of the root net is only partly in the landing")
    landing_elements = [flat[i][1] for i in sorted(taken)]
    return sorted(taken_paths), sorted(exit_paths), landing_elements


def stub(paths, tech, exit_paths, landing_paths):
    """Indices of the root net's paths from the exit via up to the branch point: the chain of
    wires and vias that meet one another one by one, up to and including the last element
    before the net branches, and the patches on the chain's layers at its points."""
    elems = elements(paths, tech)
    flat = [(index, element) for index, found in enumerate(elems) for element in found]
    chain = {i for i, (p, _e) in enumerate(flat) if p in exit_paths and flat[i][1][0] != "patch"}
    landing = {i for i, (p, _e) in enumerate(flat) if p in landing_paths}
    current = next(iter(chain))
    while True:
        nexts = [i for i, (p, e) in enumerate(flat) if e[0] != "patch" and i not in chain and i not in landing
                 and touches(flat[current][1], e)]
        if len(nexts) == 0:
            raise EcoError("the stub ends without reaching the rest of the root net")
        if len(nexts) >= 2:
            break
        chain.add(nexts[0])
        current = nexts[0]
    top = flat[current][1]
    for i, (p, e) in enumerate(flat):
        if e[0] == "patch" and i not in chain and i not in landing and any(touches(e, flat[j][1]) for j in chain if j != current):
            chain.add(i)
    paths_in = {flat[i][0] for i in chain}
    for index in paths_in:
        members = {i for i, (p, _e) in enumerate(flat) if p == index}
        if not members <= chain:
            raise EcoError(f"path {index} of the root net is only partly in the stub")
    return sorted(paths_in), top


# Shapes
def wire_shapes(wire):
    """(layer, xmin, ymin, xmax, ymax) of every shape of a wire, vias as their boxes and patches too."""
    found = patches(decode(wire), wire.getBlock().getDataBase().getTech())
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    while iterator.getNextPath(path):
        shape = odb.dbWirePathShape()
        while iterator.getNextShape(shape):
            s = shape.shape
            if s.isVia():
                via = s.getTechVia()
                x, y = shape.point.getX(), shape.point.getY()
                for box in via.getBoxes():
                    found.append((box.getTechLayer().getName(), x + box.xMin(), y + box.yMin(),
                                  x + box.xMax(), y + box.yMax()))
            else:
                found.append((s.getTechLayer().getName(), s.xMin(), s.yMin(), s.xMax(), s.yMax()))
    return found


def obstacles(block, window, skip_nets):
    """Shapes on M3 to M7 and the cut layers V3 to V6 inside the window, of every net but skip_nets,
    special wires and macro blockages included."""
    x0, y0, x1, y1 = window
    keep = {"M3", "M4", "M5", "M6", "M7", "V3", "V4", "V5", "V6"}
    found = []

    def add(layer, a, b, c, d):
        if layer in keep and c >= x0 and a <= x1 and d >= y0 and b <= y1:
            found.append((layer, a, b, c, d))

    for net in block.getNets():
        if net.getName() in skip_nets:
            continue
        if net.isSpecial():
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.isVia():
                        via = box.getTechVia() or box.getBlockVia()
                        cx, cy = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
                        for part in via.getBoxes():
                            add(part.getTechLayer().getName(), cx + part.xMin(), cy + part.yMin(),
                                cx + part.xMax(), cy + part.yMax())
                    else:
                        add(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
        wire = net.getWire()
        if wire is not None:
            for shape in wire_shapes(wire):
                add(*shape)
    # Macros block M1 to M4 over their whole outline (their obstructions reach M4, and their
    # pins lie inside it); standard cells have shapes on M1 and M2 only.
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        layers = {box.getTechLayer().getName() for box in master.getObstructions() if box.getTechLayer()}
        box = inst.getBBox()
        for layer in sorted(layers & keep):
            add(layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())
    return found


# Track search
class Grid:
    def __init__(self, block, tech, window):
        self.tech = tech
        x0, y0, x1, y1 = window
        self.width = {name: tech.findLayer(name).getWidth() for name in LAYERS}
        self.tracks = {}
        for grid in block.getTrackGrids():
            name = grid.getTechLayer().getName()
            if name not in LAYERS:
                continue
            horizontal = grid.getTechLayer().getDirection() == "HORIZONTAL"
            origin, count, step = (grid.getGridPatternY(0) if horizontal else grid.getGridPatternX(0))
            low, high = (y0, y1) if horizontal else (x0, x1)
            first = max(0, (low - origin) // step)
            last = min(count - 1, (high - origin) // step + 1)
            self.tracks[name] = [origin + k * step for k in range(first, last + 1)]
        for name in LAYERS:
            if name not in self.tracks:
                raise EcoError(f"no tracks on {name}")
        # Node coordinates: M4 and M6 runs stop on M5 tracks, M5 runs on M4 and M6 tracks.
        self.xs = self.tracks["M5"]
        self.ys = {"M4": self.tracks["M4"], "M6": self.tracks["M6"]}
        self.m5_ys = sorted(set(self.tracks["M4"]) | set(self.tracks["M6"]))
        self.blocked = {}
        self.cuts = {}

    def horizontal(self, layer):
        return layer in ("M4", "M6")

    def load(self, shapes):
        """Blocked intervals along each track: 'body' for a wire of the layer's width (side
        spacing, line ends of others kept END away), 'end' for a via pad, where a run of ours
        ends (side distance raised to the end-of-line window, END ahead of the pad)."""
        pad = 27
        self.blocked = {"body": {}, "end": {}}
        for layer in LAYERS:
            half = self.width[layer] // 2
            spacing = self.tech.findLayer(layer).getSpacing()
            horizontal = self.horizontal(layer)
            tracks = self.ys[layer] if horizontal else self.xs
            for kind in ("body", "end"):
                table = {t: [] for t in tracks}
                for name, a, b, c, d in shapes:
                    if name != layer:
                        continue
                    across_lo, across_hi, along_lo, along_hi = (b, d, a, c) if horizontal else (a, c, b, d)
                    wide = across_hi - across_lo > self.width[layer] and along_hi - along_lo > self.width[layer]
                    side = WIDE_SIDE if wide else (spacing if kind == "body" else SIDE[layer])
                    reach = spacing if kind == "body" else END + pad
                    first = bisect.bisect_right(tracks, across_lo - half - side)
                    last = bisect.bisect_left(tracks, across_hi + half + side)
                    for t in tracks[first:last]:
                        table[t].append((along_lo - reach, along_hi + reach))
                self.blocked[kind][layer] = {t: sorted(v) for t, v in table.items()}
        for name, a, b, c, d in shapes:
            if name in ("V4", "V5"):
                self.cuts.setdefault(name, []).append((a, b, c, d))

    def clear(self, layer, track, lo, hi, kind="body"):
        for a, b in self.blocked[kind][layer].get(track, ()):
            if a > hi:
                break
            if b >= lo:
                return False
        return True

    def via_clear(self, cut_layer, x, y):
        half = 12
        for a, b, c, d in self.cuts.get(cut_layer, ()):
            gap_x = max(a - (x + half), (x - half) - c, 0)
            gap_y = max(b - (y + 16), (y - 16) - d, 0)
            if max(gap_x, gap_y) < CUT:
                return False
        return True


def search(grid, starts, goal_boxes):
    """Shortest path over the track grid (A*, with the distance to the nearest goal box as
    the estimate). starts: {(layer, x, y): cost}; the goal is a node inside one of the
    boxes (layer, xmin, ymin, xmax, ymax) on its layer. Returns the node list."""

    def goal(layer, x, y):
        return any(name == layer and a <= x <= c and b <= y <= d for name, a, b, c, d in goal_boxes)

    def estimate(x, y):
        return min(max(a - x, x - c, 0) + max(b - y, y - d, 0) for _n, a, b, c, d in goal_boxes)

    xs, m5_ys = grid.xs, grid.m5_ys
    x_index = {x: i for i, x in enumerate(xs)}
    y_index = {"M4": {y: i for i, y in enumerate(grid.ys["M4"])},
               "M6": {y: i for i, y in enumerate(grid.ys["M6"])},
               "M5": {y: i for i, y in enumerate(m5_ys)}}
    m4_set, m6_set = set(grid.ys["M4"]), set(grid.ys["M6"])
    best = {}
    parent = {}
    heap = []
    for node, cost in starts.items():
        best[node] = cost
        heapq.heappush(heap, (cost + estimate(node[1], node[2]), cost, node))
    while heap:
        _f, cost, node = heapq.heappop(heap)
        if cost > best.get(node, float("inf")):
            continue
        layer, x, y = node
        if goal(layer, x, y):
            path = [node]
            while path[-1] in parent:
                path.append(parent[path[-1]])
            return path[::-1]
        steps = []
        if layer in ("M4", "M6"):
            i = x_index[x]
            for j in (i - 1, i + 1):
                if 0 <= j < len(xs) and grid.clear(layer, y, min(x, xs[j]), max(x, xs[j])):
                    steps.append(((layer, xs[j], y), abs(xs[j] - x)))
            if grid.clear("M5", x, y, y, "end") and grid.clear(layer, y, x, x, "end"):
                cut = "V4" if layer == "M4" else "V5"
                if grid.via_clear(cut, x, y):
                    steps.append((("M5", x, y), VIA_COST))
        else:
            i = y_index["M5"][y]
            for j in (i - 1, i + 1):
                if 0 <= j < len(m5_ys) and grid.clear("M5", x, min(y, m5_ys[j]), max(y, m5_ys[j])):
                    steps.append((("M5", x, m5_ys[j]), abs(m5_ys[j] - y)))
            for other, tracks, cut in (("M4", m4_set, "V4"), ("M6", m6_set, "V5")):
                if y in tracks and grid.clear(other, y, x, x, "end") and grid.clear("M5", x, y, y, "end") \
                        and grid.via_clear(cut, x, y):
                    steps.append(((other, x, y), VIA_COST))
        for nxt, step in steps:
            new = cost + step
            if new < best.get(nxt, float("inf")):
                best[nxt] = new
                parent[nxt] = node
                heapq.heappush(heap, (new + estimate(nxt[1], nxt[2]), new, nxt))
    raise EcoError("no free route from the landing to the trunk inside the window")


def runs(path):
    """The node path as runs: ('wire', layer, (x1, y1), (x2, y2)) and ('via', lower, upper, (x, y))."""
    result = []
    for a, b in zip(path, path[1:]):
        if a[0] == b[0]:
            if result and result[-1][0] == "wire" and result[-1][1] == a[0]:
                result[-1] = ("wire", a[0], result[-1][2], (b[1], b[2]))
            else:
                result.append(("wire", a[0], (a[1], a[2]), (b[1], b[2])))
        else:
            lower, upper = sorted((a[0], b[0]), key=LAYERS.index)
            result.append(("via", lower, upper, (a[1], a[2]), a[0]))
    return result


def main():
    args = [a for a in sys.argv[1:] if a != "--"]
    stub_form = "kept"
    for form in ("--stub=kept", "--stub=removed"):
        if form in args:
            args.remove(form)
            stub_form = form.split("=")[1]
    if len(args) not in (3, 4):
        print("usage: eco_wire.py IN.odb OUT.odb REPORT.txt [TAP_X,TAP_Y] [--stub=kept|removed]\nMUX ECO FAIL")
        sys.exit(1)
    report = []

    def say(line):
        print(line)
        report.append(line)

    try:
        db = odb.dbDatabase.create()
        odb.read_db(db, args[0])
        tech = db.getTech()
        block = db.getChip().getBlock()
        cells_before = sorted((i.getName(), i.getMaster().getName(), i.getLocation()[0], i.getLocation()[1],
                               i.getOrient()) for i in block.getInsts())
        pin = mux_pin(block)
        nets = tree_nets(block)
        root, trunk = nets[0], nets[1]
        if pin.getNet().getName() != root.getName():
            raise EcoError(f"the mux pin hangs on {pin.getNet().getName()}, not on the root net {root.getName()}")
        say(f"mux pin {pin.getInst().getName()}/{pin.getMTerm().getName()} on {root.getName()}; tap net {trunk.getName()}")
        box = pin.getBBox()
        pin_box = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        other_boxes = []
        for iterm in root.getITerms():
            if iterm.getInst().getName() != pin.getInst().getName():
                b = iterm.getBBox()
                other_boxes.append((b.xMin(), b.yMin(), b.xMax(), b.yMax()))

        root_paths = decode(root.getWire())
        root_shapes_before = Counter(wire_shapes(root.getWire()))
        trunk_shapes_before = Counter(wire_shapes(trunk.getWire()))
        taken, exit_via, landing_elements = landing(root_paths, tech, pin_box, other_boxes)
        landing_paths = [root_paths[i] for i in taken]
        gone = set(taken) | set(exit_via)
        if stub_form == "removed":
            stub_paths, top = stub(root_paths, tech, set(exit_via), set(taken))
            gone |= set(stub_paths)
            say(f"stub removed: {len(stub_paths)} paths up to {top}")
        kept_paths = [p for i, p in enumerate(root_paths) if i not in gone]
        m4 = [e for e in landing_elements if e[0] == "seg" and e[1] == "M4"]
        if not m4:
            raise EcoError("the landing has no M4 wire to start the segment from")
        say(f"landing: {len(taken)} paths ({len(landing_elements)} elements), "
            f"exit via {[root_paths[i][3] for i in exit_via]}")

        # The window spans the landing and the trunk's shapes nearest to it, with room to go round.
        tap_xy = None
        if len(args) == 4:
            tap_xy = tuple(int(round(float(v) * 1000)) for v in args[3].split(","))
        trunk_boxes = [s for s in trunk_shapes_before if s[0] in LAYERS]
        lx, ly = m4[0][2], m4[0][3]
        aim = tap_xy if tap_xy else (lx, ly)

        def distance(shape):
            _l, a, b, c, d = shape
            return max(a - aim[0], aim[0] - c, 0) + max(b - aim[1], aim[1] - d, 0)

        target = min(trunk_boxes, key=distance)
        margin = 4000
        window = (min(lx, target[1]) - margin, min(ly, target[2]) - margin,
                  max(lx, target[3]) + margin, max(ly, target[4]) + margin)
        say(f"window {window}; nearest trunk shape {target}")

        grid = Grid(block, tech, window)
        shapes = obstacles(block, window, {root.getName(), trunk.getName()})
        # The rest of the root net stays and is an obstacle.
        # The landing's own shapes: the root net written with and without it.
        encoder = odb.dbWireEncoder()
        encoder.begin(root.getWire())
        encode_paths(encoder, tech, kept_paths + landing_paths)
        encoder.end()
        with_landing = Counter(wire_shapes(root.getWire()))
        encoder = odb.dbWireEncoder()
        encoder.begin(root.getWire())
        encode_paths(encoder, tech, kept_paths)
        encoder.end()
        root_shapes_after = Counter(wire_shapes(root.getWire()))
        landing_shapes = with_landing - root_shapes_after
        removed = root_shapes_before - root_shapes_after
        if root_shapes_after - root_shapes_before or with_landing - root_shapes_before:
            raise EcoError("writing the root net again added shapes")
        shapes += list(root_shapes_after.elements())
        grid.load(shapes)

        starts = {}
        for seg in m4:
            _k, _layer, x1, y1, x2, y2 = seg
            for x in grid.xs:
                lo, hi = min(x1, x2), max(x1, x2)
                if y1 not in grid.ys["M4"]:
                    raise EcoError(f"the landing's M4 wire at y {y1} is off the M4 tracks")
                if lo - 200 <= x <= hi + 200:
                    reach = max(lo - x, x - hi, 0)
                    if reach == 0 or grid.clear("M4", y1, min(x, lo), max(x, hi)):
                        starts[("M4", x, y1)] = reach
        if not starts:
            raise EcoError("no start node on the landing's M4 wire")

        goal_boxes = [target] if tap_xy else trunk_boxes
        path = search(grid, starts, goal_boxes)
        route = runs(path)

        # The trunk net gains the landing and the segment; its own paths stay as they were.
        encoder = odb.dbWireEncoder()
        encoder.append(trunk.getWire())
        encode_paths(encoder, tech, landing_paths)
        first = path[0]
        seg = m4[0]
        anchor = (min(max(first[1], min(seg[2], seg[4])), max(seg[2], seg[4])), first[2])
        encoder.newPath(tech.findLayer(first[0]), "ROUTED")
        encoder.addPoint(anchor[0], anchor[1])
        if anchor != (first[1], first[2]):
            encoder.addPoint(first[1], first[2])
        for item in route:
            if item[0] == "wire":
                encoder.addPoint(*item[3])
            else:
                encoder.addTechVia(tech.findVia(VIAS[(item[1], item[2])]))
        encoder.end()
        pin.disconnect()
        pin.connect(trunk)

        trunk_shapes_after = Counter(wire_shapes(trunk.getWire()))
        if trunk_shapes_before - trunk_shapes_after:
            raise EcoError("the trunk net lost shapes")
        added = trunk_shapes_after - trunk_shapes_before
        if landing_shapes - added:
            raise EcoError("the landing's shapes are not all on the trunk net")
        moved = landing_shapes
        cells_after = sorted((i.getName(), i.getMaster().getName(), i.getLocation()[0], i.getLocation()[1],
                              i.getOrient()) for i in block.getInsts())
        if cells_after != cells_before:
            raise EcoError("cells changed")

        say(f"{root.getName()} lost {sum(removed.values())} shapes: "
            + ", ".join(f"{s[0]} {s[1:]}" for s in sorted(removed)))
        say(f"{trunk.getName()} gained {sum(added.values())} shapes, {sum(moved.values())} of them the landing's")
        lengths = Counter()
        vias = Counter()
        for item in route:
            if item[0] == "wire":
                (x1, y1), (x2, y2) = item[2], item[3]
                lengths[item[1]] += abs(x2 - x1) + abs(y2 - y1)
                say(f"  run {item[1]} ({x1 / 1000:.3f}, {y1 / 1000:.3f}) to ({x2 / 1000:.3f}, {y2 / 1000:.3f})")
            else:
                vias[VIAS[(item[1], item[2])]] += 1
                say(f"  via {VIAS[(item[1], item[2])]} at ({item[3][0] / 1000:.3f}, {item[3][1] / 1000:.3f})")
        reach = abs(anchor[0] - first[1]) + abs(anchor[1] - first[2])
        lengths["M4"] += reach
        say("segment: " + ", ".join(f"{layer} {lengths[layer] / 1000:.3f} um" for layer in LAYERS if lengths[layer])
            + "; vias " + ", ".join(f"{n} {c}" for n, c in sorted(vias.items())))
        say(f"segment ends at ({path[-1][1] / 1000:.3f}, {path[-1][2] / 1000:.3f}) on {path[-1][0]} of {trunk.getName()}")
        say(f"pin {pin.getInst().getName()}/{pin.getMTerm().getName()} moved to {pin.getNet().getName()}")
        say("cells added 0, removed 0, moved 0, resized 0; nets rewired 2: "
            f"{root.getName()}, {trunk.getName()}")
        odb.write_db(db, args[1])
        say("MUX ECO PASS")
    except (EcoError, FindError) as error:
        report.append(str(error))
        report.append("MUX ECO FAIL")
        print(f"{error}\nMUX ECO FAIL")
        with open(args[2], "w") as handle:
            handle.write("\n".join(report) + "\n")
        sys.exit(1)
    with open(args[2], "w") as handle:
        handle.write("\n".join(report) + "\n")


if __name__ == "__main__":
    main()

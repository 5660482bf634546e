# Floorplan and scan check of a placed Brazos-SWM database, run as
#   openroad -python -exit tests/floorplan/check_floorplan.py -- DATABASE [CONFIG]
# It prints one line per rule and ends with FLOORPLAN PASS or FLOORPLAN FAIL.
import re
import sys

import odb

MINIMUM_STRIP_UM = 14.0
CHANNEL_UM = 13.9
CORNER_UM = 5.0
UTILIZATION = (0.505, 0.535)
ASPECT = (1.3, 1.5)
MAX_ROUTING_LAYER = "M7"
CHAINS = 16
CHAIN_SPREAD = 0.10

failures = []


def rule(name, ok, detail):
    print(f"{'ok  ' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


arguments = [a for a in sys.argv[1:] if a != "--"]
if not arguments:
    print("usage: check_floorplan.py DATABASE [CONFIG]")
    print("FLOORPLAN FAIL")
    sys.exit(1)
database_path = arguments[0]
config_path = arguments[1] if len(arguments) > 1 else "flow/config.mk"

db = odb.dbDatabase.create()
odb.read_db(db, database_path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def um(value):
    return value / dbu


# Outline and utilization
# The starting utilization counts the standard cells that synthesis gave
# (flops at their scan size) and the macros, so buffers that placement adds
# are left out: they are the instances whose names the resizer made.
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
core_area = um(core.dx()) * um(core.dy())
aspect = core.dx() / core.dy()
rule("aspect", ASPECT[0] <= aspect <= ASPECT[1], f"core {um(core.dx()):.2f} x {um(core.dy()):.2f} um, {aspect:.2f} to 1")

added = re.compile(r"^(placeopt|rebuffer|split|wire|input|output|hold|load_slew|max_cap|max_length|fanout|gate|clone|TAP|PHY|FILLER|tie|scan_in_tie)", re.IGNORECASE)
synthesized_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() == "CORE_WELLTAP" or added.match(inst.getName()):
        continue
    synthesized_area += um(master.getWidth()) * um(master.getHeight())
utilization = synthesized_area / core_area
# A configuration may give its own window (the compact tile's, compact/config.mk);
# without one the specification's 52% window of release 1.x applies.
config = open(config_path).read()
window = re.search(r"^export\s+SWM_UTILIZATION_WINDOW\s*\??=\s*([0-9.]+)\s+([0-9.]+)\s*$", config, re.MULTILINE)
if window:
    UTILIZATION = (float(window.group(1)), float(window.group(2)))
rule("starting utilization", UTILIZATION[0] <= utilization <= UTILIZATION[1],
     f"{100 * utilization:.1f}% of {core_area:.0f} um2 (cells from synthesis and {len(macros)} macros)")

# Macros
rule("macro count", len(macros) == 20, f"{len(macros)} macros")


def pin_side(inst):
    """Edge of the placed macro that holds its signal pins."""
    box = inst.getBBox()
    transform = inst.getTransform()
    sides = {"W": 0, "E": 0, "S": 0, "N": 0}
    for term in inst.getMaster().getMTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getMPins():
            for shape in pin.getGeometry():
                corners = [odb.Point(shape.xMin(), shape.yMin()), odb.Point(shape.xMax(), shape.yMax())]
                for point in corners:
                    transform.apply(point)
                xs = [point.x() for point in corners]
                ys = [point.y() for point in corners]
                distances = {
                    "W": min(xs) - box.xMin(),
                    "E": box.xMax() - max(xs),
                    "S": min(ys) - box.yMin(),
                    "N": box.yMax() - max(ys),
                }
                sides[min(distances, key=distances.get)] += 1
    return max(sides, key=sides.get)


def overlaps(low1, high1, low2, high2):
    return min(high1, high2) > max(low1, low2)


def clearance(inst, side):
    """Free distance from the macro's pin edge to the next macro or the core edge."""
    box = inst.getBBox()
    nearest = {
        "W": box.xMin() - core.xMin(),
        "E": core.xMax() - box.xMax(),
        "S": box.yMin() - core.yMin(),
        "N": core.yMax() - box.yMax(),
    }[side]
    for other in macros:
        if other is inst:
            continue
        obox = other.getBBox()
        if side in "WE" and overlaps(box.yMin(), box.yMax(), obox.yMin(), obox.yMax()):
            gap = box.xMin() - obox.xMax() if side == "W" else obox.xMin() - box.xMax()
        elif side in "SN" and overlaps(box.xMin(), box.xMax(), obox.xMin(), obox.xMax()):
            gap = box.yMin() - obox.yMax() if side == "S" else obox.yMin() - box.yMax()
        else:
            continue
        if gap >= 0:
            nearest = min(nearest, gap)
    return um(nearest)


for inst in macros:
    side = pin_side(inst)
    free = clearance(inst, side)
    rule(f"macro {inst.getName()}", free >= CHANNEL_UM,
         f"{inst.getMaster().getName()} {inst.getOrient()}, pins face {side} onto {free:.2f} um")

# Keep-outs
# Every gap narrower than a tapped strip, between macros or between a macro
# and the core edge, must lie under a placement blockage, and no standard cell
# may stand in one or on a macro.
blockages = [b.getBBox() for b in block.getBlockages()]
limit = MINIMUM_STRIP_UM * dbu


def covered(x1, y1, x2, y2):
    if x2 <= x1 or y2 <= y1:
        return True
    return any(b.xMin() <= x1 and b.yMin() <= y1 and b.xMax() >= x2 and b.yMax() >= y2 for b in blockages)


open_gaps = []
for a in macros:
    abox = a.getBBox()
    for b in macros:
        bbox = b.getBBox()
        gap_x = bbox.xMin() - abox.xMax()
        gap_y = bbox.yMin() - abox.yMax()
        if 0 < gap_x < limit and not covered(abox.xMax(), max(abox.yMin(), bbox.yMin()), bbox.xMin(), min(abox.yMax(), bbox.yMax())):
            open_gaps.append(f"{a.getName()}|{b.getName()}")
        if 0 < gap_y < limit and not covered(max(abox.xMin(), bbox.xMin()), abox.yMax(), min(abox.xMax(), bbox.xMax()), bbox.yMin()):
            open_gaps.append(f"{a.getName()}|{b.getName()}")
rule("narrow gaps blocked", not open_gaps, f"{len(blockages)} blockages, {len(open_gaps)} open gaps {' '.join(open_gaps[:4])}")

intruders = []
for inst in block.getInsts():
    if inst.getMaster().isBlock() or not inst.isPlaced():
        continue
    box = inst.getBBox()
    for blocked in blockages + [m.getBBox() for m in macros]:
        if box.xMin() < blocked.xMax() and box.xMax() > blocked.xMin() and box.yMin() < blocked.yMax() and box.yMax() > blocked.yMin():
            intruders.append(inst.getName())
            break
rule("keep-outs empty", not intruders, f"{len(intruders)} cells in blockages or macros {' '.join(intruders[:4])}")

# Pins
def pin_box(name):
    term = block.findBTerm(name)
    if term is None or not term.getBPins():
        return None
    return term.getBPins()[0].getBBox()


def edge_of(box):
    if box.xMin() <= die.xMin():
        return "W"
    if box.xMax() >= die.xMax():
        return "E"
    if box.yMin() <= die.yMin():
        return "S"
    if box.yMax() >= die.yMax():
        return "N"
    return "inside"


def port_order(prefix, side):
    """Pins of each port together, valid, frame start, then data MSB first, port 0 at the north."""
    order = []
    for port in range(8):
        order += [f"{prefix}_valid[{port}]", f"{prefix}_sof[{port}]"]
        order += [f"{prefix}_data[{24 * port + bit}]" for bit in range(23, -1, -1)]
    boxes = [pin_box(name) for name in order]
    missing = [name for name, box in zip(order, boxes) if box is None]
    wrong_side = [name for name, box in zip(order, boxes) if box is not None and edge_of(box) != side]
    heights = [box.yMin() for box in boxes if box is not None]
    descending = all(later < earlier for earlier, later in zip(heights, heights[1:]))
    rule(f"{prefix} pins", not missing and not wrong_side and descending,
         f"{len(order)} pins, {len(missing)} missing, {len(wrong_side)} off the {side} edge, "
         f"{'in' if descending else 'out of'} port order")


port_order("in", "W")
port_order("out", "E")

south = [t.getName() for t in block.getBTerms()
         if re.match(r"^(apb_|scan_|rst_core_n$|presetn$|pclk$)", t.getName())]
off_south = [name for name in south if pin_box(name) is None or edge_of(pin_box(name)) != "S"]
rule("south pins", not off_south, f"{len(south)} APB, scan, reset and pclk pins, {len(off_south)} elsewhere {' '.join(off_south[:4])}")

clock = pin_box("clk_core")
if clock is None:
    rule("clock pin", False, "clk_core has no pin")
else:
    corner_distance = um(clock.xMin() - die.xMin()) + um(clock.yMin() - die.yMin())
    rule("clock pin", edge_of(clock) in ("S", "W") and corner_distance <= CORNER_UM,
         f"clk_core {corner_distance:.2f} um from the southwest corner on the {edge_of(clock)} edge")

# Routing layers
config = open(config_path).read()
match = re.search(r"^export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)", config, re.MULTILINE)
rule("routing layer setting", match is not None and match.group(1) == MAX_ROUTING_LAYER,
     f"MAX_ROUTING_LAYER {match.group(1) if match else 'not set'}")
tech = db.getTech()
top_level = tech.findLayer(MAX_ROUTING_LAYER).getRoutingLevel()
high_wires = []
routed_nets = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    routed_nets += 1
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        step = decoder.next()
        if step == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None and layer.getRoutingLevel() > top_level:
            high_wires.append(net.getName())
            break
rule("signal layers", not high_wires, f"{routed_nets} routed signal nets, {len(high_wires)} with wires above {MAX_ROUTING_LAYER}")

# Scan
# Every flop is a scan flop but those of the reset synchronizers, which have an
# asynchronous clear or only feed a reset that scan mode bypasses.
flops = [inst for inst in block.getInsts() if re.match(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)", inst.getMaster().getName())]
plain = [inst for inst in flops if not inst.getMaster().getName().startswith("SDF")]
stray = [inst.getName() for inst in plain if not re.search(r"u_(\w+_)?rst(_\w+)?_sync", inst.getName())]
rule("scan flops", not stray,
     f"{len(flops) - len(plain)} scan flops, {len(plain)} left out in reset synchronizers, {len(stray)} others {' '.join(stray[:4])}")

scan_flops = [inst for inst in flops if inst.getMaster().getName().startswith("SDF")]
repeater = re.compile(r"^(BUF|HB|INV|CKINV)")


def scan_inputs_after(net):
    """SI pins reached from a net through buffers and inverters that repair added."""
    found = []
    frontier = [net]
    seen = set()
    while frontier:
        current = frontier.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for iterm in current.getITerms():
            name = iterm.getMTerm().getName()
            inst = iterm.getInst()
            if name == "SI":
                found.append(inst)
            elif name == "A" and repeater.match(inst.getMaster().getName()):
                output = inst.findITerm("Y")
                frontier.append(output.getNet() if output else None)
    return found


chain_inputs = [block.findBTerm(f"scan_in[{chain}]") for chain in range(CHAINS)]
stitched = [term for term in chain_inputs if term is not None and scan_inputs_after(term.getNet())]
if not stitched:
    print("note scan chains: not stitched yet, so chain lengths are not checked")
else:
    lengths = {}
    broken = []
    for chain, term in enumerate(chain_inputs):
        net = term.getNet() if term else None
        length = 0
        visited = set()
        while True:
            following = scan_inputs_after(net)
            if len(following) != 1 or following[0].getName() in visited:
                if len(following) > 1:
                    broken.append(f"{chain} forks")
                break
            flop = following[0]
            visited.add(flop.getName())
            length += 1
            output = flop.findITerm("QN") or flop.findITerm("Q")
            net = output.getNet()
        lengths[chain] = length
    shortest = min(lengths.values())
    longest = max(lengths.values())
    balanced = shortest > 0 and (longest - shortest) <= CHAIN_SPREAD * longest
    rule("scan chains", balanced and not broken and sum(lengths.values()) == len(scan_flops),
         f"{CHAINS} chains of {shortest} to {longest} flops, {sum(lengths.values())} of {len(scan_flops)} scan flops"
         f"{', ' + ' '.join(broken) if broken else ''}")

print("FLOORPLAN FAIL" if failures else "FLOORPLAN PASS")
sys.exit(1 if failures else 0)

#!/usr/bin/env python3
"""Move one load pin between two nets of a SPEF, for timing a metal-only clock
tap before anything is drawn (release 2.1, doc/plan.rst).

    spef_tap.py IN.spef OUT.spef --pin INST:PIN --from NET --to NET
        --tap-node N1 N2 FRACTION --seg-ohm R --seg-ff C --stub kept|removed

The pin leaves the --from net's *CONN list. With --stub kept its node stays in
that net as an internal node, so every wire of the net keeps its resistance
and capacitance and only the pin's own load goes; with --stub removed the
branch that leads to it alone (the nodes between the pin and the first node
with three or more resistors) goes, with its capacitances. In the --to net,
the resistor between nodes N1 and N2 is split at FRACTION (0 at N1) into a
new tap node, and a pi model of the new segment (--seg-ohm, --seg-ff, half the
capacitance at each end) joins the tap node to the pin. Node names are the
SPEF's, with or without the net's name-map index (29 or *46360:29). Each
edited net's total capacitance is written again. The script fails if a net,
node or resistor is not found, or if the pin is not on the --from net.
"""
import argparse
import re
import sys


def fail(message):
    print(f"SPEF TAP FAIL: {message}")
    sys.exit(1)


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("inp")
    parser.add_argument("out")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--from", dest="src", required=True)
    parser.add_argument("--to", dest="dst", required=True)
    parser.add_argument("--tap-node", nargs=3, required=True, metavar=("N1", "N2", "FRACTION"))
    parser.add_argument("--seg-ohm", type=float, required=True)
    parser.add_argument("--seg-ff", type=float, required=True)
    parser.add_argument("--stub", choices=("kept", "removed"), required=True)
    return parser.parse_args()


def read_sections(lines):
    """Index of the name map, and the line span of every *D_NET section."""
    names = {}
    spans = {}
    in_map = False
    start = None
    for number, line in enumerate(lines):
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            match = re.match(r"^(\*\d+)\s+(\S+)\s*$", line)
            if match:
                names[match.group(2)] = match.group(1)
                continue
            if line.strip():
                in_map = False
        if line.startswith("*D_NET"):
            start = number
        elif line.startswith("*END") and start is not None:
            spans[lines[start].split()[1]] = (start, number)
            start = None
    return names, spans


class Net:
    """One *D_NET section: connections, capacitances and resistors."""

    def __init__(self, lines):
        self.head = lines[0].split()
        self.conn, self.caps, self.res = [], [], []
        part = None
        for line in lines[1:-1]:
            word = line.strip()
            if word in ("*CONN", "*CAP", "*RES"):
                part = word
                continue
            if not word:
                continue
            fields = word.split()
            if part == "*CONN":
                self.conn.append(fields)
            elif part == "*CAP":
                self.caps.append(fields[1:])
            elif part == "*RES":
                self.res.append(fields[1:])
            else:
                fail(f"unparsed line in {self.head[1]}: {word}")

    def total(self):
        return sum(float(cap[-1]) for cap in self.caps)

    def write(self):
        out = [f"*D_NET {self.head[1]} {self.total():.6g}\n", "*CONN\n"]
        out += [" ".join(fields) + "\n" for fields in self.conn]
        out.append("*CAP\n")
        out += [f"{number} {' '.join(cap)}\n" for number, cap in enumerate(self.caps, 1)]
        out.append("*RES\n")
        out += [f"{number} {' '.join(res)}\n" for number, res in enumerate(self.res, 1)]
        out.append("*END\n")
        return out


def node_name(index, node):
    return node if node.startswith("*") else f"{index}:{node}"


def main():
    args = parse_args()
    with open(args.inp) as handle:
        lines = handle.readlines()
    names, spans = read_sections(lines)
    inst, pin_name = args.pin.rsplit(":", 1)
    for name in (inst, args.src, args.dst):
        if name not in names:
            fail(f"{name} is not in the name map")
    pin = f"{names[inst]}:{pin_name}"
    src_index, dst_index = names[args.src], names[args.dst]
    for index in (src_index, dst_index):
        if index not in spans:
            fail(f"no *D_NET {index}")
    src = Net(lines[spans[src_index][0]:spans[src_index][1] + 1])
    dst = Net(lines[spans[dst_index][0]:spans[dst_index][1] + 1])

    conn = [fields for fields in src.conn if fields[1] == pin]
    if len(conn) != 1:
        fail(f"{args.pin} is not a connection of {args.src}")
    src.conn.remove(conn[0])
    pin_cap = [cap for cap in src.caps if cap == [pin, cap[-1]]]

    if args.stub == "kept":
        internal = f"{src_index}:99001"
        src.caps = [[internal if field == pin else field for field in cap] for cap in src.caps]
        src.res = [[internal if field == pin else field for field in res] for res in src.res]
        removed = 0
    else:
        degree = {}
        for res in src.res:
            for node in res[:2]:
                degree[node] = degree.get(node, 0) + 1
        branch = {pin}
        node = pin
        while True:
            nexts = [res for res in src.res if node in res[:2] and not set(res[:2]) <= branch]
            if len(nexts) != 1:
                fail(f"branch walk stopped at {node} with {len(nexts)} resistors")
            other = nexts[0][1] if nexts[0][0] == node else nexts[0][0]
            if degree[other] >= 3:
                break
            branch.add(other)
            node = other
        before = src.total()
        src.res = [res for res in src.res if not set(res[:2]) & branch]
        src.caps = [cap for cap in src.caps if not set(cap[:-1]) & branch]
        removed = before - src.total()
        print(f"stub removed: {len(branch)} nodes, {removed * 1000:.3f} fF")
    if not pin_cap:
        fail(f"no ground capacitance line for {args.pin} in {args.src}")

    first = node_name(dst_index, args.tap_node[0])
    second = node_name(dst_index, args.tap_node[1])
    fraction = float(args.tap_node[2])
    split = [res for res in dst.res if set(res[:2]) == {first, second}]
    if len(split) != 1 or not 0.0 <= fraction <= 1.0:
        fail(f"no single resistor between {first} and {second} in {args.dst}, or a fraction outside 0..1")
    ohms = float(split[0][2])
    if split[0][0] != first:
        fraction = 1.0 - fraction
        first, second = second, first
    tap = f"{dst_index}:99002"
    far = f"{dst_index}:99003"
    index = dst.res.index(split[0])
    dst.res[index:index + 1] = [[first, tap, f"{ohms * fraction:.4f}"], [tap, second, f"{ohms * (1 - fraction):.4f}"]]
    dst.res += [[tap, far, f"{args.seg_ohm:.4f}"], [far, pin, "0.0001"]]
    half = args.seg_ff * 1e-3 / 2
    dst.caps += [[pin, "0"], [tap, f"{half:.6g}"], [far, f"{half:.6g}"]]
    driver = [fields for fields in dst.conn if fields[2] == "O"]
    dst.conn.insert(len(dst.conn) - len(driver), conn[0])

    out = lines[:]
    for index, net in sorted(((src_index, src), (dst_index, dst)), key=lambda item: -spans[item[0]][0]):
        start, end = spans[index]
        out[start:end + 1] = net.write()
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"{args.pin} moved from {args.src} to {args.dst} at {first}-{second} ({fraction:.4f} of {ohms} ohm), "
          f"segment {args.seg_ohm} ohm {args.seg_ff} fF, stub {args.stub}; "
          f"{args.src} {src.total() * 1000:.3f} fF, {args.dst} {dst.total() * 1000:.3f} fF")


if __name__ == "__main__":
    main()

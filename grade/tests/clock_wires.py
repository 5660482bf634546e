#!/usr/bin/env python3
"""Compare the wires of every clock net between two routed databases.

    openroad -python -exit grade/tests/clock_wires.py -- BEFORE.odb AFTER.odb [--mux-tap]

A clock net is the clk_core or pclk port net, a net of signal type CLOCK, or a
net driven by a clock tree buffer (clock_*), a clock gate (ICG*) or the APB
clock mux's cells. Each net's wire is taken as its shapes: wires, via boxes
and patches, layer by layer (grade/mux_eco/eco_wire.py, wire_shapes).

Without --mux-tap every clock net must have the same shapes in both. With
--mux-tap (release 2.1, doc/plan.rst) one difference is expected and named:
the APB clock mux's clk_core pin has moved from the root net to a tree net
above it (grade/mux_eco/find.py); the root net only lost shapes, the tap net
only gained shapes, the via onto the mux pin and every shape that the root net
lost on M1 to M3 within 1 um of the pin are among the tap net's gains (the
landing moves whole), and the landing with the rest of the gains forms one
connected group that touches the tap net's own shapes. Every other clock net must be unchanged.

Prints the nets that differ and CLOCK WIRES PASS, or CLOCK WIRES FAIL; it also
fails if either database has no clock net or no wire on its clock nets.
"""
import os
import sys
from collections import Counter

import odb

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "mux_eco"))
from eco_wire import EcoError, wire_shapes  # noqa: E402
from find import FindError, mux_pin  # noqa: E402


def fail(message):
    print(f"{message}\nCLOCK WIRES FAIL")
    sys.exit(1)


def clock_nets(block):
    mux = set()
    try:
        pin = mux_pin(block)
        mux.add(pin.getInst().getName())
        for iterm in pin.getInst().getITerms():
            if iterm.isOutputSignal() and iterm.getNet() is not None:
                for load in iterm.getNet().getITerms():
                    if not load.isOutputSignal():
                        mux.add(load.getInst().getName())
    except FindError as error:
        fail(str(error))
    nets = {}
    for net in block.getNets():
        driver = net.getFirstOutput()
        is_clock = any(b.getName() in ("clk_core", "pclk") for b in net.getBTerms()) or net.getSigType() == "CLOCK"
        if driver is not None:
            inst = driver.getInst()
            if inst.getName().startswith("clock_") or inst.getMaster().getName().startswith("ICG") \
                    or inst.getName() in mux:
                is_clock = True
        if is_clock:
            wire = net.getWire()
            try:
                nets[net.getName()] = Counter(wire_shapes(wire)) if wire is not None else None
            except EcoError as error:
                fail(f"{net.getName()}: {error}")
    return nets


def connected(shapes, seeds):
    """Whether the shapes form one group that touches the seeds (same layer, or a cut
    and a metal overlapping)."""
    def meet(a, b):
        if a[1] > b[3] or b[1] > a[3] or a[2] > b[4] or b[2] > a[4]:
            return False
        return a[0] == b[0] or a[0].startswith("V") != b[0].startswith("V")
    todo = list(shapes)
    reached = [s for s in todo if any(meet(s, seed) for seed in seeds)]
    if not reached:
        return False
    group = set(reached)
    queue = list(reached)
    while queue:
        current = queue.pop()
        for s in todo:
            if s not in group and meet(current, s):
                group.add(s)
                queue.append(s)
    return len(group) == len(set(todo))


def main():
    args = [a for a in sys.argv[1:] if a != "--"]
    mux_tap = "--mux-tap" in args
    args = [a for a in args if a != "--mux-tap"]
    if len(args) != 2:
        fail("usage: clock_wires.py BEFORE.odb AFTER.odb [--mux-tap]")
    blocks = []
    for path in args:
        db = odb.dbDatabase.create()
        odb.read_db(db, path)
        blocks.append(db.getChip().getBlock())
    before, after = clock_nets(blocks[0]), clock_nets(blocks[1])
    if not before or not after:
        fail(f"no clock nets: {len(before)} before, {len(after)} after")
    unwired = sorted(n for n in set(before) | set(after)
                     if before.get(n) is None and n in before or after.get(n) is None and n in after)
    if len(unwired) == len(before):
        fail("no clock net has a wire")
    changed = sorted(n for n in before if n in after and before[n] != after[n])
    gone = sorted(n for n in before if n not in after)
    new = sorted(n for n in after if n not in before)
    print(f"clock nets: {len(before)} before, {len(after)} after; {len(changed)} rewired, {len(gone)} gone, {len(new)} new")
    for label, names in (("rewired", changed), ("gone", gone), ("new", new)):
        if names:
            print(f"  {label}: {' '.join(names[:40])}{' ...' if len(names) > 40 else ''}")
    if gone or new:
        fail("clock nets differ")
    if not mux_tap:
        if changed:
            fail("clock wires differ")
        print("CLOCK WIRES PASS")
        return

    pin_before, pin_after = mux_pin(blocks[0]), mux_pin(blocks[1])
    root, tap = pin_before.getNet().getName(), pin_after.getNet().getName()
    if root == tap:
        fail(f"the mux pin did not move (on {root})")
    unexpected = sorted(set(changed) - {root, tap})
    if unexpected:
        fail(f"unexpected rewired clock nets: {' '.join(unexpected)}")
    if set(changed) != {root, tap}:
        fail(f"expected both {root} and {tap} rewired, found {' '.join(changed) or 'none'}")
    lost, gained_root = before[root] - after[root], after[root] - before[root]
    gained, lost_tap = after[tap] - before[tap], before[tap] - after[tap]
    if gained_root:
        fail(f"{root} gained {sum(gained_root.values())} shapes")
    if lost_tap:
        fail(f"{tap} lost {sum(lost_tap.values())} shapes")
    box = pin_before.getBBox()

    def at_pin(shape, reach):
        return shape[1] <= box.xMax() + reach and shape[3] >= box.xMin() - reach \
            and shape[2] <= box.yMax() + reach and shape[4] >= box.yMin() - reach

    moved = lost & gained
    access = [s for s in moved if s[0] == "V1" and at_pin(s, 0)]
    if not access:
        fail(f"no via onto the mux pin moved from {root} to {tap}")
    low = Counter({s: c for s, c in lost.items() if s[0] in ("M1", "M2", "M3", "V1", "V2") and at_pin(s, 1000)})
    if low - moved:
        fail(f"{sum((low - moved).values())} of {root}'s shapes on M1 to M3 at the mux pin are not on {tap}")
    segment = gained - moved
    if not segment or not connected(list(segment.elements()) + list(moved.elements()), list(before[tap].elements())):
        fail(f"the shapes that {tap} gained do not form one segment joined to its wire")
    near = moved
    print(f"expected difference: the APB clock mux pin {pin_after.getInst().getName()}/{pin_after.getMTerm().getName()} "
          f"moved from {root} to {tap}; {root} lost {sum(lost.values())} shapes "
          f"({sum(near.values())} of the landing, which {tap} took over); {tap} gained {sum(gained.values())} shapes "
          f"({sum(segment.values())} of the new segment)")
    print("CLOCK WIRES PASS")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Endpoints of a timing report (tests/timing/timing_paths.tcl) by kind, beside
the same endpoints on the base database, for the APB clock mux's tap:

    openroad -python -exit grade/mux_eco/hold_kinds.py -- DB.odb BASE.txt FORM.txt [CHECK]

CHECK is hold (the default) or setup. The pins behind the mux are the clock
pins that the mux's AND gate reaches through buffers, inverters and the mux's
own AO gate; they are found on DB.odb by connectivity. Kinds:
  into the mux's pins   endpoint on one of those registers
  scan hop from them    start on one of them, endpoint a scan input (SI)
  functional from them  start on one of them, endpoint a register's D or a macro pin
  ports from them       start on one of them, endpoint an output port
  elsewhere             every other endpoint
For each kind: endpoints, worst slack on the base and on the form, the largest
change, and endpoints under 0 ps. Fails (HOLD KINDS FAIL) on an unread line,
an empty report, a form that times other endpoints than the base, or no pins
behind the mux; any slack under 0 ps prints the endpoints and fails too.
"""
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from find import FindError, mux_pin  # noqa: E402


def fail(message):
    print(f"{message}\nHOLD KINDS FAIL")
    sys.exit(1)


def behind(block):
    """Register instances whose clock the mux's AND gate reaches."""
    start = mux_pin(block).getInst()
    seen, found, stack = {start.getName()}, set(), [start]
    while stack:
        inst = stack.pop()
        for out in inst.getITerms():
            if not out.isOutputSignal() or out.getNet() is None:
                continue
            for load in out.getNet().getITerms():
                if load.isOutputSignal():
                    continue
                cell = load.getInst()
                name = cell.getName()
                if cell.getMaster().isBlock():
                    continue
                if cell.findITerm("CLK") is not None and load.getMTerm().getName() == "CLK":
                    found.add(name.replace("\\", ""))
                    continue
                if cell.findITerm("CLK") is None and name not in seen:
                    seen.add(name)
                    stack.append(cell)
    return found


def read(path, check):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip() or line.strip() == "end":
                continue
            fields = line.split()
            if fields[0] != "path":
                continue
            if len(fields) != 9:
                fail(f"{path}: unread line: {line.strip()}")
            if fields[1] != check:
                continue
            slacks[fields[6]] = (float(fields[2]), fields[5])
    if not slacks:
        fail(f"{path}: no {check} paths")
    return slacks


def kind(start, end, pins):
    end_inst, _, end_pin = end.rpartition("/")
    start_inst = start.rpartition("/")[0]
    if end_inst in pins:
        return "into the mux's pins"
    if start_inst in pins:
        if not end_inst:
            return "ports from them"
        return "scan hop from them" if end_pin == "SI" else "functional from them"
    return "elsewhere"


def main():
    args = [a for a in sys.argv[1:] if a != "--"]
    if len(args) not in (3, 4):
        fail("usage: hold_kinds.py DB.odb BASE.txt FORM.txt [hold|setup]")
    check = args[3] if len(args) == 4 else "hold"
    db = odb.dbDatabase.create()
    odb.read_db(db, args[0])
    try:
        pins = behind(db.getChip().getBlock())
    except FindError as error:
        fail(str(error))
    if not pins:
        fail("no registers behind the mux")
    base, form = read(args[1], check), read(args[2], check)
    if set(base) != set(form):
        fail(f"the form times {len(form)} endpoints, the base {len(base)}")
    print(f"{check}: {len(pins)} registers behind the mux; {args[2]} against {args[1]}")
    rows = {}
    for end, (slack, start) in form.items():
        rows.setdefault(kind(start, end, pins), []).append((slack, base[end][0], end, start))
    print(f"{'kind':22s} {'ends':>6s} {'base worst':>10s} {'form worst':>10s} {'max loss':>9s} {'< 0':>5s}")
    negative = []
    for name in ("into the mux's pins", "scan hop from them", "functional from them", "ports from them", "elsewhere"):
        items = rows.get(name, [])
        if not items:
            print(f"{name:22s} {0:6d}")
            continue
        worst_form = min(item[0] for item in items)
        worst_base = min(item[1] for item in items)
        loss = max(item[1] - item[0] for item in items)
        under = [item for item in items if item[0] < 0]
        negative += under
        print(f"{name:22s} {len(items):6d} {worst_base:10.2f} {worst_form:10.2f} {loss:9.2f} {len(under):5d}")
        for slack, was, end, start in sorted(items)[:3]:
            print(f"    {slack:8.2f} (base {was:8.2f})  {start} -> {end}")
    if negative:
        fail(f"{len(negative)} endpoints under 0 ps")
    print("HOLD KINDS PASS")


if __name__ == "__main__":
    main()

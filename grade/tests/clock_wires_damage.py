#!/usr/bin/env python3
"""Write a damaged copy of a routed database for the clock-wire check's fault case:
one wire of one clock tree branch net (clock_branch_*, never the root or trunk
nets) moves by one M5 pitch, as an ECO router that took up one more clock
net would leave it.

    openroad -python -exit grade/tests/clock_wires_damage.py -- IN.odb OUT.odb

grade/tests/clock_wires.py must then fail on the copy.
"""
import os
import sys

import odb

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "mux_eco"))
from eco_wire import decode, encode_paths  # noqa: E402

args = [a for a in sys.argv[1:] if a != "--"]
if len(args) != 2:
    print("usage: clock_wires_damage.py IN.odb OUT.odb")
    sys.exit(1)
db = odb.dbDatabase.create()
odb.read_db(db, args[0])
tech = db.getTech()
block = db.getChip().getBlock()
for net in sorted(block.getNets(), key=lambda n: n.getName()):
    driver = net.getFirstOutput()
    if driver is None or not driver.getInst().getName().startswith("clock_branch_") or net.getWire() is None:
        continue
    paths = decode(net.getWire())
    for path in paths:
        points = [item for item in path[3] if item[0] == "pt"]
        if len(points) == 2 and len(path[3]) == 2:
            path[3] = [("pt", x + 48, y, ext) for _k, x, y, ext in points]
            encoder = odb.dbWireEncoder()
            encoder.begin(net.getWire())
            encode_paths(encoder, tech, paths)
            encoder.end()
            odb.write_db(db, args[1])
            print(f"moved one {path[0]} wire of {net.getName()} by 48 nm")
            sys.exit(0)
print("no clock branch wire to move")
sys.exit(1)

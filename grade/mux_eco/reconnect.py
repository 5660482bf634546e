#!/usr/bin/env python3
"""Write a copy of a database with the APB clock mux's clk_core pin moved to
another net of the clock tree, connectivity only, for timing with an edited
SPEF (grade/mux_eco/spef_tap.py) before anything is drawn:

    openroad -python -exit grade/mux_eco/reconnect.py -- IN.odb OUT.odb TAP_NET

No wire changes: the copy is read by the timer with a SPEF and by nothing else.
"""
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from find import FindError, mux_pin, tap_net  # noqa: E402

args = [a for a in sys.argv[1:] if a != "--"]
if len(args) != 3:
    print("usage: reconnect.py IN.odb OUT.odb TAP_NET\nRECONNECT FAIL")
    sys.exit(1)
db = odb.dbDatabase.create()
odb.read_db(db, args[0])
block = db.getChip().getBlock()
try:
    pin = mux_pin(block)
    target = tap_net(block, args[2])
except FindError as error:
    print(f"{error}\nRECONNECT FAIL")
    sys.exit(1)
source = pin.getNet()
pin.disconnect()
pin.connect(target)
odb.write_db(db, args[1])
print(f"{pin.getInst().getName()}/{pin.getMTerm().getName()} moved from {source.getName()} to {target.getName()}")

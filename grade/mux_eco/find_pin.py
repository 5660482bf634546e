#!/usr/bin/env python3
"""Print the APB clock mux's clk_core pin as INSTANCE:PIN (the SPEF's form), found by
grade/mux_eco/find.py: openroad -python -exit grade/mux_eco/find_pin.py -- DB.odb"""
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from find import FindError, mux_pin  # noqa: E402

args = [a for a in sys.argv[1:] if a != "--"]
db = odb.dbDatabase.create()
odb.read_db(db, args[0])
try:
    pin = mux_pin(db.getChip().getBlock())
except FindError as error:
    print(f"FIND FAIL: {error}")
    sys.exit(1)
print(f"{pin.getInst().getName()}:{pin.getMTerm().getName()}")

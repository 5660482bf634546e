#!/usr/bin/env python3
"""Which hand-off views of one release equal another's, byte for byte.

    views_same.py OLD_DIR NEW_DIR --must-equal NAME... --views NAME...

Prints each view as 'same' or 'differs'; fails (VIEWS SAME FAIL) when a view
named after --must-equal differs or when any view is missing from either
folder, and ends with VIEWS SAME PASS otherwise.
"""
import argparse
import filecmp
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("old")
parser.add_argument("new")
parser.add_argument("--views", nargs="+", required=True)
parser.add_argument("--must-equal", nargs="+", required=True)
args = parser.parse_args()
failed = False
for view in args.views:
    paths = [os.path.join(folder, view) for folder in (args.old, args.new)]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        print(f"{view:24s} missing: {' '.join(missing)}")
        failed = True
        continue
    same = filecmp.cmp(*paths, shallow=False)
    print(f"{view:24s} {'same' if same else 'differs'}")
    if not same and view in args.must_equal:
        print(f"  {view} must equal {paths[0]}")
        failed = True
unknown = set(args.must_equal) - set(args.views)
if unknown:
    print(f"not among the views: {' '.join(sorted(unknown))}")
    failed = True
print("VIEWS SAME FAIL" if failed else "VIEWS SAME PASS")
sys.exit(1 if failed else 0)

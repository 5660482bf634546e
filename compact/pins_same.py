#!/usr/bin/env python3
# Usage: pins_same.py RELEASE_PINS.csv NEW_PINS.csv
import csv
import sys

EDGES = {"W": ("y_um", True), "E": ("y_um", True), "S": ("x_um", False), "N": ("x_um", False)}


def edges_of(path):
    with open(path) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    if not rows or "edge" not in rows[0]:
        raise ValueError(f"{path}: no pin rows with an edge column")
    edges = {edge: [] for edge in EDGES}
    for row in rows:
        if row["use"] in ("POWER", "GROUND"):
            continue
        if row["edge"] not in EDGES:
            raise ValueError(f"{path}: signal pin {row['name']} is on no edge ({row['edge']})")
        edges[row["edge"]].append(row)

    # Walk each edge from its north or west end, as the floorplan numbers it.
    for edge, (axis, descending) in EDGES.items():
        edges[edge].sort(key=lambda row: float(row[axis]), reverse=descending)
        edges[edge] = [row["name"] for row in edges[edge]]
    return edges


try:
    release, new = edges_of(sys.argv[1]), edges_of(sys.argv[2])
except (IndexError, OSError, ValueError, KeyError) as error:
    print(f"pins_same.py: {error}")
    print("PINS SAME FAIL")
    sys.exit(1)

failed = False
for edge in EDGES:
    old_names, new_names = release[edge], new[edge]
    if old_names == new_names:
        print(f"{edge}: {len(new_names)} pins, same order")
        continue
    failed = True
    moved = sorted(set(old_names) ^ set(new_names))
    first = next((index for index, (a, b) in enumerate(zip(old_names, new_names)) if a != b), min(len(old_names), len(new_names)))
    print(f"{edge}: {len(old_names)} pins before, {len(new_names)} now, {len(moved)} on another edge {' '.join(moved[:4])}")
    if not moved:
        print(f"{edge}: order differs from pin {first}: {old_names[first]} before, {new_names[first]} now")
print("PINS SAME FAIL" if failed else "PINS SAME PASS")
sys.exit(1 if failed else 0)

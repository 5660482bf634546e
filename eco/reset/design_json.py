#!/usr/bin/env python3
"""Point a copied design.json at its own folder."""

import json
import sys

path, old_prefix, new_prefix = sys.argv[1:4]
design = json.load(open(path))


def moved(name):
    if old_prefix and not name.startswith(old_prefix):
        sys.exit(f"design_json: {name} does not start with {old_prefix}")
    return new_prefix + name[len(old_prefix):]


design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["model"] = moved(design["model"])
with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")

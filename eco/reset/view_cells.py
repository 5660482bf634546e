#!/usr/bin/env python3
"""Map eco/reset/view_patch.v onto the kit's cells, as eco/reset/reset_cells.py does for its patch."""

import reset_cells

reset_cells.TOP = "view_patch"
reset_cells.PREFIX = "eco_view_"

if __name__ == "__main__":
    reset_cells.main()

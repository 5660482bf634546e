# Legalization after repair, shared by the steps that add cells after the tree
# (clock_repair.tcl and shift_hold.tcl): the flow's padding, detailed
# placement, a check, and supply pins for the new cells.
proc legalize_repaired_cells {} {
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  check_placement -verbose
  global_connect
}

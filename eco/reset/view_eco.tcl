# Reset-view change on a core-reset release's routed layout
# The view into clk_core is gated by the first plain flop of the APB side's
# core-reset synchronizer, and the flag that keeps the view now needs it at
# two clk_core edges in a row, which takes one new flop.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(SWM_ECO_START)
source $::env(SWM_ECO_CELLS)
source $::env(SWM_PROJECT_DIR)/eco/incremental.tcl
source $::env(SWM_PROJECT_DIR)/eco/reset/patch_eco.tcl
source $::env(SWM_ECO_GRT)

eco_begin

# Flops of the layout
set view0 [patch::flop {u_apb.u_reset_view_sync.stages[0]}]
set view1 [patch::flop {u_apb.u_reset_view_sync.stages[1]}]
set seen [patch::flop u_apb.reset_view_seen]
set first_plain [patch::flop {u_core_rst_pclk_sync.plain_stages[0]}]

# New flop
# It takes the master of the view synchronizer's flops and the name that
# synthesis gives it in the changed RTL, so that equivalence matches it.
set flops [patch::new_flops [[$view1 getMaster] getName] $seen {last {u_apb.reset_view_last$_DFF_P_}}]
set last [dict get $flops last]

# Patch ports
set inputs [dict create \
  view0_d [list flop $view0 D] \
  first_plain_qn [list flop $first_plain QN] \
  view1_qn [list flop $view1 QN] \
  last_qn [list new $last QN] \
  seen_qn [list flop $seen QN] \
  seen_d [list flop $seen D]]
set outputs [dict create \
  view0_new [list take $view0 D] \
  last_d [list new $last D] \
  seen_new [list take $seen D]]
lassign [patch::ports $inputs $outputs] nets anchors

# Cells, connections and placement
set cells [patch::cells $seen nets anchors]
patch::connect $nets $cells eco_view_net_
set new_cells [concat [dict values $flops] [lmap item $cells {lindex $item 0}]]
eco::place

# Scan and clock
# Both are chosen on legal places, so the cells are legalized first, and
# eco_finish finds them legal.
set walk [patch::chain [dict values $flops] $new_cells]
patch::clock $walk

eco_finish
write_db $::env(SWM_ECO_OUT)

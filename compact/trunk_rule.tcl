# The clock trunk's rule at three times the minimum width on M6 and M7, and the trunk rerouted
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SWM_ECO_IN)
source $::env(LAYER_PARASITICS_FILE)
source $::env(SWM_PROJECT_DIR)/eco/incremental.tcl
source $::env(SWM_FLOW_DIR)/global_route.tcl
set ::clock_tree_built 1
unset -nocomplain ::env(SWM_SCAN_EN_FREE)
read_sdc $::env(SWM_PROJECT_DIR)/constraints/brazos_swm_func.sdc
set_propagated_clock [all_clocks]

# Trunk rule
# The trunk's rule (flow/clock_tree.tcl) doubles the minimum width, and the
# deck forbids an even multiple across a short jog: run r34 broke M6.W.3 where
# the trunk stepped from M5 to M7 over 0.32 um of M6. At three times the width
# no jog can break it, and the trunk nets are routed again, held to M5 and M6.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set rule [$block findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} {
  error "trunk rule: no clock_trunk rule in [file tail $::env(SWM_ECO_IN)]"
}
eco_begin
foreach name {M6 M7} {
  set layer [$tech findLayer $name]
  set layer_rule [$rule getLayerRule $layer]
  $layer_rule setWidth [expr {3 * [$layer getWidth]}]
  puts "trunk rule: $name width [$layer_rule getWidth], spacing [$layer_rule getSpacing]"
}
set trunk {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [[$net getNonDefaultRule] getName] eq "clock_trunk"} {
    lappend trunk $net
  }
}
puts "trunk rule: [llength $trunk] nets rerouted: [lmap net $trunk {$net getName}]"
eco::destroy_wires $trunk
eco_finish
write_db $::env(SWM_ECO_OUT)

# Core outline
# Standard cells and macros fill 52% of a core 1.4 times as wide as it is
# tall. Flops count at the area of their scan twins, which replace them after
# this step. That rule gave a core of 184.518 x 131.760 um for the RTL of
# commit 21e6fd5, and the outline was fixed there at RTL freeze, so the core
# no longer follows the synthesized area. The rule is still computed and
# printed, with the starting utilization that the fixed core gives.
set frozen_core_width 184.518
set frozen_core_height 131.760
set utilization 0.52
set aspect 1.4
set margin 1.08
set row_height 0.27
set site_width 0.054

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regsub {^DFFHQN(x[0-9]+)_} $name {SDFH\1_} twin_name]} {
    set master [$db findMaster $twin_name]
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set rule_height [expr {sqrt($area / $utilization / $aspect)}]
set rule_height [expr {ceil($rule_height / $row_height) * $row_height}]
set rule_width [expr {ceil($aspect * $rule_height / $site_width) * $site_width}]
set core_width $frozen_core_width
set core_height $frozen_core_height

set ::env(CORE_AREA) [list $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [list 0 0 \
  [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]

puts [format "Outline: %.1f um2 of cells and macros, rule %.3f x %.3f um, frozen core %.3f x %.3f um, %.1f%% utilization" \
  $area $rule_width $rule_height $core_width $core_height [expr {100 * $area / $core_width / $core_height}]]

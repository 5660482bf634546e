# Release 2.1.2: the view's AND gate in RVT
# On 2.1's clock tree the APB registers take clk_core from the trunk, sooner
# than on 2.0, and with the LVT gate the path from the first plain flop to the
# view synchronizer's first stage misses hold in shift at FF by 2.6 ps. The
# RVT cell has the same footprint and pins, so no wire changes.
read_db $::env(SWM_VT_IN)
set block [ord::get_db_block]

# Names keep the netlist's escapes
set view0 ""
foreach inst [$block getInsts] {
  if {[string first {u_apb.u_reset_view_sync.stages\[0\]$_} [$inst getName]] == 0} {
    lappend view0 $inst
  }
}
if {[llength $view0] != 1} {
  error "VT: [llength $view0] instances for the view synchronizer's first stage"
}
set gate [[[[$view0 findITerm D] getNet] getFirstOutput] getInst]
set old [[$gate getMaster] getName]
if {![regexp {^AND2x2_ASAP7_75t_L$} $old]} {
  error "VT: [$gate getName] is a $old, not the patch's LVT AND gate"
}
set new [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
$gate swapMaster $new
puts "VT: [$gate getName] from $old to [$new getName]"

write_db $::env(SWM_VT_OUT)

# Macro placement of the compact tile: release 1.0's floorplan step
# (flow/floorplan.tcl) with the compact tile's generated script, written by
# compact/floorplan.py from compact/floorplan.toml.
set floorplan_script [file join $::env(SWM_FLOW_DIR) floorplan.tcl]
set floorplan_file [open $floorplan_script]
set floorplan_text [read $floorplan_file]
close $floorplan_file
set generated [file join [file dirname [file normalize [info script]]] floorplan_generated.tcl]
set line {source [file join [file dirname [info script]] floorplan_generated.tcl]}
set at [string first $line $floorplan_text]
if {$at < 0} {
  error "compact floorplan: $floorplan_script no longer sources its generated script"
}
set floorplan_text [string replace $floorplan_text $at [expr {$at + [string length $line] - 1}] [list source $generated]]
eval $floorplan_text


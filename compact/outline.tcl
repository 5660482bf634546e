# Outline of the compact tile (release 3.0)
# The die is at most 18,750 um2 at 1.4 to 1 with release 1.0's margin of
# 1.08 um: 420 rows of 0.27 um give a core of 113.4 um, and 1.4 times the
# die's height, less the margins, on the site grid gives 159.624 um. The die
# is then 161.784 x 115.560 um, 18,695.8 um2. Release 1.0's rule
# (flow/outline.tcl) is run with these values: it prints the content area,
# flops at their scan size, and the starting utilization that this core gives.
set frozen_core_width 159.624
set frozen_core_height 113.4
set utilization 0.70
set margin 1.08

set outline_script [file join $::env(SWM_FLOW_DIR) outline.tcl]
set outline_file [open $outline_script]
set outline_text [read $outline_file]
close $outline_file
foreach name {frozen_core_width frozen_core_height utilization margin} {
  if {![regsub -line "^set $name .*\$" $outline_text "set $name [set $name]" outline_text]} {
    error "compact outline: no 'set $name' in $outline_script"
  }
}
eval $outline_text

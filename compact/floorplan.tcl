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

# Rows in the band gaps
# The gaps under and over the map pages are blocked, but their short rows
# would still get rails whose M5 straps end in the pages' halos, so those
# rails would float. Each row in a gap is cut out of it.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set cut 0
foreach box $floorplan_band_gaps {
  lassign $box gap_x1 gap_y1 gap_x2 gap_y2
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < $gap_y1 || [$row_box yMax] > $gap_y2
        || [$row_box xMax] <= $gap_x1 || [$row_box xMin] >= $gap_x2} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set x1 [$row_box xMin]
    set x2 [$row_box xMax]
    set y [$row_box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($gap_x1 - $x1) / $site_width}]
    set east_start [expr {$x1 + int(ceil(double($gap_x2 - $x1) / $site_width)) * $site_width}]
    set east_sites [expr {($x2 - $east_start) / $site_width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x1 $y $orient HORIZONTAL $west_sites $site_width
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $site_width
    }
    incr cut
  }
}
puts "Rows cut out of the band gaps: $cut"

# Global-route usage by layer in the crossbar and map channels:
# QT_QPA_PLATFORM=offscreen openroad -gui -exit tests/layout/congestion.tcl with
# CONGESTION_ODB (a global-routed database) and CONGESTION_DATA (a folder) set.
# Writes the heat maps there and congestion.csv for flow/picture_risks.py.
# Prints CONGESTION DONE, or CONGESTION FAIL when it cannot measure.
read_db $::env(CONGESTION_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set data $::env(CONGESTION_DATA)
file mkdir $data
set failures 0

# Global route stores its usage and capacity per gcell in the database.
if {[$block getGCellGrid] eq "NULL"} {
  puts "CONGESTION FAIL: [file tail $::env(CONGESTION_ODB)] holds no global-route gcell grid"
  exit 1
}

# Channels from the macro placement
# Box around the macros whose names match, and whose index is one of ports
proc macro_box {pattern {ports {}}} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName] -> port] \
      && ([llength $ports] == 0 || $port in $ports)} {
      lappend boxes [$inst getBBox]
    }
  }
  if {[llength $boxes] == 0} {
    puts "CONGESTION FAIL: no macro matches $pattern"
    exit 1
  }
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  return [list $x0 $y0 $x1 $y1]
}

proc between {west east} {
  return [list [lindex $west 2] [expr {max([lindex $west 1], [lindex $east 1])}] \
    [lindex $east 0] [expr {min([lindex $west 3], [lindex $east 3])}]]
}

set core [$block getCoreArea]
if {[info exists ::env(CONGESTION_PLAN)] && $::env(CONGESTION_PLAN) eq "compact"} {
  # Compact tile: bank pairs in a north and a south row, the map band between them
  set channels {}
  foreach {kind first} {in 0 in 2 out 0 out 2 in 4 in 6 out 4 out 6} {
    set second [expr {$first + 1}]
    lappend channels "$kind pair $first, $second" \
      [between [macro_box "^u_${kind}_bank\\\\?\\\[(\\d)" $first] [macro_box "^u_${kind}_bank\\\\?\\\[(\\d)" $second]]
  }
  set page_0 [macro_box {^u_map.*g_page\\?\[(\d)\\?\]\.u_low} 0]
  set page_1 [macro_box {^u_map.*g_page\\?\[(\d)\\?\]\.u_low} 1]
  set extensions [macro_box {^u_map.*g_page\\?\[(\d)\\?\]\.u_high}]
  lappend channels "map channel" [between $page_0 $page_1] \
    "gain area" [list [lindex $extensions 2] [lindex $page_1 1] [$core xMax] [lindex $page_1 3]] \
    "over map page 0" $page_0 \
    "whole core" [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set drawn [lrange $channels 0 end-4]
} else {
  set in_west [macro_box {^u_in_bank\\?\[(\d)} {0 2 4 6}]
  set in_east [macro_box {^u_in_bank\\?\[(\d)} {1 3 5 7}]
  set input_channel [between $in_west $in_east]
  set input_channel [lreplace $input_channel 1 1 [$core yMin]]
  set input_channel [lreplace $input_channel 3 3 [$core yMax]]
  set out_columns [lmap pair {{0 4} {1 5} {2 6} {3 7}} {macro_box {^u_out_bank\\?\[(\d)} $pair}]
  set map_west [macro_box {^u_map.*g_page\\?\[(\d)} 0]
  set map_east [macro_box {^u_map.*g_page\\?\[(\d)} 1]
  set map_channel [between [macro_box {^u_map.*g_page\\?\[(\d)\\?\]\.u_low} 0] \
    [macro_box {^u_map.*g_page\\?\[(\d)\\?\]\.u_low} 1]]
  set map_channel [lreplace $map_channel 3 3 [expr {max([lindex $map_west 3], [lindex $map_east 3])}]]
  set channels [list \
    "input channel (read registers)" $input_channel \
    "crossbar west (lanes 0, 1, 4, 5)" [between [lindex $out_columns 0] [lindex $out_columns 1]] \
    "crossbar east (lanes 2, 3, 6, 7)" [between [lindex $out_columns 2] [lindex $out_columns 3]] \
    "map word strip" [between [lindex $out_columns 1] [lindex $out_columns 2]] \
    "map channel" $map_channel \
    "whole core" [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
  set drawn [lrange $channels 0 end-2]
}

# Heat maps
# One dump for each routing layer and one for all layers, where a gcell shows
# the fuller of its two directions. Each line is "x0,y0,x1,y1,usage %" in um,
# and gcells without capacity are left out.
proc read_heatmap {path} {
  set cells {}
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 4]]} {
      continue
    }
    lappend cells $fields
  }
  close $stream
  return $cells
}

set layers {M2 M3 M4 M5 M6 M7}
foreach layer [concat all $layers] {
  gui::set_heatmap Routing Layer [expr {$layer eq "all" ? "All" : $layer}]
  gui::set_heatmap Routing rebuild
  gui::dump_heatmap Routing $data/routing_$layer.csv
  set heatmap($layer) [read_heatmap $data/routing_$layer.csv]
  if {[llength $heatmap($layer)] == 0} {
    puts "CONGESTION FAIL: the heat map of $layer holds no gcell"
    exit 1
  }
}

# Usage in each channel
puts "Global-route usage of [file tail $::env(CONGESTION_ODB)], gcells centred in each channel"
puts [format "  %-34s %-11s %-11s %s" channel "x (um)" "y (um)" [join [lmap layer [concat $layers all] {format "%-13s" $layer}] ""]]
foreach {name box} $channels {
  lassign [lmap value $box {expr {double($value) / $dbu}}] x0 y0 x1 y1
  set columns {}
  foreach layer [concat $layers all] {
    set values {}
    foreach cell $heatmap($layer) {
      lassign $cell cx0 cy0 cx1 cy1 value
      set x [expr {($cx0 + $cx1) / 2}]
      set y [expr {($cy0 + $cy1) / 2}]
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        lappend values $value
      }
    }
    if {[llength $values] == 0} {
      puts "CONGESTION FAIL: no gcell centred in $name"
      incr failures
      lappend columns [format "%-13s" -]
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set full [llength [lmap value $values {expr {$value >= 90 ? 1 : [continue]}}]]
    set over [llength [lmap value $values {expr {$value > 100 ? 1 : [continue]}}]]
    lappend columns [format "%-13s" [format "%.0f/%.0f/%d" $mean [expr {100.0 * $full / [llength $values]}] $over]]
  }
  puts [format "  %-34s %-11s %-11s %s" $name [format "%.1f-%.1f" $x0 $x1] [format "%.1f-%.1f" $y0 $y1] \
    [join $columns ""]]
}
puts "  each entry: mean usage %/share of gcells at 90% or more/gcells over 100%"

# Picture data
set stream [open $data/congestion.csv w]
foreach cell $heatmap(all) {
  puts $stream "usage,[join $cell ,]"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $stream [format "macro,%.3f,%.3f,%.3f,%.3f" [expr {double([$box xMin]) / $dbu}] \
      [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
foreach {name box} $drawn {
  puts $stream "channel,[join [lmap value $box {format %.3f [expr {double($value) / $dbu}]}] ,]"
}
set die [$block getDieArea]
puts $stream [format "die,%.3f,%.3f,%.3f,%.3f" [expr {double([$die xMin]) / $dbu}] \
  [expr {double([$die yMin]) / $dbu}] [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
close $stream

puts [expr {$failures ? "CONGESTION FAIL" : "CONGESTION DONE"}]
exit [expr {$failures ? 1 : 0}]

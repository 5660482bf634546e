# Stage by stage view of the worst setup paths of one database:
#   STAGES_ODB=... STAGES_REPORT=... [STAGES_SPEF=...] [STAGES_SDC=..., 1.0's func SDC if unset]
#   [STAGES_CORNER=SS] [STAGES_COUNT=10] [STAGES_TO="pin ..."] [STAGES_FROM=pin] [STAGES_SLVT=1]
#   openroad -exit tests/timing/path_stages.tcl
set corner [expr {[info exists ::env(STAGES_CORNER)] ? $::env(STAGES_CORNER) : "SS"}]
set count [expr {[info exists ::env(STAGES_COUNT)] ? $::env(STAGES_COUNT) : 10}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set ::env(PLATFORM_DIR) $flow_home/platforms/asap7
source flow/corner_liberty.tcl
read_corner_liberty $::env(PLATFORM_DIR) $corner

read_db $::env(STAGES_ODB)
set ::clock_tree_built 1
set sdc [expr {[info exists ::env(STAGES_SDC)] && $::env(STAGES_SDC) ne "" ? $::env(STAGES_SDC) : "constraints/brazos_swm_func.sdc"}]
read_sdc $sdc
set_propagated_clock [all_clocks]
source flow/layer_rc.tcl
if {[info exists ::env(STAGES_SPEF)] && $::env(STAGES_SPEF) ne ""} {
  read_spef $::env(STAGES_SPEF)
  set parasitics "extracted ([file tail $::env(STAGES_SPEF)])"
} else {
  estimate_parasitics -global_routing
  set parasitics "global routes"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(STAGES_REPORT) w]
puts $report "# [file tail $::env(STAGES_ODB)] corner $corner clk_core [format %.0f [get_property [get_clocks clk_core] period]] ps\
  sdc $sdc parasitics $parasitics"

proc pin_xy {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc port_xy {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc point_xy {pin} {
  if {[$pin is_top_level_port]} {
    return [port_xy [get_full_name $pin]]
  }
  return [pin_xy $pin]
}

proc vt_of {master} {
  return [expr {[string match *_SL $master] ? "SLVT" : [string match *_R $master] ? "RVT" : [string match *_L $master] ? "LVT" : "-"}]
}

# Paths
# One path to each of the worst endpoints, or to the endpoints named. Every
# search frees the path ends of the one before, so each path is copied out
# as pins and arrivals at once.
proc path_copy {path_end} {
  set points {}
  foreach point [get_property $path_end points] {
    lappend points [list [get_property $point pin] [get_property $point arrival]]
  }
  return [list [get_property $path_end slack] $points]
}

set search [list -path_delay max -sort_by_slack]
if {[info exists ::env(STAGES_FROM)] && $::env(STAGES_FROM) ne ""} {
  lappend search -from [get_pins $::env(STAGES_FROM)]
}
set paths {}
if {[info exists ::env(STAGES_TO)] && $::env(STAGES_TO) ne ""} {
  foreach pin $::env(STAGES_TO) {
    set path_end [lindex [find_timing_paths {*}$search -to [get_pins $pin]] 0]
    if {$path_end eq ""} {
      puts "STAGES ERROR: no path to $pin"
      exit 1
    }
    lappend paths [path_copy $path_end]
  }
} else {
  foreach path_end [lrange [find_timing_paths {*}$search -group_path_count $count -endpoint_path_count 1] 0 $count-1] {
    lappend paths [path_copy $path_end]
  }
}
if {[llength $paths] == 0} {
  puts "STAGES ERROR: no path found"
  exit 1
}

set number 0
foreach path $paths {
  incr number
  lassign $path slack points
  set start [lindex $points 0 0]
  set finish [lindex $points end 0]

  # The clock arrivals come from the report of the same path, where the
  # clock pins sit next to the start and after the capture edge.
  set path_file $::env(STAGES_REPORT).path
  report_checks -path_delay max -format full_clock_expanded -digits 2 -through $start -to $finish > $path_file
  set file [open $path_file]
  set text [read $file]
  close $file
  file delete $path_file
  set launch ""
  set margins [dict create]
  set capture ""
  set edge ""
  set previous ""
  set part launch
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)} $line -> delay time name]} {
      if {$part eq "launch" && $name eq [get_full_name $start] && $previous ne ""} {
        set launch [lindex $previous 1]
        set part data
      } elseif {$part eq "capture"} {
        set capture $time
      }
      set previous [list $name $time]
    } elseif {[regexp {data arrival time} $line]} {
      set part capture
    } elseif {$part eq "capture" && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \(rise edge\)} $line -> delay time]} {
      set edge $time
    } elseif {$part in {capture margins} && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(clock uncertainty|clock reconvergence pessimism|library setup time)} $line -> delay time what]} {
      dict set margins $what $delay
      set part margins
    }
  }

  set cell_delay 0.0
  set wire_delay 0.0
  set hop_length 0.0
  set vts [dict create LVT 0 RVT 0 SLVT 0]
  set rows {}
  set last_arrival ""
  set last_xy ""
  foreach point $points {
    lassign $point pin arrival
    set xy [point_xy $pin]
    if {[$pin is_top_level_port]} {
      set master port
    } else {
      set master [[[$pin instance] cell] name]
    }
    set kind ""
    set step 0.0
    set length 0.0
    if {$last_arrival ne ""} {
      set step [expr {$arrival - $last_arrival}]
      set length [expr {abs([lindex $xy 0] - [lindex $last_xy 0]) + abs([lindex $xy 1] - [lindex $last_xy 1])}]
      if {[get_property $pin direction] eq "input" || [$pin is_top_level_port]} {
        set kind wire
        set wire_delay [expr {$wire_delay + $step}]
        set hop_length [expr {$hop_length + $length}]
      } else {
        set kind cell
        set cell_delay [expr {$cell_delay + $step}]
        dict incr vts [vt_of $master]
      }
    }
    lappend rows [format "  %-5s %7.1f %8.1f %6.1f %5s  %-24s %6.1f %6.1f  %s" $kind $step $arrival $length [vt_of $master] \
      $master {*}$xy [get_full_name $pin]]
    set last_arrival $arrival
    set last_xy $xy
  }

  set start_xy [point_xy $start]
  set finish_xy [point_xy $finish]
  set distance [expr {abs([lindex $start_xy 0] - [lindex $finish_xy 0]) + abs([lindex $start_xy 1] - [lindex $finish_xy 1])}]
  set first_arrival [lindex $points 0 1]
  set clock_to_start [expr {$launch eq "" ? "-" : [format %.1f [expr {$first_arrival - $launch}]]}]
  puts $report ""
  puts $report [format "path %d slack %.2f from %s to %s" $number $slack [get_full_name $start] [get_full_name $finish]]
  puts $report [format "  launch clock %s ps, capture clock %s ps, start %s ps after the launch clock" \
    [expr {$launch eq "" ? "-" : [format %.1f $launch]}] \
    [expr {$capture eq "" || $edge eq "" ? "-" : [format %.1f [expr {$capture - $edge}]]}] $clock_to_start]
  set terms {}
  foreach what {"clock uncertainty" "clock reconvergence pessimism" "library setup time"} {
    lappend terms [expr {[dict exists $margins $what] ? [dict get $margins $what] : "-"}]
  }
  puts $report [format "  uncertainty %s, pessimism removed %s, setup %s ps" {*}$terms]
  puts $report [format "  cells %d (LVT %d, RVT %d, SLVT %d), cell delay %.1f ps, wire delay %.1f ps" \
    [tcl::mathop::+ {*}[dict values $vts]] [dict get $vts LVT] [dict get $vts RVT] [dict get $vts SLVT] $cell_delay $wire_delay]
  puts $report [format "  start to end %.1f um, pin to pin along the path %.1f um" $distance $hop_length]
  puts $report [format "  %-5s %7s %8s %6s %5s  %-24s %6s %6s  %s" step "ps" "at ps" um vt cell x y pin]
  foreach row $rows {
    puts $report $row
  }
}
# SLVT on the paths
# With STAGES_SLVT set, every cell on the paths above, the launching register
# included, takes its SLVT twin in memory and the endpoints are timed again.
# The Vt twins of ASAP7 share their footprint, so the extracted wires still
# hold. The database is never written.
if {[info exists ::env(STAGES_SLVT)] && $::env(STAGES_SLVT) ne ""} {
  set swapped [dict create]
  foreach path $paths {
    foreach point [lindex $path 1] {
      set pin [lindex $point 0]
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [[sta::sta_to_db_pin $pin] getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || ![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin]} {
        continue
      }
      set twin_master [[ord::get_db] findMaster $twin]
      if {$twin_master eq "NULL"} {
        puts "STAGES ERROR: no SLVT twin $twin for [$inst getName]"
        exit 1
      }
      $inst swapMaster $twin_master
      dict set swapped [$inst getName] $master
    }
  }
  puts $report ""
  puts $report "SLVT twins for [dict size $swapped] cells on the paths"
  foreach path $paths {
    set finish [lindex $path 1 end 0]
    set path_end [lindex [find_timing_paths -path_delay max -to $finish] 0]
    puts $report [format "  slack %.2f, was %.2f  %s" [get_property $path_end slack] [lindex $path 0] [get_full_name $finish]]
  }
}

puts $report "end"
close $report
puts "path stages: [llength $paths] paths"

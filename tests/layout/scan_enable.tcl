# Slew of the scan_en tree at SS: SCAN_EN_ODB=... [SCAN_EN_SPEF=...] openroad -exit -no_splash tests/layout/scan_enable.tcl
proc give_up {reason} {
  puts "FAIL $reason"
  puts "SCAN ENABLE FAIL"
  exit 1
}

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set ::env(PLATFORM_DIR) $flow_home/platforms/asap7
set odb [expr {[info exists ::env(SCAN_EN_ODB)] ? $::env(SCAN_EN_ODB) : ""}]
set spef [expr {[info exists ::env(SCAN_EN_SPEF)] ? $::env(SCAN_EN_SPEF) : ""}]
set limit [expr {[info exists ::env(SCAN_EN_LIMIT_PS)] ? $::env(SCAN_EN_LIMIT_PS) : ""}]
set margin [expr {[info exists ::env(SCAN_EN_MARGIN_PS)] && $::env(SCAN_EN_MARGIN_PS) ne "" ? $::env(SCAN_EN_MARGIN_PS) : 0.0}]
set sdc constraints/brazos_swm_func.sdc

# Inputs
if {$odb eq ""} {
  give_up "SCAN_EN_ODB is not set"
}
foreach {name value} [list SCAN_EN_LIMIT_PS $limit SCAN_EN_MARGIN_PS $margin] {
  if {$value ne "" && ![string is double -strict $value]} {
    give_up "$name is not a number: $value"
  }
}
foreach path [concat [list $odb $sdc] [expr {$spef eq "" ? {} : [list $spef]}]] {
  if {![file isfile $path]} {
    give_up "no file $path"
  }
}

# Libraries at SS
source flow/corner_liberty.tcl
if {[catch {read_corner_liberty $::env(PLATFORM_DIR) SS} message]} {
  give_up "SS libraries: $message"
}

if {[catch {read_db $odb} message]} {
  give_up "$odb: $message"
}
set bterm [[ord::get_db_block] findBTerm scan_en]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
  give_up "no scan_en port, or nothing on it, in $odb"
}

# Clocks stay ideal: no slew on the tree depends on clock arrival, and the
# latency search behind the SDC's port budgets is slow.
if {[catch {read_sdc $sdc} message]} {
  give_up "$sdc: $message"
}
# Both SDCs hold scan_en (0 in func, 1 in shift); free it so the tree is timed switching, as the flow's repair sees it.
unset_case_analysis [get_ports scan_en]

# Parasitics
source flow/layer_rc.tcl
if {$spef ne ""} {
  # Sign-off's own extraction writes | as its divider, so the divider is
  # taken from the header, as sign-off does, and put back after.
  set channel [open $spef]
  set header [read $channel 4096]
  close $channel
  set divider /
  regexp -line {^\*DIVIDER\s+(\S)} $header -> divider
  sta::set_path_divider $divider
  if {[catch {read_spef $spef} message]} {
    give_up "$spef: $message"
  }
  sta::set_path_divider /
  set parasitics "SPEF [file tail $spef]"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global-route estimate"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Tree walk from the port
# Each entry is a net and the number of buffers and inverters above it.
set nets [list [list [sta::find_net [[$bterm getNet] getName]] 0]]
set buffers 0
set inverters 0
set se_pins {}
set other_loads [dict create]
set port_pin [[sta::top_instance] find_pin scan_en]
set pin_levels [list [list $port_pin 0]]
set drivers [list $port_pin]
for {set index 0} {$index < [llength $nets]} {incr index} {
  lassign [lindex $nets $index] net level
  foreach pin [get_pins -of_objects $net] {
    lappend pin_levels [list $pin $level]
    if {![$pin is_load]} {
      lappend drivers $pin
      continue
    }
    set instance [$pin instance]
    set cell [$instance liberty_cell]
    if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
      incr [expr {[$cell is_buffer] ? "buffers" : "inverters"}]
      foreach output [get_pins -of_objects $instance -filter "direction == output"] {
        if {[$output net] ne "NULL"} {
          lappend nets [list [$output net] [expr {$level + 1}]]
        }
      }
    } elseif {$cell ne "NULL" && [string match SDFH* [$cell name]] && [$pin port_name] eq "SE"} {
      lappend se_pins [list $pin $level]
    } else {
      dict incr other_loads "[expr {$cell eq "NULL" ? [[$instance cell] name] : [$cell name]}]/[$pin port_name]"
    }
  }
}
set flops 0
foreach instance [[ord::get_db_block] getInsts] {
  incr flops [string match SDFH* [[$instance getMaster] getName]]
}
if {[llength $se_pins] == 0} {
  give_up "scan_en reaches no SE pin of an SDFH flop"
}
if {[llength $se_pins] != $flops} {
  give_up "scan_en reaches [llength $se_pins] SE pins of $flops SDFH flops, so some are not measured"
}

# Parasitics of the tree
# A SPEF of another layout leaves nets bare, and a bare net reads a slew far
# too small, so every driver of the tree must be annotated.
if {$spef ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated [dict create]
  foreach line [split [sta::redirect_string_end] "\n"] {
    dict set unannotated [string trim $line] 1
  }
  set bare [lmap pin $drivers {expr {[dict exists $unannotated [get_full_name $pin]] ? [get_full_name $pin] : [continue]}}]
  if {[llength $bare]} {
    give_up "$spef leaves [llength $bare] of [llength $drivers] nets of the tree without parasitics, first at [lindex $bare 0]"
  }
}

# Limits
# The limit of each net is read from report_check_types, the report that
# sign-off's electrical check reads, so that Liberty's and the SDC's limits
# are taken as sign-off takes them.
set limits {}
foreach entry $nets {
  sta::redirect_string_begin
  report_check_types -max_slew -net [lindex $entry 0] -no_line_splits -digits 3
  set report [sta::redirect_string_end]
  if {[regexp {(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)} $report -> pin net_limit]} {
    lappend limits [expr {[sta::time_ui_sta $net_limit] * 1e12}]
  }
}
if {$limit ne ""} {
  set limit_source "SCAN_EN_LIMIT_PS"
} elseif {[llength $limits]} {
  set limit [tcl::mathfunc::min {*}$limits]
  set limit_source "Liberty and SDC, as sign-off applies them"
} else {
  give_up "no slew limit applies to the tree"
}
set bound [expr {$limit - $margin}]

# Slews
proc slew_ps {pin} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew $edge max] * 1e12)}]
    }
  }
  return $worst
}

set worst [list 0.0 "" 0]
set unknown {}
set over 0
set levels [dict create]
foreach entry $pin_levels {
  lassign $entry pin level
  set slew [slew_ps $pin]
  set name [get_full_name $pin]
  if {$slew <= 0.0} {
    lappend unknown $name
  }
  if {$slew > $bound} {
    incr over
  }
  if {$slew > [lindex $worst 0]} {
    set worst [list $slew $name $level]
  }
  if {![dict exists $levels $level] || $slew > [lindex [dict get $levels $level] 0]} {
    dict set levels $level [list $slew $name]
  }
}
set deepest [tcl::mathfunc::max {*}[lmap entry $se_pins {lindex $entry 1}]]
set shallowest [tcl::mathfunc::min {*}[lmap entry $se_pins {lindex $entry 1}]]

# Report
puts [format "scan_en tree of %s at SS, %s" [file tail $odb] $parasitics]
puts [format "  %d SE pins, %d buffers, %d inverters, %d levels (SE pins at %d to %d)" \
  [llength $se_pins] $buffers $inverters $deepest $shallowest $deepest]
dict for {load count} $other_loads {
  puts [format "  %d more loads at %s" $count $load]
}
puts "  level  worst slew (ps)  pin"
foreach level [lsort -integer [dict keys $levels]] {
  lassign [dict get $levels $level] slew name
  puts [format "  %5d %16.1f  %s" $level $slew $name]
}
puts [format "  worst slew %.1f ps at %s (level %d)" {*}$worst]
puts [format "  limit %.1f ps (%s), margin %.1f ps: at most %.1f ps, %d pins over" $limit $limit_source $margin $bound $over]

if {[llength $unknown]} {
  give_up "[llength $unknown] pins of the tree have no slew, first [lindex $unknown 0]"
}
if {[lindex $worst 0] > $bound} {
  give_up [format "slew %.1f ps at %s over %.1f ps" {*}[lrange $worst 0 1] $bound]
}
puts "SCAN ENABLE PASS"

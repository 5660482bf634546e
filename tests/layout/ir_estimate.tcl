# openroad -exit -no_splash tests/layout/ir_estimate.tcl with IR_ODB set (IR_ACTIVITY, IR_SUPPLY, IR_THREADS if wanted)
proc fail {message} {
  puts "IR ESTIMATE FAIL: $message"
  exit 1
}

set odb [expr {[info exists ::env(IR_ODB)] ? $::env(IR_ODB) : ""}]
if {$odb eq "" || ![file isfile $odb]} {
  fail "no database '$odb' (set IR_ODB)"
}
set activity [expr {[info exists ::env(IR_ACTIVITY)] ? $::env(IR_ACTIVITY) : 0.1}]
set_thread_count [expr {[info exists ::env(IR_THREADS)] ? $::env(IR_THREADS) : 4}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set ::env(PLATFORM_DIR) $flow_home/platforms/asap7

# Libraries at SS
# The SRAM views are the copies without the kit's placeholder power (make macro-views),
# so that the macros draw only the figures set below.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib*] 0]
  }
}
set macro_watts {fakeregfile_64x64 3e-3 fakeram7_64x256 5e-3 fakeram7_64x21 1e-3}
foreach macro [dict keys $macro_watts] {
  if {![file isfile build/macro_views/$macro.lib]} {
    fail "no build/macro_views/$macro.lib (make macro-views)"
  }
  read_liberty build/macro_views/$macro.lib
}

read_db $odb
set block [ord::get_db_block]
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  fail "$unplaced instances of [file tail $odb] are not placed"
}
foreach net_name {VDD VSS} {
  if {[$block findNet $net_name] eq "NULL"} {
    fail "no net $net_name in [file tail $odb]"
  }
}
read_sdc constraints/brazos_swm_func.sdc

# Parasitics
# flow/layer_rc.tcl also gives M8 and M9 their resistance, without which the solver stops (PSM-0021).
source flow/layer_rc.tcl
estimate_parasitics -placement

# Activity
# Every input port toggles at the same rate and the tool carries it through the
# logic, so the figure follows the placement and the grid rather than a workload.
# set_power_activity -global crashes this build in Power::findActivity, so the
# rate goes on the inputs only.
set_power_activity -input -activity $activity

# Macro power
# psm::set_inst_power takes the instance itself, which spares the lookup of
# the escaped bus names that set_pdnsim_inst_power -inst would need.
set macro_count 0
set macro_total 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_watts $master]} {
    fail "macro [$inst getName] of $master has no specified power"
  }
  psm::set_inst_power $inst [sta::cmd_scene] [dict get $macro_watts $master]
  incr macro_count
  set macro_total [expr {$macro_total + [dict get $macro_watts $master]}]
}
puts [format "IR macros: %d at %.1f mW in all, set per instance" $macro_count [expr {$macro_total * 1e3}]]

# Grid analysis
# The nets carry their supply pins on the M9 straps, and the solver takes
# those pins as its sources; the strap pattern only stands in for pins
# that are missing. The supply is the SS Liberty's 0.63 V where sign-off
# uses 0.7 V, so only the ratio to the reference layout carries over.
set supply [expr {[info exists ::env(IR_SUPPLY)] ? $::env(IR_SUPPLY) : 0.63}]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set failures {}
foreach net_name {VDD VSS} {
  set start [clock milliseconds]
  utl::teeStringBegin
  set failed [catch {analyze_power_grid -net $net_name -source_type STRAPS} message]
  set report [utl::teeStringEnd]
  if {$failed} {
    regexp {\[ERROR [^]]*\] ([^\n]*)} $report -> message
    set unconnected [regexp -all {Unconnected instance} $report]
    lappend failures "analysis of $net_name stopped: $message ($unconnected instances unconnected)"
    continue
  }
  if {![regexp {Total power\s*:\s*(\S+) W} $report -> watts]
      || ![regexp {Worstcase IR drop\s*:\s*(\S+) V} $report -> drop]} {
    lappend failures "no IR report for $net_name"
    continue
  }
  set percent [expr {100.0 * $drop / $supply}]
  puts [format "IR %s: worst drop %.3g mV of %.3g V, %.3f %%, at %.3g mW in all (%.1f mW of macros), %.0f s" \
    $net_name [expr {$drop * 1e3}] $supply $percent [expr {$watts * 1e3}] [expr {$macro_total * 1e3}] \
    [expr {([clock milliseconds] - $start) / 1e3}]]
  puts [format "IR ESTIMATE %s %.3f %%" $net_name $percent]
}
if {[llength $failures] > 0} {
  fail [join $failures "; "]
}

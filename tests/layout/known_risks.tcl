# Known risks measured on a routed database at one corner: openroad -exit
# tests/layout/known_risks.tcl with RISK_ODB and RISK_CORNER (SS or FF) set,
# and RISK_SPEF, RISK_SDC, RISK_LATENCY_PS, RISK_SKEW_PS and RISK_CYCLES if wanted. Prints RISKS PASS
# or RISKS FAIL.
set corner $::env(RISK_CORNER)
set latency_limit [expr {[info exists ::env(RISK_LATENCY_PS)] ? $::env(RISK_LATENCY_PS) : 350.0}]
set skew_limit [expr {[info exists ::env(RISK_SKEW_PS)] ? $::env(RISK_SKEW_PS) : 80.0}]
set cycle_limit [expr {[info exists ::env(RISK_CYCLES)] ? $::env(RISK_CYCLES) : 5}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set ::env(PLATFORM_DIR) $flow_home/platforms/asap7
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# Libraries of the corner
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*] 0]
  }
}
foreach macro {fakeregfile_64x64 fakeram7_64x256 fakeram7_64x21} {
  read_liberty $lib_dir/$macro.lib
}

read_db $::env(RISK_ODB)
set ::clock_tree_built 1
set sdc [expr {[info exists ::env(RISK_SDC)] && $::env(RISK_SDC) ne "" ? $::env(RISK_SDC) : "constraints/brazos_swm_func.sdc"}]
read_sdc $sdc
source flow/layer_rc.tcl
if {[info exists ::env(RISK_SPEF)] && $::env(RISK_SPEF) ne ""} {
  read_spef $::env(RISK_SPEF)
  set parasitics "SPEF [file tail $::env(RISK_SPEF)]"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global-route estimate"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
sta::worst_slack_cmd max

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts [format "Known risks of %s at %s, %s, clk_core %.0f ps from %s" [file tail $::env(RISK_ODB)] $corner $parasitics \
  [get_property [get_clocks clk_core] period] $sdc]

# Netlist queries
proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]}]
}

proc is_signal {iterm} {
  return [expr {[[$iterm getMTerm] getSigType] ni {POWER GROUND}}]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_um {a b} {
  return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) \
    / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc macro_pins {inst pattern} {
  return [lmap iterm [$inst getITerms] {
    expr {[string match $pattern [[$iterm getMTerm] getName]] ? [sta_pin $iterm] : [continue]}
  }]
}

proc flop_pins {flops name} {
  return [lmap flop $flops {get_pins "[$flop getName]/$name"}]
}

# Register stages behind a set of input pins, walking back through logic
# and through the D input of each flop. Returns {instance name {stage instance}}
# for the flops and macros found, with 1 for the first flops met.
proc fanin_stages {iterms limit} {
  set found [dict create]
  set seen [dict create]
  set stage 1
  set frontier $iterms
  while {[llength $frontier] && $stage <= $limit} {
    set next {}
    while {[llength $frontier]} {
      set iterm [lindex $frontier end]
      set frontier [lreplace $frontier end end]
      set net [$iterm getNet]
      if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
        continue
      }
      dict set seen [$net getId] 1
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] isBlock] || [is_flop $inst]} {
        if {![dict exists $found [$inst getName]]} {
          dict set found [$inst getName] [list $stage $inst]
        }
        if {[is_flop $inst]} {
          lappend next [$inst findITerm D]
        }
      } elseif {![string match ICG* [[$inst getMaster] getName]]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [is_signal $input]} {
            lappend frontier $input
          }
        }
      }
    }
    set frontier $next
    incr stage
  }
  return $found
}

# Flops of one stage, optionally only those named with a prefix
proc stage_flops {found stage {prefix ""}} {
  set flops {}
  dict for {name entry} $found {
    lassign $entry level inst
    if {$level == $stage && [is_flop $inst] && [string equal -length [string length $prefix] $prefix $name]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Worst setup path between two pin sets as {setup slack, hold slack (ps),
# start pin, end pin, buffers, hold buffers, inverters, cells between}, or {}
# when there is none. The cells are those of the setup path.
proc worst_path {from to} {
  set ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return {}
  }
  set end [lindex $ends 0]
  set points [get_property $end points]
  set cells [dict create]
  foreach point [lrange $points 1 end-1] {
    set inst [[get_property $point pin] instance]
    dict set cells [get_full_name $inst] [[$inst cell] name]
  }
  set counts [dict create BUF 0 HB 0 INV 0]
  foreach master [dict values $cells] {
    if {[regexp {^(BUF|HB|INV)} $master -> kind]} {
      dict incr counts $kind
    }
  }
  set setup [get_property $end slack]
  set start [get_property [lindex $points 0] pin]
  set finish [get_property [lindex $points end] pin]

  # A new search frees the path ends of the one before.
  set hold_ends [find_timing_paths -from $from -to $to -path_delay min -group_path_count 1 -endpoint_path_count 1]
  set hold [expr {[llength $hold_ends] ? [get_property [lindex $hold_ends 0] slack] : "inf"}]
  return [list $setup $hold $start $finish {*}[dict values $counts] [dict size $cells]]
}

proc pin_location {pin} {
  return [centre [[sta::sta_to_db_pin $pin] getBBox]]
}

proc path_line {label path} {
  if {$path eq {}} {
    fail "$label: no path"
    return
  }
  lassign $path setup hold start finish buffers hold_buffers inverters between
  set length [distance_um [pin_location $start] [pin_location $finish]]
  puts [format "  %-28s %7.1f %7.1f %6.1f %3d %3d %3d %4d  %s -> %s" $label $setup $hold $length $buffers \
    $hold_buffers $inverters $between [get_full_name $start] [get_full_name $finish]]
  if {$setup < 0 || ($hold ne "inf" && $hold < 0)} {
    fail "$label: negative slack"
  }
}

proc path_header {} {
  puts [format "  %-28s %7s %7s %6s %3s %3s %3s %4s  %s" path setup hold um buf hb inv all "start -> end"]
}

# Macros
set in_banks {}
set out_banks {}
set map_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {^u_in_bank\\?\[(\d)\\?\]} [$inst getName] -> port]} {
    dict set in_banks $port $inst
  } elseif {[regexp {^u_out_bank\\?\[(\d)\\?\]} [$inst getName] -> port]} {
    dict set out_banks $port $inst
  } elseif {[string match u_map* [$inst getName]]} {
    lappend map_macros $inst
  }
}
if {[dict size $in_banks] != 8 || [dict size $out_banks] != 8 || [llength $map_macros] != 4} {
  puts "RISKS FAIL: found [dict size $in_banks] input banks, [dict size $out_banks] output banks\
    and [llength $map_macros] map macros, 8, 8 and 4 expected"
  exit 1
}

# Clock arrival
# The rising edge of clk_core midway between early and late arrival, as the
# clock script counts it, so that the derates cancel
proc arrival_of {pin} {
  set arrivals {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock] && $clock eq "clk_core"} {
        lappend arrivals [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  if {[llength $arrivals] == 0} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2}]
}

set clock_port [$block findBTerm clk_core]
set port_centre [centre [[lindex [$clock_port getBPins] 0] getBBox]]
set sinks [dict create registers {} "SRAM pins" {}]
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set arrival [arrival_of $pin]
  if {$arrival ne "" && ![[[$iterm getInst] getMaster] isBlock]} {
    dict lappend sinks registers [list [distance_um $port_centre [centre [$iterm getBBox]]] $arrival \
      [get_full_name $pin]]
  }
}
set untimed 0
foreach inst [concat [dict values $in_banks] [dict values $out_banks] $map_macros] {
  foreach iterm [$inst getITerms] {
    if {![string match *clk [[$iterm getMTerm] getName]]} {
      continue
    }
    set pin [sta_pin $iterm]
    set arrival [arrival_of $pin]
    if {$arrival eq ""} {
      incr untimed
      continue
    }
    dict lappend sinks "SRAM pins" [list [distance_um $port_centre [centre [$iterm getBBox]]] $arrival \
      [get_full_name $pin]]
  }
}
puts ""
puts "Clock entering at one corner"
puts [format "  %-10s %5s %9s %9s %13s %9s  %s" sinks pins "min (ps)" "max (ps)" "farthest (um)" "at (ps)" "farthest pin"]
set all {}
dict for {group entries} $sinks {
  if {[llength $entries] == 0} {
    puts "RISKS FAIL: clk_core reaches no $group with a propagated arrival"
    exit 1
  }
  set arrivals [lmap entry $entries {lindex $entry 1}]
  lappend all {*}$arrivals
  lassign [lindex [lsort -real -index 0 $entries] end] far_distance far_arrival far_pin
  puts [format "  %-10s %5d %9.1f %9.1f %13.1f %9.1f  %s" $group [llength $entries] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $far_distance $far_arrival $far_pin]
}
set latest [tcl::mathfunc::max {*}$all]
set skew [expr {$latest - [tcl::mathfunc::min {*}$all]}]
puts [format "  insertion %.1f ps against %.1f ps, skew %.1f ps against %.1f ps" $latest $latency_limit \
  $skew $skew_limit]
if {$latest > $latency_limit} {
  fail "clock insertion [format %.1f $latest] ps over $latency_limit ps"
}
if {$skew > $skew_limit} {
  fail "clock skew [format %.1f $skew] ps over $skew_limit ps"
}
if {[llength [dict get $sinks "SRAM pins"]] != 36 || $untimed > 0} {
  fail "clock reaches [llength [dict get $sinks {SRAM pins}]] SRAM clock pins and $untimed are untimed, 36 expected"
}

# Clock wires by tree level
source tests/layout/clock_levels.tcl
set clock_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict lappend clock_nets [clock_level $net] $net
  }
}

set layer_names {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layer_names [$layer getName]
  }
}
puts ""
puts "Clock wires by level: um per layer, then um at each width in um"
foreach level {trunk root "level 3" "level 2" "level 1" leaves gated other} {
  if {![dict exists $clock_nets $level]} {
    continue
  }
  set lengths [dict create]
  set widths [dict create]
  set rules {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [dict get $clock_nets $level] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] ni $rules} {
      lappend rules [$rule getName]
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          continue
        }
        set layer [[$shape getTechLayer] getName]
        set width [expr {min([$shape getDX], [$shape getDY])}]
        dict incr lengths $layer [expr {max([$shape getDX], [$shape getDY]) - $width}]
        dict incr widths "$layer $width" [expr {max([$shape getDX], [$shape getDY]) - $width}]
      }
    }
  }
  set parts {}
  foreach layer $layer_names {
    if {![dict exists $lengths $layer] || [dict get $lengths $layer] < $dbu} {
      continue
    }
    set part [format "%s %.0f" $layer [expr {double([dict get $lengths $layer]) / $dbu}]]
    dict for {key length} $widths {
      lassign $key name width
      if {$name eq $layer && $length >= $dbu} {
        append part [format " %.0f@%.3f" [expr {double($length) / $dbu}] [expr {double($width) / $dbu}]]
      }
    }
    lappend parts $part
  }
  puts [format "  %-8s %4d nets, rule %-12s %s" $level [llength [dict get $clock_nets $level]] \
    [expr {[llength $rules] ? [join $rules ,] : "default"}] [join $parts ", "]]
}
foreach rule [$block getNonDefaultRules] {
  set parts {}
  foreach name $layer_names {
    set layer_rule [$rule getLayerRule [[[ord::get_db] getTech] findLayer $name]]
    if {$layer_rule ne "NULL"} {
      lappend parts [format "%s width %.3f spacing %.3f" $name \
        [expr {double([$layer_rule getWidth]) / $dbu}] [expr {double([$layer_rule getSpacing]) / $dbu}]]
    }
  }
  puts "  rule [$rule getName]: [join $parts {, }]"
}

# Read to write, every bank pair
# Walking back from each output bank's write data gives the crossbar output
# register (stage 1), the lane select register (stage 2), the input banks'
# read registers (stage 3) and the input bank macros behind them. The read is
# started at the macro clock edge, so a pair takes one cycle more than the
# flops between the two macros.
puts ""
puts "Read to write, every bank pair"
set pairs {}
set lanes [dict create]
dict for {out_port out_bank} $out_banks {
  set write_pins [lmap iterm [$out_bank getITerms] {
    expr {[string match wdata_in* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
  }]
  set found [fanin_stages $write_pins 6]
  dict set lanes $out_port [list [stage_flops $found 1] [stage_flops $found 2 u_xbar]]
  dict for {in_port in_bank} $in_banks {
    set name [$in_bank getName]
    set cycles [expr {[dict exists $found $name] ? [lindex [dict get $found $name] 0] : "none"}]
    lappend pairs [list $in_port $out_port $cycles \
      [distance_um [centre [$in_bank getBBox]] [centre [$out_bank getBBox]]]]
  }
}
set worst_cycles 0
foreach pair $pairs {
  lassign $pair in_port out_port cycles
  if {$cycles eq "none"} {
    fail "input bank $in_port reaches no write of output bank $out_port"
  } else {
    set worst_cycles [expr {max($worst_cycles, $cycles)}]
  }
}
set by_distance [lsort -real -index 3 $pairs]
set cycle_counts [lsort -unique [lmap pair $pairs {lindex $pair 2}]]
puts "  [llength $pairs] pairs, read to write in [join $cycle_counts {, }] cycles, limit $cycle_limit"
if {$worst_cycles > $cycle_limit} {
  fail "read to write takes $worst_cycles cycles, over $cycle_limit"
}

# Read registers of each input bank: the first flops after its read data
dict for {in_port in_bank} $in_banks {
  set readers {}
  foreach iterm [$in_bank getITerms] {
    if {![string match rdata_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set frontier [list [$iterm getNet]]
    set seen [dict create]
    while {[llength $frontier]} {
      set net [lindex $frontier end]
      set frontier [lreplace $frontier end end]
      if {[dict exists $seen [$net getId]]} {
        continue
      }
      dict set seen [$net getId] 1
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        if {[is_flop $inst]} {
          if {[[$load getMTerm] getName] eq "D"} {
            dict set readers [$inst getName] $inst
          }
        } elseif {![[$inst getMaster] isBlock]} {
          lappend frontier {*}[output_nets $inst]
        }
      }
    }
  }
  dict set read_registers $in_port [dict values $readers]
}

# Stage slack of the nearest and the farthest pair
proc pair_stages {in_port out_port} {
  global in_banks out_banks lanes read_registers
  set in_bank [dict get $in_banks $in_port]
  set out_bank [dict get $out_banks $out_port]
  lassign [dict get $lanes $out_port] output_registers select_registers
  set readers [dict get $read_registers $in_port]
  return [list \
    "bank read (macro)" [worst_path [macro_pins $in_bank rclk] [flop_pins $readers D]] \
    "read to lane select" [worst_path [flop_pins $readers CLK] [flop_pins $select_registers D]] \
    "lane select to output" [worst_path [flop_pins $select_registers CLK] [flop_pins $output_registers D]] \
    "output to bank write" [worst_path [flop_pins $output_registers CLK] [macro_pins $out_bank wdata_in*]]]
}

foreach {label pair} [list nearest [lindex $by_distance 0] farthest [lindex $by_distance end]] {
  lassign $pair in_port out_port cycles distance
  puts [format "  %s pair: input bank %d to output bank %d, %.1f um apart, %s cycles" $label $in_port $out_port \
    $distance $cycles]
  path_header
  foreach {stage path} [pair_stages $in_port $out_port] {
    path_line $stage $path
  }
}

# Crossbar, every pair
# The lane select of each output lane against the read registers of each
# input bank, and the worst crossbar path of all
puts ""
puts "Crossbar"
set crossbar_paths {}
dict for {out_port lane} $lanes {
  lassign $lane output_registers select_registers
  dict for {in_port readers} $read_registers {
    lappend crossbar_paths [list "read $in_port to lane $out_port" \
      [worst_path [flop_pins $readers CLK] [flop_pins $select_registers D]]]
  }
  lappend crossbar_paths [list "lane $out_port to output" \
    [worst_path [flop_pins $select_registers CLK] [flop_pins $output_registers D]]]
}
set crossbar_paths [lsort -real -index {1 0} [lmap entry $crossbar_paths {
  expr {[lindex $entry 1] eq {} ? [continue] : $entry}
}]]
puts "  [llength $crossbar_paths] crossbar path groups timed, slack from\
  [format %.1f [lindex $crossbar_paths 0 1 0]] to [format %.1f [lindex $crossbar_paths end 1 0]] ps"
path_header
path_line "worst: [lindex $crossbar_paths 0 0]" [lindex $crossbar_paths 0 1]

# Map word
# Walking back from each destination finds its distribution registers, the
# last map registers of the word (stage 1), and the map registers before them
# (stage 2). The destinations are the read addresses of the sixteen banks,
# the lane selects and the coefficient inputs of the gain lanes.
puts ""
puts "Map word"
set map_flops [lmap inst [$block getInsts] {
  expr {[string match u_map.* [$inst getName]] && [is_flop $inst] ? $inst : [continue]}
}]
set map_reads [concat {*}[lmap macro $map_macros {macro_pins $macro *clk}]]

proc address_pins {bank} {
  return [lmap iterm [$bank getITerms] {
    expr {[string match raddr_in* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
  }]
}

set destinations {}
foreach {kind banks} [list "input bank" $in_banks "output bank" $out_banks] {
  dict for {port bank} $banks {
    lappend destinations "$kind $port address" [address_pins $bank] [macro_pins $bank raddr_in*]
  }
}
dict for {port lane} $lanes {
  set flops [lindex $lane 1]
  lappend destinations "lane $port select" [lmap flop $flops {$flop findITerm D}] [flop_pins $flops D]
}
for {set port 0} {$port < 8} {incr port} {
  set flops [lmap inst [$block getInsts] {
    expr {[string first "u_gain\\\[$port\\\]/" [$inst getName]] == 0 && [is_flop $inst] ? $inst : [continue]}
  }]
  lappend destinations "gain lane $port" [lmap flop $flops {$flop findITerm D}] [flop_pins $flops D]
}

# Distance from the middle of the two 64x256 macros to the middle of the pins
set map_centre {0 0}
foreach macro $map_macros {
  if {[[$macro getMaster] getName] eq "fakeram7_64x256"} {
    lassign [centre [$macro getBBox]] x y
    set map_centre [list [expr {[lindex $map_centre 0] + $x / 2}] [expr {[lindex $map_centre 1] + $y / 2}]]
  }
}

set word [dict create]
set map_rows {}
foreach {label iterms pins} $destinations {
  set found [fanin_stages $iterms 2]
  set last [stage_flops $found 1 u_map.]
  set before [stage_flops $found 2 u_map.]
  foreach flop $last {
    dict set word [$flop getName] 1
  }
  if {[llength $last] == 0 || [llength $before] == 0} {
    fail "$label: no map registers found behind it"
    continue
  }
  set x [expr {[tcl::mathop::+ {*}[lmap iterm $iterms {lindex [centre [$iterm getBBox]] 0}]] / [llength $iterms]}]
  set y [expr {[tcl::mathop::+ {*}[lmap iterm $iterms {lindex [centre [$iterm getBBox]] 1}]] / [llength $iterms]}]
  lappend map_rows [list $label [distance_um $map_centre [list $x $y]] \
    [worst_path [flop_pins $before CLK] [flop_pins $last D]] [worst_path [flop_pins $last CLK] $pins]]
}
puts "  [dict size $word] map register bits drive the banks, the lane selects and the gain lanes"
path_header
path_line "macro read to register" [worst_path $map_reads [flop_pins $map_flops D]]
puts ""
puts "  The hop is the last register to register step of the word, and pins the step from the last"
puts "  register to the destination. Buffers count BUF and HB cells."
puts [format "  %-20s %8s %9s %8s %7s %10s %9s %8s %7s" destination "from map" "hop setup" "hop hold" "hop buf" \
  "pins setup" "pins hold" "pins buf" "pins um"]
foreach row $map_rows {
  lassign $row label distance hop last
  if {$hop eq {} || $last eq {}} {
    fail "$label: no path"
    continue
  }
  puts [format "  %-20s %8.1f %9.1f %8.1f %7d %10.1f %9.1f %8d %7.1f" $label $distance [lindex $hop 0] [lindex $hop 1] \
    [expr {[lindex $hop 4] + [lindex $hop 5]}] [lindex $last 0] [lindex $last 1] [expr {[lindex $last 4] + [lindex $last 5]}] \
    [distance_um [pin_location [lindex $last 2]] [pin_location [lindex $last 3]]]]
  foreach path [list $hop $last] {
    if {[lindex $path 0] < 0 || ([lindex $path 1] ne "inf" && [lindex $path 1] < 0)} {
      fail "$label: negative slack"
    }
  }
}

# Farthest bank and gain lane in full
foreach pattern {{bank} {gain lane}} {
  set rows [lsort -real -index 1 [lmap row $map_rows {expr {[string match "*$pattern*" [lindex $row 0]] ? $row : [continue]}}]]
  lassign [lindex $rows end] label distance hop last
  puts "  farthest $pattern: $label, [format %.1f $distance] um from the map"
  path_header
  path_line hop $hop
  path_line pins $last
}

puts ""
puts [expr {$failures ? "RISKS FAIL" : "RISKS PASS"}]
exit [expr {$failures ? 1 : 0}]

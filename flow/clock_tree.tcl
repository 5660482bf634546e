set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set leaf_master [$db findMaster BUFx12_ASAP7_75t_L]
set branch_master [$db findMaster BUFx24_ASAP7_75t_L]
set clock_port [$block findBTerm clk_core]
set clock_net [$clock_port getNet]

# Flop leaves and the stage above them are BUFx12. The stages above that,
# the root, the trunk and the SRAM leaves drive long wires or 25 fF pins and
# are BUFx24. A leaf drives up to 24 flops within 25 um and every other stage
# up to 8 loads, so that each path from the root to a flop or an SRAM clock
# pin passes the same number of stages.
set leaf_size 24
set leaf_span [expr {25 * $dbu}]
set branch_size 8
set root_fanout 4

proc centre_of {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Input pins on a net, each as {x y pin}
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [list {*}[centre_of $iterm] $iterm]
    }
  }
  return $loads
}

# Nearest point of a row, so that a clock buffer lands between macros
proc row_point {x y} {
  set best {}
  set best_distance -1
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - 2000)}]
    set row_y [$box yMin]
    set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best [list $row_x $row_y]
      set best_distance $distance
    }
  }
  return $best
}

# Groups of at most size items {x y load}, no wider than span in either
# direction when one is given, by halving the wider side
proc bisect {items size {span 0}} {
  set xs [lsort -integer [lmap item $items {lindex $item 0}]]
  set ys [lsort -integer [lmap item $items {lindex $item 1}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $items] == 1 || ([llength $items] <= $size && ($span == 0 || max($width, $height) <= $span))} {
    return [list $items]
  }
  set items [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $items] / 2}]
  return [concat [bisect [lrange $items 0 $half-1] $size $span] [bisect [lrange $items $half end] $size $span]]
}

# A buffer at the middle of its loads, driving a new net that takes them over.
# The loads are input pins, and the buffer's own input is left for the stage
# above. The net is named apart from the buffer, since a SPEF node name such
# as clock_leaf_91:70 would otherwise read as a pin of the buffer and leave
# the net without parasitics.
proc drive_group {name master group} {
  set block [ord::get_db_block]
  set x 0
  set y 0
  foreach item $group {
    incr x [lindex $item 0]
    incr y [lindex $item 1]
  }
  lassign [row_point [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]] x y
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach item $group {
    set load [lindex $item 2]
    $load disconnect
    $load connect $net
  }
  lassign [centre_of [$buffer findITerm A]] x y
  return [list $x $y [$buffer findITerm A]]
}

# Output net of a cell with a single output
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Net that a gate clocks its registers with. The APB clock mux is an AND2
# with scan_mode followed by an AO21 with pclk, so single loads are followed.
proc gated_net {gate} {
  set net [output_net $gate]
  while {[llength [set loads [loads_of $net]]] == 1} {
    set next [[lindex $loads 0 2] getInst]
    if {[[$next getMaster] isBlock] || [$next findITerm QN] ne "NULL" || [output_net $next] eq "NULL"} {
      break
    }
    set net [output_net $next]
  }
  return $net
}

# Clock gates beside their registers
# Every load of the clock that is neither a flop nor a macro passes the
# clock on: the ICGs and the APB clock mux. The placer leaves each one near
# the logic of its enable, up to 40 um from the registers that it clocks.
# Moved to the middle of those registers, with the mux's second cell, it
# drives short leaf nets.
set gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock] && [$inst findITerm QN] eq "NULL"} {
    lappend gates $inst
  }
}
foreach gate $gates {
  set net [gated_net $gate]
  set loads [loads_of $net]
  set x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / [llength $loads]}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
  $gate setLocation {*}[row_point $x $y]
  [[$net getFirstOutput] getInst] setLocation {*}[row_point $x $y]
}
detailed_placement
puts "Clock: [llength $gates] clock gates and muxes moved beside their registers"

# Root at the centre of the sinks
set xs {}
set ys {}
foreach iterm [$clock_net getITerms] {
  lassign [centre_of $iterm] x y
  lappend xs $x
  lappend ys $y
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set root_x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
set root_y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]

# Trunk
# A stage at the corner pin, then stages about 80 um apart on the line to the
# root, each taking every load of the net before it.
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set length [expr {abs($root_x - $pin_x) + abs($root_y - $pin_y)}]
set segments [expr {max(1, int(ceil(double($length) / $dbu / 80.0)))}]

set trunk_nets [list $clock_net]
set net $clock_net
for {set stage 0} {$stage <= $segments} {incr stage} {
  set x [expr {$pin_x + ($root_x - $pin_x) * $stage / $segments}]
  set y [expr {$pin_y + ($root_y - $pin_y) * $stage / $segments}]
  set name [expr {$stage == $segments ? "clock_root" : "clock_trunk_$stage"}]
  set input [lindex [drive_group $name $branch_master [loads_of $net]] 2]
  [$block findInst $name] setLocation {*}[row_point $x $y]
  $input connect $net
  set net [$block findNet ${name}_net]
  lappend trunk_nets $net
}
set root_net $net
puts [format "Clock: trunk of %d stages to the root at (%.1f, %.1f) um" [expr {$segments + 1}] \
  [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]

# Trunk wires at double spacing, and double width on M6 and M7
# Every signal layer is RECTONLY, and double-width M5 left three markers that
# the router could not clear where the trunk drops to a via. M5 keeps its
# normal width.
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M2:M7 *2}
foreach trunk_net [lrange $trunk_nets 0 end-1] {
  assign_ndr -ndr clock_trunk -net [$trunk_net getName]
}

# Sinks of the root
# Flops and SRAM clock pins become leaves. Clock gates and the APB clock mux
# join the tree one stage up, since each adds a stage of its own.
set registers {}
set macro_pins [dict create]
set joining [dict create 1 {} 2 {} 3 {}]
foreach load [loads_of $root_net] {
  set inst [[lindex $load 2] getInst]
  if {[[$inst getMaster] isBlock]} {
    dict lappend macro_pins [$inst getName] $load
  } elseif {[$inst findITerm QN] eq "NULL"} {
    set gate_pins([$inst getName]) $load
  } else {
    lappend registers $load
  }
}

# Leaves
set leaves {}
set count 0
foreach group [bisect $registers $leaf_size $leaf_span] {
  lappend leaves [drive_group clock_leaf_[incr count] $leaf_master $group]
}
dict for {macro pins} $macro_pins {
  lappend leaves [drive_group clock_leaf_[incr count] $branch_master $pins]
}

# Gated leaves
# A gate with more than two leaves drives them through a buffer of its own
# and joins the tree one stage higher, since an ICGx1 or the mux's AO21x1 is
# slow on a larger load.
set gate_buffers 0
set gates_resized 0
set gate_master [$db findMaster ICGx3_ASAP7_75t_L]
foreach gate $gates {
  set gated_net [gated_net $gate]
  set gated_leaves {}
  foreach group [bisect [loads_of $gated_net] $leaf_size $leaf_span] {
    lappend gated_leaves [drive_group clock_leaf_[incr count] $leaf_master $group]
  }
  if {[llength $gated_leaves] > 2} {
    set gated_leaves [list [drive_group clock_gate_buffer_[incr gate_buffers] $leaf_master $gated_leaves]]
    # The APB clock mux is two cells, an AND2 and an AO21, so it joins one
    # more stage up than a gate. One stage lower, its registers took clk_core
    # in shift 20 to 36 ps after the latest other register (runs/r07, r09).
    set mux [expr {![string match ICG* [[$gate getMaster] getName]]}]
    dict lappend joining [expr {$mux ? 3 : 2}] $gate_pins([$gate getName])
  } else {
    # An ICGx1 that drives two leaves apart slewed 104 ps and reached its
    # registers last (runs/r07), so such a gate takes the ICGx3 of the same
    # function.
    if {[llength $gated_leaves] == 2 && [[$gate getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
      $gate swapMaster $gate_master
      incr gates_resized
    }
    dict lappend joining 1 $gate_pins([$gate getName])
  }
  foreach leaf $gated_leaves {
    [lindex $leaf 2] connect $gated_net
  }
}
puts "Clock: $count leaf buffers, $gate_buffers gate buffers, $gates_resized gates to ICGx3"

# Branches
# Each level groups the one below, with the pins that join at that level,
# until the root can drive what is left: up to root_fanout branches and the
# pins that joined at the last level.
set level 1
set items $leaves
set joined 0
while {[llength $items] - $joined > $root_fanout || [dict exists $joining $level]} {
  set next {}
  set count 0
  foreach group [bisect $items $branch_size] {
    set master [expr {$level == 1 ? $leaf_master : $branch_master}]
    lappend next [drive_group clock_branch_${level}_[incr count] $master $group]
  }
  puts "Clock: $count buffers at level $level"
  set joined 0
  if {[dict exists $joining $level]} {
    lappend next {*}[dict get $joining $level]
    set joined [llength [dict get $joining $level]]
  }
  set items $next
  incr level
}
foreach item $items {
  set load [lindex $item 2]
  $load disconnect
  $load connect $root_net
}

# Balance
# The tree is timed at the slow corner, and each leaf that delivers the clock
# more than 25 ps ahead of the latest takes the next smaller buffer, for up to
# three rounds. This narrows the spread without adding to the insertion delay.
# A leaf whose output then slews past 60 ps at the slow corner (about 47 ps at
# TT, against the 60 ps allowed at clock pins) keeps its earlier buffer. At
# 70 ps ten gain-lane clock pins read 68 ps at TT after routing (runs/r06).
proc leaf_arrival {leaf} {
  set latest 0
  set vertex [lindex [[get_pins [$leaf getName]/Y] vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \S+ clk_core \^ \(clock prop\)} [$path tag]]} {
      set latest [expr {max($latest, [$path arrival] * 1e12)}]
    }
  }
  $paths finish
  return $latest
}

set smaller [dict create BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L \
  BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaf_buffers [lmap inst [$block getInsts] {
  expr {[string match clock_leaf_* [$inst getName]] ? $inst : [continue]}
}]

# The APB leaves carry pclk in functional mode and keep their buffers.
sta::worst_slack_cmd max
set leaf_buffers [lmap leaf $leaf_buffers {expr {[leaf_arrival $leaf] > 0 ? $leaf : [continue]}}]
for {set round 1} {$round <= 3} {incr round} {
  sta::worst_slack_cmd max
  set arrivals [dict create]
  foreach leaf $leaf_buffers {
    dict set arrivals $leaf [leaf_arrival $leaf]
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set resized {}
  dict for {leaf arrival} $arrivals {
    set master [[$leaf getMaster] getName]
    if {$arrival < $latest - 25 && [dict exists $smaller $master]} {
      $leaf swapMaster [$db findMaster [dict get $smaller $master]]
      lappend resized [list $leaf $master]
    }
  }
  sta::worst_slack_cmd max
  set kept 0
  foreach change $resized {
    lassign $change leaf master
    if {[get_property [get_pins [$leaf getName]/Y] slew_max] > 60} {
      $leaf swapMaster [$db findMaster $master]
      set leaf_buffers [lsearch -all -inline -exact -not $leaf_buffers $leaf]
      incr kept
    }
  }
  puts [format "Clock: balance round %d, latest leaf at %.1f ps, %d leaves made smaller" $round $latest \
    [expr {[llength $resized] - $kept}]]
}

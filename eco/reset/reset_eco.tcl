# Core-reset change on a release's routed layout
# The cells of eco/reset/reset_patch.v (mapped by eco/reset/reset_cells.py)
# and three flops are added: the two stages that carry the APB side's view of
# the core reset into clk_core and the flag that keeps it. The patch takes over
# the D pin of the core's armed flop. The flops join the nearest chain and an
# ungated clk_core leaf, and only the nets whose pins changed lose their wires
# and are routed again.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(SWM_ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(SWM_ECO_CELLS)
source $::env(SWM_PROJECT_DIR)/eco/incremental.tcl
source $::env(SWM_ECO_GRT)

eco_begin

# Flops of the layout
# Synthesis appends the register's kind to its name ($_DFF_P_ and the like),
# and the kinds differ between releases, so a flop is found by the name that
# the RTL gives it.
proc flop {stem} {
  set stem [string map {[ \\[ ] \\]} $stem]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {$name eq $stem || [string first "$stem\$_" $name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "ECO: [llength $found] instances for $stem"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: [$inst getName]/$pin has no net"
  }
  return $net
}

set armed [flop u_apb.armed]
set core_plain [flop {u_core_rst_sync.plain_stages[1]}]
set core_seen_plain [flop {u_core_rst_pclk_sync.plain_stages[1]}]

# New flops
# They take the master of the request synchronizer's flops and the names that
# synthesis gives them in the changed RTL, so that equivalence matches them.
set flop_master [[[flop {u_apb.u_request_sync.stages[1]}] getMaster] getName]
set new_flops [dict create]
foreach {id name} {
  view0 {u_apb.u_reset_view_sync.stages\[0\]$_DFF_P_}
  view1 {u_apb.u_reset_view_sync.stages\[1\]$_DFF_P_}
  seen {u_apb.reset_view_seen$_SDFFE_PN0P_}
} {
  set inst [odb::dbInst_create $block [$db findMaster $flop_master] $name]
  if {$inst eq "NULL"} {
    error "ECO: cannot create $name of $flop_master"
  }
  $inst setLocation {*}[$armed getLocation]
  $inst setPlacementStatus PLACED
  dict set new_flops $id $inst
}
puts "ECO: new flops of $flop_master: [lmap inst [dict values $new_flops] {$inst getName}]"

# Patch ports
# An input is {kind object pin}: a pin of a flop of the layout, a pin of a new
# flop, or a port. An output takes over a D pin of the layout or drives a new
# flop's D pin.
set inputs [dict create \
  scan_mode {port scan_mode} \
  rst_core_n {port rst_core_n} \
  core_plain_qn [list flop $core_plain QN] \
  core_seen_plain_qn [list flop $core_seen_plain QN] \
  armed_qn [list flop $armed QN] \
  armed_d [list flop $armed D] \
  view0_qn [list new [dict get $new_flops view0] QN] \
  view1_qn [list new [dict get $new_flops view1] QN] \
  seen_qn [list new [dict get $new_flops seen] QN]]
set outputs [dict create \
  armed_new [list take $armed D] \
  view0_d [list new [dict get $new_flops view0] D] \
  view1_d [list new [dict get $new_flops view1] D] \
  seen_d [list new [dict get $new_flops seen] D]]

# Nets
# A port's net feeds a tree of buffers, and any net of that tree carries the
# port's value. The patch takes the copy nearest to its cells that a plain
# buffer drives, so that no new wire runs from the die edge, or the port's own
# net where no buffer copies it (scan_mode, which the constraints hold).
proc copies_of {net {candidates {^BUF}}} {
  set copies [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set below [copies_of [$out getNet] $candidates]
          if {![regexp $candidates $master]} {
            set below [lrange $below 1 end]
          }
          lappend copies {*}$below
        }
      }
    }
  }
  return $copies
}

proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

set patch_nets [dict create]
set anchors [dict create]
foreach port $patch_ports {
  lassign $port name direction index id
  if {$direction eq "input"} {
    set source [dict get $inputs $name]
  } else {
    set source [dict get $outputs $name]
  }
  lassign $source kind object pin
  switch $kind {
    flop {
      dict set patch_nets $id [pin_net $object $pin]
      dict set anchors $id [$object getLocation]
    }
    port {
      dict set patch_nets $id [list port $object]
    }
    default {
      dict set patch_nets $id [list $kind $object $pin]
      dict set anchors $id [$object getLocation]
    }
  }
}

# Initial places
# Every new cell starts at the armed flop and moves to the mean of the pins
# it shares a few times, with the port copies chosen on the way. Legalization
# follows.
set cells {}
foreach cell $patch_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "ECO: cannot create $name of $master"
  }
  $inst setLocation {*}[$armed getLocation]
  $inst setPlacementStatus PLACED
  lappend cells [list $inst $pins]
}

proc relax {cells anchors} {
  for {set round 0} {$round < 20} {incr round} {
    set points [dict create]
    foreach item $cells {
      lassign $item inst pins
      foreach {pin id} $pins {
        dict lappend points $id [$inst getLocation]
      }
    }
    foreach item $cells {
      lassign $item inst pins
      set xs {}
      set ys {}
      foreach {pin id} $pins {
        set neighbours [dict get $points $id]
        if {[dict exists $anchors $id]} {
          lappend neighbours [dict get $anchors $id] [dict get $anchors $id]
        }
        foreach point $neighbours {
          lappend xs [lindex $point 0]
          lappend ys [lindex $point 1]
        }
      }
      $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    }
  }
}

relax $cells $anchors

dict for {id source} $patch_nets {
  if {[lindex $source 0] ne "port"} {
    continue
  }
  set copies [copies_of [[$block findBTerm [lindex $source 1]] getNet]]
  if {[llength $copies] > 1} {
    set copies [lrange $copies 1 end]
  }
  set readers {}
  foreach item $cells {
    if {[lsearch -exact [lindex $item 1] $id] >= 0} {
      lappend readers [[lindex $item 0] getLocation]
    }
  }
  set cx [expr {[tcl::mathop::+ {*}[lmap p $readers {lindex $p 0}]] / [llength $readers]}]
  set cy [expr {[tcl::mathop::+ {*}[lmap p $readers {lindex $p 1}]] / [llength $readers]}]
  set best ""
  set best_distance -1
  foreach copy $copies {
    lassign [driver_point $copy] x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  dict set patch_nets $id $best
  dict set anchors $id [driver_point $best]
  puts "ECO: [lindex $source 1] from [$best getName]"
}

relax $cells $anchors

# Connections
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

set nets [dict create]
dict for {id source} $patch_nets {
  if {[llength $source] == 1} {
    dict set nets $id $source
    continue
  }
  lassign $source kind inst pin
  if {$kind eq "take"} {
    [$inst findITerm $pin] disconnect
  }
  set net [new_net eco_reset_net_$id]
  [$inst findITerm $pin] connect $net
  dict set nets $id $net
}

foreach item $cells {
  lassign $item inst pins
  foreach {pin id} $pins {
    if {![dict exists $nets $id]} {
      dict set nets $id [new_net eco_reset_net_$id]
    }
    [$inst findITerm $pin] connect [dict get $nets $id]
  }
}

# Placement
# The chain and the clock leaf are chosen on legal places, so the new cells
# are legalized here, and eco_finish finds them legal.
set flops [dict values $new_flops]
set new_cells [concat $flops [lmap item $cells {lindex $item 0}]]
eco::place

# Scan
# The new flops go into the chain of the scan flop nearest to them, between
# that flop and the next one, in the order of a nearest-neighbour walk, so no
# chain ends on a synchronizer's first stage.
proc chain_successor {inst} {
  foreach copy [copies_of [pin_net $inst QN] {^(BUF|HB)}] {
    foreach iterm [$copy getITerms] {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
    }
  }
  return NULL
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set first ""
set best_distance -1
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] >= 0 || [$inst findITerm SI] eq "NULL"} {
    continue
  }
  set d [distance $inst [lindex $flops 0]]
  if {[chain_successor $inst] ne "NULL" && ($best_distance < 0 || $d < $best_distance)} {
    set first $inst
    set best_distance $d
  }
}
set next_si [chain_successor $first]
set walk {}
set left $flops
set here $first
while {[llength $left] > 0} {
  set nearest [lindex $left 0]
  foreach inst $left {
    if {[distance $here $inst] < [distance $here $nearest]} {
      set nearest $inst
    }
  }
  lappend walk $nearest
  set left [lsearch -all -inline -exact -not $left $nearest]
  set here $nearest
}
# Scan enable comes from the copy of scan_en with the fewest loads among
# those driven within 30 um of the new flops. The neighbour's own copy in the
# grade drove 92 pins, and routed again with three more it left 344 ps of slew
# at SS against the 320 ps limit.
set scan_enable ""
set fewest -1
set reach [expr {30 * $dbu}]
foreach copy [lrange [copies_of [[$block findBTerm scan_en] getNet]] 1 end] {
  lassign [driver_point $copy] x y
  lassign [[lindex $flops 0] getLocation] fx fy
  set loads [llength [$copy getITerms]]
  if {abs($x - $fx) + abs($y - $fy) <= $reach && ($fewest < 0 || $loads < $fewest)} {
    set scan_enable $copy
    set fewest $loads
  }
}
if {$scan_enable eq ""} {
  error "ECO: no copy of scan_en within 30 um of the new flops"
}
puts "ECO: scan enable from [$scan_enable getName], [expr {$fewest - 1}] loads before"
set chain_net [$next_si getNet]
$next_si disconnect
foreach inst $walk {
  [$inst findITerm SI] connect $chain_net
  [$inst findITerm SE] connect $scan_enable
  set chain_net [pin_net $inst QN]
}
$next_si connect $chain_net
puts "ECO: new flops in the chain after [$first getName], before [[$next_si getInst] getName]"

# Clock
# Each new flop joins the nearest ungated clk_core leaf that stays within the
# tree's leaf rule (24 flops within 25 um), so never a leaf below a clock gate
# or the APB clock mux.
set clock_root [[$block findBTerm clk_core] getNet]
proc ungated {net root} {
  while {$net ne $root} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [pin_net $inst A]
  }
  return 1
}

proc leaf_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [[$iterm getInst] getLocation]
    }
  }
  return $points
}

set leaves {}
foreach inst [$block getInsts] {
  if {[string match clock_leaf_* [$inst getName]]} {
    set net [pin_net $inst Y]
    set flops_only 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] findITerm QN] eq "NULL"} {
        set flops_only 0
      }
    }
    if {$flops_only && [ungated [pin_net $inst A] $clock_root]} {
      lappend leaves $net
    }
  }
}
puts "ECO: [llength $leaves] ungated flop leaves"

set leaf_span [expr {25 * $dbu}]
foreach inst $walk {
  set best ""
  set best_distance -1
  foreach net $leaves {
    set points [leaf_points $net]
    lappend points [$inst getLocation]
    set xs [lsort -integer [lmap p $points {lindex $p 0}]]
    set ys [lsort -integer [lmap p $points {lindex $p 1}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $points] > 24 || max($width, $height) > $leaf_span} {
      continue
    }
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    lassign [$inst getLocation] fx fy
    set d [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$best_distance < 0 || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "ECO: no ungated leaf has room for [$inst getName]"
  }
  [$inst findITerm CLK] connect $best
  puts "ECO: [$inst getName] on [$best getName]"
}

eco_finish [expr {[info exists ::env(SWM_ECO_ROUTE)] ? $::env(SWM_ECO_ROUTE) : 1}]
write_db $::env(SWM_ECO_OUT)

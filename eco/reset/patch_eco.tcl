# Steps of a logic patch on a routed layout
# A patch is a netlist of kit cells (patch_ports and patch_cells, as
# eco/reset/reset_cells.py writes them) with a few new flops. The caller
# names what each patch port connects to, then runs these steps between
# eco_begin and eco_finish.

namespace eval patch {}

# Flops of the layout
# Synthesis appends the register's kind to its name ($_DFF_P_ and the like),
# and the kinds differ between releases, so a flop is found by the name that
# the RTL gives it.
proc patch::flop {stem} {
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

proc patch::pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: [$inst getName]/$pin has no net"
  }
  return $net
}

# New flops, at the anchor until they are legalized
proc patch::new_flops {master anchor names} {
  set block [ord::get_db_block]
  set flops [dict create]
  foreach {id name} $names {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
      error "ECO: cannot create $name of $master"
    }
    $inst setLocation {*}[$anchor getLocation]
    $inst setPlacementStatus PLACED
    dict set flops $id $inst
  }
  puts "ECO: new flops of $master: [lmap inst [dict values $flops] {$inst getName}]"
  return $flops
}

# Port copies
# A port's net feeds a tree of buffers, and any net of that tree carries the
# port's value.
proc patch::copies_of {net {candidates {^BUF}}} {
  set copies [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set below [patch::copies_of [$out getNet] $candidates]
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

proc patch::driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

# Patch ports
# An input is {flop inst pin} for the net on a pin of the layout, {new inst
# pin} for a new flop's pin, or {port name}. An output is {take inst pin},
# which takes the pin over from its net, or {new inst pin}. The result holds
# the nets and, for every port but a port of the block, the point that pulls
# the patch's cells.
proc patch::ports {inputs outputs} {
  set nets [dict create]
  set anchors [dict create]
  foreach port $::patch_ports {
    lassign $port name direction index id
    if {$direction eq "input"} {
      set source [dict get $inputs $name]
    } else {
      set source [dict get $outputs $name]
    }
    lassign $source kind object pin
    switch $kind {
      flop {
        dict set nets $id [patch::pin_net $object $pin]
        dict set anchors $id [$object getLocation]
      }
      port {
        dict set nets $id [list port $object]
      }
      default {
        dict set nets $id [list $kind $object $pin]
        dict set anchors $id [$object getLocation]
      }
    }
  }
  return [list $nets $anchors]
}

proc patch::relax {cells anchors} {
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

# Cells and their places
# Every new cell starts at the anchor and moves to the mean of the pins it
# shares a few times. A port of the block is then taken from the copy that a
# plain buffer drives nearest to its readers, so that no new wire runs from
# the die edge, or from the port's own net where no buffer copies it
# (scan_mode, which the constraints hold). Legalization follows later.
proc patch::cells {anchor nets_var anchors_var} {
  upvar $nets_var nets
  upvar $anchors_var anchors
  set block [ord::get_db_block]
  set cells {}
  foreach cell $::patch_cells {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
      error "ECO: cannot create $name of $master"
    }
    $inst setLocation {*}[$anchor getLocation]
    $inst setPlacementStatus PLACED
    lappend cells [list $inst $pins]
  }
  patch::relax $cells $anchors

  dict for {id source} $nets {
    if {[lindex $source 0] ne "port"} {
      continue
    }
    set copies [patch::copies_of [[$block findBTerm [lindex $source 1]] getNet]]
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
      lassign [patch::driver_point $copy] x y
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
    dict set nets $id $best
    dict set anchors $id [patch::driver_point $best]
    puts "ECO: [lindex $source 1] from [$best getName]"
  }
  patch::relax $cells $anchors
  return $cells
}

# Connections
proc patch::connect {nets cells prefix} {
  set block [ord::get_db_block]
  set made [dict create]
  dict for {id source} $nets {
    if {[llength $source] == 1} {
      dict set made $id $source
      continue
    }
    lassign $source kind inst pin
    if {$kind eq "take"} {
      [$inst findITerm $pin] disconnect
    }
    set net [odb::dbNet_create $block ${prefix}$id]
    $net setSigType SIGNAL
    [$inst findITerm $pin] connect $net
    dict set made $id $net
  }
  foreach item $cells {
    lassign $item inst pins
    foreach {pin id} $pins {
      if {![dict exists $made $id]} {
        set net [odb::dbNet_create $block ${prefix}$id]
        $net setSigType SIGNAL
        dict set made $id $net
      }
      [$inst findITerm $pin] connect [dict get $made $id]
    }
  }
}

# Scan
# The new flops go into the chain of the scan flop nearest to them, between
# that flop and the next one, in the order of a nearest-neighbour walk, so no
# chain ends on a synchronizer's first stage. Scan enable comes from the copy
# of scan_en with the fewest loads among those driven within 30 um, because a
# well-loaded copy routed again with more loads can leave its slew over the
# limit.
proc patch::chain_successor {inst} {
  foreach copy [patch::copies_of [patch::pin_net $inst QN] {^(BUF|HB)}] {
    foreach iterm [$copy getITerms] {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
    }
  }
  return NULL
}

proc patch::distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc patch::chain {flops new_cells} {
  set block [ord::get_db_block]
  set first ""
  set best_distance -1
  foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0 || [$inst findITerm SI] eq "NULL"} {
      continue
    }
    set d [patch::distance $inst [lindex $flops 0]]
    if {[patch::chain_successor $inst] ne "NULL" && ($best_distance < 0 || $d < $best_distance)} {
      set first $inst
      set best_distance $d
    }
  }
  set next_si [patch::chain_successor $first]
  set walk {}
  set left $flops
  set here $first
  while {[llength $left] > 0} {
    set nearest [lindex $left 0]
    foreach inst $left {
      if {[patch::distance $here $inst] < [patch::distance $here $nearest]} {
        set nearest $inst
      }
    }
    lappend walk $nearest
    set left [lsearch -all -inline -exact -not $left $nearest]
    set here $nearest
  }

  set scan_enable ""
  set fewest -1
  set reach [expr {30 * [$block getDbUnitsPerMicron]}]
  foreach copy [lrange [patch::copies_of [[$block findBTerm scan_en] getNet]] 1 end] {
    lassign [patch::driver_point $copy] x y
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
    set chain_net [patch::pin_net $inst QN]
  }
  $next_si connect $chain_net
  puts "ECO: new flops in the chain after [$first getName], before [[$next_si getInst] getName]"
  return $walk
}

# Clock
# Each new flop joins the nearest ungated clk_core leaf that stays within the
# tree's leaf rule (24 flops within 25 um), so never a leaf below a clock gate
# or the APB clock mux.
proc patch::ungated {net root} {
  while {$net ne $root} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [patch::pin_net $inst A]
  }
  return 1
}

proc patch::leaf_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [[$iterm getInst] getLocation]
    }
  }
  return $points
}

proc patch::clock {flops} {
  set block [ord::get_db_block]
  set clock_root [[$block findBTerm clk_core] getNet]
  set leaves {}
  foreach inst [$block getInsts] {
    if {[string match clock_leaf_* [$inst getName]]} {
      set net [patch::pin_net $inst Y]
      set flops_only 1
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] findITerm QN] eq "NULL"} {
          set flops_only 0
        }
      }
      if {$flops_only && [patch::ungated [patch::pin_net $inst A] $clock_root]} {
        lappend leaves $net
      }
    }
  }
  puts "ECO: [llength $leaves] ungated flop leaves"

  set leaf_span [expr {25 * [$block getDbUnitsPerMicron]}]
  foreach inst $flops {
    set best ""
    set best_distance -1
    foreach net $leaves {
      set points [patch::leaf_points $net]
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
}

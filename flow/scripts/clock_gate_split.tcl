# Clock gate split

set block [ord::get_db_block]

# Split a list of pins by location into compact groups
# A group ends at max_sinks pins and at max_spread_um of half perimeter, and
# each split is at the median of the longer side.
proc split_by_location {pins max_sinks max_spread_um} {
  if {[llength $pins] <= 1} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex [$pin getAvgXY] 1}]
  set ys [lmap pin $pins {lindex [$pin getAvgXY] 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[llength $pins] <= $max_sinks && ($width + $height) <= $max_spread_um * $dbu} {
    return [list $pins]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set keyed [lmap pin $pins {list [lindex [$pin getAvgXY] $index] $pin}]
  set sorted [lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 $half-1] $max_sinks $max_spread_um] \
                 [split_by_location [lrange $sorted $half end] $max_sinks $max_spread_um]]
}

# Place a gate at the center of its group
proc place_at_center {inst pins} {
  set x 0
  set y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found px py
    incr x $px
    incr y $py
  }
  $inst setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
  $inst setPlacementStatus PLACED
}

# Clone every wide gate next to each group of its registers
# A gate that drives registers across the block sits high in the tree, and its
# enable, launched at the registers' latency, loses the whole subtree delay.
# Clones close to their registers take the clock at about the registers' own
# latency. Clones share the enable and test enable nets.
set cloned 0
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks [lsearch -all -inline -not -exact [$gated getITerms] [$gate findITerm GCLK]]
  set groups [split_by_location $sinks $clock_gate_max_sinks $clock_gate_max_spread_um]
  set master [[ord::get_db] findMaster $clock_gate_cell]
  $gate swapMaster $master
  place_at_center $gate [lindex $groups 0]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set clone [odb::dbInst_create $block $master [$gate getName]_clone$index]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$gated getName]_clone$index]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach sink $group {
      $sink disconnect
      $sink connect $net
    }
    place_at_center $clone $group
    incr cloned
  }
}
puts "clock gate split: [llength $gates] gates, $cloned clones of at most $clock_gate_max_sinks registers within $clock_gate_max_spread_um um each"

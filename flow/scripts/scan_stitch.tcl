# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock pin back through clock gates and buffers to its port
proc clock_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Group the scan flops by clock
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  dict lappend domains $clock $inst
}

# Order each domain along a serpentine of bands
# Bands of 10 um keep each link short, and the direction alternates so that a
# band ends next to the start of the one above.
set band_height [expr {10.0 * $dbu}]
set ordered {}
dict for {clock flops} $domains {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int($y / $band_height)}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  dict set ordered $clock [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

# Split each domain over its chains and connect them
# A fourth field gives the flops that a chain holds ahead of its head, and the
# split evens out the whole chains. A chain never ends on the first stage of a
# synchronizer, so such a tail is moved one place up the chain.
set chain_counts {}
set chain_ahead {}
foreach chain $scan_chains {
  lassign $chain head tail clock ahead
  dict incr chain_counts $clock
  dict incr chain_ahead $clock [expr {$ahead eq "" ? 0 : $ahead}]
}
set chain_index {}
set chain_start {}
foreach chain $scan_chains {
  lassign $chain head tail clock ahead
  if {$ahead eq ""} {
    set ahead 0
  }
  if {![dict exists $ordered $clock]} {
    error "scan stitch: no scan flops on clock $clock"
  }
  set flops [dict get $ordered $clock]
  set count [dict get $chain_counts $clock]
  set whole [expr {[llength $flops] + [dict get $chain_ahead $clock]}]
  dict incr chain_index $clock
  set index [dict get $chain_index $clock]
  set first [expr {[dict exists $chain_start $clock] ? [dict get $chain_start $clock] : 0}]
  set last [expr {$first + ($index * $whole) / $count - (($index - 1) * $whole) / $count - $ahead - 1}]
  if {$last < $first} {
    error "scan stitch: $head has more flops ahead than its share"
  }
  dict set chain_start $clock [expr {$last + 1}]
  set members [lrange $flops $first $last]
  if {[string match *first_stage* [[lindex $members end] getName]]} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }

  # Take the head from a port, or from a pin such as a block's scan output
  set head_term [$block findBTerm $head]
  if {$head_term eq "NULL"} {
    set head_term [$block findITerm $head]
  }
  if {$head_term eq "NULL" || [$head_term getNet] eq "NULL"} {
    error "scan stitch: chain head $head not found"
  }
  set net [$head_term getNet]
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "scan stitch: [$inst getName] drives nothing"
    }
  }

  # Hand the chain to the buffer that held the tail at zero
  set driver [[[$block findBTerm $tail] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "scan stitch: $tail is not driven by a buffer"
  }
  set input [[$driver getInst] findITerm A]
  set tie_net [$input getNet]
  $input disconnect
  $input connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[$tie_net getFirstOutput] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts "scan stitch: $head to $tail through [llength $members] flops on $clock"
}

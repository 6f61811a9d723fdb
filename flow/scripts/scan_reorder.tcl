# Scan chain order by clock leaf

# Reorder each chain so that flops on one clock net follow each other
# The chains are stitched by location before the clock tree, so most links
# join flops on different leaves or gates, and the skew between them turns
# into hold misses on the scan inputs: run 30's clock tree stage repaired
# 3,834 hold endpoints, about half of them scan inputs, with 6,406 buffers,
# and the strip's centre then ran out of horizontal tracks in global
# routing. Each chain keeps its flops, head and tail; its flops are grouped
# by the net on their clock pin, the groups are taken along the same
# serpentine of 10 um bands as the stitch, by their centre, and each
# group's flops along it too.
proc scan_chain_members {block head tail} {
  # Walk back from the tail's buffer to the head; buffers between two flops
  # are links, and those next to the head or the tail stay where they are
  set tail_driver [[[$block findBTerm $tail] getNet] getFirstOutput]
  set tail_buffer [$tail_driver getInst]
  set net [[$tail_buffer findITerm A] getNet]
  set members {}
  set pending {}
  set links {}
  set tail_side {}
  for {set count 0} {$count < 100000} {incr count} {
    set driver [$net getFirstOutput]
    if {[llength [$net getBTerms]] > 0 || $driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {[llength $members] == 0} {
        set tail_side $pending
      } else {
        lappend links {*}$pending
      }
      set pending {}
      lappend members $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match BUF* $master]} {
      lappend pending $inst
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan reorder: chain to $tail passes [$inst getName] ($master)"
    }
  }
  if {[llength $members] == 0} {
    error "scan reorder: chain to $tail holds no flops"
  }
  set head_net [[[lindex $members end] findITerm SI] getNet]
  return [list [lreverse $members] $head_net $links $tail_side $tail_buffer]
}

proc serpentine {items band_height} {
  # items: {x y payload}
  set keyed {}
  foreach item $items {
    lassign $item x y payload
    set band [expr {int($y / $band_height)}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $payload]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

proc scan_reorder {chains} {
  set block [ord::get_db_block]
  set band_height [expr {10.0 * [$block getDbUnitsPerMicron]}]
  foreach chain $chains {
    lassign $chain head tail clock
    lassign [scan_chain_members $block $head $tail] members head_net links tail_side tail_buffer

    # Group by clock net and order
    set groups {}
    foreach inst $members {
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set centres {}
    dict for {net insts} $groups {
      set sx 0.0
      set sy 0.0
      set items {}
      foreach inst $insts {
        lassign [$inst getLocation] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        lappend items [list $x $y $inst]
      }
      set n [llength $insts]
      lappend centres [list [expr {$sx / $n}] [expr {$sy / $n}] [serpentine $items $band_height]]
    }
    set order [concat {*}[serpentine $centres $band_height]]
    # End on a flop that is no synchronizer input: a first stage, or a
    # reset synchronizer's clear or release stage 0, whose asynchronous
    # input the scan shift check counts too (chain 4 of run 30 ended on
    # u_reg_reset_sync.release_stage[0])
    set pattern {first_stage|clear_stage\\\[0\\\]|release_stage\\\[0\\\]|clear_stage\[0\]|release_stage\[0\]}
    for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
      if {![regexp $pattern [[lindex $order $last] getName]]} {
        break
      }
    }
    if {$last < 0} {
      error "scan reorder: chain to $tail holds only synchronizer inputs"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    # Connect in the new order
    set links_before 0
    set previous ""
    foreach inst $members {
      if {$previous ne "" && [[[$inst findITerm CLK] getNet] getName] ne [[[$previous findITerm CLK] getNet] getName]} {
        incr links_before
      }
      set previous $inst
    }
    set net $head_net
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$inst findITerm QN] getNet]
    }
    set tail_input [$tail_buffer findITerm A]
    if {[llength $tail_side] > 0} {
      set tail_input [[lindex $tail_side end] findITerm A]
    }
    $tail_input disconnect
    $tail_input connect $net

    # Take out the buffers of the old links that drive nothing now
    # A link buffer can also drive functional loads of the flop before it,
    # and those stay. Taking them out with the rest left 13 nets undriven
    # in run 30, which its sign-off found. The buffers nearest the tail go
    # first, so that a chain of them empties from its end.
    set removed 0
    foreach buffer $links {
      set output_net [[$buffer findITerm Y] getNet]
      if {$output_net ne "NULL" && ([llength [$output_net getITerms]] > 1 || [llength [$output_net getBTerms]] > 0)} {
        continue
      }
      odb::dbInst_destroy $buffer
      if {$output_net ne "NULL"} {
        odb::dbNet_destroy $output_net
      }
      incr removed
    }
    puts "scan reorder: $head to $tail, [llength $order] flops on [dict size $groups] clock nets, $links_before links between clock nets before and [expr {[dict size $groups] - 1}] after, $removed of [llength $links] link buffers taken out"
  }
}

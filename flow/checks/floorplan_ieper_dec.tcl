# Top floorplan targets

set top_signal_layer M7
set power_layers {M8 M9}
set channel_limit 12.0

# Find the lanes, buffers and schema store
set lanes {}
set buffers {}
set stores {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match $lane_pattern [$inst getName]]} {
    lappend lanes $inst
  } elseif {[$master getName] eq $buffer_macro} {
    lappend buffers $inst
  } elseif {[$master getName] eq $store_macro} {
    lappend stores $inst
  }
}
check [expr {[llength $lanes] == 4 && [llength $buffers] == 8 && [llength $stores] == 1}] \
  "[llength $lanes] lanes, [llength $buffers] ingress buffers and [llength $stores] schema store (4, 8 and 1)"
set lanes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $lanes]

# Check the lane row along the north edge
set lane_south [$die yMax]
set row_faults {}
set previous ""
foreach lane $lanes {
  set box [$lane getBBox]
  set lane_south [expr {min($lane_south, [$box yMin])}]
  if {[$box yMin] != [[[lindex $lanes 0] getBBox] yMin]} {
    lappend row_faults "[$lane getName] off the row"
  }
  if {[$die yMax] - [$box yMax] > round($channel_limit * $dbu)} {
    lappend row_faults "[$lane getName] [microns [expr {[$die yMax] - [$box yMax]}]] um from the north edge"
  }
  if {$previous ne "" && [$box xMin] <= [[$previous getBBox] xMin]} {
    lappend row_faults "[$lane getName] not east of [$previous getName]"
  }
  if {[$lane getPlacementStatus] ni {FIRM LOCKED}} {
    lappend row_faults "[$lane getName] not fixed"
  }
  set previous $lane
}
check [expr {![llength $row_faults]}] \
  "lanes in a row, west to east by index, north edges within $channel_limit um of the die's[listed $row_faults]"

# Check the channels
set channels {}
set channel_ok 1
foreach west [lrange $lanes 0 end-1] east [lrange $lanes 1 end] {
  set gap [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
  lappend channels [microns $gap]
  if {$gap <= 0 || $gap > round($channel_limit * $dbu)} {
    set channel_ok 0
  }
}
check $channel_ok "channels between lanes $channels um (above 0, at most $channel_limit)"

# Check that the strip lies under the lanes
set above {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $lanes $inst] >= 0} {
    continue
  }
  set box [$inst getBBox]
  set limit [expr {[[$inst getMaster] isBlock] ? [$box yMax] : ([$box yMin] + [$box yMax]) / 2}]
  if {$limit > $lane_south} {
    lappend above [$inst getName]
  }
}
check [expr {![llength $above]}] "every macro and cell of the strip below the lanes[listed $above]"

# Check the orientation of the lanes and macros
# Lanes named in lane_mirrored are MY, which turns every flush group toward
# the centre. Each buffer faces its pins (west edge in R0) to the reader
# column under its lane, and the store faces the register port in the west.
set wrong_orient {}
foreach lane $lanes {
  set wanted [expr {[$lane getName] in $lane_mirrored ? "MY" : "R0"}]
  if {[$lane getOrient] ne $wanted} {
    lappend wrong_orient "[$lane getName] [$lane getOrient] for $wanted"
  }
}
foreach buffer $buffers {
  set box [$buffer getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set owner ""
  foreach lane $lanes {
    set lane_box [$lane getBBox]
    if {$centre >= [$lane_box xMin] && $centre <= [$lane_box xMax]} {
      set owner $lane_box
    }
  }
  if {$owner eq ""} {
    lappend wrong_orient "[$buffer getName] under no lane"
    continue
  }
  set wanted [expr {$centre < ([$owner xMin] + [$owner xMax]) / 2 ? "MY" : "R0"}]
  if {[$buffer getOrient] ne $wanted} {
    lappend wrong_orient "[$buffer getName] [$buffer getOrient] for $wanted"
  }
}
foreach store $stores {
  if {[$store getOrient] ne "R0"} {
    lappend wrong_orient "[$store getName] [$store getOrient] for R0"
  }
}
check [expr {![llength $wrong_orient]}] \
  "lanes [join $lane_mirrored { and }] mirrored, buffer pins toward the reader columns, store pins west[listed $wrong_orient]"

# Check the macros are fixed inside the core
set loose {}
foreach inst [concat $buffers $stores] {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED} || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend loose [$inst getName]
  }
}
check [expr {![llength $loose]}] "SRAMs fixed inside the core[listed $loose]"

# Check the pins
# Top pins stand on the strip's part of the west and east edges.
set wrong_pins {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  regsub {\[\d+\]$} $name {} port
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    lappend wrong_pins $name
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set edge_ok [expr {($port in $west_pins && [$box xMin] == [$die xMin]) || ($port in $east_pins && [$box xMax] == [$die xMax])}]
  if {!$edge_ok || [[$box getTechLayer] getName] ne $pin_layer || [$box yMax] > $lane_south} {
    lappend wrong_pins $name
  }
}
check [expr {$signal_pins > 0 && ![llength $wrong_pins]}] \
  "$signal_pins signal pins on their west or east edge in $pin_layer below the lanes[listed $wrong_pins]"

# Check the supply straps
# Both rails need straps on M8 and M9, and no supply shape may stand above
# M9. Signal wires above M7 are judged with the routing.
set straps {}
set stray {}
set power_levels [lmap layer $power_layers {[$tech findLayer $layer] getRoutingLevel}]
set highest_power [tcl::mathfunc::max {*}$power_levels]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    if {[llength [$net getSWires]]} {
      lappend stray [$net getName]
    }
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {[$box isVia] || $layer eq "NULL"} {
        continue
      }
      dict incr straps "[$net getName] [$layer getName]"
      if {[$layer getRoutingLevel] > $highest_power} {
        lappend stray "[$net getName] on [$layer getName]"
      }
    }
  }
}
set missing {}
foreach net {VDD VSS} {
  foreach layer $power_layers {
    if {![dict exists $straps "$net $layer"]} {
      lappend missing "$net $layer"
    }
  }
}
set counts [join [lmap net {VDD VSS} {
  format "%s %s" $net [join [lmap layer $power_layers {
    format "%s %d" $layer [expr {[dict exists $straps "$net $layer"] ? [dict get $straps "$net $layer"] : 0}]
  }] ", "]
}] "; "]
check [expr {![llength $missing] && ![llength $stray]}] \
  "power straps on [join $power_layers { and }] for both rails ($counts), no other special wiring and nothing above [lindex $power_layers end][listed [concat $missing $stray]]"

# Check the chains through the lanes
# Chain k enters the first lane at scan_in[k] and leaves each lane for the
# next one in index order.
set thread_faults {}
set threads 0
set previous ""
foreach lane $lanes {
  foreach iterm [$lane getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
      continue
    }
    incr threads
    set expected [expr {$previous eq "" ? "scan_in\[$index\]" : "[$previous getName]/scan_out\[$index\]"}]
    lassign [scan_source [$iterm getNet]] kind source
    if {$kind ne "port" || $source ne $expected} {
      lappend thread_faults "[$lane getName]/$pin from $source"
    }
  }
  set previous $lane
}
check [expr {$threads > 0 && ![llength $thread_faults]}] \
  "$threads lane scan inputs fed in lane order[listed $thread_faults]"

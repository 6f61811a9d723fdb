# Lane floorplan targets

set top_signal_layer M6

# Measure utilization on the floorplan
# The outline moves in steps of 0.54 um, so utilization can only come within
# half a point of the target, and it is held to that.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_odb
set floorplan_block [[$floorplan_db getChip] getBlock]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE BLOCK}} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
}
set floorplan_core [$floorplan_block getCoreArea]
set utilization [expr {100.0 * $used / ([$floorplan_core dx] * double([$floorplan_core dy]))}]
check [expr {abs($utilization - $utilization_pct) <= 0.5}] \
  [format "utilization at floorplan %.2f%% (%d%% within 0.5)" $utilization $utilization_pct]
odb::dbDatabase_destroy $floorplan_db

# Check the outline
set aspect [expr {double([$die dy]) / [$die dx]}]
check [expr {abs($aspect - $aspect_ratio) < 0.001}] [format "aspect %.4f (%.1f)" $aspect $aspect_ratio]

# Check macro columns, orientation and placement status
set west_edge [$core xMin]
set east_edge [$core xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set west [expr {[$box xMin] == $west_edge}]
  set east [expr {$east_edge - [$box xMax] < round($kit_site_width * $dbu)}]
  set wanted [expr {$west ? "MY" : "R0"}]
  check [expr {($west || $east) && [$inst getOrient] eq $wanted}] \
    "macro $name against the [expr {$west ? "west" : "east"}] edge in $wanted, pins to the centre"
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED} && [$box yMax] <= [$core yMax] && [$box yMin] >= [$core yMin]}] \
    "macro $name fixed inside the core"
}
set lowest_heap [$core yMax]
set highest_bank 0
foreach entry $macro_boxes {
  lassign $entry name x0 y0 x1 y1
  if {[string match $heap_pattern $name]} {
    set lowest_heap [expr {min($lowest_heap, $y0)}]
  } elseif {[string match $bank_pattern $name]} {
    set highest_bank [expr {max($highest_bank, $y1)}]
  }
}
check [expr {[llength $macro_boxes] == 6 && $highest_bank < $lowest_heap}] "heap in the northern slots, value banks below"

# Check the pins
set track_pitch [expr {round(0.048 * $dbu)}]
set track_offset [expr {round(0.012 * $dbu)}]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set wrong_pins {}
set supply_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    incr supply_pins [llength $pins]
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
          lappend wrong_pins $name
        }
      }
    }
    continue
  }
  regsub {\[\d+\]$} $name {} port
  set half [expr {$port in $west_pins ? "west" : ($port in $east_pins ? "east" : "none")}]
  if {[llength $pins] != 1} {
    lappend wrong_pins $name
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set on_track [expr {($centre - $track_offset) % $track_pitch == 0}]
  set side_ok [expr {($half eq "west" && [$box xMax] <= $middle) || ($half eq "east" && [$box xMin] >= $middle)}]
  if {[[$box getTechLayer] getName] ne $pin_layer || [$box yMin] != [$die yMin] || !$on_track || !$side_ok} {
    lappend wrong_pins $name
  }
}
check [expr {$supply_pins > 0}] "$supply_pins supply pins"
check [expr {![llength $wrong_pins]}] \
  "signal pins on the south edge in $pin_layer on track and in their half, supply pins in $supply_pin_layer ([llength $wrong_pins] wrong: [lrange $wrong_pins 0 4])"

# Check the supply shapes
set high_shapes 0
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
check [expr {$high_shapes == 0}] "nothing above $top_signal_layer ($high_shapes supply shapes found)"

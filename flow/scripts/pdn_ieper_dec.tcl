# Top power grid

source flow/scripts/kit.tcl
source flow/config/ieper_dec.tcl
set build build/ieper_dec
set_thread_count 4
read_db $build/2_floorplan.odb

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the strip grid and the mesh above it
# Only the M7 to M9 straps cross the lanes, which block M1 to M6. M8 and M9
# carry power alone, and their pitch puts two straps of each rail under every
# bump pad.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.540 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.540 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 10.800 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.800 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.480 -pitch 21.600 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 2.400 -pitch 8.000 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 2.400 -pitch 8.000 -offset 2.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the upper layers
# The V6 and V8 cuts are spaced wider than pdngen's default, which breaks the
# via spacing rules of the kit.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the lanes' M6 supply pins to the M7 straps
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells $blocks -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# Join the SRAMs' M4 supply bars to the M5 straps
define_pdn_grid -name srams -voltage_domains CORE -macro -cells [list $buffer_macro $store_macro] -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid srams -layers {M4 M5}

# Build and check
pdngen
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Place the bumps and their source points
# VDD bumps stand on a square array centered on the die and VSS bumps half a
# pitch off in both directions. A pad feeds every crossing of its rail's M9
# and M8 straps beneath it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set center_x [expr {$die_width / 2}]
set center_y [expr {$die_height / 2}]
set half_pad [expr {$bump_pad / 2}]
set lines [list "# Written by flow/scripts/pdn_ieper_dec.tcl: bumps at $bump_pitch um per rail, $bump_pad um pads" "" "\[power\]"]
foreach {net shift} {VDD 0.0 VSS 0.5} {
  set straps {M8 {} M9 {}}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer in {M8 M9}} {
        dict lappend straps $layer [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
    }
  }
  set points {}
  set bumps 0
  set reach_x [expr {int(ceil($center_x / $bump_pitch)) + 1}]
  set reach_y [expr {int(ceil($center_y / $bump_pitch)) + 1}]
  for {set i -$reach_x} {$i <= $reach_x} {incr i} {
    for {set j -$reach_y} {$j <= $reach_y} {incr j} {
      set bump_x [expr {$center_x + ($i + $shift) * $bump_pitch}]
      set bump_y [expr {$center_y + ($j + $shift) * $bump_pitch}]
      if {$bump_x - $half_pad < 0 || $bump_x + $half_pad > $die_width || $bump_y - $half_pad < 0 || $bump_y + $half_pad > $die_height} continue
      set fed 0
      foreach vertical [dict get $straps M9] {
        set x [expr {([lindex $vertical 0] + [lindex $vertical 2]) / 2}]
        if {abs($x - $bump_x) > $half_pad} continue
        foreach horizontal [dict get $straps M8] {
          set y [expr {([lindex $horizontal 1] + [lindex $horizontal 3]) / 2}]
          if {abs($y - $bump_y) > $half_pad} continue
          lappend points [format {["M9", %.3f, %.3f]} $x $y]
          incr fed
        }
      }
      if {!$fed} {
        error [format "pdn: the %s bump at (%.3f, %.3f) covers no strap crossing" $net $bump_x $bump_y]
      }
      incr bumps
    }
  }
  lappend lines "sources.$net = \[[join $points {, }]\]"
  puts [format "pdn: %s fed by %d bumps at %d points" $net $bumps [llength $points]]
}
set sources [open $build/reports/power_sources.toml w]
puts $sources [join $lines "\n"]
close $sources

write_db $build/3_pdn.odb

# Global routing

source flow/scripts/kit.tcl
source flow/config/$::env(LEVEL).tcl
source flow/config/$::env(LEVEL)_route.tcl
set build build/$::env(LEVEL)
set reports $build/reports
set_thread_count 8
read_db $build/5_cts.odb
source flow/scripts/libraries.tcl
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source flow/scripts/keep_references.tcl

# Set wire models and layers
source $kit_rc
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
set_placement_padding -global -left $place_padding -right $place_padding

# Route globally and stop on overflow
# Congestion is allowed through so that the database and the congestion
# report are kept for a look, and the overflow then stops the run.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {![info exists global_route_options]} {
  set global_route_options {}
}
proc route_globally {name} {
  global build reports global_route_options
  utl::teeStringBegin
  global_route -congestion_iterations 100 -allow_congestion -verbose {*}$global_route_options \
    -congestion_report_file $reports/${name}_congestion.rpt
  set log [utl::teeStringEnd]
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow]} {
    error "route: no overflow total in the global route report"
  }
  puts "route: $name overflow $overflow"
  if {$overflow > 0} {
    write_db $build/${name}_overflow.odb
    error "route: $name ends with $overflow overflow, see $reports/${name}_congestion.rpt"
  }
}
route_globally 5_1_grt

# Repair on global route parasitics
# With "incremental", the routes of every net that repair touches are redone
# incrementally. With "reroute", every net is routed again after repair,
# for a level where the incremental router stops (GRT-0228), and repair runs
# again on the new routes, $repair_passes times in all: a pass times the nets
# that it adds on placement estimates, and the route after it can take other
# paths for them, so only the next pass sees their wires. scan_en and, at the
# top, test_mode are released for repair_design as at placement and clock
# tree. A level's route settings may give this repair margins of its own:
# grt_repair_design_options for repair_design, grt_setup_margin and
# grt_hold_margin (the clock tree stage's hold_margin otherwise), and
# grt_block_hold_uncertainty, a hold uncertainty in ps that the hardened
# blocks' clock pins carry during the hold repair alone, in place of the
# clock's own, and grt_memory_hold_uncertainty, the same for the clock pins
# of the level's memories (the masters in macros).
estimate_parasitics -global_routing
proc repair_on_routes {} {
  global hold_margin repair_max_utilization grt_repair_design_options grt_setup_margin grt_hold_margin
  global grt_block_hold_uncertainty grt_memory_hold_uncertainty hardened_blocks macros
  set design_options [expr {[info exists grt_repair_design_options] ? $grt_repair_design_options : {}}]
  set setup_margin [expr {[info exists grt_setup_margin] ? $grt_setup_margin : 0}]
  set route_hold_margin [expr {[info exists grt_hold_margin] ? $grt_hold_margin : $hold_margin}]
  set released [get_ports -quiet {scan_en test_mode}]
  foreach port $released {
    unset_case_analysis $port
  }
  repair_design {*}$design_options
  foreach port $released {
    set_case_analysis 0 $port
  }
  repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization
  set block_clock_pins {}
  if {[info exists grt_block_hold_uncertainty]} {
    foreach master $hardened_blocks {
      foreach cell [get_cells -quiet -filter "ref_name == $master"] {
        lappend block_clock_pins {*}[get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
      }
    }
    if {[llength $block_clock_pins] == 0} {
      error "route: grt_block_hold_uncertainty is set but no hardened block has a clock pin"
    }
    set_clock_uncertainty -hold $grt_block_hold_uncertainty $block_clock_pins
  }
  set memory_clock_pins {}
  if {[info exists grt_memory_hold_uncertainty]} {
    foreach master $macros {
      foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
        lappend memory_clock_pins {*}[get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
      }
    }
    if {[llength $memory_clock_pins] == 0} {
      error "route: grt_memory_hold_uncertainty is set but no memory has a clock pin"
    }
    puts "route: [llength $memory_clock_pins] memory clock pins carry $grt_memory_hold_uncertainty ps of hold uncertainty"
    set_clock_uncertainty -hold $grt_memory_hold_uncertainty $memory_clock_pins
  }
  keep_references 0
  repair_timing -hold -hold_margin $route_hold_margin -max_utilization $repair_max_utilization
  keep_references 1
  if {[llength $block_clock_pins] > 0} {
    unset_clock_uncertainty -hold $block_clock_pins
  }
  if {[llength $memory_clock_pins] > 0} {
    unset_clock_uncertainty -hold $memory_clock_pins
  }
  detailed_placement
}
switch -- $repair_after_global_route {
  incremental {
    global_route -start_incremental
    repair_on_routes
    global_route -end_incremental -congestion_report_file $reports/5_1_grt_repair_congestion.rpt
    estimate_parasitics -global_routing
  }
  reroute {
    if {![info exists repair_passes] || $repair_passes < 1} {
      error "route: reroute mode needs repair_passes of 1 or more"
    }
    for {set pass 1} {$pass <= $repair_passes} {incr pass} {
      puts "route: repair pass $pass of $repair_passes"
      repair_on_routes
      route_globally 5_1_grt_repair$pass
      estimate_parasitics -global_routing
      utl::redirectFileBegin $reports/5_1_grt_repair${pass}_timing.txt
      report_worst_slack -max -digits 1
      report_tns -digits 1
      report_worst_slack -min -digits 1
      report_check_types -max_slew -max_capacitance -violators
      utl::redirectFileEnd
    }
  }
  none {
    puts "route: no repair on the global routes at this level"
  }
  default {
    error "route: repair_after_global_route is $repair_after_global_route, not incremental, reroute or none"
  }
}
set stage 5_1_grt
source flow/scripts/reports.tcl

# Check antennas on the global routes
# The kit's technology LEF states no antenna rules and the kit has no diode
# cell, so there is nothing for repair_antennas to act on. The check runs
# again on the detailed routes.
check_antennas
write_db $build/5_1_grt.odb

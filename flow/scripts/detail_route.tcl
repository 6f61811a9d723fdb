# Detailed routing

source flow/scripts/kit.tcl
source flow/config/$::env(LEVEL).tcl
source flow/config/$::env(LEVEL)_route.tcl
set build build/$::env(LEVEL)
set reports $build/reports
# Threads: 8 unless the level's route settings name a count of their own;
# the router's result repeats only at the same count.
set_thread_count [expr {[info exists route_threads] ? $route_threads : 8}]
read_db $build/5_1_grt.odb
if {[llength $hardened_blocks] > 0} {
  source flow/scripts/refresh_blocks.tcl
}

# Fill the rows
# Decap cells go first and plain fillers close the rest, so that every row is
# filled and the wells stay continuous.
filler_placement $filler_cells
check_placement -verbose

# Route in detail
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
detailed_route \
  -output_drc $reports/5_2_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"
write_db $build/5_2_route.odb

# Stop on violations
# Where the level's first ECO round routes every signal net again, a few
# signal net violations are left to it, and that round stops on any that
# remain. Run 30's top kept one M3 spacing violation from its 14th to its
# last iteration, about 45 minutes.
source flow/config/$::env(LEVEL)_eco.tcl
set tolerated 0
if {[info exists eco_reroute] && [lindex $eco_reroute 0] eq "wires" && $violations <= 10} {
  set tolerated 1
  foreach line [split [read [set channel [open $reports/5_2_route_drc.rpt]]] \n] {
    foreach {match net_name} [regexp -all -inline {net:(\S+)} $line] {
      set net [[ord::get_db_block] findNet $net_name]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        set tolerated 0
      }
    }
  }
  close $channel
}
if {$violations > 0 && $tolerated} {
  puts "route: $violations violations on signal nets left to the first ECO round, which routes every signal net again"
} elseif {$violations > 0} {
  error "route: $violations routing violations, see $reports/5_2_route_drc.rpt"
}
check_antennas

# Placement

source flow/scripts/kit.tcl
source flow/config/$::env(LEVEL).tcl
set build build/$::env(LEVEL)
set reports $build/reports
set_thread_count 8
read_db $build/3_pdn.odb
source flow/scripts/libraries.tcl

# Read the constraints and stop on a name that matches nothing
utl::teeStringBegin
read_sdc $sdc_func
set sdc_log [utl::teeStringEnd]
if {[regexp -line {^.*WARNING STA-\d+.*not found.*$} $sdc_log unmatched]} {
  error "place: $sdc_func: $unmatched"
}

# Set wire models and layers
# The platform's clock wire estimate of 51 ohm/um is far above the 19 ohm/um
# of the M5 that the tree will use, so clock wires take M5 values.
source $kit_rc
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $routing_layers -] 0.25
set_dont_use $dont_use

# Check the macros and supplies before placing
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED} || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "place: macro [$inst getName] is not fixed inside the core"
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "place: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

# Place globally, driven by timing and routability
# The CI run stops after this step and leaves out the timing-driven passes,
# which take most of the time here and decide nothing that CI checks.
set until_global [expr {[info exists ::env(PLACE_UNTIL)] && $::env(PLACE_UNTIL) eq "global"}]
set timing_driven [expr {$until_global ? {} : {-timing_driven}}]
set_placement_padding -global -left $place_padding -right $place_padding
global_placement {*}$timing_driven -routability_driven -density $place_density

# Stitch the scan chains by location
source flow/scripts/scan_stitch.tcl

# Stop on an unconstrained endpoint
# Ports bounded by set_max_delay (the asynchronous resets, and the scan
# outputs in func mode) carry no port delay by design, so the port delay
# checks are left to sign-off, which holds every port to its budget.
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]
if {[string trim $setup_log] ne ""} {
  error "place: check_setup is not clean"
}

# Legalize and stop for CI
# Repair is left out, and legal cells let the floorplan check judge keep-outs.
if {$until_global} {
  detailed_placement
  check_placement -verbose
  write_db $build/4_1_global.odb
  exit
}

# Buffer the ports and repair slew, capacitance and long wires
# Both commands pass over nets that case analysis holds constant, so scan_en
# and, at the top, test_mode are released while they run, to get their port
# buffers and buffer trees. Left held, the top's test_mode drove its
# inverter unbuffered, and the inverter's loads read 0.56 ns of slew on run
# 17's routed layout (0.32 ns allowed).
set released [get_ports -quiet {scan_en test_mode}]
foreach port $released {
  unset_case_analysis $port
}
buffer_ports -inputs -outputs
estimate_parasitics -placement
if {![info exists place_repair_design_options]} {
  set place_repair_design_options {}
}
repair_design {*}$place_repair_design_options
foreach port $released {
  set_case_analysis 0 $port
}

# Buffer the scan inputs that case analysis holds
# buffer_ports passes over inputs under case analysis, and the top's func
# constraints hold its scan inputs at 0.
set index 0
foreach port [get_ports scan_in*] {
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match input* [[[lindex $loads 0] getInst] getName]]} {
    continue
  }
  set load_pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] -load_pins $load_pins \
    -buffer_name scan_input_$index -net_name scan_input_net_$index
  incr index
}
puts "place: $index scan inputs buffered apart from buffer_ports"

# Legalize
# The padding of one site on each side of a cell holds here too, and leaves
# room for pin access between neighbours.
detailed_placement

# Repair setup and legalize again
# Sizing and the threshold swaps are judged here, at placement, so the
# trial timing stands for what the logic can reach and not for the mapper.
# A level's settings may ask for a margin (place_setup_margin) against
# what the clock tree and the routes take later.
if {![info exists place_setup_margin]} {
  set place_setup_margin 0
}
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin -max_utilization $repair_max_utilization
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing and area
estimate_parasitics -placement
set stage 4_place
source flow/scripts/reports.tcl

# Write the placed design
write_db $build/4_place.odb
write_def $build/4_place.def

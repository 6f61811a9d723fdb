# Clock tree synthesis

source flow/scripts/kit.tcl
source flow/config/$::env(LEVEL).tcl
source flow/config/$::env(LEVEL)_route.tcl
set build build/$::env(LEVEL)
set reports $build/reports
set_thread_count 8
read_db $build/4_place.odb
source flow/scripts/libraries.tcl
read_sdc $sdc_func

# Set wire models and layers
# Clock wires are estimated on M5, the middle of the clock layers, since the
# platform's clock estimate of 51 ohm/um is far above what the tree will get.
source $kit_rc
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use

# Take the macros' clock pins off the tree
# The tree builder gives macros a tree of their own, which arrives far from the
# registers' tree. Each memory clock pin is hung on the nearest register leaf
# after the tree is built, and the lanes get a branch of their own.
set block [ord::get_db_block]
set macro_clock_pins {}
set block_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    if {[[$inst getMaster] getName] in $hardened_blocks} {
      lappend block_clock_pins [list $iterm [$net getName]]
    } else {
      lappend macro_clock_pins [list $iterm [$net getName]]
    }
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clock_pins] memory and [llength $block_clock_pins] lane clock pins taken off the tree"

# Split wide clock gates
source flow/scripts/clock_gate_split.tcl

# Note the clock net of every gate
# The tree builder can leave a gate's clock pin without a net when it drops
# the gate from its sink list (CTS-0179 on the gate's registers afterwards).
set gate_clock_pins {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm CLK]
  if {![string match ICG* [[$inst getMaster] getName]] || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  lappend gate_clock_pins [list $iterm [[$iterm getNet] getName]]
}

# Build the trees from the clock ports to the gates and free registers
# The split gates drive their registers directly. Left to itself, the tree
# builder puts two buffer levels under each gate and places the gates early
# to balance them, which again costs the enables that delay. Dummy loads are
# left out, because the tree builder finds no layout for the inverter that it
# picks for them.
set root_nets [lmap port $clock_ports {[[$block findBTerm $port] getNet] getName}]
set tree_options {}
if {[info exists clock_unbalance_ratio]} {
  lappend tree_options -clustering_unbalance_ratio $clock_unbalance_ratio
}
clock_tree_synthesis {*}$tree_options \
  -clk_nets $root_nets \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 30 \
  -dont_use_dummy_load \
  -repair_clock_nets

# Hang each memory clock pin on its nearest leaf
# A leaf is a tree buffer at the end of the tree of the memory's clock net,
# of its gates or of its registers. Each memory takes a leaf that no other
# memory holds, both of its clock pins on the same one. With the nearest
# leaf of the gate tree alone, the lane's leaf clkbuf_leaf_82_clk took two
# register files 42 um apart besides four gates (120.8 fF, 207 ps of slew
# at SS), and a heap gate behind it clocked its registers at 437 ps against
# a mean of 305 (first clock tree at 71d7857). With a gate leaf each, one
# register file still hung 42 um from its leaf, since no gate lies near it,
# and sign-off read 1.02% of static drop on VSS at that leaf (run 22, 1.0%
# allowed): the register tree has leaves next to every memory. Any gate
# that the tree builder left without a clock is hung on its nearest gate
# leaf.
set dbu [$block getDbUnitsPerMicron]
proc hang_on_leaf {iterm net_name {taken {}} {suffixes {{}}}} {
  set block [ord::get_db_block]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach inst [$block getInsts] {
    set leaf 0
    foreach suffix $suffixes {
      if {[string match clkbuf_leaf_*_$net_name$suffix [$inst getName]]} {
        set leaf 1
      }
    }
    if {!$leaf} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getName] in $taken} {
      continue
    }
    lassign [$inst getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [$output getNet]
    }
  }
  if {$best eq ""} {
    error "cts: no free leaf buffer for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $best
  return [$best getName]
}
set memory_leaves {}
foreach entry $macro_clock_pins {
  lassign $entry iterm net_name
  set memory [[$iterm getInst] getName]
  if {[dict exists $memory_leaves $memory]} {
    $iterm connect [$block findNet [dict get $memory_leaves $memory]]
    continue
  }
  dict set memory_leaves $memory [hang_on_leaf $iterm $net_name [dict values $memory_leaves] {{} _regs}]
}
if {[llength $macro_clock_pins] > 0} {
  puts "cts: [dict size $memory_leaves] memories hung on leaves of their own"
}
# Where the level's route settings name a cell, each memory then takes a
# tree buffer of its own, driven from the net above its leaf
# (memory_clock.tcl): a leaf with a memory's clock pins besides 20
# registers broke sign-off's clock pin slew limit in the lane (run 26), and
# at the top such leaves clocked their registers up to 772 ps against a
# mean of 668 ps (run 28's first clock tree).
if {[info exists memory_clock_cell]} {
  source flow/scripts/memory_clock.tcl
  memory_clock_buffers $memory_clock_cell
}
set dropped 0
foreach entry $gate_clock_pins {
  lassign $entry iterm net_name
  if {[$iterm getNet] ne "NULL"} {
    continue
  }
  puts "cts: [[$iterm getInst] getName] left without a clock by the tree builder, hung on its nearest leaf"
  hang_on_leaf $iterm $net_name
  incr dropped
}
puts "cts: $dropped gates hung on their nearest leaves"

# Legalize the tree buffers
set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement

# Reread the constraints on the built tree
# Port budgets count from the mean clock arrival at the registers, which the
# constraint file measures once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source flow/scripts/keep_references.tcl
estimate_parasitics -placement

# Hang the lanes on the tree
# Each lane's own tree adds its insertion delay behind the clock pin, so the
# pin must be clocked that much ahead of the top's registers. Each lane pin
# gets a repeated branch of its own from the clock port and then delay buffers
# until its arrival plus the lane's insertion delay meets the mean arrival at
# the top's registers.
if {[llength $block_clock_pins] > 0} {
  source flow/scripts/lane_branch.tcl
}

# Move far clock sinks to their nearest leaf
# Where the level's route settings ask, each register or gate clock pin more
# than clock_sink_max_um from its tree buffer moves to the nearest leaf of
# its root with room, by the ECO stage's clock script. The top's ECO stage
# did so on run 17's routes (19 pins, up to 90.7 um, among them the output
# bank gate clones whose port registers broke sign-off's port skew check);
# the ECO stage now only swaps threshold voltages, so the move is made here,
# before the tree's repair and routing.
if {[info exists clock_sink_max_um]} {
  set eco_clock_sink_max_um $clock_sink_max_um
  set eco_clock_leaf_max_sinks $clock_leaf_max_sinks
  source flow/scripts/clock_eco.tcl
  # The moves leave the estimated parasitics stale (EST-0104 at the next
  # timing report otherwise)
  estimate_parasitics -placement
}

# Balance the memory clock buffers to their neighbours
# Where the level's route settings ask, each memory's own buffer moves to
# the tree net that clocks it nearest the registers around it
# (memory_clock.tcl).
if {[info exists memory_clock_cell] && [info exists memory_clock_balance_um]} {
  memory_clock_balance $memory_clock_balance_um
  estimate_parasitics -placement
}

# Order the scan chains by clock net
# Where the level's route settings ask, each chain's flops follow each other
# by the net on their clock pin (scan_reorder.tcl), so that few scan links
# cross between leaves before the hold repair.
if {[info exists scan_reorder] && $scan_reorder} {
  source flow/scripts/scan_reorder.tcl
  keep_references 0
  scan_reorder $scan_chains
  keep_references 1
  estimate_parasitics -placement
}

# Report the tree before repair
source flow/scripts/clock_report.tcl
arrival_summary $reports/5_cts_arrival_before_repair.txt
utl::redirectFileBegin $reports/5_cts_tree.txt
report_clock_skew -digits 1
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
utl::redirectFileEnd

# Repair the enable nets of the split gates, then setup, then hold with margin
# A level's route settings may give the hold repair a number of passes of
# its own (hold_repair_passes).
set hold_repair_options {}
if {[info exists hold_repair_passes]} {
  set hold_repair_options [list -max_passes $hold_repair_passes]
}
# Hold inside the lane reads a few ps worse in flat timing than alone, so the
# block keeps a margin of its own.
# Release scan_en and, at the top, test_mode while repairing, as at
# placement, so that the test enables of the split gates get their buffers
# too.
set released [get_ports -quiet {scan_en test_mode}]
foreach port $released {
  unset_case_analysis $port
}
repair_design
foreach port $released {
  set_case_analysis 0 $port
}
# Endpoints that the hold repair leaves under its margin are mended with
# delay buffers where the level's route settings ask (hold_mend.tcl).
source flow/scripts/hold_mend.tcl
proc hold_mend_stage {} {
  global hold_margin hold_mend_rounds hold_mend_cell hold_mend_setup_floor
  if {![info exists hold_mend_rounds]} {
    return
  }
  hold_mend $hold_margin $hold_mend_setup_floor $hold_mend_cell $hold_mend_rounds {estimate_parasitics -placement}
}
if {![info exists cts_setup_margin]} {
  set cts_setup_margin 0
}
proc hold_trim_stage {} {
  global hold_margin hold_trim_buffer_ps
  if {![info exists hold_trim_buffer_ps]} {
    return
  }
  hold_trim $hold_margin $hold_trim_buffer_ps 10 {estimate_parasitics -placement}
}
foreach command [list \
    [list repair_timing -setup -setup_margin $cts_setup_margin -max_utilization $repair_max_utilization] \
    [list keep_references 0] \
    [list repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization {*}$hold_repair_options] \
    [list hold_mend_stage] \
    [list keep_references 1]] {
  puts "cts: $command"
  if {[catch {{*}$command} message]} {
    puts "cts: TRACE $::errorInfo"
    error $message
  }
}
detailed_placement
optimize_mirroring
check_placement -verbose

# Trim hold buffers from failing setup paths
# Legalization moves the thousands of new hold buffers, and a path can then
# hold more of them than its hold needs (hold_mend.tcl). Only removals
# follow, so nothing needs legalizing again.
estimate_parasitics -placement
keep_references 0
hold_trim_stage
keep_references 1

# Report timing and area
estimate_parasitics -placement
set stage 5_cts
source flow/scripts/reports.tcl
arrival_summary $reports/5_cts_arrival.txt
utl::redirectFileBegin $reports/5_cts_clock.txt
report_clock_skew -digits 1
report_clock_latency -digits 1
utl::redirectFileEnd

# Mend scan input hold in shift mode
# Last, since the shift constraints stay loaded (hold_mend.tcl). The
# reports above leave out these few buffers.
if {[info exists scan_hold_margin]} {
  scan_input_hold_mend $scan_hold_margin $hold_mend_cell 6 {estimate_parasitics -placement} $sdc_shift
  detailed_placement
  check_placement -verbose
}

# Write the database
write_db $build/5_cts.odb

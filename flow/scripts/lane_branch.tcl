# Lane clock branch

# Read the lanes' insertion delay from the slow view
set channel [open [dict get $block_liberty SS]]
set view [read $channel]
close $channel
set insertion {}
foreach {match value} [regexp -all -inline {timing_type : m(?:in|ax)_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-\d.]+)"\)} $view] {
  lappend insertion $value
}
if {[llength $insertion] != 2} {
  error "lane branch: no clock tree path in [dict get $block_liberty SS]"
}
set lane_insertion [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2.0}]

# Trace a net back through gates and buffers to its port
proc clock_port_of {net} {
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

# Take the mean arrival at the top's registers of each lane clock
proc mean_register_arrival {port} {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]] || ![$master isSequential]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [clock_port_of [$clock getNet]] ne $port} {
      continue
    }
    set total [expr {$total + [get_property [sta::find_pin [$inst getName]/CLK] arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

# Add delay buffers until a pin's arrival has grown by the amount needed
# The first buffer measures the step, the bulk follows in one go, and the
# last ones are measured one at a time, since each estimate of the parasitics
# takes seconds at this size. The bulk stops one step short, since a buffer
# in a chain adds more than the first one, which the pin's own wire slowed:
# a full bulk overshot lane 1's target by 9.5 ps in run 10, more than half a
# step.
proc delay_until {pin_name needed insert} {
  global lane_delay_step
  set arrival {get_property [sta::find_pin $pin_name] arrival_max_rise}
  set start [eval $arrival]
  set added 0
  if {$needed < $lane_delay_step / 2.0} {
    return 0
  }
  apply $insert [incr added]
  estimate_parasitics -placement
  set step [expr {max(1.0, [eval $arrival] - $start)}]
  set bulk [expr {int(($needed - ([eval $arrival] - $start)) / $step) - 1}]
  for {set index 0} {$index < $bulk} {incr index} {
    apply $insert [incr added]
  }
  estimate_parasitics -placement
  while {[eval $arrival] - $start < $needed - $lane_delay_step / 2.0} {
    if {$added >= 64} {
      error "lane branch: $pin_name still short of its delay after 64 buffers"
    }
    apply $insert [incr added]
    estimate_parasitics -placement
  }
  return $added
}

# Run a repeated branch from the clock port to each lane pin
# Repeaters stand at even steps along the path, first along the port's row and
# then up to the pin, so each lane's arrival follows its distance from the port.
foreach entry $block_clock_pins {
  lassign $entry iterm net_name
  set lane [[$iterm getInst] getName]
  set pin_name $lane/[[$iterm getMTerm] getName]
  set port_net [$block findNet $net_name]
  set port_box [[lindex [[lindex [$port_net getBTerms] 0] getBPins] 0] getBBox]
  set port_x [expr {[$port_box xMin] / double($dbu)}]
  set port_y [expr {[$port_box yMin] / double($dbu)}]
  lassign [$iterm getAvgXY] found x y
  set pin_x [expr {$x / double($dbu)}]
  set pin_y [expr {$y / double($dbu)}]
  set length [expr {abs($pin_x - $port_x) + abs($pin_y - $port_y)}]
  set steps [expr {max(1, int(ceil($length / $lane_repeater_um)))}]
  set net $port_net
  for {set step 0} {$step < $steps} {incr step} {
    set along [expr {$step * $length / $steps}]
    set run [expr {abs($pin_x - $port_x)}]
    if {$along <= $run} {
      set at_x [expr {$port_x + ($pin_x > $port_x ? $along : -$along)}]
      set at_y $port_y
    } else {
      set at_x $pin_x
      set at_y [expr {$port_y + ($pin_y > $port_y ? 1 : -1) * ($along - $run)}]
    }
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] lane_clock_${step}_$lane]
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block lane_clock_net_${step}_$lane]
    $net setSigType CLOCK
    [$repeater findITerm Y] connect $net
    $repeater setLocation [expr {round($at_x * $dbu)}] [expr {round($at_y * $dbu)}]
    $repeater setPlacementStatus PLACED
  }
  $iterm connect $net
  puts [format "lane branch: %s %.0f um from the port, %d repeaters" $pin_name $length $steps]
}
detailed_placement
estimate_parasitics -placement

# Delay the top's tree until the latest lane can meet it
# The lane branches are repeated wires across the die and cannot be made
# faster than their length allows, so the top's own tree is delayed at its
# root by the amount that the latest lane would otherwise arrive late.
set latest_lane 0.0
foreach entry $block_clock_pins {
  lassign $entry iterm net_name
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set latest_lane [expr {max($latest_lane, [get_property [sta::find_pin $pin_name] arrival_max_rise])}]
}
foreach port_name [lsort -unique [lmap entry $block_clock_pins {lindex $entry 1}]] {
  set port_net [$block findNet $port_name]
  set needed [expr {$latest_lane + $lane_insertion - [mean_register_arrival $port_name]}]
  set tree_loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && ![string match lane_clock_* [[$iterm getInst] getName]]} {
      lappend tree_loads $iterm
    }
  }
  set probe_name [[[lindex $tree_loads 0] getInst] getName]/[[[lindex $tree_loads 0] getMTerm] getName]
  set start [get_property [sta::find_pin $probe_name] arrival_max_rise]
  set port_box [[lindex [[lindex [$port_net getBTerms] 0] getBPins] 0] getBBox]
  set location [list [expr {[$port_box xMin] / double($dbu)}] [expr {[$port_box yMin] / double($dbu)}]]
  set added [delay_until $probe_name $needed [list {index} [string map [list @PORT@ $port_name @NET@ $port_net @LOCATION@ $location] {
    set load_pins {}
    foreach iterm [@NET@ getITerms] {
      if {[$iterm isInputSignal] && ![string match lane_clock_* [[$iterm getInst] getName]]} {
        lappend load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    insert_buffer -buffer_cell $::root_delay_cell -net @PORT@ -load_pins $load_pins -location {@LOCATION@} \
      -buffer_name root_delay_@PORT@ -net_name root_delay_net_@PORT@
  }]]]
  puts [format "lane branch: %s tree delayed %.1f ps by %d buffers, %.1f ps needed" $port_name \
    [expr {[get_property [sta::find_pin $probe_name] arrival_max_rise] - $start}] $added $needed]
}

# Delay each lane pin to the registers' mean arrival less the lane's insertion
set targets [dict create]
foreach port_name [lsort -unique [lmap entry $block_clock_pins {lindex $entry 1}]] {
  dict set targets $port_name [expr {[mean_register_arrival $port_name] - $lane_insertion}]
}
foreach entry $block_clock_pins {
  lassign $entry iterm net_name
  set lane [[$iterm getInst] getName]
  set pin_name $lane/[[$iterm getMTerm] getName]
  set target [dict get $targets $net_name]
  set arrival [get_property [sta::find_pin $pin_name] arrival_max_rise]
  puts [format "lane branch: %s target %.1f ps, at %.1f ps on its repeaters" $pin_name $target $arrival]
  if {$arrival > $target + $lane_delay_step} {
    puts [format "lane branch: %s arrives %.1f ps after its target" $pin_name [expr {$arrival - $target}]]
  }
  lassign [$iterm getAvgXY] found x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set added [delay_until $pin_name [expr {$target - $arrival}] [list {index} [string map [list @PIN@ $pin_name @LANE@ $lane @LOCATION@ $location] {
    insert_buffer -buffer_cell $::lane_delay_cell -load_pins [get_pins @PIN@] -location {@LOCATION@} \
      -buffer_name lane_delay_@LANE@ -net_name lane_delay_net_@LANE@
  }]]]
  set arrival [get_property [sta::find_pin $pin_name] arrival_max_rise]
  puts [format "lane branch: %s at %.1f ps after %d delay buffers" $pin_name $arrival $added]
}
detailed_placement
estimate_parasitics -placement

# Floorplan and scan check

source flow/scripts/kit.tcl
set config [expr {[info exists ::env(CONFIG)] ? $::env(CONFIG) : "flow/config/$::env(LEVEL).tcl"}]
source $config
set build build/$::env(LEVEL)
set floorplan_odb [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "$build/2_floorplan.odb"}]
set placed_odb [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "$build/4_place.odb"}]
set misses 0
puts "check_floorplan: $design, settings from $config"

proc check {passed message} {
  global misses
  if {$passed} {
    puts "check_floorplan: pass  $message"
  } else {
    puts "check_floorplan: MISS  $message"
    incr misses
  }
}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc listed {items} {
  if {![llength $items]} {
    return ""
  }
  return " ([llength $items]: [join [lrange $items 0 2] {, }])"
}

# Trace a scan link back through buffers and inverters to its source
# The source is a scan flop, an input port, a pin of a block or something else.
proc scan_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list none [$net getName]]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set pin [[$driver getMTerm] getName]
    if {[$master isBlock]} {
      return [list port [$inst getName]/$pin]
    }
    if {[string match SDFH* [$master getName]] && $pin eq "QN"} {
      return [list flop $inst]
    }
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
      return [list other [$inst getName]/$pin]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none unconnected]
}

# Trace a clock pin back through clock gates and buffers to its port
set clock_roots {}
proc clock_root {net} {
  global clock_roots
  set start $net
  if {[dict exists $clock_roots $start]} {
    return [dict get $clock_roots $start]
  }
  set root ""
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set root [[lindex $bterms 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  dict set clock_roots $start $root
  return $root
}

# Check that the databases exist
# The lane is judged at the floorplan too, for its starting utilization. The
# top has no target there.
set databases [expr {$design eq "dec_lane" ? [list $floorplan_odb $placed_odb] : [list $placed_odb]}]
foreach path $databases {
  if {![file exists $path]} {
    puts "check_floorplan: MISS  $path does not exist"
    puts "check_floorplan: FAIL, a database is missing"
    exit 1
  }
}

# Open the placed design
puts "check_floorplan: reading $placed_odb"
read_db $placed_odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Collect the macros
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Check the level's own targets
source flow/checks/floorplan_$design.tcl

# Check the keep-outs
# Cells are judged by their centres, which also holds a global placement
# whose cells may still overlap one another and the halo edges.
set halo [expr {round($macro_halo * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach entry $macro_boxes {
    lassign $entry name x0 y0 x1 y1
    if {$x > $x0 - $halo && $x < $x1 + $halo && $y > $y0 - $halo && $y < $y1 + $halo} {
      lappend intruders [$inst getName]
    }
  }
}
check [expr {![llength $intruders]}] \
  "no cell within the $macro_halo um keep-out of [llength $macro_boxes] macros[listed $intruders]"

# Check the routing layer settings
set limit_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set layers_ok 1
foreach layer [concat $routing_layers $clock_layers] {
  set found [$tech findLayer $layer]
  if {$found eq "NULL" || [$found getRoutingLevel] < 1 || [$found getRoutingLevel] > $limit_level} {
    set layers_ok 0
  }
}
check $layers_ok "signal layers $routing_layers and clock layers $clock_layers within M1 to $top_signal_layer"

# Check the signal wires of a routed database
# A placed database has no signal wiring, and then only the settings above
# hold the layers. The line says which case applies.
set routed_nets 0
set high_nets {}
set decoder [odb::dbWireDecoder]
set path_codes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr routed_nets
  set highest 0
  $decoder begin $wire
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$code in $path_codes} {
      set highest [expr {max($highest, [[$decoder getLayer] getRoutingLevel])}]
    } elseif {$code == $odb::dbWireDecoder_TECH_VIA} {
      set highest [expr {max($highest, [[[$decoder getTechVia] getTopLayer] getRoutingLevel])}]
    } elseif {$code == $odb::dbWireDecoder_VIA} {
      set highest [expr {max($highest, [[[$decoder getVia] getTopLayer] getRoutingLevel])}]
    }
  }
  if {$highest > $limit_level} {
    lappend high_nets [$net getName]
  }
}
if {$routed_nets} {
  check [expr {![llength $high_nets]}] \
    "$routed_nets routed signal nets, none above $top_signal_layer[listed $high_nets]"
} else {
  puts "check_floorplan: note  no signal routing in $placed_odb, so the routed layers are not judged"
}

# Check the scan flops
# Only the asynchronously cleared stages of a reset synchronizer may stay
# plain, because no ASAP7 scan flop has an asynchronous clear.
set plain {}
set open_scan 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  if {[string match DFFASRHQNx1* [$master getName]]} {
    continue
  }
  if {![string match SDFH* [$master getName]]} {
    lappend plain [$inst getName]
    continue
  }
  lappend scan_flops $inst
  foreach pin {SE SI} {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} {
      incr open_scan
    }
  }
}
check [expr {![llength $plain] && [llength $scan_flops] > 0}] "[llength $scan_flops] scan flops, [llength $plain] plain flops [lrange $plain 0 4]"
check [expr {$open_scan == 0}] "scan enable and scan input connected on every scan flop ($open_scan open)"

# Link the scan flops into chains from their scan input connections
set successors {}
set heads {}
set broken {}
foreach inst $scan_flops {
  lassign [scan_source [[$inst findITerm SI] getNet]] kind source
  switch $kind {
    flop {dict lappend successors [$source getName] $inst}
    port {dict lappend heads $source $inst}
    default {lappend broken "[$inst getName]/SI from $source"}
  }
}
check [expr {![llength $broken]}] "every scan input fed by a scan flop or a chain head[listed $broken]"

# Follow each chain from its head to its tail port
set chain_lengths {}
set forks {}
set on_chains 0
set chain_index 0
foreach chain $scan_chains {
  lassign $chain head tail clock ahead
  if {$ahead eq ""} {
    set ahead 0
  }
  set faults {}
  set members {}
  if {![dict exists $heads $head] || [llength [dict get $heads $head]] != 1} {
    lappend faults "head $head feeds [expr {[dict exists $heads $head] ? [llength [dict get $heads $head]] : 0}] scan inputs"
  } else {
    set inst [dict get $heads $head]
    while {$inst ne ""} {
      lappend members $inst
      set name [$inst getName]
      set next {}
      if {[dict exists $successors $name]} {
        set next [dict get $successors $name]
      }
      if {[llength $next] > 1} {
        lappend forks $name
        lappend faults "$name feeds [llength $next] scan inputs"
        break
      }
      set inst [lindex $next 0]
      if {[llength $members] > [llength $scan_flops]} {
        lappend faults "a loop"
        break
      }
    }
  }

  # Check the tail, the clock of every member and the last stage
  set tail_term [$block findBTerm $tail]
  set kind none
  if {$tail_term ne "NULL"} {
    lassign [scan_source [$tail_term getNet]] kind last
  }
  if {![llength $members] || $kind ne "flop" || $last ne [lindex $members end]} {
    lappend faults "$tail is not driven by the chain's last flop"
  }
  set foreign 0
  foreach inst $members {
    if {[clock_root [[$inst findITerm CLK] getNet]] ne $clock} {
      incr foreign
    }
  }
  if {$foreign} {
    lappend faults "$foreign flops not on $clock"
  }
  if {[llength $members] && [string match *first_stage* [[lindex $members end] getName]]} {
    lappend faults "ends on a synchronizer's first stage"
  }
  check [expr {![llength $faults]}] "chain $chain_index from $head to $tail on $clock, [llength $members] flops[expr {$ahead ? " after $ahead in the lanes" : ""}][expr {[llength $faults] ? ": [join $faults {, }]" : ""}]"
  dict lappend chain_lengths $clock [expr {[llength $members] + $ahead}]
  incr on_chains [llength $members]
  incr chain_index
}
check [expr {$on_chains == [llength $scan_flops]}] \
  "[llength $scan_chains] chains hold $on_chains of [llength $scan_flops] scan flops"

# Check the balance within each clock domain
dict for {clock lengths} $chain_lengths {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  check [expr {$spread <= 1}] "chains on $clock balanced within one flop (lengths $lengths)"
}

# Report the outcome
if {$misses} {
  puts "check_floorplan: FAIL, $misses misses"
  exit 1
}
puts "check_floorplan: PASS"

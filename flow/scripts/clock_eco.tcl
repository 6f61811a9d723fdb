# Clock tree ECO on the routed layout: far sinks moved to their nearest leaf
#
# The tree builder clusters sinks at most 30 um across, but on the top's
# layout of run 17 some register and gate clock pins hang 60 to 90 um from
# the buffer that drives them: two output bank gate clones behind a chain of
# long-wire buffers at 778 ps against a mean of 649 ps over the port
# registers (sign-off's port skew check, 47.2 ps allowed), and registers of
# the flush merger at the end of a 78 um leaf wire at 72.7 ps clock pin slew
# at the typical corner (60 ps allowed). Each clock pin of a register or
# gate whose driving buffer is farther than eco_clock_sink_max_um is moved
# to the nearest leaf of the same root net that has room for it, and tree
# buffers left without loads are taken out.
#
# Reads eco_clock_sink_max_um and eco_clock_leaf_max_sinks from the level's
# ECO settings. Everything else is local to the procedure below, since the
# script is sourced into the ECO stage's own variables: run 19's stage, as
# first written, wrote its database to a file named after a pin object,
# because this script set the stage's variable "output".

# The root net of a tree buffer: the name of the leaf above it or itself, or
# of a trunk buffer (clkbuf_3_2_0_clk_regs, clkbuf_4_4__f_clk), on which the
# tree builder can leave a sink: run 33's lane had a register 52.1 um from
# such a buffer, at 62.2 ps of clock pin slew at TT.
proc clock_root {inst} {
  for {set depth 0} {$depth < 50} {incr depth} {
    if {[regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] -> root]} {
      return $root
    }
    if {[regexp {^clkbuf_\d+(?:_\d+)*_+(?:f_)?(.+)$} [$inst getName] -> root]} {
      return $root
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
  }
  return ""
}

proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc clock_eco_move {max_um max_sinks} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$max_um * $dbu}]

  # Leaves by root net, with their places and loads
  set leaves {}
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] -> root]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    lassign [$output getAvgXY] found x y
    dict lappend leaves $root [list [$output getNet] $x $y]
  }

  # Far sinks: register and gate clock pins on a buffer's net
  set far_sinks {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    foreach sink [clock_sinks $net] {
      if {[[$sink getMTerm] getName] ne "CLK" || [[[$sink getInst] getMaster] getType] ne "CORE"} {
        continue
      }
      lassign [$sink getAvgXY] found sx sy
      set distance [expr {abs($sx - $dx) + abs($sy - $dy)}]
      if {$distance > $limit} {
        lappend far_sinks [list $sink $distance [$driver getInst]]
      }
    }
  }

  # Move each to the nearest leaf of its root with room, if nearer
  set moved 0
  set emptied {}
  foreach entry [lsort -real -decreasing -index 1 $far_sinks] {
    lassign $entry sink distance driver
    set root [clock_root $driver]
    set name [[$sink getInst] getName]/CLK
    if {$root eq "" || ![dict exists $leaves $root]} {
      puts "clock eco: $name, [format %.1f [expr {$distance / double($dbu)}]] um from [$driver getName], has no leaf root, left"
      continue
    }
    lassign [$sink getAvgXY] found sx sy
    set best ""
    set best_distance $distance
    foreach leaf [dict get $leaves $root] {
      lassign $leaf leaf_net lx ly
      set leaf_distance [expr {abs($sx - $lx) + abs($sy - $ly)}]
      if {$leaf_distance < $best_distance && [llength [clock_sinks $leaf_net]] < $max_sinks} {
        set best $leaf_net
        set best_distance $leaf_distance
      }
    }
    if {$best eq ""} {
      puts "clock eco: $name, [format %.1f [expr {$distance / double($dbu)}]] um from [$driver getName], no nearer leaf with room, left"
      continue
    }
    set old_net [$sink getNet]
    $sink disconnect
    $sink connect $best
    incr moved
    puts [format "clock eco: %s moved from %s (%.1f um) to %s (%.1f um)" $name [$driver getName] \
      [expr {$distance / double($dbu)}] [[[$best getFirstOutput] getInst] getName] [expr {$best_distance / double($dbu)}]]
    if {[llength [clock_sinks $old_net]] == 0} {
      lappend emptied $driver
    }
  }

  # Take out tree buffers left without loads, up the chain
  set removed 0
  while {[llength $emptied] > 0} {
    set driver [lindex $emptied 0]
    set emptied [lrange $emptied 1 end]
    set input [$driver findITerm A]
    set upstream [expr {$input ne "NULL" ? [$input getNet] : "NULL"}]
    set output_net [[$driver findITerm Y] getNet]
    puts "clock eco: [$driver getName] has no loads left, taken out"
    odb::dbInst_destroy $driver
    if {$output_net ne "NULL"} {
      odb::dbNet_destroy $output_net
    }
    incr removed
    if {$upstream ne "NULL" && [llength [clock_sinks $upstream]] == 0 && [$upstream getFirstOutput] ne "NULL"} {
      set up_driver [[$upstream getFirstOutput] getInst]
      if {[string match BUF* [[$up_driver getMaster] getName]]} {
        lappend emptied $up_driver
      }
    }
  }
  puts "clock eco: [llength $far_sinks] clock pins over $max_um um from their buffer, $moved moved, $removed buffers taken out"
  return $moved
}
clock_eco_move $eco_clock_sink_max_um $eco_clock_leaf_max_sinks

# Memory clock pins on tree buffers of their own
#
# The clock tree stage hangs each memory's clock pins on the nearest leaf of
# the register or gate tree. On run 26's lane the leaf
# clkbuf_leaf_29_clk_regs (BUFx8) drove 20 registers and both clock pins of
# a register file 19 um away, and sign-off read 93.9 ps of clock pin slew at
# TT at those registers (60 ps allowed; 61 clock pins over in all). Each
# memory whose clock pins share a tree buffer with other sinks gets a buffer
# of eco_memory_clock_cell of its own, driven from the net that feeds that
# buffer, so that it stands at the same level of the tree, and placed by its
# clock pins. The new cells are legalized and their nets routed with the
# rest of the ECO round.
#
# Procedure arguments only, since the script is sourced into the ECO
# stage's own variables.
proc memory_clock_buffers {cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "memory clock: no master $cell"
  }
  set added 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    # Clock pins of this memory by the net that they hang on
    set by_net {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} {
        continue
      }
      dict lappend by_net [$net getName] $iterm
    }
    dict for {net_name pins} $by_net {
      set net [$block findNet $net_name]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        error "memory clock: [$inst getName] clock net $net_name has no driver"
      }
      set others 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
          incr others
        }
      }
      if {$others == 0} {
        continue
      }
      set leaf [$driver getInst]
      set input [$leaf findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        error "memory clock: [$leaf getName] drives [$inst getName] but has no input net"
      }
      set name clkbuf_mem_$added
      while {[$block findInst $name] ne "NULL"} {
        set name ${name}_
      }
      set buffer [odb::dbInst_create $block $master $name]
      set new_net [odb::dbNet_create $block clknet_mem_$added]
      $new_net setSigType CLOCK
      [$buffer findITerm A] connect [$input getNet]
      [$buffer findITerm Y] connect $new_net
      set x 0
      set y 0
      foreach iterm $pins {
        lassign [$iterm getAvgXY] found px py
        incr x $px
        incr y $py
        $iterm disconnect
        $iterm connect $new_net
      }
      # Left of the pins, outside the memory; legalization finds the site
      set x [expr {$x / [llength $pins] - [$master getWidth] - 2 * [$block getDbUnitsPerMicron]}]
      set y [expr {$y / [llength $pins]}]
      set core [$block getCoreArea]
      set x [expr {max($x, [$core xMin])}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      puts "memory clock: [$inst getName], [llength $pins] clock pins taken from [$leaf getName] ($others other sinks) to $name"
      incr added
    }
  }
  puts "memory clock: $added memory clock buffers added"
  return $added
}

# Memory clock buffers moved to the tree net that matches their neighbours
#
# A memory buffer driven from the net above its leaf arrives as late as
# that branch: on run 28's top the buffers of lane 1's ingress memories
# clocked them at 758 and 770 ps against 671 to 701 ps elsewhere, and the
# hold repair then delayed the segment table's write data on its shared
# trunk to all four lanes. Each memory buffer's input moves to the tree net
# of the same clock port, within radius_um of the buffer, whose arrival
# plus the buffer's own delay comes nearest the mean clock arrival at the
# registers within radius_um of the memory. Clock arrivals must be timed
# before the call.
proc clock_port_of {net} {
  for {set depth 0} {$depth < 60} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc pin_arrival {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq "NULL" || $pin eq ""} {
    error "memory clock: no timing pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [get_property $pin arrival_max_rise]
}

proc memory_clock_balance {radius_um} {
  set block [ord::get_db_block]
  set limit [expr {$radius_um * [$block getDbUnitsPerMicron]}]

  # Register clock pins and tree nets, by clock port
  set registers {}
  set tree_nets {}
  set port_of {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    set port [clock_port_of $net]
    dict set port_of [$net getName] $port
    set master_name [[[$driver getInst] getMaster] getName]
    if {[string match BUF* $master_name] && ![string match clkbuf_mem_* [[$driver getInst] getName]]} {
      dict lappend tree_nets $port $net
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        dict lappend registers $port $iterm
      }
    }
  }

  set moved 0
  foreach buffer [$block getInsts] {
    if {![string match clkbuf_mem_* [$buffer getName]]} {
      continue
    }
    set input [$buffer findITerm A]
    set output_net [[$buffer findITerm Y] getNet]
    set memory_pin ""
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        set memory_pin $iterm
      }
    }
    if {$memory_pin eq ""} {
      error "memory clock: [$buffer getName] drives no memory"
    }
    set port [dict get $port_of [$output_net getName]]
    lassign [$buffer getLocation] bx by

    # Target: mean arrival at the registers near the memory
    lassign [$memory_pin getAvgXY] found mx my
    set near {}
    foreach iterm [dict get $registers $port] {
      lassign [$iterm getAvgXY] found rx ry
      if {abs($rx - $mx) + abs($ry - $my) <= $limit} {
        lappend near [pin_arrival $iterm]
      }
    }
    if {[llength $near] == 0} {
      puts "memory clock: [$buffer getName], no register within $radius_um um, left as it is"
      continue
    }
    set target [expr {[tcl::mathfunc::double [expr [join $near +]]] / [llength $near]}]
    set own_delay [expr {[pin_arrival $memory_pin] - [pin_arrival $input]}]
    set now [pin_arrival $memory_pin]

    # Pick the nearest tree net in arrival, within reach of the buffer
    set best [$input getNet]
    set best_error [expr {abs($now - $target)}]
    set best_arrival $now
    foreach net [dict get $tree_nets $port] {
      set reach 0
      set sink_arrival ""
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $bx) + abs($y - $by) <= $limit} {
          set reach 1
        }
        if {[$iterm isInputSignal] && $sink_arrival eq ""} {
          set sink_arrival [pin_arrival $iterm]
        }
      }
      if {!$reach || $sink_arrival eq ""} {
        continue
      }
      set error [expr {abs($sink_arrival + $own_delay - $target)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
        set best_arrival [expr {$sink_arrival + $own_delay}]
      }
    }
    if {$best ne [$input getNet]} {
      set from [[$input getNet] getName]
      $input disconnect
      $input connect $best
      incr moved
      puts [format "memory clock: %s from %s to %s, %.1f ps against a local mean of %.1f ps (%.1f ps expected)" \
        [$buffer getName] $from [$best getName] $now $target $best_arrival]
    } else {
      puts [format "memory clock: %s stays, %.1f ps against a local mean of %.1f ps" [$buffer getName] $now $target]
    }
  }
  puts "memory clock: $moved memory clock buffers moved"
  return $moved
}

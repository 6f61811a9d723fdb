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

# Clock arrival report

# Sum up clock arrivals at gates, gated registers and free registers
# The split gates must take the clock at about their registers' latency less
# their own delay, and a wide spread between the classes shows up here first.
proc arrival_summary {file} {
  set block [ord::get_db_block]
  set classes {gates {} gated {} free {} memories {}}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set pin CLK
      set class gates
    } elseif {[$master isBlock]} {
      set pin ""
      set class memories
    } else {
      set pin CLK
      set class free
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} {
        continue
      }
      if {$pin ne "" && [[$iterm getMTerm] getName] ne $pin} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$class eq "free" && $driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set entry_class gated
      } else {
        set entry_class $class
      }
      set pin_path [$inst getName]/[[$iterm getMTerm] getName]
      set sta_pin [sta::find_pin $pin_path]
      if {$sta_pin eq "NULL" || $sta_pin eq ""} {
        error "clock report: no timing pin $pin_path"
      }
      dict lappend classes $entry_class [get_property $sta_pin arrival_max_rise]
    }
  }
  set channel [open $file w]
  puts $channel [format "%-10s %7s %9s %9s %9s" class pins min_ps mean_ps max_ps]
  dict for {class values} $classes {
    if {[llength $values] == 0} {
      continue
    }
    set mean [expr {[tcl::mathfunc::double [expr [join $values +]]] / [llength $values]}]
    puts $channel [format "%-10s %7d %9.1f %9.1f %9.1f" $class [llength $values] \
      [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
  }
  close $channel
}

# Hold misses that the hold repair leaves, mended with delay buffers
#
# repair_timing -hold can stop with RSZ-0064 on endpoints whose setup slack
# is ample. On run 25's clock tree, with 100 passes, it stopped at -23.4 ps
# at the fast corner on the scan input of a flush merger input register
# (820.9 ps of setup slack at the slow corner), which already had three of
# its buffers, while it went on adding buffers elsewhere for 200 passes.
# Each endpoint still under the margin at any corner, whose setup slack is
# above hold_mend_setup_floor, gets one buffer of hold_mend_cell in front of
# its pin in each round, until none is left or hold_mend_rounds have run.
#
# Procedure arguments only, since the script is sourced into a stage's own
# variables. The caller gives the command that updates the parasitics after
# each round.
proc hold_mend {margin_ps setup_floor_ps cell rounds refresh} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set added 0
    set skipped 0
    # Collect the endpoints first: the path ends are not valid once a buffer
    # changes the timing graph, while the pins stay.
    set endpoints {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 \
                        -endpoint_path_count 1 -slack_max $margin_ps] {
      set pin [$path_end pin]
      if {[$pin is_top_level_port]} {
        incr skipped
        continue
      }
      lappend endpoints $pin
    }
    foreach pin $endpoints {
      set name [get_full_name $pin]
      set setup [get_property $pin slack_max]
      if {$setup eq "INF" || $setup < $setup_floor_ps} {
        incr skipped
        continue
      }
      # The database keeps the escaped bus brackets of flattened names
      set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [$pin instance]]]]
      if {$inst eq "NULL"} {
        error "hold mend: no instance for $name"
      }
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $cell -load_pins [list $pin] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name hold_mend -net_name hold_mend_net
      incr added
    }
    puts "hold mend: round $round, $added buffers added, $skipped endpoints under the margin left (port or setup slack under $setup_floor_ps ps)"
    incr total $added
    if {$added == 0} {
      break
    }
    eval $refresh
  }
  puts [format "hold mend: %d buffers in all; hold now %.1f ps" $total [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  return $total
}

# Hold buffers trimmed from failing setup paths
# The hold repair can leave more buffers on a path than its hold needs: on
# run 30's clock tree the record inputs reached the splitter through up to
# nine of them, with 112.9 ps of hold slack left at FF and -123.4 ps of
# setup at SS. Each hold buffer on a path that misses setup goes where the
# hold slack at its output, at every corner, exceeds the margin by
# buffer_delay_ps, the most that the buffer can delay at the fast corner.
# Passes repeat while buffers go.
proc hold_trim {margin_ps buffer_delay_ps passes refresh} {
  set total 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set candidates {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 \
                        -endpoint_path_count 1 -slack_max 0] {
      foreach pin [[$path_end path] pins] {
        set inst [$pin instance]
        if {$inst eq "NULL" || [$pin is_top_level_port]} {
          continue
        }
        set name [get_full_name $inst]
        if {[string match hold* $name] && [regexp {/Y$} [get_full_name $pin]] && $name ni $candidates} {
          lappend candidates $name
        }
      }
    }
    set removed 0
    foreach name $candidates {
      set output [get_pins -quiet $name/Y]
      if {$output eq ""} {
        continue
      }
      set hold [get_property $output slack_min]
      set setup [get_property $output slack_max]
      if {$hold eq "INF" || $hold < $margin_ps + $buffer_delay_ps || $setup >= 0} {
        continue
      }
      remove_buffers [list $name]
      incr removed
    }
    eval $refresh
    puts [format "hold trim: pass %d, %d of %d hold buffers on failing setup paths removed; setup %.1f ps, hold %.1f ps" \
      $pass $removed [llength $candidates] [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    incr total $removed
    if {$removed == 0} {
      break
    }
  }
  return $total
}

# Scan input hold in shift mode
# The functional constraints hold the scan inputs at 0, so no hold repair
# sees the paths from them, and run 28's top read -15.2 ps of hold in shift
# mode at SS from scan_in[3] to lane 0's scan input. Each endpoint of a scan
# input port under the margin at any corner in shift mode gets one buffer
# of cell in front of its pin in each round. The shift constraints are read
# over the functional ones and stay loaded, so the caller times nothing
# after this.
proc scan_input_hold_mend {margin_ps cell rounds refresh sdc_shift} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ports [get_ports -quiet scan_in*]
  if {[llength $ports] == 0} {
    return 0
  }
  unset_case_analysis $ports
  read_sdc $sdc_shift
  set_propagated_clock [all_clocks]
  eval $refresh
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set endpoints {}
    foreach path_end [find_timing_paths -path_delay min -from $ports -group_path_count 1000 \
                        -endpoint_path_count 1 -slack_max $margin_ps] {
      lappend endpoints [$path_end pin]
    }
    foreach pin $endpoints {
      set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [$pin instance]]]]
      if {$inst eq "NULL"} {
        error "scan input hold: no instance for [get_full_name $pin]"
      }
      set iterm [$inst findITerm [regsub {^.*/} [get_full_name $pin] {}]]
      if {$iterm eq "NULL"} {
        error "scan input hold: no database pin for [get_full_name $pin]"
      }
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell $cell -load_pins [list $pin] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name scan_hold -net_name scan_hold_net
    }
    puts "scan input hold: round $round, [llength $endpoints] buffers added"
    incr total [llength $endpoints]
    if {[llength $endpoints] == 0} {
      break
    }
    eval $refresh
  }
  set worst INF
  foreach path_end [find_timing_paths -path_delay min -from $ports -group_path_count 1] {
    set worst [format %.1f [sta::time_sta_ui [$path_end slack]]]
  }
  puts "scan input hold: $total buffers in all; worst shift hold from the scan inputs now $worst ps"
  return $total
}

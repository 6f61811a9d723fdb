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

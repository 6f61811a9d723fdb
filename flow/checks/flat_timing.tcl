# Flat timing of the top

source flow/scripts/kit.tcl
source flow/config/ieper_dec.tcl
sta::set_thread_count 4
suppress_msg 1212

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

proc fail {message} {
  puts "flat timing: FAIL, $message"
  exit 1
}

# Pick the mode and corner
set mode [setting MODE func]
set corner [setting CORNER slow]
set corner_names {slow SS fast FF typical TT}
if {![dict exists $corner_names $corner]} {
  fail "CORNER must be slow, fast or typical, not $corner"
}
if {$mode ni {func shift}} {
  fail "MODE must be func or shift, not $mode"
}
set kit_corner [dict get $corner_names $corner]
set sdc [setting SDC [expr {$mode eq "func" ? $sdc_func : $sdc_shift}]]
set ideal_clocks [setting IDEAL_CLOCKS 0]
set out [setting OUT build/own_checks/flat]
file mkdir $out
set report_name $out/${mode}_$kit_corner
puts "flat timing: mode $mode, corner $corner ($kit_corner)"

# Check the inputs
# The defaults are the layouts and extractions of the last sign-off run of
# each level.
set top_netlist [setting TOP_NETLIST build/signoff/ieper_dec/layout/final.v]
set lane_netlist [setting LANE_NETLIST build/signoff/dec_lane/layout/final.v]
set top_spef [setting TOP_SPEF build/signoff/ieper_dec/parasitics/$kit_corner.spef]
set lane_spef [setting LANE_SPEF build/signoff/dec_lane/parasitics/$kit_corner.spef]
set libraries [kit_liberty $kit_corner $flavours]
foreach macro $macros {
  lappend libraries [kit_macro_liberty $macro]
}
foreach path [list $top_netlist $lane_netlist $top_spef $lane_spef $sdc {*}$libraries] {
  if {![file exists $path]} {
    fail "$path does not exist"
  }
}
foreach {label path} [list "top netlist" $top_netlist "lane netlist" $lane_netlist "top parasitics" $top_spef "lane parasitics" $lane_spef constraints $sdc] {
  puts "flat timing: $label $path"
}

# Read the cells and macros of the corner
# The lane is read as its netlist, so its abstract views stay out.
foreach path $libraries {
  read_liberty $path
}

# Link the top with the lane netlist
read_verilog $lane_netlist
read_verilog $top_netlist
link_design $design
set lanes [lsort [lmap cell [get_cells -filter "ref_name == dec_lane" *] {get_full_name $cell}]]
if {[llength $lanes] != 4} {
  fail "expected 4 instances of dec_lane, found [llength $lanes] ($lanes)"
}
foreach lane $lanes {
  if {![get_property [get_cells $lane] is_hierarchical]} {
    fail "$lane is linked as a leaf cell, not as the lane netlist"
  }
}
puts "flat timing: linked $design with [llength $lanes] lanes ($lanes) as netlists"

# Read a SPEF under its own hierarchy divider
proc read_parasitics {path {instance ""}} {
  set channel [open $path]
  set divider /
  for {set line 0} {$line < 40 && [gets $channel text] >= 0} {incr line} {
    if {[regexp {^\*DIVIDER\s+(\S)} $text -> divider]} {
      break
    }
  }
  close $channel
  sta::set_path_divider $divider
  set scope {}
  if {$instance ne ""} {
    set scope [list -path $instance]
  }
  if {[catch {read_spef {*}$scope $path} message]} {
    fail "read_spef $path: $message"
  }
  sta::set_path_divider /
}

# Read the parasitics, the lane's once for every instance
# Each file is read exactly once, because a second read_spef -path adds to
# the networks that the first one made instead of replacing them.
read_parasitics $top_spef
foreach lane $lanes {
  read_parasitics $lane_spef $lane
}
puts "flat timing: parasitics read for the top and [llength $lanes] lanes"

# Read the constraints and stop on a name that matches nothing
# With the tree built, the SDC propagates the clocks and takes its port
# budgets from the mean arrival, which in flat timing includes the lanes'
# registers.
if {!$ideal_clocks} {
  set ::clock_tree_built 1
}
sta::redirect_string_begin
read_sdc $sdc
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
if {[regexp -line {^.*(not found|matches nothing).*$} $sdc_log unmatched]} {
  fail "$sdc: $unmatched"
}
if {$ideal_clocks} {
  puts "flat timing: IDEAL CLOCKS, for a netlist without a clock tree; not a sign-off figure"
} else {
  set_propagated_clock [all_clocks]
}

# Release scan_en in shift
# An ICG whose test enable is held at 1 passes no rising edge in OpenSTA, so
# every gated register, and with it most of each chain, would go untimed.
# With scan_en free the functional paths are timed at the shift period too,
# which only adds checks.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  puts "flat timing: case analysis on scan_en released, so that the clock gates pass the clock"
}

# Stop on a register without a clock
sta::redirect_string_begin
check_setup -verbose -no_clock
set clock_log [string trim [sta::redirect_string_end]]
if {$clock_log ne ""} {
  puts $clock_log
  fail "registers without a clock"
}

# Apply sign-off's derates
# The top SDC sets the 5% on cells and nets and 10% on its SRAMs. The lanes'
# register files have only a typical view too, so they take 10% here as they
# do in the lane's own constraints.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set typical_only [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $typical_only
set_timing_derate -cell_delay -late 1.10 $typical_only

# Check that every net with a load has parasitics
# A driver whose net reaches no load is left out (unused input bits).
proc has_load {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      return 1
    }
    set pin [sta::get_port_pin $port]
  }
  set connected [$pin connected_pin_iterator]
  set found 0
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      set found 1
      break
    }
  }
  $connected finish
  return $found
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set lines [split $annotation "\n"]
set parsed 0
foreach line $lines {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line]} {
    incr parsed
    continue
  }
  set name [string trim $line]
  if {$name ne "" && [has_load $name]} {
    lappend unannotated $name
  }
}
if {$parsed != 2} {
  fail "report_parasitic_annotation gave an unexpected report:\n$annotation"
}
puts "flat timing: [llength $unannotated] drivers with loads lack parasitics, fully or in part"
if {[llength $unannotated]} {
  set listing [open $report_name.unannotated.txt w]
  puts $listing [join $unannotated "\n"]
  close $listing
  fail "[llength $unannotated] nets with loads lack parasitics, such as [lrange $unannotated 0 4] (list in $report_name.unannotated.txt)"
}

# Group the lane ports
# The clock is timed through the paths it clocks, so it has no row.
set port_groups {
  ingress {ing_data ing_valid ing_sop ing_eop ing_offset ing_bytes ing_batch_end}
  credit {ing_credit}
  flush {fl_req fl_req_stream fl_req_batch_end fl_valid fl_half fl_stream fl_count fl_data}
  grant {fl_grant}
  schema {sch_we sch_index sch_entry}
  status {ctl_idle ctl_drained ctl_error}
  test {scan_en scan_in scan_out}
  reset {rst_n}
}
set port_group {}
dict for {group ports} $port_groups {
  foreach port $ports {
    dict set port_group $port $group
  }
}

# Find the loads behind each lane pin
# Every path to such a load passes the pin, so the worst slack at these loads
# is the worst slack through the pin. An input's loads are inside the lane, an
# output's outside it.
set boundary {}
set ungrouped {}
foreach lane $lanes {
  foreach pin [get_pins $lane/*] {
    set port [regsub {\[\d+\]$} [$pin port_name] {}]
    if {$port eq "clk"} {
      continue
    }
    if {![dict exists $port_group $port]} {
      lappend ungrouped $port
      continue
    }
    set inside [expr {[get_property $pin direction] eq "input"}]
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {![$other is_load] || !([$other is_leaf] || [$other is_top_level_port])} {
        continue
      }
      if {[string match $lane/* [get_full_name $other]] == $inside} {
        dict lappend boundary [list $lane [dict get $port_group $port]] $other
      }
    }
    $connected finish
  }
}
if {[llength $ungrouped]} {
  fail "lane ports in no group: [lsort -unique $ungrouped]"
}

# Time the design
puts "flat timing: timing [llength [get_cells -hierarchical *]] instances"
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "flat timing: worst setup %.1f ps, worst hold %.1f ps" $worst_setup $worst_hold]

# Collect the worst slack of a set of pins and the pins without one
proc worst {pins side} {
  set slack ""
  set untimed {}
  foreach pin $pins {
    set value [get_property $pin slack_$side]
    if {[string is double -strict $value] && abs($value) < 1e20} {
      set slack [expr {$slack eq "" ? $value : min($slack, $value)}]
    } else {
      lappend untimed [get_full_name $pin]
    }
  }
  return [list $slack $untimed]
}

# Sort the endpoints by instance
# In shift, the scan enable pins are left out, since scan_en is free and
# unconstrained there.
set endpoints {}
foreach pin [sta::endpoints] {
  if {$mode eq "shift" && [$pin port_name] eq "SE"} {
    continue
  }
  set name [get_full_name $pin]
  set scope top
  foreach lane $lanes {
    if {[string match $lane/* $name]} {
      set scope $lane
      break
    }
  }
  dict lappend endpoints $scope $pin
}

# Write the table
proc slack_text {value} {
  if {$value eq ""} {
    return [format %9s none]
  }
  return [format %9.1f $value]
}
set rows {}
lappend rows "Flat timing, mode $mode, corner $corner ($kit_corner), [expr {$ideal_clocks ? "ideal clocks" : "propagated clocks"}]"
lappend rows "Top $top_netlist, $top_spef"
lappend rows "Lane $lane_netlist, $lane_spef"
lappend rows "Worst slack in ps. A lane's inside row covers its endpoints, a port group the paths through its pins."
lappend rows "An untimed endpoint has no setup check on any path[expr {$mode eq "shift" ? ", scan enable pins left out" : ""}]."
lappend rows ""
lappend rows [format "%-9s %-8s %9s %9s %9s %9s" group check {*}$lanes]
set untimed_line [format "%-18s" "untimed endpoints"]
set untimed_names {}
foreach group [concat inside [dict keys $port_groups]] {
  foreach side {max min} check {setup hold} {
    set line [format "%-9s %-8s" $group $check]
    foreach lane $lanes {
      if {$group eq "inside"} {
        set pins [expr {[dict exists $endpoints $lane] ? [dict get $endpoints $lane] : {}}]
      } else {
        set pins [expr {[dict exists $boundary [list $lane $group]] ? [dict get $boundary [list $lane $group]] : {}}]
      }
      lassign [worst $pins $side] slack untimed
      append line " [slack_text $slack]"
      if {$group eq "inside" && $side eq "max"} {
        append untimed_line [format " %9d" [llength $untimed]]
        lappend untimed_names {*}$untimed
      }
    }
    lappend rows $line
  }
}
lappend rows $untimed_line
lappend rows ""
set top_pins [expr {[dict exists $endpoints top] ? [dict get $endpoints top] : {}}]
lassign [worst $top_pins max] top_setup top_untimed
lassign [worst $top_pins min] top_hold
lappend untimed_names {*}$top_untimed
lappend rows [format "Top outside the lanes: setup %s, hold %s, %d untimed endpoints" [string trim [slack_text $top_setup]] [string trim [slack_text $top_hold]] [llength $top_untimed]]
lappend rows [format "Whole design: setup %.1f, hold %.1f" $worst_setup $worst_hold]
set table [join $rows "\n"]
puts $table
set channel [open $report_name.txt w]
puts $channel $table
close $channel
set channel [open $report_name.untimed.txt w]
puts $channel [join $untimed_names "\n"]
close $channel

# Write the worst paths
sta::redirect_file_begin $report_name.paths.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1
sta::redirect_file_end
puts "flat timing: table in $report_name.txt, paths in $report_name.paths.txt, untimed endpoints in $report_name.untimed.txt"

# Report the outcome
if {$worst_setup < 0 || $worst_hold < 0} {
  fail [format "negative slack (setup %.1f ps, hold %.1f ps)" $worst_setup $worst_hold]
}
puts "flat timing: PASS"

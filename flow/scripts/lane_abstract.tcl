# Lane abstract views

source flow/scripts/kit.tcl
source flow/config/dec_lane.tcl
set source build/dec_lane/6_final.odb
if {[info exists ::env(LANE_VIEW_SOURCE)]} {
  set source $::env(LANE_VIEW_SOURCE)
}
set views build/lane_views
set_thread_count 4
file mkdir $views
read_db $source

# Write the LEF, or pick the corner
# VIEW is lef, SS, TT or FF. Each Liberty view needs a session of its own,
# because with several corners loaded every view takes the slow
# clock-to-output.
set view $::env(VIEW)
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/dec_lane.lef
  puts "lane abstract: $views/dec_lane.lef from $source"
  exit
}
if {$view ni {SS TT FF}} {
  error "lane abstract: VIEW must be lef, SS, TT or FF, not $view"
}

# Read one corner
foreach lib [kit_liberty $view $flavours] {
  read_liberty $lib
}
foreach macro $macros {
  read_liberty [kit_macro_liberty $macro]
}

# Read the lane constraints without drivers and derates
# write_timing_model would count the clock port's driving cell into every arc,
# and the top derates the lane's arcs as it does any cell's.
set channel [open $sdc_func]
set lines [split [read $channel] "\n"]
close $channel
set kept [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_timing_derate)\M}]
set sdc $views/dec_lane_model.sdc
set channel [open $sdc w]
puts $channel "# Written by flow/scripts/lane_abstract.tcl from $sdc_func, drivers and derates left out"
puts $channel [join $kept "\n"]
close $channel
set routed [file exists [file rootname $source].spef]
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
set tree_built [expr {[llength [$clock_net getITerms]] <= 16}]
set ::clock_tree_built $tree_built
read_sdc $sdc

# Build a clock tree in this session if the lane has none yet
# Without one, the model would carry the bare clock net, over a picofarad on
# the clock pin and an insertion delay of more than a period. The tree is not
# written back.
source $kit_rc
set_wire_rc -clock -layer M5
if {!$tree_built} {
  set primary [lindex $flavours 0]
  clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_$primary -buf_list BUFx8_ASAP7_75t_$primary -sink_clustering_enable
  puts "lane abstract: clock tree built in the session, the source has none"
}

# Time the lane on its extracted or estimated parasitics and write its model
set_propagated_clock [all_clocks]
if {$routed} {
  read_spef [file rootname $source].spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name dec_lane_$view -cell_name dec_lane $views/dec_lane_$view.lib
puts "lane abstract: $views/dec_lane_$view.lib from $source"

# SLVT share of cells

source flow/config/ieper_dec.tcl
set lane_odb [expr {[info exists ::env(LANE_ODB)] ? $::env(LANE_ODB) : "build/dec_lane/6_final.odb"}]
set top_odb [expr {[info exists ::env(TOP_ODB)] ? $::env(TOP_ODB) : "build/ieper_dec/6_final.odb"}]
set limit_pct [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : $slvt_limit_pct}]

proc fail {message} {
  puts "slvt share: FAIL, $message"
  exit 1
}

# Check both databases exist
foreach path [list $lane_odb $top_odb] {
  if {![file exists $path]} {
    fail "$path does not exist"
  }
}

# Count the standard cells of one database
# Fill, decap and tap cells (LEF classes CORE SPACER and CORE WELLTAP) carry
# no logic and are left out, and so would antenna diodes and end caps be.
# Tie cells count. Macros and the lanes are counted apart.
proc count_cells {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set counts {cells 0 slvt 0 excluded 0 lanes 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    if {[$master isBlock]} {
      if {$name eq "dec_lane"} {
        dict incr counts lanes
      }
      continue
    }
    if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type] || [regexp {^(DECAP|FILLER|TAPCELL)} $name]} {
      dict incr counts excluded
      continue
    }
    if {$type ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      fail "$path: [$inst getName] is a $name of class $type, which is neither counted nor excluded"
    }
    dict incr counts cells
    if {[string match *_ASAP7_75t_SL $name]} {
      dict incr counts slvt
    }
  }
  odb::dbDatabase_destroy $db
  if {[dict get $counts cells] == 0} {
    fail "$path holds no standard cells"
  }
  puts [format "slvt share: %s, %d cells, %d SLVT, %d fill, decap and tap cells left out" \
    $path [dict get $counts cells] [dict get $counts slvt] [dict get $counts excluded]]
  return $counts
}
set lane [count_cells $lane_odb]
set top [count_cells $top_odb]

# Check the lane count
set lanes [dict get $top lanes]
if {$lanes != 4} {
  fail "$top_odb holds $lanes instances of dec_lane, not 4"
}

# Compute the share per level and in total
set rows [list \
  lane [dict get $lane slvt] [dict get $lane cells] \
  "top without lanes" [dict get $top slvt] [dict get $top cells] \
  "total, $lanes lanes and top" [expr {$lanes * [dict get $lane slvt] + [dict get $top slvt]}] [expr {$lanes * [dict get $lane cells] + [dict get $top cells]}]]
puts [format "%-28s %9s %9s %8s" level slvt cells share]
set over {}
foreach {level slvt cells} $rows {
  set share [expr {100.0 * $slvt / $cells}]
  puts [format "%-28s %9d %9d %7.2f%%" $level $slvt $cells $share]
  if {$share > $limit_pct} {
    lappend over [format "%s %.2f%%" $level $share]
  }
}

# Report the outcome
if {[llength $over]} {
  fail "SLVT above $limit_pct% of cells: [join $over {, }]"
}
puts "slvt share: PASS, every level and the total at or below $limit_pct%"

# Port budget references

# Keep the registers that the port budgets count from
# Each budget holds one register's clock pin as its reference, and OpenSTA
# fails later, with unrelated Tcl errors, if setup repair swaps that register.
# The registers are kept through setup repair and released for hold repair,
# which only adds buffers and must reach their data pins.
proc keep_references {keep} {
  if {![array exists ::clock_arrival::chosen]} {
    return
  }
  foreach key [array names ::clock_arrival::chosen] {
    set cells [get_cells -of_objects $::clock_arrival::chosen($key)]
    if {$keep} {
      set_dont_touch $cells
    } else {
      unset_dont_touch $cells
    }
  }
}
keep_references 1

# Port budget references

# Keep the registers that the port budgets count from
# Each budget holds one register's clock pin as its reference, and OpenSTA
# fails later, with unrelated Tcl errors, if repair swaps that register. The
# registers are kept as they are.
if {[array exists ::clock_arrival::chosen]} {
  foreach key [array names ::clock_arrival::chosen] {
    set_dont_touch [get_cells -of_objects $::clock_arrival::chosen($key)]
    puts "keep references: [lindex [split $key ,] 1]"
  }
}

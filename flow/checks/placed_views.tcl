# Placed netlist and parasitics

source flow/scripts/kit.tcl
source flow/config/$::env(LEVEL).tcl
set source $::env(SOURCE_ODB)
set out $::env(OUT)
set_thread_count 4
suppress_message STA 1212
file mkdir $out

# Read the placed design and the slow corner
puts "placed views: reading $source"
read_db $source
foreach lib [kit_liberty SS $flavours] {
  read_liberty $lib
}
foreach macro $macros {
  read_liberty [kit_macro_liberty $macro]
}
if {[info exists block_liberty]} {
  read_liberty [dict get $block_liberty SS]
}
read_sdc $sdc_func

# Write the netlist
write_verilog $out/$design.v
puts "placed views: wrote $out/$design.v"

# Estimate and write the parasitics
# The wire models are those of placement, clock wires on M5. The estimate has
# one set of layer values for every corner, so one file serves them all.
# Clocks are propagated first, because the estimate leaves out the nets of an
# ideal clock.
set_propagated_clock [all_clocks]
source $kit_rc
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $out/$design.spef
puts "placed views: wrote $out/$design.spef"

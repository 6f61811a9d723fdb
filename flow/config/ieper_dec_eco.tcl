# Top timing ECO settings
# One round: the top's ECO repairs the detailed routes of the global-route
# stage, which itself does not repair (see the route settings).
set eco_rounds 1

# Repair that keeps the routes
# The top's strip is routed densely. A full repair on run 17's routes
# (repair_design, setup and hold repair with buffering: 758 cells added,
# 1,773 nets changed) left detailed routing stuck at 5,159 violations from
# its 5th to its 64th iteration, all in the strip below the lanes. So the
# setup repair only swaps cells for faster ones of the same footprint (on
# run 17's routes: -87.1 ps to -31.4 ps with 331 cells resized and no cell
# added), and moves no buffers: buffer removal crashed (signal 11 in
# UnbufferMove) on these routes' global route trees.
set eco_setup_options {-match_cell_footprint -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal}
# repair_design added 288 buffers in 394 nets on run 17's routes and is left
# out; the slew misses that it would repair stay open.
set eco_repair_design 0
# Hold is repaired with buffers at a 2 ps margin: at 5 ps, 445 buffers on
# run 17's routes (398 endpoints under the margin, 93 under zero at FF).
set eco_hold_margin 2
# Cells swapped to a master of their own width stay in place, and new cells
# are legalized without the placement padding.
set eco_keep_same_width 1
set eco_place_padding 0

# Clock tree ECO
# Register and gate clock pins more than 60 um from their tree buffer (20 on
# run 17's routes, up to 90.7 um; the tree builder's clusters are 30 um
# across) move to the nearest leaf of the same root with fewer than 24 loads.
set eco_clock_sink_max_um 60
set eco_clock_leaf_max_sinks 24

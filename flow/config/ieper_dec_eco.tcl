# Top timing ECO settings
# Three rounds, as in the lane. Round 1 repairs setup, hold, slew and
# capacitance on the extracted routes and routes every signal net again in
# detail on its global route. Round 2 swaps threshold voltages alone at a
# 2 ps margin, so that its figures are those of the extracted layout.
# Round 3 repairs hold alone and routes only the changed nets.
# Round 2 of run 28, which repaired hold and slew and routed only its 2,177
# changed nets, read -185.6 ps after extraction against -39.4 ps on its
# global routes: the changed nets were routed around the wires already in
# place, and hold buffers sat on the write data trunk to lane 3's ingress
# buffer. With every signal net routed again, the lane's round 1 of run 29
# converged where its changed-net routing had stuck at 107 violations.
set eco_rounds 3
set eco_reroute {wires none changed}
set eco_setup_margins {5 2 0}
set eco_setup_repair {1 1 0}
# Threads for every round; the detailed routing is most of the time.
# Run 21's swaps ran at 4 threads.
set eco_threads 14

# Cells swapped to a master of their own width stay in place in round 2.
set eco_keep_same_width 1

# Far clock sinks are moved after the clock tree (see the route settings),
# so the ECO rounds move none.

# repair_design keeps a slew and capacitance margin against
# sign-off's own extraction, as in the lane, where a net that the stage's
# repair passed read 0.358 ns at sign-off (0.32 ns allowed, run 26).
set eco_repair_design_options {-slew_margin 20 -cap_margin 10}

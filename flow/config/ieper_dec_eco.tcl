# Top timing ECO settings
# Two rounds on the detailed routes of the route stage, since the global
# route stage does not repair (see the route settings): threshold voltage
# swaps for setup, then hold and slew repair with only the changed nets
# routed again.
# Round 2's hold and slew repair, timed at -39.4 ps setup on its global
# routes, read -185.6 ps after detailed routing (run 28): its repair_design
# with margins put 665 buffers in 740 nets, and long nets to lane 3's input
# buffer memory were routed with 27 to 31 fF on BUFx2 drivers (slew up to
# 268 ps at SS). A third round that repaired in full on those extracted
# routes (356 buffers in 536 nets, 309 cells resized, 78 hold buffers,
# 1,024 nets changed; +0.2 ps on its global routes) stopped with DRT-1231 on
# a splitter scan input, and its retry stayed at 436 violations, so the
# stage keeps two rounds.
set eco_rounds 2

# Repair by threshold voltage swaps alone
# The round swaps cells to another threshold voltage of the same layout and
# routes nothing, so its figures are those of the extracted routes. On run
# 17's routes it swapped 396 cells and took setup at SS from -87.1 ps to
# -33.6 ps, TNS from -6.45 ns to -0.093 ns, with hold unchanged (run 21).
# The two ways of routing a repair fared worse there. With only the changed
# nets to route, the detailed router reworks the routed nets of each region
# that it visits and stops with DRT-1231 (no access point) at scan enable
# pins of flops that the repair did not touch; the stage's retry then starts
# over on the partial routes that the stopped attempt left. After a full
# repair (758 cells added, 1,773 nets changed) it stopped twice so and then
# stuck at 5,159 violations from its 5th to its 64th iteration; after a
# repair that kept footprints and added 202 cells (498 nets changed) it
# stopped twice so, and its third attempt had 3,873 violations at 30% of its
# first iteration when it was stopped by hand (run 19's record). Routed again
# whole at 14 threads, the block had 0 violations in 1 h 29 min but read
# -191.3 ps after extraction (run 19): the whole-block global route of this
# stage puts less wire on M6 and M7 than the route stage's does. Hold and
# slew misses need added cells, which round 2 adds.
# Round 2 repairs hold, slew and capacitance and leaves setup alone: run 17
# read -12.0 ps of hold at FF after extraction, which swaps cannot mend. Its
# few buffers are routed alone; the stage's retry on DRT-1231 destroys the
# named nets' wires and routes again. The large repairs above were the ones
# whose partial routes did not converge.
set eco_reroute {none changed}
set eco_setup_margins {0}
set eco_setup_repair {0}
# Threads for both rounds; round 2's detailed routing is most of the time.
# Run 21's swaps ran at 4 threads.
set eco_threads 14

# Cells swapped to a master of their own width stay in place in round 2.
set eco_keep_same_width 1

# Far clock sinks are moved after the clock tree (see the route settings),
# so the ECO rounds move none.

# repair_design in round 2 keeps a slew and capacitance margin against
# sign-off's own extraction, as in the lane, where a net that the stage's
# repair passed read 0.358 ns at sign-off (0.32 ns allowed, run 26).
set eco_repair_design_options {-slew_margin 20 -cap_margin 10}

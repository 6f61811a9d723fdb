# Top timing ECO settings
# One round: the top's ECO repairs the detailed routes of the global-route
# stage, which itself does not repair (see the route settings).
set eco_rounds 1

# Routing after repair
# Every net is routed again after the repair. With only the changed nets to
# route, the detailed router reworks the routed nets of each region that it
# visits and stops with DRT-1231 at pins of nets that had wires when it
# computed its pin access (scan enable pins of untouched flops, on run 17's
# routes): the stage's retry then starts over on the partial routes that the
# stopped attempt left. After a full repair (758 cells added, 1,773 nets
# changed) it stopped twice so and then stuck at 5,159 violations from its
# 5th to its 64th iteration; after a repair that kept footprints and added
# 202 cells (498 nets changed) it stopped three times in its first
# iteration, with 3,873 violations left behind. The route stage routes the
# whole block with 0 violations in 2 h 29 min at 8 threads (run 17); this
# stage routes at 14, a count of its own, so that its results repeat.
set eco_reroute all
set eco_threads 14

# Repair
# Since every net is routed again, the repair is the full one of the stage
# (repair_design, setup repair with buffering, hold at the level's margin).
# Cells swapped to a master of their own width stay in place.
set eco_keep_same_width 1

# Clock tree ECO
# Register and gate clock pins more than 60 um from their tree buffer (19 on
# run 17's routes, up to 90.7 um; the tree builder's clusters are 30 um
# across) move to the nearest leaf of the same root with fewer than 24
# loads: among them the two output bank gate clones that hung behind a chain
# of long-wire buffers at 778 ps (port register mean 649 ps, 47.2 ps
# allowed), and flush merger registers at 72.7 ps clock pin slew.
set eco_clock_sink_max_um 60
set eco_clock_leaf_max_sinks 24

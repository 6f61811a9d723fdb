# Top timing ECO settings
# One round: the top's ECO repairs the detailed routes of the global-route
# stage, which itself does not repair (see the route settings).
set eco_rounds 1

# Routing after repair
# Every net is routed again after the repair. With only the changed nets to
# route, the detailed router reworks the routed nets of each region that it
# visits and stops with DRT-1231 (no access point) at scan enable pins of
# flops that the repair did not touch, on run 17's routes; the stage's retry
# then starts over on the partial routes that the stopped attempt left. After a full repair (758 cells added, 1,773 nets
# changed) it stopped twice so and then stuck at 5,159 violations from its
# 5th to its 64th iteration; after a repair that kept footprints and added
# 202 cells (498 nets changed) it stopped twice so, and its third attempt
# had 3,873 violations at 30% of its first iteration when it was stopped by
# hand (run 19's record). Routed again whole at 14 threads (a count of its
# own, so that its results repeat), the block has 0 violations in 1 h 29 min,
# but reads -191.3 ps after extraction against -87.1 ps on the routes before
# the repair (run 19): the whole-block global route of this stage puts less
# wire on M6 and M7 than the route stage's does.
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

# Lane timing ECO rounds

# Round 1 repairs the routed layout in full (setup, hold, slew) and routes
# the changed nets again; it ended at -5.6 ps after extraction in run 15, on
# the row gate's enable (16 endpoints).
# Round 2 repairs setup by threshold voltage swaps alone, so that no wire
# changes and its figures are those of the extracted layout. A second round
# that routed again (10 ps margin) stopped with RSZ-0074 in run 18, and one
# that repaired to +10.0 ps read -23.4 ps after its new routes (run 20). On
# run 15's layout, swaps of 4 cells gave +0.1 ps at no margin. Round 2 asks
# for 2 ps, so that rounding between this stage's timer and sign-off's
# cannot leave a miss of a fraction of a picosecond.
# Round 3 repairs hold alone on the extracted routes of round 2 and routes
# the changed nets again: round 1's repair to +10.0 ps on its global routes
# read -2.6 ps at FF after routing, at register file write ports whose clock
# buffer drives 50 fF (run 29).
set eco_rounds 3
# Round 1 routes every net again in detail on its global routes: with only
# the changed nets to route (658 after the memory clock buffers and the
# repair_design margins below), run 29's round 1 stopped with DRT-1231 on a
# scan enable pin and its retry stayed at 107 violations from its 5th to its
# 64th iteration. Run 26's round 1, with 531 changed nets, had routed clean.
set eco_reroute {wires none changed}
set eco_setup_margins {0 2 0}
set eco_setup_repair {1 1 0}

# Memory clock pins get tree buffers of their own in round 1
# (memory_clock.tcl): on run 26's lane a register leaf that also drove a
# register file's clock pins left 61 clock pins over sign-off's slew limit
# at TT (93.9 ps, 60 ps allowed).
# A BUFx4 clocked them too late (see the route settings).
set eco_memory_clock_cell BUFx12_ASAP7_75t_L

# repair_design keeps a slew and capacitance margin against sign-off's own
# extraction: on run 26's lane one BUFx24 drove the test enables of 60 clock
# gate clones of the boundary finder, which the stage's repair passed and
# sign-off read at 0.358 ns (0.32 ns allowed) at 12 of them.
set eco_repair_design_options {-slew_margin 20 -cap_margin 10}

# Threads for every round, pinned as for the route stage; round 1 routes
# every signal net again.
set eco_threads 14

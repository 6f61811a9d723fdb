# Lane timing ECO rounds
# Round 1 repairs at no margin; round 2 repairs what round 1's own detailed
# routes moved, with the setup margin that eco.tcl gives it. Run 15 ended
# round 1 at -5.6 ps at SS after extraction (+0.2 ps on its global routes).
set eco_rounds 2

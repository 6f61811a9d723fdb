# Lane timing ECO rounds
# One round. A second (10 ps setup margin, for the -5.6 ps that round 1 left
# after extraction in run 15) stopped in its repair with RSZ-0074 in run 18,
# so the lane's ECO stays at one round until that is solved.
set eco_rounds 1

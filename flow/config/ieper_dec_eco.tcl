# Top timing ECO rounds
# One round: the top's ECO repairs the detailed routes of the global-route
# stage, which itself does not repair (see the route settings).
set eco_rounds 1

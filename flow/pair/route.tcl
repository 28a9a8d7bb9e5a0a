# ROUTING
# Only the strip's nets need wires: the outer pins cover the blocks' pins, and
# the blocks' seam pins touch.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -verbose
detailed_route -output_drc $::env(REPORTS)/route_drc.rpt -verbose 1

# FILL
filler_placement $::env(FILL_CELLS)
global_connect

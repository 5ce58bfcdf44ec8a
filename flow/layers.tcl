# GLOBAL ROUTING CAPACITY
# Sourced by every session that routes globally (congestion.tcl, global_route.tcl, route_session.tcl, eco.tcl),
# so that the repair stages and the ECO plan their routes against the same capacity as the global route.
# Up to r15 every layer kept 75% of its tracks (an adjustment of 0.25). The global route then used 53% of M2's
# and 68% of M3's remaining capacity against 29 to 36% of M6 and M7 (r13, 640 overflow), and the detailed router
# could not realize those lower-layer routes in the packer's squares: its first pass left 141,529 violations and
# its fourth 25,501, nearly all on M2 to M4 (end-of-line keep-outs, shorts, spacing), including squares whose
# cells fill only 22% of the free area (runs/r15-eco-threshold-swaps.rst). The lower layers also carry every
# cell pin's access, which the global router does not count. Their capacity is therefore cut further, so that
# the global route lifts wire onto M4 to M7.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5 0.15
# M6 and M7 keep every track: the global route's overflow sat on them, over the east replay SRAM's eastern part,
# where only M6 runs horizontally above the macro and the PHY stage's nets cross it (r26: 145 on M6 and 200 on
# M7 of 424; r29: 453). On r29's tree an adjustment of 0 on M6 and M7 left no overflow, with M6 at 26% and M7 at
# 14% of their capacity used, and also with the trunk rule on (flow/trunk_rule.tcl).
set_global_routing_layer_adjustment M6-M7 0.0

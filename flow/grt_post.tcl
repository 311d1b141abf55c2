# HOLD REPAIR
# The stage's own hold repair on route-4 stalled for 1,150 iterations on one scan hop (RSZ-0064) and left it at -3 ps.
# A hold-only pass on the rerouted database fixed it and four others with six buffers, so one follows here. It guards
# setup at zero rather than at the stage's setup margin, which held the repair after the tree back on a few hops.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -verbose

# SLEW AFTER THE REPAIRS
# The stage's repair_design runs before its timing repair, and the repairs after it can leave a slew over the limit:
# route-8 ended its global route with one, 325.0 ps at SS against 320 ps at a scan input of cache A's D stage, at the
# end of a 56 um wire from a BUFx6f. So the design rules are repaired once more on the rerouted estimate, with the
# stage's slew margin, and hold after that, since a rebuffered net can get faster.
repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -min
report_worst_slack -max

# HOLD REPAIR
# The stage's own hold repair on route-4 stalled for 1,150 iterations on one scan hop (RSZ-0064) and left it at -3 ps.
# A hold-only pass on the rerouted database fixed it and four others with six buffers, so one follows here. It guards
# setup at zero rather than at the stage's setup margin, which held the repair after the tree back on a few hops.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -min
report_worst_slack -max

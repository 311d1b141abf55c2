# LAYER ADJUSTMENT
# Global routing of route-1 overflowed in horizontal congestion beside the M5 supply straps near the pins of the bottom
# edge, where each strap's via stacks take M2 and M4 tracks, while the layers' mean usage stayed near 30%.
# The horizontal layers keep 15% of their tracks in reserve instead of the platform's 25%.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.15

# TIMING REPAIR MARGINS
# The stock stage repairs to SETUP_SLACK_MARGIN and HOLD_SLACK_MARGIN, which are set here so that the floorplan and
# clock-tree stages keep their own.
set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_MARGIN)

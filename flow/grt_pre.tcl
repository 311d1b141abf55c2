# LAYER ADJUSTMENT
# Global routing of route-1 overflowed in horizontal congestion beside the M5 supply straps near the pins of the bottom
# edge, where each strap's via stacks take M2 and M4 tracks, while the layers' mean usage stayed near 30%.
# The horizontal layers keep 15% of their tracks in reserve instead of the platform's 25%.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.15

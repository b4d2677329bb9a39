# The supply straps on M6 and M7 already take a tenth of their tracks, which global routing
# counts as blocked. The platform's 25% reserve for detailed routing is cut to 15% on these two
# layers, so that the straps' share is not held back twice.
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15

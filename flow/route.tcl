# LAYER ADJUSTMENTS
# Pin access crowds Metal2 and Metal3, and the detailed router spends most of
# its time there, so global routing leaves them more room than the layers
# above.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

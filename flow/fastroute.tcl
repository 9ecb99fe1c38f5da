# Signals and clock nets route on Metal2 to Metal5. The clock trunk's spine
# on TopMetal1 and its Metal5 leg are guided by flow/trunk_guides.tcl.
set_global_routing_layer_adjustment Metal2-Metal5 0.3
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

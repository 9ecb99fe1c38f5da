# The detailed router is given TopMetal1 as its top layer here, for the guides
# of the clock trunk's spine (flow/trunk_guides.tcl). Every other net has
# guides on Metal5 and below, and scripts/layers_pins.tcl fails on any signal
# wire above Metal5.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

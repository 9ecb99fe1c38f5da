# The platform's layer values, plus TopMetal1, which carries the clock trunk
# and which the platform leaves out. Its values follow the kit's technology
# LEF: 0.021 ohm a square at the 1.64 um width, and 5.64e-6 pF/um2 of area
# and 5.08e-5 pF/um of edge capacitance on each side.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer TopMetal1 -resistance [expr {0.021 / 1.64 / 1000.0}] \
  -capacitance [expr {5.64e-6 * 1.64 + 2 * 5.08e-5}]

# Clock nets above the leaves route on Metal5 and TopMetal1 (flow/fastroute.tcl)
# and the leaf nets are short, so placement-based estimates of the clock tree
# use Metal5 rather than the platform's clock wire, which is close to Metal2.
set_wire_rc -clock -layer Metal5

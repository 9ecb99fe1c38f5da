# TM2.bR as the rule reads: TopMetal2 lines at least 5 um apart where one of
# them is wider than 5 um and they run side by side for more than 50 um. The
# kit deck writes it as a separation from the layer's own wide part, which in
# KLayout 0.30 reports no pair between two such lines.
source($input, $topcell)
report("TopMetal2 space beside wide lines", $report)
deep

topmetal2 = polygons(134, 0)
wide = topmetal2.sized(-2.5.um).sized(2.5.um)

# A gap under 5 um with a run over 50 um counts when it touches a wide part.
gaps = topmetal2.space(5.0.um, projection_limits(50.001.um, nil), euclidian)
gaps.polygons.sized(0.005.um).interacting(wide).output("TM2.bR", "Min. space beside a TopMetal2 line wider than 5.0 um, over a run of more than 50.0 um: 5.0 um")

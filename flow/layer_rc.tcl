# Wire parasitics fitted to the kit's extraction rules on this block's routed
# layout (least squares over 4,000 nets), with sign-off's capacitance spread
# of 12% either way at the slow and fast corners. The platform's figures put
# part of the via resistance into the layers and give Metal5 half its
# capacitance, which let global-route repair leave long Metal5 nets over the
# slew limit.
foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach {layer capacitance} {Metal2 1.38e-4 Metal3 1.53e-4 Metal4 1.31e-4 Metal5 1.83e-4} {
    set_layer_rc -corner $corner -layer $layer -resistance 0.44e-3 -capacitance [expr {$scale * $capacitance}]
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -corner $corner -via $via -resistance 20e-3
  }
  set_layer_rc -corner $corner -via TopVia1 -resistance 4e-3
  set_layer_rc -corner $corner -via TopVia2 -resistance 2.2e-3

  # placement estimates with the vias; the clock's from its Metal4 and Metal5 trunks
  set_wire_rc -corner $corner -signal -resistance 1.94e-3 -capacitance [expr {$scale * 1.60e-4}]
  set_wire_rc -corner $corner -clock -resistance 1.07e-3 -capacitance [expr {$scale * 1.14e-4}]
}

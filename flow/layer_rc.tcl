# Wire parasitics fitted to the kit's extraction rules on this block's routed
# layout (least squares over 4,000 nets). The platform's figures put a third
# of the via resistance into the layers and give Metal5 half its capacitance,
# which let global-route repair leave long Metal5 nets over the slew limit.
set_layer_rc -layer Metal2 -resistance 0.44e-3 -capacitance 1.38e-4
set_layer_rc -layer Metal3 -resistance 0.44e-3 -capacitance 1.53e-4
set_layer_rc -layer Metal4 -resistance 0.44e-3 -capacitance 1.31e-4
set_layer_rc -layer Metal5 -resistance 0.44e-3 -capacitance 1.83e-4
foreach via {Via1 Via2 Via3 Via4} {
  set_layer_rc -via $via -resistance 20e-3
}
set_layer_rc -via TopVia1 -resistance 4e-3
set_layer_rc -via TopVia2 -resistance 2.2e-3

# placement estimates with the vias, the clock from its Metal4 and Metal5 trunks
set_wire_rc -signal -resistance 1.94e-3 -capacitance 1.60e-4
set_wire_rc -clock -resistance 1.07e-3 -capacitance 1.14e-4

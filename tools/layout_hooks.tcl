# Steps of the layout scripts that the router does with commands of its own. Another tool set
# gives these procs in a file of its own, named by LAYOUT_HOOKS.

# routing layers of single nets, here the core_clk trunk
proc keep_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# markers left after detailed routing, mended; returns the count that remains
proc mend_routing {} {
  return [finish_route]
}

# Timing and limits repaired on extracted wires, in rounds of repair, routing and extraction.
# Hold is padded only at ends under the margin, since the repair otherwise keeps slack in hand at
# every end that meets it.
proc repair_extracted_timing {setup_margin hold_margin rules bottom_layer top_layer} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -hold_args [list -hold_missed_only] \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}

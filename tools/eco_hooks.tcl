# Steps of the ECO stage that the router does with commands of its own

# Timing and limits repaired on extracted wires, as in the release's stages, but with area weighed
# lightly against slack and every round that gains kept, since the change is a few hundred cells
# whose area counts for little.
proc repair_eco_timing {setup_margin hold_margin rules bottom_layer top_layer} {
  set_opt_config -area_per_period 30
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -all_gains -rounds 6 \
    -hold_args [list -hold_missed_only] \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}

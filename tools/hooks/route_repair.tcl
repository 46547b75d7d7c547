# repair on extracted wires, which laypnr does in one command that routes and
# extracts again after each round and takes back a round that loses
# the rounds extract with the kit's maximum rules, as sign-off's slow corner does, so the
# cuts get the kit's resistance, which the rules files lack
foreach {layer ohms} $::env(ROUTE_CUT_RESISTANCE) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
# the trees evened out first, on the routed wires, since routing lengthens some
# branches more than others; each round reroutes and extracts what it changed and is
# taken back if it loses
repair_clock_tree -max_skew $::env(CTS_MAX_SKEW) -rounds $::env(ROUTED_CLOCK_ROUNDS) \
  -extract_args [list -ext_model_file $::env(ROUTE_RCX_RULES)] \
  -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
repair_routed_timing -rounds $::env(ROUTED_REPAIR_ROUNDS) \
  -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $::env(ROUTE_RCX_RULES)] \
  -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]

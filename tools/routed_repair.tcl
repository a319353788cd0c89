# the router's own repair loop on extracted parasitics: it repairs, routes and extracts again in rounds,
# and takes back a round that made things worse
set_extraction_rules_file $platform/rcx_patterns.rules
repair_routed_timing -rounds $eco(rounds) -setup_margin $eco(setup_margin) -hold_margin $eco(hold_margin) \
  -route_args [list -droute_end_iter $route(end_iteration)]

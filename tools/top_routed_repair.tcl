# Hold at the edge ports misses by a few ps once the routed top is extracted, after the repair at
# global route met it with a 10 ps margin. laypnr repairs, routes and extracts again here.
repair_routed_timing -hold_margin 3 -setup_margin 5 -extract_args [list -ext_model_file $::env(RCX_RULES)]

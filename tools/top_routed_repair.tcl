# Hold at the edge ports misses by a few ps once the routed top is extracted, after the repair at
# global route met it with a 10 ps margin. laypnr repairs, routes and extracts again here. The setup
# margin of 20 ps covers the 7 ps by which flat timing across the hierarchy reads the top's worst path
# (scan_in into an axil_clk chain through hold buffers) below the top alone, plus the 7.6 ps that
# flat setup held in release 1.0.
repair_routed_timing -hold_margin 3 -setup_margin 20 -extract_args [list -ext_model_file $::env(RCX_RULES)]

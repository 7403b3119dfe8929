# Hold inside the partition falls from the 10 ps margin of global route to about 3 ps once the
# routed layout is extracted, and flat timing reads it a few ps worse again. laypnr repairs,
# routes and extracts again here, keeping 8 ps of hold in hand.
repair_routed_timing -hold_margin 8 -setup_margin 5 -extract_args [list -ext_model_file $::env(RCX_RULES)]

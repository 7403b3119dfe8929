# Timing repair of the routed top, on extracted parasitics, by the router's own step
if {[info exists ::env(TOP_ROUTED_REPAIR)]} {
  source $::env(TOP_ROUTED_REPAIR)
}

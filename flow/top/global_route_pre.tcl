# Settings of the router for the repair at global route
if {[info exists ::env(TOP_ROUTER_SETTINGS)]} {
  source $::env(TOP_ROUTER_SETTINGS)
}

# Timing repair of the routed partition, on extracted parasitics, by the router's own step
if {[info exists ::env(PARTITION_ROUTED_REPAIR)]} {
  source $::env(PARTITION_ROUTED_REPAIR)
}

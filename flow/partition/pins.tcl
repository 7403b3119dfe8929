# Signal pins, all on the south edge, which faces the spine

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set ::die_width [expr {double([[$block getDieArea] dx]) / $micron}]

proc south_span {from to} {
  global die_width
  format "bottom:%.2f-%.2f" [expr {$from * $die_width}] [expr {$to * $die_width}]
}

# Requests, write-backs and the kick limit feed the intake and the way compare in the west and
# middle. Clock, reset and scan come next, so the clock root sits near the middle of the tree.
# Responses and status leave from the east.
set_io_pin_constraint -region [south_span 0.03 0.55] \
  -pin_names [get_ports {req_* wb_* cfg_kick_limit*}]
set_io_pin_constraint -region [south_span 0.55 0.70] \
  -pin_names [get_ports {clk rst_n scan_en scan_in* scan_out*}]
set_io_pin_constraint -region [south_span 0.70 0.95] \
  -pin_names [get_ports {rsp_* stat_*}]

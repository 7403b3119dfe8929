# Functional ECO of the routed partition: laypnr's update_netlist brings the logic of the new
# netlist into the layout, and follow_edits places and routes what changed
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
set block [ord::get_db_block]

# Every placed cell but the fill is held where it stands. Fill makes room for new cells and is
# put back at the end.
set before [dict create]
set held {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  dict set before [$inst getName] [list [$master getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held [$inst getName]
  }
}

# new logic, then placement and routing of what changed
follow_edits
set changed_nets [update_netlist $::env(ECO_NETLIST)]
set result [follow_edits -detailed -extract_args [list -ext_model_file $::env(RCX_RULES)]]

foreach name $held {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# what the ECO changed, against the start
set report [open $::env(ECO_REPORT) w]
puts $report "nets with other pins: $changed_nets"
puts $report "placement and routing of the edit: $result"
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set name [$inst getName]
  set here [list [$master getName] [$inst getLocation]]
  if {![dict exists $before $name]} {
    lappend added "$name $here"
    continue
  }
  lassign [dict get $before $name] old_master old_location
  if {$old_master ne [$master getName]} {
    lappend resized "$name $old_master -> [$master getName]"
  }
  if {$old_location ne [$inst getLocation]} {
    lappend moved "$name $old_location -> [$inst getLocation]"
  }
  dict unset before $name
}
foreach {label items} [list added $added removed [dict keys $before] resized $resized moved $moved] {
  puts $report "cells $label: [llength $items]"
  foreach item $items {
    puts $report "  $item"
  }
}

close $report

# timing of the patched layout, on extracted parasitics
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max
report_worst_slack -min

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc

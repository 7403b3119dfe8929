# Spare-cell ECO on a routed layout: the planned clusters go into sites that fill and decap cells
# held, their inputs are tied off, only the tie nets are routed, and the rows are filled again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SPARE_START_ODB) $::env(SPARE_START_SDC)
set block [ord::get_db_block]
follow_edits

proc read_rows {path} {
  set handle [open $path]
  set header [split [gets $handle] ,]
  set rows {}
  while {[gets $handle line] >= 0} {
    set row {}
    foreach key $header value [split $line ,] {
      dict set row $key $value
    }
    lappend rows $row
  }
  close $handle
  return $rows
}

# every placed cell of the start is held
set held {}
set spacers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lassign [$inst getLocation] x y
    dict lappend spacers $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}

# spares and tie cells in the fill's sites
set db [ord::get_db]
set removed 0
set spares {}
foreach row [read_rows $::env(SPARE_CELLS)] {
  set master [$db findMaster [dict get $row cell]]
  if {$master eq "NULL"} {
    error "spare cell [dict get $row cell] is in no library"
  }
  set x [dict get $row x_dbu]
  set y [dict get $row y_dbu]
  set right [expr {$x + [$master getWidth]}]
  if {![dict exists $spacers $y]} {
    error "[dict get $row instance]: no fill in the row at $y"
  }
  set kept {}
  foreach spacer [dict get $spacers $y] {
    lassign $spacer left end inst
    if {$left < $right && $end > $x} {
      odb::dbInst_destroy $inst
      incr removed
    } else {
      lappend kept $spacer
    }
  }
  dict set spacers $y $kept
  set inst [odb::dbInst_create $block $master [dict get $row instance]]
  $inst setOrient [dict get {N R0 S R180 FN MY FS MX} [dict get $row orient]]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend spares $inst
}

# tie nets
set tie_nets {}
foreach row [read_rows $::env(SPARE_TIES)] {
  set name [dict get $row net]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    foreach pin [[$block findInst [dict get $row tie]] getITerms] {
      if {[$pin getSigType] eq "SIGNAL" && [$pin isOutputSignal]} {
        $pin connect $net
      }
    }
    lappend tie_nets $name
  }
  set load [[$block findInst [dict get $row instance]] findITerm [dict get $row pin]]
  if {$load eq "NULL"} {
    error "[dict get $row instance]: no pin [dict get $row pin]"
  }
  $load connect $net
}
global_connect

# Tie nets stay on M2 and M3, so the upper layers keep the start's wiring.
set_net_routing -layers $::env(SPARE_LAYERS) [get_nets $tie_nets]
set result [follow_edits -detailed -extract_args [list -ext_model_file $::env(RCX_RULES)]]

foreach inst [concat $held $spares] {
  $inst setPlacementStatus PLACED
}
set_dont_touch [get_cells eco_spare_*]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set report [open $::env(SPARE_REPORT) w]
puts $report "spare and tie cells placed: [llength $spares]"
puts $report "tie nets: [llength $tie_nets]"
puts $report "fill and decap cells taken out: $removed"
puts $report "placement and routing of the edit: $result"
close $report

extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max
report_worst_slack -min

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

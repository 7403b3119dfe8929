# Placed top: slow-corner timing, own instance count and a DEF
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report [open $::env(TOP_REPORT) w]

# timing
puts $report "setup wns [format %.1f [worst_slack -max]] ps, tns [format %.1f [total_negative_slack -max]] ps"
puts $report "hold wns [format %.1f [worst_slack -min]] ps"

# own instances as sign-off counts them, without taps, fill and macros
set block [ord::get_db_block]
set own 0
set slvt 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP} || [regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  incr own
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  if {[string match SDF* $name]} {
    incr flops
  }
}
puts $report "instances $own, scan flops $flops, SLVT [format %.1f [expr {100.0 * $slvt / $own}]]%"
close $report

# worst paths
report_checks -path_delay max -group_path_count 10 -format end >> $::env(TOP_REPORT)
report_checks -path_delay max -group_path_count 2 -fields {fanout cap slew} -digits 1 >> $::env(TOP_REPORT)

write_def $::env(TOP_DEF)

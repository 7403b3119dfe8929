# Figures of the partition at one stage of the flow, and its DEF

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(PARTITION_STAGE)
load_design $stage.odb $::env(PARTITION_STAGE_SDC)
if {$::env(PARTITION_DEF) ne ""} {
  write_def $::env(PARTITION_DEF)
}

# parasitics of the stage: placement, global routes, or the extracted layout at each corner
if {[string match 3_* $stage]} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  if {[string match 6_* $stage]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(PARTITION_BUILD)/$stage.spef
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(PARTITION_BUILD)/$stage.spef
    }
  } elseif {[string match 4_* $stage]} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  } else {
    estimate_parasitics -global_routing
  }
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set report [open $::env(PARTITION_REPORT) w]

# instances as sign-off counts them: taps, fill and decap aside
set placed 0
set slvt 0
set flops 0
set scan_flops 0
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master getType] eq "CORE_WELLTAP" || [$master getType] eq "ENDCAP"} {
    set used_area [expr {$used_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  incr placed
  set used_area [expr {$used_area + $area}]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  if {[regexp {^(DFF|SDF)} $name]} {
    incr flops
  }
  if {[string match SDF* $name]} {
    incr scan_flops
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
set die [$block getDieArea]

set synthesized "unknown"
if {[file exists $::env(PARTITION_BUILD)/synth/cells.txt]} {
  set counts [open $::env(PARTITION_BUILD)/synth/cells.txt]
  regexp {(\d+)\s+[0-9.]+\s+cells} [read $counts] -> synthesized
  close $counts
}

puts $report [format "outline (die)         %.3f x %.3f um" \
  [expr {double([$die dx]) / $micron}] [expr {double([$die dy]) / $micron}]]
puts $report [format "core                  %.3f x %.3f um" \
  [expr {double([$core dx]) / $micron}] [expr {double([$core dy]) / $micron}]]
puts $report "synthesized instances $synthesized"
puts $report "placed instances      $placed"
puts $report [format "utilization           %.1f %%" [expr {100.0 * $used_area / $core_area}]]
puts $report [format "SLVT share            %.1f %% (%d)" [expr {100.0 * $slvt / $placed}] $slvt]
puts $report "flops                 $flops, of them scan flops $scan_flops"
close $report

# The run fails on an unclocked or untimed end, a floating supply or an illegal macro.
set setup_file $::env(PARTITION_BUILD)/check_setup.txt
check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks > $setup_file.all

# The spare flops' clocks are tied low, so their clock pins are the one listed gap that stands.
set handle [open $setup_file.all]
set lines [split [string trimright [read $handle]] \n]
close $handle
set spare_clocks [lsearch -all -regexp $lines {^\s+eco_spare_c\d+_flop_\d+/CLK$}]
set kept [lsearch -all -inline -not -regexp $lines {^\s+eco_spare_c\d+_flop_\d+/CLK$}]
set header "Warning: There are [llength $spare_clocks] unclocked register/latch pins."
if {[llength $spare_clocks] > 0 && [lindex $kept 0] eq $header} {
  set kept [lrange $kept 1 end]
}
set handle [open $setup_file w]
if {[llength $kept] > 0 && [lindex $kept 0] ne ""} {
  puts $handle [join $kept \n]
}
close $handle
puts "spare flops with their clock tied low: [llength $spare_clocks]"
if {[file size $setup_file] > 0} {
  utl::error FLW 9010 "check_setup found gaps, listed in $setup_file."
}
foreach net {VDD VSS} {
  check_power_grid -net $net -fed_at_ports
}
check_placement -verbose

report_worst_slack -max -digits 1 >> $::env(PARTITION_REPORT)
report_tns -max -digits 1 >> $::env(PARTITION_REPORT)
report_worst_slack -min -digits 1 >> $::env(PARTITION_REPORT)
report_tns -min -digits 1 >> $::env(PARTITION_REPORT)
foreach corner $::env(CORNERS) {
  foreach delay {max min} {
    report_checks -path_delay $delay -scenes $corner -format slack_only -digits 1 >> $::env(PARTITION_REPORT)
  }
}

# clock tree: latency, skew and the worst slew at any pin of the clock network
if {![string match 3_* $stage]} {
  foreach corner $::env(CORNERS) {
    report_clock_latency -scenes $corner -digits 1 >> $::env(PARTITION_REPORT)
    report_clock_skew -scenes $corner -digits 1 >> $::env(PARTITION_REPORT)
  }
  set worst_slew 0.0
  set worst_pin ""
  foreach pin [get_pins -hierarchical *] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set report [open $::env(PARTITION_REPORT) a]
  puts $report [format "clock slew            %.1f ps at %s (worst corner)" $worst_slew $worst_pin]
  close $report
}
report_checks -path_delay max -group_path_count 20 -format end >> $::env(PARTITION_REPORT)
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $::env(PARTITION_REPORT)

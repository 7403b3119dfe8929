# Figures of the top at one stage of the flow, and its DEF

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(TOP_STAGE)
load_design $stage.odb $stage.sdc
write_def $::env(TOP_DEF)

# parasitics of the stage: placement, global routes, or the extracted layout at each corner
if {[string match 3_* $stage]} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  if {[string match 6_* $stage]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$stage.spef
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(RESULTS_DIR)/$stage.spef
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
set report [open $::env(TOP_REPORT) w]

# timing at each corner
foreach corner $::env(CORNERS) {
  puts $report [format "%-5s setup wns %7.1f ps, tns %9.1f ps; hold wns %6.1f ps, tns %7.1f ps" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}

# own instances as sign-off counts them, without taps, fill and macros
set own 0
set slvt 0
set flops 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP} || [regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  incr own
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  if {[string match SDF* $name]} {
    incr flops
  }
}
set die [$block getDieArea]
puts $report "instances $own, scan flops $flops, SLVT [format %.1f [expr {100.0 * $slvt / $own}]]%"
puts $report [format "die %.3f x %.3f um, cell area %.0f um2, macro area %.0f um2" \
  [expr {double([$die dx]) / $micron}] [expr {double([$die dy]) / $micron}] $cell_area $macro_area]
close $report

# clock trees: latency at the partitions' and regfiles' clock pins against the registers'
if {![string match 3_* $stage]} {
  set report [open $::env(TOP_REPORT) a]
  set macro_clock_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin_name {clk wclk rclk} {
        if {[$inst findITerm $pin_name] ne "NULL"} {
          lappend macro_clock_pins [get_pins [$inst getName]/$pin_name]
        }
      }
    }
  }
  foreach pin $macro_clock_pins {
    puts $report [format "clock arrival %-36s min %6.1f max %6.1f ps, slew %5.1f ps" [get_full_name $pin] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
  }
  close $report
  foreach corner $::env(CORNERS) {
    report_clock_latency -scenes $corner -digits 1 >> $::env(TOP_REPORT)
    report_clock_latency -scenes $corner -include_internal_latency -digits 1 >> $::env(TOP_REPORT)
    report_clock_skew -scenes $corner -digits 1 >> $::env(TOP_REPORT)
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
  set report [open $::env(TOP_REPORT) a]
  puts $report [format "clock slew %.1f ps at %s (worst corner)" $worst_slew $worst_pin]
  close $report
}

# worst paths
report_checks -path_delay max -group_path_count 10 -format end >> $::env(TOP_REPORT)
report_checks -path_delay min -group_path_count 5 -format end >> $::env(TOP_REPORT)
report_checks -path_delay max -group_path_count 2 -fields {fanout cap slew} -digits 1 >> $::env(TOP_REPORT)

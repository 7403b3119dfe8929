# SLVT swap on the routed partition for the SRAM read paths at the slow corner
#
# A cell and its SLVT twin differ only in the threshold implant, with the same size and pins, so
# the swap moves no cell and changes no wire. The session loads one corner, so the SDC gives the
# SRAMs their slow-corner derates.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VT_START_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# extracted parasitics, read again once the SDC has set the port loads
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/vt_swap.spef
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(VT_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

set macros [get_cells -hierarchical -filter "ref_name == $::env(VT_MACRO)"]
if {![llength $macros]} {
  error "no instance of $::env(VT_MACRO)"
}
set margin $::env(VT_MARGIN)

proc macro_paths {side} {
  find_timing_paths -from $::macros -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
    -sort_by_slack
}

proc worst_slack {paths} {
  if {![llength $paths]} {
    error "no timed path from the SRAMs"
  }
  return [get_property [lindex $paths 0] slack]
}

set report [open $::env(VT_REPORT) w]
set setup_before [worst_slack [macro_paths max]]
set hold_before [worst_slack [macro_paths min]]

# The worst path below the margin takes the SLVT twin of each of its gates, until none is left.
# Registers and the SRAMs keep their cells.
set swapped {}
while {1} {
  set paths [find_timing_paths -from $macros -path_delay max -slack_max $margin -group_path_count 1 \
    -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    break
  }
  set path [lindex $paths 0]
  set changed 0
  foreach point [get_property $path points] {
    set cell [get_cells -of_objects [get_property $point pin]]
    set master [get_property $cell ref_name]
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]} {
      continue
    }
    if {[regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base]} {
      set twin ${base}_ASAP7_75t_SL
      replace_cell $cell [get_lib_cells */$twin]
      lappend swapped [list [get_full_name $cell] $master $twin]
      incr changed
    }
  }
  if {!$changed} {
    close $report
    error "the path to [get_full_name [get_property $path endpoint]] has [get_property $path slack] ps and no gate left to swap"
  }
}

set paths_after [macro_paths max]
puts $report "margin: $margin ps"
puts $report [format "worst setup slack from the SRAMs: %.1f ps before, %.1f ps after" \
  $setup_before [worst_slack $paths_after]]
puts $report [format "worst hold slack from the SRAMs: %.1f ps before, %.1f ps after" \
  $hold_before [worst_slack [macro_paths min]]]
puts $report "cells swapped: [llength $swapped]"
foreach entry $swapped {
  puts $report "swapped: [join $entry { }]"
}
close $report

# Swapped cells stay on their sites, so the rows need no new fill.
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Worst paths launched or captured at the macros, one level, mode and corner a session, on the
# netlist and parasitics of a sign-off run

foreach name {MACRO_LIBS MACRO_NETLIST MACRO_TOP MACRO_SPEF MACRO_SDC MACRO_CELL MACRO_CORNER MACRO_MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach path [concat $::env(MACRO_LIBS) $::env(MACRO_NETLIST) $::env(MACRO_SPEF) $::env(MACRO_SDC)] {
  if {![file readable $path]} {
    error "missing input: $path"
  }
}

foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_verilog $::env(MACRO_NETLIST)
link_design $::env(MACRO_TOP)
read_spef $::env(MACRO_SPEF)

# the SDC as sign-off reads it, at this corner and mode
set ::env(CORNERS) $::env(MACRO_CORNER)
set ::env(SIGNOFF_MODE) $::env(MACRO_MODE)
set ::clock_tree_built 1
read_sdc $::env(MACRO_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(MACRO_SPEF)

set macros [get_cells -hierarchical -filter "ref_name == $::env(MACRO_CELL)"]
if {![llength $macros]} {
  error "no instance of $::env(MACRO_CELL)"
}
set inputs [get_pins -of_objects $macros -filter "direction == input"]

puts "$::env(MACRO_TOP) $::env(MACRO_MODE) $::env(MACRO_CORNER): [llength $macros] instances of $::env(MACRO_CELL)"
foreach side {max min} {
  foreach {way object} [list from $macros to $inputs] {
    set paths [find_timing_paths -$way $object -path_delay $side -group_path_count 1000000 \
      -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      error "no timed path $way the macros ($side)"
    }
    set check [dict get {max setup min hold} $side]
    puts [format "%s %s the macros: %d endpoints, worst slack %.1f ps" $check $way [llength $paths] \
      [get_property [lindex $paths 0] slack]]
    report_checks -$way $object -path_delay $side -format end -group_path_count 5
    report_checks -$way $object -path_delay $side -digits 1
  }
}

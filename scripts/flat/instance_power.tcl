# Power of every leaf instance of the whole block, one workload a session

set out $::env(FLAT_POWER_OUT)
set partition $::env(FLAT_POWER_PARTITION)
proc require_file {path} {
  if {![file readable $path]} {
    puts "FAIL input $path: missing"
    exit 1
  }
}

# libraries and netlists
foreach lib $::env(FLAT_POWER_LIBS) {
  require_file $lib
  read_liberty $lib
}
require_file $::env(FLAT_POWER_PARTITION_NETLIST)
require_file $::env(FLAT_POWER_TOP_NETLIST)
read_verilog $::env(FLAT_POWER_PARTITION_NETLIST)
read_verilog $::env(FLAT_POWER_TOP_NETLIST)
link_design $::env(FLAT_POWER_TOP)

set copies {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $partition} {
    lappend copies [get_full_name $cell]
  }
}
set copies [lsort $copies]
puts "copies of $partition: $copies"

# parasitics
require_file $::env(FLAT_POWER_TOP_SPEF)
require_file $::env(FLAT_POWER_PARTITION_SPEF)
read_spef $::env(FLAT_POWER_TOP_SPEF)
foreach copy $copies {
  read_spef -path $copy $::env(FLAT_POWER_PARTITION_SPEF)
}

# functional mode with the built clock tree
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
require_file $::env(FLAT_POWER_SDC)
source $::env(FLAT_POWER_SDC)
set_propagated_clock [all_clocks]

# activity
require_file $::env(FLAT_POWER_SAIF)
read_saif -scope $::env(FLAT_POWER_SCOPE) $::env(FLAT_POWER_SAIF)

with_output_to_variable text {report_activity_annotation -report_unannotated}
set file [open [file join $out annotation.txt] w]
puts $file $text
close $file

# one row a leaf instance
# The category is taken here, where the timer knows the clock network: a cell that drives a
# clock is clock tree, and a sequential cell that drives none is a register.
set scene [sta::cmd_scene]
set table [open [file join $out liberty_power.tsv] w]
puts $table "instance\tcell\tcategory\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set count 0
foreach instance [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $instance]]
  set cell [get_property $instance ref_name]
  if {[$instance liberty_cell] eq "NULL"} {
    puts $table [join [list $name $cell none - - - -] \t]
    incr count
    continue
  }
  set category logic
  if {[get_property $instance is_memory]} {
    set category macro
  } elseif {[get_property $instance is_clock_gate]} {
    set category clock
  } else {
    foreach pin [get_pins -quiet -of_objects $instance -filter "direction == output"] {
      if {[llength [get_property $pin clocks]] > 0} {
        set category clock
      }
    }
    if {$category ne "clock" && [get_property $instance is_sequential]} {
      set category register
    }
  }
  puts $table [join [list $name $cell $category {*}[sta::instance_power $instance $scene]] \t]
  incr count
}
close $table
puts "instances written: $count"

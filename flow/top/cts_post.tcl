# Regfile clock pins back on the tree, then timing repair against the built tree

set block [ord::get_db_block]
source $::env(MACRO_CLOCK_TCL)

# Both clock pins of a regfile share one buffer, level with the leaves' parents as in the partition.
set regfiles [dict create]
foreach entry $::regfile_clock_pins {
  lassign $entry inst_name pin_name root_name
  dict lappend regfiles $inst_name $pin_name
  dict set roots $inst_name $root_name
}
set index 0
dict for {inst_name pin_names} $regfiles {
  hang_macro_clock $block [$block findNet [dict get $roots $inst_name]] $inst_name $pin_names \
    $::env(REGFILE_CLOCK_TAP_HEIGHT) 40 regfile_clock_$index
  incr index
}
global_connect
detailed_placement
set_dont_touch [get_cells regfile_clock_*_buffer]

set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean_register_arrival {clock_name} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

# The tree builder balances a partition by the clock tree paths of its model, which run from its
# earliest to its latest register, and left the partitions' registers 20 to 40 ps ahead of the
# top's. That moved the mean arrival of the whole block, against which the ports are timed, and
# cost flat hold at the top's inputs. A chain in front of each partition's clock pin brings the
# mean of its registers, as the partition's views give it, to the mean of the top's.
set partition_file [open $::env(PARTITION_LATENCY)]
set partition_latency [string trim [read $partition_file]]
close $partition_file
set clk_arrival [mean_register_arrival clk]
set target [expr {$clk_arrival - $partition_latency}]

# BUFx6f keeps the pin's edge near the tree's own and adds about 20 ps a step. A step that would
# leave the pin further from its target than before is taken back.
set delay_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vdb_partition"} {
    continue
  }
  set pin [$inst findITerm clk]
  set pin_name [$inst getName]/clk
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set start [get_property [get_pins $pin_name] arrival_max_rise]
  set count 0
  while {$count < 10} {
    set before [get_property [get_pins $pin_name] arrival_max_rise]
    if {$before >= $target} {
      break
    }
    set feed [$pin getNet]
    set name "[$inst getName]_clock_delay_$count"
    set buffer [odb::dbInst_create $block $delay_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    $pin disconnect
    $pin connect $net
    [$buffer findITerm Y] connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    set after [get_property [get_pins $pin_name] arrival_max_rise]
    if {abs($after - $target) >= abs($before - $target)} {
      $pin disconnect
      $pin connect $feed
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      estimate_parasitics -placement
      break
    }
    incr count
  }
  puts [format "%s: %d delay buffers, clock pin from %.1f to %.1f ps against %.1f ps" [$inst getName] \
    $count $start [get_property [get_pins $pin_name] arrival_max_rise] $target]
}
global_connect
detailed_placement
set_dont_touch [get_cells *_clock_delay_*]
estimate_parasitics -placement

# The axil_clk tree is far shorter than the clk tree. A chain of buffers between its port and its
# root brings its registers to the mean latency of the clk registers, so that the timed paths
# between the two clocks need no hold buffers.
set clk_arrival [mean_register_arrival clk]
set axil_arrival [mean_register_arrival axil_clk]
set port_net [[$block findBTerm axil_clk] getNet]
set root_pin [lindex [$port_net getITerms] 0]
set root_name [[$root_pin getInst] getName]/[[$root_pin getMTerm] getName]
set root_start [get_property [get_pins $root_name] arrival_max_rise]
set root_target [expr {$root_start + $clk_arrival - $axil_arrival}]
lassign [[$root_pin getInst] getLocation] root_x root_y
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set chain {}
while {[get_property [get_pins $root_name] arrival_max_rise] < $root_target - 10.0 && [llength $chain] < 40} {
  set index [llength $chain]
  set buffer [odb::dbInst_create $block $delay_master "axil_clock_delay_$index"]
  set net [odb::dbNet_create $block "axil_clock_delayed_$index"]
  $net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation $root_x $root_y
  $buffer setPlacementStatus PLACED
  lappend chain $buffer
  estimate_parasitics -placement
}
global_connect
detailed_placement
set_dont_touch [get_cells axil_clock_delay_*]
estimate_parasitics -placement
puts [format "axil_clk: %d delay buffers, register latency %.1f ps against %.1f ps of clk" \
  [llength $chain] [mean_register_arrival axil_clk] [mean_register_arrival clk]]

# scan chains in tree order, ahead of hold repair
source $::env(SCAN_REORDER_TCL)

# Port delays now count from the mean arrival of the built trees.
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min

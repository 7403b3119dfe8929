# Regfile clock pins back on the tree, then timing repair against the built tree

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc is_tree_cell {inst} {
  regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]
}

# Every net of the tree below a root net, through its buffers and inverters. Clock gates end the
# walk, since their branches carry a gated clock.
proc tree_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_tree_cell $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
        && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Each regfile gets a copy of the nearest leaf buffer, fed from that buffer's own input net, for
# both its clock pins. Its clock then passes as many tree levels as the registers' clock.
set regfiles [dict create]
foreach entry $::regfile_clock_pins {
  lassign $entry inst_name pin_name root_name
  dict lappend regfiles $inst_name [list $pin_name $root_name]
}
set added 0
dict for {inst_name pins} $regfiles {
  set regfile [$block findInst $inst_name]
  set root_name [lindex $pins 0 1]
  set pin_box [[$regfile findITerm [lindex $pins 0 0]] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set nearest "NULL"
  set nearest_distance inf
  foreach net [tree_nets [$block findNet $root_name]] {
    set driver [tree_driver $net]
    if {$driver eq "NULL" || ![is_tree_cell $driver] || ![drives_registers $net]} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $driver
      set nearest_distance $distance
    }
  }
  if {$nearest eq "NULL"} {
    utl::error FLW 9030 "No leaf of the $root_name tree found for $inst_name."
  }

  set feed [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$nearest getMaster] "regfile_clock_buffer_$added"]
  set net [odb::dbNet_create $block "regfile_clock_$added"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [$regfile findITerm [lindex $pin 0]] connect $net
  }
  $buffer setLocation [expr {$pin_x - round(3.0 * $micron)}] $pin_y
  $buffer setPlacementStatus PLACED
  incr added
  puts [format "regfile %s clocked by %s, fed like %s (%.1f um away)" $inst_name \
    [$buffer getName] [$nearest getName] [expr {$nearest_distance / double($micron)}]]
}
global_connect
detailed_placement
set_dont_touch [get_cells regfile_clock_buffer_*]

set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean_register_arrival {clock_name} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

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

# SRAM clock pins back on the tree, then timing repair against the built tree

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc is_tree_cell {inst} {
  regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]
}

# Every net of the tree below a root net, through the buffers and inverters of the tree.
# Clock gates end the walk, since their branches carry a gated clock.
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

# Each SRAM gets a copy of the nearest leaf buffer, fed from that buffer's own input net. Its clock
# then passes as many tree levels as the registers' clock, and its 25 fF pin loads no register leaf.
set added {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name root_name
  set sram [$block findInst $inst_name]
  set pin [$sram findITerm clk]
  set pin_box [$pin getBBox]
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
    utl::error FLW 9020 "No leaf of the $root_name tree found for $inst_name."
  }

  set feed [[$nearest findITerm A] getNet]
  set suffix [llength $added]
  set buffer [odb::dbInst_create $block [$nearest getMaster] "sram_clock_buffer_$suffix"]
  set net [odb::dbNet_create $block "sram_clock_$suffix"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {$pin_x - round(2.0 * $micron)}] $pin_y
  $buffer setPlacementStatus PLACED
  lappend added $buffer
  puts [format "SRAM %s clocked by %s, fed like %s (%.1f um away)" $inst_name \
    [$buffer getName] [$nearest getName] [expr {$nearest_distance / double($micron)}]]
}
global_connect
detailed_placement

# Port delays now count from the mean arrival of the built tree.
set ::clock_tree_built 1
source $::env(PARTITION_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min

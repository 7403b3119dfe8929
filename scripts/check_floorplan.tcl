# Placed design and flow settings held to the floorplan and scan targets

set passed 0
set failed 0

proc pass {rule object figure} {
  incr ::passed
  puts "pass $rule $object: $figure"
}

proc fail {rule object figure} {
  incr ::failed
  puts "FAIL $rule $object: $figure"
}

proc check {rule ok object figure} {
  if {$ok} {
    pass $rule $object $figure
  } else {
    fail $rule $object $figure
  }
}

proc finish {} {
  puts "floorplan check: $::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# Settings come from the assignments of a make fragment. Any other line fails, so a setting
# written in a form this reader does not know cannot slip past it.
proc read_settings {path} {
  set settings [dict create]
  set file [open $path]
  set text [string map [list "\\\n" " "] [read $file]]
  close $file
  set number 0
  foreach line [split $text \n] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {![regexp {^(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*([:?+]?=)\s*(.*)$} $line -> name operator value]} {
      fail settings "$path:$number" "not an assignment: $line"
      continue
    }
    if {$operator eq "?=" && [dict exists $settings $name]} {
      continue
    }
    if {$operator eq "+=" && [dict exists $settings $name]} {
      set value "[dict get $settings $name] $value"
    }
    dict set settings $name [string trim $value]
  }
  return $settings
}

proc setting {name} {
  if {![dict exists $::settings $name]} {
    fail settings $name "not set in $::env(FLOORPLAN_CONFIG)"
    return ""
  }
  dict get $::settings $name
}

proc layer_level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    return -1
  }
  $layer getRoutingLevel
}

proc def_orient {orient} {
  dict get {R0 N R90 W R180 S R270 E MY FN MXR90 FW MX FS MYR90 FE} $orient
}

# side of a box that lies closest to an edge of the frame
proc nearest_side {box frame} {
  set distances [list \
    west [expr {[$box xMin] - [$frame xMin]}] \
    east [expr {[$frame xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$frame yMin]}] \
    north [expr {[$frame yMax] - [$box yMax]}]]
  set best ""
  set best_distance ""
  foreach {side distance} $distances {
    if {$best eq "" || $distance < $best_distance} {
      set best $side
      set best_distance $distance
    }
  }
  list $best $best_distance
}

# Side on which the signal pins of a placed macro lie, by a vote of its pins.
proc pin_side {inst} {
  set votes [dict create]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set side [lindex [nearest_side [$iterm getBBox] [$inst getBBox]] 0]
    dict incr votes $side
  }
  set best ""
  set most 0
  dict for {side count} $votes {
    if {$count > $most} {
      set best $side
      set most $count
    }
  }
  return $best
}

proc overlaps {box x1 y1 x2 y2} {
  expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}

proc is_flop {master} {
  regexp {^(DFF|SDF)} [$master getName]
}

proc is_buffer {master} {
  regexp {^(BUF|HB\d|INV)} [$master getName]
}

# Driving port of a clock net, through buffers, inverters and clock gates.
proc clock_root {net} {
  if {[info exists ::clock_roots($net)]} {
    return $::clock_roots($net)
  }
  set root "none"
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq "none"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set input [$driver findITerm CLK]
      if {$input eq "NULL" && [is_buffer [$driver getMaster]]} {
        set input [$driver findITerm A]
      }
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        set root "unknown:[$driver getName]"
      } else {
        set root [clock_root [$input getNet]]
      }
    }
  }
  set ::clock_roots($net) $root
  return $root
}

# Next stops of a scan path from a net: scan inputs of flops and of partitions, and scan
# output ports. Buffers and inverters that repair puts on the path are passed through.
proc scan_stops {net depth} {
  set stops {}
  if {$net eq "NULL" || $depth > 20} {
    return $stops
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend stops [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[is_flop $master] && $pin eq "SI"} {
      lappend stops [list flop $inst]
    } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
      lappend stops [list partition $inst $index]
    } elseif {[is_buffer $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend stops {*}[scan_stops [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $stops
}

# Nets that leave a chain element towards the next one.
proc scan_outputs {stop} {
  lassign $stop kind inst index
  if {$kind eq "partition"} {
    set iterm [$inst findITerm "scan_out\[$index\]"]
    if {$iterm eq "NULL"} {
      return {}
    }
    return [list [$iterm getNet]]
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Trace one chain from its scan input port. Returns the flops, the partition segments and the
# scan output port it ends on, or an error text.
proc trace_chain {bterm} {
  set flops {}
  set segments {}
  set stops [scan_stops [$bterm getNet] 0]
  while {1} {
    set next {}
    foreach stop $stops {
      if {[lindex $stop 0] eq "port" || [lsearch -exact $next $stop] < 0} {
        lappend next $stop
      }
    }
    if {[llength $next] == 0} {
      return [list error "breaks after [llength $flops] flops"]
    }
    if {[llength $next] > 1} {
      return [list error "branches after [llength $flops] flops"]
    }
    set stop [lindex $next 0]
    lassign $stop kind inst index
    if {$kind eq "port"} {
      return [list ok $flops $segments [$inst getName]]
    }
    if {[info exists ::in_chain($inst,$index)]} {
      return [list error "loops at [$inst getName]"]
    }
    set ::in_chain($inst,$index) 1
    if {$kind eq "flop"} {
      lappend flops $inst
    } else {
      lappend segments [list [$inst getName] $index]
    }
    set stops {}
    foreach net [scan_outputs $stop] {
      lappend stops {*}[scan_stops $net 0]
    }
  }
}

proc scan_port_index {name} {
  if {[regexp {^scan_(?:in|out)\[(\d+)\]$} $name -> index]} {
    return $index
  }
  return -1
}

# Scan rules shared by both levels
proc check_scan {block target} {
  set flops {}
  set plain {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match SDF* [$master getName]]} {
      lappend flops $inst
    } elseif {[is_flop $master]} {
      lappend plain $inst
    }
  }
  check scan_flops [expr {[llength $plain] == 0 && [llength $flops] > 0}] \
    [expr {[llength $plain] ? [[lindex $plain 0] getName] : "design"}] \
    "[llength $flops] scan flops, [llength $plain] other flops"

  set scan_inputs {}
  foreach bterm [$block getBTerms] {
    set index [scan_port_index [$bterm getName]]
    if {$index >= 0 && [string match scan_in* [$bterm getName]]} {
      lappend scan_inputs [list $index $bterm]
    }
  }
  set scan_inputs [lsort -integer -index 0 $scan_inputs]

  set own 0
  set through 0
  set longest 0
  set longest_name ""
  set chained 0
  set clocks [dict get $target clocks]
  set chain_clocks [dict get $target chain_clocks]
  set chain_max [dict get $target chain_max]
  set chain_plan [dict get $target chain_plan]
  set chain_errors 0
  foreach entry $scan_inputs {
    lassign $entry index bterm
    set name [$bterm getName]
    set result [trace_chain $bterm]
    if {[lindex $result 0] eq "error"} {
      fail scan_chain $name "[lindex $result 1], not stitched from scan input to scan output"
      incr chain_errors
      continue
    }
    lassign $result status chain_flops segments end
    if {[scan_port_index $end] != $index} {
      fail scan_chain $name "ends on $end"
      incr chain_errors
    }
    if {[llength $segments] > 0} {
      incr through
      if {[llength $chain_flops] > 0 || [llength $segments] > 1} {
        fail scan_chain $name "mixes [llength $chain_flops] own flops with [llength $segments] partition chains"
        incr chain_errors
      }
      lassign [lindex $segments 0] partition port
      set ::partition_chains($partition,$port) $index
      continue
    }
    if {[llength $chain_flops] == 0} {
      fail scan_chain $name "holds no flops"
      incr chain_errors
      continue
    }
    incr own
    incr chained [llength $chain_flops]
    set length [llength $chain_flops]
    if {$length > $longest} {
      set longest $length
      set longest_name $name
    }
    if {$length > $chain_max} {
      fail scan_chain_length $name "$length flops, limit $chain_max"
    } elseif {$length > $chain_plan} {
      puts "warning scan_chain_length $name: $length flops, over the plan of $chain_plan"
    }

    # clock domains
    set domains {}
    foreach flop $chain_flops {
      set clock_pin [$flop findITerm CLK]
      set root [expr {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" ? "none" : [clock_root [$clock_pin getNet]]}]
      if {[lsearch -exact $domains $root] < 0} {
        lappend domains $root
      }
    }
    set expected [expr {[dict exists $chain_clocks $index] ? [dict get $chain_clocks $index] : [lindex $clocks 0]}]
    if {$domains ne [list $expected]} {
      fail scan_chain_clock $name "clocked by [join $domains {, }], expected $expected"
      incr chain_errors
    }
  }

  check scan_chain_count [expr {$own == [dict get $target scan_chains]}] design \
    "$own own chains, target [dict get $target scan_chains]"
  check scan_chain_longest [expr {$longest > 0 && $longest <= $chain_max}] $longest_name \
    "longest $longest flops ($longest_name), limit $chain_max, plan $chain_plan"
  check scan_chain_cover [expr {$chained == [llength $flops]}] design \
    "$chained of [llength $flops] scan flops in chains"
  check scan_chain_domains [expr {$chain_errors == 0}] design "$chain_errors chain faults"
  return $through
}

# Chains per clock as the stitch step takes them, from SCAN_CLOCK_CHAINS (clock and count
# pairs) or else SCAN_CHAINS.
proc check_chain_setting {target} {
  if {[dict exists $::settings SCAN_CLOCK_CHAINS]} {
    set name SCAN_CLOCK_CHAINS
    set value [dict get $::settings $name]
  } else {
    set name SCAN_CHAINS
    set value [setting $name]
  }
  set chains 0
  set ok [expr {[llength $value] > 0}]
  if {$name eq "SCAN_CHAINS"} {
    set ok [string is integer -strict $value]
    set chains $value
  } elseif {[llength $value] % 2} {
    set ok 0
  } else {
    foreach {clock count} $value {
      if {[lsearch -exact [dict get $target clocks] $clock] < 0 || ![string is integer -strict $count]} {
        set ok 0
      } else {
        incr chains $count
      }
    }
  }
  set wanted [dict get $target scan_chains]
  check scan_chain_setting [expr {$ok && $chains == $wanted}] $name "'$value', $chains chains, target $wanted"
}

# Inputs
if {[catch {
  foreach name {FLOORPLAN_LEVEL FLOORPLAN_DEF FLOORPLAN_LEFS FLOORPLAN_CONFIG} {
    if {![info exists ::env($name)]} {
      fail input $name "not set"
      finish
    }
  }
  set level $::env(FLOORPLAN_LEVEL)
  source [file join [file dirname [info script]] floorplan_targets.tcl]
  if {![info exists targets($level)]} {
    fail input FLOORPLAN_LEVEL "no targets for $level"
    finish
  }
  set target $targets($level)

  foreach path [concat $::env(FLOORPLAN_LEFS) [list $::env(FLOORPLAN_DEF) $::env(FLOORPLAN_CONFIG)]] {
    if {![file readable $path]} {
      fail input $path "cannot be read"
    }
  }
  if {$failed} {
    finish
  }
  if {[catch {
    foreach lef $::env(FLOORPLAN_LEFS) {
      read_lef $lef
    }
    read_def $::env(FLOORPLAN_DEF)
  } message]} {
    fail input $::env(FLOORPLAN_DEF) $message
    finish
  }
  set settings [read_settings $::env(FLOORPLAN_CONFIG)]
  set block [ord::get_db_block]
  if {$block eq "NULL" || [[$block getDieArea] dx] == 0} {
    fail input $::env(FLOORPLAN_DEF) "no design or no die area"
    finish
  }
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]

  # placement
  set unplaced 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  check placed [expr {$unplaced == 0 && [llength [$block getInsts]] > 0}] design \
    "[llength [$block getInsts]] instances, $unplaced not placed"

  # routing layers
  set max_layer [setting MAX_ROUTING_LAYER]
  check max_routing_layer [expr {$max_layer eq [dict get $target max_routing_layer]}] MAX_ROUTING_LAYER \
    "$max_layer, target [dict get $target max_routing_layer]"
  foreach name {IO_PLACER_H IO_PLACER_V} {
    if {[dict exists $settings $name]} {
      set layer [dict get $settings $name]
      set ok [expr {[layer_level $layer] > 0 && [layer_level $layer] <= [layer_level $max_layer]}]
      check pin_layer $ok $name "$layer, top $max_layer"
    }
  }

  if {$level eq "partition"} {
    # SRAMs
    set srams {}
    set cells {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq [dict get $target sram_master]} {
        lappend srams $inst
      } elseif {![[$inst getMaster] isBlock]} {
        lappend cells $inst
      }
    }
    check sram_count [expr {[llength $srams] == [dict get $target sram_count]}] [dict get $target sram_master] \
      "[llength $srams] placed, target [dict get $target sram_count]"

    set orients {}
    foreach inst $srams {
      dict lappend orients [def_orient [$inst getOrient]] [$inst getName]
    }
    if {[dict size $orients] == 1} {
      pass sram_orientation [dict get $target sram_master] "all [dict keys $orients]"
    } else {
      set common ""
      dict for {orient names} $orients {
        if {$common eq "" || [llength $names] > [llength [dict get $orients $common]]} {
          set common $orient
        }
      }
      dict for {orient names} $orients {
        if {$orient ne $common} {
          foreach name $names {
            fail sram_orientation $name "$orient, the others $common"
          }
        }
      }
    }

    # Core as the floorplan drew it: rows inset by equal margins on every side. The rows
    # themselves stop short of the strap strip and the SRAMs.
    set rows [$block getRows]
    set row_x1 [$die xMax]
    set row_y1 [$die yMax]
    foreach row $rows {
      set box [$row getBBox]
      set row_x1 [expr {min($row_x1, [$box xMin])}]
      set row_y1 [expr {min($row_y1, [$box yMin])}]
    }
    set core_x1 $row_x1
    set core_y1 $row_y1
    set core_x2 [expr {[$die xMax] - $row_x1}]
    set core_y2 [expr {[$die yMax] - $row_y1}]
    set core_area [expr {double($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]

    set port_side [dict get $target port_side]
    set far_side [dict get {south north north south west east east west} $port_side]
    set far_um [dict get $target sram_far_edge_um]
    set reach [expr {round([dict get $target sram_logic_reach_um] * $dbu)}]
    foreach inst $srams {
      set box [$inst getBBox]
      set name [$inst getName]
      set gap [dict get [list north [expr {$core_y2 - [$box yMax]}] south [expr {[$box yMin] - $core_y1}] \
        east [expr {$core_x2 - [$box xMax]}] west [expr {[$box xMin] - $core_x1}]] $far_side]
      check sram_far_edge [expr {$gap >= 0 && $gap <= $far_um * $dbu}] $name \
        "[microns $gap] um from the $far_side core edge, limit $far_um"

      set side [pin_side $inst]
      set x1 [$box xMin]
      set x2 [$box xMax]
      set y1 [$box yMin]
      set y2 [$box yMax]
      switch $side {
        west {set x2 $x1; set x1 [expr {$x1 - $reach}]}
        east {set x1 $x2; set x2 [expr {$x2 + $reach}]}
        south {set y2 $y1; set y1 [expr {$y1 - $reach}]}
        north {set y1 $y2; set y2 [expr {$y2 + $reach}]}
      }
      set beside 0
      foreach cell $cells {
        if {[overlaps [$cell getBBox] $x1 $y1 $x2 $y2]} {
          incr beside
        }
      }
      check sram_pin_edge [expr {$side eq [dict get $target sram_pin_side] && $beside > 0}] $name \
        "pins $side, target [dict get $target sram_pin_side], $beside cells within [dict get $target sram_logic_reach_um] um of the pin edge"
    }
    set sram_y [lsort -unique [lmap inst $srams {expr {[[$inst getBBox] yMin]}}]]
    check sram_row [expr {[llength $sram_y] == 1}] design \
      "SRAM bottoms at [join [lmap y $sram_y {microns $y}] {, }] um"

    # SRAM halos: the rows are cut back around each SRAM and no cell sits in the halo
    set halo_x [setting MACRO_ROWS_HALO_X]
    set halo_y [setting MACRO_ROWS_HALO_Y]
    if {[string is double -strict $halo_x] && [string is double -strict $halo_y]} {
      set halo_x [expr {round($halo_x * $dbu)}]
      set halo_y [expr {round($halo_y * $dbu)}]
      foreach inst $srams {
        set box [$inst getBBox]
        set x1 [expr {[$box xMin] - $halo_x}]
        set x2 [expr {[$box xMax] + $halo_x}]
        set y1 [expr {[$box yMin] - $halo_y}]
        set y2 [expr {[$box yMax] + $halo_y}]
        set rows_in 0
        foreach row $rows {
          if {[overlaps [$row getBBox] $x1 $y1 $x2 $y2]} {
            incr rows_in
          }
        }
        set cells_in 0
        foreach cell $cells {
          if {[overlaps [$cell getBBox] $x1 $y1 $x2 $y2]} {
            incr cells_in
          }
        }
        check sram_halo [expr {$halo_x > 0 && $halo_y > 0 && $rows_in == 0 && $cells_in == 0}] [$inst getName] \
          "halo [microns $halo_x] x [microns $halo_y] um, $rows_in rows and $cells_in cells inside"
      }
    } else {
      fail sram_halo MACRO_ROWS_HALO_X "halo settings '$halo_x' '$halo_y' are not numbers"
    }

    # strap keep-out strip along the east core edge
    set strip [expr {round([dict get $target strap_strip_um] * $dbu)}]
    set strip_x1 [expr {$core_x2 - $strip}]
    set rows_in 0
    foreach row $rows {
      if {[[$row getBBox] xMax] > $strip_x1} {
        incr rows_in
      }
    }
    set cells_in 0
    foreach cell $cells {
      if {[[$cell getBBox] xMax] > $strip_x1} {
        incr cells_in
      }
    }
    check strap_strip [expr {$rows_in == 0 && $cells_in == 0}] "east strip" \
      "[dict get $target strap_strip_um] um from x [microns $strip_x1], $rows_in rows and $cells_in cells inside"

    # utilization: cells, taps and macros over the core
    set area 0.0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set inst_area [expr {double([$master getWidth]) * [$master getHeight]}]
      if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $inst_area}]
      } else {
        set cell_area [expr {$cell_area + $inst_area}]
      }
    }
    # The strap strip carries no rows, and the floorplan sizes the rows beside it, so it is left out.
    set row_area [expr {$core_area - double($strip) * ($core_y2 - $core_y1)}]
    set utilization [expr {($cell_area + $macro_area) / $row_area}]

    # The floorplan sizes the core for its target after a growth of the cell area. The cells
    # placed now are at least the netlist it sized from, so the utilization now is at least
    # tap_share + (target - tap_share) * (cells + macros) / (growth * cells + macros).
    set script_path [file join [file dirname [info script]] .. [dict get $target floorplan_script]]
    set floor ""
    if {[file readable $script_path]} {
      set file [open $script_path]
      set text [read $file]
      close $file
      foreach name {target_utilization growth tap_share} {
        if {[regexp -line "^set $name (\[0-9.\]+)\$" $text -> value]} {
          set sizing($name) $value
        }
      }
    }
    if {[info exists sizing(target_utilization)] && [info exists sizing(growth)] && [info exists sizing(tap_share)]} {
      set share [expr {$sizing(target_utilization) - $sizing(tap_share)}]
      set floor [expr {$sizing(tap_share) + $share * ($cell_area + $macro_area) / ($sizing(growth) * $cell_area + $macro_area)}]
      check utilization_floor [expr {$utilization >= $floor}] design \
        [format "%.1f%%, floor %.1f%% from the floorplan's sizing" [expr {100 * $utilization}] [expr {100 * $floor}]]
    } else {
      fail utilization_floor [dict get $target floorplan_script] "no target_utilization, growth and tap_share to derive the floor"
    }
    set limit [dict get $target utilization_max]
    check utilization [expr {$utilization <= $limit}] design \
      [format "%.1f%% over a %s x %s um core, limit %.1f%%" [expr {100 * $utilization}] \
        [microns [expr {$core_x2 - $core_x1}]] [microns [expr {$core_y2 - $core_y1}]] [expr {100 * $limit}]]

    # pins
    set wrong 0
    set signals 0
    set supply_shapes 0
    set supply_wrong {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            incr supply_shapes
            if {[[$box getTechLayer] getName] ne [dict get $target supply_layer]} {
              lappend supply_wrong "$name [[$box getTechLayer] getName]"
            }
          }
        }
        continue
      }
      incr signals
      lassign [nearest_side [$bterm getBBox] $die] side distance
      if {$side ne $port_side || $distance > 0} {
        fail pin_side $name "on the $side edge, [microns $distance] um in, target $port_side"
        incr wrong
      }
    }
    if {$wrong == 0} {
      pass pin_side design "$signals signal pins on the $port_side edge"
    }
    check supply_pins [expr {$supply_shapes > 0 && [llength $supply_wrong] == 0}] \
      [expr {[llength $supply_wrong] ? [lindex $supply_wrong 0] : "VDD VSS"}] \
      "$supply_shapes supply pin shapes, [llength $supply_wrong] off [dict get $target supply_layer]"

    # scan
    check_chain_setting $target
    check_scan $block $target
  }

  if {$level eq "top"} {
    # partitions
    set partitions {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq [dict get $target partition_master]} {
        dict set partitions [$inst getName] $inst
      }
    }
    set expected [dict get $target partitions]
    check partition_count [expr {[lsort [dict keys $partitions]] eq [lsort [dict keys $expected]]}] \
      [dict get $target partition_master] "[lsort [dict keys $partitions]]"

    set north_edges {}
    set south_edges {}
    dict for {name orient} $expected {
      if {![dict exists $partitions $name]} {
        fail partition_orientation $name "missing"
        continue
      }
      set inst [dict get $partitions $name]
      set actual [def_orient [$inst getOrient]]
      check partition_orientation [expr {$actual eq $orient}] $name "$actual, target $orient"

      # port edge towards the spine: south for the north row, north for the south row
      set side [pin_side $inst]
      set box [$inst getBBox]
      set facing [expr {$orient eq "N" ? "south" : "north"}]
      check partition_port_edge [expr {$side eq $facing}] $name "ports $side, target $facing"
      if {$orient eq "N"} {
        lappend north_edges [$box yMin]
      } else {
        lappend south_edges [$box yMax]
      }
      dict lappend rows $orient $inst
    }
    if {[llength $north_edges] && [llength $south_edges]} {
      set spine [expr {[tcl::mathfunc::min {*}$north_edges] - [tcl::mathfunc::max {*}$south_edges]}]
      check spine [expr {$spine > 0}] design "port edges [microns $spine] um apart across the spine"
    }

    # channels between neighbours in each row
    set channel_max [dict get $target channel_max_um]
    set topology_channel [setting TOP_CHANNEL_MAX]
    check channel_setting [expr {[string is double -strict $topology_channel] && $topology_channel <= $channel_max}] \
      TOP_CHANNEL_MAX "$topology_channel um, limit $channel_max"
    if {[info exists rows]} {
      dict for {orient members} $rows {
        set members [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $members]
        for {set i 1} {$i < [llength $members]} {incr i} {
          set west [lindex $members [expr {$i - 1}]]
          set east [lindex $members $i]
          set channel [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
          check channel [expr {$channel >= 0 && $channel <= $channel_max * $dbu}] \
            "[$west getName]-[$east getName]" "[microns $channel] um, limit $channel_max"
        }
      }
    }

    # PHY notch
    set notch_x1 [expr {round([$die xMin] + (1 - [dict get $target notch_width_share]) * [$die dx])}]
    set notch_y2 [expr {round([$die yMin] + [dict get $target notch_height_share] * [$die dy])}]
    set notch_x2 [$die xMax]
    set notch_y1 [$die yMin]
    set inside {}
    foreach inst [$block getInsts] {
      if {[overlaps [$inst getBBox] $notch_x1 $notch_y1 $notch_x2 $notch_y2]} {
        lappend inside [$inst getName]
      }
    }
    foreach row [$block getRows] {
      if {[overlaps [$row getBBox] $notch_x1 $notch_y1 $notch_x2 $notch_y2]} {
        lappend inside [$row getName]
      }
    }
    check notch_empty [expr {[llength $inside] == 0}] [lindex $inside 0] \
      "[llength $inside] instances and rows in x [microns $notch_x1] to [microns $notch_x2], y [microns $notch_y1] to [microns $notch_y2]"

    proc covers {box x1 y1 x2 y2} {
      expr {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2}
    }
    set covered 0
    foreach blockage [$block getBlockages] {
      if {[covers [$blockage getBBox] $notch_x1 $notch_y1 $notch_x2 $notch_y2]} {
        set covered 1
      }
    }
    check notch_placement_blockage $covered notch "placement blockage over the notch"
    foreach layer [$tech getLayers] {
      if {[$layer getType] ne "ROUTING"} {
        continue
      }
      set covered 0
      foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer && [covers $box $notch_x1 $notch_y1 $notch_x2 $notch_y2]} {
          set covered 1
        }
      }
      check notch_routing_blockage $covered [$layer getName] "routing blockage over the notch"
    }

    # pin sides
    set groups [dict get $target pin_sides]
    set counts [dict create]
    set wrong 0
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      set name [$bterm getName]
      set group ""
      dict for {region patterns} $groups {
        foreach pattern $patterns {
          if {$group eq "" && [string match $pattern $name]} {
            set group $region
          }
        }
      }
      if {$group eq ""} {
        fail pin_side $name "in no pin group"
        incr wrong
        continue
      }
      lassign [nearest_side [$bterm getBBox] $die] side distance
      set box [$bterm getBBox]
      set ok [expr {$distance == 0}]
      switch $group {
        south_west_arm {
          set ok [expr {$ok && $side eq "south" && [$box xMax] <= $notch_x1}]
        }
        default {
          set ok [expr {$ok && $side eq $group}]
        }
      }
      if {!$ok} {
        fail pin_side $name "on the $side edge at x [microns [$box xMin]], y [microns [$box yMin]], target $group"
        incr wrong
      }
      dict incr counts $group
    }
    if {$wrong == 0} {
      pass pin_side design [join [lmap {group count} $counts {format "%s %d" $group $count}] {, }]
    }

    # scan
    check_chain_setting $target
    set through [check_scan $block $target]

    # Each partition chain runs from scan_in[20+16p+k] through scan_in[k] of u_partition<p>.
    set per_partition [dict get $target partition_chains]
    set own_chains [dict get $target scan_chains]
    set misrouted 0
    set index 0
    foreach name [lsort [dict keys $expected]] {
      for {set chain 0} {$chain < $per_partition} {incr chain} {
        set port [expr {$own_chains + $index * $per_partition + $chain}]
        if {![info exists ::partition_chains($name,$chain)] || $::partition_chains($name,$chain) != $port} {
          fail scan_partition_chain "$name scan_in\[$chain\]" "not fed from scan_in\[$port\]"
          incr misrouted
        }
      }
      incr index
    }
    check scan_partition_chains [expr {$misrouted == 0 && $through == [dict size $expected] * $per_partition}] design \
      "$through chains through partitions, target [expr {[dict size $expected] * $per_partition}]"
  }

} message]} {
  fail script check_floorplan.tcl "stopped: $message"
}
finish

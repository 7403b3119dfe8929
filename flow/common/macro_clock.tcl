# Macro clock pins hung on the built register tree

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

# Tree levels from a net down to the registers: 1 for a leaf net, 2 for the net above it, and so on.
proc tree_height {net} {
  set name [$net getName]
  if {[info exists ::macro_clock_height($name)]} {
    return $::macro_clock_height($name)
  }
  set height Inf
  if {[drives_registers $net]} {
    set height 1
  } else {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_tree_cell $inst]} {
        continue
      }
      set below [[$inst findITerm Y] getNet]
      if {$below ne "NULL"} {
        set height [expr {min($height, [tree_height $below] + 1)}]
      }
    }
  }
  set ::macro_clock_height($name) $height
  return $height
}

# Hangs the clock pins of one macro on a buffer of its own, fed from the nearest tree net of the
# given height. The macro's clock then passes height - 2 cells fewer than the registers' clock,
# and its longer wire takes back most of that. The buffer stands at the tap, so the tree net gets
# no long branch, and moves toward the macro where the tap lies further than reach (um): a longer
# wire from the buffer breaks the clock slew limit at the macro's pin.
proc hang_macro_clock {block root inst_name pin_names height reach name} {
  set micron [$block getDbUnitsPerMicron]
  set macro [$block findInst $inst_name]
  set pin_box [[$macro findITerm [lindex $pin_names 0]] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set tap "NULL"
  set tap_distance Inf
  foreach net [tree_nets $root] {
    if {[tree_height $net] != $height} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![is_tree_cell [$iterm getInst]]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $tap_distance} {
        set tap $iterm
        set tap_distance $distance
      }
    }
  }
  if {$tap eq "NULL"} {
    utl::error FLW 9020 "No tree net of height $height under [$root getName] found for $inst_name."
  }

  set buffer [odb::dbInst_create $block [[$tap getInst] getMaster] "${name}_buffer"]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$tap getNet]
  [$buffer findITerm Y] connect $net
  foreach pin_name $pin_names {
    [$macro findITerm $pin_name] connect $net
  }
  lassign [[$tap getInst] getLocation] tap_x tap_y
  set share [expr {min(1.0, $reach * $micron / max(1.0, $tap_distance))}]
  set buffer_y [expr {round($pin_y + $share * ($tap_y - $pin_y))}]

  # Beside the macro the buffer stands in the channel to the next macro, whose rails are fed only
  # from the channel's ends: at the top, two regfile buffers there dropped 1.58% on VDD against 0.5%
  # just past the macros. So a buffer beside the macro moves past its nearer end, two rows clear of
  # the halo, where that end lies within reach and the core goes on beyond it.
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set macro_box [$macro getBBox]
  set clearance [expr {2 * $row_height + round(2.0 * $micron)}]
  if {$buffer_y > [$macro_box yMin] - $row_height && $buffer_y < [$macro_box yMax]} {
    if {[$macro_box yMax] - $pin_y <= $pin_y - [$macro_box yMin]} {
      set past_end [expr {[$macro_box yMax] + $clearance}]
    } else {
      set past_end [expr {[$macro_box yMin] - $clearance - $row_height}]
    }
    if {abs($past_end - $pin_y) <= $reach * $micron
        && $past_end >= [$core yMin] + 2 * $row_height && $past_end <= [$core yMax] - 3 * $row_height} {
      set buffer_y $past_end
    }
  }

  # The core's first and last rows take their rail current from one end beside an SRAM's corner,
  # where a buffer of this size dropped 0.56% on VDD against 0.09% one row in, so the buffer keeps
  # two rows inside them.
  set buffer_y [expr {max([$core yMin] + 2 * $row_height, min([$core yMax] - 3 * $row_height, $buffer_y))}]
  $buffer setLocation [expr {round($pin_x + $share * ($tap_x - $pin_x))}] $buffer_y
  $buffer setPlacementStatus PLACED
  puts [format "%s clocked by %s on %s (%.1f um away)" $inst_name [$buffer getName] \
    [[$tap getNet] getName] [expr {$tap_distance / double($micron)}]]
  return $buffer
}

# Scan chains put in clock tree order once the tree is built

# Neighbours of the stitching by location mostly hang on different leaf buffers, and each such
# shift path needs hold buffers for the derates of two separate branches. Each chain keeps its
# flops and both ends, so no end moves onto a synchronizer's first stage.

set block [ord::get_db_block]

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# flop or port that feeds a scan input, through buffers and the inverter pairs of placement repair
proc scan_source {net} {
  set inverted 0
  for {set step 0} {$step < 32} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return [list none ""]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      return [list [expr {$inverted ? "none" : "flop"}] $inst]
    }
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match BUF* $master]} {
      return [list none ""]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none ""]
}

# clock nets from the leaf up to the port, through buffers, inverters and clock gates
proc clock_branch {flop} {
  set nets {}
  set net [[$flop findITerm CLK] getNet]
  for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
    set nets [linsert $nets 0 [$net getName]]
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $nets
}

# Groups follow each other in the order of their mean place in the old chain, which keeps the
# chain's path through its band.
proc tree_order {flops level} {
  if {[llength $flops] < 2} {
    return $flops
  }
  set groups [dict create]
  set leaves {}
  foreach flop $flops {
    set branch $::scan_branch($flop)
    if {$level >= [llength $branch]} {
      lappend leaves $flop
    } else {
      dict lappend groups [lindex $branch $level] $flop
    }
  }
  set ranked {}
  dict for {key members} $groups {
    set sum 0
    foreach flop $members {
      incr sum $::scan_index($flop)
    }
    lappend ranked [list [expr {double($sum) / [llength $members]}] $members]
  }
  set order [lsort -command {apply {{a b} {expr {$::scan_index($a) - $::scan_index($b)}}}} $leaves]
  foreach group [lsort -real -index 0 $ranked] {
    lappend order {*}[tree_order [lindex $group 1] [expr {$level + 1}]]
  }
  return $order
}

proc scan_output_net {block flop} {
  set output [$flop findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan"]
    $output connect $net
  }
  return $net
}

# chains as they stand: each flop found behind the scan input or flop that feeds it
set next [dict create]
set heads {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [scan_source $net] kind source
  if {$kind eq "port"} {
    lappend heads $inst
  } elseif {$kind eq "flop"} {
    dict set next [$source getName] $inst
  } else {
    utl::error FLW 9040 "Scan input of [$inst getName] has no flop or port behind it."
  }
}

set hops_before 0
set hops_after 0
set removed 0
foreach head $heads {
  set chain [list $head]
  while {[dict exists $next [[lindex $chain end] getName]]} {
    lappend chain [dict get $next [[lindex $chain end] getName]]
  }
  if {[llength $chain] < 4} {
    continue
  }
  array unset ::scan_index
  array unset ::scan_branch
  set index 0
  foreach flop $chain {
    set ::scan_index($flop) $index
    set ::scan_branch($flop) [clock_branch $flop]
    incr index
  }
  set order [concat [list [lindex $chain 0]] [tree_order [lrange $chain 1 end-1] 0] [list [lindex $chain end]]]

  foreach old [lrange $chain 1 end] previous [lrange $chain 0 end-1] {
    if {[lindex $::scan_branch($old) end] ne [lindex $::scan_branch($previous) end]} {
      incr hops_before
    }
  }
  set previous [lindex $order 0]
  foreach flop [lrange $order 1 end] {
    if {[lindex $::scan_branch($flop) end] ne [lindex $::scan_branch($previous) end]} {
      incr hops_after
    }
    set pin [$flop findITerm SI]
    set old_net [$pin getNet]
    set new_net [scan_output_net $block $previous]
    if {$old_net ne $new_net} {
      $pin disconnect
      $pin connect $new_net
      # buffers and inverters that fed only this scan input
      while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$old_net getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
        set driver [scan_driver $old_net]
        if {$loads > 0 || $driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
          break
        }
        set buffer [$driver getInst]
        set feed [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $old_net
        incr removed
        set old_net $feed
      }
    }
    set previous $flop
  }
}
puts "Scan chains in tree order: [llength $heads] chains, shift paths between leaf buffers\
  $hops_before before and $hops_after after, $removed scan buffers removed"

# Scan chains stitched by location after a first global placement

set block [ord::get_db_block]
set chain_limit $::env(SCAN_CHAIN_LIMIT)

proc center_x {inst} { expr {[[$inst getBBox] xMin] + [[$inst getBBox] xMax]} }
proc center_y {inst} { expr {[[$inst getBBox] yMin] + [[$inst getBBox] yMax]} }
proc by_x {a b} { expr {[center_x $a] - [center_x $b]} }
proc by_y {a b} { expr {[center_y $a] - [center_y $b]} }

proc scan_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 9002 "Scan port $name is missing from the netlist."
  }
  return $bterm
}

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  utl::error FLW 9004 "No clock port found behind [[$iterm getInst] getName]."
}

proc output_net {block inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $output connect $net
  }
  return $net
}

# flops by clock port, since a chain never mixes clocks
set domains {}
set flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_port [$inst findITerm CLK]] $inst
    incr flop_count
  }
}

# With the pins already placed the flow skips this placement, and the chains need one.
if {![[lindex [dict values $domains] 0 0] isPlaced]} {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

# Each chain takes one vertical band of its domain with an equal share of the flops. It runs north
# through the west half of its band and back south through the east half, so that both its ends
# lie near the scan pins on the south edge. Chains are numbered on across the domains.
set chain 0
set lengths {}
dict for {clock chains} $::env(SCAN_CLOCK_CHAINS) {
  if {![dict exists $domains $clock]} {
    utl::error FLW 9005 "No flop is clocked from $clock."
  }
  set flops [lsort -command by_x [dict get $domains $clock]]
  set count [llength $flops]
  dict unset domains $clock
  if {$count > $chains * $chain_limit} {
    utl::error FLW 9003 "$count flops on $clock do not fit $chains chains of $chain_limit."
  }

  for {set band_index 0} {$band_index < $chains} {incr band_index} {
    set first [expr {($band_index * $count) / $chains}]
    set last [expr {(($band_index + 1) * $count) / $chains - 1}]
    set band [lrange $flops $first $last]
    set middle [expr {[llength $band] / 2}]
    set order [concat \
      [lsort -command by_y [lrange $band 0 [expr {$middle - 1}]]] \
      [lsort -decreasing -command by_y [lrange $band $middle end]]]

    # scan_in to the first flop
    set scan_in [scan_port $block "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }

    foreach flop $order {
      [$flop findITerm SI] connect $net
      set net [output_net $block $flop]
    }

    # The RTL ties scan_out low until stitching. Drop the tie and drive the port from the last flop.
    set scan_out [scan_port $block "scan_out\[$chain\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
      foreach iterm [$tie_net getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      if {[llength [$tie_net getITerms]] == 0} {
        odb::dbNet_destroy $tie_net
      }
    }
    $scan_out connect $net
    lappend lengths [llength $order]
    incr chain
  }
}
if {[dict size $domains] > 0} {
  utl::error FLW 9006 "No chains are given for the flops on [dict keys $domains]."
}

puts "Scan chains: $chain, $flop_count flops, lengths [lsort -integer -unique $lengths]"

# M7 strap pattern that the partition's M6 supply pins expect
proc pin_centres {master net layer_name} {
  set centres {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] ne $net} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq $layer_name} {
          lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
          set width [expr {[$box xMax] - [$box xMin]}]
        }
      }
    }
  }
  return [list [lsort -integer -unique $centres] $width]
}

# Returns {pitch vdd_centre vss_centre width} in database units, from the partition's origin.
proc partition_straps {master} {
  lassign [pin_centres $master VDD M6] vdd_centres width
  lassign [pin_centres $master VSS M6] vss_centres
  if {[llength $vdd_centres] < 2 || [llength $vss_centres] < 1} {
    error "[$master getName] has no M6 supply pins in a row"
  }
  set pitch [expr {[lindex $vdd_centres 1] - [lindex $vdd_centres 0]}]
  set vdd_centre [lindex $vdd_centres 0]
  foreach centre $vss_centres {
    if {$centre > $vdd_centre} {
      set vss_centre $centre
      break
    }
  }
  return [list $pitch $vdd_centre $vss_centre $width]
}

proc partition_instances {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vdb_partition"} {
      regexp {(\d+)[^0-9]*$} [$inst getName] -> index
      lappend found [list $index $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

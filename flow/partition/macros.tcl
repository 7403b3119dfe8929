# SRAM placement: one row along the north edge, away from the ports on the south edge

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]

# A keep-out strip along the east edge stays free of cells, so that the copies beside the PHY notch
# can take extra M5 and M6 straps there without pushing out the stash compare.
# The rows are cut short there, so end caps and taps stay out of it too.
set strip_width [expr {round($::env(STRAP_STRIP_WIDTH) * $micron)}]
set strip_start [expr {[$core xMax] - $strip_width}]
foreach row [$block getRows] {
  set site [$row getSite]
  set origin [$row getOrigin]
  set sites [expr {($strip_start - [lindex $origin 0]) / [$site getWidth]}]
  if {$sites >= [$row getSiteCount]} {
    continue
  }
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# Each SRAM stands at the east end of its own quarter of the core, upright (R0) with its pin edge
# (M4, west) facing the way's compare logic in the channel to its west. The tops are flush with the
# core, since short rows above a macro get no taps. Locations snap to 0.432 um in x (sites and M5
# tracks) and 0.048 um in y (M4 tracks through the pins).
set slot [expr {([$core dx] - $strip_width) / [llength $srams]}]
set grid_x [expr {round(0.432 * $micron)}]
set grid_y [expr {round(0.048 * $micron)}]
set way 0
foreach inst $srams {
  set master [$inst getMaster]
  set x [expr {[$core xMin] + ($way + 1) * $slot - [$master getWidth]}]
  set x [expr {($x / $grid_x) * $grid_x}]
  set y [expr {(([$core yMax] - [$master getHeight]) / $grid_y) * $grid_y}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "Placed %s at %.3f %.3f" [$inst getName] [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
  incr way
}

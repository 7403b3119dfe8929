# Partitions on the arms of the L, regfiles in the hub
source [file join [file dirname [info script]] straps.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x1 [$core xMin]
set core_y1 [$core yMin]
set core_x2 [$core xMax]
set core_y2 [$core yMax]

# partition rows
set partitions [partition_instances $block]
if {[llength $partitions] != 4} {
  error "expected four partitions, found [llength $partitions]"
}
set master [[lindex $partitions 0] getMaster]
set width [$master getWidth]
set height [$master getHeight]
set pitch [lindex [partition_straps $master] 0]

# Every partition origin sits on a whole number of strap pitches from the die origin, so one M7
# pattern crosses the supply pins of all four and their pins fall on the top's tracks. The
# channel is the widest that this allows.
set channel_max [expr {round($::env(TOP_CHANNEL_MAX) * $dbu)}]
set step [expr {(($width + $channel_max) / $pitch) * $pitch}]
set south_x [expr {(($core_x1 + $pitch - 1) / $pitch) * $pitch}]
set north_x [expr {(($core_x2 - $width) / $pitch) * $pitch - $step}]
set placements [list \
  [list 0 $north_x [expr {$core_y2 - $height}] R0] \
  [list 1 [expr {$north_x + $step}] [expr {$core_y2 - $height}] R0] \
  [list 2 $south_x $core_y1 MX] \
  [list 3 [expr {$south_x + $step}] $core_y1 MX]]
foreach placement $placements {
  lassign $placement index x y orient
  set inst [lindex $partitions $index]
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orient -exact
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts [format "partition %d %s at %.3f %.3f %s" $index [$inst getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $orient]
}
puts [format "partition channel %.3f um, strap pitch %.3f um" \
  [expr {double($step - $width) / $dbu}] [expr {double($pitch) / $dbu}]]

# Regfiles stand in a row near the north edge of the hub, pins west, with a channel for the
# hold buffers on their inputs. The band above them is left to the egress registers.
set regfiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend regfiles $inst
  }
}
set regfiles [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $regfiles]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set regfile_gap [expr {12 * $dbu}]
set egress_band [expr {10 * $dbu}]
set crossbar_band [expr {24 * $dbu}]
set row_width 0
foreach inst $regfiles {
  set row_width [expr {$row_width + [[$inst getMaster] getWidth] + $regfile_gap}]
}

# The regfile pins are M4 stubs on the west edge, which the router reaches only on an M4 track, so
# the row goes down to the first row edge that puts them on one.
set tech [[ord::get_db] getTech]
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set track_pitch [expr {[lindex $m4_tracks 1] - [lindex $m4_tracks 0]}]
set track_offset [lindex $m4_tracks 0]
set pin_box [lindex [[lindex [[[[lindex $regfiles 0] getMaster] findMTerm wclk] getMPins] 0] getGeometry] 0]
set pin_centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set y [expr {$core_y2 - $egress_band - [[[lindex $regfiles 0] getMaster] getHeight]}]
set y [expr {$core_y1 + (($y - $core_y1) / $row_height) * $row_height}]
while {($y + $pin_centre - $track_offset) % $track_pitch != 0} {
  set y [expr {$y - $row_height}]
}

set x [expr {$north_x - $crossbar_band - $row_width + $regfile_gap}]
# Regfiles sit 0.378 um past the 0.432 um grid of sites and M5 tracks. There the router reached
# their pin stubs cleanly, and at other offsets it left hundreds of violations against the M4
# supply rails that start 24 nm past the stubs.
set regfile_grid [expr {round(0.432 * $dbu)}]
set regfile_offset [expr {round(0.378 * $dbu)}]
foreach inst $regfiles {
  set regfile_master [$inst getMaster]
  set x [expr {(($x - $regfile_offset) / $regfile_grid) * $regfile_grid + $regfile_offset}]
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation R0 -exact
  $inst setPlacementStatus LOCKED
  puts [format "regfile %s at %.3f %.3f" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set x [expr {$x + [$regfile_master getWidth] + $regfile_gap}]
}

# PHY notch at the south-east corner of the die
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(TOP_NOTCH) notch_x1 notch_y1 notch_x2 notch_y2
set notch_box [lmap value $::env(TOP_NOTCH) { expr {round($value * $dbu)} }]
lassign $notch_box box_x1 box_y1 box_x2 box_y2

# hard placement blockage
create_blockage -region [list $notch_x1 $notch_y1 $notch_x2 $notch_y2]

# routing blockage on every layer
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  odb::dbObstruction_create $block $layer $box_x1 $box_y1 $box_x2 $box_y2
}

# rows that reach into the notch end at its west edge
set row_count 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMin] >= $box_y2 || [$row_box yMax] <= $box_y1 || [$row_box xMax] <= $box_x1} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set origin_x [lindex [$row getOrigin] 0]
  set origin_y [lindex [$row getOrigin] 1]
  set site_count [expr {($box_x1 - $origin_x) / $site_width}]
  set name [$row getName]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  if {$site_count > 0} {
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $site_count $spacing
  }
  incr row_count
}
puts "notch $notch_x1 $notch_y1 $notch_x2 $notch_y2: $row_count rows cut"

# scan flops
source [file join [file dirname [info script]] .. common scan_swap.tcl]

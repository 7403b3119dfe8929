# Bump landing pads on M9, each on its own net's M8 straps
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set m9 [$tech findLayer M9]

# pad stripes and their pins
set stripe_count [dict create VDD 0 VSS 0]
foreach {net_name x1 y1 x2 y2} $::env(TOP_BUMP_STRIPES) {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set box {}
  foreach value [list $x1 $y1 $x2 $y2] {
    lappend box [expr {round($value * $dbu)}]
  }
  odb::dbSBox_create $swire $m9 {*}$box STRIPE

  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $m9 {*}$box
  $bpin setPlacementStatus FIRM
  dict incr stripe_count $net_name
}
puts "bump pad stripes: [dict get $stripe_count VDD] VDD, [dict get $stripe_count VSS] VSS"

# V8 arrays where a stripe crosses an M8 strap of its net
pdngen -reset
define_pdn_grid -existing -name bumps
add_pdn_connect -grid bumps -layers {M8 M9} -cut_pitch 0.114
pdngen

# Bump landing pads on M9, each on its own net's M8 straps
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set m9 [$tech findLayer M9]
set half [expr {round(8.0 * $dbu)}]

set pad_count [dict create VDD 0 VSS 0]
foreach {net_name x y} $::env(TOP_BUMPS) {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  odb::dbSBox_create $swire $m9 [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}] STRIPE

  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $m9 [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  $bpin setPlacementStatus FIRM
  dict incr pad_count $net_name
}
puts "bump pads: [dict get $pad_count VDD] VDD, [dict get $pad_count VSS] VSS"

# V8 arrays where a pad crosses an M8 strap of its net
pdngen -reset
define_pdn_grid -existing -name bumps
add_pdn_connect -grid bumps -layers {M8 M9} -cut_pitch 0.114
pdngen

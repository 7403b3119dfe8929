# Supply pins: M6 shapes only where the top's M7 straps cross

# The top runs upright M7 straps 0.544 um wide. VDD straps lie at 2.592 um plus multiples of
# 10.368 um, VSS straps 5.184 um further, both in this partition's own x. The top must place every
# partition with its origin at a multiple of 10.368 um in x (324 sites, 162 M7 tracks). Pins are
# placed only there, so sign-off of this partition includes the drop along its M6 straps.
set m7_pitch 10.368
set m7_width 0.544
set m7_offsets {VDD 2.592 VSS 7.776}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die_width [[$block getDieArea] xMax]
set half_width [expr {round($m7_width * $micron / 2)}]
set pitch [expr {round($m7_pitch * $micron)}]

dict for {name offset} $m7_offsets {
  set net [$block findNet $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set count 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6"} {
        continue
      }
      for {set x [expr {round($offset * $micron)}]} {$x < $die_width} {incr x $pitch} {
        if {$x - $half_width < [$wire xMin] || $x + $half_width > [$wire xMax]} {
          continue
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [$wire getTechLayer] \
          [expr {$x - $half_width}] [$wire yMin] [expr {$x + $half_width}] [$wire yMax]
        $pin setPlacementStatus FIRM
        incr count
      }
    }
  }
  puts "Supply pins of $name: $count"
}

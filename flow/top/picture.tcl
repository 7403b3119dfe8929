# Picture of a top-level DEF: cells, macros and bump pads, without the grid below them
foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
read_def $::env(TOP_DEF)

set block [ord::get_db_block]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        odb::dbSBox_destroy $box
      }
    }
  }
}
save_image -resolution 0.25 $::env(TOP_IMAGE)

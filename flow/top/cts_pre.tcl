# Clock wires and regfile clock pins before the tree is built

# Clock wires are estimated on M5, not at the platform's average of all layers.
set_wire_rc -clock -layer M5

# The tree builder would put the regfiles on a macro tree of their own, clocked well ahead of the
# registers. Their clock pins are taken off the tree here and hung on its leaf level afterwards.
set ::regfile_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  foreach pin_name {wclk rclk} {
    set pin [$inst findITerm $pin_name]
    lappend ::regfile_clock_pins [list [$inst getName] $pin_name [[$pin getNet] getName]]
    $pin disconnect
  }
}
puts "regfile clock pins taken off the tree: [llength $::regfile_clock_pins]"

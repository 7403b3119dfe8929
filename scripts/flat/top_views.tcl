# Netlist and extracted parasitics of the routed top for the block's power, as the hand-off
# writes them

foreach lib $::env(FLAT_TOP_LIBS) {
  read_liberty $lib
}
read_db $::env(FLAT_TOP_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLAT_RCX_RULES)
write_spef $::env(FLAT_TOP_SPEF)

# Cells without a Liberty view are physical only (fill, taps and decaps).
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(FLAT_TOP_NETLIST)

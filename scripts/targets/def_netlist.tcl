# Netlist of a layout without its physical cells, for flat timing

foreach lef $::env(TARGETS_LEFS) {
  read_lef $lef
}
read_def $::env(TARGETS_DEF)

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(TARGETS_NETLIST)

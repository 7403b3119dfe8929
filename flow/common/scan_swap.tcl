# Scan flops in place of plain flops, by name, before placement

# Every flop of the netlist is a DFFHQN or DFFLQN, whose scan twin SDFH or SDFL has the same D, CLK
# and QN pins plus SE and SI. The twin stores the same value, so the netlist keeps its function with
# scan_en low. QN is the only output, so each chain inverts at every stage.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set unswapped {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFF|DHL|DLL)} [$master getName]]} {
    continue
  }
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive flavor]} {
    lappend unswapped "[$inst getName] ([$master getName])"
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor]

  # The new cell takes the old name, so registers keep their RTL names.
  set name [$inst getName]
  set location [$inst getLocation]
  set pins {}
  foreach pin {D CLK QN} {
    dict set pins $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}__swapped"
  set scan_flop [odb::dbInst_create $block $twin $name]
  $scan_flop setLocation {*}$location
  odb::dbInst_destroy $inst
  dict for {pin net} $pins {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "Scan swap: $swapped flops"
if {[llength $unswapped] > 0} {
  utl::error FLW 9001 "Flops without a scan twin: [join [lrange $unswapped 0 9] {, }]"
}

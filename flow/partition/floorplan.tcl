# Partition outline, sized from the synthesized netlist

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# cell, flop and macro area of the netlist
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive flavor]} {
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor]
    set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $micron / $micron}]
    set scan_area [expr {$scan_area + $twin_area - $area}]
  }
}

# The outline is set for 54% utilization (cells, taps and macros over the core) at the end of the
# flow. Scan flops add their exact area above. Clock tree, hold buffers on the 552 SRAM inputs and
# timing repair are taken to add another 15% to the scan netlist, and taps half a percent of the core.
#   core = (1.15 * (cells + scan) + macros) / (0.54 - 0.005)
# The height stays at the first cut (390 rows, 105.3 um), so the spine and the hub keep their places,
# and the width takes the growth. The strap strip has no rows, so it is added beyond that core.
set target_utilization 0.54
set growth 1.15
set tap_share 0.005
set row_height 0.27
set site_width 0.054
set core_height [expr {390 * $row_height}]
set final_area [expr {$growth * ($cell_area + $scan_area) + $macro_area}]
set core_area [expr {$final_area / ($target_utilization - $tap_share)}]
set strip_width $::env(STRAP_STRIP_WIDTH)
set sized_width [expr {ceil(($core_area / $core_height + $strip_width) / $site_width) * $site_width}]

# The outline has been fixed since the RTL freeze at 3,472 sites, the width this sizing gave then.
# A later netlist may not grow it, so the sizing only reports the width it would ask for, and
# more than 1% over the fixed width stops the flow.
set core_width [expr {3472 * $site_width}]
puts [format "Partition core width sized from the netlist %.3f um, fixed at %.3f um" $sized_width $core_width]
if {$sized_width > 1.01 * $core_width} {
  utl::error FLW 9021 [format "The netlist asks for a core %.3f um wide, over the fixed %.3f um." \
    $sized_width $core_width]
}

# The margin keeps pins clear of the end caps and is a whole number of sites and rows.
set margin_x [expr {20 * $site_width}]
set margin_y [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "Partition cells %.1f um2, scan swap %.1f um2, macros %.1f um2" $cell_area $scan_area $macro_area]
puts [format "Partition core %.3f x %.3f um, die %s" $core_width $core_height $::env(DIE_AREA)]

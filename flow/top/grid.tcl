# Top power grid: rails and M5/M6 in the hub and spine, M7 over everything, M8 under the bumps
source [file join [file dirname [info script]] straps.tcl]

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# M7 follows the partition's supply pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set first [lindex [partition_instances $block] 0]
lassign [partition_straps [$first getMaster]] pitch vdd_centre vss_centre width
set core_x1 [[$block getCoreArea] xMin]
set strap_x [expr {[[$first getBBox] xMin] + $vdd_centre - $width / 2}]
set m7_pitch [expr {double($pitch) / $dbu}]
set m7_width [expr {double($width) / $dbu}]
set m7_spacing [expr {double($vss_centre - $vdd_centre - $width) / $dbu}]
set m7_offset [expr {double(($strap_x - $core_x1) % $pitch) / $dbu}]
puts [format "M7 straps: width %.3f spacing %.3f pitch %.3f offset %.3f" $m7_width $m7_spacing $m7_pitch $m7_offset]

# standard cell grid
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}

# partitions: M6 pins under the M7 straps
define_pdn_grid -name partition -voltage_domains CORE -macro -cells vdb_partition -halo {2 2 2 2}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# regfiles: M4 pins under the M5 straps
define_pdn_grid -name regfile -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {2 2 2 2}
add_pdn_connect -grid regfile -layers {M4 M5}

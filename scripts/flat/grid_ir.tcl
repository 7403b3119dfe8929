# Static IR drop of the flat block, one rail and one workload a session

set rail $::env(FLAT_RAIL)
set out $::env(FLAT_OUT)
set supply $::env(FLAT_SUPPLY)
set failed 0

proc fail {text} {
  puts "FAIL $text"
  incr ::failed
}

proc require_file {path} {
  if {![file readable $path]} {
    puts "FAIL input: $path is missing"
    exit 1
  }
}

# layout
foreach lef $::env(FLAT_LEFS) {
  require_file $lef
  read_lef $lef
}
require_file $::env(FLAT_DEF)
read_def $::env(FLAT_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Layers take the platform's sheet resistance and via cuts. M8 and M9 have none there, so they
# take M7's per-square value, which is above the extraction rules' and errs high.
# The platform's values are in kOhm a micron, which a session without Liberty reads right only
# with these units.
set_cmd_units -time ps -capacitance fF -resistance kOhm -distance um
source $::env(PLATFORM_DIR)/setRC.tcl
set m7 [$tech findLayer M7]
foreach name {M8 M9} {
  [$tech findLayer $name] setResistance [$m7 getResistance]
}
foreach name {M1 M7 M8 M9} {
  set layer [$tech findLayer $name]
  puts [format "layer %s: %.4g ohm a square" $name [$layer getResistance]]
}

# supply pins of every cell and macro
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# Instance power from the table. Names there carry no DEF escapes.
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}
require_file $::env(FLAT_POWER)
set table [open $::env(FLAT_POWER)]
gets $table header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  fail "power: $::env(FLAT_POWER) header is '$header'"
}
set powered [dict create]
set total 0.0
set line_number 1
while {[gets $table line] >= 0} {
  incr line_number
  set fields [split $line \t]
  set watts [lindex $fields 5]
  if {[llength $fields] != 6 || ![string is double -strict $watts] || $watts < 0} {
    fail "power: line $line_number cannot be read: $line"
    continue
  }
  set name [lindex $fields 0]
  if {![dict exists $instances $name]} {
    fail "power: $name is not in the layout"
    continue
  }
  set inst [dict get $instances $name]
  if {[[$inst getMaster] getName] ne [lindex $fields 1]} {
    fail "power: $name is [[$inst getMaster] getName] in the layout and [lindex $fields 1] in the table"
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  dict set powered $name 1
  set total [expr {$total + $watts}]
}
close $table
puts [format "power: %d instances, %.4f mW" [dict size $powered] [expr {$total * 1e3}]]

# Physical cells are not in the netlists and draw nothing here. Any other cell without a power
# means the table and the layout disagree.
set physical 0
set unpowered {}
dict for {name inst} $instances {
  if {[dict exists $powered $name]} continue
  if {[regexp $::env(FLAT_PHYSICAL_CELLS) [[$inst getMaster] getName]]} {
    incr physical
  } else {
    lappend unpowered $name
  }
}
puts "power: $physical physical cells without power"
if {[llength $unpowered] > 0} {
  fail "power: [llength $unpowered] cells without power, such as [lrange [lsort $unpowered] 0 4]"
}

# solve
file mkdir $out
file delete -force $out/$rail.errors
set sources $::env(FLAT_SOURCES)
require_file $sources
if {[catch {
  analyze_power_grid -net $rail -vsrc $sources -error_file $out/$rail.errors \
    -voltage_file $out/$rail.voltage.csv -enable_em -em_outfile $out/$rail.current.csv
} message]} {
  fail "solve $rail: $message"
}
if {[file exists $out/$rail.errors] && [file size $out/$rail.errors] > 0} {
  fail "solve $rail: the grid is not in one piece, see $out/$rail.errors"
}
foreach file [list $out/$rail.voltage.csv $out/$rail.current.csv] {
  if {![file exists $file]} {
    fail "solve $rail: $file was not written"
  }
}

if {$failed > 0} {
  puts "grid $rail: $failed failed"
  exit 1
}
puts "grid $rail: passed"

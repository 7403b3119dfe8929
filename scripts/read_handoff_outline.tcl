# Hand-off abstract and DEF read back into OpenROAD, which must see the L

set passed 0
set failed 0

proc check {rule ok figure} {
  if {$ok} {
    incr ::passed
    puts "pass $rule: $figure"
  } else {
    incr ::failed
    puts "FAIL $rule: $figure"
  }
}

proc area {box} {
  lassign $box x1 y1 x2 y2
  expr {($x2 - $x1) * ($y2 - $y1)}
}

proc common {first second} {
  lassign $first a1 b1 a2 b2
  lassign $second c1 d1 c2 d2
  expr {max(0, min($a2, $c2) - max($a1, $c1)) * max(0, min($b2, $d2) - max($b1, $d1))}
}

# OpenROAD keeps the layers of a second LEF in a technology of its own and drops the block's
# OVERLAP shape with ODB-0176. Given OUTLINE_ADDITION, the files are read one by one as a chip
# team would, and only the obstructions and pins are checked. Otherwise the technology LEF must
# be a copy with the addition appended.
read_lef $::env(OUTLINE_TECH_LEF)
set separate [expr {[info exists ::env(OUTLINE_ADDITION)] && $::env(OUTLINE_ADDITION) ne ""}]
if {$separate} {
  read_lef $::env(OUTLINE_ADDITION)
}
foreach lef $::env(OUTLINE_LEFS) {
  read_lef $lef
}

# abstract
set macro $::env(OUTLINE_MACRO)
set master [[ord::get_db] findMaster $macro]
check master [expr {$master ne "NULL" && $master ne ""}] "MACRO $macro read"
if {$master eq "NULL" || $master eq ""} {
  puts "outline read-back: $passed passed, $failed failed"
  exit 1
}
set dbu [[[$master getLib] getTech] getDbUnitsPerMicron]
lassign [lmap value $::env(OUTLINE_DIE) { expr {round($value * $dbu)} }] - - width height
set notch [lmap value $::env(OUTLINE_NOTCH) { expr {round($value * $dbu)} }]
lassign $notch notch_x1 - - notch_y2
set corners [list 0 0 $notch_x1 0 $notch_x1 $notch_y2 $width $notch_y2 $width $height 0 $height]
set die_box [list 0 0 $width $height]
set l_area [expr {[area $die_box] - [area $notch]}]

check size [expr {[$master getWidth] == $width && [$master getHeight] == $height}] \
  "SIZE [$master getWidth] by [$master getHeight] database units"

set overlap {}
set others {}
foreach shape [$master getObstructions] {
  set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  if {[[$shape getTechLayer] getName] eq "OVERLAP"} {
    lappend overlap $box
  } else {
    lappend others [list [[$shape getTechLayer] getName] $box]
  }
}

# The boxes cover the L exactly when each lies in it, none overlaps another and their areas add
# up to its own.
set covered 0
set cover_ok [expr {[llength $overlap] > 0}]
foreach box $overlap {
  set covered [expr {$covered + [area $box]}]
  if {[common $box $die_box] != [area $box] || [common $box $notch] > 0} {
    set cover_ok 0
  }
}
for {set first 0} {$first < [llength $overlap]} {incr first} {
  for {set second [expr {$first + 1}]} {$second < [llength $overlap]} {incr second} {
    if {[common [lindex $overlap $first] [lindex $overlap $second]] > 0} {
      set cover_ok 0
    }
  }
}
if {$separate} {
  puts "read as separate files: [llength $overlap] OVERLAP boxes"
} else {
  check overlap [expr {$cover_ok && $covered == $l_area}] \
    [format "%d OVERLAP boxes covering %.3f of the L's %.3f um2" [llength $overlap] \
    [expr {$covered / double($dbu * $dbu)}] [expr {$l_area / double($dbu * $dbu)}]]
}

set entering {}
set layers {}
foreach shape $others {
  lassign $shape layer box
  dict incr layers $layer
  if {[common $box $notch] > 0} {
    lappend entering $layer
  }
}
set detail "[llength $others] boxes on [dict size $layers] layers, [llength $entering] in the notch"
if {[llength $entering] > 0} {
  append detail " ([join [lsort -unique $entering] {, }])"
}
check obstructions [expr {[llength $others] > 0 && [llength $entering] == 0}] $detail

set pin_boxes 0
set entering 0
foreach term [$master getMTerms] {
  foreach pin [$term getMPins] {
    foreach shape [$pin getGeometry] {
      incr pin_boxes
      if {[common [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $notch] > 0} {
        incr entering
      }
    }
  }
}
check pins [expr {$pin_boxes > 0 && $entering == 0}] "$pin_boxes pin boxes, $entering in the notch"

# hand-off DEF
if {[info exists ::env(OUTLINE_DEF)] && $::env(OUTLINE_DEF) ne ""} {
  read_def $::env(OUTLINE_DEF)
  set points [[[ord::get_db_block] getDieAreaPolygon] getPoints]
  set vertices {}
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend vertices [list [$point getX] [$point getY]]
  }
  set vertices [lsort -unique $vertices]
  set expected [lsort -unique [lmap {x y} $corners { list $x $y }]]
  check die [expr {$vertices eq $expected}] "die area of [llength $vertices] corners: [join $vertices {, }]"
}

puts "outline read-back: $passed passed, $failed failed"
exit [expr {$failed > 0}]

# Flat timing of the top with every partition copy, one mode and corner a session

set mode $::env(TARGETS_MODE)
set corner $::env(TARGETS_CORNER)
set checks $::env(TARGETS_CHECKS)
set reports $::env(TARGETS_REPORTS)
set passed 0
set failed 0

proc check {ok rule object figure} {
  if {$ok} {
    incr ::passed
    puts "pass $rule $object: $figure"
  } else {
    incr ::failed
    puts "FAIL $rule $object: $figure"
  }
}

proc finish {} {
  puts "session $::mode $::corner: $::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

proc require_file {path} {
  if {![file readable $path]} {
    check 0 input $path "missing"
    finish
  }
}

# Reports are parsed for their figures. A line that does not parse fails the session.
proc report_figure {pattern command} {
  with_output_to_variable text $command
  if {![regexp $pattern $text -> figure] || ![string is double -strict $figure]} {
    check 0 report [lindex $command 0] "no figure in: [string trim $text]"
    finish
  }
  return $figure
}

# netlists
foreach lib $::env(TARGETS_LIBS) {
  require_file $lib
  read_liberty $lib
}
require_file $::env(TARGETS_PARTITION_NETLIST)
require_file $::env(TARGETS_TOP_NETLIST)
read_verilog $::env(TARGETS_PARTITION_NETLIST)
read_verilog $::env(TARGETS_TOP_NETLIST)
link_design $::env(TARGETS_TOP)

set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $::env(TARGETS_PARTITION)} {
    lappend partitions [get_full_name $cell]
  }
}
set partitions [lsort $partitions]
check [expr {[llength $partitions] == $::env(TARGETS_PARTITION_COUNT)}] copies $::env(TARGETS_PARTITION) \
  "[llength $partitions] linked ($partitions)"

# parasitics
# An empty top SPEF is allowed only by name, for a top that is placed but not routed.
set top_spef $::env(TARGETS_TOP_SPEF)
set partition_spef $::env(TARGETS_PARTITION_SPEF)
require_file $partition_spef
if {$top_spef ne ""} {
  require_file $top_spef
} else {
  puts "note parasitics top: none given, so the top's own wires are not timed"
}

proc read_parasitics {} {
  if {$::top_spef ne ""} {
    read_spef $::top_spef
  }
  foreach instance $::partitions {
    read_spef -path $instance $::partition_spef
  }
}

read_parasitics

# constraints of the mode, with the SRAM derates of this one corner
set ::env(SIGNOFF_MODE) $mode
set ::env(CORNERS) $corner
set propagated [expr {$::env(TARGETS_CLOCKS) eq "propagated"}]
set ::clock_tree_built $propagated

# The timer keeps no clock-path slew limit that a script can read back, so the limits are
# taken down as the SDC sets them.
set clock_path_limits [dict create]
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set value {}
    set skip 0
    foreach word [lrange $args 0 end-1] {
      if {$skip} {
        set skip 0
      } elseif {[string index $word 0] eq "-"} {
        set skip [expr {$word in {-corner}}]
      } elseif {[string is double -strict $word]} {
        set value $word
      }
    }
    foreach clock [get_clocks [lindex $args end]] {
      dict set ::clock_path_limits [get_name $clock] $value
    }
  }
  sdc_set_max_transition {*}$args
}

require_file $::env(TARGETS_SDC)
source $::env(TARGETS_SDC)

# The partition's SRAMs have a typical view only. The top's SDC derates its own regfiles, so
# the partition SDC's macro derates, and the lines that set their values, are applied here as well.
require_file $::env(TARGETS_PARTITION_SDC)
set sdc [open $::env(TARGETS_PARTITION_SDC)]
foreach line [split [read $sdc] \n] {
  if {[regexp {^\s*(set macro_\w+ |set_timing_derate\s.*get_lib_cells)} $line]} {
    puts "partition derate: [string trim $line]"
    eval $line
  }
}
close $sdc
foreach extra $::env(TARGETS_EXTRA_SDC) {
  require_file $extra
  puts "extra constraints: $extra"
  source $extra
}
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# The SDC sets port loads after the first read, and those loads are only timed right once the
# parasitics are read again.
read_parasitics

# setup and hold
if {"timing" in $checks} {
  set setup [report_figure {worst slack max (\S+)} {report_worst_slack -max -digits 1}]
  set setup_tns [report_figure {tns max (\S+)} {report_tns -max -digits 1}]
  set hold [report_figure {worst slack min (\S+)} {report_worst_slack -min -digits 1}]
  set hold_tns [report_figure {tns min (\S+)} {report_tns -min -digits 1}]
  check [expr {$setup >= 0}] setup "$mode $corner" "WNS $setup ps, TNS $setup_tns ps"
  check [expr {$hold >= 0}] hold "$mode $corner" "WNS $hold ps, TNS $hold_tns ps"

  foreach {check delay} {setup max hold min} {
    puts "worst $check endpoints, $mode $corner"
    with_output_to_variable text [list report_checks -path_delay $delay -group_path_count 5 -format end -digits 1]
    foreach line [split $text \n] {
      if {[string trim $line] ne ""} {
        puts "  $line"
      }
    }
  }
  set paths [file join $reports paths_${mode}_${corner}.txt]
  with_output_to_variable text {
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1
  }
  set file [open $paths w]
  puts $file $text
  close $file
  puts "worst paths in full: $paths"
}

# clock arrival at the registers
# Clock gates and macros are left out: a gate is reached early by design, and the SRAMs are
# reported on their own line.
proc register_arrivals {clock} {
  set arrivals {}
  set macros {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set drives_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[get_property $output is_clock]} {
        set drives_clock 1
      }
    }
    if {$drives_clock} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    if {[get_property $cell is_memory]} {
      lappend macros $arrival
    } else {
      dict set arrivals [get_full_name $pin] $arrival
    }
  }
  list $arrivals $macros
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  format "%.1f to %.1f ps, mean %.1f, %d pins" $low $high $mean [llength $values]
}

if {"skew" in $checks} {
  set skew_clock $::env(TARGETS_SKEW_CLOCK)
  set skew_max $::env(TARGETS_SKEW_MAX_PS)
  lassign [register_arrivals $skew_clock] arrivals macros
  if {!$propagated} {
    check 0 skew "$skew_clock $mode $corner" "ideal clocks, no tree to measure"
  } elseif {[dict size $arrivals] == 0} {
    check 0 skew "$skew_clock $mode $corner" "no register clock pin has an arrival"
  } else {
    set groups [dict create top {}]
    foreach instance $partitions {
      dict set groups $instance {}
    }
    dict for {pin arrival} $arrivals {
      set group top
      foreach instance $partitions {
        if {[string match $instance/* $pin]} {
          set group $instance
        }
      }
      dict lappend groups $group $arrival
    }
    dict for {group values} $groups {
      if {[llength $values] == 0} {
        check 0 registers "$skew_clock $group" "none found"
      } else {
        puts "latency $skew_clock $group: [spread $values]"
      }
    }
    if {[llength $macros] > 0} {
      puts "latency $skew_clock SRAM clock pins: [spread $macros]"
    }
    set values [dict values $arrivals]
    set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    check [expr {$skew <= $skew_max}] skew "$skew_clock $mode $corner" \
      [format "%.1f ps over %d registers (limit %s ps)" $skew [llength $values] $skew_max]

    foreach other $::env(TARGETS_BALANCED_CLOCKS) {
      if {[llength [get_clocks -quiet $other]] == 0} {
        puts "note latency $other: not a clock in mode $mode"
        continue
      }
      set other_values [dict values [lindex [register_arrivals $other] 0]]
      if {[llength $other_values] == 0} {
        puts "note latency $other: no registers"
        continue
      }
      puts "latency $other: [spread $other_values]"
      set offset [expr {[tcl::mathop::+ {*}$other_values] / [llength $other_values]
        - [tcl::mathop::+ {*}$values] / [llength $values]}]
      puts [format "latency $other against $skew_clock: mean %+.1f ps" $offset]
    }
  }
}

# clock-path slew
# Every pin that carries a clock is held to the SDC's clock-path limit of its clock. Where a
# pin carries several clocks, the tightest limit applies.
if {"slew" in $checks} {
  set limits $clock_path_limits
  if {[dict size $limits] == 0} {
    check 0 clock_slew "$mode $corner" "no clock has a clock-path slew limit in this session"
  } else {
    set worst {}
    set pins 0
    set over 0
    set clock_pins [get_pins -hierarchical -filter "is_clock == 1 && is_hierarchical == 0" *]
    foreach pin $clock_pins {
      set limit {}
      foreach clock [get_property $pin clocks] {
        set name [get_name $clock]
        if {[dict exists $limits $name]} {
          lappend limit [dict get $limits $name]
        }
      }
      if {$limit eq ""} {
        continue
      }
      set limit [tcl::mathfunc::min {*}$limit]
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        check 0 clock_slew [get_full_name $pin] "no slew"
        continue
      }
      incr pins
      if {$slew > $limit} {
        incr over
        if {$over <= 20} {
          puts [format "over clock_slew %s: %.1f ps (limit %s ps)" [get_full_name $pin] $slew $limit]
        }
      }
      if {$worst eq "" || $slew > [lindex $worst 1]} {
        set worst [list [get_full_name $pin] $slew $limit]
      }
    }
    if {$pins == 0} {
      check 0 clock_slew "$mode $corner" "no clock pin found"
    } else {
      lassign $worst name slew limit
      check [expr {$over == 0}] clock_slew "$mode $corner" \
        [format "%d of %d clock pins over, worst %.1f ps at %s (limit %s ps)" $over $pins $slew $name $limit]
    }
  }
}

finish

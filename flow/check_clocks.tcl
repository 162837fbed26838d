source [file dirname [info script]]/settings.tcl

set database $::env(CLOCK_DATABASE)
set sdc $::env(CLOCK_SDC)
set corner $::env(CLOCK_CORNER)
set report $::env(CLOCK_REPORT)
set latency_limit 3.5                  ;# ns from the clock pad
set skew_limit 0.6                     ;# ns over all flop and macro clock pins

# Release 1.3 holds the core clock to tighter goals of its own at the slow corner. Sign-off's
# clock_skew_ns takes the widest spread of any mode, which in shift mode sets the test clock muxes'
# trees against the core tree, so these two stand here.
set goals {slow {latency 3.2 skew 0.5}}

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

# SESSION
# One corner a session, because latencies of several corners loaded together are mixed up.
switch -- $corner {
  slow { set libs $slow_libs }
  fast { set libs $fast_libs }
  default { stop "unknown corner $corner" }
}
foreach file [list $database $sdc] {
  if {![file isfile $file]} {
    stop "no file $file"
  }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $database
source [file dirname [info script]]/kit_rc.tcl
set_kit_rc {} $corner
set ::clock_tree_built 1
read_sdc $sdc

# The sign-off derate is applied here as well, whatever the constraints give.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PARASITICS
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
file mkdir [file dirname $report]
if {$routed} {
  set rules $platform/IHP_rcx_patterns.rules
  define_process_corner -ext_model_index 0 $rules
  extract_parasitics -ext_model_file $rules
  set spef [file rootname $report].spef
  write_spef $spef
  corner_spef $spef $corner $spef.$corner
  read_spef $spef.$corner
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# SINKS
# Register clock pins come from the timing checks. The macros' BIST clock pins have checks only while
# BIST is enabled, so every clock pin of a memory is added by its Liberty flag.
set sinks [get_pins -hierarchical -filter "is_register_clock==1" *]
set register_count [llength $sinks]
foreach memory [get_cells -hierarchical -filter "is_memory==1" *] {
  foreach pin [get_pins -of_objects $memory -filter "is_clock==1"] {
    if {![get_property $pin is_register_clock]} {
      lappend sinks $pin
    }
  }
}
set sink_names [dict create]
foreach pin $sinks {
  dict set sink_names [get_full_name $pin] 1
}

proc arrival {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    stop "[get_full_name $pin] has no $property arrival ($value)"
  }
  return $value
}

# Early arrivals carry the early derate and late ones the late derate. Nothing below the last pin that
# every sink of a clock shares can differ between them, so the OCV spread up to that pin is taken off
# the skew, as common path pessimism removal would.
proc common_point {clock} {
  global sink_names
  set source [get_property $clock sources]
  set net [get_nets [get_full_name $source]]
  set point $source
  while {1} {
    set branches {}
    foreach pin [get_pins -of_objects $net -filter "direction!=output"] {
      set outputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==output"]
      if {[llength $outputs] || [dict exists $sink_names [get_full_name $pin]]} {
        lappend branches [list $pin $outputs]
      }
    }
    if {[llength $branches] != 1} {
      return $point
    }
    lassign [lindex $branches 0] pin outputs
    if {[llength $outputs] != 1 || [dict exists $sink_names [get_full_name $pin]]} {
      return $pin
    }
    set point $outputs
    set net [get_nets -of_objects $point]
  }
}

proc common_credit {point} {
  if {[sta::object_type $point] eq "Port"} {
    return 0.0
  }
  set rise [expr {[arrival $point arrival_max_rise] - [arrival $point arrival_min_rise]}]
  set fall [expr {[arrival $point arrival_max_fall] - [arrival $point arrival_min_fall]}]
  return [expr {max(0.0, min($rise, $fall))}]
}

# ARRIVALS
# Every register and memory in the design is triggered on the rising edge.
set failures {}
set unclocked {}
foreach pin $sinks {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    lappend unclocked "[get_full_name $pin] ([llength $clocks] clocks)"
    continue
  }
  set clock [get_name $clocks]
  set early [arrival $pin arrival_min_rise]
  set late [arrival $pin arrival_max_rise]
  if {![info exists count($clock)]} {
    set count($clock) 0
    set earliest($clock) [list $early $pin]
    set latest($clock) [list $late $pin]
  }
  incr count($clock)
  if {$early < [lindex $earliest($clock) 0]} {
    set earliest($clock) [list $early $pin]
  }
  if {$late > [lindex $latest($clock) 0]} {
    set latest($clock) [list $late $pin]
  }
}

if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] clock pins are not reached by exactly one clock, first [lindex $unclocked 0]"
}

# LEVELS
# Each core_clk sink's path is cut where it leaves the pad, the trunk, the H-tree, the delay cells
# that balance its branch, and its gate or region buffer, so the delay and the spread of every level
# can be held to its budget. The balance cells have no budget of their own.
set level_names {pad trunk htree balance gate leaves}
set level_budget {pad 0.50 trunk 0.75 htree 1.05 balance 0.0 gate 0.25 leaves 0.55}

proc stage_level {cell} {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[string match sg13g2_IOPad* $master]} {
    return pad
  }
  if {[string match clock_trunk* $name]} {
    return trunk
  }
  if {[string match clock_delay* $name]} {
    return balance
  }
  if {[string match sg13g2_slgcp* $master] || [string match clock_region* $name]} {
    return gate
  }
  return other
}

proc stage_input {cell} {
  set master [get_property $cell ref_name]
  if {[string match sg13g2_slgcp* $master]} {
    set pin CLK
  } elseif {[string match sg13g2_IOPad* $master]} {
    set pin pad
  } else {
    set pin A
  }
  return [get_pins -of_objects $cell -filter "name==$pin"]
}

# Returns the late arrivals at the ends of the pad, trunk, H-tree, gate and leaf levels of one sink.
proc level_ends {sink} {
  set chain {}
  set pin $sink
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      stop "[get_full_name $pin] is on no net"
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1} {
      break
    }
    set cell [get_cells -of_objects $drivers]
    set chain [linsert $chain 0 [list [stage_level $cell] $drivers $pin]]
    set pin [stage_input $cell]
    if {[llength $pin] != 1} {
      stop "no clock input on [get_full_name $cell]"
    }
  }
  set ends [dict create]
  set seen {}
  foreach stage $chain {
    lassign $stage level output load
    lappend seen $level
    switch -- $level {
      pad { dict set ends pad [arrival $output arrival_max_rise] }
      balance {
        if {![dict exists $ends htree]} {
          dict set ends htree [arrival [stage_input [get_cells -of_objects $output]] arrival_max_rise]
        }
      }
      gate {
        set gate_input [arrival [stage_input [get_cells -of_objects $output]] arrival_max_rise]
        if {![dict exists $ends htree]} {
          dict set ends htree $gate_input
        }
        dict set ends balance $gate_input
        dict set ends gate [arrival $output arrival_max_rise]
      }
    }
  }
  # The trunk ends at the input of the stage after its last buffer.
  set last_trunk [lsearch -all $seen trunk]
  if {[llength $last_trunk]} {
    dict set ends trunk [arrival [lindex $chain [lindex $last_trunk end] 2] arrival_max_rise]
  }
  dict set ends leaves [arrival $sink arrival_max_rise]
  foreach level {pad trunk gate} {
    if {![dict exists $ends $level]} {
      stop "[get_full_name $sink] has no $level stage on its clock path"
    }
  }
  return $ends
}

foreach level $level_names {
  set level_delays($level) {}
}
foreach pin $sinks {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_name $clocks] ne "core_clk"} {
    continue
  }
  set ends [level_ends $pin]
  set start 0.0
  foreach level $level_names {
    set end [dict get $ends $level]
    lappend level_delays($level) [expr {$end - $start}]
    set start $end
  }
}

proc level_row {level delays budget} {
  set count [llength $delays]
  set mean [expr {[tcl::mathop::+ {*}$delays] / $count}]
  set low [tcl::mathfunc::min {*}$delays]
  set high [tcl::mathfunc::max {*}$delays]
  return [list $level $budget $mean $low $high [expr {$high - $low}]]
}
# A clock that reaches no sink fails below, and has no table.
set level_rows {}
if {[llength $level_delays(pad)]} {
  foreach level $level_names {
    lappend level_rows [level_row $level $level_delays($level) [dict get $level_budget $level]]
  }
}

# REPORT
set output [open $report w]
puts $output "Clock insertion delay and skew, $corner corner, rising edge, 5% OCV, parasitics $parasitics"
puts $output "database $database, $register_count register and [expr {[llength $sinks] - $register_count}] more memory clock pins"
puts $output ""
puts $output [format "%-9s %6s %9s %9s %9s %9s %9s  %s" clock sinks early_ns late_ns spread_ns credit_ns skew_ns "common point"]
foreach clock {core_clk adc_clk host_clk} {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    lappend failures "the constraints define no $clock"
    continue
  }
  if {![info exists count($clock)]} {
    lappend failures "$clock reaches no flop or macro clock pin"
    continue
  }
  set point [common_point [get_clocks $clock]]
  set credit [common_credit $point]
  lassign $earliest($clock) early early_pin
  lassign $latest($clock) late late_pin
  set spread [expr {$late - $early}]
  set skew [expr {$spread - $credit}]
  puts $output [format "%-9s %6d %9.3f %9.3f %9.3f %9.3f %9.3f  %s" $clock $count($clock) $early $late $spread $credit \
    $skew [get_full_name $point]]
  puts $output "          earliest [get_full_name $early_pin]"
  puts $output "          latest   [get_full_name $late_pin]"
  if {$late > $latency_limit} {
    lappend failures [format "%s insertion delay %.3f ns is over %.1f ns at the %s corner" $clock $late $latency_limit $corner]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "%s skew %.3f ns is over %.1f ns at the %s corner" $clock $skew $skew_limit $corner]
  }
  if {$clock eq "core_clk" && [dict exists $goals $corner]} {
    set goal [dict get $goals $corner]
    if {$late > [dict get $goal latency]} {
      lappend failures [format "%s insertion delay %.3f ns is over the release goal of %.1f ns" $clock $late [dict get $goal latency]]
    }
    if {$skew > [dict get $goal skew]} {
      lappend failures [format "%s skew %.3f ns is over the release goal of %.1f ns" $clock $skew [dict get $goal skew]]
    }
  }
}

if {[llength $level_rows]} {
  puts $output ""
  puts $output "core_clk delay per level, late rising arrivals in ns"
  puts $output [format "%-7s %7s %7s %7s %7s %7s" level budget mean min max spread]
  foreach row $level_rows {
    puts $output [format "%-7s %7.2f %7.3f %7.3f %7.3f %7.3f" {*}$row]
  }

  # The same table as a reStructuredText section, for the run records.
  set levels [open [file rootname $report]_levels.rst w]
  set title "[string totitle $corner] corner"
  puts $levels $title
  puts $levels [string repeat - [string length $title]]
  puts $levels ""
  puts $levels "Written by flow/check_clocks.tcl from [file tail $database], with parasitics $parasitics. Late"
  puts $levels "rising arrivals of the [llength $level_delays(pad)] core_clk sinks in ns, with the 5% derate."
  puts $levels ""
  set rule "=======  ======  ======  ======  ======  ======"
  puts $levels $rule
  puts $levels [format "%-7s  %6s  %6s  %6s  %6s  %6s" Level Budget Mean Min Max Spread]
  puts $levels $rule
  foreach row $level_rows {
    lassign $row level budget mean low high spread
    set budget_text none
    if {$budget > 0} {
      set budget_text [format %.2f $budget]
    }
    puts $levels [format "%-7s  %6s  %6.3f  %6.3f  %6.3f  %6.3f" $level $budget_text $mean $low $high $spread]
  }
  puts $levels $rule
  puts $levels ""
  if {[info exists count(core_clk)]} {
    puts $levels [format "Insertion delay %.3f ns, skew %.3f ns after %.3f ns of common path credit." \
      [lindex $latest(core_clk) 0] [expr {[lindex $latest(core_clk) 0] - [lindex $earliest(core_clk) 0] - [common_credit [common_point [get_clocks core_clk]]]}] \
      [common_credit [common_point [get_clocks core_clk]]]]
  }
  close $levels
}

# CROSS-CHECK
# The timer's own latency report covers the register clock pins only. Its rising-edge figures must
# equal the lowest and highest register arrivals found above.
with_output_to_variable latency_text {report_clock_latency -digits 3}
set register_sinks [lrange $sinks 0 [expr {$register_count - 1}]]
foreach clock [array names count] {
  set early 1e9
  set late -1e9
  foreach pin $register_sinks {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_name $clocks] eq $clock} {
      set early [expr {min($early, [arrival $pin arrival_min_rise])}]
      set late [expr {max($late, [arrival $pin arrival_max_rise])}]
    }
  }
  set section [string range $latency_text [string first "Clock $clock\n" $latency_text] end]
  set section [string range $section 0 [string first "fall -> fall" $section]]
  if {![string match "Clock $clock\n*" $section]
      || ![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $section -> reported_early reported_late]} {
    lappend failures "report_clock_latency gives no rising-edge latency line for $clock"
  } elseif {abs($reported_early - $early) > 0.002 || abs($reported_late - $late) > 0.002} {
    lappend failures [format "report_clock_latency gives %s %.3f to %.3f ns, the pins %.3f to %.3f ns" \
      $clock $reported_early $reported_late $early $late]
  }
}
puts $output ""
puts $output [string trim $latency_text]
puts $output ""
foreach failure $failures {
  puts $output "FAIL $failure"
}
if {![llength $failures]} {
  set met ""
  if {[dict exists $goals $corner]} {
    set met [format ", and core_clk within the release goals of %.1f ns and %.1f ns" \
      [dict get $goals $corner latency] [dict get $goals $corner skew]]
  }
  puts $output [format "PASS insertion delay within %.1f ns and skew within %.1f ns at the %s corner%s" \
    $latency_limit $skew_limit $corner $met]
}
close $output
puts [exec cat $report]
exit [expr {[llength $failures] ? 1 : 0}]

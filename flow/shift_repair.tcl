source $::env(FLOW_DIR)/corners.tcl
open_corners $build/4_2_clock_repair.odb
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
estimate_parasitics -placement

# TEST CLOCK BALANCE
# In test mode the ADC and host trees take core_clk through their test clock muxes, whose test
# inputs hang off one buffer at the trunk end, so they reach their flops before the core tree's
# H-tree, gates and leaves reach the core's: by about 1.8 ns at the slow corner in the release build
# of commit 7e14d1d. Every shift and capture path from those domains into the core then needed hold
# delay, and the final route's hold repair put 2.07 ns of it on the host receive FIFO's read logic,
# which func mode shares (func setup -0.92 ns there). So each mux's test input gets delay cells
# until its tree's mean late arrival meets the core tree's mean. The cells lie on the test branch
# alone, which func mode holds off by case analysis, so no func clock passes them.
set block [ord::get_db_block]
set test_delay_cell sg13g2_dlygate4sd3_1

# Sinks below a clock net: register and memory clock pins, through buffers, inverters and gates.
proc tree_sinks {net} {
  set sinks {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[get_property $pin is_register_clock] || ([[$inst getMaster] isBlock] && [get_property $pin is_clock])} {
        lappend sinks $pin
        continue
      }
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins property} {
  set times {}
  foreach pin $pins {
    set value [get_property $pin $property]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend times $value
    }
  }
  if {[llength $times] == 0} {
    error "no clock arrivals on [llength $pins] sinks"
  }
  return [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
}

set test_net [$block findNet clock_test_mux]
if {$test_net eq "NULL"} {
  error "no net clock_test_mux: the clock tree stage names the test muxes' feed so"
}
set mux_inputs {}
set test_sinks {}
foreach iterm [$test_net getITerms] {
  if {[$iterm isInputSignal]} {
    set mux [$iterm getInst]
    lappend mux_inputs $iterm
    set sinks [tree_sinks [[$mux findITerm X] getNet]]
    dict set test_sinks [$mux getName] $sinks
    lappend all_test_sinks {*}$sinks
  }
}
if {[llength $mux_inputs] != 2} {
  error "clock_test_mux feeds [llength $mux_inputs] inputs, not the two test clock muxes"
}
set core_sinks {}
set test_names [dict create]
foreach pin $all_test_sinks {
  dict set test_names [get_full_name $pin] 1
}
foreach pin [get_pins -hierarchical -filter "is_register_clock==1" *] {
  if {![dict exists $test_names [get_full_name $pin]]} {
    lappend core_sinks $pin
  }
}
set core_late [mean_arrival $core_sinks arrival_max_rise]
set core_early [mean_arrival $core_sinks arrival_min_rise]
puts [format "test clock balance: core tree %d sinks, mean arrival %.3f ns late, %.3f ns early"   [llength $core_sinks] $core_late $core_early]

set test_delay_cells 0
foreach iterm $mux_inputs {
  set mux [$iterm getInst]
  set mux_pin [get_pins "[$mux getName]/[[$iterm getMTerm] getName]"]
  set sinks [dict get $test_sinks [$mux getName]]
  lassign [$mux getLocation] x y
  set location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
  set late [mean_arrival $sinks arrival_max_rise]
  set stage 0.0
  set count 0
  puts [format "test clock balance: %s, %d sinks, mean arrival %.3f ns late, %.3f ns early"     [$mux getName] [llength $sinks] $late [mean_arrival $sinks arrival_min_rise]]
  # Cells go in one at a time, each on the net that feeds the mux, until one more would leave the
  # tree further from the core's mean than it is.
  while {$count < 40} {
    set before $late
    insert_buffer -buffer_cell $test_delay_cell -net [get_full_name [get_nets -of_objects $mux_pin]]       -load_pins $mux_pin -location $location -buffer_name clock_test_delay -net_name clock_test_delay_net
    incr count
    incr test_delay_cells
    estimate_parasitics -placement
    set late [mean_arrival $sinks arrival_max_rise]
    if {abs($late - $core_late) > abs($before - $core_late)} {
      # One cell too many: the last one goes again.
      set driver [[[[$mux findITerm [[$iterm getMTerm] getName]] getNet] getFirstOutput] getInst]
      set input_net [[$driver findITerm A] getNet]
      set output_net [[$driver findITerm X] getNet]
      [$mux findITerm [[$iterm getMTerm] getName]] disconnect
      [$mux findITerm [[$iterm getMTerm] getName]] connect $input_net
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $output_net
      incr count -1
      incr test_delay_cells -1
      estimate_parasitics -placement
      set late [mean_arrival $sinks arrival_max_rise]
      break
    }
  }
  puts [format "test clock balance: %s, %d delay cells, mean arrival %.3f ns late, %.3f ns early"     [$mux getName] $count $late [mean_arrival $sinks arrival_min_rise]]
}
puts "test clock balance: $test_delay_cells delay cells"

# SHIFT TIMING
# In shift mode the ADC and host trees hang off the core tree through their test clock muxes, and
# scan_en and the tester inputs arrive early against the tree, so hold needs its own repair. Shift
# paths have over 18 ns of setup slack.
set hold_margin 0.1
report_worst_slack -max
report_worst_slack -min
repair_timing -hold -hold_margin $hold_margin

# SCAN INPUTS
# Each scan input reaches the first flop of its chain straight from its pad, with a tester hold of
# 0 ns against a clock that arrives about 3.5 ns after the pad. The routed clock arrived 0.8 ns
# later than this stage's estimate in the first sign-off, and hold repair after routing times the
# func mode only, so each scan input gets its own delay cells at its pad until its worst hold slack
# over both corners reaches 1 ns. Its setup slack is about 18 ns.
set scan_input_margin 1.0
set delay_cell sg13g2_dlygate4sd3_1
set block [ord::get_db_block]
foreach pad [$block getInsts] {
  if {![string match {gen_scan*u_pad_in} [$pad getName]]} {
    continue
  }
  set index [regsub -all {\D} [$pad getName] ""]
  for {set count 0} {$count < 12} {incr count} {
    set net [[$pad findITerm p2c] getNet]
    set path [find_timing_paths -path_delay min -through [get_nets [$net getName]]]
    set slack [get_property $path slack]
    if {$slack >= $scan_input_margin} {
      break
    }
    insert_buffer -buffer_cell $delay_cell -net [get_nets [$net getName]] \
      -buffer_name scan_in_delay_${index}_$count -net_name scan_in_delayed_${index}_$count
    estimate_parasitics -placement
  }
  puts [format "scan_in\[%s\]: %d delay cells, hold slack %.3f ns" $index $count $slack]
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min

global_connect
check_power_grid -net VDD -error_file $build/reports/grid_VDD.rpt
check_power_grid -net VSS -error_file $build/reports/grid_VSS.rpt
write_db $build/cts.odb

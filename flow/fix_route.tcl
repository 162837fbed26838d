source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/route_margin.tcl
source $::env(FLOW_DIR)/macro_diodes.tcl
set mode $::env(FIX_MODE)
open_corners $::env(FIX_INPUT)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$clock_max_routing_layer

# Each mode has a session of its own, since a session times one mode: shift mode first, which
# repairs hold and the scan enable tree, then func mode, which repairs setup and hold in rounds,
# each judged on a fresh global route, and routes the whole die on that route. In the third release
# build (commit c2d7f14) this stage ran in shift mode alone and routed the die there, and the route
# that func setup was judged on at sign-off was not the one its repair had read: -0.566 ns on 11
# endpoints, where the fix stage had read +0.21 ns on the first route. The drop ECO, which repairs
# func mode last on its fresh global routes, signed off at +0.396 ns on the same level.
set hold_margin [dict get {func 0.08 shift 0.1} $mode]  ;# ns, at the slow and the fast corner
set setup_margin 0.5                                    ;# ns, at the slow corner, func mode
set setup_target 0.2                                    ;# ns, on a fresh global route, func mode
set detour_slack 1.0     ;# ns: paths within this of failing on a global route get stronger drivers
set detour_load 40e-15   ;# F: on nets that load a driver of strength 1 or 2 with more than this

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

# GLOBAL ROUTE
# The settings of the global route stage, Metal4 over the macros included.
proc route_fresh {report} {
  global block
  set_global_routing_layer_adjustment Metal2 0.3
  set_global_routing_layer_adjustment Metal3 0.2
  set_global_routing_layer_adjustment Metal4 0.1
  set_global_routing_layer_adjustment Metal5 0.1
  set_global_routing_layer_adjustment TopMetal1 0.1
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set_global_routing_region_adjustment [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]] -layer Metal4 -adjustment 1.0
    }
  }
  global_route -congestion_iterations 50 -congestion_report_file $report
  estimate_parasitics -global_routing
}
route_fresh $build/reports/congestion_fix_$mode.rpt
puts "fix $mode on the session's first global route:"
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# ELECTRICAL
# Slew, capacitance and fanout are repaired in every round, before and after setup repair and after
# hold repair, since both add buffers. In the third release build a scan enable buffer drove a net
# that its global route read at 220 fF and its detailed route at 407 fF, against 300 fF, so
# capacitance is repaired to a margin of 40%. Buffering nets by length was tried and dropped: at
# 600 um it put 825 buffers on the wires that cross the macro tiers, and legalization carried one
# 272.6 um away.
proc repair_electrical {} {
  set_max_fanout 8 [current_design]
  repair_design -slew_margin 20 -cap_margin 40
}

# Only new and resized cells may move in legalization; every other placed cell is locked meanwhile.
proc legalize {} {
  global block before dbu
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [[$inst getMaster] getName] ne [lindex $before($name) 0]} {
      lappend resized $name
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 2] ne "PLACED"} {
      continue
    }
    $inst setPlacementStatus [expr {[info exists before($name)] && $name ni $resized ? "LOCKED" : "PLACED"}]
  }
  detailed_placement
  foreach name [array names before] {
    if {[lindex $before($name) 2] eq "PLACED"} {
      [$block findInst $name] setPlacementStatus PLACED
    }
  }
  # repair_design legalizes the cells that it inserts on its own, before the cells are locked, and
  # may move others then; the moves are counted for the log.
  set moved 0
  set farthest 0.0
  foreach name [array names before] {
    if {$name ni $resized} {
      lassign [[$block findInst $name] getLocation] x y
      lassign [lindex $before($name) 1] x0 y0
      if {$x != $x0 || $y != $y0} {
        incr moved
        set farthest [expr {max($farthest, (abs($x - $x0) + abs($y - $y0)) / double($dbu))}]
      }
    }
  }
  puts [format "fix: %d cells resized so far; %d other cells moved, at most %.1f um" [llength $resized] $moved $farthest]
}

# REPAIR
# Shift mode has over 18 ns of setup slack and is repaired for hold alone, in rounds until a fresh
# global route reads no hold miss. Func mode is repaired to a 0.5 ns setup margin, and rounds go on
# until a fresh global route reads at least 0.2 ns of setup slack and no hold miss, as in the drop
# ECO; its last fresh route is the guide for detailed routing.
set rounds [expr {$mode eq "func" ? {1 2 3 4} : {1 2 3}}]
foreach round $rounds {
  global_route -start_incremental
  repair_electrical
  if {$mode eq "func"} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
    size_long_net_drivers $detour_slack $detour_load
    repair_electrical
  }
  repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal

  # repair_timing leaves a few scan data inputs between distant branches of the tree (RSZ-0064).
  # Each gets delay cells at its own pin, one for every 0.15 ns that it misses the margin by, since
  # a cell takes about that at the fast corner. Scan data inputs are only timed in shift mode, where
  # setup has over 18 ns of slack.
  if {$mode eq "shift"} {
    set hold_cells 0
    foreach path [find_timing_paths -path_delay min -group_path_count 500 -slack_max $hold_margin] {
      set pin [get_property $path endpoint]
      if {[get_property $pin lib_pin_name] ne "SCD"} {
        continue
      }
      set count [expr {int(ceil(($hold_margin - [get_property $path slack]) / 0.15))}]
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects $pin] -load_pins $pin \
          -buffer_name scan_hold -net_name scan_hold_net
        incr hold_cells
      }
    }
    puts "scan data inputs: $hold_cells delay cells"
  }
  repair_electrical
  # A buffer in front of an SRAM pin makes a new net there, which gets its own diode.
  puts "macro diodes: [macro_diodes macro_diode_${mode}_$round] added in round $round"
  legalize

  # An incremental route of the changed nets can end with overflow (GRT-0116) where a full route
  # has none, so the die is routed again from scratch after each round.
  global_route -end_incremental -allow_congestion
  grt::set_allow_congestion 0
  grt::clear_route_guides
  route_fresh $build/reports/congestion_fix_${mode}_$round.rpt
  set wns [worst_slack -max]
  set whs [worst_slack -min]
  puts [format "fix: %s round %d, %d cells added so far, WNS %.3f ns, hold WNS %.3f ns on a fresh global route" \
    $mode $round [expr {[llength [$block getInsts]] - [array size before]}] $wns $whs]
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  if {$whs >= 0 && ($mode ne "func" || $wns >= $setup_target)} {
    break
  }
}
puts [format "fix: %d cells added in %s mode" [expr {[llength [$block getInsts]] - [array size before]}] $mode]
puts "fix $mode on the last global route:"
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end

if {$mode eq "shift"} {
  write_db $::env(FIX_OUTPUT)
  exit
}

# DETAILED ROUTE
proc route_details {} {
  global build
  detailed_route -output_drc $build/reports/fix_drc.rpt -droute_end_iter 64 -verbose 1
}
route_details

# ANTENNAS
set antenna_rounds 0
while {[check_antennas -report_file $build/reports/fix_antenna.rpt] > 0 && $antenna_rounds < 5} {
  repair_antennas -iterations 1 -ratio_margin 10
  detailed_placement
  global_connect
  route_details
  incr antenna_rounds
}

# FILL CELLS
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $::env(FIX_OUTPUT)

source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/route_margin.tcl
source $::env(FLOW_DIR)/macro_diodes.tcl
set eco $::env(ECO_DIR)
set mode $::env(ECO_MODE)
set input $::env(ECO_INPUT)
open_corners $input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists clock_max_routing_layer]} {
  set clock_top $clock_max_routing_layer
} else {
  set clock_top $max_routing_layer
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$clock_top

set hold_margin [dict get {func 0.08 shift 0.15} $mode]  ;# ns, at the slow and the fast corner
set setup_margin 0.5                                      ;# ns, at the slow corner, func mode
set detour_slack 1.0     ;# ns: paths within this of failing on a global route get stronger drivers
set detour_load 40e-15   ;# F: on nets that load a driver of strength 1 or 2 with more than this
set last_mode func                     ;# the mode whose session routes the new cells of both

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

# TIMING
# The ECO's database has no signal wires, so both modes are timed on a global route with the
# settings of the flow's global route stage, Metal4 over the macros included.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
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
global_route -congestion_iterations 50 -congestion_report_file $eco/reports/congestion_$mode.rpt
estimate_parasitics -global_routing

remove_fillers
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

puts "eco $mode on the session's first global route:"
report_worst_slack -max
report_worst_slack -min

# Only new and resized cells may move in legalization; every other placed cell is locked meanwhile.
proc legalize {} {
  global block before mode dbu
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
  puts [format "eco: %d cells resized in %s mode so far; %d other cells moved, at most %.1f um" \
    [llength $resized] $mode $moved $farthest]
}

# An incremental route of the changed nets ended with overflow (GRT-0116) on a trial of the release
# build's level with the straps of 85% spots, where the full route at the start of the session had
# none. So after each change the die is routed globally once more from scratch, as in the flow's
# global route stage, and that route must end without overflow.
proc route_again {report} {
  global_route -end_incremental -allow_congestion
  grt::set_allow_congestion 0
  grt::clear_route_guides
  global_route -congestion_iterations 50 -congestion_report_file $report
  estimate_parasitics -global_routing
}

# REPAIR
# The ECO routes the whole die again under the new straps, and that route is not the start
# database's: in the release build of commit 71b161e it lengthened the host receive FIFO's buffer
# tree into the packet engine's payload (setup -0.96 ns on 138 endpoints at sign-off, where this
# session's global route read -0.81 ns) and left the start database's slew misses. So the func
# session repairs slew, capacitance and fanout, then setup and hold. On a trial of the release
# build's level, a repair to a 0.3 ns margin read +0.29 ns on its incremental route and -0.09 ns on a
# fresh route of the same placement, and three rounds read -0.20, +0.06 and -0.03 ns on their fresh
# routes: the worst paths (the tune fitter's trim registers, the host receive FIFO into the payload)
# cross congested channels, where each new route detours differently. On the next level, a fresh
# route after the hold cells took a round's +0.24 ns to -0.14 ns. So the repair aims at a 0.5 ns
# margin, each round repairs setup and then hold and is judged on a fresh route, and rounds go on
# until that reads at least 0.2 ns of setup slack (a little over the 0.15 ns by which the sign-off
# read the old route worse than its global route) and no hold miss. Func mode is the last session,
# so its last fresh route is the guide for detailed routing. Shift mode has over 18 ns of setup slack
# and is repaired for hold alone, in rounds until a fresh route reads no hold miss.
set setup_target 0.2                   ;# ns, on a fresh global route
set setup_cells 0
set added {}
set rounds [expr {$mode eq "func" ? {1 2 3 4} : {1 2 3}}]

# ELECTRICAL
# In the third release build (commit 3594a31), setup repair in the first round put a single-strength
# buffer on bit 7 of the BIST address, 430 um from FFT bank 0, after that round's electrical repair
# had run, and no later round repaired slew: its fresh global route read 1.23 ns against the macro
# pin's 0.595 ns, and sign-off 1.02 ns. So slew, capacitance and fanout are repaired in every round
# of both modes, after setup repair and again after hold repair. In the same build a scan enable
# buffer of the level drove a net that its global route read at 220 fF and its detailed route at
# 407 fF, against 300 fF, so capacitance is repaired to a margin of 40%. Buffering nets by length
# was tried and dropped: at 600 um it put 808 buffers on the wires that cross the macro tiers,
# legalization carried one 272.6 um away, and the shift session's fresh route then read -0.173 ns
# of hold.
proc repair_electrical {} {
  set_max_fanout 8 [current_design]
  repair_design -slew_margin 20 -cap_margin 40
}
proc name_setup_cells {} {
  global block before setup_cells
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] && ![string match eco_setup_* $name] && ![string match eco_hold_* $name]
        && ![string match eco_diode_* $name]} {
      $inst rename eco_setup_$setup_cells
      incr setup_cells
    }
  }
}

foreach round $rounds {
  global_route -start_incremental
  repair_electrical
  name_setup_cells
  if {$mode eq "func"} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
    size_long_net_drivers $detour_slack $detour_load
    repair_electrical
    name_setup_cells
  }

  repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal

  # repair_timing leaves a few scan data inputs between distant branches of the tree (RSZ-0064).
  # Each gets delay cells at its own pin, one for every 0.15 ns that it misses the margin by. Scan
  # data inputs are only timed in shift mode, where setup has over 18 ns of slack.
  if {$mode eq "shift"} {
    foreach path [find_timing_paths -path_delay min -group_path_count 500 -slack_max $hold_margin] {
      set pin [get_property $path endpoint]
      if {[get_property $pin lib_pin_name] ne "SCD"} {
        continue
      }
      set count [expr {int(ceil(($hold_margin - [get_property $path slack]) / 0.15))}]
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects $pin] -load_pins $pin \
          -buffer_name scan_hold -net_name scan_hold_net
      }
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] && ![string match eco_setup_* $name] && ![string match eco_hold_* $name]
        && ![string match eco_diode_* $name]} {
      set name eco_hold_${mode}_[llength $added]
      $inst rename $name
      lappend added $name
    }
  }
  repair_electrical
  name_setup_cells
  # A buffer in front of an SRAM pin makes a new net there, which gets its own diode
  # (flow/macro_diodes.tcl).
  puts "eco: [macro_diodes eco_diode_${mode}_$round] macro diodes added in $mode round $round"

  legalize
  route_again $eco/reports/congestion_${mode}_$round.rpt
  set wns [worst_slack -max]
  set whs [worst_slack -min]
  puts [format "eco: %s round %d, %d setup and %d hold cells so far, WNS %.3f ns, hold WNS %.3f ns on a fresh global route" \
    $mode $round $setup_cells [llength $added] $wns $whs]
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  if {$whs >= 0 && ($mode ne "func" || $wns >= $setup_target)} {
    break
  }
}
report_checks -path_delay max -group_path_count 5 -format end
puts "eco: $setup_cells cells added by the electrical and setup repair"
puts [format "eco: %d hold cells in %s mode" [llength $added] $mode]

set report [open $eco/reports/hold_cells_$mode.txt w]
foreach name $added {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set driven ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set driven [[$iterm getNet] getName]
    }
  }
  puts $report [format "%-24s %-24s %9.2f %9.2f  %s" $name [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $driven]
}
close $report

puts "eco $mode on the final global route:"
report_worst_slack -max
report_tns
report_worst_slack -min
if {$mode ne $last_mode} {
  global_connect
  write_db $eco/3_$mode.odb
  exit
}

# ROUTE
# The whole die, from the guides of this session.
detailed_route -output_drc $eco/reports/hold_drc.rpt -droute_end_iter 64 -verbose 1

# ANTENNAS
# A delay cell next to a macro input leaves a long Metal2 run on the macro's side, so diodes go in
# as in the first route, with every other cell locked, and are renamed after the router's last run.
set antenna_rounds 0
while {[check_antennas -report_file $eco/reports/hold_antenna.rpt] > 0 && $antenna_rounds < 5} {
  set cells_before_diodes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend cells_before_diodes $inst
    }
  }
  repair_antennas -iterations 1 -ratio_margin 10
  detailed_placement
  foreach inst $cells_before_diodes {
    $inst setPlacementStatus PLACED
  }
  global_connect
  detailed_route -output_drc $eco/reports/hold_drc.rpt -droute_end_iter 64 -verbose 1
  incr antenna_rounds
}
set diodes 0
foreach inst [$block getInsts] {
  if {![info exists before([$inst getName])] && ![string match eco_hold_* [$inst getName]]
      && ![string match eco_setup_* [$inst getName]] && ![string match eco_diode_* [$inst getName]]} {
    $inst rename eco_antenna_hold_$diodes
    incr diodes
  }
}
puts "eco: $diodes antenna diodes after the hold cells"

# FILL CELLS
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_power_grid -net VDD -error_file $eco/reports/grid_VDD.rpt
check_power_grid -net VSS -error_file $eco/reports/grid_VSS.rpt
set antenna_nets [check_antennas -report_file $eco/reports/antenna_final.rpt]
puts "antenna nets: $antenna_nets"

# KIT RESISTANCES
# The flow's wire model is in the database's layer resistances, and the project's own drop scripts
# read them from there, so the database is written with the kit's values.
source [file dirname [file normalize [info script]]]/kit_resistance.tcl
set tech [ord::get_db_tech]
dict for {name value} [kit_resistances $tech_lef] {
  [$tech findLayer $name] setResistance $value
}

# VIEWS
# The database and DEF are written before extraction, which drops the router's patches.
write_db $eco/eco.odb
write_def $eco/eco.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $eco/eco.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $eco/eco_pg.v

# PARASITICS
set_kit_rc
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $eco/eco.spef

source $::env(FLOW_DIR)/session.tcl
open_stage $::env(CLOCK_ECO_INPUT)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$clock_max_routing_layer

# The tree stage and the global route stage balance core_clk's regions against their mean arrival on
# placement estimates, by 4x buffer stages ahead of each region's root. Those estimates miss the long
# wires from a region's root to a macro that stands far from it. On the level of commit fbf70d0 the
# frame path gate's root (at 1152, 1701 um) drove the window table macro's clock through 1.4 mm of
# wire to one leaf buffer beside the macro, and with three balance stages ahead of the gate the
# macro's clock pins came last of the die at 2.966 ns, slow corner, on the extracted final route,
# where the earliest register came at 2.208 ns: a skew of 0.617 ns against the specification's
# 0.6 ns (the project's clock check). The fix stages cannot move the latest sink, since they only add
# delay to early regions.
# Here, on the extracted wires of the route ECO stage, a region whose latest sink is later than the
# die's earliest sink by more than the target spread loses balance stages ahead of its root, nearest
# first, while each narrows the die's spread. Only the nets that change are routed again. The
# target spread is taken before the common path credit (0.14 ns at the slow corner on that level),
# so that the skew stays under the release goal of 0.5 ns with room for the new wires.
set target_spread 0.60                 ;# ns, latest late against earliest early, slow corner
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# REGION ROOTS
# The unit clock gates and the free regions' root buffers, as the tree stage made them.
set roots {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_slgcp* $master]} {
    lappend roots [$inst findITerm CLK]
  } elseif {[string match clock_region_* [$inst getName]] && [string match sg13g2_buf* $master]} {
    lappend roots [$inst findITerm A]
  }
}
if {[llength $roots] == 0} {
  stop "no region roots"
}

# The register and macro clock pins below a root, through buffers.
proc region_sinks {inst} {
  set sinks {}
  set pending [list $inst]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach output [$current getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$output getNet] getITerms] {
        if {$iterm eq $output || ![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[string match sg13g2_buf* [[$load getMaster] getName]]} {
          lappend pending $load
        } elseif {![string match sg13g2_antenna* [[$load getMaster] getName]]} {
          lappend sinks [get_pins [pin_name $iterm]]
        }
      }
    }
  }
  return $sinks
}

proc arrival {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    stop "[get_full_name $pin] has no $property arrival ($value)"
  }
  return $value
}

# For each root: earliest early and latest late sink arrival, and the sink count.
proc measure {roots} {
  set result [dict create]
  foreach root $roots {
    set early {}
    set late {}
    foreach pin [region_sinks [$root getInst]] {
      if {[llength [get_property $pin clocks]] == 0} {
        continue
      }
      lappend early [arrival $pin arrival_min_rise]
      lappend late [arrival $pin arrival_max_rise]
    }
    if {[llength $early] == 0} {
      stop "region [pin_name $root] has no timed sink"
    }
    dict set result $root [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [llength $early]]
  }
  return $result
}

proc die_extremes {regions} {
  set early {}
  set late {}
  dict for {root values} $regions {
    lappend early [lindex $values 0]
    lappend late [lindex $values 1]
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# The balance stages right ahead of a root, nearest first: buffers that the tree stage (clock_delay)
# or the global route stage (clock_balance) inserted, each driving only the next stage or the root.
# Each is given with its input pin, the pin that it drives, and its delay to that pin, late and early.
proc balance_stages {root} {
  set stages {}
  set pin $root
  while {1} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$driver eq "NULL" || $loads != 1 || [llength [$net getBTerms]] > 0} {
      break
    }
    set inst [$driver getInst]
    if {!([string match clock_delay* [$inst getName]] || [string match clock_balance* [$inst getName]])
        || ![string match sg13g2_buf* [[$inst getMaster] getName]]} {
      break
    }
    set input [$inst findITerm A]
    set to [get_pins [pin_name $pin]]
    set from [get_pins [pin_name $input]]
    set late [expr {[arrival $to arrival_max_rise] - [arrival $from arrival_max_rise]}]
    set early [expr {[arrival $to arrival_min_rise] - [arrival $from arrival_min_rise]}]
    lappend stages [list $inst $input $pin $late $early]
    set pin $input
  }
  return $stages
}

# PARASITICS
# The clock nets are timed on the extracted wires of the route ECO stage.
corner_spef $::env(CLOCK_ECO_SPEF) slow $build/clock_eco_slow.spef
read_spef $build/clock_eco_slow.spef
report_worst_slack -max
report_worst_slack -min
set regions [measure $roots]
lassign [die_extremes $regions] early late
puts [format "clock eco: %d regions, earliest %.3f ns, latest %.3f ns, spread %.3f ns before" \
  [dict size $regions] $early $late [expr {$late - $early}]]

# CHOICE
# A region later than the die's earliest sink by more than the target spread loses its nearest
# balance stage while that narrows the die's spread, by the stage's own delay and that of the wire
# after it. A region may then come a little earlier than the die's earliest sink before.
proc spread_of {regions} {
  lassign [die_extremes $regions] early late
  return [expr {$late - $early}]
}
set removals {}
foreach root $roots {
  lassign [dict get $regions $root] region_early region_late count
  set first_late $region_late
  set taken 0
  foreach stage [balance_stages $root] {
    lassign [die_extremes $regions] die_early die_late
    if {$region_late <= $die_early + $target_spread} {
      break
    }
    lassign $stage inst input output stage_late stage_early
    set trial [dict replace $regions $root \
      [list [expr {$region_early - $stage_early}] [expr {$region_late - $stage_late}] $count]]
    if {[spread_of $trial] >= [spread_of $regions] - 0.005} {
      break
    }
    set regions $trial
    set region_early [expr {$region_early - $stage_early}]
    set region_late [expr {$region_late - $stage_late}]
    incr taken
  }
  if {$taken > 0} {
    lappend removals [list $root [lrange [balance_stages $root] 0 [expr {$taken - 1}]]]
    puts [format "region %s: %d sinks, latest %.3f ns, %d stages to take out, then about %.3f to %.3f ns" \
      [pin_name $root] $count $first_late $taken $region_early $region_late]
  }
}
lassign [die_extremes $regions] early_then late_then
puts [format "clock eco: about %.3f to %.3f ns, spread %.3f ns, expected after the stages go out" \
  $early_then $late_then [expr {$late_then - $early_then}]]

# EDITS
# The router keeps track of the nets that change from here on.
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
remove_fillers
global_route -congestion_iterations 50 -congestion_report_file $build/reports/congestion_clock_eco.rpt
set ::clock_eco_incremental_report $build/reports/congestion_clock_eco_incremental.rpt
grt::set_congestion_report_file $::clock_eco_incremental_report
global_route -start_incremental

# The stages ahead of a root go out together: the root's pin joins the net that fed the farthest
# of them, and the nets between them are removed.
set touched {}
set taken_out 0
foreach removal $removals {
  lassign $removal root stages
  set feed [[lindex [lindex $stages end] 1] getNet]
  set nets {}
  foreach stage $stages {
    lappend nets [[lindex $stage 2] getNet]
  }
  $root disconnect
  foreach stage $stages {
    set inst [lindex $stage 0]
    puts "clock eco: take out [$inst getName] ([[$inst getMaster] getName]) ahead of [pin_name $root]"
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $inst
    incr taken_out
  }
  $root connect $feed
  foreach net $nets {
    if {[llength [$net getITerms]] > 0 || [llength [$net getBTerms]] > 0} {
      stop "net [$net getName] still has pins after its stages went out"
    }
    odb::dbNet_destroy $net
  }
  lappend touched $feed
}
puts "clock eco: $taken_out stages taken out"

# WIRES
# The changed nets lose their wires and are routed again; so are the nets under the clock routing
# rule, as in the route ECO stage (flow/route_eco.tcl), whose detailed route left such nets partly
# open when it kept their wires.
set rule_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && $net ni $touched} {
    lappend touched $net
    incr rule_nets
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "clock eco: [llength $touched] nets to route again, $rule_nets of them under the clock routing rule"
global_route -end_incremental

# DETAILED ROUTE
set marker_report $build/reports/clock_eco_drc.rpt
file delete $marker_report
proc route_details {} {
  global marker_report
  detailed_route -output_drc $marker_report -droute_end_iter 64 -verbose 1
}
route_details

# ANTENNAS
set antenna_rounds 0
while {[check_antennas -report_file $build/reports/clock_eco_antenna.rpt] > 0 && $antenna_rounds < 5} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  repair_antennas -iterations 1 -ratio_margin 10
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  route_details
  incr antenna_rounds
}

# ROUTER MARKERS
source $::env(FLOW_DIR)/markers.tcl
marker_stop $marker_report "after the detailed route"

# FILL CELLS
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
write_db $::env(CLOCK_ECO_OUTPUT)

# The routed result, extracted, at the slow corner: the database was written first, since
# extraction drops the router's patches from the database in memory.
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/clock_eco.spef
corner_spef $build/clock_eco.spef slow $build/clock_eco_after_slow.spef
read_spef $build/clock_eco_after_slow.spef
set regions [measure $roots]
lassign [die_extremes $regions] early late
puts [format "clock eco: earliest %.3f ns, latest %.3f ns, spread %.3f ns after routing" $early $late [expr {$late - $early}]]
puts [format "clock eco: WNS %.3f ns at the slow corner after routing" [worst_slack -max]]

source $::env(FLOW_DIR)/corners.tcl
open_corners $build/cts.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# ANTENNA DIODES AT THE SRAMS
# Before the first route, beside every SRAM input and every cell input that an SRAM output drives
# (flow/macro_diodes.tcl), and legalized with the rest.
source $::env(FLOW_DIR)/macro_diodes.tcl
puts "macro diodes: [macro_diodes macro_diode] added"
global_connect
detailed_placement

# ROUTING LAYERS
# Metal2 and Metal3 keep the most room for the pins under them. TopMetal1 keeps one track in ten
# for the grid's straps, which the router already sees, and for slack.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$clock_max_routing_layer
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
set_global_routing_layer_adjustment TopMetal1 0.1

# The SRAMs block Metal4 in pieces that leave about half of each routing cell free, but no track
# runs free across a macro, so the detailed router goes around the tiers where the global router
# went straight over them. Metal4 over each macro gets no capacity here, so the estimate that
# repair reads is the route that will be built.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set region [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  set_global_routing_region_adjustment $region -layer Metal4 -adjustment 1.0
}

# GLOBAL ROUTE
global_route -congestion_iterations 50 -congestion_report_file $build/reports/congestion_route.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR
# Routed wires replace the placement estimate, so setup and hold are repaired once more on the
# global route, and only the touched nets are routed again.
global_route -start_incremental

# CLOCK BALANCE
# The tree stage balances its regions with placement estimates, but the H-tree's branches go around
# the macro tiers, and the extracted tree spread its taps by 0.91 ns against 0.37 ns estimated.
# Each region root gets delay buffers again for the time that its sinks are early on average, here
# against the routed tree. Clock buffers are the only cells that a walk from the pad passes through.
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc clock_roots {} {
  set block [ord::get_db_block]
  foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    if {[[$iterm getInst] findITerm p2c] ne "NULL"} {
      set pending [list [[[$iterm getInst] findITerm p2c] getNet]]
    }
  }
  set roots {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [clock_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_slgcp* $master] || [string match clock_region_* [$inst getName]]} {
        lappend roots $iterm
      } elseif {[string match sg13g2_buf* $master]} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return $roots
}

proc region_mean {root} {
  set inst [$root getInst]
  set output [expr {[$inst findITerm GCLK] ne "NULL" ? [$inst findITerm GCLK] : [$inst findITerm X]}]
  set pending [list [$output getNet]]
  set times {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [clock_loads $net] {
      set load [$iterm getInst]
      if {[string match sg13g2_buf* [[$load getMaster] getName]]} {
        lappend pending [[$load findITerm X] getNet]
        continue
      }
      set arrival [get_property [get_pins "[$load getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
      if {$arrival ne ""} {
        lappend times $arrival
      }
    }
  }
  return [expr {[llength $times] ? [tcl::mathop::+ {*}$times] / [llength $times] : ""}]
}

# insert_buffer legalizes each new buffer, and the detailed placer must be set up for that first.
detailed_placement
set balance_stage 0.13
set balance_buffers 0
set means {}
foreach root [clock_roots] {
  set mean [region_mean $root]
  if {$mean ne ""} {
    lappend means [list $root $mean]
  }
}
set latest [tcl::mathfunc::max {*}[lmap entry $means {lindex $entry 1}]]
set earliest [tcl::mathfunc::min {*}[lmap entry $means {lindex $entry 1}]]
puts [format "clock balance: %d regions, means %.3f to %.3f ns" [llength $means] $earliest $latest]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach entry $means {
  lassign $entry root mean
  set count [expr {int(round(($latest - $mean) / $balance_stage))}]
  set inst [$root getInst]
  set pin "[$inst getName]/[[$root getMTerm] getName]"
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [[$root getNet] getName] -load_pins [get_pins $pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_balance -net_name clock_balance_net
    incr balance_buffers
  }
}
puts "clock balance: $balance_buffers buffers"

set_max_fanout 8 [current_design]
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.08
# Repair may have put a buffer in front of an SRAM pin; the new net gets its own diode.
puts "macro diodes: [macro_diodes macro_diode_repair] added after repair"
detailed_placement
# The incremental route of the repaired nets overflowed in a few cells once the clock tree's early
# branches got a second buffer (GRT-0116, with 0 overflow on the full route before repair), so the
# die is then routed globally once more from scratch, with the congestion iterations of the first
# route. That route is the guide for detailed routing, and it must end without overflow.
global_route -end_incremental -allow_congestion
grt::set_allow_congestion 0
grt::clear_route_guides
global_route -congestion_iterations 50 -congestion_report_file $build/reports/congestion_repair.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 10
check_placement -verbose

global_connect
write_db $build/5_1_global_route.odb

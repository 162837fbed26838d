source $::env(FLOW_DIR)/corners.tcl
open_corners $::env(FIX_INPUT)
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# WIRES
# The die is routed again from scratch after repair, because routing only the changed nets left
# router violations beside the new cells that further rounds did not clear. The wires go first,
# so that the session's global route sees the placement alone.
set block [ord::get_db_block]
remove_fillers
set unwired 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
puts "fix: $unwired nets to route again"

# PARASITICS
# Every net takes its extracted parasitics at its corner's capacitance. A net that repair changes
# loses them and takes its global route's instead, with the settings of the global route stage,
# since a placement estimate runs straight over the macro tiers.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$clock_max_routing_layer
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
global_route -congestion_iterations 50 -congestion_report_file $build/reports/congestion_fix_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
foreach corner {slow fast} {
  corner_spef $::env(FIX_SPEF) $corner $build/fix_$corner.spef
  read_spef -corner $corner $build/fix_$corner.spef
}
report_worst_slack -max
report_tns
report_worst_slack -min

# REPAIR
# The margins cover the route that follows, which is built again from scratch.
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}
global_route -start_incremental
set_max_fanout 8 [current_design]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 0.08 -skip_buffer_removal
report_worst_slack -max
report_tns
report_worst_slack -min

# LEGALIZATION
# Only new and resized cells may move, so every other placed cell is locked meanwhile.
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [info exists master_before($name)]
      && $master_before($name) eq [[$inst getMaster] getName]} {
    lappend kept $inst
  }
}
foreach inst $kept {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/congestion_fix_repaired.rpt
write_db $::env(FIX_OUTPUT)

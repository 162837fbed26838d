source $::env(FLOW_DIR)/corners.tcl
open_corners $::env(FIX_INPUT)
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# PARASITICS
# Every net takes its extracted parasitics at its corner's capacitance. A net that repair changes
# loses them and is estimated from its placement instead, which the session sets up first.
remove_fillers
estimate_parasitics -placement
foreach corner {slow fast} {
  corner_spef $::env(FIX_SPEF) $corner $build/fix_$corner.spef
  read_spef -corner $corner $build/fix_$corner.spef
}
report_worst_slack -max
report_tns
report_worst_slack -min

# REPAIR
# The margins cover the route that follows, which is built again from scratch.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}
set_max_fanout 8 [current_design]
repair_design
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal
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

# WIRES
# Routing only the changed nets again left router violations beside the new cells that three
# further rounds did not clear, so every signal and clock wire is removed and the next step routes
# the whole die again.
set unwired 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
puts "fix: $unwired nets to route again"
write_db $::env(FIX_OUTPUT)

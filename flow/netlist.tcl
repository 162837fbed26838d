source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/sizing.tcl
set build $::env(BUILD_DIR)
file mkdir $build/reports

# LOAD
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $build/synth.v
link_design $top
set_dont_use $dont_use_cells

# NETLIST CLEAN-UP
repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tiehi/L_HI]

# The buffers that ABC inserted are dropped here, and placement repair rebuilds what the wires need.
remove_buffers

# Scan flops go in now, ahead of the power grid, because scan_replace fails on IHP once the grid
# exists. They are stitched after global placement.
scan_replace

# MEASURED AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set hold_master [[ord::get_db] findMaster $hold_cell_master]
set hold_cell_area [expr {double([$hold_master getWidth]) * [$hold_master getHeight] / $dbu / $dbu}]
lassign [derive_outline $cell_area $macro_area $hold_cell_area] placed_area core_side

# OUTLINE
# The core is the one fixed at RTL freeze. The side that this netlist alone would need at the planned
# utilization is only reported.
set die_side [expr {ceil(max($core_width + 2 * $core_to_die, $pad_limited_die))}]
set core_x [expr {floor(($die_side - $core_width) / 2 / $column_pitch) * $column_pitch}]
set core_y [expr {floor(($die_side - $core_height) / 2 / $row_height) * $row_height}]

initialize_floorplan \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]] \
  -site $site

set sizing [open $build/reports/sizing.txt w]
puts $sizing [format "cells %d" $cell_count]
puts $sizing [format "cell_area_um2 %.0f" $cell_area]
puts $sizing [format "macro_area_um2 %.0f" $macro_area]
puts $sizing [format "hold_cell_area_um2 %.0f" [expr {$hold_cells * $hold_cell_area}]]
puts $sizing [format "placed_area_um2 %.0f" $placed_area]
puts $sizing [format "utilization %.3f" [expr {$placed_area / ($core_width * $core_height)}]]
puts $sizing [format "core_um %.2f x %.2f at %.2f %.2f" $core_width $core_height $core_x $core_y]
puts $sizing [format "core_side_at_planned_utilization_um %.2f" $core_side]
puts $sizing [format "die_um %.0f" $die_side]
close $sizing
puts [exec cat $build/reports/sizing.txt]

write_db $build/2_1_netlist.odb

source $::env(FLOW_DIR)/corners.tcl
open_corners $::env(FIX_INPUT)
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$clock_max_routing_layer

# GLOBAL ROUTE
# The settings of the global route stage, Metal4 over the macros included.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
set_global_routing_layer_adjustment TopMetal1 0.1
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set_global_routing_region_adjustment [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]] -layer Metal4 -adjustment 1.0
  }
}
global_route -congestion_iterations 50 -congestion_report_file $build/reports/congestion_fix.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ELECTRICAL
# The fix stage repaired slew and capacitance on the first route's wires, and the die is routed again
# from scratch since: in the release build of commit 192c9e7 that route lengthened the BIST address
# to two accumulators and the tune fitter's trim registers to the register file's read mux beyond
# the macro pins' and the flops' limits (19 slew and 2 capacitance misses at sign-off). Slew,
# capacitance and fanout are repaired again here, on the global route that the detailed route
# follows, with the fix stage's margins.
global_route -start_incremental
set_max_fanout 8 [current_design]
report_check_types -max_slew -max_capacitance -max_fanout
repair_design -slew_margin 20 -cap_margin 20
report_check_types -max_slew -max_capacitance -max_fanout

# SHIFT HOLD
# Hold in shift mode is repaired here, on the global route, because a session times one mode. The
# host receive FIFO's synchronizers missed by 0.39 ns after routing when only the placement
# estimate had been repaired.
repair_timing -hold -hold_margin 0.1

# repair_timing leaves a few scan data inputs between distant branches of the tree (RSZ-0064). Each
# gets delay cells at its own pin, one for every 0.15 ns that it misses the margin by, since a cell
# takes about that at the fast corner. Scan data inputs are only timed in shift mode, where setup
# has over 18 ns of slack.
set hold_cells 0
foreach path [find_timing_paths -path_delay min -group_path_count 500 -slack_max 0.1] {
  set pin [get_property $path endpoint]
  if {[get_property $pin lib_pin_name] ne "SCD"} {
    continue
  }
  set count [expr {int(ceil((0.1 - [get_property $path slack]) / 0.15))}]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_name scan_hold -net_name scan_hold_net
    incr hold_cells
  }
}
puts "scan data inputs: $hold_cells delay cells"
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_fix_hold.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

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

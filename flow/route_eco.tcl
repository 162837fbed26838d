source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/check_annotation.tcl
source $::env(FLOW_DIR)/macro_diodes.tcl
open_corners $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$clock_max_routing_layer

# The last hold misses of the level are repaired here, on the extracted wires of the fix route, and
# only the nets that change are routed again. In the fifth release build (commit 9f14c91) the fix
# route's last fresh global route read +0.087 ns of hold at the history macro's A_DIN[54], against
# its 0.08 ns margin, and sign-off read -0.044 ns there on the detailed route at the fast corner, in
# both modes; this project's extraction of that database read -0.04 ns at the same pin, so the
# extracted wires are the ones to repair on. Its endpoints under 0.05 ns of hold were macro data
# and address inputs, which func and shift mode share, and scan data inputs of shift mode were at
# 0.06 ns or more, so the repair is made in func mode alone.
set hold_margin 0.05   ;# ns, at the fast corner, on the extracted wires

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

# PARASITICS
# Every net takes its extracted parasitics at its corner's capacitance; a net that the repair makes
# takes its global route's. The global route has the settings of the global route stage.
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
global_route -congestion_iterations 50 -congestion_report_file $build/reports/congestion_route_eco.rpt
estimate_parasitics -global_routing
foreach corner {slow fast} {
  corner_spef $::env(ECO_SPEF) $corner $build/route_eco_$corner.spef
  read_spef -corner $corner $build/route_eco_$corner.spef
}
puts "route eco on the extracted wires before repair:"
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay min -group_path_count 20 -slack_max $hold_margin -format end

foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# REPAIR
# OpenROAD's global router keeps the congestion report's file name as a pointer to the string that
# the last global_route call was given. In the first builds of this stage that string was gone by
# the incremental route, which wrote its report to a file with an unprintable one-character name in
# the working folder. The name is set here from a global variable, which outlives every call below.
set ::route_eco_incremental_report $build/reports/congestion_route_eco_incremental.rpt
grt::set_congestion_report_file $::route_eco_incremental_report
global_route -start_incremental

repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal

# ELECTRICAL
# A pin over its slew or capacitance limit on the extracted wires gets a buffer after the driver of
# its net, at the driver's pin, which then drives the net's wire and loads. In the drop ECO on the
# level of commit e697f21, the FIR delay line macro's A_DOUT[0] drove 72.9 fF at the slow corner
# against its 64 fF limit: the ECO's new route ran its 230 um of Metal5 between two other nets' wires,
# with 26 fF of coupling to each, where the level's route had 33 fF on the whole net. The ECO's func
# session had repaired capacitance on a global route, which put that net under its 40% margin.
# The pad pins that face the board are left out (flow/electrical.tcl). The buffers go in after the
# hold repair: made in the database before it, they left the parasitics estimator inconsistent, and
# repair_timing stopped with EST-0104 on the drop ECO's database.
set electrical_master [[ord::get_db] findMaster sg13g2_buf_4]
source $::env(FLOW_DIR)/electrical.tcl

set electrical_nets {}
foreach name [electrical_violators $build/reports/route_eco_electrical.txt] {
  set net [[odb_iterm $name] getNet]
  if {$net in $electrical_nets} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} {
    stop "net [$net getName] of pin $name has no instance pin as its only driver"
  }
  lappend electrical_nets $net
  set box [$driver getBBox]
  # The buffer is made in the database, not by insert_buffer, which crashed in OpenROAD on the drop
  # ECO's database: in the name maker without -buffer_name (signal 11), and in the detailed
  # placer's position check with it (signal 8), since this session has no placement grid yet. The
  # legalization below places the buffer.
  # The drop ECO runs this stage again on a database that the level's run of it may have given
  # buffers already; their names are skipped, since odb makes no instance or net of a name that is
  # taken, and the first drop ECO on the clock ECO's level (commit 867d7be) stopped there (ODB-0440).
  set count [llength $electrical_nets]
  while {[$block findInst route_eco_drive_$count] ne "NULL" || [$block findNet route_eco_drive_net_$count] ne "NULL"} {
    incr count
  }
  set buffer [odb::dbInst_create $block $electrical_master route_eco_drive_$count]
  set driven [odb::dbNet_create $block route_eco_drive_net_$count]
  if {$buffer eq "NULL" || $driven eq "NULL"} {
    stop "no buffer route_eco_drive_$count could be made for $name"
  }
  $driver disconnect
  $driver connect $driven
  [$buffer findITerm A] connect $driven
  [$buffer findITerm X] connect $net
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  puts "route eco: buffer after [[$driver getInst] getName]/[[$driver getMTerm] getName] for $name"
}
puts "route eco: [llength $electrical_nets] buffers for slew and capacitance"

# A hold buffer in front of an SRAM pin makes a new net there, which gets its own diode; the new
# diodes count as added cells below, so their nets are routed again.
puts "route eco: [macro_diodes route_eco_diode] macro diodes added"

set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} {
    lappend added $inst
  } elseif {[[$inst getMaster] getName] ne [lindex $before($name) 0]} {
    lappend resized $inst
  }
}
puts [format "route eco: %d cells added, %d resized" [llength $added] [llength $resized]]

# LEGALIZATION
# Only new and resized cells may move, so every other placed cell is locked meanwhile.
set kept {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [info exists before([$inst getName])] && $inst ni $resized} {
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
set moved 0
foreach inst $kept {
  lassign [$inst getLocation] x y
  lassign [lindex $before([$inst getName]) 1] x0 y0
  if {$x != $x0 || $y != $y0} {
    incr moved
  }
}
if {$moved > 0} {
  stop "$moved locked cells moved in legalization"
}

# WIRES
# Each net on a new or resized cell loses its wires and is routed again; every other net keeps its
# detailed route.
set touched {}
foreach inst [concat $added $resized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $touched} {
      lappend touched $net
    }
  }
}
# The trunk and H-tree nets route under their non-default rule. On the fifth release build's
# database (commit a110d76), the detailed route kept their wires from the fix route and left 23 of
# them partly open (sign-off's parasitics check, and this stage's annotation check), which cut the
# slow corner's insertion delay from 3.200 to 3.076 ns and raised its skew from 0.562 to 0.632 ns.
# So they are routed again from the guides, as the fix route routed them.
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
puts "route eco: [llength $touched] nets to route again, $rule_nets of them under the clock routing rule"
# No -congestion_report_file here, so that the name set above stays in force.
global_route -end_incremental
puts "route eco on the repair's global route:"
report_worst_slack -max
report_worst_slack -min

# DETAILED ROUTE
# Every detailed route below writes the marker report again, so the last one is read by the stop
# after the antenna rounds. The report of an earlier run of the stage is removed first.
set marker_report $build/reports/route_eco_drc.rpt
file delete $marker_report
proc route_details {} {
  global marker_report
  detailed_route -output_drc $marker_report -droute_end_iter 64 -verbose 1
}
route_details

# ANTENNAS
set antenna_rounds 0
while {[check_antennas -report_file $build/reports/route_eco_antenna.rpt] > 0 && $antenna_rounds < 5} {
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
# The stage stops on any marker that the detailed route leaves, also on one that sign-off's routing
# check passes: that check holds a net under the clock routing rule to the LEF's spacing, not to the
# rule's 0.42 um.
source $::env(FLOW_DIR)/markers.tcl
marker_stop $marker_report "after the detailed route"

# FILL CELLS
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
write_db $::env(ECO_OUTPUT)

# The routed result, extracted: the database was written first, since extraction drops the
# router's patches from the database in memory.
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/route_eco.spef
foreach corner {slow fast} {
  corner_spef $build/route_eco.spef $corner $build/route_eco_$corner.spef
  read_spef -corner $corner $build/route_eco_$corner.spef
}
check_annotation $build/reports/route_eco_annotation.txt
electrical_stop $build/reports/route_eco_electrical_after.txt "after routing"
puts [format "route eco: WNS %.3f ns, hold WNS %.3f ns on the extracted wires after routing" \
  [worst_slack -max] [worst_slack -min]]
report_tns
report_checks -path_delay min -group_path_count 10 -format end

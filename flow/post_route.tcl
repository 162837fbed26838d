source $::env(FLOW_DIR)/corners.tcl
set input $::env(POST_INPUT)
set output $::env(POST_OUTPUT)
set reports $::env(POST_REPORTS)
set prefix $::env(POST_PREFIX)
file mkdir $reports
open_corners $input
set block [ord::get_db_block]
if {[info exists clock_max_routing_layer]} {
  set clock_top $clock_max_routing_layer
} else {
  set clock_top $max_routing_layer
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$clock_top

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

# POST-ROUTE REPAIR
# The last repairs before this stage run on a global route, and the detailed route that follows
# them moves slew, capacitance and hold: in the release build of commit 7e14d1d it left two
# capacitance misses and a hold miss of 0.12 ns at a memory input in the level, and in the ECO of
# commit 01eed0b a slew miss at a memory's BIST address and two capacitance misses, where each
# session's global route had read them inside the limits. This stage reads the routed wires'
# extracted parasitics, repairs what is still over in func mode, routes only the nets that the
# repair touched, and leaves every other cell and wire as it was.
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# A net that the repair changes loses its extracted parasitics and takes a placement estimate: the
# nets of new buffers are short, and an estimate from a global route of the routed die failed
# (RSZ-0074, a route that reached one pin of two). The incremental global route that the detailed
# route follows has the settings of the global route stage, Metal4 over the macros included.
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

# Fill cells go first, as in the fix stage, so that the parasitics are estimated on the cells that stay.
remove_fillers
estimate_parasitics -placement
foreach corner {slow fast} {
  corner_spef $::env(POST_SPEF) $corner $reports/post_$corner.spef
  read_spef -corner $corner $reports/post_$corner.spef
}

# The scan enable is constant in func mode, so a repair under func constraints alone would skip its
# tree, whose slew and capacitance shift mode times. Its case analysis is lifted for the electrical
# repair only.
proc electrical_report {title} {
  puts "post-route $title:"
  report_check_types -max_slew -max_capacitance -max_fanout
}

puts "post-route on the extracted wires:"
report_worst_slack -max
report_tns
report_worst_slack -min
unset_case_analysis [get_ports scan_en]
electrical_report "electrical on the extracted wires, scan enable free"

foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

global_route -start_incremental -congestion_report_file $reports/post_congestion.rpt
set_max_fanout 8 [current_design]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

# Setup and hold are repaired to small margins, since these are the extracted wires themselves.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 0.03 -skip_buffer_removal

# NEW AND RESIZED CELLS
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} {
    set new_name ${prefix}[llength $added]
    $inst rename $new_name
    lappend added $new_name
  } elseif {[[$inst getMaster] getName] ne [lindex $before($name) 0]} {
    lappend resized $name
  }
}
puts [format "post-route: %d cells added, %d resized" [llength $added] [llength $resized]]

# LEGALIZATION
# Only new and resized cells may move; every other placed cell is locked meanwhile.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 2] ne "PLACED"} {
    continue
  }
  set movable [expr {![info exists before($name)] || $name in $resized}]
  $inst setPlacementStatus [expr {$movable ? "PLACED" : "LOCKED"}]
}
detailed_placement
foreach name [array names before] {
  if {[lindex $before($name) 2] eq "PLACED"} {
    [$block findInst $name] setPlacementStatus PLACED
  }
}
foreach name [array names before] {
  if {$name ni $resized && [[$block findInst $name] getLocation] ne [lindex $before($name) 1]} {
    stop "cell $name moved in legalization"
  }
}

# ROUTE
# Every net on a new or resized cell loses its wires and is routed again; all other wires stay.
set touched [dict create]
foreach name [concat $added $resized] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set unwired 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
puts [format "post-route: %d nets touched, %d unwired" [dict size $touched] $unwired]
global_route -end_incremental -congestion_report_file $reports/post_congestion_end.rpt
puts "post-route after repair, extracted wires on untouched nets:"
report_worst_slack -max
report_worst_slack -min

if {[dict size $touched] > 0} {
  detailed_route -output_drc $reports/post_drc.rpt -droute_end_iter 64 -verbose 1
  set antenna_rounds 0
  while {[check_antennas -report_file $reports/post_antenna.rpt] > 0 && $antenna_rounds < 5} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    # Each round costs a detailed route of the die, so the margin is wide: on a trial on the first
    # route, a margin of 10% took three rounds for 10 diodes.
    repair_antennas -iterations 1 -ratio_margin 30
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    global_connect
    detailed_route -output_drc $reports/post_drc.rpt -droute_end_iter 64 -verbose 1
    incr antenna_rounds
  }
  set diodes 0
  foreach inst [$block getInsts] {
    if {![info exists before([$inst getName])] && ![string match ${prefix}* [$inst getName]]} {
      $inst rename ${prefix}antenna_$diodes
      incr diodes
    }
  }
  puts "post-route: $diodes antenna diodes"
}

# FILL CELLS
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
puts "antenna nets: [check_antennas -report_file $reports/post_antenna_final.rpt]"

set report [open $reports/post_route_cells.txt w]
puts $report "# cells added and resized by the post-route repair, written by flow/post_route.tcl"
foreach name $added {
  puts $report "added   $name [[[$block findInst $name] getMaster] getName]"
}
foreach name $resized {
  puts $report "resized $name [lindex $before($name) 0] -> [[[$block findInst $name] getMaster] getName]"
}
close $report
write_db $output

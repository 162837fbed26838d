source $::env(FLOW_DIR)/session.tcl
set eco $::env(ECO_DIR)
set spots_file $::env(ECO_SPOTS)
open_stage $eco/1_straps.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists clock_max_routing_layer]} {
  set clock_top $clock_max_routing_layer
} else {
  set clock_top $max_routing_layer
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$clock_top

set spread_radius 100.0                ;# um from a spot's worst node
set spread_step 12.0                   ;# um that a clock buffer moves away from it

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

# HOT SPOTS
set spots {}
set stream [open $spots_file]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line \t] rail name x_min y_min x_max y_max drop x y
  lappend spots [list $name $x $y]
}
close $stream
if {![llength $spots]} {
  stop "$spots_file names no spot"
}

remove_fillers
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}


# NETS UNDER THE NEW STRAPS
set stream [open $eco/1_straps.ripped.txt]
set in_the_way [split [string trim [read $stream]] \n]
close $stream
foreach name $in_the_way {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    stop "no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# CLOCK BUFFERS
# A buffer or inverter that drives a clock net and stands within the radius of a spot's worst node
# moves one step straight away from it. Every other cell is locked while the moved ones are
# legalized, so nothing else moves.
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set core [$block getCoreArea]
set moved {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master] || [$inst getPlacementStatus] ne "PLACED"
      || ![drives_clock $inst]} {
    continue
  }
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  foreach spot $spots {
    lassign $spot name x y
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {$distance > $spread_radius} {
      continue
    }
    if {$distance < 1.0} {
      set dx 1.0
      set dy 0.0
    } else {
      set dx [expr {($cx - $x) / $distance}]
      set dy [expr {($cy - $y) / $distance}]
    }
    lassign [$inst getLocation] lx ly
    set nx [expr {round($lx + $dx * $spread_step * $dbu)}]
    set ny [expr {round($ly + $dy * $spread_step * $dbu)}]
    set nx [expr {max([$core xMin], min($nx, [$core xMax] - [$box getDX]))}]
    set ny [expr {max([$core yMin], min($ny, [$core yMax] - [$box getDY]))}]
    $inst setLocation $nx $ny
    lappend moved [$inst getName]
    break
  }
}

foreach name [array names before] {
  set inst [$block findInst $name]
  if {[lsearch -exact $moved $name] < 0 && [lindex $before($name) 2] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach name [array names before] {
  set inst [$block findInst $name]
  if {[lindex $before($name) 2] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}

set unwired 0
set distances {}
foreach name $moved {
  set inst [$block findInst $name]
  lassign [lindex $before($name) 1] lx ly
  lassign [$inst getLocation] nx ny
  lappend distances [expr {hypot($nx - $lx, $ny - $ly) / $dbu}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} {
    stop "cell $name was added"
  }
  if {[lsearch -exact $moved $name] < 0 && [$inst getLocation] ne [lindex $before($name) 1]} {
    incr changed
  }
}
if {$changed} {
  stop "$changed cells that were to stay have moved"
}
if {[llength $distances]} {
  set largest [tcl::mathfunc::max {*}$distances]
} else {
  set largest 0.0
}
puts [format "eco: %d clock buffers moved, at most %.1f um, %d nets under the straps and %d of the moved buffers to route again" \
  [llength $moved] $largest [llength $in_the_way] $unwired]

# WIRES
# The router does not rebuild a wide clock wire that it rips up in an incremental route: with every
# net of a non-default rule routed again whole, 27 trunk and H-tree nets still came out open. So
# every signal and clock wire is removed here, and the last hold session routes the whole die.
set unwired 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
puts "eco: $unwired nets to route again"
global_connect
write_db $eco/2_placed.odb

set report [open $eco/reports/moved_clock_buffers.txt w]
foreach name $moved {
  lassign [lindex $before($name) 1] lx ly
  lassign [[$block findInst $name] getLocation] nx ny
  puts $report [format "%-60s %9.2f %9.2f  ->  %9.2f %9.2f" $name [expr {$lx / double($dbu)}] \
    [expr {$ly / double($dbu)}] [expr {$nx / double($dbu)}] [expr {$ny / double($dbu)}]]
}
close $report

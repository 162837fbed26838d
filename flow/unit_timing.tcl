source $::env(FLOW_DIR)/session.tcl
open_stage $::env(UNIT_DATABASE)
read_sdc constraints/func.sdc
estimate_parasitics -placement

# UNITS
# The units are those of the synthesis report. Instance names of the flat netlist start with the
# unit's path, and a cell of the core that lies in no unit counts as the core's own logic.
set unit_file [open $::env(UNIT_LIST)]
set unit_text [read $unit_file]
close $unit_file
set units {}
foreach {match path} [regexp -all -inline -line {^\s*"kenema\.(u_core\.[^"]+)": \{} $unit_text] {
  if {![string match "* (own)" $path]} {
    lappend units $path
  }
}
if {[llength $units] == 0} {
  error "no units in $::env(UNIT_LIST)"
}
set own "u_core (own)"
foreach unit [concat $units [list $own]] {
  set cell_count($unit) 0
  set worst_slack($unit) ""
  set worst_pin($unit) ""
}

# WORST PIN PER UNIT
# A pin's slack is that of the worst path through it, so the least slack over the pins of a unit's
# logic cells is the worst path that its mapping can change. Flops, clock gates and macros are not
# mapped by ABC, and every buffer at placement comes from repair, so a path that only starts or ends
# at one of these in a unit is left to the units whose logic it crosses. Pins of the clock network
# are left out, because their slack is not that of a data path.
set not_mapped {^(sg13g2_(s?df|dl[hl]|dlygate|s?lgcp|buf_|tie)|RM_)}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {![string match "u_core.*" $name]} {
    continue
  }
  set parts [split $name .]
  set unit $own
  for {set depth [expr {[llength $parts] - 1}]} {$depth > 1} {incr depth -1} {
    set prefix [join [lrange $parts 0 [expr {$depth - 1}]] .]
    if {[lsearch -exact $units $prefix] >= 0} {
      set unit $prefix
      break
    }
  }
  incr cell_count($unit)
  if {[regexp $not_mapped [get_property $cell ref_name]]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[llength [get_property $pin clocks]] > 0} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    if {$worst_slack($unit) eq "" || $slack < $worst_slack($unit)} {
      set worst_slack($unit) $slack
      set worst_pin($unit) $pin
    }
  }
}

# REPORT
set report [open $::env(UNIT_REPORT) w]
puts $report [format "%-40s %7s %9s  %s" unit cells slack_ns "startpoint -> endpoint"]
foreach unit [lsort [concat $units [list $own]]] {
  if {$cell_count($unit) == 0} {
    close $report
    error "unit $unit has no cells in $::env(UNIT_DATABASE)"
  }
  if {$worst_pin($unit) eq ""} {
    puts $report [format "%-40s %7d %9s  %s" $unit $cell_count($unit) none "no constrained path through its logic"]
    continue
  }
  set path [lindex [find_timing_paths -through $worst_pin($unit) -path_delay max -sort_by_slack] 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $report [format "%-40s %7d %9.3f  %s -> %s" $unit $cell_count($unit) [get_property $path slack] $start $end]
}
puts $report [format "%-40s %7s %9s" "design, worst func setup" "" [sta::format_time [sta::worst_slack_cmd max] 3]]
close $report
puts [exec cat $::env(UNIT_REPORT)]

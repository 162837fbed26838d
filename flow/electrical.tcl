# SLEW AND CAPACITANCE ON THE EXTRACTED WIRES
# Shared by the route ECO stage (flow/route_eco.tcl) and its bad-input case (flow/electrical_case.tcl).
# The session that sources this file has its corners, constraints and parasitics loaded, and a proc
# `stop` that prints its message after FAIL and ends the session with status 1.
# The pad pins that face the board are left out: their load is the board's 10 pF, which sign-off
# holds to the pads' delay tables.

proc odb_iterm {name} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]]
  }
  if {$iterm eq "NULL"} {
    stop "no instance pin $name in the database"
  }
  return $iterm
}

# The pins over a limit at either corner, less the pad pins, from OpenSTA's violator report.
proc electrical_violators {report} {
  sta::redirect_file_begin $report
  report_check_types -max_slew -max_capacitance -violators
  sta::redirect_file_end
  set stream [open $report]
  set lines [split [read $stream] "\n"]
  close $stream
  set pins {}
  set pads 0
  foreach line $lines {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)\s*$} $line -> name]} {
      stop "unread line in $report: $line"
    }
    if {[[[[odb_iterm $name] getInst] getMaster] isPad]} {
      incr pads
    } elseif {$name ni $pins} {
      lappend pins $name
    }
  }
  puts "route eco: [llength $pins] pins over a slew or capacitance limit, $pads pad pin entries left out ($report)"
  return $pins
}

# Stops the session if any pin other than a pad's is over its limit. `when` names the wires in the
# message, such as "after routing".
proc electrical_stop {report when} {
  set left [electrical_violators $report]
  if {[llength $left] > 0} {
    stop "[llength $left] pins over a slew or capacitance limit on the extracted wires $when: [join $left ", "]"
  }
}

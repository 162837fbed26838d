# ROUTER MARKERS
# Shared by the route ECO stage (flow/route_eco.tcl) and its bad-input case (flow/marker_case.tcl).
# The session that sources this file has a proc `stop` that prints its message after FAIL and ends
# the session with status 1. The report is the one that detailed_route -output_drc writes, which
# is empty when the route is clean.

# The markers of the report, each as {layer type sources box}, with the box in um.
proc router_markers {report} {
  if {![file isfile $report]} {
    stop "no router report $report"
  }
  set stream [open $report]
  set lines [split [read $stream] "\n"]
  close $stream
  set number 0
  set markers {}
  set type ""
  foreach line $lines {
    incr number
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^violation type: (.+)$} $line -> next]} {
      if {$type ne ""} {
        stop "marker without a box before line $number of $report"
      }
      set type $next
      set sources ""
    } elseif {$type ne "" && [regexp {^\s+srcs:\s*(.*)$} $line -> found]} {
      set sources $found
    } elseif {$type ne "" && [regexp {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
      $line -> x_min y_min x_max y_max layer]} {
      lappend markers [list $layer $type $sources [list $x_min $y_min $x_max $y_max]]
      set type ""
    } else {
      stop "unread line $number in $report: $line"
    }
  }
  if {$type ne ""} {
    stop "marker without a box at the end of $report"
  }
  return $markers
}

# Prints every marker and stops the session if there is one. `when` names the route in the message.
proc marker_stop {report when} {
  set markers [router_markers $report]
  foreach marker $markers {
    lassign $marker layer type sources box
    puts [format "route eco: marker %s %s at (%.2f, %.2f) to (%.2f, %.2f) um, %s" $layer $type {*}$box $sources]
  }
  puts "route eco: [llength $markers] router markers ($report)"
  if {[llength $markers] > 0} {
    stop "[llength $markers] router markers $when"
  }
}

# A routed database's extraction must cover every driver that has a load. OpenSTA lists a driver
# without parasitics as unannotated and a net that is open between its pins as partially annotated.
# Top-level ports, pads, the macros' unused outputs and outputs that drive no load have no wire of
# their own and are left out.
# Stops the session on a partial net or on an unannotated driver of any other kind.

# The number of input pins and ports on the net that a cell's output pin drives.
proc driver_loads {pin} {
  set block [ord::get_db_block]
  set split [string last / $pin]
  set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$split - 1}]]]]
  if {$inst eq "NULL"} {
    error "annotation: no instance for $pin"
  }
  set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc check_annotation {report} {
  sta::redirect_file_begin $report
  report_parasitic_annotation -report_unannotated
  sta::redirect_file_end
  set lines [split [string trim [exec cat $report]] "\n"]
  set section ""
  set found {}
  set bad {}
  foreach line $lines {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
      set section [expr {$partial eq "" ? "unannotated" : "partial"}]
      lappend found $section $count
      continue
    }
    if {$section eq "" || ![regexp {^ (\S+)$} $line -> pin]} {
      continue
    }
    if {$section eq "partial"} {
      lappend bad "partial $pin"
    } elseif {[string first / $pin] >= 0 && ![string match */pad $pin] && ![string match *u_macro/* $pin]
              && [driver_loads $pin] > 0} {
      lappend bad "unannotated $pin"
    }
  }
  if {[llength $found] != 4} {
    puts "FAIL annotation report $report has [expr {[llength $found] / 2}] of its 2 sections"
    exit 1
  }
  puts "annotation: [dict get $found unannotated] unannotated drivers, [dict get $found partial] partial"
  if {[llength $bad] > 0} {
    puts "FAIL [llength $bad] drivers without whole parasitics, first: [lrange $bad 0 4]"
    exit 1
  }
}

# Standalone: ANNOTATION_DB and ANNOTATION_SPEF, both corners.
if {[info exists ::env(ANNOTATION_DB)]} {
  source $::env(FLOW_DIR)/corners.tcl
  open_corners $::env(ANNOTATION_DB)
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  foreach corner {slow fast} {
    corner_spef $::env(ANNOTATION_SPEF) $corner $build/annotation_$corner.spef
    read_spef -corner $corner $build/annotation_$corner.spef
  }
  check_annotation $build/reports/annotation.txt
}

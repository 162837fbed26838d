# WIRE AND VIA RESISTANCE
# The platform's setRC.tcl gives the layers the platform's correlated wire model, but it also sets
# each via layer to one tenth of the technology LEF's resistance per cut (2 ohm for Via1 to Via4,
# where the LEF gives 20). set_layer_rc -via writes the technology layer itself, so every estimate
# and every extraction in the same session read the low value, while sign-off extracts with the
# LEF's. The via layers get the LEF's values back here, in kilo-ohm per cut.
#
# CORNERS
# Sign-off times the slow corner with 12% more wire capacitance and the fast corner with 12% less
# (the kit's RC corners, C_UNIT 1.12 and 0.88 in its SPEF), so estimates and extracted SPEF take
# the same factors. A session with one unnamed corner takes the slow corner's, or the one named.
set corner_capacitance {slow 1.12 fast 0.88 typ 1.0}
set lef_via_ohms {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

proc set_kit_rc {{corners {}} {single slow}} {
  global platform corner_capacitance lef_via_ohms
  set stream [open $platform/setRC.tcl]
  set commands {}
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} {
      lappend commands [string trim $line]
    }
  }
  close $stream

  # TopMetal1 is left out of the platform's model. It takes its sheet resistance and capacitance
  # from the technology LEF at its 1.64 um width, scaled as the platform scales Metal5.
  lappend commands "set_layer_rc -layer TopMetal1 -resistance 1.7E-05 -capacitance 1.1E-04"
  if {[llength $commands] < 8} {
    error "$platform/setRC.tcl gives [llength $commands] wire commands"
  }

  foreach corner [expr {[llength $corners] ? $corners : [list $single]}] {
    set scale [dict get $corner_capacitance $corner]
    foreach command $commands {
      if {[regexp {^set_layer_rc -via (\S+)} $command -> via]} {
        set command "set_layer_rc -via $via -resistance [expr {[dict get $lef_via_ohms $via] / 1000.0}]"
      } elseif {[regexp {^(.*-capacitance )(\S+)(.*)$} $command -> head value tail]} {
        set command "$head[expr {$value * $scale}]$tail"
      }
      if {[llength $corners]} {
        append command " -corner $corner"
      }
      eval $command
    }
  }
}

# Writes a copy of an extracted SPEF with the corner's capacitance unit.
proc corner_spef {spef corner copy} {
  global corner_capacitance
  set scale [dict get $corner_capacitance $corner]
  if {[catch {exec head -20 $spef | grep -c "^\\*C_UNIT 1 PF\$"} count] || $count != 1} {
    error "$spef has no C_UNIT line of 1 PF"
  }
  exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $copy
}

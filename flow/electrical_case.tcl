# The route ECO stage's stop on slew and capacitance (flow/electrical.tcl), run on its own on a routed
# database and its extraction: CASE_INPUT and CASE_SPEF name them, CASE_REPORT the violator report.
# Prints PASS when no pin other than a pad's is over its limit, and FAIL with the pins otherwise, as
# the stage does after its detailed route. make eco-electrical-case runs it on the drop ECO's func
# session, which has a pin over its limit, and on the route ECO's result, which has none.
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/check_annotation.tcl

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {CASE_INPUT CASE_SPEF CASE_REPORT} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)] && $name ne "CASE_REPORT"} {
    stop "$name names no file"
  }
}
open_corners $::env(CASE_INPUT)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set copy [file rootname $::env(CASE_REPORT)]
foreach corner {slow fast} {
  corner_spef $::env(CASE_SPEF) $corner ${copy}_$corner.spef
  read_spef -corner $corner ${copy}_$corner.spef
}
check_annotation ${copy}_annotation.txt
source $::env(FLOW_DIR)/electrical.tcl
electrical_stop $::env(CASE_REPORT) "of [file tail $::env(CASE_INPUT)]"
puts "PASS no pin over a slew or capacitance limit on the extracted wires of [file tail $::env(CASE_INPUT)]"

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

if {![info exists ::env(CASE_REPORT)]} {
  stop "CASE_REPORT is not set"
}
source $::env(FLOW_DIR)/markers.tcl
marker_stop $::env(CASE_REPORT) "in [file tail $::env(CASE_REPORT)]"
puts "PASS no router marker in $::env(CASE_REPORT)"

source $::env(FLOW_DIR)/session.tcl
set mode $::env(MODE)
open_stage $build/place.odb
read_sdc constraints/$mode.sdc
estimate_parasitics -placement

# CHECKS
# An endpoint without a check stops the flow.
set report $build/reports/timing_$mode.txt
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set findings [sta::redirect_string_end]
set check_file [open $build/reports/check_setup_$mode.txt w]
puts $check_file $findings
close $check_file
if {[string trim $findings] ne ""} {
  puts $findings
  error "check_setup finds unconstrained or unclocked paths in $mode mode"
}

# SLACK
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec head -5 $report]

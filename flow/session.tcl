source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/sizing.tcl
source $::env(FLOW_DIR)/kit_rc.tcl
set build $::env(BUILD_DIR)
file mkdir $build/reports

# Every stage after the netlist opens its database with the slow corner and the kit's wire model.
proc open_stage {odb} {
  global slow_libs platform dont_use_cells
  foreach lib $slow_libs {
    read_liberty $lib
  }
  read_db $odb
  set_kit_rc
  set_dont_use $dont_use_cells
}


source $::env(FLOW_DIR)/session.tcl

# From the clock tree on, hold is repaired at the fast corner and setup at the slow one, so both
# corners share one session.
proc open_corners {odb} {
  global slow_libs fast_libs platform dont_use_cells
  define_corners slow fast
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
  read_db $odb
  set_kit_rc {slow fast}
  set_dont_use $dont_use_cells
}

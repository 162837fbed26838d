source $::env(FLOW_DIR)/session.tcl
open_stage $::env(FIX_INPUT)

# NAMES
# A net that shares its name with an instance (a clock tree buffer and the net it drives) reads in
# SPEF as that instance's pin, so its parasitics are dropped with STA-1652, and the Verilog
# netlist is unreadable. Such a net takes a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "nets renamed: $renamed"
write_db $::env(FIX_NAMED)

# Extraction drops the router's patches from the database in memory, so it comes after write_db.
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $::env(FIX_SPEF)

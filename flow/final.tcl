source $::env(FLOW_DIR)/session.tcl
open_stage $build/5_8_clock_eco.odb

# CHECKS
check_placement -verbose
global_connect
check_power_grid -net VDD -error_file $build/reports/grid_VDD.rpt
check_power_grid -net VSS -error_file $build/reports/grid_VSS.rpt
set antenna_nets [check_antennas -report_file $build/reports/antenna_final.rpt]
puts "antenna nets: $antenna_nets"

# The SRAM inputs and the cell inputs that an SRAM output drives that have no diode within reach
# (flow/macro_diodes.tcl), since legalization carried it farther; counted for the log. The GDS is
# judged by the kit's antenna rule in make kit-antenna.
source $::env(FLOW_DIR)/macro_diodes.tcl
puts "macro pins without a diode within reach: [macro_diodes macro_diode -count]"

# NAMES
# A net that shares its name with an instance (a clock tree buffer and the net it drives) makes the
# Verilog netlist unreadable, so such a net takes a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "nets renamed: $renamed"

# VIEWS
# The database and DEF are written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/final.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/final_pg.v

# PARASITICS
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/final.spef

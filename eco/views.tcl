# The drop ECO's views, from the database of its route ECO stage: the database, DEF and both
# netlists with the kit's layer resistances, and the extracted parasitics, as the func session of
# eco/hold.tcl writes its own.
source $::env(FLOW_DIR)/session.tcl
source [file dirname [file normalize [info script]]]/kit_resistance.tcl
set eco $::env(ECO_DIR)
open_stage $::env(ECO_INPUT)
set block [ord::get_db_block]

# CHECKS
check_placement -verbose
global_connect
check_power_grid -net VDD -error_file $eco/reports/grid_VDD.rpt
check_power_grid -net VSS -error_file $eco/reports/grid_VSS.rpt
set antenna_nets [check_antennas -report_file $eco/reports/antenna_final.rpt]
puts "antenna nets: $antenna_nets"

# The SRAM inputs and the cell inputs that an SRAM output drives that have no diode within reach
# (flow/macro_diodes.tcl), since legalization carried it farther; counted for the log. The GDS is
# judged by the kit's antenna rule in make kit-antenna.
source $::env(FLOW_DIR)/macro_diodes.tcl
puts "macro pins without a diode within reach: [macro_diodes macro_diode -count]"

# NAMES
# A net that shares its name with an instance makes the Verilog netlist unreadable, so such a net
# takes a suffix, as in the flow's final stage.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "nets renamed: $renamed"

# KIT RESISTANCES
# The project's own drop scripts read the layer resistances from the database, so it is written
# with the kit's values.
set tech [ord::get_db_tech]
dict for {name value} [kit_resistances $tech_lef] {
  [$tech findLayer $name] setResistance $value
}

# VIEWS
# The database and DEF are written before extraction, which drops the router's patches.
write_db $eco/eco.odb
write_def $eco/eco.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $eco/eco.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $eco/eco_pg.v

# PARASITICS
set_kit_rc
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $eco/eco.spef

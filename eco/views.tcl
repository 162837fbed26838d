source $::env(FLOW_DIR)/session.tcl
set eco $::env(ECO_DIR)
open_stage $::env(ECO_INPUT)

# KIT RESISTANCES
# The flow's wire model is in the database's layer resistances, and the project's own drop scripts
# read them from there, so the database is written with the kit's values.
source [file dirname [file normalize [info script]]]/kit_resistance.tcl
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

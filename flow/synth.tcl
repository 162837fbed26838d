yosys -import
source $::env(FLOW_DIR)/settings.tcl

set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

# LIBRARIES
set liberty_list [open $reports/synth_liberty.txt w]
puts $liberty_list [join $slow_libs "\n"]
close $liberty_list

set liberty_args {}
foreach lib $slow_libs {
  read_liberty -lib $lib
  lappend liberty_args -liberty $lib
}

# Delay cells are kept for hold repair, and ABC would otherwise take input pads for buffers.
set dont_use_args {}
foreach cell [concat $dont_use_cells sg13g2_dlygate*] {
  lappend dont_use_args -dont_use $cell
}

# READ
read_slang --top $top --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Scan pads have no load until the chains are stitched, so every pad is kept.
setattr -set keep 1 t:sg13g2_IOPad*

# GENERIC SYNTHESIS PER MODULE
synth -top $top -booth -noabc

# Each flop takes the name of the register it holds before mapping, so that the netlist's registers
# match the RTL's by name.
splitnets
yosys rename -wire t:*DFF*

# MAP PER MODULE
dfflibmap {*}$liberty_args {*}$dont_use_args
opt

setundef -zero

set constraints $build/abc.constr
set constraint_file [open $constraints w]
puts $constraint_file "set_driving_cell sg13g2_buf_4"
puts $constraint_file "set_load 6.0"
close $constraint_file

# Module names carry the instance path, so a unit's modules are found by it. The brackets of
# generate blocks must be escaped, because Yosys reads them as a character class.
set abc_args [list {*}$liberty_args {*}$dont_use_args -constr $constraints -D $::env(CORE_PERIOD_PS)]
set delay_patterns {}
foreach {unit reason} $delay_mapped_units {
  set path [string map {\[ \\\[ \] \\\]} "$top.$unit"]
  select -assert-any "*\$$path"
  lappend delay_patterns "*\$$path"
  if {$unit ne "u_core"} {
    lappend delay_patterns "*\$$path.*"
  }
}

# The delay-first script leaves out the Kogge-Stone adder map, which cost about 2,300 cells a band
# front end.
if {[llength $delay_patterns] > 0} {
  select -set delay_units {*}$delay_patterns
  abc -script $::env(FLOW_DIR)/abc_delay.script {*}$abc_args @delay_units
  abc {*}$abc_args @delay_units %n
} else {
  abc {*}$abc_args
}

opt_clean -purge

# Flops take the name of the register they hold in their own module, which constraints and scan
# stitching look for. After flattening a register could take the name of a port it drives instead.
yosys rename -wire -suffix _reg t:sg13g2_df*

# Every other cell gets a public name inside its module, so that after flattening its name still
# starts with the unit's instance path, which the placement fences and the unit reports read.
yosys rename -enumerate -pattern cell_% t:*

# REPORT PER UNIT
tee -q -o $reports/synth_hier_stat.json stat -json {*}$liberty_args -top $top

# FLATTEN
flatten
opt_clean -purge
splitnets
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge

tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat {*}$liberty_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v

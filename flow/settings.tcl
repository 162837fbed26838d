# KIT
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x16_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
}

set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs [list $platform/lef/sg13g2_stdcell.lef $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef]
foreach master $sram_masters {
  lappend cell_lefs $sram_dir/lef/$master.lef
}

set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach master $sram_masters {
  lappend slow_libs $sram_dir/lib/${master}_slow_1p08V_125C.lib
  lappend fast_libs $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}

# RUN
set threads 4
set top kenema

# SYNTHESIS
# Each unit listed here, with every module below it, is mapped by the delay-first ABC script, and
# every other unit by ABC's own area-first script at the core period. A unit is listed when its worst
# placed func setup slack through its logic with the area-first mapping is under 0.870 ns, a tenth of
# the period. The entry u_core stands for the core's own logic alone.
set delay_mapped_units {
  u_core                            "-0.625 ns: the ADC sample marker through the core's own logic into the band 0 phase"
  u_core.g_band[0].u_band_frontend  "-0.790 ns: CIC comb step into the comb value"
  u_core.g_band[1].u_band_frontend  "-0.929 ns: CIC comb step into the comb value"
  u_core.u_fft_engine               "-2.110 ns: butterfly multiplier into k3"
  u_core.u_fir_decimator            "-0.528 ns: coefficient by sample product"
  u_core.u_host_link                "+0.352 ns: receive FIFO read pointer into the packet payload"
  u_core.u_packet_engine            "-0.641 ns: command decode into the register file's fit frame count"
  u_core.u_power_accumulator        "-1.555 ns: fit band select into the fitter's power sum"
  u_core.u_register_file            "-0.641 ns: command decode into the register file's fit frame count"
  u_core.u_revolution_timer         "-0.254 ns: band increment into the base increment"
  u_core.u_tune_fitter              "-5.217 ns: shared 43-bit adder into the rank sum"
}

# FLOORPLAN
set site CoreSite
set utilization 0.53
# The outline was fixed at RTL freeze from the release 1.2 netlist at the planned utilization. The die
# and pad ring follow from it, so a netlist that maps smaller keeps this core and fills it less.
set core_width 1764.48
set core_height 1765.26
set macro_halo 40.0
set macro_orientations {R0 MX}

# ROUTING
# Signals and the clock may climb to TopMetal1, the only vertical layer that crosses the macro
# tiers. With the clock held to Metal5, the H-tree's vertical branches went around the tiers at up
# to 2.4 times their half-perimeter.
set min_routing_layer Metal2
set max_routing_layer TopMetal1
set clock_max_routing_layer TopMetal1

# PLACEMENT
set place_density 0.60
set scan_chains 4
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# CLOCKS
create_clock -name core_clk -period 8.695 [get_ports core_clk]
create_clock -name adc_clk -period 10.0 [get_ports adc_clk]
create_clock -name host_clk -period 20.0 [get_ports host_clk]

set_clock_uncertainty -setup 0.261 [get_clocks core_clk]
set_clock_uncertainty -setup 0.300 [get_clocks adc_clk]
set_clock_uncertainty -setup 0.600 [get_clocks host_clk]
set_clock_uncertainty -hold 0.050 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds the test pins low, so the test clock muxes pass the ADC and host clocks,
# the reset synchronizers are in use and every scan flop takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The timer does not drop a mux input from a constant select, so the core clock would reach the ADC
# and host trees through the test clock muxes too. Their core clock input is cut here.
set test_clock_muxes [get_cells *_clock_mux.u_cell]
set_disable_timing -from A1 -to X $test_clock_muxes

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# ADC INTERFACE
set adc_inputs [get_ports adc_data*]
set_input_delay -clock adc_clk -max 4.0 $adc_inputs
set_input_delay -clock adc_clk -min 1.0 $adc_inputs

# HOST LINK
set host_inputs [get_ports {host_rx_data* host_rx_valid}]
set_input_delay -clock host_clk -max 9.0 $host_inputs
set_input_delay -clock host_clk -min 2.0 $host_inputs

set host_outputs [get_ports {host_rx_ready host_tx_data* host_tx_valid}]
set_output_delay -clock host_clk -max 8.0 $host_outputs
set_output_delay -clock host_clk -min 0.0 $host_outputs

# ASYNCHRONOUS INPUTS
# The marker and the three reset pins change at any time, and each enters through a two-flop
# synchronizer (the resets on their asynchronous pins). A zero input delay gives their paths a clock,
# and each bound replaces that clock's requirement with the shortest period that captures the pin.
set_input_delay -clock adc_clk 0.0 [get_ports rev_marker]
set reset_inputs [get_ports {rst_n adc_rst_n host_rst_n}]
set_input_delay -clock core_clk 0.0 $reset_inputs

# The marker is captured by the ADC clock alone.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rev_marker]
set_false_path -hold -from [get_ports rev_marker]

# rst_n and host_rst_n also reach a synchronizer on the core clock. adc_rst_n reaches only the ADC
# clock's, and the core period bounds it as well, which is the stricter of the two.
set_max_delay 8.695 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# CLOCK CROSSINGS
set synchronizer_inputs [get_pins -of_objects [get_cells *_sync.stage1*] -filter "direction == input && name == D"]
set adc_fifo [get_cells *.u_adc_capture.u_fifo.storage*]
set host_rx_fifo [get_cells *.u_host_link.u_rx_fifo.storage*]
set host_tx_fifo [get_cells *.u_host_link.u_tx_fifo.storage*]

# Gray-coded FIFO pointers and synchronized levels cross only into the first flop of a synchronizer.
# The bound is the shortest period, so that no pointer bit arrives a cycle after another.
set_max_delay 8.695 -ignore_clock_latency -to $synchronizer_inputs
set_false_path -hold -to $synchronizer_inputs

# A FIFO word is read in the other domain straight from its storage flops, at least two read cycles
# after it was written, so each read is bounded by the reading period.
set_max_delay 8.695 -ignore_clock_latency -from $adc_fifo -to [get_clocks core_clk]
set_false_path -hold -from $adc_fifo -to [get_clocks core_clk]

# Bytes from the host are read in the core domain.
set_max_delay 8.695 -ignore_clock_latency -from $host_rx_fifo -to [get_clocks core_clk]
set_false_path -hold -from $host_rx_fifo -to [get_clocks core_clk]

# Bytes to the host are read in the host domain.
set_max_delay 20.0 -ignore_clock_latency -from $host_tx_fifo -to [get_clocks host_clk]
set_false_path -hold -from $host_tx_fifo -to [get_clocks host_clk]

# REGISTER READ
# The response word takes the register read data only in the packet engine's TX_DECODE state, and
# in no other state do the command code or the payload reach the word's next value. TX_DECODE comes
# one cycle after the CRC byte, so the code and payload that select the register have held for a
# cycle before it: the assertion beside the payload decode in the packet engine checks that in every
# bench run. Those paths get two core cycles for setup, and hold stays at the launch edge.
set command_fields [get_cells {u_core.u_packet_engine.cmd_code* u_core.u_packet_engine.payload*}]
set response_word {}
foreach cell [get_cells u_core.u_packet_engine.word*] {
  if {[string match {*.word\[*} [get_full_name $cell]]} {
    lappend response_word $cell
  }
}
set_multicycle_path 2 -setup -from $command_fields -to $response_word
set_multicycle_path 1 -hold -from $command_fields -to $response_word

# PASS END
# At a pass end the power accumulator takes its band's next frame counts and fit request from the
# pass select, the first-frame and frozen flags and the counters themselves. These change only at a
# pass start or a pass end, over 500 cycles apart, so whenever pass_done is high they have held for a
# cycle: the assertion beside the pass end in the power accumulator checks that in every bench run.
# Those paths get two core cycles for setup, and hold stays at the launch edge.
set pass_fields [get_cells {u_core.u_power_accumulator.pass_onehot* u_core.u_power_accumulator.first_frame*
  u_core.u_power_accumulator.frozen_pass* u_core.u_power_accumulator.frames_integrated*
  u_core.u_power_accumulator.frozen_frames*}]
set pass_counts [get_cells {u_core.u_power_accumulator.fit_req* u_core.u_power_accumulator.first_pending*
  u_core.u_power_accumulator.frames_integrated* u_core.u_power_accumulator.frozen_frames*}]
set_multicycle_path 2 -setup -from $pass_fields -to $pass_counts
set_multicycle_path 1 -hold -from $pass_fields -to $pass_counts

# SCAN DATA
# Every flop takes its scan input only while scan_en is high, which this mode holds low, but the
# kit's scan flops check that input without a condition. The chains link flops of all three domains,
# so their scan inputs get the crossing bound and no hold check here. Shift mode times them in full.
# flow/prove_scan_exception.py proves from Liberty that no placed scan flop's next state depends
# on its scan input while its scan enable is low.
set scan_inputs [get_pins */SCD]
set_max_delay 8.695 -ignore_clock_latency -to $scan_inputs
set_false_path -hold -to $scan_inputs

# TEST PORTS
# The chain ends carry scan data, which the tester reads only in shift mode. Here each still gets a
# delay, so that no port is left without a check.
set_input_delay -clock core_clk 0.0 [get_ports scan_in*]
set_output_delay -clock core_clk 0.0 [get_ports scan_out*]

# The last flop of a chain may be in any of the three domains.
set_false_path -to [get_ports scan_out*]

# NETLIST SIMULATIONS
PYTHON ?= python3
NETLIST ?= build/flow/final.v
SCAN_CHAINS ?= build/flow/reports/scan_chains.txt
CHECKS_BUILD := build/checks
BIST_VCD := $(CHECKS_BUILD)/bist/bist.vcd

.PHONY: scan-shift bist-sim xprop sim-cases assertions assertions-case reset-entry reset-entry-case

# RTL ASSERTIONS
# Every bench run with Verilator's --assert, which the sign-off bench leaves off; the packet engine's
# and the power accumulator's assertions are the proofs behind the func mode's two-cycle register
# read and pass end. Each bad input must fail its assertion.
assertions:
	$(PYTHON) scripts/assertions.py --out $(CHECKS_BUILD)/assertions

assertions-case:
	@mkdir -p $(CHECKS_BUILD)
	! $(PYTHON) scripts/assertions.py --out $(CHECKS_BUILD)/assertions_case --runs +test=packets \
	  --patch tests/cases/decode_payload_shift.patch > $(CHECKS_BUILD)/assertions_case.log 2>&1
	grep -q 'Assertion failed in .*u_packet_engine' $(CHECKS_BUILD)/assertions_case.log
	! $(PYTHON) scripts/assertions.py --out $(CHECKS_BUILD)/assertions_case_pass --runs +test=workload \
	  --patch tests/cases/pass_end_first_frame.patch > $(CHECKS_BUILD)/assertions_case_pass.log 2>&1
	grep -q 'Assertion failed in .*u_power_accumulator' $(CHECKS_BUILD)/assertions_case_pass.log

# RESET ENTRY
# adc_rst_n and host_rst_n may reach core_clk logic only through a two-flop synchronizer. The bad
# input takes the ADC reset pin as data.
reset-entry:
	$(PYTHON) scripts/reset_entry.py --out $(CHECKS_BUILD)/reset_entry

reset-entry-case:
	@mkdir -p $(CHECKS_BUILD)
	! $(PYTHON) scripts/reset_entry.py --files tests/cases/reset_entry_data_use.sv rtl/sync_2ff.sv \
	  --top reset_entry_data_use --out $(CHECKS_BUILD)/reset_entry_case > $(CHECKS_BUILD)/reset_entry_case.log 2>&1
	grep -q '^adc_rst_n: data input outside a two-flop synchronizer of adc_in_reset' $(CHECKS_BUILD)/reset_entry_case.log
	grep -q '^host_rst_n: 1 loads accepted, 0 offending' $(CHECKS_BUILD)/reset_entry_case.log

scan-shift: $(NETLIST) $(SCAN_CHAINS)
	$(PYTHON) scripts/scan_shift.py --netlist $(NETLIST) --chains $(SCAN_CHAINS) --out $(CHECKS_BUILD)/scan_shift

# The run also leaves the activity of the history group, which the BIST IR drop check reads.
bist-sim: $(NETLIST)
	$(PYTHON) scripts/bist.py --netlist $(NETLIST) --out $(CHECKS_BUILD)/bist --vcd $(BIST_VCD)

xprop: $(NETLIST)
	$(PYTHON) scripts/xprop.py --rtl --out $(CHECKS_BUILD)/xprop_rtl
	$(PYTHON) scripts/xprop.py --netlist $(NETLIST) --out $(CHECKS_BUILD)/xprop

sim-cases: $(NETLIST) $(SCAN_CHAINS)
	$(PYTHON) scripts/simulation.py --cases tests/cases --netlist $(NETLIST) --chains $(SCAN_CHAINS) \
	  --out $(CHECKS_BUILD)/cases

# PLACED NETLIST
# Until the routed flow writes its netlist, these checks can run on the placed design with
# NETLIST=build/checks/place.v.
$(CHECKS_BUILD)/place.v: build/flow/place.odb
	@mkdir -p $(CHECKS_BUILD)
	rm -f $@
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ | openroad -no_init -no_splash -threads 4 > $(CHECKS_BUILD)/place_netlist.log 2>&1
	test -s $@

# PATHS
FLOW_DIR := flow
FLOW_BUILD ?= build/flow
FLOW_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FLOW_SDC := constraints/func.sdc constraints/shift.sdc
FLOW_THREADS := 4

export FLOW_DIR
export BUILD_DIR = $(FLOW_BUILD)
export CORE_PERIOD_PS := 8695

OPENROAD := openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)
ROUTE_OPENROAD := openroad -no_init -no_splash -exit -threads 12
OPENROAD_PYTHON := openroad -python -no_splash -exit -threads $(FLOW_THREADS)

FLOW_TCL := $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/sizing.tcl $(FLOW_DIR)/kit_rc.tcl $(FLOW_DIR)/session.tcl
FLOW_PYTHON := $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/sizing.tcl $(FLOW_DIR)/flow_settings.py

# A stage reruns only when the content of its inputs changes: its stamp is rewritten only when the
# hash of those inputs differs from the one stored.
define stamp
	@mkdir -p $(dir $@) $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# OpenROAD's Python does not stop on a failed script, so its log is kept and shown on failure.
define python_stage
	$(OPENROAD_PYTHON) $(1) > $(2) 2>&1 || (tail -20 $(2); false)
endef

.PHONY: synth floorplan place cts route fix final flow-ci flow-check flow-check-cases flow-congestion unit-timing flow-clean FORCE

synth: $(FLOW_BUILD)/synth.v $(FLOW_BUILD)/reports/synth_units.json
floorplan: $(FLOW_BUILD)/floorplan.odb
place: $(FLOW_BUILD)/place.odb $(FLOW_BUILD)/reports/timing_func.txt $(FLOW_BUILD)/reports/density.txt \
  $(FLOW_BUILD)/place.png

cts: $(FLOW_BUILD)/cts.odb
route: $(FLOW_BUILD)/5_2_detail_route.odb
fix: $(FLOW_BUILD)/5_8_clock_eco.odb
final: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.png

flow-ci: place flow-check flow-check-cases

# SYNTHESIS
$(FLOW_BUILD)/stamps/synth: $(FLOW_RTL) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/abc_delay.script $(FLOW_DIR)/settings.tcl FORCE
	$(stamp)

$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/stamps/synth
	RTL_FILES="$(FLOW_RTL)" yosys -q -l $(FLOW_BUILD)/logs/1_synth.log -c $(FLOW_DIR)/synth.tcl

$(FLOW_BUILD)/stamps/units: $(FLOW_BUILD)/synth.v $(FLOW_DIR)/unit_report.py FORCE
	$(stamp)

$(FLOW_BUILD)/reports/synth_units.json: $(FLOW_BUILD)/stamps/units
	python3 $(FLOW_DIR)/unit_report.py $(FLOW_BUILD)/reports > $(FLOW_BUILD)/reports/synth_units.txt

# FLOORPLAN
$(FLOW_BUILD)/stamps/netlist: $(FLOW_BUILD)/synth.v $(FLOW_DIR)/netlist.tcl $(FLOW_TCL) FORCE
	$(stamp)

$(FLOW_BUILD)/2_1_netlist.odb: $(FLOW_BUILD)/stamps/netlist
	$(OPENROAD) -log $(FLOW_BUILD)/logs/2_1_netlist.log $(FLOW_DIR)/netlist.tcl

$(FLOW_BUILD)/stamps/pads: $(FLOW_BUILD)/2_1_netlist.odb $(FLOW_DIR)/pad_ring.py $(FLOW_PYTHON) FORCE
	$(stamp)

$(FLOW_BUILD)/2_2_pads.odb: $(FLOW_BUILD)/stamps/pads
	$(call python_stage,$(FLOW_DIR)/pad_ring.py,$(FLOW_BUILD)/logs/2_2_pads.log)

$(FLOW_BUILD)/stamps/macros: $(FLOW_BUILD)/2_2_pads.odb $(FLOW_DIR)/macro_tiers.py $(FLOW_PYTHON) $(FLOW_BUILD)/reports/synth_units.json FORCE
	$(stamp)

$(FLOW_BUILD)/2_3_macros.odb: $(FLOW_BUILD)/stamps/macros
	$(call python_stage,$(FLOW_DIR)/macro_tiers.py,$(FLOW_BUILD)/logs/2_3_macros.log)

$(FLOW_BUILD)/stamps/floorplan: $(FLOW_BUILD)/2_3_macros.odb $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/pdn.tcl $(FLOW_TCL) FORCE
	$(stamp)

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/stamps/floorplan
	$(OPENROAD) -log $(FLOW_BUILD)/logs/2_4_floorplan.log $(FLOW_DIR)/floorplan.tcl

# PLACEMENT
$(FLOW_BUILD)/stamps/global: $(FLOW_BUILD)/floorplan.odb $(FLOW_DIR)/place.tcl $(FLOW_TCL) constraints/func.sdc FORCE
	$(stamp)

$(FLOW_BUILD)/3_1_global.odb: $(FLOW_BUILD)/stamps/global
	$(OPENROAD) -log $(FLOW_BUILD)/logs/3_1_global.log $(FLOW_DIR)/place.tcl

$(FLOW_BUILD)/stamps/scan: $(FLOW_BUILD)/3_1_global.odb $(FLOW_DIR)/scan_chains.py $(FLOW_PYTHON) FORCE
	$(stamp)

$(FLOW_BUILD)/3_2_scan.odb: $(FLOW_BUILD)/stamps/scan
	$(call python_stage,$(FLOW_DIR)/scan_chains.py,$(FLOW_BUILD)/logs/3_2_scan.log)

$(FLOW_BUILD)/stamps/repair: $(FLOW_BUILD)/3_2_scan.odb $(FLOW_DIR)/repair.tcl $(FLOW_TCL) constraints/func.sdc FORCE
	$(stamp)

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/stamps/repair
	$(OPENROAD) -log $(FLOW_BUILD)/logs/3_3_repair.log $(FLOW_DIR)/repair.tcl

# CLOCK TREE
CORNER_TCL := $(FLOW_TCL) $(FLOW_DIR)/corners.tcl

$(FLOW_BUILD)/stamps/clock_tree: $(FLOW_BUILD)/place.odb $(FLOW_DIR)/clock_tree.tcl $(CORNER_TCL) constraints/func.sdc FORCE
	$(stamp)

$(FLOW_BUILD)/4_1_clock_tree.odb: $(FLOW_BUILD)/stamps/clock_tree
	$(OPENROAD) -log $(FLOW_BUILD)/logs/4_1_clock_tree.log $(FLOW_DIR)/clock_tree.tcl

$(FLOW_BUILD)/stamps/clock_repair: $(FLOW_BUILD)/4_1_clock_tree.odb $(FLOW_DIR)/clock_repair.tcl $(FLOW_DIR)/constant_nets.tcl $(CORNER_TCL) constraints/func.sdc FORCE
	$(stamp)

$(FLOW_BUILD)/4_2_clock_repair.odb: $(FLOW_BUILD)/stamps/clock_repair
	$(OPENROAD) -log $(FLOW_BUILD)/logs/4_2_clock_repair.log $(FLOW_DIR)/clock_repair.tcl

$(FLOW_BUILD)/stamps/shift_repair: $(FLOW_BUILD)/4_2_clock_repair.odb $(FLOW_DIR)/shift_repair.tcl $(CORNER_TCL) constraints/shift.sdc FORCE
	$(stamp)

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/stamps/shift_repair
	$(OPENROAD) -log $(FLOW_BUILD)/logs/4_3_shift_repair.log $(FLOW_DIR)/shift_repair.tcl

# ROUTING
# Detailed routing is the longest stage, so the stages that route run on twelve threads: the flow
# runs alone until its GDS.
$(FLOW_BUILD)/stamps/global_route: $(FLOW_BUILD)/cts.odb $(FLOW_DIR)/global_route.tcl $(FLOW_DIR)/macro_diodes.tcl $(CORNER_TCL) constraints/func.sdc FORCE
	$(stamp)

$(FLOW_BUILD)/5_1_global_route.odb: $(FLOW_BUILD)/stamps/global_route
	$(OPENROAD) -log $(FLOW_BUILD)/logs/5_1_global_route.log $(FLOW_DIR)/global_route.tcl

$(FLOW_BUILD)/stamps/detail_route: $(FLOW_BUILD)/5_1_global_route.odb $(FLOW_DIR)/detail_route.tcl $(FLOW_TCL) FORCE
	$(stamp)

$(FLOW_BUILD)/5_2_detail_route.odb: $(FLOW_BUILD)/stamps/detail_route
	$(ROUTE_OPENROAD) -log $(FLOW_BUILD)/logs/5_2_detail_route.log $(FLOW_DIR)/detail_route.tcl

# FIX ON THE ROUTED DATABASE
# The last setup, hold, slew and capacitance misses in func mode are repaired with the extracted
# wires of the detailed route, and the die is routed again from scratch by the two sessions that
# follow. A SPEF pin that the session cannot find means lost parasitics, so it stops
# the stage.
$(FLOW_BUILD)/stamps/fix_extract: $(FLOW_BUILD)/5_2_detail_route.odb $(FLOW_DIR)/fix_extract.tcl $(FLOW_TCL) FORCE
	$(stamp)

$(FLOW_BUILD)/5_3_named.odb: $(FLOW_BUILD)/stamps/fix_extract
	FIX_INPUT=$(FLOW_BUILD)/5_2_detail_route.odb FIX_NAMED=$@ FIX_SPEF=$(FLOW_BUILD)/5_3_named.spef \
	  $(OPENROAD) -log $(FLOW_BUILD)/logs/5_3_extract.log $(FLOW_DIR)/fix_extract.tcl

$(FLOW_BUILD)/stamps/fix: $(FLOW_BUILD)/5_3_named.odb $(FLOW_DIR)/fix.tcl $(CORNER_TCL) constraints/func.sdc FORCE
	$(stamp)

$(FLOW_BUILD)/5_4_fix_placed.odb: $(FLOW_BUILD)/stamps/fix
	FIX_INPUT=$(FLOW_BUILD)/5_3_named.odb FIX_SPEF=$(FLOW_BUILD)/5_3_named.spef FIX_OUTPUT=$@ \
	  $(OPENROAD) -log $(FLOW_BUILD)/logs/5_4_fix.log $(FLOW_DIR)/fix.tcl
	if grep -m5 'STA-1652' $(FLOW_BUILD)/logs/5_4_fix.log; then rm -f $@; false; fi

# The clock regions are balanced again on the first route's extracted clock wires, before either
# mode repairs hold.
$(FLOW_BUILD)/stamps/balance: $(FLOW_BUILD)/5_4_fix_placed.odb $(FLOW_BUILD)/5_3_named.spef $(FLOW_DIR)/clock_balance.tcl $(FLOW_TCL) constraints/func.sdc FORCE
	$(stamp)

$(FLOW_BUILD)/5_5_balance.odb: $(FLOW_BUILD)/stamps/balance
	BALANCE_INPUT=$(FLOW_BUILD)/5_4_fix_placed.odb BALANCE_SPEF=$(FLOW_BUILD)/5_3_named.spef BALANCE_OUTPUT=$@ \
	  $(OPENROAD) -log $(FLOW_BUILD)/logs/5_5_balance.log $(FLOW_DIR)/clock_balance.tcl
	grep -q '^balance: [0-9]* buffers' $(FLOW_BUILD)/logs/5_5_balance.log || { rm -f $@; false; }

# Each mode has a session of its own on a global route: shift mode repairs hold and the scan enable
# tree, then func mode repairs setup and hold in rounds on fresh global routes and routes the die.
$(FLOW_BUILD)/stamps/fix_shift: $(FLOW_BUILD)/5_5_balance.odb $(FLOW_DIR)/fix_route.tcl $(FLOW_DIR)/macro_diodes.tcl $(CORNER_TCL) constraints/shift.sdc FORCE
	$(stamp)

$(FLOW_BUILD)/5_5_fix_shift.odb: $(FLOW_BUILD)/stamps/fix_shift
	FIX_MODE=shift FIX_INPUT=$(FLOW_BUILD)/5_5_balance.odb FIX_OUTPUT=$@ \
	  $(OPENROAD) -log $(FLOW_BUILD)/logs/5_5_fix_shift.log $(FLOW_DIR)/fix_route.tcl
	grep -q '^fix: .* cells added in shift mode' $(FLOW_BUILD)/logs/5_5_fix_shift.log || { rm -f $@; false; }

$(FLOW_BUILD)/stamps/fix_route: $(FLOW_BUILD)/5_5_fix_shift.odb $(FLOW_DIR)/fix_route.tcl $(FLOW_DIR)/route_margin.tcl $(FLOW_DIR)/macro_diodes.tcl $(CORNER_TCL) constraints/func.sdc FORCE
	$(stamp)

$(FLOW_BUILD)/5_5_fix_route.odb: $(FLOW_BUILD)/stamps/fix_route
	FIX_MODE=func FIX_INPUT=$(FLOW_BUILD)/5_5_fix_shift.odb FIX_OUTPUT=$@ \
	  $(ROUTE_OPENROAD) -log $(FLOW_BUILD)/logs/5_5_fix_route.log $(FLOW_DIR)/fix_route.tcl
	grep -q '^fix: .* cells added in func mode' $(FLOW_BUILD)/logs/5_5_fix_route.log || { rm -f $@; false; }

# The last hold misses are repaired on the extracted wires of the fix route, and only the nets that
# change are routed again.
$(FLOW_BUILD)/stamps/route_extract: $(FLOW_BUILD)/5_5_fix_route.odb $(FLOW_DIR)/fix_extract.tcl $(FLOW_TCL) FORCE
	$(stamp)

$(FLOW_BUILD)/5_6_named.odb: $(FLOW_BUILD)/stamps/route_extract
	FIX_INPUT=$(FLOW_BUILD)/5_5_fix_route.odb FIX_NAMED=$@ FIX_SPEF=$(FLOW_BUILD)/5_6_named.spef \
	  $(OPENROAD) -log $(FLOW_BUILD)/logs/5_6_extract.log $(FLOW_DIR)/fix_extract.tcl

$(FLOW_BUILD)/stamps/route_eco: $(FLOW_BUILD)/5_6_named.odb $(FLOW_DIR)/route_eco.tcl $(FLOW_DIR)/check_annotation.tcl $(FLOW_DIR)/electrical.tcl \
  $(FLOW_DIR)/markers.tcl $(FLOW_DIR)/macro_diodes.tcl $(CORNER_TCL) constraints/func.sdc FORCE
	$(stamp)

$(FLOW_BUILD)/5_7_route_eco.odb: $(FLOW_BUILD)/stamps/route_eco
	ECO_INPUT=$(FLOW_BUILD)/5_6_named.odb ECO_SPEF=$(FLOW_BUILD)/5_6_named.spef ECO_OUTPUT=$@ \
	  $(ROUTE_OPENROAD) -log $(FLOW_BUILD)/logs/5_7_route_eco.log $(FLOW_DIR)/route_eco.tcl || { rm -f $@; false; }
	grep -q '^route eco: WNS .* after routing' $(FLOW_BUILD)/logs/5_7_route_eco.log || { rm -f $@; false; }
	if grep -m5 'STA-1652' $(FLOW_BUILD)/logs/5_7_route_eco.log; then rm -f $@; false; fi

# A clock region that the balance stages left latest of the die loses some of them, on the
# extracted wires of the route ECO stage, and only the nets that change are routed again.
$(FLOW_BUILD)/stamps/clock_eco: $(FLOW_BUILD)/5_7_route_eco.odb $(FLOW_DIR)/clock_eco.tcl $(FLOW_DIR)/markers.tcl \
  $(FLOW_TCL) constraints/func.sdc FORCE
	$(stamp)

$(FLOW_BUILD)/5_8_clock_eco.odb: $(FLOW_BUILD)/stamps/clock_eco
	CLOCK_ECO_INPUT=$(FLOW_BUILD)/5_7_route_eco.odb CLOCK_ECO_SPEF=$(FLOW_BUILD)/route_eco.spef CLOCK_ECO_OUTPUT=$@ \
	  $(ROUTE_OPENROAD) -log $(FLOW_BUILD)/logs/5_8_clock_eco.log $(FLOW_DIR)/clock_eco.tcl || { rm -f $@; false; }
	grep -q '^clock eco: WNS .* after routing' $(FLOW_BUILD)/logs/5_8_clock_eco.log || { rm -f $@; false; }
	if grep -m5 'STA-1652' $(FLOW_BUILD)/logs/5_8_clock_eco.log; then rm -f $@; false; fi

$(FLOW_BUILD)/stamps/final: $(FLOW_BUILD)/5_8_clock_eco.odb $(FLOW_DIR)/final.tcl $(FLOW_DIR)/macro_diodes.tcl $(FLOW_TCL) FORCE
	$(stamp)

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/stamps/final
	$(OPENROAD) -log $(FLOW_BUILD)/logs/6_1_final.log $(FLOW_DIR)/final.tcl

$(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.spef: $(FLOW_BUILD)/final.odb
	test -s $@

$(FLOW_BUILD)/stamps/final_picture: $(FLOW_BUILD)/final.odb $(FLOW_DIR)/layout_image.py FORCE
	$(stamp)

$(FLOW_BUILD)/final.png: $(FLOW_BUILD)/stamps/final_picture
	rm -f $@
	QT_QPA_PLATFORM=offscreen klayout -z -rd def=$(FLOW_BUILD)/final.def -rd image=$@ \
	  -rd lefs="$$(sed -n 1p $(FLOW_BUILD)/reports/views.txt)" -rd gds="$$(sed -n 2p $(FLOW_BUILD)/reports/views.txt)" \
	  -r $(FLOW_DIR)/layout_image.py > $(FLOW_BUILD)/logs/6_2_picture.log 2>&1
	test -s $@

# PLACED REPORTS
# A constraint that matches nothing is only a warning to OpenSTA, so the log is searched for one.
$(FLOW_BUILD)/stamps/timing: $(FLOW_BUILD)/place.odb $(FLOW_DIR)/timing_report.tcl $(FLOW_TCL) $(FLOW_SDC) FORCE
	$(stamp)

$(FLOW_BUILD)/reports/timing_func.txt: $(FLOW_BUILD)/stamps/timing
	for mode in func shift; do \
	  MODE=$$mode $(OPENROAD) -log $(FLOW_BUILD)/logs/3_4_timing_$$mode.log $(FLOW_DIR)/timing_report.tcl || exit 1; \
	  if grep -E 'WARNING STA-[0-9]+\].*(not found|no valid objects)' $(FLOW_BUILD)/logs/3_4_timing_$$mode.log; then \
	    echo "constraints/$$mode.sdc names something that is not in the design"; exit 1; fi; \
	done

$(FLOW_BUILD)/stamps/density: $(FLOW_BUILD)/place.odb $(FLOW_DIR)/density.py $(FLOW_PYTHON) FORCE
	$(stamp)

$(FLOW_BUILD)/reports/density.txt: $(FLOW_BUILD)/stamps/density
	$(call python_stage,$(FLOW_DIR)/density.py,$(FLOW_BUILD)/logs/3_5_density.log)

# A trial global route takes about four minutes, so it stays out of CI.
$(FLOW_BUILD)/stamps/congestion: $(FLOW_BUILD)/place.odb $(FLOW_DIR)/congestion.tcl $(FLOW_TCL) FORCE
	$(stamp)

$(FLOW_BUILD)/reports/congestion.txt: $(FLOW_BUILD)/stamps/congestion
	$(OPENROAD) -log $(FLOW_BUILD)/logs/3_6_congestion.log $(FLOW_DIR)/congestion.tcl
	sed -n '/Final congestion report/,/Total wirelength/p' $(FLOW_BUILD)/logs/3_6_congestion.log > $@

flow-congestion: $(FLOW_BUILD)/reports/congestion.txt

$(FLOW_BUILD)/stamps/picture: $(FLOW_BUILD)/place.odb $(FLOW_DIR)/layout_image.py FORCE
	$(stamp)

$(FLOW_BUILD)/place.png: $(FLOW_BUILD)/stamps/picture
	rm -f $@
	QT_QPA_PLATFORM=offscreen klayout -z -rd def=$(FLOW_BUILD)/place.def -rd image=$@ \
	  -rd lefs="$$(sed -n 1p $(FLOW_BUILD)/reports/views.txt)" -rd gds="$$(sed -n 2p $(FLOW_BUILD)/reports/views.txt)" \
	  -r $(FLOW_DIR)/layout_image.py > $(FLOW_BUILD)/logs/3_7_picture.log 2>&1
	test -s $@

# The worst placed func path through each unit's cells, from which the unit's mapping is chosen.
unit-timing: $(FLOW_BUILD)/place.odb $(FLOW_BUILD)/reports/synth_units.json
	UNIT_DATABASE=$(FLOW_BUILD)/place.odb UNIT_LIST=$(FLOW_BUILD)/reports/synth_units.json \
	  UNIT_REPORT=$(FLOW_BUILD)/reports/unit_timing.txt \
	  $(OPENROAD) -log $(FLOW_BUILD)/logs/3_8_unit_timing.log $(FLOW_DIR)/unit_timing.tcl > /dev/null
	cat $(FLOW_BUILD)/reports/unit_timing.txt

# FLOORPLAN CHECK
# The floorplan check passes on the placed design and rejects every spoiled copy in tests/cases.
flow-check: $(FLOW_BUILD)/place.odb
	$(OPENROAD_PYTHON) $(FLOW_DIR)/check_floorplan.py $(FLOW_BUILD)/place.odb

flow-check-cases: $(FLOW_BUILD)/place.odb
	python3 $(FLOW_DIR)/check_cases.py $(FLOW_BUILD)/place.odb tests/cases

flow-clean:
	rm -rf $(FLOW_BUILD)

# DROP ECO
# The ECO starts from the closed database of the level and writes its own views to build/eco.
# ECO_BASE may name another folder that holds final.odb, final.gds, synth.v and reports/views.txt.
ECO_BASE ?= $(FLOW_BUILD)
ECO_BUILD ?= build/eco
ECO_CONFIG := signoff/kenema_eco.toml
ECO_OPENROAD := openroad -no_init -no_splash -exit -threads 4
ECO_ROUTE_OPENROAD := openroad -no_init -no_splash -exit -threads 8
ECO_PYTHON := openroad -python -no_splash -exit -threads 4
ECO_SIGNOFF_VARS := -D base=$(ECO_BASE) -D odb=$(ECO_BUILD)/eco.odb -D gds=$(ECO_BUILD)/eco.gds
BEFORE_VARS := -D base=$(ECO_BASE) -D odb=$(ECO_BASE)/final.odb -D gds=$(ECO_BASE)/final.gds

.PHONY: eco eco-before eco-signoff eco-map eco-levels eco-targets eco-clocks eco-bist-ir eco-virus eco-scan eco-cases eco-tests \
  eco-straps-case eco-electrical-case eco-marker-case eco-kit-rules

eco: $(ECO_BUILD)/eco.gds

# A step reruns only when the content of its inputs changes, as in the flow. The start database is
# measured again only when the base database or a table that its run reads changes.
define eco_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# BEFORE
# Power and drop of the start database at virus power, with the ECO's own configuration. No other
# stage reads the configuration. Its stamp takes the parsed tables of the configuration and the
# limits file less those that a power and drop run does not read, so that a comment, a goal or an
# exception of another check starts no rebuild.
BEFORE_UNREAD := goal frozen crossing inserted decks patience timing.macro_pin

$(ECO_BUILD)/stamps/before_config: $(ECO_CONFIG) FORCE
	@mkdir -p $(dir $@)
	@python3 eco/config_tables.py $(ECO_CONFIG) --leave-out $(BEFORE_UNREAD) > $@.table || { cat $@.table; rm -f $@.table; false; }
	@if cmp -s $@.table $@; then rm $@.table; else mv $@.table $@; fi

$(ECO_BUILD)/stamps/before: $(ECO_BASE)/final.odb $(ECO_BUILD)/stamps/before_config FORCE
	$(eco_stamp)

$(ECO_BUILD)/before/ir/VSS.voltage.csv: $(ECO_BUILD)/stamps/before
	$(SIGNOFF) run $(ECO_CONFIG) --only power,ir -j 4 $(BEFORE_VARS) --out $(ECO_BUILD)/before

eco-before: $(ECO_BUILD)/before/ir/VSS.voltage.csv

$(ECO_BUILD)/stamps/spots: $(ECO_BUILD)/before/ir/VSS.voltage.csv eco/hot_spots.py FORCE
	$(eco_stamp)

$(ECO_BUILD)/hot_spots.tsv: $(ECO_BUILD)/stamps/spots
	$(ECO_PYTHON) eco/hot_spots.py $(ECO_BASE)/final.odb $(ECO_BUILD)/before --out $(ECO_BUILD)/hot_spots \
	  > $(ECO_BUILD)/hot_spots.log 2>&1 || (tail -20 $(ECO_BUILD)/hot_spots.log; false)

# STRAPS, CLOCK BUFFERS, ROUTING
$(ECO_BUILD)/stamps/straps: $(ECO_BASE)/final.odb $(ECO_BUILD)/hot_spots.tsv eco/straps.py FORCE
	$(eco_stamp)

$(ECO_BUILD)/1_straps.odb: $(ECO_BUILD)/stamps/straps
	$(ECO_PYTHON) eco/straps.py $(ECO_BASE)/final.odb $(ECO_BUILD)/hot_spots.tsv $@ > $(ECO_BUILD)/straps.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/straps.log; false)
	tail -1 $(ECO_BUILD)/straps.log

$(ECO_BUILD)/stamps/route: $(ECO_BUILD)/1_straps.odb eco/eco.tcl $(FLOW_TCL) FORCE
	$(eco_stamp)

$(ECO_BUILD)/2_placed.odb: $(ECO_BUILD)/stamps/route
	@mkdir -p $(ECO_BUILD)/reports
	ECO_DIR=$(ECO_BUILD) ECO_SPOTS=$(ECO_BUILD)/hot_spots.tsv BUILD_DIR=$(ECO_BUILD) \
	  $(ECO_OPENROAD) -log $(ECO_BUILD)/eco.log eco/eco.tcl > /dev/null || (tail -20 $(ECO_BUILD)/eco.log; false)
	grep -E '^eco:|antenna nets' $(ECO_BUILD)/eco.log

# HOLD AND ROUTE
# Each mode has a session of its own, on a global route: shift mode first, which repairs hold, then
# func mode, which repairs setup and hold and routes the whole die on eight threads, so that the
# route that func setup is judged on is the one that detailed routing follows.
$(ECO_BUILD)/stamps/shift: $(ECO_BUILD)/2_placed.odb eco/hold.tcl $(FLOW_DIR)/macro_diodes.tcl constraints/shift.sdc $(FLOW_DIR)/corners.tcl $(FLOW_TCL) FORCE
	$(eco_stamp)

$(ECO_BUILD)/3_shift.odb: $(ECO_BUILD)/stamps/shift
	ECO_DIR=$(ECO_BUILD) ECO_MODE=shift ECO_INPUT=$(ECO_BUILD)/2_placed.odb BUILD_DIR=$(ECO_BUILD) \
	  $(ECO_OPENROAD) -log $(ECO_BUILD)/hold_shift.log eco/hold.tcl > /dev/null || (tail -20 $(ECO_BUILD)/hold_shift.log; false)
	grep -E '^eco:' $(ECO_BUILD)/hold_shift.log

$(ECO_BUILD)/stamps/func: $(ECO_BUILD)/3_shift.odb eco/hold.tcl $(FLOW_DIR)/macro_diodes.tcl $(FLOW_DIR)/route_margin.tcl constraints/func.sdc FORCE
	$(eco_stamp)

# The func session writes its routed views under the ECO's names, and they are kept as 4_func.
$(ECO_BUILD)/4_func.odb: $(ECO_BUILD)/stamps/func
	ECO_DIR=$(ECO_BUILD) ECO_MODE=func ECO_INPUT=$(ECO_BUILD)/3_shift.odb BUILD_DIR=$(ECO_BUILD) \
	  $(ECO_ROUTE_OPENROAD) -log $(ECO_BUILD)/hold_func.log eco/hold.tcl > /dev/null || (tail -20 $(ECO_BUILD)/hold_func.log; false)
	grep -E '^eco:|antenna nets' $(ECO_BUILD)/hold_func.log
	for view in def v spef odb; do mv $(ECO_BUILD)/eco.$$view $(ECO_BUILD)/4_func.$$view; done
	mv $(ECO_BUILD)/eco_pg.v $(ECO_BUILD)/4_func_pg.v

# ROUTE ECO
# The flow's route ECO stage, on the func session's routed database and its extraction: a buffer
# after the driver of each pin over its slew or capacitance limit on the extracted wires, the last
# func hold misses, and the nets of the clock routing rule routed again. The ECO built on the level
# of commit e697f21 missed capacitance at one macro output on the func session's detailed route
# (72.9 fF against 64 fF), where that session's global route had put the net under its margin.
$(ECO_BUILD)/stamps/route_eco: $(ECO_BUILD)/4_func.odb $(FLOW_DIR)/route_eco.tcl $(FLOW_DIR)/check_annotation.tcl $(FLOW_DIR)/electrical.tcl \
  $(FLOW_DIR)/markers.tcl $(FLOW_DIR)/macro_diodes.tcl $(CORNER_TCL) constraints/func.sdc FORCE
	$(eco_stamp)

$(ECO_BUILD)/5_route_eco.odb: $(ECO_BUILD)/stamps/route_eco
	ECO_INPUT=$(ECO_BUILD)/4_func.odb ECO_SPEF=$(ECO_BUILD)/4_func.spef ECO_OUTPUT=$@ BUILD_DIR=$(ECO_BUILD) \
	  $(ECO_ROUTE_OPENROAD) -log $(ECO_BUILD)/route_eco.log $(FLOW_DIR)/route_eco.tcl > /dev/null \
	  || (tail -20 $(ECO_BUILD)/route_eco.log; rm -f $@; false)
	grep -q '^route eco: WNS .* after routing' $(ECO_BUILD)/route_eco.log || { rm -f $@; false; }
	if grep -m5 'STA-1652' $(ECO_BUILD)/route_eco.log; then rm -f $@; false; fi
	grep '^route eco:' $(ECO_BUILD)/route_eco.log

# VIEWS
$(ECO_BUILD)/stamps/views: $(ECO_BUILD)/5_route_eco.odb eco/views.tcl eco/kit_resistance.tcl $(FLOW_DIR)/macro_diodes.tcl $(FLOW_TCL) FORCE
	$(eco_stamp)

$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/stamps/views
	ECO_DIR=$(ECO_BUILD) ECO_INPUT=$(ECO_BUILD)/5_route_eco.odb BUILD_DIR=$(ECO_BUILD) \
	  $(ECO_OPENROAD) -log $(ECO_BUILD)/views.log eco/views.tcl > /dev/null || (tail -20 $(ECO_BUILD)/views.log; false)
	grep -E '^antenna nets|^nets renamed' $(ECO_BUILD)/views.log

$(ECO_BUILD)/eco.def $(ECO_BUILD)/eco.v $(ECO_BUILD)/eco.spef: $(ECO_BUILD)/eco.odb
	test -s $@

# The stream takes the views that the start database was made with. The flow's own makefiles are
# read alone, since this file's rule for the same GDS would otherwise call itself.
$(ECO_BUILD)/stamps/gds: $(ECO_BUILD)/eco.def $(ECO_BASE)/reports/views.txt FORCE
	$(eco_stamp)

$(ECO_BUILD)/eco.gds: $(ECO_BUILD)/stamps/gds
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk -f $(FLOW_DIR)/gds.mk gds \
	  DEF=$(ECO_BUILD)/eco.def GDS=$(ECO_BUILD)/eco.gds GDS_VIEWS=$(ECO_BASE)/reports/views.txt

# SIGN-OFF
eco-signoff: $(ECO_BUILD)/eco.gds
	$(SIGNOFF) run $(ECO_CONFIG) -j 4 $(ECO_SIGNOFF_VARS) $(RECORD) --out $(ECO_BUILD)/signoff

# MAPS AND FIGURES
# Before and after on one colour scale, up to the worst drop of either.
eco-map: $(ECO_BUILD)/before/ir/VSS.voltage.csv
	QT_QPA_PLATFORM=offscreen timeout 600 klayout -z -rd before=$(ECO_BUILD)/before -rd after=$(ECO_BUILD)/signoff \
	  -rd image=$(ECO_BUILD)/ir_eco.png -r eco/ir_compare.py

# The drop split by level of the grid, before and after the ECO. The split before gives the hot spot
# targets their share in Metal5, the via stacks and the rails, so it is remade with the before run.
IR_LEVELS = IR_DATABASE=$(1) IR_POWER=$(2)/power/instances.tsv IR_CONFIG=$(ECO_CONFIG) IR_REPORT=$(3) \
  $(ECO_OPENROAD) -log $(basename $(3)).log eco/ir_levels.tcl > /dev/null || { grep FAIL $(basename $(3)).log; rm -f $(3); false; }

$(ECO_BUILD)/levels/before.txt: $(ECO_BUILD)/before/ir/VSS.voltage.csv eco/ir_levels.tcl eco/kit_resistance.tcl
	@mkdir -p $(dir $@)
	$(call IR_LEVELS,$(ECO_BASE)/final.odb,$(ECO_BUILD)/before,$@)

eco-levels: $(ECO_BUILD)/levels/before.txt
	$(call IR_LEVELS,$(ECO_BUILD)/eco.odb,$(ECO_BUILD)/signoff,$(ECO_BUILD)/levels/signoff.txt)
	@cat $< $(ECO_BUILD)/levels/signoff.txt

eco-targets: $(ECO_BUILD)/hot_spots.tsv $(ECO_BUILD)/levels/before.txt
	python3 eco/ir_targets.py --spots $(ECO_BUILD)/hot_spots.tsv --levels $(ECO_BUILD)/levels/before.txt \
	  --after $(ECO_BUILD)/signoff

# Each corner has a session of its own, on the start database and on the ECO's.
eco-clocks:
	@status=0; \
	for database in $(ECO_BASE)/final.odb $(ECO_BUILD)/eco.odb; do \
	  for corner in slow fast; do \
	    report=$(ECO_BUILD)/clocks/$$(basename $$database .odb)_$$corner.txt; \
	    mkdir -p $(ECO_BUILD)/clocks; rm -f $$report; \
	    CLOCK_DATABASE=$$database CLOCK_SDC=constraints/func.sdc CLOCK_CORNER=$$corner CLOCK_REPORT=$$report \
	      $(ECO_OPENROAD) -log $${report%.txt}.log flow/check_clocks.tcl > /dev/null || status=1; \
	    echo "$$database $$corner"; \
	    if [ -s $$report ]; then sed -n '4,/^$$/p' $$report; grep -E '^(FAIL|PASS)' $$report; \
	    else grep -E '^FAIL' $${report%.txt}.log || tail -5 $${report%.txt}.log; fi; \
	  done; \
	done; \
	exit $$status

# The BIST run on the ECO netlist dumps all three groups, and the drop is solved for each group's
# window on the ECO database.
$(ECO_BUILD)/bist/bist.vcd: $(ECO_BUILD)/eco.v
	$(PYTHON) scripts/bist.py --netlist $(ECO_BUILD)/eco.v --out $(ECO_BUILD)/bist --vcd $@ --vcd-group all

eco-bist-ir: $(ECO_BUILD)/bist/bist.vcd
	$(MAKE) --no-print-directory bist-ir DATABASE=$(ECO_BUILD)/eco.odb VCD=$(ECO_BUILD)/bist/bist.vcd \
	  PHYS_BUILD=$(ECO_BUILD)/phys

eco-virus:
	python3 scripts/virus.py --config $(ECO_CONFIG) --out $(ECO_BUILD)/virus

# The chain test through all four chains and the four-state simulation on the ECO netlist; the
# memory BIST of all nine macros on the same netlist runs in eco-bist-ir, which then solves each
# group's drop.
eco-tests: eco-bist-ir
	$(MAKE) --no-print-directory scan-shift NETLIST=$(ECO_BUILD)/eco.v CHECKS_BUILD=$(ECO_BUILD)/checks
	$(MAKE) --no-print-directory xprop NETLIST=$(ECO_BUILD)/eco.v CHECKS_BUILD=$(ECO_BUILD)/checks

eco-scan: $(ECO_BUILD)/eco.odb
	$(ECO_PYTHON) scripts/scan_description.py $(ECO_BUILD)/eco.odb --out $(ECO_BUILD)/scan_description.txt

# The kit's rules that sign-off does not report (scripts/kit_rules.py), on the ECO's GDS.
eco-kit-rules:
	$(MAKE) --no-print-directory kit-tm2 KIT_GDS=$(ECO_BUILD)/eco.gds KIT_OUT=$(ECO_BUILD)/phys/kit_rules
	$(MAKE) --no-print-directory kit-antenna KIT_GDS=$(ECO_BUILD)/eco.gds KIT_OUT=$(ECO_BUILD)/phys/kit_rules

# BAD INPUT
# The base configuration averages power over the whole workload run, which is no virus.
eco-cases: eco-virus
	@mkdir -p $(ECO_BUILD)/cases
	$(MAKE) --no-print-directory eco-marker-case
	$(MAKE) --no-print-directory eco-electrical-case
	! python3 scripts/virus.py --config tests/cases/virus_whole_run.toml --out $(ECO_BUILD)/virus --reuse \
	  > $(ECO_BUILD)/cases/virus_whole_run.log 2>&1
	grep "is not the virus power" $(ECO_BUILD)/cases/virus_whole_run.log
	$(MAKE) --no-print-directory eco-straps-case

# The route ECO stage's stop on slew and capacitance must fail on the ECO's func session, before the
# stage, and pass on the stage's own result and extraction. The pins over differ by build: the FIR
# delay line macro's A_DOUT[0] (72.9 fF against 64 fF) in the release 1.2 build, and one FFT
# butterfly net's driver and load in the release 1.3 build. A build whose func session has no pin
# over fails this case, and then the stop has no bad input in that build.
ELECTRICAL_CASE = CASE_INPUT=$(1) CASE_SPEF=$(2) CASE_REPORT=$(ECO_BUILD)/cases/$(3).txt BUILD_DIR=$(ECO_BUILD)/cases \
  $(ECO_OPENROAD) -log $(ECO_BUILD)/cases/$(3).log $(FLOW_DIR)/electrical_case.tcl > /dev/null

eco-electrical-case: $(ECO_BUILD)/5_route_eco.odb
	@mkdir -p $(ECO_BUILD)/cases
	! $(call ELECTRICAL_CASE,$(ECO_BUILD)/4_func.odb,$(ECO_BUILD)/4_func.spef,electrical_func)
	grep '^FAIL [0-9][0-9]* pins over a slew or capacitance limit on the extracted wires of 4_func.odb' \
	  $(ECO_BUILD)/cases/electrical_func.log
	$(call ELECTRICAL_CASE,$(ECO_BUILD)/5_route_eco.odb,$(ECO_BUILD)/route_eco.spef,electrical_route_eco)
	grep '^PASS no pin over' $(ECO_BUILD)/cases/electrical_route_eco.log

# The route ECO stage's stop on router markers must fail on a report with a marker, and pass on the
# stage reports of this build. The bad report is the one that the ECO's route ECO stage wrote in the
# release 1.2 build, with one Metal4 spacing marker on clock_htree_2_0_net beside the history macro;
# the release 1.3 build left no marker to read. The reports are read, not the databases: the stage
# stops on a marker before it writes its database, and the router's own check run afresh on a routed
# database can add false markers at its tile edges.
MARKER_CASE = CASE_REPORT=$(1) $(ECO_OPENROAD) -log $(ECO_BUILD)/cases/$(2).log $(FLOW_DIR)/marker_case.tcl > /dev/null

eco-marker-case:
	@mkdir -p $(ECO_BUILD)/cases
	! $(call MARKER_CASE,tests/cases/route_eco_marker.rpt,markers_bad)
	grep '^route eco: marker Metal4 Metal Spacing .*net:clock_htree_2_0_net' $(ECO_BUILD)/cases/markers_bad.log
	grep '^FAIL 1 router markers in route_eco_marker.rpt$$' $(ECO_BUILD)/cases/markers_bad.log
	$(call MARKER_CASE,$(ECO_BUILD)/reports/route_eco_drc.rpt,markers_eco)
	grep '^PASS no router marker' $(ECO_BUILD)/cases/markers_eco.log
	$(call MARKER_CASE,$(FLOW_BUILD)/reports/route_eco_drc.rpt,markers_level)
	grep '^PASS no router marker' $(ECO_BUILD)/cases/markers_level.log

# A grid whose stack has a Via1 cut narrower than the kit's must stop the straps before any is drawn.
eco-straps-case:
	@mkdir -p $(ECO_BUILD)/cases
	printf 'read_lef %s\nread_def %s\nwrite_db %s\n' $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	  tests/cases/eco_narrow_cut.def $(ECO_BUILD)/cases/eco_narrow_cut.odb > $(ECO_BUILD)/cases/eco_narrow_cut.tcl
	$(ECO_OPENROAD) $(ECO_BUILD)/cases/eco_narrow_cut.tcl > $(ECO_BUILD)/cases/eco_narrow_cut_db.log 2>&1
	! $(ECO_PYTHON) eco/straps.py $(ECO_BUILD)/cases/eco_narrow_cut.odb tests/cases/eco_narrow_cut.tsv \
	  $(ECO_BUILD)/cases/eco_narrow_cut_out.odb > $(ECO_BUILD)/cases/eco_narrow_cut.log 2>&1
	grep "not the kit's 190 by 190" $(ECO_BUILD)/cases/eco_narrow_cut.log

# PATHS
# The views come from the drop ECO's database, which is the one signed off last. Another routed
# database can be named: make handoff HANDOFF_DB=build/flow/final.odb
HANDOFF_DB ?= build/eco/eco.odb
HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_OPENROAD := HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) openroad -no_init -no_splash -exit -threads 2
HANDOFF_PYTHON := openroad -python -no_splash -exit -threads 2
HANDOFF_TCL := handoff/corners.tcl $(FLOW_DIR)/settings.tcl
HANDOFF_LOGS = $(HANDOFF_DIR)/logs

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/, kenema.gds kenema.lef kenema.v kenema_pg.v func.sdc shift.sdc pad_list.txt) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/kenema_$(corner).lib $(HANDOFF_DIR)/kenema_$(corner).spef)
HANDOFF_REPORTS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/pin_timing_$(corner).txt $(HANDOFF_DIR)/model_check_$(corner).pass)

.PHONY: handoff pad-list handoff-cases

handoff: $(HANDOFF_DIR)/manifest.txt handoff-cases
	cat $(HANDOFF_DIR)/model_check_*.pass

# The manifest ties every view to the database that it came from.
$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_VIEWS) $(HANDOFF_REPORTS)
	diff -u doc/pad_list.txt $(HANDOFF_DIR)/pad_list.txt \
	  || { echo "doc/pad_list.txt is not the pad list of $(HANDOFF_DB): make pad-list writes it"; false; }
	cd $(HANDOFF_DIR) && sha256sum $(abspath $(HANDOFF_DB)) $(notdir $(HANDOFF_VIEWS)) > manifest.txt.new
	mv $@.new $@

# LAYOUT, ABSTRACT AND NETLISTS
$(HANDOFF_DIR)/kenema.def: $(HANDOFF_DB) handoff/views.tcl $(HANDOFF_TCL)
	mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/views.log handoff/views.tcl > /dev/null || (tail -20 $(HANDOFF_LOGS)/views.log; false)

$(HANDOFF_DIR)/kenema.lef $(HANDOFF_DIR)/kenema.v $(HANDOFF_DIR)/kenema_pg.v $(HANDOFF_DIR)/views.txt: $(HANDOFF_DIR)/kenema.def
	test -s $@

# The flow's own recipe streams the GDS and adds the seal ring and fill. It is read without this file,
# whose rule for the same GDS would otherwise call it again.
$(HANDOFF_DIR)/kenema.gds: $(HANDOFF_DIR)/kenema.def $(HANDOFF_DIR)/views.txt
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk -f $(FLOW_DIR)/gds.mk gds \
	  DEF=$(HANDOFF_DIR)/kenema.def GDS=$@ GDS_VIEWS=$(HANDOFF_DIR)/views.txt

$(HANDOFF_DIR)/%.sdc: constraints/%.sdc
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# PAD LIST
# The committed pad list must be the database's, and make pad-list writes it.
$(HANDOFF_DIR)/pad_list.txt: $(HANDOFF_DB) scripts/pad_list.py
	mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_PYTHON) scripts/pad_list.py $(HANDOFF_DB) $@ > $(HANDOFF_LOGS)/pad_list.log 2>&1 \
	  || (tail -20 $(HANDOFF_LOGS)/pad_list.log; false)

pad-list: $(HANDOFF_DIR)/pad_list.txt
	cp $< doc/pad_list.txt

# PARASITICS
# One session extracts once and writes every corner.
$(HANDOFF_DIR)/kenema_typ_1p20V_25C.spef: $(HANDOFF_DB) handoff/parasitics.tcl $(HANDOFF_TCL)
	mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/parasitics.log handoff/parasitics.tcl > /dev/null \
	  || (tail -20 $(HANDOFF_LOGS)/parasitics.log; false)

$(HANDOFF_DIR)/kenema_slow_1p08V_125C.spef $(HANDOFF_DIR)/kenema_fast_1p32V_m40C.spef: $(HANDOFF_DIR)/kenema_typ_1p20V_25C.spef
	test -s $@

# TIMING
# Each corner has sessions of its own: the pin timing with the constraints in full, then the timing
# model, then the model's check on a board.
$(HANDOFF_DIR)/pin_timing_%.txt: $(HANDOFF_DIR)/kenema_%.spef handoff/pin_timing.tcl handoff/pins.tcl constraints/func.sdc $(HANDOFF_TCL)
	HANDOFF_CORNER=$(firstword $(subst _, ,$*)) $(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/pin_timing_$*.log \
	  handoff/pin_timing.tcl > /dev/null || (tail -20 $(HANDOFF_LOGS)/pin_timing_$*.log; false)

$(HANDOFF_DIR)/kenema_%.lib: $(HANDOFF_DIR)/pin_timing_%.txt handoff/timing_model.tcl
	HANDOFF_CORNER=$(firstword $(subst _, ,$*)) $(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/timing_model_$*.log \
	  handoff/timing_model.tcl > /dev/null || (tail -20 $(HANDOFF_LOGS)/timing_model_$*.log; false)

$(HANDOFF_DIR)/model_check_%.pass: $(HANDOFF_DIR)/kenema_%.lib $(HANDOFF_DIR)/kenema.lef handoff/model_check.tcl
	HANDOFF_CORNER=$(firstword $(subst _, ,$*)) HANDOFF_MODEL=$< HANDOFF_REPORT=$(HANDOFF_DIR)/model_check_$*.txt \
	  $(HANDOFF_OPENROAD) handoff/model_check.tcl > $(HANDOFF_LOGS)/model_check_$*.log 2>&1 || true
	grep '^PASS' $(HANDOFF_LOGS)/model_check_$*.log > $@ \
	  || { grep '^FAIL' $(HANDOFF_LOGS)/model_check_$*.log || tail -5 $(HANDOFF_LOGS)/model_check_$*.log; false; }

# BAD INPUTS
# The slow model must fail the check against the fast corner's timing, and a pad list with two nets
# swapped must differ from the database's.
handoff-cases: $(HANDOFF_DIR)/kenema_slow_1p08V_125C.lib $(HANDOFF_DIR)/pin_timing_fast_1p32V_m40C.txt \
  $(HANDOFF_DIR)/kenema_fast_1p32V_m40C.lib $(HANDOFF_DIR)/pad_list.txt
	mkdir -p $(HANDOFF_DIR)/cases
	! HANDOFF_CORNER=fast HANDOFF_MODEL=$(HANDOFF_DIR)/kenema_slow_1p08V_125C.lib \
	  HANDOFF_REPORT=$(HANDOFF_DIR)/cases/handoff_wrong_corner.txt $(HANDOFF_OPENROAD) \
	  handoff/model_check.tcl > $(HANDOFF_DIR)/cases/handoff_wrong_corner.log 2>&1
	grep '^FAIL .*differ from the flat timing' $(HANDOFF_DIR)/cases/handoff_wrong_corner.log
	! diff -q tests/cases/handoff_pad_list_swapped.txt $(HANDOFF_DIR)/pad_list.txt

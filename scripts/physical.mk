# PHYSICAL CHECKS
DATABASE ?= build/flow/final.odb
SIGNOFF_OUT ?= build/signoff/full
VCD ?= build/checks/bist/bist.vcd
BIST_SCOPE ?= bist_tb/dut
CASE_DATABASE ?= build/flow/place.odb
PHYS_BUILD := build/phys

PHYS_OPENROAD := timeout 7200 openroad -no_init -no_splash -exit -threads 4
PHYS_OPENROAD_PYTHON := timeout 600 openroad -python -no_splash -exit -threads 4
PHYS_KLAYOUT := QT_QPA_PLATFORM=offscreen timeout 600 klayout -z

.PHONY: utilization clock-check ir-map bist-ir phys-cases

utilization:
	$(PHYS_OPENROAD_PYTHON) scripts/utilization.py $(DATABASE)

# Each corner has a session of its own. Both run even when the first fails.
clock-check:
	@mkdir -p $(PHYS_BUILD)
	@status=0; \
	for corner in slow fast; do \
	  report=$(PHYS_BUILD)/clocks_$$corner.txt; \
	  rm -f $$report; \
	  CLOCK_DATABASE=$(DATABASE) CLOCK_SDC=constraints/func.sdc CLOCK_CORNER=$$corner CLOCK_REPORT=$$report \
	    $(PHYS_OPENROAD) -log $(PHYS_BUILD)/clocks_$$corner.log flow/check_clocks.tcl > /dev/null || status=1; \
	  if [ -s $$report ]; then sed -n '1p;4,/^$$/p' $$report; grep -E '^(FAIL|PASS)' $$report; \
	  else grep -E '^FAIL' $(PHYS_BUILD)/clocks_$$corner.log || tail -5 $(PHYS_BUILD)/clocks_$$corner.log; fi; \
	done; \
	exit $$status

ir-map:
	$(PHYS_KLAYOUT) -rd signoff=$(SIGNOFF_OUT) -rd image=$(PHYS_BUILD)/ir_map.png -r scripts/ir_map.py

bist-ir:
	@mkdir -p $(PHYS_BUILD)/bist
	@report=$(PHYS_BUILD)/bist/bist_ir.txt; \
	rm -f $$report; \
	status=0; \
	BIST_DATABASE=$(DATABASE) BIST_VCD=$(VCD) BIST_SCOPE=$(BIST_SCOPE) BIST_SDC=constraints/func.sdc BIST_REPORT=$$report \
	  $(PHYS_OPENROAD) -log $(PHYS_BUILD)/bist/bist_ir.log scripts/bist_ir.tcl > /dev/null || status=1; \
	if [ -s $$report ]; then sed -n '/^window .*start_us/,/^worst VSS/p' $$report; grep -E '^(FAIL|PASS)' $$report; \
	else grep -E '^FAIL' $(PHYS_BUILD)/bist/bist_ir.log || tail -5 $(PHYS_BUILD)/bist/bist_ir.log; fi; \
	exit $$status

# BAD INPUTS
# A case is caught only when its check fails and gives the expected reason.
define expect_failure
	@if $(3) > $(PHYS_BUILD)/cases/$(1).log 2>&1; then \
	  echo "MISSED $(1): the check passed"; exit 1; fi; \
	if grep -q -F -e '$(2)' $(PHYS_BUILD)/cases/$(1).log; then \
	  echo "caught $(1): $$(grep -m 1 -F -e '$(2)' $(PHYS_BUILD)/cases/$(1).log)"; \
	else \
	  echo "MISSED $(1): no '$(2)' in $(PHYS_BUILD)/cases/$(1).log"; tail -5 $(PHYS_BUILD)/cases/$(1).log; exit 1; fi
endef

phys-cases:
	@mkdir -p $(PHYS_BUILD)/cases
	$(call expect_failure,phys_overfull_core,points above the 53% target,\
	  $(PHYS_OPENROAD_PYTHON) scripts/utilization.py tests/cases/phys_overfull_core.def)
	$(call expect_failure,phys_core_one_row_short,fixed at RTL freeze,\
	  $(PHYS_OPENROAD_PYTHON) scripts/utilization.py tests/cases/phys_core_one_row_short.def)
	$(call expect_failure,phys_die_wider,that the frozen core and the pads need,\
	  $(PHYS_OPENROAD_PYTHON) scripts/utilization.py tests/cases/phys_die_wider.def)
	$(call expect_failure,phys_clock_on_reset_pin,core_clk reaches no flop or macro clock pin,\
	  CLOCK_DATABASE=$(CASE_DATABASE) CLOCK_SDC=tests/cases/phys_clock_on_reset_pin.sdc CLOCK_CORNER=slow \
	  CLOCK_REPORT=$(PHYS_BUILD)/cases/phys_clock_on_reset_pin.txt $(PHYS_OPENROAD) flow/check_clocks.tcl)
	$(call expect_failure,phys_ir_unreadable,cannot be read,\
	  $(PHYS_KLAYOUT) -rd signoff=tests/cases/phys_ir_unreadable -rd image=$(PHYS_BUILD)/cases/phys_ir_unreadable.png \
	  -r scripts/ir_map.py)
	$(call expect_failure,phys_bist_ports_only,fewer than 95%,\
	  BIST_DATABASE=$(CASE_DATABASE) BIST_VCD=tests/cases/phys_bist_ports_only.vcd BIST_SCOPE=kenema_tb/dut \
	  BIST_SDC=constraints/func.sdc BIST_REPORT=$(PHYS_BUILD)/cases/phys_bist_ports_only.txt $(PHYS_OPENROAD) \
	  scripts/bist_ir.tcl)

# Kenema-SSP build and sign-off

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/kenema.toml

.PHONY: all ci prove-scan prove-scan-cases lock bench function model-test mutants coverage early signoff own-checks clean

all: place

# FUNCTION
lock:
	$(SIGNOFF) run $(CONFIG) --only lock,design --out build/signoff/lock

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j 12 --out build/signoff/function

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out build/signoff/coverage

model-test:
	$(PYTHON) -m pytest -q model/tests

# FLOW
include flow/flow.mk
include flow/gds.mk
include handoff.mk
include eco/eco.mk

# OWN CHECKS
include scripts/checks.mk
include scripts/physical.mk

# The func mode exception on scan inputs rests on this proof.
SLOW_STDCELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

prove-scan: place
	python3 flow/prove_scan_exception.py $(SLOW_STDCELL_LIB) build/flow/place.def

prove-scan-cases: place
	! python3 flow/prove_scan_exception.py tests/cases/scan_flop_leaks_scd.lib build/flow/place.def

early: place
	$(SIGNOFF) run $(CONFIG) --early build/flow/place.odb

# CONTINUOUS INTEGRATION
ci: model-test function assertions assertions-case reset-entry reset-entry-case flow-ci prove-scan prove-scan-cases early

# SIGN-OFF
# The whole level from a clean checkout: the flow to a sealed and filled GDS, every check of the
# sign-off command, then the project's own checks, then the drop ECO on the closed database and its
# own sign-off, each run even when an earlier one fails. The level's sign-off builds nothing, so it
# runs beside the ECO; the own checks follow it, since the IR map reads its drop files, and last
# come the ECO's maps, its bad inputs, its scan description, the chain test and memory BIST on its
# netlist with the drop of each BIST group, the drop of each hot spot against its target, and the
# power breakdown of both databases with its bad inputs. That last make keeps going past a failed
# check, so that every one of them runs and shows. Only one
# make runs at a time, so no two write the same stage stamp.
OWN_CHECKS := assertions assertions-case reset-entry reset-entry-case scan-shift bist-sim xprop sim-cases utilization clock-check ir-map bist-ir phys-cases gds-cases prove-scan prove-scan-cases \
  kit-tm2 kit-rule-cases kit-antenna

# RECORD=--record makes both sign-off runs write their figures to runs/signoff.csv, as a release
# build does after a change that moves them; commit the file afterwards.
RECORD ?=

signoff: $(FLOW_BUILD)/final.gds
	@mkdir -p build/signoff
	status=0; \
	rm -f build/signoff/full.rc; \
	( $(SIGNOFF) run $(CONFIG) -j 4 $(RECORD) --out build/signoff/full > build/signoff/full.log 2>&1; \
	  echo $$? > build/signoff/full.rc ) & level=$$!; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	wait $$level; \
	cat build/signoff/full.log; \
	[ "$$(cat build/signoff/full.rc 2>/dev/null)" = 0 ] || { echo "level sign-off failed"; status=1; }; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory --keep-going eco-map eco-cases eco-scan eco-tests eco-targets eco-kit-rules power-breakdown power-breakdown-level power-breakdown-cases || status=1; \
	exit $$status

own-checks:
	@mkdir -p build/signoff
	@rm -f build/signoff/own_checks.txt
	@for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > build/signoff/own_$$check.log 2>&1; then result=PASS; else result=FAIL; fi; \
	  echo "$$result $$check" | tee -a build/signoff/own_checks.txt; \
	done
	@! grep -q '^FAIL' build/signoff/own_checks.txt || { echo "own checks failed: see build/signoff/own_*.log"; false; }

clean:
	rm -rf build/flow build/signoff

# Kenema-SSP build and sign-off

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/kenema.toml

.PHONY: all ci prove-scan prove-scan-cases lock bench function model-test mutants coverage early signoff clean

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

# The func mode exception on scan inputs rests on this proof.
SLOW_STDCELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

prove-scan: place
	python3 flow/prove_scan_exception.py $(SLOW_STDCELL_LIB) build/flow/place.def

prove-scan-cases: place
	! python3 flow/prove_scan_exception.py tests/cases/scan_flop_leaks_scd.lib build/flow/place.def

early: place
	$(SIGNOFF) run $(CONFIG) --early build/flow/place.odb

# CONTINUOUS INTEGRATION
ci: model-test function flow-ci prove-scan prove-scan-cases early

signoff:
	$(SIGNOFF) run $(CONFIG) --out build/signoff/full

clean:
	rm -rf build/flow build/signoff

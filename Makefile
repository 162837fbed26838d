# Kenema-SSP build and sign-off

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/kenema.toml

.PHONY: all ci lock bench function model-test mutants coverage early signoff clean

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

early: place
	$(SIGNOFF) run $(CONFIG) --early build/flow/place.odb

# CONTINUOUS INTEGRATION
ci: model-test function flow-ci early

signoff:
	$(SIGNOFF) run $(CONFIG) --out build/signoff/full

clean:
	rm -rf build/flow build/signoff

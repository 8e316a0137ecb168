SHELL := /bin/bash
PYTHON ?= /usr/bin/python3
THREADS ?= 8
export THREADS

LEVELS := qsr_slice qsr_top

.PHONY: all ci ci-flow test lock bench early checks model signoff clean

all: ci

include flow/flow.mk
include model/model.mk

# CI
# The bench and mutant runs go beside the flow; each flow job takes four threads
ci: lock checks test
	$(MAKE) -j2 bench ci-flow
	$(MAKE) early floorplan-check

ci-flow:
	$(MAKE) -j2 slice-global-place top-netlist THREADS=4

lock:
	signoff lock

checks:
	$(PYTHON) scripts/check_withdrawn.py

test:
	$(PYTHON) -m pytest -q tests

bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants --out build/signoff/$$level.bench || exit 1; \
	done

# The slice is judged on its globally placed database, with taps and chains,
# and the top on its netlist, in which the slice is a black box
early: slice-global-place top-netlist
	signoff run signoff/qsr_slice.toml --early build/flow/qsr_slice/3_1_global_place.odb --out build/signoff/qsr_slice.early
	signoff run signoff/qsr_top.toml --early build/flow/qsr_top/results/1_synth.v --out build/signoff/qsr_top.early

# SIGN-OFF
signoff:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --out build/signoff/$$level || exit 1; \
	done

clean:
	rm -rf build/flow build/signoff

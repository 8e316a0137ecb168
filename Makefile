SHELL := /bin/bash
PYTHON ?= /usr/bin/python3
THREADS ?= 8
export THREADS

LEVELS := qsr_slice qsr_top

.PHONY: all ci ci-flow test lock bench early checks model xcheck pictures signoff clean

all: ci

include flow/flow.mk
include model/model.mk

# CI
# The bench and mutant runs go beside the flow; each flow job takes four threads
ci: lock checks test
	$(MAKE) -j2 bench ci-flow
	$(MAKE) early floorplan-check xcheck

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

# FOUR-STATE CHECK
# No control output of the synthesised top, slices included, is unknown after reset
xcheck: slice-synth top-netlist
	scripts/xcheck.sh build/xcheck build/flow/qsr_top/results/1_synth.v build/flow/qsr_slice/results/1_synth.v

# PICTURES
# The committed pictures in doc/pictures are made by this target
pictures:
	openroad -exit -no_init -python flow/scripts/picture.py build/flow/qsr_slice/3_place.odb doc/pictures/qsr_slice_place.png 4
	openroad -exit -no_init -python flow/scripts/picture.py build/flow/qsr_top/3_place.odb doc/pictures/qsr_top_place.png 2

# SIGN-OFF
signoff:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --out build/signoff/$$level || exit 1; \
	done

clean:
	rm -rf build/flow build/signoff

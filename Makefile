SHELL := /bin/bash
PYTHON ?= /usr/bin/python3
THREADS ?= 8
export THREADS

LEVELS := qsr_slice qsr_top

.PHONY: all ci test lock bench early checks model signoff clean

all: ci

include flow/flow.mk
include model/model.mk

# CI
ci: lock checks test bench slice-place early floorplan-check

lock:
	signoff lock

checks:
	scripts/check_withdrawn.sh

test:
	$(PYTHON) -m pytest -q tests

bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.bench || exit 1; \
	done

early: slice-place top-synth
	signoff run signoff/qsr_slice.toml --early build/flow/qsr_slice/3_place.odb --out build/signoff/qsr_slice.early
	signoff run signoff/qsr_top.toml --early build/flow/qsr_top/results/1_synth.v --out build/signoff/qsr_top.early

# SIGN-OFF
signoff:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --out build/signoff/$$level || exit 1; \
	done

clean:
	rm -rf build/flow build/signoff

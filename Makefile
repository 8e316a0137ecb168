SHELL := /bin/bash
PYTHON ?= /usr/bin/python3
THREADS ?= 8
export THREADS

LEVELS := qsr_slice qsr_top

.PHONY: all ci ci-flow test lock bench lanes image-cycles early checks model xcheck pictures signoff scan-shift idle-power check-targets flat-timing clean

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
	  signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants --out build/signoff/$$level.bench || exit 1; \
	done

# LANE BENCHES
# Stray halves on the 256-bit lanes between the top and slice 0, outside the sign-off bench
# because the top's side can only be reached from inside the design
lanes:
	scripts/lane_benches.sh build/lanes

# IMAGE CYCLES
# The workload's timed device image at SHADOW_DEPTH 16, 32 and 48, which must stay within the
# specification's 499 cycles after every change to the save path
IMAGE_LIMIT ?= 499

image-cycles:
	scripts/image_cycles.sh build/image_cycles $(IMAGE_LIMIT)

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
# Every level is rebuilt to GDS, the slice first, and judged by the sign-off
# command. Both runs go ahead whatever the first one says, so that every miss
# is known; the target fails if either fails.
signoff: slice-final slice-abstract top-final
	status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --out build/signoff/$$level || status=1; \
	done; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) idle-power || status=1; \
	$(MAKE) check-targets || status=1; \
	$(MAKE) flat-timing || status=1; \
	exit $$status

# TARGETS
# SLVT share, gated flops, clock insertion and skew at each level, and the IR
# drop of both levels together, on the final databases and sign-off's SPEF
CHECKS := build/checks
SIGNOFF_SPEF_slow := SS
SIGNOFF_SPEF_fast := FF

check-targets: kit
	openroad -exit -no_init -python scripts/check_targets.py --log-dir $(CHECKS) --threads 2 \
	  --odb qsr_slice $(SLICE)/final/6_final.odb --odb qsr_top $(TOP)/final/6_final.odb \
	  --sdc qsr_slice $(SLICE_SDC) --sdc qsr_top $(TOP_SDC) \
	  --libs slow '$(FLOW_SLOW_CELLS)' --libs fast '$(FLOW_FAST_CELLS)' \
	  $(foreach corner,slow fast,--libs qsr_slice:$(corner) '$(SLICE_MACRO_LIBS)' \
	    --libs qsr_top:$(corner) '$(TOP_MACRO_LIBS) $(SLICE)/views/qsr_slice_$(corner).lib' \
	    $(foreach level,$(LEVELS),--spef $(level):$(corner) build/signoff/$(level)/parasitics/$(SIGNOFF_SPEF_$(corner)).spef)) \
	  $(foreach level,$(LEVELS),--report $(level) build/signoff/$(level)/report.json)

# FLAT TIMING
# The top with the four slices as their routed netlists and parasitics, one
# corner a session
flat-timing: kit
	status=0; \
	$(foreach corner,slow fast,scripts/flat_timing.sh --corner $(corner) --threads 2 \
	  --libs '$(FLOW_$(call flow_upper,$(corner))_CELLS) $(sort $(SLICE_MACRO_LIBS) $(TOP_MACRO_LIBS))' \
	  --top build/signoff/qsr_top/layout/final.v --top-spef build/signoff/qsr_top/parasitics/$(SIGNOFF_SPEF_$(corner)).spef \
	  --block build/signoff/qsr_slice/layout/final.v --block-spef build/signoff/qsr_slice/parasitics/$(SIGNOFF_SPEF_$(corner)).spef \
	  --instances 'u_slice0 u_slice1 u_slice2 u_slice3' --sdc $(TOP_SDC) --log $(CHECKS)/flat_$(corner).log || status=1;) \
	exit $$status

# IDLE POWER
# Standard-cell power of the workload's idle window against its full-rate save
POWER_LIBS = $(FLOW_TYPICAL_CELLS) $(sort $(SLICE_MACRO_LIBS) $(TOP_MACRO_LIBS))

idle-power: top-final
	POWER_LIBS='$(POWER_LIBS)' POWER_THREADS=3 scripts/idle_power.sh build/idle_power $(TOP)/final/6_final.v $(SLICE)/final/6_final.v

# SCAN SHIFT
# Every chain of the final netlists is traced and shifted through at the top's ports
scan-shift: top-final
	scripts/scan_shift.sh --top-log $(TOP)/logs/3_1_global_place.log --slice-log $(SLICE)/logs/3_1_global_place.log \
	  build/scan_shift $(TOP)/final/6_final.v $(SLICE)/final/6_final.v

clean:
	rm -rf build/flow build/signoff

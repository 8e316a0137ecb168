SHELL := /bin/bash
PYTHON ?= /usr/bin/python3
THREADS ?= 8
export THREADS

LEVELS := qsr_slice qsr_top

.PHONY: all ci ci-flow test lock bench lanes image-cycles early checks model xcheck pictures views signoff own-checks scan-shift four-state idle-power check-targets floorplan-targets flat-timing clean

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

# HAND-OFF VIEWS
# GDS, abstract, timing views, netlist, SPEF and SDC of both levels under
# build/views, the top's timed with the slice's own
views: slice-views top-views

# SIGN-OFF
# Every level is rebuilt to GDS, the slice first, its views are written, and
# each is judged by the sign-off command, which records its figures in
# runs/signoff.csv. The top's sign-off reads the slice's hand-off views. The
# project's own checks follow. Every run and check goes ahead whatever the
# others say, so that every miss is known, and the target fails if any of
# them fails.
signoff: views
	status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --record --out $(CHECK_SIGNOFF)/$$level || status=1; \
	done; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# OWN CHECKS
# They read the final databases and the sign-off runs' outputs where these
# stand, and need them to exist, so that a changed script never starts the
# flow again. CHECK_FLOW and CHECK_SIGNOFF point them at another build's
# results; their own outputs go to CHECKS.
CHECK_FLOW ?= $(FLOW_BUILD)
CHECK_SIGNOFF ?= build/signoff
CHECKS ?= build/checks
CHECK_SLICE = $(CHECK_FLOW)/qsr_slice
CHECK_TOP = $(CHECK_FLOW)/qsr_top
OWN_CHECKS ?= scan-shift four-state idle-power check-targets floorplan-targets flat-timing

# A check that hangs is stopped after CHECK_TIMEOUT seconds and fails
CHECK_TIMEOUT ?= 7200

own-checks:
	@status=0; verdicts=""; \
	for check in $(OWN_CHECKS); do \
	  start=$$(date +%s); \
	  timeout $(CHECK_TIMEOUT) $(MAKE) --no-print-directory $$check; code=$$?; \
	  case $$code in \
	    0) verdict=PASS ;; \
	    124) verdict="FAIL (stopped)"; status=1 ;; \
	    *) verdict=FAIL; status=1 ;; \
	  esac; \
	  verdicts="$$verdicts$$(printf '%-20s %s after %d s' $$check "$$verdict" $$(($$(date +%s) - start)))\n"; \
	done; \
	printf "\nOWN CHECKS\n$$verdicts"; \
	exit $$status

# SCAN SHIFT
# Every chain of the final netlists is traced and shifted through at the top's ports
scan-shift: | $(CHECK_TOP)/final/6_final.v $(CHECK_SLICE)/final/6_final.v
	scripts/scan_shift.sh --top-log $(CHECK_TOP)/logs/3_1_global_place.log --slice-log $(CHECK_SLICE)/logs/3_1_global_place.log \
	  $(CHECKS)/scan_shift $(CHECK_TOP)/final/6_final.v $(CHECK_SLICE)/final/6_final.v

# FOUR-STATE CHECK OF THE FINAL NETLISTS
four-state: | $(CHECK_TOP)/final/6_final.v $(CHECK_SLICE)/final/6_final.v
	scripts/xcheck.sh $(CHECKS)/xcheck $(CHECK_TOP)/final/6_final.v $(CHECK_SLICE)/final/6_final.v

# IDLE POWER
# Standard-cell power of the workload's idle window against its full-rate save
POWER_LIBS = $(FLOW_TYPICAL_CELLS) $(sort $(SLICE_MACRO_LIBS) $(TOP_MACRO_LIBS))

idle-power: kit | $(CHECK_TOP)/final/6_final.v $(CHECK_SLICE)/final/6_final.v
	POWER_LIBS='$(POWER_LIBS)' POWER_THREADS=2 scripts/idle_power.sh $(CHECKS)/idle_power $(CHECK_TOP)/final/6_final.v $(CHECK_SLICE)/final/6_final.v

# TARGETS
# SLVT share, gated flops, and clock insertion and skew at each level, on the
# sign-off runs' layouts and SPEF, one timing session for each level and corner
SIGNOFF_SPEF_slow := SS
SIGNOFF_SPEF_fast := FF
CHECK_LAYOUTS := $(foreach level,$(LEVELS),$(CHECK_SIGNOFF)/$(level)/layout/final.odb $(CHECK_SIGNOFF)/$(level)/layout/final.v \
  $(foreach corner,slow fast,$(CHECK_SIGNOFF)/$(level)/parasitics/$(SIGNOFF_SPEF_$(corner)).spef))

check-targets: kit | $(CHECK_LAYOUTS) $(CHECK_SLICE)/views/qsr_slice_slow.lib
	openroad -exit -no_init -python scripts/check_targets.py --log-dir $(CHECKS) --threads 2 --parallel 2 \
	  $(foreach level,$(LEVELS),--odb $(level) $(CHECK_SIGNOFF)/$(level)/layout/final.odb) \
	  --sdc qsr_slice $(SLICE_SDC) --sdc qsr_top $(TOP_SDC) \
	  --libs slow '$(FLOW_SLOW_CELLS)' --libs fast '$(FLOW_FAST_CELLS)' \
	  $(foreach corner,slow fast,--libs qsr_slice:$(corner) '$(SLICE_MACRO_LIBS)' \
	    --libs qsr_top:$(corner) '$(TOP_MACRO_LIBS) $(CHECK_SLICE)/views/qsr_slice_$(corner).lib' \
	    $(foreach level,$(LEVELS),--spef $(level):$(corner) $(CHECK_SIGNOFF)/$(level)/parasitics/$(SIGNOFF_SPEF_$(corner)).spef))

# FLOORPLAN TARGETS
# Utilisation, the top's channels, pins, macros and chains of each placed
# level. A miss fails here even where the pending file lists it.
floorplan-targets: | $(CHECK_SLICE)/3_place.odb $(CHECK_TOP)/3_place.odb
	status=0; \
	for level in $(LEVELS); do \
	  openroad -exit -no_init -python scripts/check_floorplan.py --level $$level $(CHECK_FLOW)/$$level/3_place.odb || status=1; \
	done; \
	exit $$status

# FLAT TIMING
# The top with the four slices as their routed netlists and parasitics, and
# both levels' SDC translated to the flat design; one session a corner, both
# corners at once
flat-timing: kit | $(CHECK_LAYOUTS)
	status=0; \
	$(foreach corner,slow fast,scripts/flat_timing.sh --corner $(corner) --threads 2 \
	  --libs '$(FLOW_$(call flow_upper,$(corner))_CELLS) $(sort $(SLICE_MACRO_LIBS) $(TOP_MACRO_LIBS))' \
	  --top $(CHECK_SIGNOFF)/qsr_top/layout/final.v --top-spef $(CHECK_SIGNOFF)/qsr_top/parasitics/$(SIGNOFF_SPEF_$(corner)).spef \
	  --block $(CHECK_SIGNOFF)/qsr_slice/layout/final.v --block-spef $(CHECK_SIGNOFF)/qsr_slice/parasitics/$(SIGNOFF_SPEF_$(corner)).spef \
	  --instances 'u_slice0 u_slice1 u_slice2 u_slice3' --sdc $(TOP_SDC) --block-sdc $(SLICE_SDC) \
	  --log $(CHECKS)/flat_$(corner).log > /dev/null & pid_$(corner)=$$!;) \
	for corner in slow fast; do \
	  pid=pid_$$corner; wait $${!pid} || status=1; \
	  grep -E "^[a-z_/0-9.]+ .*(PASS|FAIL)$$|^flat timing" $(CHECKS)/flat_$$corner.log || { echo "flat timing $$corner: FAIL (no log)"; status=1; }; \
	done; \
	exit $$status

clean:
	rm -rf build/flow build/signoff $(HANDOFF)

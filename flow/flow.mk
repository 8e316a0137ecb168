FLOW_BUILD ?= build/flow
FLOW_MAKEFILE := $(firstword $(MAKEFILE_LIST))
FLOW_THREADS ?= $(if $(THREADS),$(THREADS),4)
FLOW_PY ?= python3
FLOW_STAGE := $(FLOW_PY) flow/stage.py
OPENROAD_RUN := openroad -exit -no_init -threads $(FLOW_THREADS)
ASAP7 := $(FLOW_HOME)/platforms/asap7

.PHONY: kit slice-pins slice-synth slice-floorplan slice-pdn slice-global-place slice-place slice-abstract floorplan-check slice-floorplan-check top-floorplan-check
# $(1) level, $(2) extra LEF files, $(3) extra GDS files
define flow_gds
	mkdir -p $(FLOW_BUILD)/$(1)/gds
	cp $(ASAP7)/lef/asap7_tech_1x_201209.lef $(FLOW_BUILD)/$(1)/gds/klayout_tech.lef
	$(FLOW_PY) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
	  --output $(FLOW_BUILD)/$(1)/gds/klayout.lyt --reference-dir $(FLOW_BUILD)/$(1)/final \
	  --lef-files $(CURDIR)/$(FLOW_BUILD)/$(1)/gds/klayout_tech.lef $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(2)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(1) -rd in_def=$(FLOW_BUILD)/$(1)/final/6_final.def \
	  -rd in_files="$(foreach vt,R L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(3)" -rd seal_file= \
	  -rd out_file=$(FLOW_BUILD)/$(1)/final/6_final.gds -rd tech_file=$(FLOW_BUILD)/$(1)/gds/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/$(1)/logs/6_gds.log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1)/logs/6_gds.log; exit 1; }
endef

.PHONY: slice-cts slice-global-route slice-route slice-eco slice-swap slice-final top-cts top-route top-eco top-swap top-final
.PHONY: do-slice-cts do-slice-global-route do-slice-route do-slice-eco do-slice-swap do-slice-final do-top-cts do-top-route do-top-eco do-top-swap do-top-final
.PHONY: top-netlist top-synth top-floorplan top-pdn top-global-place top-place top-global-route
.PHONY: slice-early-abstract do-slice-early-abstract
.PHONY: slice-views do-slice-views top-abstract do-top-abstract top-views do-top-views
.PHONY: do-slice-synth do-slice-floorplan do-slice-pdn do-slice-global-place do-slice-place do-slice-abstract
.PHONY: do-top-netlist do-top-synth do-top-floorplan do-top-pdn do-top-global-place do-top-place do-top-global-route

# KIT
KIT_MK := $(FLOW_BUILD)/kit/macros.mk
-include $(KIT_MK)

kit: $(KIT_MK)

$(KIT_MK): flow/kit.py
	$(FLOW_PY) flow/kit.py --out $(@D)

# LIBRARIES
# Slow and fast views of the three threshold flavours, as the platform lists them
FLOW_VTS := R L SL
FLOW_LIB_GROUPS := AO_%VT_@_nldm_211120.lib.gz INVBUF_%VT_@_nldm_220122.lib.gz OA_%VT_@_nldm_211120.lib.gz SEQ_%VT_@_nldm_220123.lib SIMPLE_%VT_@_nldm_211120.lib.gz
flow_libs = $(foreach vt,$(FLOW_VTS),$(foreach group,$(FLOW_LIB_GROUPS),$(ASAP7)/lib/NLDM/asap7sc7p5t_$(subst @,$(1),$(subst %,$(vt),$(group)))))
FLOW_SLOW_CELLS := $(call flow_libs,SS)
FLOW_FAST_CELLS := $(call flow_libs,FF)
FLOW_TYPICAL_CELLS := $(call flow_libs,TT)

# The platform's list is replaced on make's command line, so it is repeated here.
# DFFHQx4 has no scan twin; scan flops come in by the scan swap only.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*
PLACE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFHQN*

flow_upper = $(if $(filter slow,$(1)),SLOW,$(if $(filter fast,$(1)),FAST,TYPICAL))

# $(1) output, $(2) inputs, $(3) target that builds it
flow_staged = $(FLOW_STAGE) check $(1) $(2) || { $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) $(3) && $(FLOW_STAGE) record $(1) $(2); }

# $(1) level
define flow_orfs_synth
	rm -rf $(FLOW_BUILD)/$(1)/orfs
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	  WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/$(1)/orfs NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' synth
	mkdir -p $(FLOW_BUILD)/$(1)/results $(FLOW_BUILD)/$(1)/reports
	cp $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_synth.odb $(FLOW_BUILD)/$(1)/results/1_synth.odb
	cp $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $(FLOW_BUILD)/$(1)/results/1_synth.v
	cp $(FLOW_BUILD)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(FLOW_BUILD)/$(1)/reports/synth_stat.txt
endef

# $(1) level, $(2) script, $(3) input, $(4) output, $(5) SDC, $(6) macro libraries, $(7) folder of slice views
define flow_openroad
	mkdir -p $(FLOW_BUILD)/$(1)/logs $(FLOW_BUILD)/$(1)/reports
	FLOW_LEVEL=$(1) FLOW_IN=$(3) FLOW_OUT=$(4) FLOW_SDC=$(5) FLOW_REPORTS=$(FLOW_BUILD)/$(1)/reports \
	  FLOW_SLOW_LIBS='$(FLOW_SLOW_CELLS) $(6) $(if $(7),$(7)/qsr_slice_slow.lib)' \
	  FLOW_FAST_LIBS='$(FLOW_FAST_CELLS) $(6) $(if $(7),$(7)/qsr_slice_fast.lib)' \
	  FLOW_DONT_USE='$(PLACE_DONT_USE)' FLOW_SCRIPTS=flow/scripts FLOW_CONFIG=flow/$(1) PLATFORM_DIR=$(ASAP7) \
	  $(OPENROAD_RUN) -log $(FLOW_BUILD)/$(1)/logs/$(basename $(notdir $(4))).log flow/scripts/$(2)
endef

# Timing views, one corner a session, on extracted parasitics where $(3) names
# them and on placement parasitics otherwise
# $(1) level, $(2) database, $(3) SPEF, $(4) output folder, $(5) log name, $(6) SDC, $(7) macro libraries, % for the corner
define flow_abstract
	mkdir -p $(4) $(FLOW_BUILD)/$(1)/logs
	$(foreach view,fast typical slow,FLOW_VIEW=$(view) FLOW_IN=$(2) $(if $(3),FLOW_SPEF=$(3)) FLOW_OUT=$(4)/$(1)_$(view).lib \
	  FLOW_SDC=$(6) FLOW_VIEW_LIBS='$(FLOW_$(call flow_upper,$(view))_CELLS) $(subst %,$(view),$(7))' PLATFORM_DIR=$(ASAP7) \
	  $(OPENROAD_RUN) -log $(FLOW_BUILD)/$(1)/logs/$(5)_$(view).log flow/scripts/abstract.tcl &&) true
endef

# HAND-OFF VIEWS
# Each level's final results, its timing views and abstract, and the SDC of
# each mode written back on the final database
HANDOFF ?= build/views
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast
handoff_files = $(addprefix $(HANDOFF)/$(1)/,$(1).gds $(1).lef $(1).v $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(1).$(mode).sdc))
handoff_inputs = $(addprefix $(2)/final/6_final.,odb gds v spef) $(2)/views/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(2)/views/$(1)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),constraints/$(1).$(mode).sdc) flow/scripts/view_sdc.tcl

# The old views are removed first, so that a failed run leaves none of them
# beside new ones. The kit has one set of extraction rules, so the SPEF of
# every corner is the final stage's single extraction.
# $(1) level, $(2) flow folder, $(3) macro libraries, % for the corner
define flow_handoff
	mkdir -p $(HANDOFF)/$(1) $(2)/logs
	rm -f $(call handoff_files,$(1))
	cp $(2)/final/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(2)/final/6_final.v $(HANDOFF)/$(1)/$(1).v
	cp $(2)/views/$(1).lef $(HANDOFF)/$(1)/$(1).lef
	$(foreach corner,$(HANDOFF_CORNERS),cp $(2)/views/$(1)_$(corner).lib $(HANDOFF)/$(1)/$(1)_$(corner).lib && \
	  cp $(2)/final/6_final.spef $(HANDOFF)/$(1)/$(1)_$(corner).spef &&) true
	$(foreach mode,$(HANDOFF_MODES),FLOW_IN=$(2)/final/6_final.odb FLOW_SPEF=$(2)/final/6_final.spef FLOW_SDC=constraints/$(1).$(mode).sdc \
	  FLOW_OUT=$(HANDOFF)/$(1)/$(1).$(mode).sdc PLATFORM_DIR=$(ASAP7) \
	  FLOW_SLOW_LIBS='$(FLOW_SLOW_CELLS) $(subst %,slow,$(3))' FLOW_FAST_LIBS='$(FLOW_FAST_CELLS) $(subst %,fast,$(3))' \
	  $(OPENROAD_RUN) -log $(2)/logs/8_sdc_$(mode).log flow/scripts/view_sdc.tcl &&) true
endef

# QSR_SLICE
SLICE := $(FLOW_BUILD)/qsr_slice
SLICE_SDC := constraints/qsr_slice.func.sdc
SLICE_MACRO_LIBS = $(KIT_LIB_fakeram7_128x64) $(KIT_LIB_fakeram_256x64)
SLICE_RTL = $(shell $(FLOW_PY) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/qsr_slice.json)
# Every stage reads the level's settings, so each of its files is an input of every stage
SLICE_SCRIPTS := flow/scripts/load.tcl flow/scripts/scan.tcl $(wildcard flow/qsr_slice/*.tcl)

slice-synth: kit
	@$(call flow_staged,$(SLICE)/results/1_synth.odb,$(SLICE_RTL) $(SLICE_SDC) flow/qsr_slice/config.mk $(KIT_MK),do-slice-synth)

do-slice-synth:
	$(call flow_orfs_synth,qsr_slice)

slice-floorplan: slice-synth
	@$(call flow_staged,$(SLICE)/2_1_floorplan.odb,$(SLICE)/results/1_synth.odb $(SLICE_SDC) $(SLICE_SCRIPTS) flow/scripts/floorplan.tcl,do-slice-floorplan)

do-slice-floorplan:
	$(call flow_openroad,qsr_slice,floorplan.tcl,$(SLICE)/results/1_synth.odb,$(SLICE)/2_1_floorplan.odb,$(SLICE_SDC),$(SLICE_MACRO_LIBS))

slice-pdn: slice-floorplan
	@$(call flow_staged,$(SLICE)/2_2_pdn.odb,$(SLICE)/2_1_floorplan.odb $(SLICE_SCRIPTS) flow/scripts/pdn.tcl,do-slice-pdn)

do-slice-pdn:
	$(call flow_openroad,qsr_slice,pdn.tcl,$(SLICE)/2_1_floorplan.odb,$(SLICE)/2_2_pdn.odb,$(SLICE_SDC),$(SLICE_MACRO_LIBS))

slice-global-place: slice-pdn
	@$(call flow_staged,$(SLICE)/3_1_global_place.odb,$(SLICE)/2_2_pdn.odb $(SLICE_SCRIPTS) flow/scripts/global_place.tcl,do-slice-global-place)

do-slice-global-place:
	$(call flow_openroad,qsr_slice,global_place.tcl,$(SLICE)/2_2_pdn.odb,$(SLICE)/3_1_global_place.odb,$(SLICE_SDC),$(SLICE_MACRO_LIBS))

# PIN FREEZE
# The top is placed against the slice's pins, so once written here they stay
# where the slice's global placement put them. Delete the file to let the
# slice place its pins afresh, and then rebuild the top.
slice-pins: slice-global-place
	FLOW_IN=$(SLICE)/3_1_global_place.odb FLOW_OUT=flow/qsr_slice/pin_positions.tcl $(OPENROAD_RUN) flow/scripts/write_pins.tcl

slice-place: slice-global-place
	@$(call flow_staged,$(SLICE)/3_place.odb,$(SLICE)/3_1_global_place.odb $(SLICE_SCRIPTS) flow/scripts/place.tcl constraints/qsr_slice.shift.sdc,do-slice-place)

do-slice-place:
	$(call flow_openroad,qsr_slice,place.tcl,$(SLICE)/3_1_global_place.odb,$(SLICE)/3_place.odb,$(SLICE_SDC),$(SLICE_MACRO_LIBS))
	$(call flow_openroad,qsr_slice,check_mode.tcl,$(SLICE)/3_place.odb,$(SLICE)/3_check_shift,constraints/qsr_slice.shift.sdc,$(SLICE_MACRO_LIBS))

# CI holds the globally placed slice to the floorplan and scan targets, and
# the placed levels are held to them once legalised
floorplan-check: slice-global-place
	openroad -exit -no_init -python scripts/check_floorplan.py --pending signoff/pending --level qsr_slice --stage global $(SLICE)/3_1_global_place.odb

slice-floorplan-check: slice-place
	openroad -exit -no_init -python scripts/check_floorplan.py --pending signoff/pending --level qsr_slice $(SLICE)/3_place.odb

slice-cts: slice-place
	@$(call flow_staged,$(SLICE)/4_cts.odb,$(SLICE)/3_place.odb $(SLICE_SCRIPTS) flow/qsr_slice/settings.tcl flow/scripts/cts.tcl,do-slice-cts)

do-slice-cts:
	$(call flow_openroad,qsr_slice,cts.tcl,$(SLICE)/3_place.odb,$(SLICE)/4_cts.odb,$(SLICE_SDC),$(SLICE_MACRO_LIBS))

slice-global-route: slice-cts
	@$(call flow_staged,$(SLICE)/5_1_global_route.odb,$(SLICE)/4_cts.odb $(SLICE_SCRIPTS) flow/qsr_slice/settings.tcl flow/scripts/route_global.tcl,do-slice-global-route)

do-slice-global-route:
	$(call flow_openroad,qsr_slice,route_global.tcl,$(SLICE)/4_cts.odb,$(SLICE)/5_1_global_route.odb,$(SLICE_SDC),$(SLICE_MACRO_LIBS))

slice-route: slice-global-route
	@$(call flow_staged,$(SLICE)/5_2_route.odb,$(SLICE)/5_1_global_route.odb $(SLICE_SCRIPTS) flow/qsr_slice/settings.tcl flow/scripts/route_detail.tcl,do-slice-route)

do-slice-route:
	$(call flow_openroad,qsr_slice,route_detail.tcl,$(SLICE)/5_1_global_route.odb,$(SLICE)/5_2_route.odb,$(SLICE_SDC),$(SLICE_MACRO_LIBS))

# The ECO stage repairs timing on extracted parasitics and routes the
# changed nets again
slice-eco: slice-route
	@$(call flow_staged,$(SLICE)/5_3_eco.odb,$(SLICE)/5_2_route.odb $(SLICE_SCRIPTS) flow/qsr_slice/settings.tcl flow/scripts/eco.tcl,do-slice-eco)

do-slice-eco:
	$(call flow_openroad,qsr_slice,eco.tcl,$(SLICE)/5_2_route.odb,$(SLICE)/5_3_eco.odb,$(SLICE_SDC),$(SLICE_MACRO_LIBS))

# The swap stage moves cells on failing paths to a faster threshold flavour
# on the ECO stage's extraction, keeping every wire
slice-swap: slice-eco
	@$(call flow_staged,$(SLICE)/5_4_swap.odb,$(SLICE)/5_3_eco.odb $(SLICE_SCRIPTS) flow/qsr_slice/settings.tcl flow/scripts/names.tcl flow/scripts/extract.tcl flow/scripts/swap.tcl,do-slice-swap)

do-slice-swap: export FLOW_SPEF = $(SLICE)/5_4_swap.input.spef
do-slice-swap:
	$(call flow_openroad,qsr_slice,extract.tcl,$(SLICE)/5_3_eco.odb,$(SLICE)/5_4_swap.input.spef,$(SLICE_SDC),$(SLICE_MACRO_LIBS))
	$(call flow_openroad,qsr_slice,swap.tcl,$(SLICE)/5_3_eco.odb,$(SLICE)/5_4_swap.odb,$(SLICE_SDC),$(SLICE_MACRO_LIBS))

# The final stage fills, writes the hand-off netlist, DEF and SPEF, and
# streams the GDS with the kit's cells merged in. The fakerams ship no GDS.
slice-final: slice-swap
	@$(call flow_staged,$(SLICE)/final/6_final.gds,$(SLICE)/5_4_swap.odb $(SLICE_SCRIPTS) flow/qsr_slice/settings.tcl flow/scripts/names.tcl flow/scripts/final.tcl,do-slice-final)

do-slice-final:
	mkdir -p $(SLICE)/final
	$(call flow_openroad,qsr_slice,final.tcl,$(SLICE)/5_4_swap.odb,$(SLICE)/final/6_final.odb,$(SLICE_SDC),$(SLICE_MACRO_LIBS))
	$(call flow_gds,qsr_slice,$(KIT_LEF_fakeram7_128x64) $(KIT_LEF_fakeram_256x64))

# Timing views of the routed slice, one corner a session with its extracted
# parasitics, and its abstract
slice-abstract: slice-final
	@$(call flow_staged,$(SLICE)/views/qsr_slice_slow.lib,$(SLICE)/final/6_final.odb flow/scripts/abstract.tcl $(SLICE_SDC),do-slice-abstract)

do-slice-abstract:
	$(call flow_abstract,qsr_slice,$(SLICE)/final/6_final.odb,$(SLICE)/final/6_final.spef,$(SLICE)/views,7_abstract,$(SLICE_SDC),$(SLICE_MACRO_LIBS))

# The slice's hand-off views, which the top's views and sign-off read too
slice-views: slice-abstract
	@$(call flow_staged,$(HANDOFF)/qsr_slice/qsr_slice.shift.sdc,$(call handoff_inputs,qsr_slice,$(SLICE)),do-slice-views)

do-slice-views:
	$(call flow_handoff,qsr_slice,$(SLICE),$(SLICE_MACRO_LIBS))

# Early views of the slice, from its global route with placement
# parasitics, let the top run to routing while the slice routes:
# make top-route EARLY_VIEWS=1. The top's stages hash the views' content, so
# they run again once the routed slice's views exist. The top's GDS needs the
# slice's own GDS and the routed views in any case.
slice-early-abstract: slice-global-route
	@$(call flow_staged,$(SLICE)/views.early/qsr_slice_slow.lib,$(SLICE)/5_1_global_route.odb flow/scripts/abstract.tcl $(SLICE_SDC),do-slice-early-abstract)

do-slice-early-abstract:
	$(call flow_abstract,qsr_slice,$(SLICE)/5_1_global_route.odb,,$(SLICE)/views.early,7_early_abstract,$(SLICE_SDC),$(SLICE_MACRO_LIBS))

# QSR_TOP
TOP := $(FLOW_BUILD)/qsr_top
TOP_SDC := constraints/qsr_top.func.sdc
TOP_MACRO_LIBS = $(KIT_LIB_fakeregfile_64x64) $(KIT_LIB_fakeram_256x64)
TOP_RTL = $(shell $(FLOW_PY) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/qsr_top.json)
TOP_SCRIPTS := flow/scripts/load.tcl flow/scripts/scan.tcl $(wildcard flow/qsr_top/*.tcl)
ifeq ($(EARLY_VIEWS),1)
SLICE_VIEWS := $(SLICE)/views.early
SLICE_VIEWS_STAGE := slice-early-abstract
else
SLICE_VIEWS := $(SLICE)/views
SLICE_VIEWS_STAGE := slice-abstract
endif
TOP_VIEWS := $(SLICE_VIEWS)/qsr_slice.lef $(SLICE_VIEWS)/qsr_slice_slow.lib

# The top's netlist needs no slice views: the slice is a black box in
# synthesis, so CI can judge the top's constraints on it at every landing.
# The views join when the netlist is linked into a database.
top-netlist: kit
	@$(call flow_staged,$(TOP)/results/1_synth.v,$(TOP_RTL) $(TOP_SDC) flow/qsr_top/config.mk $(KIT_MK),do-top-netlist)

do-top-netlist:
	rm -rf $(TOP)/orfs
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/qsr_top/config.mk \
	  WORK_HOME=$(CURDIR)/$(TOP)/orfs NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' \
	  $(CURDIR)/$(TOP)/orfs/results/asap7/qsr_top/base/1_2_yosys.v
	mkdir -p $(TOP)/results $(TOP)/reports
	cp $(TOP)/orfs/results/asap7/qsr_top/base/1_2_yosys.v $(TOP)/results/1_synth.v
	cp $(TOP)/orfs/reports/asap7/qsr_top/base/synth_stat.txt $(TOP)/reports/synth_stat.txt

top-synth: top-netlist $(SLICE_VIEWS_STAGE)
	@$(call flow_staged,$(TOP)/results/1_synth.odb,$(TOP)/results/1_synth.v $(TOP_VIEWS) flow/scripts/link.tcl,do-top-synth)

do-top-synth:
	mkdir -p $(TOP)/logs
	FLOW_IN=$(TOP)/results/1_synth.v FLOW_OUT=$(TOP)/results/1_synth.odb FLOW_LEVEL=qsr_top PLATFORM_DIR=$(ASAP7) \
	  FLOW_LEFS='$(KIT_LEF_fakeregfile_64x64) $(KIT_LEF_fakeram_256x64) $(SLICE_VIEWS)/qsr_slice.lef' \
	  $(OPENROAD_RUN) -log $(TOP)/logs/1_link.log flow/scripts/link.tcl

top-floorplan: top-synth
	@$(call flow_staged,$(TOP)/2_1_floorplan.odb,$(TOP)/results/1_synth.odb $(TOP_SDC) $(TOP_SCRIPTS) $(TOP_VIEWS) flow/scripts/floorplan.tcl,do-top-floorplan)

do-top-floorplan:
	$(call flow_openroad,qsr_top,floorplan.tcl,$(TOP)/results/1_synth.odb,$(TOP)/2_1_floorplan.odb,$(TOP_SDC),$(TOP_MACRO_LIBS),$(SLICE_VIEWS))

top-pdn: top-floorplan
	@$(call flow_staged,$(TOP)/2_2_pdn.odb,$(TOP)/2_1_floorplan.odb $(TOP_SCRIPTS) flow/qsr_top/grid.tcl flow/scripts/pdn.tcl,do-top-pdn)

do-top-pdn:
	$(call flow_openroad,qsr_top,pdn.tcl,$(TOP)/2_1_floorplan.odb,$(TOP)/2_2_pdn.odb,$(TOP_SDC),$(TOP_MACRO_LIBS),$(SLICE_VIEWS))

top-global-place: top-pdn
	@$(call flow_staged,$(TOP)/3_1_global_place.odb,$(TOP)/2_2_pdn.odb $(TOP_SCRIPTS) flow/scripts/global_place.tcl,do-top-global-place)

do-top-global-place:
	$(call flow_openroad,qsr_top,global_place.tcl,$(TOP)/2_2_pdn.odb,$(TOP)/3_1_global_place.odb,$(TOP_SDC),$(TOP_MACRO_LIBS),$(SLICE_VIEWS))

top-place: top-global-place
	@$(call flow_staged,$(TOP)/3_place.odb,$(TOP)/3_1_global_place.odb $(TOP_SCRIPTS) flow/scripts/place.tcl constraints/qsr_top.shift.sdc,do-top-place)

do-top-place:
	$(call flow_openroad,qsr_top,place.tcl,$(TOP)/3_1_global_place.odb,$(TOP)/3_place.odb,$(TOP_SDC),$(TOP_MACRO_LIBS),$(SLICE_VIEWS))
	$(call flow_openroad,qsr_top,check_mode.tcl,$(TOP)/3_place.odb,$(TOP)/3_check_shift,constraints/qsr_top.shift.sdc,$(TOP_MACRO_LIBS),$(SLICE_VIEWS))

# One global route of the top measures the north strip's congestion
top-global-route: top-place
	@$(call flow_staged,$(TOP)/4_global_route.odb,$(TOP)/3_place.odb $(TOP_SCRIPTS) flow/scripts/global_route.tcl,do-top-global-route)

do-top-global-route:
	$(call flow_openroad,qsr_top,global_route.tcl,$(TOP)/3_place.odb,$(TOP)/4_global_route.odb,$(TOP_SDC),$(TOP_MACRO_LIBS),$(SLICE_VIEWS))

top-floorplan-check: top-place
	openroad -exit -no_init -python scripts/check_floorplan.py --pending signoff/pending --level qsr_top $(TOP)/3_place.odb

top-cts: top-place
	@$(call flow_staged,$(TOP)/4_cts.odb,$(TOP)/3_place.odb $(TOP_SCRIPTS) flow/scripts/cts.tcl,do-top-cts)

do-top-cts:
	$(call flow_openroad,qsr_top,cts.tcl,$(TOP)/3_place.odb,$(TOP)/4_cts.odb,$(TOP_SDC),$(TOP_MACRO_LIBS),$(SLICE_VIEWS))

top-global-route-final: top-cts
	@$(call flow_staged,$(TOP)/5_1_global_route.odb,$(TOP)/4_cts.odb $(TOP_SCRIPTS) flow/scripts/route_global.tcl,do-top-global-route-final)

do-top-global-route-final:
	$(call flow_openroad,qsr_top,route_global.tcl,$(TOP)/4_cts.odb,$(TOP)/5_1_global_route.odb,$(TOP_SDC),$(TOP_MACRO_LIBS),$(SLICE_VIEWS))

top-route: top-global-route-final
	@$(call flow_staged,$(TOP)/5_2_route.odb,$(TOP)/5_1_global_route.odb $(TOP_SCRIPTS) flow/scripts/route_detail.tcl,do-top-route)

do-top-route:
	$(call flow_openroad,qsr_top,route_detail.tcl,$(TOP)/5_1_global_route.odb,$(TOP)/5_2_route.odb,$(TOP_SDC),$(TOP_MACRO_LIBS),$(SLICE_VIEWS))

top-eco: top-route
	@$(call flow_staged,$(TOP)/5_3_eco.odb,$(TOP)/5_2_route.odb $(TOP_SCRIPTS) flow/scripts/eco.tcl,do-top-eco)

do-top-eco:
	$(call flow_openroad,qsr_top,eco.tcl,$(TOP)/5_2_route.odb,$(TOP)/5_3_eco.odb,$(TOP_SDC),$(TOP_MACRO_LIBS),$(SLICE_VIEWS))

top-swap: top-eco
	@$(call flow_staged,$(TOP)/5_4_swap.odb,$(TOP)/5_3_eco.odb $(TOP_SCRIPTS) flow/scripts/names.tcl flow/scripts/extract.tcl flow/scripts/swap.tcl,do-top-swap)

do-top-swap: export FLOW_SPEF = $(TOP)/5_4_swap.input.spef
do-top-swap:
	$(call flow_openroad,qsr_top,extract.tcl,$(TOP)/5_3_eco.odb,$(TOP)/5_4_swap.input.spef,$(TOP_SDC),$(TOP_MACRO_LIBS),$(SLICE_VIEWS))
	$(call flow_openroad,qsr_top,swap.tcl,$(TOP)/5_3_eco.odb,$(TOP)/5_4_swap.odb,$(TOP_SDC),$(TOP_MACRO_LIBS),$(SLICE_VIEWS))

top-final: top-swap slice-final
	@$(call flow_staged,$(TOP)/final/6_final.gds,$(TOP)/5_4_swap.odb $(SLICE)/final/6_final.gds $(TOP_SCRIPTS) flow/scripts/names.tcl flow/scripts/final.tcl,do-top-final)

do-top-final:
	mkdir -p $(TOP)/final
	$(call flow_openroad,qsr_top,final.tcl,$(TOP)/5_4_swap.odb,$(TOP)/final/6_final.odb,$(TOP_SDC),$(TOP_MACRO_LIBS),$(SLICE_VIEWS))
	$(call flow_gds,qsr_top,$(KIT_LEF_fakeregfile_64x64) $(KIT_LEF_fakeram_256x64) $(CURDIR)/$(SLICE_VIEWS)/qsr_slice.lef,$(SLICE)/final/6_final.gds)

# The top's views are timed with the slice's hand-off views, as its sign-off is
TOP_HANDOFF_LIBS = $(TOP_MACRO_LIBS) $(HANDOFF)/qsr_slice/qsr_slice_%.lib
TOP_HANDOFF_SLICE := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/qsr_slice/qsr_slice_$(corner).lib)

top-abstract: top-final slice-views
	@$(call flow_staged,$(TOP)/views/qsr_top_slow.lib,$(TOP)/final/6_final.odb $(TOP)/final/6_final.spef flow/scripts/abstract.tcl $(TOP_SDC) $(TOP_HANDOFF_SLICE),do-top-abstract)

do-top-abstract:
	$(call flow_abstract,qsr_top,$(TOP)/final/6_final.odb,$(TOP)/final/6_final.spef,$(TOP)/views,7_abstract,$(TOP_SDC),$(TOP_HANDOFF_LIBS))

top-views: top-abstract
	@$(call flow_staged,$(HANDOFF)/qsr_top/qsr_top.shift.sdc,$(call handoff_inputs,qsr_top,$(TOP)) $(TOP_HANDOFF_SLICE),do-top-views)

do-top-views:
	$(call flow_handoff,qsr_top,$(TOP),$(TOP_HANDOFF_LIBS))

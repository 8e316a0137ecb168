# FUNCTIONAL ECO: WRITES WHOSE SETUP PHASE WAS NOT SEEN
# Patches the top of run 126 (built from commit 6cdac90's inputs) to the APB
# mend of commit e75382e: its ECO stage's database, then the swap stage, the
# final stage, the GDS, the timing views and the hand-off views again, and
# its synthesised netlist, which becomes the one that sign-off compares the
# layout with. A new layout from the mended RTL needs none of it. Run from
# the project's root on run 126's build folder, after copying its
# results/1_synth.v and 5_4_swap.odb into build/flow/qsr_top/run126/:
#   make -f flow/eco/write_unseen.mk write-unseen EARLY_VIEWS=1 THREADS=8
include flow/flow.mk

.PHONY: write-unseen write-unseen-netlist write-unseen-route write-unseen-swap write-unseen-final

write-unseen: write-unseen-netlist write-unseen-final
	$(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) do-top-abstract EARLY_VIEWS=0
	$(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) do-top-views EARLY_VIEWS=0

write-unseen-route:
	$(call flow_openroad,qsr_top,../eco/write_unseen.tcl,$(TOP)/5_3_eco.odb,$(TOP)/5_3_write_unseen.odb,$(TOP_SDC),$(TOP_MACRO_LIBS),$(SLICE_VIEWS))

# The patch routes every wire again, so the swap stage runs again on the new
# route's extraction
write-unseen-swap: export FLOW_SPEF = $(TOP)/5_4_write_unseen.input.spef
write-unseen-swap: write-unseen-route
	$(call flow_openroad,qsr_top,extract.tcl,$(TOP)/5_3_write_unseen.odb,$(TOP)/5_4_write_unseen.input.spef,$(TOP_SDC),$(TOP_MACRO_LIBS),$(SLICE_VIEWS))
	$(call flow_openroad,qsr_top,swap.tcl,$(TOP)/5_3_write_unseen.odb,$(TOP)/5_4_write_unseen.odb,$(TOP_SDC),$(TOP_MACRO_LIBS),$(SLICE_VIEWS))

write-unseen-final: write-unseen-swap
	mkdir -p $(TOP)/final
	$(call flow_openroad,qsr_top,final.tcl,$(TOP)/5_4_write_unseen.odb,$(TOP)/final/6_final.odb,$(TOP_SDC),$(TOP_MACRO_LIBS),$(SLICE_VIEWS))
	$(call flow_gds,qsr_top,$(KIT_LEF_fakeregfile_64x64) $(KIT_LEF_fakeram_256x64) $(CURDIR)/$(SLICE_VIEWS)/qsr_slice.lef,$(SLICE)/final/6_final.gds)

# A fresh synthesis of the mended RTL merges restore_mode into another of the
# merge's kept column copies than run 123's netlist did, and the sign-off's
# register-by-register comparison then finds 3,157 registers different
# (runs/apb-write-unseen.rst), so the layout is compared with its own
# netlist, patched alike
write-unseen-netlist:
	FLOW_IN=$(TOP)/run126/1_synth.v FLOW_OUT=$(TOP)/run126/1_synth.odb FLOW_LEVEL=qsr_top PLATFORM_DIR=$(ASAP7) \
	  FLOW_LEFS='$(KIT_LEF_fakeregfile_64x64) $(KIT_LEF_fakeram_256x64) $(SLICE_VIEWS)/qsr_slice.lef' \
	  $(OPENROAD_RUN) -log $(TOP)/logs/1_link_run126.log flow/scripts/link.tcl
	FLOW_IN=$(TOP)/run126/1_synth.odb FLOW_OUT=$(TOP)/results/1_synth.v \
	  $(OPENROAD_RUN) -log $(TOP)/logs/1_write_unseen.log flow/eco/write_unseen_netlist.tcl

# FUNCTIONAL ECO: WRITES WHOSE SETUP PHASE WAS NOT SEEN
# Patches the top of run 126 (its ECO stage's database, built from commit
# 6cdac90's inputs) to the APB mend of commit e75382e, then repeats the swap
# stage, the final stage, the GDS, the timing views and the hand-off views on
# it. A new layout from the mended RTL needs none of it. Run from the
# project's root after `make top-netlist` has synthesised the mended RTL:
#   make -f flow/eco/write_unseen.mk write-unseen EARLY_VIEWS=1 THREADS=8
include flow/flow.mk

.PHONY: write-unseen write-unseen-route write-unseen-swap write-unseen-final

write-unseen: write-unseen-final
	$(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) do-top-abstract EARLY_VIEWS=0
	$(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) do-top-views EARLY_VIEWS=0

write-unseen-route:
	$(call flow_openroad,qsr_top,../eco/write_unseen.tcl,$(TOP)/5_3_eco.odb,$(TOP)/5_3_write_unseen.odb,$(TOP_SDC),$(TOP_MACRO_LIBS),$(SLICE_VIEWS))

# The swap stage runs after the patch, because the router loses the pin
# access of cells swapped after it (DRT-1231 on a swapped flop's SE pin when
# run 126's swapped database was patched)
write-unseen-swap: export FLOW_SPEF = $(TOP)/5_4_write_unseen.input.spef
write-unseen-swap: write-unseen-route
	$(call flow_openroad,qsr_top,extract.tcl,$(TOP)/5_3_write_unseen.odb,$(TOP)/5_4_write_unseen.input.spef,$(TOP_SDC),$(TOP_MACRO_LIBS),$(SLICE_VIEWS))
	$(call flow_openroad,qsr_top,swap.tcl,$(TOP)/5_3_write_unseen.odb,$(TOP)/5_4_write_unseen.odb,$(TOP_SDC),$(TOP_MACRO_LIBS),$(SLICE_VIEWS))

write-unseen-final: write-unseen-swap
	mkdir -p $(TOP)/final
	$(call flow_openroad,qsr_top,final.tcl,$(TOP)/5_4_write_unseen.odb,$(TOP)/final/6_final.odb,$(TOP_SDC),$(TOP_MACRO_LIBS),$(SLICE_VIEWS))
	$(call flow_gds,qsr_top,$(KIT_LEF_fakeregfile_64x64) $(KIT_LEF_fakeram_256x64) $(CURDIR)/$(SLICE_VIEWS)/qsr_slice.lef,$(SLICE)/final/6_final.gds)

export PLATFORM = asap7
export DESIGN_NAME = qsr_top
export DESIGN_NICKNAME = qsr_top

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
include $(PROJECT_ROOT)/build/flow/kit/macros.mk

# SOURCES
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/qsr_top.json))
export SDC_FILE = $(PROJECT_ROOT)/constraints/qsr_top.func.sdc
export SYNTH_HDL_FRONTEND = slang

# MACROS
# The slice's RTL is read for its ports only. It is hardened on its own, so
# synthesis keeps it as a black box and needs none of its views. The context
# bank's view is listed only so that the slice's sources elaborate.
export ADDITIONAL_LEFS = $(KIT_LEF_fakeregfile_64x64) $(KIT_LEF_fakeram_256x64) $(KIT_LEF_fakeram7_128x64)
export ADDITIONAL_LIBS = $(KIT_LIB_fakeregfile_64x64) $(KIT_LIB_fakeram_256x64) $(KIT_LIB_fakeram7_128x64)
export SYNTH_BLACKBOXES = qsr_slice

# SYNTHESIS
# Mapped at the slow corner, RVT first so that flops and the clock tree are RVT
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
# The stock adder map (FAx1, HAxp5) is slow at this size
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

export PLATFORM = asap7
export DESIGN_NAME = qsr_top
export DESIGN_NICKNAME = qsr_top

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
include $(PROJECT_ROOT)/build/flow/kit/macros.mk
SLICE_VIEWS := $(PROJECT_ROOT)/build/flow/qsr_slice/views

# SOURCES
# The slice's RTL is read for its ports only: its Liberty view makes it a black box
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/qsr_top.json))
export SDC_FILE = $(PROJECT_ROOT)/constraints/qsr_top.func.sdc
export SYNTH_HDL_FRONTEND = slang

# MACROS
export ADDITIONAL_LEFS = $(KIT_LEF_fakeregfile_64x64) $(KIT_LEF_fakeram_256x64) $(SLICE_VIEWS)/qsr_slice.lef
export ADDITIONAL_LIBS = $(KIT_LIB_fakeregfile_64x64) $(KIT_LIB_fakeram_256x64) $(SLICE_VIEWS)/qsr_slice_slow.lib

# SYNTHESIS
# Mapped at the slow corner, RVT first so that flops and the clock tree are RVT
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
# The stock adder map (FAx1, HAxp5) is slow at this size
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

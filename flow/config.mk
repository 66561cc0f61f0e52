export DESIGN_NAME = pucch_decoder
export DESIGN_NICKNAME = pucch_decoder
export PLATFORM = asap7

# SOURCES
# The RTL list is design.json's, without the memory models, which the kit's
# Liberty views replace.
PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
RTL_FILES ?= $(shell cd $(PROJECT_ROOT) && $(PYTHON_EXE) -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("rtl/models/")))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
  RTL_FILES = $(filter-out rtl/models/%,$(patsubst $(PROJECT_ROOT)/%,%,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))))
endif
export VERILOG_FILES = $(foreach file,$(RTL_FILES),$(if $(filter /%,$(file)),$(file),$(PROJECT_ROOT)/$(file)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/pucch_decoder.sdc
export SYNTH_HDL_FRONTEND = slang

# MEMORIES
MEMORIES = fakeram7_64x256 fakeregfile_128x64 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(FLOW_HOME)/platforms/asap7/lef/$(memory).lef)
export ADDITIONAL_LIBS = $(foreach memory,$(MEMORIES),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(memory).lib)

# SYNTHESIS
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/synth.tcl
# Map at the slow corner, with LVT first so that flops and clock buffers come
# out LVT. The stock adder map gives slow ripple adders at this period. ABC's
# speed script gives about 4% fewer cells than its area script (159,270
# against 166,460), which keeps the netlist under the planned size's bound,
# for about 55 ps less slack before placement.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
# Yosys would recode the state machines, and the recoded state flops carry names
# that the RTL lacks, which the sign-off RTL check cannot pair (six flops of
# front_ctrl on the eighth pass, runs/flow-pass8.rst). -nofsm keeps the RTL's
# encoding: 170,585 cells and 32,103 um2 against 169,575 and 31,940 without it.
export SYNTH_ARGS = -noabc -nofsm
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1111
# The twiddle tables are two 512 x 15 ROMs, which map to logic.
export SYNTH_MEMORY_MAX_BITS = 8192

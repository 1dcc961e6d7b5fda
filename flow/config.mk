export DESIGN_NAME = vault_ctrl
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# sources come from design.json unless the caller names them
VERILOG_FILES ?= $(shell python3 -c 'import json; d = json.load(open("$(PROJECT_ROOT)/design.json")); print(" ".join("$(PROJECT_ROOT)/" + f for f in d["files"]))')
export VERILOG_FILES
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/vault_ctrl_func.sdc

# macros are black boxes, with the kit's abstract and typical Liberty
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# slow corner mapping, LVT first so that flops, ties and clock buffers are LVT
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# the stock adder map (FAx1, HAxp5) and the generic ABC pass give slow carry chains
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -nordff
export ABC_AREA ?= 0

# Sign-off pairs the flops of the netlist with those of the RTL by name. -nordff above stops yosys from
# moving the read address flop of a small memory into its port, which leaves an unnamed copy, and the
# script keeps apart the flops that equal another one.
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_keep.tcl

# unit counts come from a hierarchical run, the block itself is flat
export SYNTH_HIERARCHICAL ?= 0
export SYNTH_MINIMUM_KEEP_SIZE = 0

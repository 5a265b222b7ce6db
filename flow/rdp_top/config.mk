# rdp_top synthesis settings for OpenROAD-flow-scripts; the later stages are our own Tcl

export DESIGN_NAME = rdp_top
export DESIGN_NICKNAME = rdp_top
export PLATFORM = asap7

REPO_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# Sources, in the order of design.json
export VERILOG_FILES ?= $(addprefix $(REPO_ROOT)/,$(shell $(PYTHON_EXE) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REPO_ROOT)/design.json))
export SDC_FILE = $(REPO_ROOT)/flow/sdc/rdp_top.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(REPO_ROOT)/flow/rdp_top/synth_canonicalize.tcl

# Partition and SRAM
# The partition is a black box here. Its abstract and timing view come from
# the partition flow and are read from the floorplan on.
export SYNTH_BLACKBOXES = rdp_pc
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Synthesis at the slow corner
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 941.2

# Threshold voltages
# LVT comes first, so flops and clock buffers are LVT. RVT is loaded for the
# clock gate cell that the RTL instantiates.
export ASAP7_USE_VT = LVT SLVT RVT

# Mapping, as for the partition
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

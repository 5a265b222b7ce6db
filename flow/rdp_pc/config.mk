# rdp_pc synthesis settings for OpenROAD-flow-scripts

export DESIGN_NAME = rdp_pc
export DESIGN_NICKNAME = rdp_pc
export PLATFORM = asap7

REPO_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# Sources, in the order of designs/rdp_pc.json
export VERILOG_FILES = $(addprefix $(REPO_ROOT)/,$(shell $(PYTHON_EXE) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REPO_ROOT)/designs/rdp_pc.json))
export SDC_FILE = $(REPO_ROOT)/flow/sdc/rdp_pc.sdc
export SYNTH_HDL_FRONTEND = slang

# Synthesis at the slow corner
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 941

# Threshold voltages
# LVT comes first, so flops and clock buffers are LVT. RVT is loaded for the clock gate cell
# that the RTL instantiates, and flow/rdp_pc.mk bars every other RVT cell.
export ASAP7_USE_VT = LVT SLVT RVT

# Mapping
# The stock full and half adder map is known to give slow carry chains in this kit, so it is
# left out. The partition has no wide arithmetic, and the area script gave the fewest cells
# with over 230 ps of register-to-register slack after placement.
export ADDER_MAP_FILE =
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 0


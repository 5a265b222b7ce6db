# ECO 1 on release 1.2's routed top: patched sources, their synthesis, and the ECO's stages.
# The released levels are built by flow/rdp_pc.mk and flow/rdp_top.mk as before; everything here
# reads their databases and writes under build/eco1.

ECO1_BUILD ?= build/eco1
ECO1_SRC = $(ECO1_BUILD)/src
ECO1_SYNTH = $(ECO1_BUILD)/synth
ECO1_FLOW = $(ECO1_BUILD)/flow
ECO1_OUT := $(TOP_ROOT)/$(ECO1_BUILD)
ECO1_STAMP = $(ECO1_BUILD)/stamps
ECO1_LOG = $(ECO1_FLOW)/logs
ECO1_PATCHES = $(sort $(wildcard eco/eco1_*.patch))

.PHONY: eco1-src eco1-synth

# Patched copy of the RTL, bench and model; only changed files are rewritten
eco1-src:
	$(PYTHON) scripts/eco_source.py eco1 $(ECO1_SRC)

ECO1_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_SRC)/design.json"))["files"]))' 2>/dev/null)

# Synthesis of the patched RTL with the release's settings: its netlist is the ECO's files.synth
ECO1_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_ROOT)/flow/rdp_top/config.mk \
  REPO_ROOT=$(TOP_ROOT) \
  WORK_HOME=$(ECO1_OUT)/synth/orfs \
  NUM_CORES=$(TOP_THREADS) \
  DONT_USE_CELLS="$(TOP_DONT_USE)" \
  VERILOG_FILES="$(addprefix $(TOP_ROOT)/,$(ECO1_RTL))"
ECO1_ORFS_RESULTS = $(ECO1_OUT)/synth/orfs/results/asap7/rdp_top/base

$(ECO1_STAMP)/1_synth: FORCE eco1-src
	@echo "$(TOP_DONT_USE) $(TOP_THREADS)" | flow/common/stamp.sh $@ flow/rdp_top/config.mk \
	  flow/rdp_top/synth_canonicalize.tcl flow/rdp_top/netlist_order.py $(ECO1_RTL)

$(ECO1_SYNTH)/1_synth.v: $(ECO1_STAMP)/1_synth
	@mkdir -p $(ECO1_SYNTH)/logs
	$(ECO1_ORFS) clean_synth > $(ECO1_SYNTH)/logs/1_synth.log 2>&1
	TMPDIR=/tmp $(ECO1_ORFS) $(ECO1_ORFS_RESULTS)/1_2_yosys.v >> $(ECO1_SYNTH)/logs/1_synth.log 2>&1
	cp $(ECO1_OUT)/synth/orfs/reports/asap7/rdp_top/base/synth_stat.txt $(ECO1_SYNTH)/1_synth_stat.txt
	python3 flow/rdp_top/netlist_order.py $(ECO1_ORFS_RESULTS)/1_2_yosys.v $@

eco1-synth: $(ECO1_SYNTH)/1_synth.v

# The patch: netlists of release 1.2's routed top and of the patched RTL, and the planner's cells
ECO1_PLAN = $(ECO1_BUILD)/plan
ECO1_START = $(TOP_BUILD)/6_final.odb
ECO1_VIEWS = TOP_PC_LEF=$(abspath $(TOP_PC_LEF)) TOP_PC_LIB=$(abspath $(TOP_PC_LIB)) TOP_PC_FAST_LIB=$(abspath $(TOP_PC_FAST_LIB))

$(ECO1_STAMP)/plan: FORCE $(TOP_STAMP)/6_final $(ECO1_STAMP)/1_synth
	@echo "plan" | flow/common/stamp.sh $@ $(TOP_STAMP)/6_final $(ECO1_STAMP)/1_synth \
	  scripts/eco1_plan.py scripts/eco_netlist.py flow/rdp_top_eco1/write_netlist.tcl $(TOP_COMMON)

$(ECO1_PLAN)/patch.tcl: $(ECO1_STAMP)/plan | $(ECO1_START) $(ECO1_SYNTH)/1_synth.v
	@mkdir -p $(ECO1_PLAN)
	REPO_ROOT=$(TOP_ROOT) TOP_BUILD=$(ECO1_OUT)/plan TOP_INPUT=$(abspath $(ECO1_START)) ECO_NETLIST=$(ECO1_OUT)/plan/release.v \
	  $(ECO1_VIEWS) $(OPENROAD) -exit -no_init -threads $(TOP_THREADS) -log $(ECO1_PLAN)/release.log \
	  flow/rdp_top_eco1/write_netlist.tcl > /dev/null
	REPO_ROOT=$(TOP_ROOT) TOP_BUILD=$(ECO1_OUT)/plan TOP_INPUT=$(ECO1_OUT)/synth/1_synth.v ECO_NETLIST=$(ECO1_OUT)/plan/patched.v \
	  $(ECO1_VIEWS) $(OPENROAD) -exit -no_init -threads $(TOP_THREADS) -log $(ECO1_PLAN)/patched.log \
	  flow/rdp_top_eco1/write_netlist.tcl > /dev/null
	ECO_PC_LIB=$(abspath $(TOP_PC_LIB)) $(PYTHON) scripts/eco1_plan.py $(ECO1_PLAN)/release.v $(ECO1_PLAN)/patched.v $(ECO1_PLAN)

# Stages on the routed top: the patch and its route, then the release's own routed ECO stages,
# fill and the final database, each as in the release
ECO1_STAGES = e1_1_patch e1_2_route 5_3_eco_hold_list 5_4_eco_func_ss 5_5_eco_func_ff 5_6_eco_shift_ff \
  5_7_eco_shift_ss 5_8_eco_slew e1_3_hold 6_1_fill 6_final
ECO1_SCRIPT_e1_1_patch = flow/rdp_top_eco1/e1_1_patch.tcl
ECO1_SCRIPT_e1_2_route = flow/rdp_top_eco1/e1_2_route.tcl
ECO1_RUN_e1_2_route = flow/rdp_top_eco1/e1_2_route.sh $(TOP_THREADS) $(ECO1_LOG)/e1_2_route.log
ECO1_STAGE_INPUTS_e1_2_route = flow/rdp_top_eco1/e1_2_route.sh flow/rdp_top_eco1/e1_2_full_route.tcl \
  flow/rdp_top_eco1/e1_2_global_route.tcl flow/rdp_top_eco1/e1_2_shift_hold.tcl flow/common/kit_ungated.tcl
ECO1_SCRIPT_e1_3_hold = flow/rdp_top_eco1/e1_3_hold_pick.tcl
ECO1_RUN_e1_3_hold = flow/rdp_top_eco1/e1_3_hold.sh $(TOP_THREADS) $(ECO1_LOG)/e1_3_hold.log
ECO1_STAGE_INPUTS_e1_3_hold = flow/rdp_top_eco1/e1_3_hold.sh flow/rdp_top_eco1/e1_3_hold_check.tcl \
  flow/rdp_top_eco1/e1_3_hold_ff.tcl flow/rdp_top_eco1/e1_3_common.tcl \
  flow/rdp_pc/vt_eco_apply.tcl flow/common/kit_ungated.tcl
ECO1_STAGE_INPUTS_e1_1_patch = $(ECO1_PLAN)/patch.tcl flow/common/kit_ungated.tcl

define eco1_stage
$(ECO1_STAMP)/$(1): FORCE $(2)
	@echo "$(TOP_THREADS)" | flow/common/stamp.sh $$@ $(2) $$(or $$(ECO1_SCRIPT_$(1)),flow/rdp_top/$(1).tcl) \
	  $(TOP_COMMON) $(TOP_STAGE_INPUTS_$(1)) $$(ECO1_STAGE_INPUTS_$(1))

$(ECO1_FLOW)/$(1).odb: $(ECO1_STAMP)/$(1) | $(3)
	@mkdir -p $(ECO1_LOG) $(ECO1_FLOW)/reports
	@start=$$$$(date +%s); \
	REPO_ROOT=$(TOP_ROOT) TOP_BUILD=$(ECO1_OUT)/flow TOP_INPUT=$(abspath $(3)) TOP_OUTPUT=$(ECO1_OUT)/flow/$(1).odb \
	  ECO1_PATCH=$(ECO1_OUT)/plan/patch.tcl ECO1_THREADS=$(TOP_THREADS) ECO1_LOG=$(ECO1_OUT)/flow/logs/$(1).out $(ECO1_VIEWS) \
	  $$(or $$(ECO1_RUN_$(1)),$(OPENROAD) -exit -no_init -threads $(TOP_THREADS) -log $(ECO1_LOG)/$(1).log \
	  $$(or $$(ECO1_SCRIPT_$(1)),flow/rdp_top/$(1).tcl)) > $(ECO1_LOG)/$(1).out \
	  && echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(ECO1_LOG)/run_times.txt
endef

ECO1_PREVIOUS_STAMP = $(ECO1_STAMP)/plan $(addprefix $(ECO1_STAMP)/,$(ECO1_STAGES))
ECO1_PREVIOUS_FILE = $(ECO1_START) $(addprefix $(ECO1_FLOW)/,$(addsuffix .odb,$(ECO1_STAGES)))
$(foreach index,$(shell seq 1 $(words $(ECO1_STAGES))),\
  $(eval $(call eco1_stage,$(word $(index),$(ECO1_STAGES)),$(word $(index),$(ECO1_PREVIOUS_STAMP)),$(word $(index),$(ECO1_PREVIOUS_FILE)))))

# The first stage also needs the plan's cells
$(ECO1_FLOW)/e1_1_patch.odb: | $(ECO1_PLAN)/patch.tcl

# Timing of the final database at SS and FF, as the release's
define eco1_report
$(ECO1_STAMP)/6_final_$(1)_report: FORCE $(ECO1_STAMP)/6_final
	@echo "6_final extracted $(1)" | flow/common/stamp.sh $$@ $(ECO1_STAMP)/6_final flow/rdp_top/report.tcl $(TOP_COMMON)

$(ECO1_FLOW)/reports/6_final_$(1).rpt: $(ECO1_STAMP)/6_final_$(1)_report | $(ECO1_FLOW)/6_final.odb
	REPO_ROOT=$(TOP_ROOT) TOP_BUILD=$(ECO1_OUT)/flow TOP_INPUT=$(ECO1_OUT)/flow/6_final.odb \
	  TOP_REPORT=$(ECO1_OUT)/flow/reports/6_final_$(1).rpt TOP_PARASITICS=extracted PC_CORNER=$(1) $(ECO1_VIEWS) \
	  $(OPENROAD) -exit -no_init -threads $(TOP_THREADS) -log $(ECO1_LOG)/report_6_final_$(1).log flow/rdp_top/report.tcl > /dev/null
endef
$(foreach corner,SS FF,$(eval $(call eco1_report,$(corner))))

# Stream-out with the partitions merged, as the release's
$(ECO1_FLOW)/6_final.gds: $(ECO1_FLOW)/6_final.odb $(TOP_PC_GDS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_KIT)/KLayout/asap7.lyt \
	  --output $(ECO1_FLOW)/6_final.lyt --lef-files $(TOP_KIT_LEFS) $(TOP_PC_LEF) --reference-dir $(ECO1_FLOW)
	GDS_ALLOW_EMPTY=fakeregfile_128x64 klayout -zz -rd design_name=rdp_top -rd in_def=$$(realpath $(ECO1_FLOW))/6_final.def \
	  -rd in_files="$(TOP_KIT_GDS) $(abspath $(TOP_PC_GDS))" \
	  -rd seal_file= -rd out_file=$(ECO1_OUT)/flow/6_final.gds -rd tech_file=$(ECO1_OUT)/flow/6_final.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO1_LOG)/6_gds.log 2>&1

.PHONY: eco1-plan eco1-route eco1-final
eco1-plan: $(ECO1_PLAN)/patch.tcl
eco1-route: $(ECO1_FLOW)/e1_2_route.odb
eco1-final: $(ECO1_FLOW)/6_final.gds $(ECO1_FLOW)/reports/6_final_SS.rpt $(ECO1_FLOW)/reports/6_final_FF.rpt
$(ECO1_STAMP)/e1_1_patch: $(ECO1_PLAN)/patch.tcl

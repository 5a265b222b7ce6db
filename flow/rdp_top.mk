# rdp_top flow targets: ORFS synthesis, then our own floorplan, power, scan and placement stages.
# Each stage is redone when the content of its inputs changes: its stamp holds a sha256 of its
# scripts, its settings and the stamp of the stage before (flow/common/stamp.sh).

TOP_THREADS ?= 12
TOP_BUILD ?= build/topflow
TOP_ROOT := $(abspath .)
TOP_OUT := $(TOP_ROOT)/$(TOP_BUILD)
TOP_STAMP := $(TOP_BUILD)/stamps
TOP_LOG := $(TOP_BUILD)/logs
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad

# Partition views from the partition flow, one Liberty file per corner, and its layout
TOP_PC_LEF ?= build/pcflow/views/rdp_pc.lef
TOP_PC_LIB ?= build/pcflow/views/rdp_pc_slow.lib
TOP_PC_FAST_LIB ?= $(dir $(TOP_PC_LIB))rdp_pc_fast.lib
TOP_PC_GDS ?= build/pcflow/6_final.gds

TOP_SYNTH_NETLIST ?= $(TOP_BUILD)/1_synth.v
TOP_FLOORPLAN_ODB ?= $(TOP_BUILD)/2_2_pdn.odb
TOP_PLACED_ODB ?= $(TOP_BUILD)/3_2_place.odb

# Synthesis
# As for the partition: DFFHQx4 has no scan twin, and the platform's own
# DONT_USE_CELLS is replaced on make's command line.
# RVT is barred but for the clock gate, as in the partition (PC_RVT_CELLS comes from its flow)
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7* $(PC_RVT_CELLS)
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_ROOT)/flow/rdp_top/config.mk \
  REPO_ROOT=$(TOP_ROOT) \
  WORK_HOME=$(TOP_OUT)/orfs \
  NUM_CORES=$(TOP_THREADS) \
  DONT_USE_CELLS="$(TOP_DONT_USE)"
TOP_ORFS_RESULTS = $(TOP_OUT)/orfs/results/asap7/rdp_top/base
TOP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Stages after synthesis, in order
TOP_STAGES = 2_1_floorplan 2_2_pdn 3_1_scan 3_2_place \
  4_1_cts 4_2_repair 4_3_shift_hold 5_1_global_route 5_2_detail_route \
  5_3_eco_hold_list 5_4_eco_func_ss 5_5_eco_func_ff 5_6_eco_shift_ff 5_7_eco_shift_ss 5_8_eco_slew \
  6_1_fill 6_final
TOP_COMMON = flow/rdp_top/setup.tcl flow/common/kit.tcl flow/sdc/rdp_top.sdc /opt/signoff/sdc.tcl \
  $(TOP_PC_LEF) $(TOP_PC_LIB) $(TOP_PC_FAST_LIB)
TOP_ECO_INPUTS = flow/rdp_top/vt_eco.tcl flow/rdp_pc/vt_eco_apply.tcl flow/common/kit_ungated.tcl
TOP_STAGE_INPUTS_4_3_shift_hold = flow/common/kit_ungated.tcl
TOP_STAGE_INPUTS_5_3_eco_hold_list = $(TOP_ECO_INPUTS)
TOP_STAGE_INPUTS_5_4_eco_func_ss = $(TOP_ECO_INPUTS)
TOP_STAGE_INPUTS_5_5_eco_func_ff = $(TOP_ECO_INPUTS)
TOP_STAGE_INPUTS_5_6_eco_shift_ff = $(TOP_ECO_INPUTS)
TOP_STAGE_INPUTS_5_7_eco_shift_ss = $(TOP_ECO_INPUTS)
TOP_STAGE_INPUTS_5_8_eco_slew = flow/rdp_pc/vt_eco_apply.tcl

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-clean FORCE

top-synth: $(TOP_SYNTH_NETLIST)
top-floorplan: $(TOP_FLOORPLAN_ODB)
top-place: $(TOP_PLACED_ODB)
top-cts: $(TOP_BUILD)/4_3_shift_hold.odb $(TOP_BUILD)/reports/4_cts_SS.rpt $(TOP_BUILD)/reports/4_cts_FF.rpt
top-route: $(TOP_BUILD)/5_2_detail_route.odb
top-final: $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/reports/6_final_SS.rpt $(TOP_BUILD)/reports/6_final_FF.rpt

$(TOP_STAMP)/1_synth: FORCE
	@echo "$(TOP_DONT_USE) $(TOP_THREADS)" | flow/common/stamp.sh $@ flow/rdp_top/config.mk \
	  flow/rdp_top/synth_canonicalize.tcl flow/rdp_top/netlist_order.py design.json $(TOP_RTL)

$(TOP_SYNTH_NETLIST): $(TOP_STAMP)/1_synth
	@mkdir -p $(TOP_LOG) $(TOP_BUILD)/reports
	$(TOP_ORFS) clean_synth > $(TOP_LOG)/1_synth.log 2>&1
	TMPDIR=/tmp $(TOP_ORFS) $(TOP_ORFS_RESULTS)/1_2_yosys.v >> $(TOP_LOG)/1_synth.log 2>&1
	cp $(TOP_OUT)/orfs/reports/asap7/rdp_top/base/synth_stat.txt $(TOP_BUILD)/reports/1_synth_stat.txt
	@# Yosys numbers and orders its pass-through buffers differently from run to run
	python3 flow/rdp_top/netlist_order.py $(TOP_ORFS_RESULTS)/1_2_yosys.v $@

# One rule per stage: its stamp covers the previous stage's stamp, its script and the common files
define top_stage
$(TOP_STAMP)/$(1): FORCE $(TOP_STAMP)/$(2)
	@echo "$(TOP_THREADS)" | flow/common/stamp.sh $$@ $(TOP_STAMP)/$(2) flow/rdp_top/$(1).tcl $(TOP_COMMON) $(TOP_STAGE_INPUTS_$(1))

$(TOP_BUILD)/$(1).odb: $(TOP_STAMP)/$(1) | $(3)
	@mkdir -p $(TOP_LOG) $(TOP_BUILD)/reports
	@start=$$$$(date +%s); \
	REPO_ROOT=$(TOP_ROOT) TOP_BUILD=$(TOP_OUT) TOP_INPUT=$(3) TOP_OUTPUT=$(TOP_OUT)/$(1).odb \
	  TOP_PC_LEF=$(abspath $(TOP_PC_LEF)) TOP_PC_LIB=$(abspath $(TOP_PC_LIB)) TOP_PC_FAST_LIB=$(abspath $(TOP_PC_FAST_LIB)) \
	  $(OPENROAD) -exit -no_init -threads $(TOP_THREADS) -log $(TOP_LOG)/$(1).log flow/rdp_top/$(1).tcl > /dev/null \
	  && echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(TOP_LOG)/run_times.txt
endef

TOP_PREVIOUS = 1_synth $(wordlist 1,$(words $(TOP_STAGES)),$(TOP_STAGES))
TOP_PREVIOUS_FILE = $(TOP_SYNTH_NETLIST) $(addprefix $(TOP_BUILD)/,$(addsuffix .odb,$(TOP_STAGES)))
$(foreach index,$(shell seq 1 $(words $(TOP_STAGES))),\
  $(eval $(call top_stage,$(word $(index),$(TOP_STAGES)),$(word $(index),$(TOP_PREVIOUS)),$(word $(index),$(TOP_PREVIOUS_FILE)))))

# Timing at SS and at FF, each corner in a session of its own: after the tree
# with placement parasitics, and routed with extracted ones. Name, stage, parasitics, corner.
define top_report
$(TOP_STAMP)/$(1)_$(4)_report: FORCE $(TOP_STAMP)/$(2)
	@echo "$(1) $(3) $(4)" | flow/common/stamp.sh $$@ $(TOP_STAMP)/$(2) flow/rdp_top/report.tcl $(TOP_COMMON)

$(TOP_BUILD)/reports/$(1)_$(4).rpt: $(TOP_STAMP)/$(1)_$(4)_report | $(TOP_BUILD)/$(2).odb
	REPO_ROOT=$(TOP_ROOT) TOP_BUILD=$(TOP_OUT) TOP_INPUT=$(TOP_OUT)/$(2).odb TOP_REPORT=$(TOP_OUT)/reports/$(1)_$(4).rpt \
	  TOP_PARASITICS=$(3) PC_CORNER=$(4) \
	  TOP_PC_LEF=$(abspath $(TOP_PC_LEF)) TOP_PC_LIB=$(abspath $(TOP_PC_LIB)) TOP_PC_FAST_LIB=$(abspath $(TOP_PC_FAST_LIB)) \
	  $(OPENROAD) -exit -no_init -threads $(TOP_THREADS) -log $(TOP_LOG)/report_$(1)_$(4).log flow/rdp_top/report.tcl > /dev/null
endef
$(foreach corner,SS FF,$(eval $(call top_report,4_cts,4_2_repair,tree,$(corner))))
$(foreach corner,SS FF,$(eval $(call top_report,6_final,6_final,extracted,$(corner))))

# Stream-out with the platform's layer map, from the final DEF, with the
# partition's own layout merged in. The SRAM's abstract has no layout in the
# kit, so its cell stays empty.
# KLayout finds the LEFs relative to the DEF's folder, so both paths are taken past the symlinks.
TOP_KIT = $(FLOW_HOME)/platforms/asap7
TOP_KIT_LEFS = $(TOP_KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L SL R,$(TOP_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(TOP_KIT)/lef/fakeregfile_128x64.lef
TOP_KIT_GDS = $(foreach vt,L SL R,$(TOP_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(TOP_PC_GDS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_KIT)/KLayout/asap7.lyt \
	  --output $(TOP_BUILD)/6_final.lyt --lef-files $(TOP_KIT_LEFS) $(TOP_PC_LEF) --reference-dir $(TOP_BUILD)
	GDS_ALLOW_EMPTY=fakeregfile_128x64 klayout -zz -rd design_name=rdp_top -rd in_def=$$(realpath $(TOP_BUILD))/6_final.def \
	  -rd in_files="$(TOP_KIT_GDS) $(abspath $(TOP_PC_GDS))" \
	  -rd seal_file= -rd out_file=$(TOP_OUT)/6_final.gds -rd tech_file=$(TOP_OUT)/6_final.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_LOG)/6_gds.log 2>&1

top-clean:
	rm -rf $(TOP_BUILD)

# Partition views from the partition flow's placed database, each corner in a session of its own
TOP_VIEW_INPUT ?= build/pcflow/3_4_detail_place.odb
TOP_VIEWS = $(TOP_BUILD)/pc_views

.PHONY: top-pc-views
top-pc-views:
	@mkdir -p $(TOP_VIEWS) $(TOP_LOG)
	for role in slow typical fast; do \
	  REPO_ROOT=$(TOP_ROOT) VIEW_ROLE=$$role VIEW_INPUT=$(abspath $(TOP_VIEW_INPUT)) VIEW_OUTPUT=$(abspath $(TOP_VIEWS)) \
	    $(OPENROAD) -exit -no_init -threads $(TOP_THREADS) -log $(TOP_LOG)/pc_views_$$role.log \
	    flow/rdp_top/pc_views.tcl > /dev/null || exit 1; \
	done

# Global route of the placed database, read for overflow only
.PHONY: top-congestion
top-congestion: $(TOP_PLACED_ODB)
	@mkdir -p $(TOP_BUILD)/reports
	REPO_ROOT=$(TOP_ROOT) TOP_BUILD=$(TOP_OUT) TOP_INPUT=$(TOP_PLACED_ODB) \
	  TOP_PC_LEF=$(abspath $(TOP_PC_LEF)) TOP_PC_LIB=$(abspath $(TOP_PC_LIB)) \
	  $(OPENROAD) -exit -no_init -threads $(TOP_THREADS) -log $(TOP_LOG)/congestion.log flow/rdp_top/congestion.tcl > /dev/null

# Feed points of the sign-off configuration's [power] table, from the grid's straps
.PHONY: top-power-sources
top-power-sources: $(TOP_BUILD)/2_2_pdn.odb
	REPO_ROOT=$(TOP_ROOT) TOP_INPUT=$(TOP_OUT)/2_2_pdn.odb TOP_SOURCES=$(TOP_OUT)/reports/power_sources.toml \
	  $(OPENROAD) -exit -no_init -threads 1 flow/rdp_top/power_sources.tcl > $(TOP_LOG)/power_sources.log
	@cat $(TOP_LOG)/power_sources.log

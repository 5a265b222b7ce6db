# rdp_top flow targets: ORFS synthesis, then our own floorplan, power, scan and placement stages.
# Each stage is redone when the content of its inputs changes: its stamp holds a sha256 of its
# scripts, its settings and the stamp of the stage before (flow/common/stamp.sh).

TOP_THREADS ?= $(NUM_CORES)
TOP_BUILD ?= build/topflow
TOP_ROOT := $(abspath .)
TOP_OUT := $(TOP_ROOT)/$(TOP_BUILD)
TOP_STAMP := $(TOP_BUILD)/stamps
TOP_LOG := $(TOP_BUILD)/logs
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad

# Partition views from the partition flow, one Liberty file per corner
TOP_PC_LEF ?= build/pcflow/views/rdp_pc.lef
TOP_PC_LIB ?= build/pcflow/views/rdp_pc_slow.lib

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
TOP_STAGES = 2_1_floorplan 2_2_pdn 3_1_scan 3_2_place
TOP_COMMON = flow/rdp_top/setup.tcl flow/common/kit.tcl flow/sdc/rdp_top.sdc /opt/signoff/sdc.tcl \
  $(TOP_PC_LEF) $(TOP_PC_LIB)

.PHONY: top-synth top-floorplan top-place top-clean FORCE

top-synth: $(TOP_SYNTH_NETLIST)
top-floorplan: $(TOP_FLOORPLAN_ODB)
top-place: $(TOP_PLACED_ODB)

$(TOP_STAMP)/1_synth: FORCE
	@echo "$(TOP_DONT_USE) $(TOP_THREADS)" | flow/common/stamp.sh $@ flow/rdp_top/config.mk \
	  flow/rdp_top/synth_canonicalize.tcl design.json $(TOP_RTL)

$(TOP_SYNTH_NETLIST): $(TOP_STAMP)/1_synth
	@mkdir -p $(TOP_LOG) $(TOP_BUILD)/reports
	$(TOP_ORFS) clean_synth > $(TOP_LOG)/1_synth.log 2>&1
	TMPDIR=/tmp $(TOP_ORFS) $(TOP_ORFS_RESULTS)/1_2_yosys.v >> $(TOP_LOG)/1_synth.log 2>&1
	cp $(TOP_OUT)/orfs/reports/asap7/rdp_top/base/synth_stat.txt $(TOP_BUILD)/reports/1_synth_stat.txt
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@

# One rule per stage: its stamp covers the previous stage's stamp, its script and the common files
define top_stage
$(TOP_STAMP)/$(1): FORCE $(TOP_STAMP)/$(2)
	@echo "$(TOP_THREADS)" | flow/common/stamp.sh $$@ $(TOP_STAMP)/$(2) flow/rdp_top/$(1).tcl $(TOP_COMMON)

$(TOP_BUILD)/$(1).odb: $(TOP_STAMP)/$(1) | $(3)
	@mkdir -p $(TOP_LOG) $(TOP_BUILD)/reports
	REPO_ROOT=$(TOP_ROOT) TOP_BUILD=$(TOP_OUT) TOP_INPUT=$(3) TOP_OUTPUT=$(TOP_OUT)/$(1).odb \
	  TOP_PC_LEF=$(abspath $(TOP_PC_LEF)) TOP_PC_LIB=$(abspath $(TOP_PC_LIB)) \
	  $(OPENROAD) -exit -no_init -threads $(TOP_THREADS) -log $(TOP_LOG)/$(1).log flow/rdp_top/$(1).tcl > /dev/null
endef

TOP_PREVIOUS = 1_synth $(wordlist 1,$(words $(TOP_STAGES)),$(TOP_STAGES))
TOP_PREVIOUS_FILE = $(TOP_SYNTH_NETLIST) $(addprefix $(TOP_BUILD)/,$(addsuffix .odb,$(TOP_STAGES)))
$(foreach index,$(shell seq 1 $(words $(TOP_STAGES))),\
  $(eval $(call top_stage,$(word $(index),$(TOP_STAGES)),$(word $(index),$(TOP_PREVIOUS)),$(word $(index),$(TOP_PREVIOUS_FILE)))))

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

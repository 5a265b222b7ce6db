# rdp_pc flow targets: ORFS synthesis, then the partition's own OpenROAD stages. Each stage is
# redone when the content of its inputs changes: its stamp holds a sha256 of its scripts, its
# settings and the stamp of the stage before, and is rewritten only when that digest changes.

PC_THREADS ?= 4
PC_BUILD ?= build/pcflow
PC_ROOT := $(abspath .)
PC_OUT := $(PC_ROOT)/$(PC_BUILD)
PC_STAMP := $(PC_BUILD)/stamps
PC_LOG := $(PC_BUILD)/logs
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad

PC_PLACED_ODB ?= $(PC_BUILD)/3_4_detail_place.odb

# Synthesis
# The platform's DONT_USE_CELLS would bar the clock gate and keeps DFFHQx4, which has no scan
# twin, so the list is given here on make's command line.
PC_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7*
PC_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PC_ROOT)/flow/rdp_pc/config.mk \
  REPO_ROOT=$(PC_ROOT) \
  WORK_HOME=$(PC_OUT)/orfs \
  NUM_CORES=$(PC_THREADS) \
  DONT_USE_CELLS="$(PC_DONT_USE)"
PC_ORFS_RESULTS = $(PC_OUT)/orfs/results/asap7/rdp_pc/base
PC_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/rdp_pc.json"))["files"]))')

# Stages after synthesis, in order: name, script
PC_STAGES = 2_1_floorplan 2_2_pins 2_3_taps 2_4_pdn 2_5_scan_swap 2_6_capture \
  3_1_global_place 3_2_scan_stitch 3_3_repair 3_4_detail_place
PC_COMMON = flow/common/open_stage.tcl flow/common/kit.tcl flow/sdc/rdp_pc.sdc /opt/signoff/sdc.tcl
PC_STAGE_INPUTS_2_2_pins = flow/common/phy_pins.tcl
PC_STAGE_INPUTS_2_6_capture = flow/common/phy_pins.tcl

.PHONY: pc-synth pc-floorplan pc-place pc-report pc-clean FORCE

pc-synth: $(PC_BUILD)/1_synth.odb
pc-floorplan: $(PC_BUILD)/2_6_capture.odb
pc-place: $(PC_PLACED_ODB) $(PC_BUILD)/reports/3_place.rpt

$(PC_STAMP)/1_synth: FORCE
	@echo "$(PC_DONT_USE)" | flow/common/stamp.sh $@ flow/rdp_pc/config.mk $(PC_RTL)

$(PC_BUILD)/1_synth.odb: $(PC_STAMP)/1_synth
	@mkdir -p $(PC_LOG) $(PC_BUILD)/reports
	@echo "1_synth: ORFS synthesis, log $(PC_LOG)/1_synth.log"
	@start=$$(date +%s); \
	$(PC_ORFS) clean_synth > $(PC_LOG)/1_synth.log 2>&1 \
	  && TMPDIR=/tmp $(PC_ORFS) synth >> $(PC_LOG)/1_synth.log 2>&1 \
	  && echo "1_synth $$(( $$(date +%s) - start )) s" >> $(PC_LOG)/run_times.txt
	cp $(PC_ORFS_RESULTS)/1_2_yosys.v $(PC_BUILD)/1_synth.v
	cp $(PC_OUT)/orfs/reports/asap7/rdp_pc/base/synth_stat.txt $(PC_BUILD)/reports/1_synth_stat.txt
	cp $(PC_ORFS_RESULTS)/1_synth.odb $@

# One rule per stage: its stamp covers the previous stage's stamp, its script and the common files
define pc_stage
$(PC_STAMP)/$(1): FORCE $(PC_STAMP)/$(2)
	@echo "$(1) $(PC_DONT_USE)" | flow/common/stamp.sh $$@ $(PC_STAMP)/$(2) flow/rdp_pc/$(1).tcl $(PC_COMMON) $(PC_STAGE_INPUTS_$(1))

$(PC_BUILD)/$(1).odb: $(PC_STAMP)/$(1) | $(PC_BUILD)/$(2).odb
	@mkdir -p $(PC_LOG) $(PC_BUILD)/reports
	@echo "$(1): flow/rdp_pc/$(1).tcl, log $(PC_LOG)/$(1).log"
	@start=$$$$(date +%s); \
	REPO_ROOT=$(PC_ROOT) PC_DONT_USE="$(PC_DONT_USE)" PC_INPUT=$(PC_OUT)/$(2).odb PC_OUTPUT=$(PC_OUT)/$(1).odb \
	  $(OPENROAD) -exit -no_init -threads $(PC_THREADS) -log $(PC_LOG)/$(1).log flow/rdp_pc/$(1).tcl > /dev/null \
	  && echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(PC_LOG)/run_times.txt
endef

PC_PREVIOUS = 1_synth $(wordlist 1,$(words $(PC_STAGES)),$(PC_STAGES))
$(foreach index,$(shell seq 1 $(words $(PC_STAGES))),\
  $(eval $(call pc_stage,$(word $(index),$(PC_STAGES)),$(word $(index),$(PC_PREVIOUS)))))

# Placed timing and utilization at SS
$(PC_STAMP)/3_report: FORCE $(PC_STAMP)/3_4_detail_place
	@echo "3_report $(PC_DONT_USE)" | flow/common/stamp.sh $@ $(PC_STAMP)/3_4_detail_place flow/rdp_pc/report.tcl $(PC_COMMON)

$(PC_BUILD)/reports/3_place.rpt: $(PC_STAMP)/3_report | $(PC_PLACED_ODB)
	REPO_ROOT=$(PC_ROOT) PC_DONT_USE="$(PC_DONT_USE)" PC_INPUT=$(PC_OUT)/3_4_detail_place.odb PC_REPORT=$(PC_OUT)/reports/3_place.rpt \
	  $(OPENROAD) -exit -no_init -threads $(PC_THREADS) -log $(PC_LOG)/3_report.log flow/rdp_pc/report.tcl > /dev/null

pc-clean:
	rm -rf $(PC_BUILD)

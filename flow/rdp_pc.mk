# rdp_pc flow targets: ORFS synthesis, then the partition's own OpenROAD stages. Each stage is
# redone when the content of its inputs changes: its stamp holds a sha256 of its scripts, its
# settings and the stamp of the stage before, and is rewritten only when that digest changes.

PC_THREADS ?= 8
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
# RVT is loaded only for the clock gate that the RTL instantiates, so every other RVT cell is
# barred and the logic maps to LVT first and SLVT second.
PC_RVT_CELLS := $(filter-out ICGx1_ASAP7_75t_R,$(shell zcat -f \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib* \
  | sed -n 's/^ *cell *(\([A-Za-z0-9_]*_ASAP7_75t_R\)).*/\1/p' | sort -u))
PC_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7* $(PC_RVT_CELLS)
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
  3_1_global_place 3_2_scan_stitch 3_3_repair 3_4_detail_place \
  4_1_cts 4_2_repair 4_3_shift_hold 5_1_global_route 5_2_detail_route \
  5_3_eco_func_ss 5_4_eco_func_ff 5_5_eco_shift_ff 5_6_eco_shift_ss 6_1_fill 6_final
PC_COMMON = flow/common/open_stage.tcl flow/common/kit.tcl flow/sdc/rdp_pc.sdc /opt/signoff/sdc.tcl
PC_STAGE_INPUTS_2_2_pins = flow/common/phy_pins.tcl
PC_STAGE_INPUTS_2_6_capture = flow/common/phy_pins.tcl
PC_STAGE_INPUTS_4_3_shift_hold = flow/common/kit_ungated.tcl
PC_STAGE_INPUTS_5_3_eco_func_ss = flow/rdp_pc/vt_eco.tcl flow/rdp_pc/vt_eco_apply.tcl flow/common/kit_ungated.tcl
PC_STAGE_INPUTS_5_4_eco_func_ff = flow/rdp_pc/vt_eco.tcl flow/rdp_pc/vt_eco_apply.tcl flow/common/kit_ungated.tcl
PC_STAGE_INPUTS_5_5_eco_shift_ff = flow/rdp_pc/vt_eco.tcl flow/rdp_pc/vt_eco_apply.tcl flow/common/kit_ungated.tcl
PC_STAGE_INPUTS_5_6_eco_shift_ss = flow/rdp_pc/vt_eco.tcl flow/rdp_pc/vt_eco_apply.tcl flow/common/kit_ungated.tcl

.PHONY: pc-synth pc-floorplan pc-place pc-cts pc-route pc-final pc-views pc-clean FORCE

pc-synth: $(PC_BUILD)/1_synth.odb
pc-floorplan: $(PC_BUILD)/2_6_capture.odb
pc-place: $(PC_PLACED_ODB) $(PC_BUILD)/reports/3_place.rpt
pc-cts: $(PC_BUILD)/4_3_shift_hold.odb $(PC_BUILD)/reports/4_cts.rpt $(PC_BUILD)/reports/4_cts_ff.rpt
pc-route: $(PC_BUILD)/5_6_eco_shift_ss.odb
pc-final: $(PC_BUILD)/6_final.gds $(PC_BUILD)/reports/6_final.rpt $(PC_BUILD)/reports/6_final_ff.rpt

$(PC_STAMP)/1_synth: FORCE
	@echo "$(PC_DONT_USE) $(SYNTH_ARGS) $(ABC_AREA)" | flow/common/stamp.sh $@ flow/rdp_pc/config.mk $(PC_RTL)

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
	  PC_REPORTS=$(PC_OUT)/reports \
	  $(OPENROAD) -exit -no_init -threads $(PC_THREADS) -log $(PC_LOG)/$(1).log flow/rdp_pc/$(1).tcl > /dev/null \
	  && echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(PC_LOG)/run_times.txt
endef

PC_PREVIOUS = 1_synth $(wordlist 1,$(words $(PC_STAGES)),$(PC_STAGES))
$(foreach index,$(shell seq 1 $(words $(PC_STAGES))),\
  $(eval $(call pc_stage,$(word $(index),$(PC_STAGES)),$(word $(index),$(PC_PREVIOUS)))))

# Timing and utilization at one corner, one corner a session: placed, after the trees, and
# routed. Name, stage, parasitics, corner.
define pc_report
$(PC_STAMP)/$(1)_report: FORCE $(PC_STAMP)/$(2)
	@echo "$(1) $(3) $(4) $(PC_DONT_USE)" | flow/common/stamp.sh $$@ $(PC_STAMP)/$(2) flow/rdp_pc/report.tcl $(PC_COMMON)

$(PC_BUILD)/reports/$(1).rpt: $(PC_STAMP)/$(1)_report | $(PC_BUILD)/$(2).odb
	REPO_ROOT=$(PC_ROOT) PC_DONT_USE="$(PC_DONT_USE)" PC_INPUT=$(PC_OUT)/$(2).odb PC_REPORT=$(PC_OUT)/reports/$(1).rpt \
	  PC_PARASITICS=$(3) PC_CORNER=$(4) \
	  $(OPENROAD) -exit -no_init -threads $(PC_THREADS) -log $(PC_LOG)/$(1).log flow/rdp_pc/report.tcl > /dev/null
endef
$(eval $(call pc_report,3_place,3_4_detail_place,placement,SS))
$(eval $(call pc_report,4_cts,4_3_shift_hold,tree,SS))
$(eval $(call pc_report,4_cts_ff,4_3_shift_hold,tree,FF))
$(eval $(call pc_report,6_final,6_final,extracted,SS))
$(eval $(call pc_report,6_final_ff,6_final,extracted,FF))

# Stream-out with the platform's layer map, from the final DEF
# KLayout finds the LEFs relative to the DEF's folder, so both paths are taken past the symlinks.
PC_KIT = $(FLOW_HOME)/platforms/asap7
PC_KIT_LEFS = $(PC_KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L SL R,$(PC_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PC_KIT_GDS = $(foreach vt,L SL R,$(PC_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(PC_BUILD)/6_final.gds: $(PC_BUILD)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PC_KIT)/KLayout/asap7.lyt \
	  --output $(PC_BUILD)/6_final.lyt --lef-files $(PC_KIT_LEFS) --reference-dir $(PC_BUILD)
	klayout -zz -rd design_name=rdp_pc -rd in_def=$$(realpath $(PC_BUILD))/6_final.def -rd in_files="$(PC_KIT_GDS)" \
	  -rd seal_file= -rd out_file=$(PC_OUT)/6_final.gds -rd tech_file=$(PC_OUT)/6_final.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(PC_LOG)/6_gds.log 2>&1

# Abstract and timing views for the top, one corner a session, from the final database or from
# the one named by PC_VIEW_SOURCE (3_4_detail_place lets the top start before routing)
PC_VIEW_SOURCE ?= 6_final
PC_VIEWS = $(PC_BUILD)/views

pc-views: $(PC_BUILD)/$(PC_VIEW_SOURCE).odb
	@mkdir -p $(PC_VIEWS) $(PC_LOG)
	for corner in slow typical fast; do \
	  REPO_ROOT=$(PC_ROOT) PC_DONT_USE="$(PC_DONT_USE)" PC_INPUT=$(PC_OUT)/$(PC_VIEW_SOURCE).odb \
	    PC_VIEWS=$(PC_OUT)/views PC_VIEW_CORNER=$$corner \
	    $(OPENROAD) -exit -no_init -threads $(PC_THREADS) -log $(PC_LOG)/views_$$corner.log flow/rdp_pc/views.tcl > /dev/null \
	    || exit 1; \
	done
	@# The top's sign-off reads the partition's layout beside its views
	if [ -f $(PC_BUILD)/$(PC_VIEW_SOURCE).gds ]; then cp $(PC_BUILD)/$(PC_VIEW_SOURCE).gds $(PC_VIEWS)/rdp_pc.gds; fi

pc-clean:
	rm -rf $(PC_BUILD)

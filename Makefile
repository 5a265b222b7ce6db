# WHIPCORD-RDP build and check targets

NUM_CORES ?= 4
SIGNOFF ?= signoff
PYTHON ?= python3
export NUM_CORES

-include flow/rdp_pc.mk
-include flow/rdp_top.mk

.PHONY: test check-function check-mutants check-early check-floorplan check-four-state check-scan-shift check-model model

# CI entry point
test: check-model check-function check-four-state check-mutants pc-place check-early check-floorplan

check-model:
	$(PYTHON) -m pytest -q model/tests

check-function:
	$(SIGNOFF) run signoff/rdp_pc.toml -j $(NUM_CORES) --only lock,design,bench --out build/signoff/rdp_pc.function
	$(SIGNOFF) run signoff/rdp_top.toml -j $(NUM_CORES) --only lock,design,bench,goals --out build/signoff/rdp_top.function

check-mutants:
	$(SIGNOFF) run signoff/rdp_top.toml -j $(NUM_CORES) --only mutants --out build/signoff/rdp_top.mutants
	$(SIGNOFF) run signoff/rdp_pc.toml -j $(NUM_CORES) --only mutants --out build/signoff/rdp_pc.mutants

check-early: pc-place top-synth
	$(SIGNOFF) run signoff/rdp_pc.toml -j $(NUM_CORES) --early $(PC_PLACED_ODB) --out build/signoff/rdp_pc.early
	$(SIGNOFF) run signoff/rdp_top.toml -j $(NUM_CORES) --early $(TOP_SYNTH_NETLIST) --out build/signoff/rdp_top.early

check-four-state:
	$(PYTHON) scripts/check_four_state.py

# Shift simulation of every partition chain on the placed netlist (about 3 minutes, outside CI)
check-scan-shift: pc-place
	$(PYTHON) scripts/check_scan_shift.py rdp_pc $(PC_PLACED_ODB)

check-floorplan: pc-place
	$(PYTHON) scripts/check_floorplan.py rdp_pc $(PC_PLACED_ODB)

model:
	bash model/murphi/run.sh

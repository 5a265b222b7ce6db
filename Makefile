# WHIPCORD-RDP build and check targets

NUM_CORES ?= 4
SIGNOFF ?= signoff
SIGNOFF_CORES ?= $(NUM_CORES)
PYTHON ?= python3
export NUM_CORES

-include flow/rdp_pc.mk
-include flow/rdp_top.mk
-include flow/handoff.mk
-include flow/rdp_top_eco1.mk

.PHONY: test test-partition test-top test-signoff-first test-signoff-second \
  check-function check-function-pc check-function-top check-mutants check-mutants-top check-mutants-pc \
  check-early check-early-pc check-early-top check-floorplan check-four-state check-scan-shift check-model model

# CI entry point
# The checks run in four lanes side by side: the partition's flow, the top's synthesis, and two
# lanes of signoff runs at TEST_CORES each, so that together they keep to NUM_CORES. The flows
# keep their own thread counts, which they use only in bursts.
TEST_CORES = $(shell echo $$(( $(NUM_CORES) > 3 ? ($(NUM_CORES) - 2) / 2 : 1 )))

test:
	$(MAKE) --no-print-directory --keep-going --output-sync=target -j 8 SIGNOFF_CORES=$(TEST_CORES) \
	  test-partition test-top test-signoff-first test-signoff-second

# Lanes
test-partition: check-early-pc check-floorplan
test-top: check-early-top
test-signoff-first: check-mutants-top .WAIT check-function-pc .WAIT check-mutants-eco1
test-signoff-second: check-function-top .WAIT check-mutants-pc .WAIT check-function-eco1 .WAIT check-four-state \
  check-four-state-eco1 check-model

check-model:
	$(PYTHON) -m pytest -q model/tests

check-function: check-function-pc check-function-top

check-function-pc:
	$(SIGNOFF) run signoff/rdp_pc.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage --out build/signoff/rdp_pc.function

# The goals wait for the whole run: the outline's goal needs the routed top, which CI has not
check-function-top:
	$(SIGNOFF) run signoff/rdp_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage --out build/signoff/rdp_top.function

check-mutants: check-mutants-top check-mutants-pc check-mutants-eco1

check-mutants-top:
	$(SIGNOFF) run signoff/rdp_top.toml -j $(SIGNOFF_CORES) --only mutants --out build/signoff/rdp_top.mutants

check-mutants-pc:
	$(SIGNOFF) run signoff/rdp_pc.toml -j $(SIGNOFF_CORES) --only mutants --out build/signoff/rdp_pc.mutants

# ECO 1: the patched sources against the same bars
.PHONY: check-function-eco1 check-mutants-eco1 check-four-state-eco1
check-function-eco1: eco1-src
	$(SIGNOFF) run signoff/rdp_top_eco1.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/rdp_top_eco1.function

check-mutants-eco1: eco1-src
	$(SIGNOFF) run signoff/rdp_top_eco1.toml -j $(SIGNOFF_CORES) --only mutants --out build/signoff/rdp_top_eco1.mutants

check-four-state-eco1:
	$(PYTHON) scripts/check_four_state.py --patch eco/eco1_rtl.patch --out build/fourstate/eco1

check-early: check-early-pc check-early-top

check-early-pc: pc-place
	$(SIGNOFF) run signoff/rdp_pc.toml -j $(SIGNOFF_CORES) --early $(PC_PLACED_ODB) --out build/signoff/rdp_pc.early

check-early-top: top-synth
	$(SIGNOFF) run signoff/rdp_top.toml -j $(SIGNOFF_CORES) --early $(TOP_SYNTH_NETLIST) --out build/signoff/rdp_top.early

check-four-state:
	$(PYTHON) scripts/check_four_state.py

# Shift simulation of every partition chain on the placed netlist (about 3 minutes, outside CI)
check-scan-shift: pc-place
	$(PYTHON) scripts/check_scan_shift.py rdp_pc $(PC_PLACED_ODB)

check-floorplan: pc-place
	$(PYTHON) scripts/check_floorplan.py rdp_pc $(PC_PLACED_ODB)

model:
	bash model/murphi/run.sh

# Own checks on the final databases: capture arrival spread, clock skew and insertion,
# utilization, SLVT share and channels, and flat timing. Every check prints its table and ends
# with a PASS or FAIL line. Two threads at most: sta sessions are single-threaded, and
# flat_timing.sh runs two at a time.

CHECKS_BUILD ?= build/checks/final
CHECKS_PC_ODB ?= $(PC_BUILD)/6_final.odb
CHECKS_TOP_ODB ?= $(TOP_BUILD)/6_final.odb
CHECKS_CORNERS ?= SS FF
STA ?= sta

.PHONY: check-own check-own-partition check-own-block check-spread-partition check-spread-block \
  check-clocks-partition check-clocks-block check-physical check-flat check-own-cases

check-own: check-own-partition check-own-block
check-own-partition: check-spread-partition check-clocks-partition
check-own-block: check-spread-block check-clocks-block check-physical check-flat

# Netlist and SPEF of each level, written from its final database with the kit's rcx rules
$(CHECKS_BUILD)/rdp_pc.spef: $(CHECKS_PC_ODB) scripts/flat_timing.tcl
	@mkdir -p $(CHECKS_BUILD)
	FLAT_STEP=write FLAT_DB=$< FLAT_OUTPUT=$(CHECKS_BUILD)/rdp_pc \
	  $(OPENROAD) -exit -no_splash -threads 2 scripts/flat_timing.tcl > $(CHECKS_BUILD)/write_rdp_pc.log 2>&1 \
	  || { tail -n 3 $(CHECKS_BUILD)/write_rdp_pc.log; exit 1; }

$(CHECKS_BUILD)/rdp_top.spef: $(CHECKS_TOP_ODB) scripts/flat_timing.tcl
	@mkdir -p $(CHECKS_BUILD)
	FLAT_STEP=write FLAT_DB=$< FLAT_OUTPUT=$(CHECKS_BUILD)/rdp_top \
	  $(OPENROAD) -exit -no_splash -threads 2 scripts/flat_timing.tcl > $(CHECKS_BUILD)/write_rdp_top.log 2>&1 \
	  || { tail -n 3 $(CHECKS_BUILD)/write_rdp_top.log; exit 1; }

# One sta session per level, report and corner; the log keeps the table
define checks_clock_report
	@status=0; for corner in $(CHECKS_CORNERS); do \
	  log=$(CHECKS_BUILD)/$(2)_$(1)_$$corner.log; \
	  CLOCK_LEVEL=$(1) CLOCK_REPORT=$(2) CLOCK_CORNER=$$corner \
	    FLAT_PC=$(CHECKS_BUILD)/rdp_pc FLAT_TOP=$(CHECKS_BUILD)/rdp_top \
	    $(STA) -exit -no_splash scripts/clock_report.tcl > $$log 2>&1 || status=1; \
	  sed -n '/^\(clock sinks\|capture arrival\)/,$$p' $$log | grep -v '^Warning'; \
	done; exit $$status
endef

check-spread-partition: $(CHECKS_BUILD)/rdp_pc.spef
	$(call checks_clock_report,partition,spread)

check-clocks-partition: $(CHECKS_BUILD)/rdp_pc.spef
	$(call checks_clock_report,partition,skew)

check-spread-block: $(CHECKS_BUILD)/rdp_pc.spef $(CHECKS_BUILD)/rdp_top.spef
	$(call checks_clock_report,block,spread)

check-clocks-block: $(CHECKS_BUILD)/rdp_pc.spef $(CHECKS_BUILD)/rdp_top.spef
	$(call checks_clock_report,block,skew)

check-physical:
	$(PYTHON) scripts/check_physical.py --partition $(CHECKS_PC_ODB) --top $(CHECKS_TOP_ODB)

check-flat: $(CHECKS_BUILD)/rdp_pc.spef $(CHECKS_BUILD)/rdp_top.spef
	FLAT_CORNERS="$(CHECKS_CORNERS)" scripts/flat_timing.sh $(CHECKS_BUILD)

# Each check seen to fail on its bad inputs, made from the same final databases
check-own-cases: $(CHECKS_BUILD)/rdp_pc.spef $(CHECKS_BUILD)/rdp_top.spef
	tests/cases/owncheck/spread/run.sh $(CHECKS_BUILD)
	tests/cases/owncheck/skew/run.sh $(CHECKS_BUILD)
	tests/cases/owncheck/physical/run.sh $(CHECKS_PC_ODB) $(CHECKS_TOP_ODB)
	tests/cases/owncheck/flat/run.sh $(CHECKS_BUILD)

# Every level from a clean checkout to GDS, then the sign-off command and the own checks.
# Threads are pinned for each level, since the flow repeats exactly only at a fixed count: 8 for
# the partition and 12 for the top, whose detailed route takes most of the time. The partition is
# hardened first and its views feed the top. About two hours on 15 cores.
SIGNOFF_PC_THREADS ?= 8
SIGNOFF_TOP_THREADS ?= 12
SIGNOFF_TOP_JOBS ?= 6

# With make -j2 the partition's sign-off runs beside the top's last stages. Once the top is built,
# its sign-off (at SIGNOFF_TOP_JOBS, fewer than the flow's threads, since the ECO's detailed route
# holds most of the memory) runs beside ECO 1's stages, and the top's own checks, scan shift and
# four-state run follow it one at a time; the ECO's sign-off and checks come last.
.PHONY: signoff signoff-rdp_pc signoff-rdp_top signoff-pc-built signoff-top-synth signoff-top-built \
  signoff-own signoff-scan-pc signoff-scan-top signoff-four-state
signoff: signoff-own signoff-scan-pc signoff-scan-top signoff-four-state \
  signoff-own-eco1 signoff-scan-eco1 signoff-four-state-eco1

signoff-pc-built:
	$(MAKE) pc-final pc-views PC_THREADS=$(SIGNOFF_PC_THREADS)

# Synthesis of the top needs no partition view, so it runs beside the partition's flow
signoff-top-synth:
	$(MAKE) top-synth TOP_THREADS=$(SIGNOFF_TOP_THREADS)

signoff-top-built: signoff-pc-built signoff-top-synth
	$(MAKE) top-final TOP_THREADS=$(SIGNOFF_TOP_THREADS)

# Each whole run renews its level's row of runs/signoff.csv, which is then committed with the run
signoff-rdp_pc: signoff-pc-built
	$(SIGNOFF) run signoff/rdp_pc.toml -j $(SIGNOFF_PC_THREADS) --out build/signoff/rdp_pc --record

signoff-rdp_top: signoff-rdp_pc signoff-top-built
	$(SIGNOFF) run signoff/rdp_top.toml -j $(SIGNOFF_TOP_JOBS) --out build/signoff/rdp_top --record

signoff-own: signoff-rdp_top
	$(MAKE) check-own check-own-cases

signoff-scan-pc: signoff-rdp_top
	$(PYTHON) scripts/check_scan_shift.py rdp_pc $(PC_BUILD)/6_final.odb

signoff-scan-top: signoff-rdp_top
	$(PYTHON) scripts/check_scan_shift.py rdp_top $(TOP_BUILD)/6_final.odb --partition $(PC_BUILD)/6_final.odb

signoff-four-state: signoff-rdp_top
	$(PYTHON) scripts/check_four_state.py

# ECO 1 on release 1.2's routed top, beside the release's own sign-off: its stages, its sign-off
# configuration, and the own checks, scan shift and four-state run on the ECO's database and RTL
.PHONY: signoff-eco1-built signoff-rdp_top_eco1 signoff-own-eco1 signoff-scan-eco1 signoff-four-state-eco1
signoff-eco1-built: signoff-top-built
	$(MAKE) eco1-final TOP_THREADS=$(SIGNOFF_TOP_THREADS)

signoff-rdp_top_eco1: signoff-eco1-built signoff-rdp_top
	$(SIGNOFF) run signoff/rdp_top_eco1.toml -j $(SIGNOFF_TOP_THREADS) --out build/signoff/rdp_top_eco1 --record

signoff-own-eco1: signoff-rdp_top_eco1 signoff-own
	$(MAKE) check-own-block check-own-cases CHECKS_BUILD=build/checks/eco1 CHECKS_TOP_ODB=$(ECO1_FLOW)/6_final.odb
	tests/cases/eco1_plan/run.sh

signoff-scan-eco1: signoff-rdp_top_eco1
	$(PYTHON) scripts/check_scan_shift.py rdp_top $(ECO1_FLOW)/6_final.odb --partition $(PC_BUILD)/6_final.odb \
	  --work build/scanshift/eco1

signoff-four-state-eco1: signoff-rdp_top_eco1
	$(PYTHON) scripts/check_four_state.py --patch eco/eco1_rtl.patch --out build/fourstate/eco1

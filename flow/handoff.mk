# Hand-off views for chip integration and the per-lane arrival table, from the final databases.
# These targets never build a flow stage: the databases and their streamed layouts must exist,
# and the scripts stop when one is missing or older than its database. Two threads at most.

HANDOFF_BUILD ?= build/handoff
HANDOFF_TOP_ODB ?= $(TOP_BUILD)/6_final.odb
HANDOFF_PC_ODB ?= $(PC_BUILD)/6_final.odb
HANDOFF_TOP_GDS ?= $(TOP_BUILD)/6_final.gds
HANDOFF_PC_GDS ?= $(PC_BUILD)/6_final.gds
HANDOFF_RUN ?=
HANDOFF_COMMIT ?= $(shell git describe --always --dirty 2>/dev/null)

HANDOFF_ENV = HANDOFF_BUILD=$(HANDOFF_BUILD) HANDOFF_TOP_ODB=$(HANDOFF_TOP_ODB) HANDOFF_PC_ODB=$(HANDOFF_PC_ODB) \
  HANDOFF_TOP_GDS=$(HANDOFF_TOP_GDS) HANDOFF_PC_GDS=$(HANDOFF_PC_GDS) \
  HANDOFF_RUN="$(HANDOFF_RUN)" HANDOFF_COMMIT="$(HANDOFF_COMMIT)" PC_DONT_USE="$(PC_DONT_USE)" \
  OPENROAD=$(OPENROAD) STA=$(STA)

# Arrival table, written into the documents by default
ARRIVAL_TABLE ?= doc/arrival_spread.rst
ARRIVAL_BUILD ?= $(HANDOFF_BUILD)/arrival
ARRIVAL_ENV = ARRIVAL_RUN="$(HANDOFF_RUN)" ARRIVAL_COMMIT="$(HANDOFF_COMMIT)" \
  ARRIVAL_DATABASES="$(HANDOFF_TOP_ODB) and $(HANDOFF_PC_ODB)" STA=$(STA) PYTHON=$(PYTHON)

.PHONY: handoff handoff-release handoff-cases arrival-table arrival-table-release arrival-table-cases

# The views of release 1.2's levels, then those of the ECO 1 top beside them (build/handoff/eco1),
# and the arrival tables of both tops
handoff: handoff-release .WAIT handoff-eco1
arrival-table: arrival-table-release .WAIT arrival-table-eco1

# GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of each mode for both levels, each read
# back once. About 11 minutes.
handoff-release:
	@echo "handoff: $(HANDOFF_TOP_ODB) and $(HANDOFF_PC_ODB) into $(HANDOFF_BUILD), run $(HANDOFF_RUN)"
	@$(HANDOFF_ENV) flow/handoff/build.sh all

# The read-backs seen to fail on broken views, made from those of make handoff
handoff-cases:
	HANDOFF_CASES=$(HANDOFF_BUILD)/cases/handoff tests/cases/handoff/run.sh $(HANDOFF_BUILD)

# About 3 minutes, most of it in the two flat sessions
arrival-table-release:
	@$(HANDOFF_ENV) flow/handoff/build.sh netlists
	@$(ARRIVAL_ENV) flow/handoff/arrival.sh $(HANDOFF_BUILD)/work $(ARRIVAL_BUILD) $(ARRIVAL_TABLE)

# The table's check seen to fail on one slow lane
arrival-table-cases:
	@$(HANDOFF_ENV) flow/handoff/build.sh netlists
	ARRIVAL_CASES=$(HANDOFF_BUILD)/cases/arrival tests/cases/arrival/run.sh $(HANDOFF_BUILD)/work

# Views of the ECO 1 top, beside release 1.2's, from the ECO's final database (the partition's
# views are release 1.2's, which the ECO does not touch), and its arrival table
.PHONY: handoff-eco1 arrival-table-eco1
handoff-eco1:
	$(MAKE) handoff-release HANDOFF_BUILD=$(HANDOFF_BUILD)/eco1 HANDOFF_TOP_ODB=$(ECO1_FLOW)/6_final.odb \
	  HANDOFF_TOP_GDS=$(ECO1_FLOW)/6_final.gds

arrival-table-eco1:
	$(MAKE) arrival-table-release HANDOFF_BUILD=$(HANDOFF_BUILD)/eco1 HANDOFF_TOP_ODB=$(ECO1_FLOW)/6_final.odb \
	  HANDOFF_TOP_GDS=$(ECO1_FLOW)/6_final.gds ARRIVAL_TABLE=doc/arrival_spread_eco1.rst

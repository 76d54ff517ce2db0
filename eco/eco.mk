# Functional ECO (plaintext boot): patched sources, their synthesis and their testbench

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_SRC_HASH := $(ECO_BUILD)/src.sha256
ECO_DESIGN := eco/design.json
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

# Base files that the patches touch or the patched tree needs; the model tests read tests/cases
ECO_BASE := rtl tb model doc/interface.rst tests/cases

.PHONY: eco-src eco-synth eco-bench eco-bench-build eco-model eco-force

eco-src: $(ECO_SRC_HASH)

# Every call builds a fresh patched tree and fails on any reject. The tree in
# use is replaced only when the content differs, so that the testbench and
# the synthesis stage rebuild on content alone.
$(ECO_SRC_HASH): eco-force
	@rm -rf $(ECO_SRC).new
	@mkdir -p $(ECO_SRC).new
	@cp -R --parents $(ECO_BASE) $(ECO_SRC).new
	@find $(ECO_SRC).new -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-src: $$patch"; \
	  patch -d $(ECO_SRC).new -p1 --no-backup-if-mismatch --forward --fuzz=0 -s < $$patch \
	    || { echo "eco-src: $$patch does not apply to the base"; exit 1; }; \
	done
	@if [ -n "$$(find $(ECO_SRC).new -name '*.rej' -o -name '*.orig')" ]; then \
	  echo "eco-src: rejected hunks"; exit 1; \
	fi
	@hash=$$(cd $(ECO_SRC).new && find . -type f | LC_ALL=C sort | xargs sha256sum | sha256sum | cut -c1-64); \
	if [ -f $@ ] && [ "$$hash" = "$$(cat $@)" ] && diff -rq -x __pycache__ -x .pytest_cache $(ECO_SRC).new $(ECO_SRC) > /dev/null 2>&1; then \
	  rm -rf $(ECO_SRC).new; \
	  echo "eco-src: patched sources unchanged"; \
	else \
	  rm -rf $(ECO_SRC); \
	  mv $(ECO_SRC).new $(ECO_SRC); \
	  echo $$hash > $@; \
	  echo "eco-src: patched sources written to $(ECO_SRC)"; \
	fi

eco-force:

# Reference model tests on the patched model
eco-model: $(ECO_SRC_HASH)
	PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider $(ECO_SRC)/model

# Synthesis of the patched RTL by the base flow's synth stage
ECO_FLOW_BUILD := $(ECO_BUILD)/yarra_xip

eco-synth: $(ECO_SRC_HASH)
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO_FLOW_BUILD) DESIGN_JSON=$(ECO_DESIGN)
	@mkdir -p $(ECO_FLOW_BUILD)/reports
	@python3 eco/registers.py build/yarra_xip/1_synth.v $(ECO_FLOW_BUILD)/1_synth.v \
	  > $(ECO_FLOW_BUILD)/reports/registers.txt; status=$$?; \
	cat $(ECO_FLOW_BUILD)/reports/registers.txt; exit $$status

# Testbench on the patched sources, as tb/tb.mk builds it
ECO_TB_BUILD := $(ECO_BUILD)/tb
ECO_TB_SIM := $(ECO_TB_BUILD)/obj/Vyarra_xip_tb
ECO_TB_RTL := $(shell jq -r '.files[]' $(ECO_DESIGN))
ECO_TB_FILES := $(shell jq -r '.bench.files[]' $(ECO_DESIGN))
ECO_TB_PERIOD := $(shell jq -r '.clocks[0].period_ns' $(ECO_DESIGN))
ECO_TB_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
ECO_TB_MODELS := $(ECO_TB_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                 $(ECO_TB_SRAM)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
                 $(ECO_TB_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(ECO_SRC)/tb/models/sg13g2_slgcp_1.v

eco-bench-build: $(ECO_TB_SIM)

$(ECO_TB_SIM): $(ECO_SRC_HASH) $(ECO_DESIGN)
	mkdir -p $(ECO_TB_BUILD)/logs
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
	  --timescale 1ns/1ps +define+FUNCTIONAL --top-module yarra_xip_tb -Mdir $(ECO_TB_BUILD)/obj \
	  $(ECO_TB_MODELS) $(ECO_TB_RTL) $(ECO_TB_FILES) > $(ECO_TB_BUILD)/logs/build.log 2>&1 \
	  || { grep -E '%Error' $(ECO_TB_BUILD)/logs/build.log; exit 1; }

# The runs use tb/tb.mk's tb_run on the ECO's design description and build folder
eco-bench eco-bench-%: TB_BUILD := $(ECO_TB_BUILD)
eco-bench eco-bench-%: TB_SIM := $(ECO_TB_SIM)
eco-bench eco-bench-%: TB_DESIGN := $(ECO_DESIGN)
eco-bench eco-bench-%: TB_PERIOD := $(ECO_TB_PERIOD)

eco-bench: $(ECO_TB_SIM)
	$(call tb_run,[^ ]+)

eco-bench-%: $(ECO_TB_SIM)
	$(call tb_run,$*)

# Layout of the ECO on the routed base database. The stages run in a
# sub-make on the ECO's build folder, so that flow_stage keeps their hashes
# there, and each runs again only when the content of its inputs changes.
ECO_BASE_DB := build/yarra_xip/6_final.odb
ECO_THREADS := 8
ECO_SCRIPTS := $(FLOW_ROOT)/eco
ECO_STAGES = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW_BUILD) DESIGN_JSON=$(ECO_DESIGN) FLOW_THREADS=$(ECO_THREADS)
ECO_ENV = ECO_BASE=$(abspath $(ECO_BASE_DB)) ECO_NETLIST=$(FLOW_OUT)/1_synth.v ECO_SCRIPTS=$(ECO_SCRIPTS) \
  FLOW_SCRIPTS=$(FLOW_SCRIPTS) ROUTE_THREADS=$(ECO_THREADS)
ECO_PLANNER := $(ECO_SCRIPTS)/patch_plan.py $(ECO_SCRIPTS)/netlists.py $(ECO_SCRIPTS)/dump.tcl

.PHONY: eco-layout eco-gds eco-patch-stage eco-route-stage eco-repair-stage eco-final-stage eco-gds-stage

eco-layout: eco-synth $(ECO_BASE_DB)
	$(ECO_STAGES) eco-final-stage

eco-gds: eco-layout
	$(ECO_STAGES) eco-gds-stage

# The base layout is built only when it is missing. Otherwise the database as
# it stands is the ECO's start, and its content goes into the patch's hash.
$(ECO_BASE_DB):
	$(MAKE) --no-print-directory final

eco-patch-stage:
	$(call flow_stage,7_1_patch,$(abspath $(ECO_BASE_DB)) $(FLOW_OUT)/1_synth.v $(ECO_SCRIPTS)/patch.tcl \
	  $(ECO_SCRIPTS)/timing.tcl $(ECO_PLANNER) $(FLOW_SCRIPTS)/load.tcl $(FLOW_SCRIPTS)/wires.tcl $(FLOW_SDC),$(FLOW_OUT)/7_1_patch.odb,\
	  $(call flow_tcl,7_1_patch,$(ECO_SCRIPTS)/patch.tcl,$(ECO_ENV)),$(ECO_ENV))

# The route stage runs three sessions: the patched database out as DEF and
# guides, the routing with the clock wiring held, and the copy of its signal
# wiring back into the patched database.
ECO_ROUTE_SCRIPTS := $(ECO_SCRIPTS)/export.tcl $(ECO_SCRIPTS)/held_route.tcl $(ECO_SCRIPTS)/route.tcl \
  $(FLOW_SCRIPTS)/wires.tcl $(FLOW_SCRIPTS)/load.tcl
ECO_ROUTE = $(ECO_ENV) ECO_ROUTE_FROM=7_1_patch.odb ECO_ROUTE_NAME=7_2 ECO_ROUTE_TO=7_2_route.odb

eco-route-stage: eco-patch-stage
	$(call flow_stage,7_2_route,$(FLOW_OUT)/7_1_patch.odb $(ECO_ROUTE_SCRIPTS),$(FLOW_OUT)/7_2_route.odb,\
	  $(call flow_tcl,7_2_export,$(ECO_SCRIPTS)/export.tcl,$(ECO_ROUTE)) && \
	  $(call flow_tcl,7_2_held,$(ECO_SCRIPTS)/held_route.tcl,$(ECO_ROUTE)) && \
	  $(call flow_tcl,7_2_route,$(ECO_SCRIPTS)/route.tcl,$(ECO_ROUTE)),$(ECO_ROUTE))

# Timing repair of the nets that the ECO changed or rerouted, in rounds on
# sign-off's extraction. Each round's repair.tcl session judges the last
# round and writes 7_3_sized.odb when it repaired something, which the route
# stage's three sessions then route. The session that writes no
# 7_3_sized.odb has written 7_3_repair.odb, and its log is the stage's.
# The cell goal is read from the ECO's sign-off configuration.
ECO_SIGNOFF := $(FLOW_ROOT)/signoff/yarra_xip_eco.toml
ECO_CELL_GOAL := $(shell python3 -c 'import sys, tomllib; \
  print(*[goal["max"] for goal in tomllib.load(open(sys.argv[1], "rb"))["goal"] if goal["figure"] == "eco_cells_changed"])' $(ECO_SIGNOFF))
ECO_REPAIR_ROUNDS := 2
ECO_REPAIR = $(ECO_ENV) ECO_REPAIR_FROM=7_2_route.odb ECO_REPAIR_ROUNDS=$(ECO_REPAIR_ROUNDS) ECO_CELL_GOAL=$(ECO_CELL_GOAL)
ECO_REPAIR_ROUTE = $(ECO_ENV) ECO_ROUTE_FROM=7_3_sized.odb ECO_ROUTE_NAME=7_3 ECO_ROUTE_TO=7_3_round$$round.odb

eco-repair-stage: eco-route-stage
	$(call flow_stage,7_3_repair,$(FLOW_OUT)/7_2_route.odb $(abspath $(ECO_BASE_DB)) $(ECO_SCRIPTS)/repair.tcl \
	  $(ECO_ROUTE_SCRIPTS) $(FLOW_SDC),$(FLOW_OUT)/7_3_repair.odb,\
	  rm -f $(FLOW_OUT)/7_3_repair.odb $(FLOW_OUT)/7_3_repair_state.txt && round=1 && \
	  while $(call flow_tcl,7_3_repair_$$round,$(ECO_SCRIPTS)/repair.tcl,$(ECO_REPAIR) ECO_REPAIR_ROUND=$$round) && \
	    [ -f $(FLOW_OUT)/7_3_sized.odb ]; do \
	    $(call flow_tcl,7_3_export_$$round,$(ECO_SCRIPTS)/export.tcl,$(ECO_REPAIR_ROUTE)) && \
	    $(call flow_tcl,7_3_held_$$round,$(ECO_SCRIPTS)/held_route.tcl,$(ECO_REPAIR_ROUTE)) && \
	    $(call flow_tcl,7_3_route_$$round,$(ECO_SCRIPTS)/route.tcl,$(ECO_REPAIR_ROUTE)) || break; \
	    round=$$((round + 1)); \
	  done && [ -f $(FLOW_OUT)/7_3_repair.odb ] && \
	  cp $(FLOW_OUT)/logs/7_3_repair_$$round.log $(FLOW_OUT)/logs/7_3_repair.log && \
	  tail -3 $(FLOW_OUT)/logs/7_3_repair.log,$(ECO_REPAIR))

eco-final-stage: eco-repair-stage
	$(call flow_stage,6_eco,$(FLOW_OUT)/7_3_repair.odb $(FLOW_OUT)/1_synth.v $(ECO_SCRIPTS)/final.tcl $(ECO_PLANNER) \
	  $(FLOW_SCRIPTS)/load.tcl,$(FLOW_OUT)/6_eco.odb,\
	  $(call flow_tcl,6_eco,$(ECO_SCRIPTS)/final.tcl,$(ECO_ENV)),$(ECO_ENV))

# GDS by the base flow's ORFS merge step, on the ECO's DEF
eco-gds-stage:
	$(call flow_stage,6_eco_gds,$(FLOW_OUT)/6_eco.def $(FLOW_CONFIG),$(FLOW_OUT)/6_eco.gds,\
	  mkdir -p $(ORFS_WORK)/results && cp $(FLOW_OUT)/6_eco.def $(ORFS_WORK)/results/6_final.def && \
	  $(ORFS) do-gds > $(FLOW_OUT)/logs/6_eco_gds.log 2>&1 && \
	  cp $(ORFS_WORK)/results/6_final.gds $(FLOW_OUT)/6_eco.gds)

# The project's scan shift and four-state reset checks on the ECO's netlist
.PHONY: eco-gate-checks
eco-gate-checks: eco-layout
	status=0; \
	for check in scan-shift xstate; do \
	  $(MAKE) --no-print-directory $$check GATE_NETLIST=$(ECO_FLOW_BUILD)/6_eco.v GATE_WORK=$(ECO_FLOW_BUILD)/checks \
	    || { echo "eco-gate-checks: $$check failed"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory check-clock-wiring WIRING_DB=$(ECO_FLOW_BUILD)/6_eco.odb WIRING_BASE_DB=$(ECO_BASE_DB) \
	  || { echo "eco-gate-checks: check-clock-wiring failed"; status=1; }; \
	exit $$status

# Setup and hold of the ECO's own paths on sign-off's extracted parasitics,
# after 'signoff run signoff/yarra_xip_eco.toml --only slack,... --out build/signoff/eco_db_timing'
ECO_SPEF ?= build/signoff/eco_db_timing/parasitics
.PHONY: eco-timing eco-timing-stage
eco-timing:
	$(ECO_STAGES) eco-timing-stage ECO_SPEF=$(abspath $(ECO_SPEF))

eco-timing-stage:
	@$(call flow_tcl,6_eco_timing,$(ECO_SCRIPTS)/report.tcl,$(ECO_ENV) ECO_SPEF=$(ECO_SPEF))
	@grep -A5 '^ECO paths' $(FLOW_OUT)/logs/6_eco_timing.log

# yarra_xip implementation: ORFS synthesis, then the project's own OpenROAD stages

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= build/yarra_xip
DESIGN_JSON ?= design.json
FLOW_THREADS = 6

FLOW_OUT := $(abspath $(FLOW_BUILD))
FLOW_SCRIPTS := $(FLOW_ROOT)/flow/scripts
FLOW_SDC := $(FLOW_ROOT)/flow/sdc/yarra_xip.sdc
FLOW_CONFIG := $(FLOW_ROOT)/flow/config.mk
FLOW_SOURCES = $(addprefix $(FLOW_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
FLOW_VERSIONS := $(shell openroad -version 2>/dev/null) $(shell yosys -V 2>/dev/null)
FLOW_SIGNAL_LAYERS = Metal2-Metal5

# The stages time func with scan_en left free, so that repair also sees the
# shift side of every scan mux. Sign-off holds it in each mode.
# Placement holds it at 0 as func sign-off does. Left free, the scan enable
# tree to every SCE pin fails the 7.142 ns period (it has 40 ns in shift), and
# timing-driven placement and setup repair then chase that tree instead of
# the real paths. Hold repair after the clock tree needs it free again.
PLACE_ENV = SCAN_EN_FREE=0
FLOW_ENV = FLOW_BUILD=$(FLOW_OUT) FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=$(FLOW_THREADS) \
  FLOW_SIGNAL_LAYERS=$(FLOW_SIGNAL_LAYERS) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
  SRAM_KIT=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram MODE=func SCAN_EN_FREE=1
OPENROAD = openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)

ORFS_WORK := $(FLOW_OUT)/orfs
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) PROJECT_ROOT=$(FLOW_ROOT) DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
  FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(ORFS_WORK) RESULTS_DIR=$(ORFS_WORK)/results \
  LOG_DIR=$(ORFS_WORK)/logs REPORTS_DIR=$(ORFS_WORK)/reports OBJECTS_DIR=$(ORFS_WORK)/objects \
  OPENROAD_EXE=$(shell command -v openroad) YOSYS_EXE=$(shell command -v yosys) \
  NUM_CORES=$(FLOW_THREADS) MODE=func

# $(call flow_stage,NAME,INPUT FILES,OUTPUT,COMMAND,SETTINGS)
# A stage keeps the SHA-256 of its inputs (files, settings, tool versions and
# the previous stage's database) and runs again only when that changes. File
# dates and the checkout's path stay out of it, because the build folder
# outlives the checkout.
define flow_stage
	@mkdir -p $(FLOW_OUT)/logs $(FLOW_OUT)/reports
	@hash=$$( { echo '$(subst $(FLOW_ROOT),.,$(FLOW_VERSIONS) $(FLOW_ENV) $(5))'; cat $(2); } | sha256sum | cut -c1-64 ); \
	if [ -f $(FLOW_OUT)/$(1).sha256 ] && [ -f $(3) ] && [ "$$hash" = "$$(cat $(FLOW_OUT)/$(1).sha256)" ]; then \
	  echo "$(1): inputs unchanged, keeping $(notdir $(3))"; \
	else \
	  rm -f $(FLOW_OUT)/$(1).sha256; \
	  echo "$(1): running"; \
	  start=$$(date +%s); \
	  $(4) && echo $$hash > $(FLOW_OUT)/$(1).sha256 && \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

# $(call flow_tcl,LOG,SCRIPT,SETTINGS): errors reach only the console, so both streams go to the log
flow_tcl = $(FLOW_ENV) $(3) $(OPENROAD) $(2) > $(FLOW_OUT)/logs/$(1).log 2>&1 || \
  { grep -E '^(FAIL|Error|\[ERROR)' $(FLOW_OUT)/logs/$(1).log | head -20; false; }

# One line for each synthesis: date, source hash, cells, ABC's buffers among
# them (the floorplan removes those) and area with the macros, from Yosys
define synth_record
{ [ -f $(FLOW_OUT)/reports/synth_cells.tsv ] || printf 'date\tsources\tcells\tbuffers\tarea_um2\n' > $(FLOW_OUT)/reports/synth_cells.tsv; } && \
{ date -u +%FT%TZ; cat $(FLOW_SOURCES) | sha256sum | cut -c1-12; \
  awk '/cells$$/ {cells = $$1} /sg13g2_buf_/ {buffers += $$1} /Chip area/ {area = $$NF} END {print cells; print buffers; print area}' \
  $(ORFS_WORK)/reports/synth_stat.txt; } | paste -s >> $(FLOW_OUT)/reports/synth_cells.tsv && \
  tail -1 $(FLOW_OUT)/reports/synth_cells.tsv
endef

.PHONY: synth floorplan scan_replace pdn place check_place check_floorplan clean_flow \
  stitch cts cts_repair grt route route_eco final gds

synth:
	$(call flow_stage,1_synth,$(FLOW_SOURCES) $(FLOW_CONFIG),$(FLOW_OUT)/1_synth.odb,\
	  $(ORFS) clean_synth > /dev/null && \
	  $(ORFS) synth > $(FLOW_OUT)/logs/1_synth.log 2>&1 && \
	  cp $(ORFS_WORK)/results/1_2_yosys.v $(FLOW_OUT)/1_synth.v && \
	  cp $(ORFS_WORK)/results/1_synth.odb $(FLOW_OUT)/1_synth.odb && \
	  $(call synth_record),$(ORFS))

floorplan: synth
	$(call flow_stage,2_1_floorplan,$(FLOW_OUT)/1_synth.odb $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_SCRIPTS)/load.tcl $(FLOW_SDC),$(FLOW_OUT)/2_1_floorplan.odb,\
	  $(call flow_tcl,2_1_floorplan,$(FLOW_SCRIPTS)/floorplan.tcl))

scan_replace: floorplan
	$(call flow_stage,2_2_scan,$(FLOW_OUT)/2_1_floorplan.odb $(FLOW_SCRIPTS)/scan_replace.tcl $(FLOW_SCRIPTS)/load.tcl,$(FLOW_OUT)/2_2_scan.odb,\
	  $(call flow_tcl,2_2_scan,$(FLOW_SCRIPTS)/scan_replace.tcl))

pdn: scan_replace
	$(call flow_stage,2_3_pdn,$(FLOW_OUT)/2_2_scan.odb $(FLOW_SCRIPTS)/pdn.tcl $(FLOW_SCRIPTS)/load.tcl,$(FLOW_OUT)/2_3_pdn.odb,\
	  $(call flow_tcl,2_3_pdn,$(FLOW_SCRIPTS)/pdn.tcl))

place: pdn
	$(call flow_stage,3_place,$(FLOW_OUT)/2_3_pdn.odb $(FLOW_SCRIPTS)/place.tcl $(FLOW_SCRIPTS)/load.tcl $(FLOW_SDC),$(FLOW_OUT)/3_place.odb,\
	  $(call flow_tcl,3_place,$(FLOW_SCRIPTS)/place.tcl,$(PLACE_ENV)),$(PLACE_ENV))

stitch: place
	$(call flow_stage,4_1_stitch,$(FLOW_OUT)/3_place.odb $(FLOW_SCRIPTS)/scan_stitch.tcl $(FLOW_SCRIPTS)/load.tcl $(FLOW_SDC),$(FLOW_OUT)/4_1_stitch.odb,\
	  $(call flow_tcl,4_1_stitch,$(FLOW_SCRIPTS)/scan_stitch.tcl,$(PLACE_ENV)),$(PLACE_ENV))

cts: stitch
	$(call flow_stage,4_2_cts,$(FLOW_OUT)/4_1_stitch.odb $(FLOW_SCRIPTS)/cts.tcl $(FLOW_SCRIPTS)/clock_plan.tcl $(FLOW_SCRIPTS)/load.tcl $(FLOW_SDC),$(FLOW_OUT)/4_2_cts.odb,\
	  $(call flow_tcl,4_2_cts,$(FLOW_SCRIPTS)/cts.tcl))

cts_repair: cts
	$(call flow_stage,4_3_repair,$(FLOW_OUT)/4_2_cts.odb $(FLOW_SCRIPTS)/cts_repair.tcl $(FLOW_SCRIPTS)/channel_buffers.tcl $(FLOW_SCRIPTS)/load.tcl $(FLOW_SDC),$(FLOW_OUT)/4_cts.odb,\
	  $(call flow_tcl,4_3_repair,$(FLOW_SCRIPTS)/cts_repair.tcl))

grt: cts_repair
	$(call flow_stage,5_1_grt,$(FLOW_OUT)/4_cts.odb $(FLOW_SCRIPTS)/global_route.tcl $(FLOW_SCRIPTS)/load.tcl $(FLOW_SDC),$(FLOW_OUT)/5_1_grt.odb,\
	  $(call flow_tcl,5_1_grt,$(FLOW_SCRIPTS)/global_route.tcl))

route: grt
	$(call flow_stage,5_2_route,$(FLOW_OUT)/5_1_grt.odb $(FLOW_SCRIPTS)/detail_route.tcl $(FLOW_SCRIPTS)/load.tcl,$(FLOW_OUT)/5_2_route.odb,\
	  $(call flow_tcl,5_2_route,$(FLOW_SCRIPTS)/detail_route.tcl,ROUTE_THREADS=12),ROUTE_THREADS=12)

# Timing ECO on the routed database, in rounds judged on sign-off's extraction
# The flow constrains every stage in functional mode, where the reset ports
# have no hold check. While shifting they are timed as inputs, and R10 missed
# removal on the reset synchronizer by 22 ps at the fast corner, so a second
# pass repairs in shift mode.
ROUTE_ECO_FUNC = ROUTE_THREADS=12 ECO_START=5_2_route.odb ECO_STAGE=5_3_eco
ROUTE_ECO_SHIFT = ROUTE_THREADS=12 ECO_START=5_3_eco.odb ECO_STAGE=5_4_eco MODE=shift

route_eco: route
	$(call flow_stage,5_3_eco,$(FLOW_OUT)/5_2_route.odb $(FLOW_SCRIPTS)/route_eco.tcl $(FLOW_SCRIPTS)/channel_buffers.tcl $(FLOW_SCRIPTS)/load.tcl $(FLOW_SDC),$(FLOW_OUT)/5_3_eco.odb,\
	  $(call flow_tcl,5_3_eco,$(FLOW_SCRIPTS)/route_eco.tcl,$(ROUTE_ECO_FUNC)),$(ROUTE_ECO_FUNC))
	$(call flow_stage,5_4_eco,$(FLOW_OUT)/5_3_eco.odb $(FLOW_SCRIPTS)/route_eco.tcl $(FLOW_SCRIPTS)/channel_buffers.tcl $(FLOW_SCRIPTS)/load.tcl $(FLOW_SDC),$(FLOW_OUT)/5_4_eco.odb,\
	  $(call flow_tcl,5_4_eco,$(FLOW_SCRIPTS)/route_eco.tcl,$(ROUTE_ECO_SHIFT)),$(ROUTE_ECO_SHIFT))

final: route_eco
	$(call flow_stage,6_final,$(FLOW_OUT)/5_4_eco.odb $(FLOW_SCRIPTS)/final.tcl $(FLOW_SCRIPTS)/load.tcl,$(FLOW_OUT)/6_final.odb,\
	  $(call flow_tcl,6_final,$(FLOW_SCRIPTS)/final.tcl))

# GDS by the ORFS merge step, which streams the DEF with the kit's cell and SRAM layouts
gds: final
	$(call flow_stage,6_gds,$(FLOW_OUT)/6_final.def $(FLOW_CONFIG),$(FLOW_OUT)/6_final.gds,\
	  mkdir -p $(ORFS_WORK)/results && cp $(FLOW_OUT)/6_final.def $(ORFS_WORK)/results/6_final.def && \
	  $(ORFS) do-gds > $(FLOW_OUT)/logs/6_gds.log 2>&1 && \
	  cp $(ORFS_WORK)/results/6_final.gds $(FLOW_OUT)/6_final.gds)

# Placed-design check in both modes, with scan_en held as sign-off holds it
check_place: place
	$(call flow_stage,3_check,$(FLOW_OUT)/3_place.odb $(FLOW_SCRIPTS)/check_place.tcl $(FLOW_SCRIPTS)/load.tcl $(FLOW_SDC),$(FLOW_OUT)/reports/3_check_shift.txt,\
	  $(call flow_tcl,3_check_func,$(FLOW_SCRIPTS)/check_place.tcl,MODE=func SCAN_EN_FREE=0) && \
	  $(call flow_tcl,3_check_shift,$(FLOW_SCRIPTS)/check_place.tcl,MODE=shift SCAN_EN_FREE=0))

# Floorplan and scan rules on the placed design; runs every time
check_floorplan: place
	@$(call flow_tcl,check_floorplan,$(FLOW_ROOT)/flow/check_floorplan.tcl)
	@grep -E '^(Utilization|ECO reserve|Capture flops|Scan|Floorplan check)' $(FLOW_OUT)/logs/check_floorplan.log

clean_flow:
	rm -rf $(FLOW_OUT)

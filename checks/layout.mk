# The project's own layout checks, run from the repository root

LAYOUT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LAYOUT_CHECKS := $(LAYOUT_ROOT)/checks/layout
LAYOUT_OUT := build/checks/layout
LAYOUT_THREADS := 4
LAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)

LAYOUT_GDS ?= build/yarra_xip/6_final.gds
LEAVES_DB ?= build/yarra_xip/4_cts.odb
FIGURES_DB ?= build/yarra_xip/6_final.odb
FEED_DB ?= build/yarra_xip/6_final.odb
WIRING_DB ?= build/eco/yarra_xip/6_eco.odb
WIRING_BASE_DB ?= build/yarra_xip/6_final.odb
SPACING_DB ?= build/yarra_xip/6_final.odb
DENSITY_GDS ?= build/yarra_xip/6_final.gds
FEED_PITCH ?= 100
FEED_TOML ?= $(LAYOUT_OUT)/feed_points.toml
# Parasitics for the clock figures, one file per corner; empty means placement estimates
FIGURES_SPEF_SLOW ?=
FIGURES_SPEF_FAST ?=

LAYOUT_ENV = FLOW_SCRIPTS=$(LAYOUT_ROOT)/flow/scripts FLOW_SDC=$(LAYOUT_ROOT)/flow/sdc/yarra_xip.sdc \
  FLOW_THREADS=$(LAYOUT_THREADS) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
  SRAM_KIT=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram MODE=func
LAYOUT_OPENROAD = openroad -no_init -no_splash -exit -threads $(LAYOUT_THREADS)
# $(call layout_db,DATABASE): load.tcl reads the database by name from FLOW_BUILD
layout_db = FLOW_BUILD=$(abspath $(dir $(1))) LAYOUT_DB=$(notdir $(1))

.PHONY: check-layout check-topmetal2 check-leaves clock-figures feed-points check-clock-wiring \
  check-layout-selftest trunk-spacing density

check-layout: check-topmetal2 check-leaves clock-figures feed-points

check-topmetal2:
	@mkdir -p $(LAYOUT_OUT)
	$(LAYOUT_PYTHON) $(LAYOUT_CHECKS)/topmetal2.py $(LAYOUT_GDS)

check-leaves:
	@mkdir -p $(LAYOUT_OUT)
	@$(LAYOUT_ENV) $(call layout_db,$(LEAVES_DB)) LEAVES_TSV=$(abspath $(LAYOUT_OUT))/clock_leaves.tsv \
	  $(LAYOUT_OPENROAD) $(LAYOUT_CHECKS)/clock_leaves.tcl > $(LAYOUT_OUT)/clock_leaves.log 2>&1; \
	  status=$$?; grep -v -E '^\[(INFO|WARNING)' $(LAYOUT_OUT)/clock_leaves.log; exit $$status

# $(call clock_corner,CORNER,SPEF)
define clock_corner
	$(LAYOUT_ENV) $(call layout_db,$(FIGURES_DB)) CORNER=$(1) SPEF=$(if $(2),$(abspath $(2))) \
	  FIGURES_TSV=$(abspath $(LAYOUT_OUT))/clock_figures_$(1).tsv \
	  $(LAYOUT_OPENROAD) $(LAYOUT_CHECKS)/clock_figures.tcl > $(LAYOUT_OUT)/clock_figures_$(1).log 2>&1 || \
	  { grep -E '^(FAIL|Error|\[ERROR)' $(LAYOUT_OUT)/clock_figures_$(1).log; false; }
endef

clock-figures:
	@mkdir -p $(LAYOUT_OUT)
	@rm -f $(LAYOUT_OUT)/clock_figures*.tsv
	@$(call clock_corner,slow,$(FIGURES_SPEF_SLOW))
	@$(call clock_corner,fast,$(FIGURES_SPEF_FAST))
	@{ printf 'corner\tclock\tfigure\tvalue\n'; cat $(LAYOUT_OUT)/clock_figures_slow.tsv $(LAYOUT_OUT)/clock_figures_fast.tsv; } \
	  > $(LAYOUT_OUT)/clock_figures.tsv
	@column -t -s '	' $(LAYOUT_OUT)/clock_figures.tsv

check-clock-wiring:
	@mkdir -p $(LAYOUT_OUT)
	@$(LAYOUT_ENV) WIRING_DB=$(abspath $(WIRING_DB)) WIRING_BASE_DB=$(abspath $(WIRING_BASE_DB)) \
	  $(LAYOUT_OPENROAD) $(LAYOUT_CHECKS)/clock_wiring.tcl > $(LAYOUT_OUT)/clock_wiring.log 2>&1; \
	  status=$$?; grep -v -E '^\[(INFO|WARNING)' $(LAYOUT_OUT)/clock_wiring.log; exit $$status

# A figure, not a check: segments of other nets closer to a clock trunk than
# the trunk's own spacing rule
trunk-spacing:
	@mkdir -p $(LAYOUT_OUT)
	@$(LAYOUT_ENV) SPACING_DB=$(abspath $(SPACING_DB)) SPACING_TSV=$(abspath $(LAYOUT_OUT))/trunk_spacing_$(notdir $(basename $(SPACING_DB))).tsv \
	  $(LAYOUT_OPENROAD) $(LAYOUT_CHECKS)/trunk_spacing.tcl > $(LAYOUT_OUT)/trunk_spacing_$(notdir $(basename $(SPACING_DB))).log 2>&1; \
	  status=$$?; grep -v -E '^\[(INFO|WARNING)' $(LAYOUT_OUT)/trunk_spacing_$(notdir $(basename $(SPACING_DB))).log; exit $$status

# A figure, not a check: each layer's density by the kit's density rules,
# which the block without fill is not meant to meet
DENSITY_NAME = density_$(notdir $(basename $(DENSITY_GDS)))

density:
	@mkdir -p $(LAYOUT_OUT)
	@$(LAYOUT_PYTHON) $(LAYOUT_CHECKS)/density.py $(DENSITY_GDS) --run-dir $(LAYOUT_OUT)/$(DENSITY_NAME) \
	  --tsv $(LAYOUT_OUT)/$(DENSITY_NAME).tsv --threads $(LAYOUT_THREADS) > $(LAYOUT_OUT)/$(DENSITY_NAME).log 2>&1; \
	  status=$$?; grep -E '^(FAIL|layer|Activ|GatPoly|Metal|TopMetal|Density)' $(LAYOUT_OUT)/$(DENSITY_NAME).log; exit $$status

feed-points:
	@mkdir -p $(dir $(FEED_TOML))
	openroad -python -no_splash -threads 1 $(LAYOUT_CHECKS)/feed_points.py $(FEED_DB) $(FEED_TOML) --pitch $(FEED_PITCH)

# Self-test
# Each check must fail on a bad input, with its own FAIL line and not a crash.
# The clean SRAM view shows that the kit's macro itself is free of TopMetal2.
SELFTEST_OUT := $(LAYOUT_OUT)/selftest
SELFTEST_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x16_c2_bm_bist.gds
SELFTEST_PLACED ?= build/yarra_xip/3_place.odb
SELFTEST_FLOORPLAN ?= build/yarra_xip/2_1_floorplan.odb
SELFTEST_MAKE = $(MAKE) -s -f $(LAYOUT_ROOT)/checks/layout.mk LAYOUT_OUT=$(SELFTEST_OUT)

# $(call must_fail,NAME,EXPECTED LINE,COMMAND)
define must_fail
	@if $(3) > $(SELFTEST_OUT)/$(1).log 2>&1; then \
	  echo "FAIL: $(1) passed on a bad input"; exit 1; \
	elif ! grep -q -E '$(2)' $(SELFTEST_OUT)/$(1).log; then \
	  echo "FAIL: $(1) failed without '$(2)'; see $(SELFTEST_OUT)/$(1).log"; exit 1; \
	else \
	  echo "$(1): failed as it should: $$(grep -m1 -E '$(2)' $(SELFTEST_OUT)/$(1).log)"; \
	fi
endef

check-layout-selftest:
	@mkdir -p $(SELFTEST_OUT)
	$(LAYOUT_PYTHON) $(LAYOUT_CHECKS)/topmetal2.py $(SELFTEST_GDS) > $(SELFTEST_OUT)/topmetal2_clean.log
	$(LAYOUT_PYTHON) $(LAYOUT_CHECKS)/add_topmetal2.py $(SELFTEST_GDS) $(SELFTEST_OUT)/topmetal2_box.gds
	$(LAYOUT_PYTHON) $(LAYOUT_CHECKS)/add_topmetal2.py $(SELFTEST_GDS) $(SELFTEST_OUT)/topmetal2_text.gds --datatype 25 --text VDD
	$(call must_fail,topmetal2_box,^FAIL: shapes on the chip,$(SELFTEST_MAKE) check-topmetal2 LAYOUT_GDS=$(SELFTEST_OUT)/topmetal2_box.gds)
	$(call must_fail,topmetal2_text,^FAIL: shapes on the chip,$(SELFTEST_MAKE) check-topmetal2 LAYOUT_GDS=$(SELFTEST_OUT)/topmetal2_text.gds)
	$(call must_fail,topmetal2_missing,^FAIL: .* does not exist,$(SELFTEST_MAKE) check-topmetal2 LAYOUT_GDS=$(SELFTEST_OUT)/missing.gds)
	$(call must_fail,leaves_no_tree,drive more than 8 loads,$(SELFTEST_MAKE) check-leaves LEAVES_DB=$(SELFTEST_PLACED))
	$(LAYOUT_ENV) $(call layout_db,$(LEAVES_DB)) SELFTEST_DB=$(abspath $(SELFTEST_OUT))/leaves_over.odb \
	  $(LAYOUT_OPENROAD) $(LAYOUT_CHECKS)/selftest_leaves.tcl > $(SELFTEST_OUT)/leaves_over_build.log 2>&1
	$(call must_fail,leaves_over,over 7,$(SELFTEST_MAKE) check-leaves LEAVES_DB=$(SELFTEST_OUT)/leaves_over.odb)
	$(call must_fail,figures_no_tree,no clock tree,$(SELFTEST_MAKE) clock-figures FIGURES_DB=$(SELFTEST_PLACED))
	$(call must_fail,figures_no_spef,cannot read file,$(SELFTEST_MAKE) clock-figures FIGURES_DB=$(LEAVES_DB) FIGURES_SPEF_FAST=$(SELFTEST_OUT)/missing.spef)
	$(call must_fail,feed_points_no_grid,has no net VDD,$(SELFTEST_MAKE) feed-points FEED_DB=$(SELFTEST_FLOORPLAN) FEED_TOML=$(SELFTEST_OUT)/feed_points.toml)
	$(call must_fail,density_missing,^FAIL: .* does not exist,$(SELFTEST_MAKE) density DENSITY_GDS=$(SELFTEST_OUT)/missing.gds)
	$(call must_fail,spacing_no_rule,has a non-default rule,$(SELFTEST_MAKE) trunk-spacing SPACING_DB=$(SELFTEST_PLACED))
	WIRING_BASE_DB=$(abspath $(WIRING_BASE_DB)) SELFTEST_DB=$(abspath $(SELFTEST_OUT))/wiring_cut.odb \
	  $(LAYOUT_OPENROAD) $(LAYOUT_CHECKS)/selftest_wiring.tcl > $(SELFTEST_OUT)/wiring_cut_build.log 2>&1
	$(call must_fail,wiring_cut,^FAIL: 1 clock nets differ,$(SELFTEST_MAKE) check-clock-wiring WIRING_DB=$(SELFTEST_OUT)/wiring_cut.odb)
	@echo "PASS: every layout check failed on its bad input"

# A figure, not a check: cell outputs over 0.8, 1.0 and 1.5 ns of transition
# at the slow corner, on a sign-off run's netlist and extracted parasitics
SLEW_RUN ?= build/signoff/yarra_xip
SLEW_NAME = slew_figures_$(notdir $(SLEW_RUN))

.PHONY: slew-figures
slew-figures:
	@mkdir -p $(LAYOUT_OUT)/$(SLEW_NAME)
	@SLEW_NETLIST=$(SLEW_RUN)/layout/final.v SLEW_SPEF=$(SLEW_RUN)/parasitics/slow_1p08V_125C.spef \
	  FLOW_SDC=$(LAYOUT_ROOT)/flow/sdc/yarra_xip.sdc SLEW_TSV=$(LAYOUT_OUT)/$(SLEW_NAME).tsv \
	  SLEW_REPORTS=$(LAYOUT_OUT)/$(SLEW_NAME) sta -no_init -exit $(LAYOUT_CHECKS)/slew_figures.tcl \
	  > $(LAYOUT_OUT)/$(SLEW_NAME).log 2>&1; status=$$?; grep -E '^over|Error' $(LAYOUT_OUT)/$(SLEW_NAME).log; exit $$status

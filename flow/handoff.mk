# Hand-off views of the routed design for the chip's integration

HANDOFF_TOP := yarra_xip
HANDOFF_OUT := build/handoff
HANDOFF_SCRIPTS := flow/handoff
HANDOFF_THREADS := 2
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift

# Revisions
HANDOFF_BASE_ODB ?= build/yarra_xip/6_final.odb
HANDOFF_BASE_GDS ?= build/yarra_xip/6_final.gds
HANDOFF_BASE_DIR ?= $(HANDOFF_OUT)/base
HANDOFF_ECO_ODB ?= build/eco/yarra_xip/6_eco.odb
HANDOFF_ECO_GDS ?= build/eco/yarra_xip/6_eco.gds
HANDOFF_ECO_DIR ?= $(HANDOFF_OUT)/eco

HANDOFF_SRAM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
HANDOFF_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 SRAM_KIT=$(HANDOFF_SRAM_KIT) \
  FLOW_SDC=flow/sdc/yarra_xip.sdc SCAN_EN_FREE=0 HANDOFF_TOP=$(HANDOFF_TOP) \
  HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR)
HANDOFF_OPENROAD = openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)

.PHONY: handoff handoff-check handoff-base handoff-eco handoff-check-base handoff-check-eco \
  handoff-selftest handoff-revision handoff-revision-check handoff-inputs

handoff: handoff-base handoff-eco

handoff-check: handoff-check-base handoff-check-eco

# Each revision runs in a make of its own, with its database and folder
handoff-base handoff-check-base: HANDOFF_ARGS = HANDOFF_REVISION=base HANDOFF_DB=$(HANDOFF_BASE_ODB) \
  HANDOFF_GDS=$(HANDOFF_BASE_GDS) HANDOFF_DIR=$(HANDOFF_BASE_DIR)
handoff-eco handoff-check-eco: HANDOFF_ARGS = HANDOFF_REVISION=eco HANDOFF_DB=$(HANDOFF_ECO_ODB) \
  HANDOFF_GDS=$(HANDOFF_ECO_GDS) HANDOFF_DIR=$(HANDOFF_ECO_DIR)

handoff-base handoff-eco:
	@$(MAKE) --no-print-directory handoff-revision $(HANDOFF_ARGS)

handoff-check-base handoff-check-eco:
	@$(MAKE) --no-print-directory handoff-revision-check $(HANDOFF_ARGS)

# The read-back of the base views must fail once the slow timing model is
# cut in half, and again once one LEF pin loses its gate area and the next
# one's grows by 1 um2. The other views are links to the base ones.
HANDOFF_SELFTEST := $(HANDOFF_OUT)/selftest
HANDOFF_CUT := $(HANDOFF_TOP)_slow_1p08V_125C.lib
HANDOFF_SELFTEST_ANTENNA := $(HANDOFF_OUT)/selftest_antenna

handoff-selftest:
	@rm -rf $(HANDOFF_SELFTEST)
	@mkdir -p $(HANDOFF_SELFTEST)
	@for file in $(HANDOFF_BASE_DIR)/$(HANDOFF_TOP)*; do ln -s $(abspath $(HANDOFF_BASE_DIR))/$$(basename $$file) $(HANDOFF_SELFTEST)/; done
	@cp -r $(HANDOFF_BASE_DIR)/logs $(HANDOFF_SELFTEST)/
	@rm $(HANDOFF_SELFTEST)/$(HANDOFF_CUT)
	@head -c $$(( $$(stat -c %s $(HANDOFF_BASE_DIR)/$(HANDOFF_CUT)) / 2 )) $(HANDOFF_BASE_DIR)/$(HANDOFF_CUT) \
	  > $(HANDOFF_SELFTEST)/$(HANDOFF_CUT)
	@if $(MAKE) --no-print-directory handoff-check-base HANDOFF_BASE_DIR=$(HANDOFF_SELFTEST) \
	    > $(HANDOFF_SELFTEST)/selftest.log 2>&1; then \
	  echo "handoff-selftest: the read-back passed a cut timing model"; exit 1; \
	fi
	@grep -E '^$(HANDOFF_CUT) .*NOT READ' $(HANDOFF_SELFTEST)/readback.txt
	@grep -E '^  fail: .*$(HANDOFF_CUT)' $(HANDOFF_SELFTEST)/readback.txt
	@tail -1 $(HANDOFF_SELFTEST)/readback.txt
	@echo "handoff-selftest: the cut timing model was caught"

	@rm -rf $(HANDOFF_SELFTEST_ANTENNA)
	@mkdir -p $(HANDOFF_SELFTEST_ANTENNA)
	@for file in $(HANDOFF_BASE_DIR)/$(HANDOFF_TOP)*; do ln -s $(abspath $(HANDOFF_BASE_DIR))/$$(basename $$file) $(HANDOFF_SELFTEST_ANTENNA)/; done
	@cp -r $(HANDOFF_BASE_DIR)/logs $(HANDOFF_SELFTEST_ANTENNA)/
	@rm $(HANDOFF_SELFTEST_ANTENNA)/$(HANDOFF_TOP).lef
	@awk '$$1 == "ANTENNAGATEAREA" && $$2 > 0 && ++count <= 2 { if (count == 1) next; $$2 += 1 } { print }' \
	  $(HANDOFF_BASE_DIR)/$(HANDOFF_TOP).lef > $(HANDOFF_SELFTEST_ANTENNA)/$(HANDOFF_TOP).lef
	@diff $(HANDOFF_BASE_DIR)/$(HANDOFF_TOP).lef $(HANDOFF_SELFTEST_ANTENNA)/$(HANDOFF_TOP).lef || true
	@if $(MAKE) --no-print-directory handoff-check-base HANDOFF_BASE_DIR=$(HANDOFF_SELFTEST_ANTENNA) \
	    > $(HANDOFF_SELFTEST_ANTENNA)/selftest.log 2>&1; then \
	  echo "handoff-selftest: the read-back passed a LEF with wrong antenna figures"; exit 1; \
	fi
	@grep -E '^  fail: antenna figures of 2 signal pins differ.* has no ANTENNAGATEAREA' $(HANDOFF_SELFTEST_ANTENNA)/readback.txt
	@grep -E '^  fail: antenna figures of 2 signal pins differ.* ANTENNAGATEAREA [0-9.]+ in the LEF' $(HANDOFF_SELFTEST_ANTENNA)/readback.txt > /dev/null
	@tail -1 $(HANDOFF_SELFTEST_ANTENNA)/readback.txt
	@echo "handoff-selftest: the wrong antenna figures were caught"

ifdef HANDOFF_REVISION

# Sessions run one after another, each on HANDOFF_THREADS cores
.NOTPARALLEL:

HANDOFF_VIEW = $(HANDOFF_DIR)/$(HANDOFF_TOP)
HANDOFF_SPEFS = $(HANDOFF_CORNERS:%=$(HANDOFF_VIEW)_%.spef)
HANDOFF_VIEWS = $(HANDOFF_VIEW).gds $(HANDOFF_VIEW).v $(HANDOFF_VIEW).pg.v $(HANDOFF_VIEW).lef $(HANDOFF_SPEFS) \
  $(HANDOFF_MODES:%=$(HANDOFF_VIEW).%.sdc) $(HANDOFF_CORNERS:%=$(HANDOFF_VIEW)_%.lib)
HANDOFF_KIT = $(HANDOFF_SCRIPTS)/kit.tcl

# $(call handoff_session,LOG,SCRIPT,SETTINGS): errors reach only the console, so both streams go to the log
handoff_session = mkdir -p $(HANDOFF_DIR)/logs $(HANDOFF_DIR)/work && \
  $(HANDOFF_ENV) $(3) $(HANDOFF_OPENROAD) $(2) > $(HANDOFF_DIR)/logs/$(1).log 2>&1 || \
  { grep -E '^(Error|\[ERROR)' $(HANDOFF_DIR)/logs/$(1).log | head -20; echo "see $(HANDOFF_DIR)/logs/$(1).log"; false; }

handoff-revision: handoff-inputs $(HANDOFF_VIEWS)
	@$(MAKE) --no-print-directory handoff-revision-check

# A revision whose layout isn't built stops here
handoff-inputs:
	@for file in $(HANDOFF_DB) $(HANDOFF_GDS); do \
	  test -f $$file || { echo "handoff-$(HANDOFF_REVISION): $$file is missing, so this revision can't be handed off"; exit 1; }; \
	done

$(HANDOFF_VIEW).gds: $(HANDOFF_GDS)
	@echo "handoff-$(HANDOFF_REVISION): $(notdir $@)"
	@mkdir -p $(HANDOFF_DIR)
	@cp $< $@

$(HANDOFF_VIEW).v $(HANDOFF_VIEW).pg.v $(HANDOFF_VIEW).lef &: $(HANDOFF_DB) $(HANDOFF_SCRIPTS)/views.tcl $(HANDOFF_KIT)
	@echo "handoff-$(HANDOFF_REVISION): $(HANDOFF_TOP).v, $(HANDOFF_TOP).pg.v, $(HANDOFF_TOP).lef"
	@$(call handoff_session,views,$(HANDOFF_SCRIPTS)/views.tcl)

$(HANDOFF_VIEW)_%.spef: $(HANDOFF_DB) $(HANDOFF_SCRIPTS)/spef.tcl $(HANDOFF_KIT)
	@echo "handoff-$(HANDOFF_REVISION): $(notdir $@)"
	@$(call handoff_session,spef_$*,$(HANDOFF_SCRIPTS)/spef.tcl,HANDOFF_CORNER=$* HANDOFF_SPEF=$@)

$(HANDOFF_VIEW).%.sdc: $(HANDOFF_DB) $(HANDOFF_SPEFS) flow/sdc/yarra_xip.sdc $(HANDOFF_SCRIPTS)/sdc.tcl $(HANDOFF_KIT)
	@echo "handoff-$(HANDOFF_REVISION): $(notdir $@)"
	@$(call handoff_session,sdc_$*,$(HANDOFF_SCRIPTS)/sdc.tcl,MODE=$*)

# One session a corner
$(HANDOFF_VIEW)_%.lib: $(HANDOFF_DB) $(HANDOFF_VIEW)_%.spef $(HANDOFF_VIEW).func.sdc $(HANDOFF_SCRIPTS)/model.tcl $(HANDOFF_KIT)
	@echo "handoff-$(HANDOFF_REVISION): $(notdir $@)"
	@$(call handoff_session,model_$*,$(HANDOFF_SCRIPTS)/model.tcl,HANDOFF_CORNER=$*)

# Read-back
# Every session runs and keeps its log and exit status, and readback.py
# then judges them all.
# $(call handoff_check,NAME,COMMAND,SETTINGS)
handoff_check = $(HANDOFF_ENV) $(3) $(2) > $(HANDOFF_DIR)/check/$(1).log 2>&1; \
  echo $$? > $(HANDOFF_DIR)/check/$(1).status

handoff-revision-check: handoff-inputs
	@rm -rf $(HANDOFF_DIR)/check
	@mkdir -p $(HANDOFF_DIR)/check
	@echo "handoff-$(HANDOFF_REVISION): reading back the views in $(HANDOFF_DIR)"
	@$(call handoff_check,netlist_func,$(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/check_netlist.tcl,MODE=func)
	@$(call handoff_check,netlist_shift,$(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/check_netlist.tcl,MODE=shift)
	@$(call handoff_check,pg,yosys -q -c $(HANDOFF_SCRIPTS)/check_pg.tcl)
	@$(call handoff_check,abstract,$(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/check_abstract.tcl)
	@$(call handoff_check,gds,$(or $(PYTHON_EXE),python3) $(HANDOFF_SCRIPTS)/check_gds.py \
	  $(HANDOFF_VIEW).gds $(HANDOFF_VIEW).lef $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map \
	  $(HANDOFF_DIR)/check/gds.txt)
	@python3 -B $(HANDOFF_SCRIPTS)/readback.py $(HANDOFF_DIR) --revision $(HANDOFF_REVISION) \
	  --database $(HANDOFF_DB) --gds $(HANDOFF_GDS) --top $(HANDOFF_TOP) --sram-kit $(HANDOFF_SRAM_KIT) \
	  > $(HANDOFF_DIR)/check/readback.log || { cat $(HANDOFF_DIR)/check/readback.log; false; }
	@tail -1 $(HANDOFF_DIR)/readback.txt

endif

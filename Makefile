# Yarra-XIP block implementation

SIGNOFF_CONFIG := signoff/yarra_xip.toml
ECO_CONFIG := signoff/yarra_xip_eco.toml
THREADS ?= 8
# --record writes the whole runs' figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

.PHONY: all ci ci-function ci-layout ci-early test-model signoff own-checks picture stage-hashes

all: signoff

-include flow/flow.mk
-include tb/tb.mk
-include model/model.mk
-include checks/*.mk
-include flow/handoff.mk
-include eco/*.mk

# Checks that run on every landing
# The function checks and the flow to placement share nothing, so the flow
# runs beside them with its output in a log that is shown at the end.
CI_LOG := build/ci

ci:
	@mkdir -p $(CI_LOG)
	status=0; \
	$(MAKE) --no-print-directory ci-layout > $(CI_LOG)/layout.log 2>&1 & layout=$$!; \
	$(MAKE) --no-print-directory ci-function || status=1; \
	wait $$layout || { echo "ci-layout failed"; status=1; }; \
	cat $(CI_LOG)/layout.log; \
	exit $$status

ci-function: test-model
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function -j $(THREADS)
	$(MAKE) eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/ci_eco -j $(THREADS)
	$(MAKE) mutant-proof mutant-proof-selftest

ci-layout:
	$(MAKE) place
	$(MAKE) -j 3 -O check_place check_floorplan ci-early

ci-early:
	signoff run $(SIGNOFF_CONFIG) --early build/yarra_xip/3_place.odb --out build/signoff/ci_early

test-model:
	python3 -m pytest -q model

# Whole sign-off from a clean checkout: the base revision, its sign-off and
# own checks, then the ECO revision on the base's routed database, its
# sign-off and its gate-level checks; any failure fails the target.
# The ECO layout needs only the base's final database, so it is built on its
# own cores while the base is signed off, with its output in a log.
ECO_GDS_LOG := build/eco/make_eco_gds.log

signoff: gds
	status=0; \
	mkdir -p $(dir $(ECO_GDS_LOG)); \
	$(MAKE) eco-gds > $(ECO_GDS_LOG) 2>&1 & eco_layout=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) own-checks || status=1; \
	wait $$eco_layout || { tail -20 $(ECO_GDS_LOG); echo "eco-gds failed, see $(ECO_GDS_LOG)"; status=1; }; \
	signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) eco-gate-checks || status=1; \
	$(MAKE) --no-print-directory stage-hashes; \
	exit $$status

# Input hash of every stage of both revisions, to find where two builds part
STAGE_HASHES := build/stage_hashes.tsv

stage-hashes:
	@{ printf 'revision\tstage\tinput_sha256\n'; \
	  for revision in base:build/yarra_xip eco:build/eco/yarra_xip; do \
	    for file in $${revision#*:}/*.sha256; do \
	      if [ -f $$file ]; then printf '%s\t%s\t%s\n' $${revision%%:*} $$(basename $$file .sha256) $$(cat $$file); fi; \
	    done; \
	  done; \
	} > $(STAGE_HASHES)
	@awk -F'\t' '{print $$1, $$2, substr($$3, 1, 16)}' $(STAGE_HASHES)

# The project's own checks of the netlist and layout, with the sign-off's
# extracted parasitics for the clock figures once a whole run has made them
SIGNOFF_SPEF := build/signoff/yarra_xip/parasitics
OWN_SPEF = $(if $(wildcard $(SIGNOFF_SPEF)/slow_1p08V_125C.spef),\
  FIGURES_SPEF_SLOW=$(SIGNOFF_SPEF)/slow_1p08V_125C.spef FIGURES_SPEF_FAST=$(SIGNOFF_SPEF)/fast_1p32V_m40C.spef)

own-checks:
	status=0; \
	for check in scan-shift xstate check-topmetal2 check-leaves clock-figures; do \
	  $(MAKE) $$check $(OWN_SPEF) || { echo "own check $$check failed"; status=1; }; \
	done; \
	exit $$status

# Layout picture of the final design, cells coloured by unit (doc/layout.png)
picture: final
	PICTURE_DB=$(abspath build/yarra_xip/6_final.odb) PICTURE_CELLS=$(abspath build/yarra_xip/picture_cells.tsv) \
	  openroad -no_init -no_splash -exit -threads 4 flow/picture/unit_map.tcl > build/yarra_xip/logs/picture.log 2>&1
	python3 flow/picture/layout_picture.py build/yarra_xip/picture_cells.tsv doc/layout.png

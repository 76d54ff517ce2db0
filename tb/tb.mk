# Top-level testbench on Verilator: `make bench` builds and runs every run, `make bench-NAME` runs +test=NAME

TB_BUILD := build/tb
TB_SIM := $(TB_BUILD)/obj/Vyarra_xip_tb
TB_DESIGN := design.json

TB_RTL := $(shell jq -r '.files[]' $(TB_DESIGN))
TB_FILES := $(shell jq -r '.bench.files[]' $(TB_DESIGN))
TB_PERIOD := $(shell jq -r '.clocks[0].period_ns' $(TB_DESIGN))

# Kit models: SRAM macros in their functional view, and our own clock-gate model
TB_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TB_MODELS := $(TB_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
             $(TB_SRAM)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
             $(TB_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             tb/models/sg13g2_slgcp_1.v

.PHONY: bench bench-build

bench-build: $(TB_SIM)

$(TB_SIM): $(TB_RTL) $(TB_FILES) tb/models/sg13g2_slgcp_1.v $(TB_DESIGN)
	mkdir -p $(TB_BUILD)/logs
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
	  --timescale 1ns/1ps +define+FUNCTIONAL --top-module yarra_xip_tb -Mdir $(TB_BUILD)/obj \
	  $(TB_MODELS) $(TB_RTL) $(TB_FILES) > $(TB_BUILD)/logs/build.log 2>&1 \
	  || { grep -E '%Error' $(TB_BUILD)/logs/build.log; exit 1; }

# Each run logs to build/tb/logs/NAME.log and passes only if its last verdict is BENCH PASS
define tb_run
	@jq -r '.bench.plusargs[] | select(test("test=$(1)( |$$)"))' $(TB_DESIGN) | { \
	  failed=0; count=0; total_start=$$(date +%s.%N); \
	  while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | sed -E 's/^\+//; s/ \+/,/g'); \
	    log=$(TB_BUILD)/logs/$$name.log; \
	    start=$$(date +%s.%N); \
	    $(TB_SIM) $$plusargs +period_ns=$(TB_PERIOD) > $$log 2>&1; \
	    seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1); \
	    [ -n "$$verdict" ] || verdict="no verdict"; \
	    printf '%-22s %-12s %6.2f s  %s\n' "$$name" "$$verdict" "$$seconds" \
	      "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	    [ "$$verdict" = "BENCH PASS" ] || { failed=1; grep -m 5 '^ERROR' $$log; }; \
	    count=$$((count + 1)); \
	  done; \
	  [ $$count -gt 0 ] || { echo "no run matches $(1)"; exit 1; }; \
	  printf 'all runs %.2f s\n' "$$(awk "BEGIN { print $$(date +%s.%N) - $$total_start }")"; \
	  exit $$failed; }
endef

bench: $(TB_SIM)
	$(call tb_run,[^ ]+)

bench-%: $(TB_SIM)
	$(call tb_run,$*)

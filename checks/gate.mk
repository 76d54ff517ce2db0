# Gate-level checks on the implemented netlist: scan shift and four-state reset

GATE_NETLIST ?= build/yarra_xip/6_final.v
GATE_WORK := build/checks
GATE_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
GATE_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
GATE_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# The kit's flops change Q in the same time step as their clock, so in a zero-delay
# netlist a flop on a deeper clock-tree branch takes its neighbour's new value. A copy
# of the models with 10 ps on every flop output avoids that race.
GATE_FLOP_MODELS := $(GATE_WORK)/cells/sg13g2_stdcell.v
GATE_MODELS := $(GATE_FLOP_MODELS) $(GATE_CELLS)/sg13g2_udp.v \
  $(GATE_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(GATE_SRAM)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  $(GATE_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: scan-shift scan-shift-selftest xstate xstate-selftest

$(GATE_FLOP_MODELS): $(GATE_CELLS)/sg13g2_stdcell.v
	mkdir -p $(dir $@)
	sed -E '/ihp_dff_/,/^endmodule/ s/^(\s*)buf \((Q|Q_N), /\1buf #0.01 (\2, /' $< > $@.$$$$ && \
	  test $$(grep -c 'buf #0.01 (Q,' $@.$$$$) -ge 8 && \
	  mv $@.$$$$ $@

# Scan shift
SCAN_SHIFT = python3 -B checks/scan/scan_shift.py --liberty $(GATE_LIBERTY) --models $(GATE_MODELS)

scan-shift: $(GATE_FLOP_MODELS)
	mkdir -p $(GATE_WORK)/scan
	$(SCAN_SHIFT) --work $(GATE_WORK)/scan $(GATE_NETLIST) 2>&1 | tee $(GATE_WORK)/scan/scan_shift.log
	tail -1 $(GATE_WORK)/scan/scan_shift.log | grep -qx 'SCAN SHIFT PASS'

# Three bad netlists that must fail on chain 3 itself, whatever else the netlist has.
# The trace alone must catch an SCD pin moved to its predecessor's scan data (a
# fork) and a flop moved to clk_apb (mixed clocks). The shift must catch a flop
# held in reset, which leaves the trace clean.
SCAN_SELFTEST = $(GATE_WORK)/scan_selftest

scan-shift-selftest: $(GATE_FLOP_MODELS)
	mkdir -p $(SCAN_SELFTEST)
	for fault in skip clock reset; do \
	  log=$(SCAN_SELFTEST)/$$fault.log; \
	  python3 -B checks/scan/break_chain.py --fault $$fault --liberty $(GATE_LIBERTY) $(GATE_NETLIST) \
	    $(SCAN_SELFTEST)/$$fault.v || exit 1; \
	  case $$fault in \
	    reset) depth=;; \
	    *) depth=--trace-only;; \
	  esac; \
	  $(SCAN_SHIFT) $$depth --work $(SCAN_SELFTEST)/$$fault $(SCAN_SELFTEST)/$$fault.v > $$log 2>&1; \
	  status=$$?; \
	  grep -E '^error: chain 3 |^ +3 ' $$log; \
	  tail -1 $$log; \
	  case $$fault in \
	    skip) grep -q '^error: chain 3 forks' $$log; seen=$$?;; \
	    clock) grep -q '^error: chain 3 mixes clocks' $$log; seen=$$?;; \
	    reset) awk '$$1 == 3 && $$5 > 0 { found = 1 } END { exit !found }' $$log; seen=$$?;; \
	  esac; \
	  if [ $$status -eq 0 ] || [ $$seen -ne 0 ] || [ "$$(tail -1 $$log)" != "SCAN SHIFT FAIL" ]; then \
	    echo "scan-shift-selftest: the $$fault fault was not caught"; exit 1; \
	  fi; \
	done
	@echo "scan-shift-selftest: all three faults caught"

# Four-state reset
XSTATE = sh checks/xstate/xstate.sh

xstate: $(GATE_FLOP_MODELS)
	mkdir -p $(GATE_WORK)/xstate
	$(XSTATE) $(GATE_NETLIST) $(GATE_WORK)/xstate $(GATE_MODELS) 2>&1 | tee $(GATE_WORK)/xstate/xstate.log
	tail -1 $(GATE_WORK)/xstate/xstate.log | grep -qx 'XSTATE PASS'

# A bad netlist whose apb_pready flop takes X on its reset pin must fail on apb_pready
XSTATE_SELFTEST = $(GATE_WORK)/xstate_selftest

xstate-selftest: $(GATE_FLOP_MODELS)
	mkdir -p $(XSTATE_SELFTEST)
	python3 -B checks/xstate/break_reset.py --liberty $(GATE_LIBERTY) --port apb_pready $(GATE_NETLIST) \
	  $(XSTATE_SELFTEST)/reset_x.v
	$(XSTATE) $(XSTATE_SELFTEST)/reset_x.v $(XSTATE_SELFTEST) $(GATE_MODELS) > $(XSTATE_SELFTEST)/xstate.log 2>&1; \
	status=$$?; \
	grep -E 'apb_pready|^XSTATE' $(XSTATE_SELFTEST)/xstate.log; \
	if [ $$status -eq 0 ] || [ "$$(grep -c 'apb_pready *= x' $(XSTATE_SELFTEST)/xstate.log)" -ne 2 ] || \
	   [ "$$(tail -1 $(XSTATE_SELFTEST)/xstate.log)" != "XSTATE FAIL" ]; then \
	  echo "xstate-selftest: the bad netlist was not caught"; exit 1; \
	fi
	@echo "xstate-selftest: the bad netlist was caught"

# OWN CHECKS
# None of these rules depends on a flow output, so none of them starts a flow
# stage. A missing netlist or chain file fails the check instead.
CHECK_DIR ?= build/checks
SCAN_NETLIST ?= $(lastword $(wildcard $(BUILD)/4_cts.v $(BUILD)/5_route.v $(BUILD)/6_final.v))
SCAN_CHAINS ?=
KIT_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: four-state four-state-bad scan-shift scan-shift-bad bench-bad

four-state:
	SIM="$(SIM)" FOUR_STATE_DIR=$(CHECK_DIR)/four_state scripts/four_state.sh $(RTL_FILES)

four-state-bad:
	SIM="$(SIM)" FOUR_STATE_BAD_DIR=$(CHECK_DIR)/four_state_bad tests/cases/four_state_bad/run.sh $(RTL_FILES)

# Broken copies of the RTL, each of which one bench run must fail. The
# simulator reads the packages in order of use, the common package first.
BENCH_RTL = rtl/common/ptw_pkg.sv $(filter-out rtl/common/ptw_pkg.sv,$(RTL_FILES))
bench-bad:
	BENCH_BAD_DIR=$(CHECK_DIR)/bench_bad tests/cases/bench_bad/run.sh $(BENCH_RTL)

scan-shift:
	SIM_GATES="$(SIM_GATES)" KIT_CELL_MODELS=$(KIT_CELL_MODELS) scripts/scan_shift.py $(SCAN_NETLIST) \
	  $(if $(SCAN_CHAINS),--chains $(SCAN_CHAINS)) --work $(CHECK_DIR)/scan_shift

scan-shift-bad:
	SIM_GATES="$(SIM_GATES)" KIT_CELL_MODELS=$(KIT_CELL_MODELS) tests/cases/scan_shift_bad/run.py $(SCAN_NETLIST) \
	  $(if $(SCAN_CHAINS),--chains $(SCAN_CHAINS)) --work $(CHECK_DIR)/scan_shift_bad

# The flow's landing gates, each failing on a bad count that signoff/pending
# does not list by the gate's own key.
.PHONY: gates-bad
gates-bad:
	tclsh tests/cases/gates_bad/run.tcl $(CHECK_DIR)/gates_bad

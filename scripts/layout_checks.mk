# LAYOUT CHECKS
# LAYOUT_DEF is the layout checked, by default the last stage written.
# START_DEF gives the starting utilization. LAYOUT_SPEF is the routed
# block's extraction, on which the clock report reads its arrivals.
LAYOUT_DEF ?= $(LAST_DEF)
START_DEF ?= $(BUILD)/2_floorplan.def
LAYOUT_SPEF ?= $(BUILD)/6_final.spef
CLOCK_CORNERS ?= slow fast
LAYOUT_BAD ?= $(BUILD)/layout_bad

.PHONY: check-vt check-utilization check-tracks clock-report hold-report hold-report-bad layout-checks-bad

check-vt:
	CHECK_DEF=$(LAYOUT_DEF) $(OPENROAD) scripts/check_vt_mix.tcl

# The final figure is reported even when the starting one fails.
check-utilization:
	CHECK_DEF=$(START_DEF) $(OPENROAD) scripts/check_utilization.tcl; start=$$?; \
	if [ "$(LAYOUT_DEF)" != "$(START_DEF)" ]; then CHECK_DEF=$(LAYOUT_DEF) $(OPENROAD) scripts/check_utilization.tcl || exit 1; fi; \
	exit $$start

check-tracks:
	CHECK_DEF=$(LAYOUT_DEF) $(OPENROAD) scripts/check_reserved_tracks.tcl

# One corner a session, and both run before the verdict.
clock-report:
	@failed=""; for corner in $(CLOCK_CORNERS); do \
	  CHECK_DEF=$(LAYOUT_DEF) CHECK_SPEF=$(LAYOUT_SPEF) CORNER=$$corner $(OPENROAD) scripts/clock_report.tcl \
	    || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "clock report failed at:$$failed"; exit 1; fi

# The layout databases are the router's own, so this report runs there.
HOLD_ODB ?= $(BUILD)/6_final.odb
hold-report:
	CHECK_ODB=$(HOLD_ODB) $(PNR_ENV) $(PNR_COMMAND) scripts/hold_report.tcl

# With a limit of 100 the same block must fail on its count.
hold-report-bad:
	@mkdir -p $(LAYOUT_BAD)
	@if HOLD_LIMIT=100 CHECK_ODB=$(HOLD_ODB) $(PNR_ENV) $(PNR_COMMAND) scripts/hold_report.tcl \
	    > $(LAYOUT_BAD)/hold.check.log 2>&1; then echo "hold_report passed a limit of 100"; exit 1; fi
	@grep -E "^FAIL hold_cells: [0-9]+ in .*, limit 100$$" $(LAYOUT_BAD)/hold.check.log \
	  || { echo "hold_report did not fail the limit case on its count"; tail -5 $(LAYOUT_BAD)/hold.check.log; exit 1; }
	@echo "hold_report failed the limit case, as it must"

# BAD CASES
# $(call layout_bad,case,source DEF,check script,failures expected)
# Each case must fail its check on exactly the fault planted in it.
define layout_bad
	CASE=$(1) CASE_DEF=$(2) CASE_OUT=$(LAYOUT_BAD)/$(1).def $(OPENROAD) tests/cases/layout_bad/make_cases.tcl \
	  > $(LAYOUT_BAD)/$(1).case.log 2>&1 || { tail -5 $(LAYOUT_BAD)/$(1).case.log; exit 1; }
	@if CHECK_DEF=$(LAYOUT_BAD)/$(1).def CHECK_SPEF=$(LAYOUT_SPEF) CORNER=slow $(OPENROAD) scripts/$(3).tcl \
	    > $(LAYOUT_BAD)/$(1).check.log 2>&1; then \
	  echo "$(3) passed the $(1) case"; exit 1; fi
	@for failure in $(4); do \
	  grep -E "^FAIL $$failure" $(LAYOUT_BAD)/$(1).check.log \
	    || { echo "$(3) did not fail the $(1) case on $$failure"; tail -5 $(LAYOUT_BAD)/$(1).check.log; exit 1; }; \
	done
	@echo "$(3) failed the $(1) case, as it must"
endef

layout-checks-bad:
	@mkdir -p $(LAYOUT_BAD)
	$(call layout_bad,slvt,$(LAYOUT_DEF),check_vt_mix,slvt_share)
	$(call layout_bad,tracks,$(LAYOUT_DEF),check_reserved_tracks,reserved_tracks:.[1-9] power_only_above:.[1-9])
	$(call layout_bad,outline,$(START_DEF),check_utilization,aspect_ratio starting_utilization)
	$(call layout_bad,clock,$(LAYOUT_DEF),clock_report,report:.ring_clk.reaches.no.register)

# FUNCTIONAL MARGINS
# Setup at the slow corner and hold at the fast one, each in a session of its
# own, on the final layout and the extraction that the views step writes from
# it. Like the other checks this starts no flow stage, and a missing file
# fails the report.
MARGIN_DEF ?= $(BUILD)/6_final.def
MARGIN_SPEF ?= $(BUILD)/views/ptw.spef
MARGIN_DIR ?= build/margin
MARGIN_TIMEOUT ?= 900
MARGIN_CORNERS = slow fast

# $(call margin_run,corner,log,environment)
# A corner passes only when its session ends normally and says so.
define margin_run
	LAYOUT_DEF=$(MARGIN_DEF) LAYOUT_SPEF=$(MARGIN_SPEF) $(3) CORNER=$(1) MARGIN_DIR=$(dir $(2)) \
	  timeout $(MARGIN_TIMEOUT) env $(OPENROAD) scripts/margin_report.tcl > $(2) 2>&1; status=$$?; \
	if grep -q '^Functional-mode\|^FAIL' $(2); then sed -n '/^FAIL read/p; /^Functional-mode/,$$p' $(2); \
	else tail -20 $(2); fi; \
	if [ $$status -ne 0 ] || ! grep -q "^margin_report: $(1) " $(2); then \
	  echo "margin report failed at the $(1) corner (exit $$status), log $(2)"; false; fi
endef

.PHONY: margin-report margin-report-bad

margin-report:
	@mkdir -p $(MARGIN_DIR)
	@failed=""; for corner in $(MARGIN_CORNERS); do \
	  { $(call margin_run,$$corner,$(MARGIN_DIR)/$$corner.log); } || failed="$$failed $$corner"; echo; \
	done; \
	if [ -n "$$failed" ]; then echo "margin report failed at:$$failed"; exit 1; fi

# BAD CASES
# The lookup outputs get a budget of 800 ps in place of 450 ps, which only
# the group of output ports must fail, and a missing extraction must stop
# the report before it times anything.
MARGIN_BAD = $(MARGIN_DIR)/bad
margin-report-bad:
	@mkdir -p $(MARGIN_BAD)
	sed 's/-max 450 \(\[get_ports {lk\*_req_ready\)/-max 800 \1/' $(SDC_FUNC) > $(MARGIN_BAD)/ptw_func.sdc
	@if cmp -s $(SDC_FUNC) $(MARGIN_BAD)/ptw_func.sdc; then echo "the output budget fault was not planted"; exit 1; fi
	@if { $(call margin_run,slow,$(MARGIN_BAD)/slow.log,MARGIN_SDC=$(MARGIN_BAD)/ptw_func.sdc); }; then \
	  echo "margin_report passed the output budget case"; exit 1; fi
	@test "$$(grep -c '^FAIL' $(MARGIN_BAD)/slow.log)" = 1 && grep -q '^FAIL slack: registers to output ports' $(MARGIN_BAD)/slow.log \
	  || { echo "margin_report did not fail the output budget case on the output ports alone"; exit 1; }
	@if { $(call margin_run,fast,$(MARGIN_BAD)/fast.log,LAYOUT_SPEF=$(MARGIN_BAD)/missing.spef); }; then \
	  echo "margin_report passed the missing extraction case"; exit 1; fi
	@grep -q '^FAIL read: LAYOUT_SPEF' $(MARGIN_BAD)/fast.log \
	  || { echo "margin_report did not fail the missing extraction case on reading"; exit 1; }
	@echo "margin_report failed both bad cases, as it must"

# HAND-OFF CHECKS
# The views are those that make views wrote from the final database. The
# flat figures come from the sign-off run: its layout and extraction, timed
# again here one corner a session, and its timing tables of the functional
# mode, one folder per corner.
HANDOFF_DB ?= $(BUILD)/6_final.odb
HANDOFF_VIEWS ?= $(BUILD)/views
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_PINS := handoff/ptw_pins.csv
SIGNOFF_RESULTS ?= build/signoff/ptw
FLAT_TIMING ?= $(SIGNOFF_RESULTS)/timing/func
STA = sta -no_splash -exit
MODEL_CORNERS = slow:SS typical:TT fast:FF

.PHONY: pin-order check-pins check-pins-bad check-lef check-lef-bad flat-ports check-model check-model-bad \
        trial-route trial-route-bad handoff-checks

# $(call handoff_bad,check name,command,failures expected)
# A bad case must fail its check on each of the faults planted in it.
define handoff_bad
	@if $(2) > $(HANDOFF_DIR)/bad/$(1).log 2>&1; then echo "$(1) passed its bad case"; exit 1; fi
	@for failure in $(3); do \
	  grep -E "^FAIL $$failure" $(HANDOFF_DIR)/bad/$(1).log \
	    || { echo "$(1) did not fail its bad case on $$failure"; tail -5 $(HANDOFF_DIR)/bad/$(1).log; exit 1; }; \
	done
	@echo "$(1) failed its bad case, as it must"
endef

# PIN ORDER
pin-order:
	@mkdir -p $(dir $(HANDOFF_PINS))
	PINS_DB=$(HANDOFF_DB) PINS_OUT=$(HANDOFF_PINS) $(PNR) scripts/handoff_pins.tcl

# The committed order must be the one that the database gives.
check-pins:
	@mkdir -p $(HANDOFF_DIR)
	PINS_DB=$(HANDOFF_DB) PINS_OUT=$(HANDOFF_DIR)/ptw_pins.csv $(PNR) scripts/handoff_pins.tcl > $(HANDOFF_DIR)/pins.log 2>&1 \
	  || { tail -5 $(HANDOFF_DIR)/pins.log; exit 1; }
	@diff -q $(HANDOFF_PINS) $(HANDOFF_DIR)/ptw_pins.csv \
	  || { echo "FAIL committed: $(HANDOFF_PINS) is not the order of $(HANDOFF_DB); run make pin-order"; exit 1; }
	scripts/handoff_check_pins.py $(HANDOFF_PINS)

check-pins-bad:
	@mkdir -p $(HANDOFF_DIR)/bad
	tests/cases/handoff_pins_bad/make_case.py $(HANDOFF_PINS) $(HANDOFF_DIR)/bad/ptw_pins.csv
	$(call handoff_bad,handoff_check_pins,scripts/handoff_check_pins.py $(HANDOFF_DIR)/bad/ptw_pins.csv,\
	  spec_sides spec_places locked_names)

# LEF ABSTRACT
check-lef:
	LEF_DB=$(HANDOFF_DB) LEF_FILE=$(HANDOFF_VIEWS)/ptw.lef $(PNR) scripts/handoff_check_lef.tcl

check-lef-bad:
	@mkdir -p $(HANDOFF_DIR)/bad
	tests/cases/handoff_lef_bad/make_case.py $(HANDOFF_VIEWS)/ptw.lef $(HANDOFF_DIR)/bad/ptw.lef
	$(call handoff_bad,handoff_check_lef,LEF_DB=$(HANDOFF_DB) LEF_FILE=$(HANDOFF_DIR)/bad/ptw.lef \
	  $(PNR) scripts/handoff_check_lef.tcl,outline pins reserved_open others_covered)

# TIMING MODEL
# Each corner is timed in a session of its own. The flat session times
# every input from itself in the sign-off's layout, extraction and
# reference registers, so that each input is compared with its own worst
# paths. It runs in the sign-off's timer, since the layout tool's timer read
# one maintenance input's hold 5 ps apart from it; the corners go side by side.
define flat_ports
FLAT_CORNER=$(1) FLAT_DEF=$(SIGNOFF_RESULTS)/layout/final.def FLAT_SPEF=$(SIGNOFF_RESULTS)/parasitics/$(2).spef \
  FLAT_REPORT=$(FLAT_TIMING)/$(2) FLAT_OUT=$(HANDOFF_DIR)/flat_$(1).tsv \
  $(OPENROAD_ONE) scripts/handoff_flat_ports.tcl > $(HANDOFF_DIR)/flat_$(1).log 2>&1
endef
OPENROAD_ONE = openroad -threads 1 -no_splash -exit

# A corner's table stands only once its session has agreed with the
# sign-off's; it is made again when the sign-off's results change.
define flat_rule
$(HANDOFF_DIR)/flat_$(1).tsv: scripts/handoff_flat_ports.tcl $(SDC_FUNC) $(FLAT_TIMING)/$(2)/sta.tsv \
    $(SIGNOFF_RESULTS)/parasitics/$(2).spef $(SIGNOFF_RESULTS)/layout/final.def
	@mkdir -p $(HANDOFF_DIR)
	@$(call flat_ports,$(1),$(2)) || { rm -f $$@; grep -A10 '^FAIL' $(HANDOFF_DIR)/flat_$(1).log; exit 1; }
	@grep '^PASS' $(HANDOFF_DIR)/flat_$(1).log
endef
$(foreach pair,$(MODEL_CORNERS),$(eval $(call flat_rule,$(firstword $(subst :, ,$(pair))),$(lastword $(subst :, ,$(pair))))))
FLAT_TABLES = $(foreach pair,$(MODEL_CORNERS),$(HANDOFF_DIR)/flat_$(firstword $(subst :, ,$(pair))).tsv)

flat-ports: $(FLAT_TABLES)

check-model:
	@$(MAKE) --no-print-directory -j3 flat-ports
	@failed=""; for pair in $(MODEL_CORNERS); do \
	  corner=$${pair%%:*}; flat=$${pair##*:}; \
	  MODEL_LIB=$(HANDOFF_VIEWS)/ptw_$$corner.lib MODEL_CORNER=$$corner FLAT_REPORT=$(FLAT_TIMING)/$$flat \
	    FLAT_PORTS=$(HANDOFF_DIR)/flat_$$corner.tsv MODEL_OUT=$(HANDOFF_DIR) $(STA) scripts/handoff_check_model.tcl \
	    > $(HANDOFF_DIR)/model_$$corner.log 2>&1 || failed="$$failed $$corner"; \
	  grep -v '^Warning' $(HANDOFF_DIR)/model_$$corner.log; \
	done; \
	if [ -n "$$failed" ]; then echo "check-model failed at:$$failed"; exit 1; fi

# Two bad views at the fast corner: the typical view under the fast name,
# and the fast view with one input's checks moved, an input whose own worst
# path ends where another start is the worst.
check-model-bad:
	@mkdir -p $(HANDOFF_DIR)/bad
	tests/cases/handoff_model_bad/make_case.py $(HANDOFF_VIEWS)/ptw_typical.lib $(HANDOFF_DIR)/bad/ptw_fast.lib
	$(call handoff_bad,handoff_check_model,MODEL_LIB=$(HANDOFF_DIR)/bad/ptw_fast.lib MODEL_CORNER=fast \
	  FLAT_REPORT=$(FLAT_TIMING)/FF FLAT_PORTS=$(HANDOFF_DIR)/flat_fast.tsv MODEL_OUT=$(HANDOFF_DIR)/bad \
	  $(STA) scripts/handoff_check_model.tcl,lk.*output_hold rd_.*setup)
	@mkdir -p $(HANDOFF_DIR)/bad/shifted/FF
	tests/cases/handoff_model_bad/shift_input.py $(HANDOFF_VIEWS)/ptw_fast.lib $(HANDOFF_DIR)/flat_fast.tsv \
	  $(HANDOFF_DIR)/ports_fast.tsv $(FLAT_TIMING)/FF/sta.tsv $(HANDOFF_DIR)/bad/shifted/FF/sta.tsv \
	  $(HANDOFF_DIR)/bad/ptw_fast_shifted.lib $(HANDOFF_DIR)/bad/shifted_port.txt
	@port=$$(cat $(HANDOFF_DIR)/bad/shifted_port.txt); \
	if MODEL_LIB=$(HANDOFF_DIR)/bad/ptw_fast_shifted.lib MODEL_CORNER=fast FLAT_REPORT=$(HANDOFF_DIR)/bad/shifted/FF \
	  FLAT_PORTS=$(HANDOFF_DIR)/flat_fast.tsv MODEL_OUT=$(HANDOFF_DIR)/bad/shifted $(STA) scripts/handoff_check_model.tcl \
	  > $(HANDOFF_DIR)/bad/handoff_check_model_shifted.log 2>&1; then \
	  echo "handoff_check_model passed the view with $$port moved"; exit 1; fi; \
	grep -F "    $$port: model" $(HANDOFF_DIR)/bad/handoff_check_model_shifted.log \
	  || { echo "handoff_check_model did not fail on $$port"; tail -5 $(HANDOFF_DIR)/bad/handoff_check_model_shifted.log; exit 1; }; \
	echo "handoff_check_model failed the view with $$port moved, as it must"

# TRIAL ROUTE
trial-route:
	@mkdir -p $(HANDOFF_DIR)
	TRIAL_LEF=$(HANDOFF_VIEWS)/ptw.lef TRIAL_OUT=$(HANDOFF_DIR) $(PNR) scripts/handoff_trial_route.tcl

trial-route-bad:
	@mkdir -p $(HANDOFF_DIR)/bad
	tests/cases/handoff_lef_bad/make_case.py $(HANDOFF_VIEWS)/ptw.lef $(HANDOFF_DIR)/bad/ptw.lef
	$(call handoff_bad,handoff_trial_route,TRIAL_LEF=$(HANDOFF_DIR)/bad/ptw.lef TRIAL_OUT=$(HANDOFF_DIR)/bad \
	  $(PNR) scripts/handoff_trial_route.tcl,router_drc)

HANDOFF_CHECKS = check-pins check-pins-bad check-lef check-lef-bad check-model check-model-bad trial-route trial-route-bad
handoff-checks:
	@failed=""; for check in $(HANDOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check THREADS=$(THREADS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "hand-off checks failed:$$failed"; exit 1; fi; echo "hand-off checks passed"

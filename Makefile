TOP := ptw
BUILD := build/flow
THREADS ?= 8
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
# Parallel sign-off tools; each takes several GB at this size
SIGNOFF_JOBS ?= 3
comma := ,
empty :=
space := $(empty) $(empty)

RTL_PACKAGES = $(sort $(wildcard rtl/*/*_pkg.sv))
RTL_FILES ?= $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*/*.sv))) rtl/$(TOP).sv
SDC_FUNC := constraints/ptw_func.sdc
SDC_SHIFT := constraints/ptw_shift.sdc

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
EQUIV_DIR = $(realpath build)/flow/equivalence
KIT_LIBS = $(shell tclsh scripts/kit_files.tcl slow_libs macro_libs)
REFERENCE_LIBS = $(KIT_LIBS)

include tools/tools.mk
include scripts/checks.mk
include scripts/layout_checks.mk
include scripts/handoff.mk
include scripts/margin.mk

# The thread count changes no result, so the stamps leave it out.
STAMP_SYNTH = $(filter-out THREADS=%,$(SYNTH))
STAMP_PNR = $(filter-out THREADS=% -threads $(THREADS),$(PNR))

FLOW_COMMON = flow/setup.tcl flow/gates.tcl flow/settings/setup.tcl $(SDC_FUNC)
FLOORPLAN_FILES = $(FLOW_COMMON) flow/floorplan.tcl flow/settings/floorplan.tcl flow/tracks.tcl flow/pdn.tcl \
                  flow/pins.tcl flow/scan.tcl $(call PNR_HOOKS,before_floorplan after_floorplan)
PLACE_FILES = $(FLOW_COMMON) flow/place.tcl flow/settings/place.tcl flow/scan.tcl \
              $(call PNR_HOOKS,before_place after_place)
CTS_FILES = $(FLOW_COMMON) flow/cts.tcl flow/clock_trunk.tcl flow/settings/place.tcl flow/settings/cts.tcl flow/eco.tcl flow/scan.tcl \
            $(call PNR_HOOKS,before_cts cts_args after_cts)
ROUTE_FILES = $(FLOW_COMMON) flow/route.tcl flow/settings/route.tcl flow/settings/cts.tcl flow/clock_trunk.tcl flow/eco.tcl \
              $(call PNR_HOOKS,before_route after_detailed_route after_route)
REPAIR_FILES = $(FLOW_COMMON) flow/repair.tcl flow/settings/route.tcl flow/eco.tcl flow/markers.tcl \
               $(call PNR_HOOKS,after_detailed_route routed_repair)
ECO_FILES = $(FLOW_COMMON) flow/signoff_eco.tcl flow/view_parasitics.tcl flow/settings/route.tcl flow/settings/eco.tcl flow/eco.tcl \
            $(call PNR_HOOKS,eco_begin eco_route)
FINAL_FILES = $(FLOW_COMMON) flow/final.tcl flow/final_timing.tcl flow/eco.tcl scripts/layout_image.tcl \
              scripts/floorplan_image.py $(SDC_SHIFT) \
              $(call PNR_HOOKS,after_final)

.PHONY: all synth floorplan place cts route repair eco final views check-floorplan check-floorplan-bad early equivalence equivalence-bad clean FORCE
all: place

# CONTENT STAMPS
# A stage runs again only when the content of its inputs or its command
# changes. The stamp is rewritten only then, so its date moves only then.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

$(BUILD)/synth.stamp: $(RTL_FILES) FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FUNC) flow/settings/setup.tcl $(SYNTH_TOOL_FILES),$(STAMP_SYNTH))

$(BUILD)/floorplan.stamp: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(FLOORPLAN_FILES),$(STAMP_PNR))

$(BUILD)/place.stamp: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(BUILD)/2_floorplan.odb $(PLACE_FILES),$(STAMP_PNR))

$(BUILD)/cts.stamp: $(BUILD)/3_place.odb FORCE
	$(call stamp,$(BUILD)/3_place.odb $(CTS_FILES),$(STAMP_PNR))

$(BUILD)/route.stamp: $(BUILD)/4_cts.odb FORCE
	$(call stamp,$(BUILD)/4_cts.odb $(ROUTE_FILES),$(STAMP_PNR))

$(BUILD)/repair.stamp: $(BUILD)/5_route.odb FORCE
	$(call stamp,$(BUILD)/5_route.odb $(REPAIR_FILES),$(STAMP_PNR))

$(BUILD)/eco.stamp: $(BUILD)/5_1_repair.odb FORCE
	$(call stamp,$(BUILD)/5_1_repair.odb $(ECO_FILES),$(STAMP_PNR) openroad)

$(BUILD)/final.stamp: $(BUILD)/5_2_eco.odb FORCE
	$(call stamp,$(BUILD)/5_2_eco.odb $(FINAL_FILES),$(STAMP_PNR))

# STAGES
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(BUILD)/synth.stamp
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@tail -3 $(SYNTH_DIR)/results.txt

floorplan: $(BUILD)/2_floorplan.odb
$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.stamp
	$(PNR) flow/floorplan.tcl > $(BUILD)/2_floorplan.log 2>&1 || { tail -20 $(BUILD)/2_floorplan.log; exit 1; }
	@grep '^Floorplan:' $(BUILD)/2_floorplan.log

place: $(BUILD)/3_place.odb
$(BUILD)/3_place.odb: $(BUILD)/place.stamp
	$(PNR) flow/place.tcl > $(BUILD)/3_place.log 2>&1 || { tail -20 $(BUILD)/3_place.log; exit 1; }
	@head -4 $(BUILD)/3_place.rpt

cts: $(BUILD)/4_cts.odb
$(BUILD)/4_cts.odb: $(BUILD)/cts.stamp
	$(PNR) flow/cts.tcl > $(BUILD)/4_cts.log 2>&1 || { tail -20 $(BUILD)/4_cts.log; exit 1; }
	@head -4 $(BUILD)/4_cts.rpt

route: $(BUILD)/5_route.odb
$(BUILD)/5_route.odb: $(BUILD)/route.stamp
	$(PNR) flow/route.tcl > $(BUILD)/5_route.log 2>&1 || { tail -20 $(BUILD)/5_route.log; exit 1; }
	@grep '^Gate' $(BUILD)/5_route.log

repair: $(BUILD)/5_1_repair.odb
$(BUILD)/5_1_repair.odb: $(BUILD)/repair.stamp
	$(PNR) flow/repair.tcl > $(BUILD)/5_1_repair.log 2>&1 || { tail -20 $(BUILD)/5_1_repair.log; exit 1; }
	@grep '^Gate' $(BUILD)/5_1_repair.log

# The ECO reads the sign-off's kind of extraction of the repaired DEF.
eco: $(BUILD)/5_2_eco.odb
$(BUILD)/5_2_eco.odb: $(BUILD)/eco.stamp
	FLOW_BUILD=$(BUILD) PARASITICS_DEF=5_1_repair.def PARASITICS_SPEF=5_2_eco_in.spef $(OPENROAD) flow/view_parasitics.tcl \
	  > $(BUILD)/5_2_eco_parasitics.log 2>&1 || { tail -20 $(BUILD)/5_2_eco_parasitics.log; exit 1; }
	$(PNR) flow/signoff_eco.tcl > $(BUILD)/5_2_eco.log 2>&1 || { tail -20 $(BUILD)/5_2_eco.log; exit 1; }
	@grep '^ECO\|^Gate' $(BUILD)/5_2_eco.log

final: $(BUILD)/6_final.gds
$(BUILD)/6_final.gds: $(BUILD)/final.stamp
	$(PNR) flow/final.tcl > $(BUILD)/6_final.log 2>&1 || { tail -20 $(BUILD)/6_final.log; exit 1; }
	for mode in func shift; do \
	  FLOW_MODE=$$mode $(PNR_ENV) FLOW_SDC=constraints/ptw_$$mode.sdc $(PNR_COMMAND) \
	    flow/final_timing.tcl > $(BUILD)/6_final_$$mode.log 2>&1 || { tail -20 $(BUILD)/6_final_$$mode.log; exit 1; }; \
	  grep '^Gate\|^Final' $(BUILD)/6_final_$$mode.log; \
	done
	$(KLAYOUT) -r scripts/merge_gds.py -rd def_file=$(BUILD)/6_final.def -rd gds_file=$@ > $(BUILD)/6_gds.log 2>&1 \
	  || { tail -20 $(BUILD)/6_gds.log; exit 1; }
	IMAGE_DEF=$(BUILD)/6_final.def IMAGE_FILE=$(BUILD)/layout.png IMAGE_LAYERS="M4 M5 M6 M7" IMAGE_WIDTH=800 \
	  $(OPENROAD) scripts/layout_image.tcl \
	  > $(BUILD)/6_image.log 2>&1 || { tail -20 $(BUILD)/6_image.log; exit 1; }
	IMAGE_DEF=$(BUILD)/6_final.def IMAGE_FILE=$(BUILD)/floorplan.png IMAGE_WIDTH=700 \
	  IMAGE_LEFS="$(shell tclsh scripts/kit_files.tcl cell_lefs macro_lefs)" python3 scripts/floorplan_image.py

# HAND-OFF VIEWS
# Each corner's timing view is written in a session of its own.
VIEW_CORNERS = slow typical fast
# The views are timed on the sign-off's extraction of the final DEF, which
# flow/view_parasitics.tcl writes as views/ptw.spef.
$(BUILD)/views.stamp: $(BUILD)/6_final.gds FORCE
	$(call stamp,$(BUILD)/6_final.gds $(BUILD)/6_final.odb $(BUILD)/6_final.def $(FLOW_COMMON) $(SDC_SHIFT) \
	  flow/views.tcl flow/view_parasitics.tcl,$(STAMP_PNR) openroad)

views: $(BUILD)/views/ptw.gds
$(BUILD)/views/ptw.gds: $(BUILD)/views.stamp
	@mkdir -p $(BUILD)/views
	FLOW_BUILD=$(BUILD) $(OPENROAD) flow/view_parasitics.tcl > $(BUILD)/views/parasitics.log 2>&1 \
	  || { tail -20 $(BUILD)/views/parasitics.log; exit 1; }
	for corner in $(VIEW_CORNERS); do \
	  FLOW_CORNER=$$corner $(PNR) flow/views.tcl > $(BUILD)/views/$$corner.log 2>&1 \
	    || { tail -20 $(BUILD)/views/$$corner.log; exit 1; }; \
	done
	cp $(BUILD)/6_final.gds $@

# CHECKS
LAST_DEF = $(lastword $(wildcard $(BUILD)/3_place.def $(BUILD)/4_cts.def $(BUILD)/5_route.def $(BUILD)/5_1_repair.def $(BUILD)/5_2_eco.def $(BUILD)/6_final.def))

CHECK_STAGE ?= 3_place
check-floorplan: $(BUILD)/$(CHECK_STAGE).odb
	CHECK_DEF=$(BUILD)/$(CHECK_STAGE).def $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-bad: $(BUILD)/3_place.odb
	@mkdir -p $(BUILD)/bad
	CASE_DEF=$(BUILD)/3_place.def CASE_OUT=$(BUILD)/bad/3_place.def $(OPENROAD) tests/cases/floorplan_bad/make_case.tcl \
	  > $(BUILD)/bad/make_case.log 2>&1
	@if CHECK_DEF=$(BUILD)/bad/3_place.def \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/bad/check.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	else grep FAIL $(BUILD)/bad/check.log; echo "check_floorplan failed the bad floorplan, as it must"; fi

# WHOLE SIGN-OFF
# Rebuilds every stage that its inputs call for, then runs the sign-off
# command and the project's own checks. Outside CI, one run at a time.
OWN_CHECKS = gates-bad equivalence-bad four-state four-state-bad bench-bad scan-shift scan-shift-bad check-vt check-utilization check-tracks \
             clock-report hold-report hold-report-bad margin-report margin-report-bad layout-checks-bad \
             check-floorplan check-floorplan-bad handoff-checks
.PHONY: signoff own-checks
signoff: views
	status=0; signoff run $(SIGNOFF_CONFIG) --out build/signoff/ptw -j $(SIGNOFF_JOBS) --record || status=1; \
	$(MAKE) own-checks THREADS=$(THREADS) || status=1; exit $$status

own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check THREADS=$(THREADS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed"

early: $(BUILD)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.def

equivalence: $(LAST_DEF)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/inputs
	$(REFERENCE) > $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	NETLIST_DEF=$(LAST_DEF) NETLIST_OUT=$(EQUIV_DIR)/inputs/netlist.v $(OPENROAD) scripts/functional_netlist.tcl \
	  > $(EQUIV_DIR)/netlist.log 2>&1 || { tail -20 $(EQUIV_DIR)/netlist.log; exit 1; }
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/inputs/stages
	{ cat $(EQUIV_JOB); echo 'liberty_files:'; for lib in $(KIT_LIBS); do echo "  - '$$lib'"; done; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) job.yaml

# The merge of the clock trunk's gate copies must refuse a copy whose
# enable is not the original's.
equivalence-bad: $(LAST_DEF)
	mkdir -p $(EQUIV_DIR)-bad
	NETLIST_DEF=$(LAST_DEF) BAD_DEF=$(EQUIV_DIR)-bad/bad.def $(OPENROAD) scripts/gate_copy_bad_case.tcl \
	  > $(EQUIV_DIR)-bad/bad.log 2>&1 || { tail -20 $(EQUIV_DIR)-bad/bad.log; exit 1; }
	if NETLIST_DEF=$(EQUIV_DIR)-bad/bad.def NETLIST_OUT=$(EQUIV_DIR)-bad/netlist.v $(OPENROAD) scripts/functional_netlist.tcl \
	  > $(EQUIV_DIR)-bad/netlist.log 2>&1; then echo "gate copy merge passed a bad case"; exit 1; fi
	grep -q "ENA is not shown to carry the original's signal" $(EQUIV_DIR)-bad/netlist.log \
	  || { tail -5 $(EQUIV_DIR)-bad/netlist.log; echo "gate copy merge failed for another reason"; exit 1; }
	@echo "gate copy merge refused the bad case"

clean:
	rm -rf $(BUILD)

FORCE:

# LANDING CHECKS AND MODELS
.PHONY: ci
ci:
	scripts/ci.sh

include model/model.mk

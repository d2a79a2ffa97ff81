# SYNTHESIS
SYNTH_EFFORT ?= medium
SYNTH = SYNTH_TOP=$(TOP) SYNTH_OUT=$(SYNTH_DIR) SYNTH_SETTINGS=flow/settings/setup.tcl \
        SYNTH_SDC=$(SDC_FUNC) SYNTH_FILES="$(RTL_FILES)" SYNTH_EFFORT=$(SYNTH_EFFORT) THREADS=$(THREADS) \
        gatesyn tools/synth.tcl
SYNTH_TOOL_FILES = tools/synth.tcl

# PLACE AND ROUTE
PNR_ENV = FLOW_BUILD=$(BUILD) FLOW_TOP=$(TOP) FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(SDC_FUNC) \
          FLOW_HOOKS=tools/hooks THREADS=$(THREADS)
PNR_COMMAND = laypnr -threads $(THREADS) -no_splash -exit
PNR = $(PNR_ENV) $(PNR_COMMAND)
# The hooks that a stage sources, by hook name.
PNR_HOOKS = $(wildcard $(addprefix tools/hooks/,$(addsuffix .tcl,after_load $(1))))

# OPEN TOOLS
OPENROAD = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit
KLAYOUT = klayout -zz

# EQUIVALENCE
REFERENCE = gatesyn ref --top $(TOP) $(foreach lib,$(REFERENCE_LIBS),--lib $(lib)) \
            --remove-port scan_out -o $(EQUIV_DIR)/inputs/reference.v $(RTL_FILES)
EQUIV = eqcheck --config
EQUIV_JOB = tools/eqcheck.yaml

# SIMULATION
SIM = poppy sim --threads 4
SIM_GATES = poppy sim --threads 4 -nospecify

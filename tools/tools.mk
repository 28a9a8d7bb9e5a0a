# TOOLS
GATESYN := $(shell command -v gatesyn)
LAYPNR := $(shell command -v laypnr)
POPPY := $(shell command -v poppy)
EQCHECK := $(shell command -v eqcheck)

# SYNTHESIS
SYNTHESIZE = DESIGN_NAME=$(DESIGN) RTL_FILES='$(RTL_FILES)' SYNTH_LIBS='$(SLOW_LIBS)' \
	DONT_USE_CELLS='$(DONT_USE_CELLS)' SYNTH_SDC=$(SYNTH_SDC) SYNTH_DIR=$(BUILD)/synth \
	NUM_CORES=$(THREADS) $(GATESYN) tools/synth.tcl

# PLACE AND ROUTE
# The flow's own make runs the layout's steps unconditionally (do- targets),
# since the top Makefile decides by content what restarts. Marking the
# netlist and its constraints as old keeps it from running its own synthesis.
PNR_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD)/flow \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc
PNR_SCRIPT = $(LAYPNR) -no_splash -no_init -threads $(THREADS) -exit

# SIMULATION
SIMULATE = $(POPPY) sim

# EQUIVALENCE
PROVE_EQUIVALENT = $(EQCHECK) --config

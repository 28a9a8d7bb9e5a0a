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
# Stages after placement read flow/layout.mk, which adds the clock tree,
# repair and routing settings to flow/config.mk.
pnr_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(1) WORK_HOME=$(CURDIR)/$(BUILD)/flow \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc
PNR_FLOW = $(call pnr_flow,flow/config.mk)
PNR_LAYOUT_FLOW = $(call pnr_flow,flow/layout.mk)
PNR_SCRIPT = $(LAYPNR) -no_splash -no_init -threads $(THREADS) -exit
# The hold trim's marker repair after its incremental route and its repair of
# the ends that miss the margin, for flow/hold_trim.tcl
TRIM_HOOKS_TCL := tools/trim_hooks.tcl

# SIMULATION
SIMULATE = $(POPPY) sim

# Files, top and cache folder. Netlists carry no time unit of their own.
simulate_top = $(SIMULATE) $(1) --top $(2) --seed 1 --threads $(THREADS) --timescale 1ns/1ps --cache $(3)

# EQUIVALENCE
comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_LIBERTY = $(subst '$(space)','$(comma)$(space)',$(foreach lib,$(SLOW_LIBS),'$(lib)'))

WRITE_REFERENCE = $(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS)) --threads $(THREADS)
write_netlist = printf 'read_db %s\nwrite_verilog %s\n' $(1) $(2) | $(PNR_SCRIPT) /dev/stdin
DROP_PORTS = python3 tools/drop_ports.py
EQUIV_JOB = sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e 's|@DESIGN@|$(DESIGN)|' -e 's|@THREADS@|$(THREADS)|'

# The checker refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the design's real build folder, and the job files name
# paths below it. Exit 2 is no answer and fails like any other.
prove_equivalent = cd "$$(realpath $(BUILD))" && { $(EQCHECK) --config equiv/$(1).yaml > equiv/$(1).log 2>&1; \
	status=$$?; grep -h Verdict equiv/$(1).log | tail -1; exit $$status; }

# PAIR SYNTHESIS
# The instances stay boxes; only the tap buffers are cells of the pair.
PAIR_SYNTHESIZE = DESIGN_NAME=$(PAIR) RTL_FILES='$(PAIR_SYNTH_FILES)' SYNTH_LIBS='$(PAIR_SYNTH_LIBS)' \
	SYNTH_DIR=$(PAIR_BUILD)/synth NUM_CORES=$(THREADS) $(GATESYN) tools/pair_synth.tcl

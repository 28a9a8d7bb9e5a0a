DESIGN := glasgow_qe
BUILD := build/$(DESIGN)
THREADS := 4

$(if $(FLOW_HOME),,$(error FLOW_HOME must name the flow scripts' folder))
FLOW_RESULTS = $(CURDIR)/$(BUILD)/flow/results/asap7/$(DESIGN)/base
STAMPS := $(BUILD)/stamps

# The sign-off command's SDC helper lies beside it; the constraints find it here.
export SIGNOFF_HOME := $(patsubst %/bin/,%,$(dir $(realpath $(shell command -v signoff))))

include tools/tools.mk

.PHONY: all synth floorplan place picture early check-floorplan equiv scan-sim reset-sim clean FORCE model unit sim bench ci
all: place

# SYNTHESIS
RTL_FILES := rtl/qe_pkg.sv $(filter-out rtl/qe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
SYNTH_SDC := constraints/$(DESIGN)_func.sdc
FLOW_SDC := constraints/$(DESIGN)_flow.sdc

LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach vt,LVT RVT SLVT,\
	$(LIBERTY)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIBERTY)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIBERTY)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIBERTY)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(LIBERTY)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
	$(LIBERTY)/fakeram_256x64.lib $(LIBERTY)/fakeram7_64x256.lib

# DFFHQx4 and the negative-edge, set-reset and latch cells have no scan twin
# that keeps their polarity; scan flops come in after the floorplan. The rest
# is the platform's list, which placement must share.
DONT_USE_CELLS := DFFHQx4_ASAP7_75t_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*

# RESTART BY CONTENT
# A stage's stamp is rewritten only when its inputs or settings change, so a
# new date alone restarts nothing.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# RECORDS OF INPUTS
# A folder of reports holds the checksums of the files that its reports are
# made from, written just before they are made, and make handoff compares them
# with the files that it packs. Files, record
record_inputs = rm -f $(2); sha256sum $(sort $(patsubst $(CURDIR)/%,%,$(1))) > $(2).new && mv $(2).new $(2)

$(STAMPS)/synth: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl,$(SLOW_LIBS) $(DONT_USE_CELLS))

$(STAMPS)/floorplan: $(BUILD)/synth/synth.v FORCE
	$(call stamp,$< $(SDC_FILES) flow/config.mk flow/floorplan.tcl flow/scan_swap.tcl flow/macro_place.tcl flow/pdn.tcl flow/pins.tcl,$(DONT_USE_CELLS))

$(STAMPS)/place: $(BUILD)/floorplan.def FORCE
	$(call stamp,$< flow/config.mk flow/scan_stitch.tcl flow/report_timing.tcl,$(DONT_USE_CELLS))

# STAGES
synth: $(BUILD)/synth/synth.v

$(BUILD)/synth/synth.v: $(STAMPS)/synth
	@rm -rf $(@D)/stages
	@mkdir -p $(@D)
	$(SYNTHESIZE) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(BUILD)/synth/synth.log

floorplan: $(BUILD)/floorplan.def

$(BUILD)/floorplan.def: $(STAMPS)/floorplan
	@mkdir -p $(FLOW_RESULTS)
	cp $(BUILD)/synth/synth.v $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(PNR_FLOW) clean_floorplan
	$(PNR_FLOW) do-1_synth do-floorplan
	DATABASE=$(FLOW_RESULTS)/2_floorplan.odb DEF=$@ $(PNR_SCRIPT) flow/write_def.tcl

place: $(BUILD)/placed.def

$(BUILD)/placed.def: $(STAMPS)/place
	$(PNR_FLOW) clean_place
	$(PNR_FLOW) do-place
	DATABASE=$(FLOW_RESULTS)/3_place.odb DEF=$@ $(PNR_SCRIPT) flow/write_def.tcl
	@mkdir -p $(BUILD)/reports
	DATABASE=$(FLOW_RESULTS)/3_place.odb REPORTS=$(BUILD)/reports SLOW_LIBS='$(SLOW_LIBS)' \
		FUNC_SDC=$(SYNTH_SDC) $(PNR_SCRIPT) flow/report_timing.tcl > $(BUILD)/reports/placed_timing.log
	@grep -E '^(tns|wns|worst slack)' $(BUILD)/reports/placed_timing.log

# CLOCK TREE AND ROUTING
# Each stage restarts from the database of the one before it, and writes its
# own target last, so that a failed report restarts the stage. Timing is
# reported with the functional SDC after the tree, at the slow corner for
# setup and the fast one for hold.
FAST_LIBS := $(subst _SS_,_FF_,$(SLOW_LIBS))
LAYOUT_CONFIG := flow/config.mk flow/layout.mk
report_layout = DATABASE=$(FLOW_RESULTS)/$(1) STAGE=$(2) PARASITICS=$(3) REPORTS=$(BUILD)/reports \
	SLOW_LIBS='$(SLOW_LIBS)' FAST_LIBS='$(FAST_LIBS)' FUNC_SDC=$(SYNTH_SDC) \
	$(PNR_SCRIPT) flow/report_layout.tcl > $(BUILD)/reports/$(2)_timing.log; \
	status=$$?; grep -E '^(latency|electrical|tns|wns|worst slack)' $(BUILD)/reports/$(2)_timing.log; exit $$status

$(STAMPS)/cts: $(BUILD)/placed.def FORCE
	$(call stamp,$< $(SDC_FILES) $(LAYOUT_CONFIG) flow/port_registers.tcl flow/keep_out.tcl flow/clock_prepare.tcl flow/clock_finish.tcl flow/scan_restitch.tcl flow/report_layout.tcl,$(DONT_USE_CELLS))

$(STAMPS)/grt: $(BUILD)/cts.def FORCE
	$(call stamp,$< $(LAYOUT_CONFIG) flow/port_registers.tcl flow/report_layout.tcl,$(DONT_USE_CELLS))

$(STAMPS)/route: $(BUILD)/global_route.guide FORCE
	$(call stamp,$< $(LAYOUT_CONFIG) flow/port_registers.tcl flow/report_layout.tcl flow/clock_balance.tcl flow/clock_eco.tcl flow/hold_trim.tcl $(TRIM_HOOKS_TCL) $(FLOW_SDC),$(DONT_USE_CELLS) $(CLOCK_BALANCE_SWAPS) $(CLOCK_PORT_WINDOW) $(CLOCK_CAP) $(CLOCK_SKEW) $(HOLD_TRIM_MARGIN) $(HOLD_TRIM_PORT_MARGIN) $(HOLD_TRIM_GUARD))

$(STAMPS)/final: $(BUILD)/routed.def FORCE
	$(call stamp,$< $(LAYOUT_CONFIG),)

CLOCK_BALANCE_SWAPS := $(shell sed -n 's/^export CLOCK_BALANCE_SWAPS = //p' flow/layout.mk)
# Hold slack and buffer delays for the trim, one corner a session.
trim_measure = TRIM_STEP=measure LIBS='$(2)' DONT_USE_CELLS='$(DONT_USE_CELLS)' DATABASE=$(FLOW_RESULTS)/5_4_balance.odb LAYOUT_SDC=$(FLOW_SDC) \
	SPEF=$(BUILD)/reports/hold_trim_$(1).spef TRIM_TABLE=$(BUILD)/reports/hold_trim_$(1).txt \
	$(PNR_SCRIPT) flow/hold_trim.tcl > $(BUILD)/reports/hold_trim_$(1).log 2>&1
CLOCK_PORT_WINDOW := $(shell sed -n 's/^export CLOCK_PORT_WINDOW = //p' flow/layout.mk)
CLOCK_CAP := $(shell sed -n 's/^export CLOCK_CAP = //p' flow/layout.mk)
CLOCK_SKEW := $(shell sed -n 's/^export CLOCK_SKEW = //p' flow/layout.mk)
HOLD_TRIM_MARGIN := $(shell sed -n 's/^export HOLD_TRIM_MARGIN = //p' flow/layout.mk)
HOLD_TRIM_PORT_MARGIN := $(shell sed -n 's/^export HOLD_TRIM_PORT_MARGIN = //p' flow/layout.mk)
HOLD_TRIM_GUARD := $(shell sed -n 's/^export HOLD_TRIM_GUARD = //p' flow/layout.mk)
HOLD_TRIM_TABLES := $(BUILD)/reports/hold_trim_fast.txt $(BUILD)/reports/hold_trim_slow.txt
# Removals from both corners' tables, the reroute and the repair after it.
# Database, tables, result, parasitics, log
trim_apply = TRIM_STEP=apply SLOW_LIBS='$(SLOW_LIBS)' FAST_LIBS='$(FAST_LIBS)' DATABASE=$(1) \
	OUT=$(3) LAYOUT_SDC=$(FLOW_SDC) SPEF=$(4) TRIM_TABLES='$(2)' \
	HOLD_TRIM_MARGIN=$(HOLD_TRIM_MARGIN) HOLD_TRIM_PORT_MARGIN=$(HOLD_TRIM_PORT_MARGIN) HOLD_TRIM_GUARD=$(HOLD_TRIM_GUARD) DONT_USE_CELLS='$(DONT_USE_CELLS)' TRIM_HOOKS_TCL=$(TRIM_HOOKS_TCL) \
	$(PNR_SCRIPT) flow/hold_trim.tcl > $(5) 2>&1

.PHONY: cts grt route final
cts: $(BUILD)/cts.def

$(BUILD)/cts.def: $(STAMPS)/cts
	$(PNR_LAYOUT_FLOW) clean_cts
	$(PNR_LAYOUT_FLOW) do-cts
	@mkdir -p $(BUILD)/reports
	@$(call report_layout,4_cts.odb,cts,placement)
	DATABASE=$(FLOW_RESULTS)/4_cts.odb DEF=$@ $(PNR_SCRIPT) flow/write_def.tcl

grt: $(BUILD)/global_route.guide

$(BUILD)/global_route.guide: $(STAMPS)/grt
	$(PNR_LAYOUT_FLOW) clean_route
	$(PNR_LAYOUT_FLOW) do-grt
	@$(call report_layout,5_1_grt.odb,grt,global_routing)
	cp $(FLOW_RESULTS)/route.guide $@

route: $(BUILD)/routed.def

$(BUILD)/routed.def: $(STAMPS)/route
	$(PNR_LAYOUT_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@mkdir -p $(BUILD)/reports
	DATABASE=$(FLOW_RESULTS)/5_3_fillcell.odb OUT=$(FLOW_RESULTS)/5_4_balance.odb SPEF=$(BUILD)/reports/clock_balance.spef \
		SLOW_LIBS='$(SLOW_LIBS)' FUNC_SDC=$(SYNTH_SDC) CLOCK_BALANCE_SWAPS=$(CLOCK_BALANCE_SWAPS) \
		CLOCK_PORT_WINDOW='$(CLOCK_PORT_WINDOW)' CLOCK_CAP=$(CLOCK_CAP) CLOCK_SKEW=$(CLOCK_SKEW) \
		$(PNR_SCRIPT) flow/clock_eco.tcl > $(BUILD)/reports/clock_balance.log 2>&1 \
		|| { tail -20 $(BUILD)/reports/clock_balance.log; exit 1; }
	@grep -E '^Clock balance: (before|after|memories)' $(BUILD)/reports/clock_balance.log
	@$(call trim_measure,slow,$(SLOW_LIBS)) & slow=$$!; $(call trim_measure,fast,$(FAST_LIBS)); fast=$$?; \
		wait $$slow && [ $$fast = 0 ] || { for log in $(BUILD)/reports/hold_trim_*.log; do tail -n 5 $$log; done; exit 1; }
	$(call trim_apply,$(FLOW_RESULTS)/5_4_balance.odb,$(HOLD_TRIM_TABLES),$(FLOW_RESULTS)/5_route.odb,$(BUILD)/reports/hold_trim.spef,$(BUILD)/reports/hold_trim.log) \
		|| { tail -20 $(BUILD)/reports/hold_trim.log; exit 1; }
	@grep -E '^Hold trim:' $(BUILD)/reports/hold_trim.log
	@$(call report_layout,5_route.odb,route,extraction)
	DATABASE=$(FLOW_RESULTS)/5_route.odb DEF=$@ $(PNR_SCRIPT) flow/write_def.tcl

final: $(BUILD)/final/$(DESIGN).gds

$(BUILD)/final/$(DESIGN).gds: $(STAMPS)/final
	$(PNR_LAYOUT_FLOW) clean_finish
	$(PNR_LAYOUT_FLOW) do-finish do-gds
	@mkdir -p $(@D)
	cp $(FLOW_RESULTS)/6_final.def $(@D)/$(DESIGN).def
	cp $(FLOW_RESULTS)/6_final.gds $@

# HAND-OFF VIEWS
# Each corner's model is written in a session that loads only that corner's
# libraries. The kit has one set of extraction rules, so one SPEF serves all
# three corners. VIEWS_STAGE=4_cts tries the views out on the clock tree
# database, with placement estimates for the wires and no GDS, in a folder of
# its own.
.PHONY: views
VIEWS_STAGE ?= 6_final
VIEWS := $(BUILD)/views$(if $(filter 6_final,$(VIEWS_STAGE)),,_$(VIEWS_STAGE))
VIEWS_DB := $(FLOW_RESULTS)/$(VIEWS_STAGE).odb
VIEWS_PARASITICS := $(if $(filter 6_final,$(VIEWS_STAGE)),extracted,estimated)
VIEWS_SAMPLES := cmd_in_valid cmd_out_valid res_in_payload[0] res_out_credit

view_libs = $(foreach vt,LVT RVT SLVT,\
	$(LIBERTY)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIBERTY)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIBERTY)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(LIBERTY)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
	$(LIBERTY)/fakeram_256x64.lib $(LIBERTY)/fakeram7_64x256.lib

# Clock pin transition in ps at each corner, as the pair's clock tap gives it
# after routing: the mean of both instances' early and late transitions on
# pair layout q16 (release 2.0's outline), read on the block's model as make
# pair-flat prints them (SS 93.0 to 98.1, TT 85.8 to 90.7, FF 83.6 to 88.5).
# The handed-off mean clock arrival is measured at it. Releases 1.0 to 1.2
# used 99, 92 and 89 ps from pair layout q9.
CLOCK_PIN_TRANSITION_ss := 96
CLOCK_PIN_TRANSITION_tt := 88
CLOCK_PIN_TRANSITION_ff := 86

# Corner, library corner
view_model = echo "views: $(1) model"; CORNER=$(1) CORNER_LIBS='$(call view_libs,$(2))' DATABASE=$(VIEWS_DB) \
	CLOCK_PIN_TRANSITION=$(CLOCK_PIN_TRANSITION_$(1)) \
	ARRIVAL=$(VIEWS)/logs/arrival_$(1).tcl \
	SPEF=$(VIEWS)/$(DESIGN).spef VIEWS_SDC=constraints/$(DESIGN)_views.sdc MODEL=$(VIEWS)/$(DESIGN)_$(1).lib \
	$(PNR_SCRIPT) flow/views_model.tcl > $(VIEWS)/logs/model_$(1).log 2>&1 || { tail -20 $(VIEWS)/logs/model_$(1).log; exit 1; }

# Mode
view_sdc = echo "views: $(1) constraints"; SS_LIBS='$(call view_libs,SS)' TT_LIBS='$(call view_libs,TT)' FF_LIBS='$(call view_libs,FF)' \
	DATABASE=$(VIEWS_DB) SPEF=$(VIEWS)/$(DESIGN).spef MODE_SDC=constraints/$(DESIGN)_$(1).sdc \
	OUT_SDC=$(VIEWS)/$(DESIGN)_$(1).sdc $(PNR_SCRIPT) flow/views_sdc.tcl > $(VIEWS)/logs/sdc_$(1).log 2>&1 \
	|| { tail -20 $(VIEWS)/logs/sdc_$(1).log; exit 1; }

# The views restart only when the database, their scripts, the block's
# constraints, the sign-off helper that those source, or a setting change.
VIEWS_STAMP := $(STAMPS)/$(notdir $(VIEWS))
VIEWS_GDS := $(if $(filter 6_final,$(VIEWS_STAGE)),$(FLOW_RESULTS)/$(VIEWS_STAGE).gds)
VIEWS_INPUTS := $(VIEWS_DB) $(VIEWS_GDS) \
	flow/views_layout.tcl flow/views_sdc.tcl flow/views_model.tcl $(wildcard constraints/$(DESIGN)_*.sdc) \
	scripts/check_views.py $(SIGNOFF_HOME)/sdc.tcl

# The flow writes each stage's database beside the target that make knows.
$(FLOW_RESULTS)/6_final.odb: $(BUILD)/final/$(DESIGN).gds ;
$(FLOW_RESULTS)/4_cts.odb: $(BUILD)/cts.def ;

$(VIEWS_STAMP): $(VIEWS_DB) FORCE
	$(call stamp,$(VIEWS_INPUTS),$(VIEWS_PARASITICS) $(VIEWS_SAMPLES) $(foreach corner,ss tt ff,$(CLOCK_PIN_TRANSITION_$(corner))) \
		$(call view_libs,SS) $(call view_libs,TT) $(call view_libs,FF))

# The check's log is written last, so a failed step restarts the target.
views: $(VIEWS)/logs/check.log

$(VIEWS)/logs/check.log: $(VIEWS_STAMP)
	@rm -rf $(VIEWS)
	@mkdir -p $(VIEWS)/logs
	@echo "views: $(VIEWS_PARASITICS) parasitics, netlist and abstract from $(VIEWS_STAGE)"
	@DATABASE=$(VIEWS_DB) VIEWS=$(VIEWS) PARASITICS=$(VIEWS_PARASITICS) CORNER_LIBS='$(call view_libs,SS)' \
		RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
		$(PNR_SCRIPT) flow/views_layout.tcl > $(VIEWS)/logs/layout.log 2>&1 || { tail -20 $(VIEWS)/logs/layout.log; exit 1; }
	@$(call view_sdc,func)
	@$(call view_sdc,shift)
	@$(call view_model,ss,SS)
	@$(call view_model,tt,TT)
	@$(call view_model,ff,FF)
	@{ echo "# Mean clock arrival at the block's registers after its clock pin (midpoint, early and late), in ps, by corner; written by make views."; \
		cat $(VIEWS)/logs/arrival_ss.tcl $(VIEWS)/logs/arrival_tt.tcl $(VIEWS)/logs/arrival_ff.tcl; } > $(VIEWS)/$(DESIGN)_arrival.tcl
	@cat $(VIEWS)/$(DESIGN)_arrival.tcl
	$(if $(VIEWS_GDS),cp $(VIEWS_GDS) $(VIEWS)/$(DESIGN).gds)
	@python3 scripts/check_views.py $(foreach corner,ss tt ff,$(VIEWS)/$(DESIGN)_$(corner).lib) \
		--lef $(VIEWS)/$(DESIGN).lef $(foreach pin,$(VIEWS_SAMPLES),--sample '$(pin)') > $@.new 2>&1; \
		status=$$?; cat $@.new; [ $$status -eq 0 ] && mv $@.new $@

# PIN ANTENNA AREAS
# The abstract carries no antenna figures, since the kit's LEFs give none and
# the abstract writer has no option for them. This sums, by pin class, what
# the cell LEFs give on the net of each pin of the final DEF, with the drawn
# gate area from the kit's cell netlists, and fails while the LEFs give none.
.PHONY: pin-antenna
pin-antenna: $(BUILD)/final/$(DESIGN).def
	python3 scripts/pin_antenna.py $< \
		--lef $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		$(foreach ram,fakeram_256x64 fakeram7_64x256,$(FLOW_HOME)/platforms/asap7/lef/$(ram).lef) \
		--cdl $(foreach vt,R L SL,$(PDK_ROOT)/asap7/netlist/asap7sc7p5t_28_$(vt).cdl)

# PICTURE
picture: $(BUILD)/placed.png

$(BUILD)/placed.png: $(BUILD)/placed.def
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ openroad -no_splash -exit flow/picture.tcl

$(BUILD)/routed.png: $(BUILD)/final/$(DESIGN).gds
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/final/$(DESIGN).def IMAGE=$@ openroad -no_splash -exit flow/picture.tcl

# The README's pictures are these images, copied by hand after a run that the
# README names.
doc/placed.png: $(BUILD)/placed.png
	cp $< $@

doc/routed.png: $(BUILD)/routed.png
	cp $< $@

# MEMORY VIEWS
# The sign-off command counts each memory at the specification's power, which
# its configuration adds to the memory's own. These copies of the kit's views
# keep every timing group and drop the power groups, so that the figure is
# counted once.
MEMORY_VIEWS := build/memory_views
MEMORY_VIEW_FILES := $(MEMORY_VIEWS)/fakeram_256x64.lib $(MEMORY_VIEWS)/fakeram7_64x256.lib

.PHONY: memory-views
memory-views: $(MEMORY_VIEW_FILES)

$(MEMORY_VIEWS)/%.lib: $(LIBERTY)/%.lib scripts/memory_views.py
	python3 scripts/memory_views.py $< $@

# POWER BY CELL CLASS
# The sign-off run's per-instance power, split by how each flop is clocked,
# the clock tree, hold buffers and the rest, on the run's own layout, and
# how far each clock gate stands from its registers.
POWER_RUN ?= build/signoff/$(DESIGN)

.PHONY: power-groups
power-groups:
	@DATABASE=$(POWER_RUN)/layout/final.odb OUT=$(POWER_RUN)/power/classes.tsv \
		openroad -no_splash -exit scripts/clock_classes.tcl > $(POWER_RUN)/power/classes.log 2>&1 \
		|| { tail -5 $(POWER_RUN)/power/classes.log; exit 1; }
	@python3 scripts/power_groups.py $(POWER_RUN)/power/instances.tsv $(POWER_RUN)/power/classes.tsv \
		--limits signoff/$(DESIGN).limits.toml --memories-at-limits
	@DATABASE=$(POWER_RUN)/layout/final.odb openroad -no_splash -exit scripts/clock_gate_places.tcl \
		> $(POWER_RUN)/power/clock_gates.log 2>&1 || { tail -5 $(POWER_RUN)/power/clock_gates.log; exit 1; }
	@grep -A5 '^clock gates' $(POWER_RUN)/power/clock_gates.log

# CHECKS
# Job count
early_run = signoff run signoff/$(DESIGN).toml -j $(1) --out $(BUILD)/early --early $(BUILD)/placed.def

early: $(BUILD)/placed.def memory-views
	$(call early_run,$(THREADS))

check-floorplan: $(BUILD)/placed.def
	DEF=$(BUILD)/floorplan.def STAGE=floorplan CONFIG=flow/config.mk SYNTH=$(BUILD)/synth/synth.v \
		DONT_USE_CELLS='$(DONT_USE_CELLS)' openroad -no_splash -exit scripts/check_floorplan.tcl
	DEF=$(BUILD)/placed.def STAGE=placed CONFIG=flow/config.mk SYNTH=$(BUILD)/synth/synth.v \
		DONT_USE_CELLS='$(DONT_USE_CELLS)' openroad -no_splash -exit scripts/check_floorplan.tcl

# FINAL LAYOUT CHECKS
# The floorplan and scan checks again, and the clock tree in each mode, on the
# final DEF with the flow's extracted parasitics, a count of the hold buffers
# by the endpoint that each one serves, and the abstract against release
# 2.0's. An empty CHECK_SPEF times on placement estimates, and the output
# marks every figure so. Every check runs before the verdict, and each log
# stays in the checks folder.
CHECK_DEF ?= $(BUILD)/final/$(DESIGN).def
CHECK_SPEF ?= $(FLOW_RESULTS)/6_final.spef
CHECKS := $(BUILD)/checks

# ABSTRACT AGAINST RELEASE 2.0
# Later releases must drop into a chip that placed release 2.0's abstract, so
# the outline, pins and obstructions must equal the committed table row for
# row. Release 1.0's table stays for the commits of releases 1.0 to 1.2,
# whose abstract it is. CHECK_LEF=file compares another abstract, and
# ABSTRACT_TABLE=file another table; by default the views are made current
# first.
CHECK_LEF ?= $(VIEWS)/$(DESIGN).lef
ABSTRACT_TABLE ?= signoff/$(DESIGN)_2.0_abstract.tsv
CHECK_LEF_SOURCE := $(if $(filter $(VIEWS)/$(DESIGN).lef,$(CHECK_LEF)),$(VIEWS)/logs/check.log)
check_abstract = python3 scripts/abstract_pins.py $(CHECK_LEF) --against $(ABSTRACT_TABLE)
CHECK_INPUTS = $(CHECK_DEF) $(CHECK_SPEF) $(FLOW_RESULTS)/6_final.odb $(BUILD)/synth/synth.v $(CHECK_LEF) $(ABSTRACT_TABLE) \
	flow/config.mk flow/port_registers.tcl $(wildcard constraints/$(DESIGN)_*.sdc) \
	scripts/check_floorplan.tcl scripts/check_clock_tree.tcl scripts/count_hold_buffers.tcl scripts/abstract_pins.py

.PHONY: check-abstract
check-abstract: $(CHECK_LEF_SOURCE)
	@$(check_abstract)

.PHONY: checks
checks: $(CHECK_DEF) $(CHECK_LEF_SOURCE)
	@mkdir -p $(CHECKS)
	@status=0; \
	$(call record_inputs,$(CHECK_INPUTS),$(CHECKS)/inputs.sha256) || status=1; \
	DEF=$(CHECK_DEF) STAGE=final CONFIG=flow/config.mk SYNTH=$(BUILD)/synth/synth.v DONT_USE_CELLS='$(DONT_USE_CELLS)' \
		$(PNR_SCRIPT) scripts/check_floorplan.tcl > $(CHECKS)/floorplan.log 2>&1 || status=1; \
	echo "floorplan and scan:"; grep -E '^(FAIL|open|Error|\[ERROR|[0-9]+ failures)' $(CHECKS)/floorplan.log; \
	for mode in func shift; do \
		DEF=$(CHECK_DEF) SPEF='$(CHECK_SPEF)' MODE=$$mode SDC=constraints/$(DESIGN)_$$mode.sdc SLOW_LIBS='$(SLOW_LIBS)' \
			$(PNR_SCRIPT) scripts/check_clock_tree.tcl > $(CHECKS)/clock_tree_$$mode.log 2>&1 || status=1; \
		grep -E '^(FAIL|Error|\[ERROR|mode |class |(port registers|macro clock pins|other registers) +[0-9]|[0-9]+ failures)' \
			$(CHECKS)/clock_tree_$$mode.log; \
	done; \
	DATABASE=$(FLOW_RESULTS)/6_final.odb PORT_REGISTERS_TCL=flow/port_registers.tcl \
		$(PNR_SCRIPT) scripts/count_hold_buffers.tcl > $(CHECKS)/hold_buffers.log 2>&1 || status=1; \
	sed -n '/^class /,$$p' $(CHECKS)/hold_buffers.log; \
	$(check_abstract) > $(CHECKS)/abstract.log 2>&1 || status=1; \
	echo "abstract:"; cat $(CHECKS)/abstract.log; \
	exit $$status

# CLOCK TREE BY LEVELS
# Each sink's depth, gates above it and arrival, summed by class of sink, and
# one line for each clock gate with its place, fanout and the depth below
# it, on the final layout at SS.
.PHONY: clock-levels
clock-levels: $(CHECK_DEF)
	@mkdir -p $(BUILD)/reports
	DEF=$(CHECK_DEF) SPEF='$(CHECK_SPEF)' SDC=$(SYNTH_SDC) SLOW_LIBS='$(SLOW_LIBS)' OUT=$(BUILD)/reports/clock_gates.tsv \
		openroad -no_splash -exit scripts/clock_tree_levels.tcl > $(BUILD)/reports/clock_levels.log 2>&1 \
		|| { tail -n 20 $(BUILD)/reports/clock_levels.log; exit 1; }
	@sed -n '/^class /,$$p' $(BUILD)/reports/clock_levels.log

# GLOBAL-ROUTE CONGESTION BY AREA
# The global router's report of overflowed edges, totalled over the central
# region of the lanes and the divider, the chain band and the state column's
# west channel of release 2.0's floorplan, and drawn as a map of 8 um tiles.
DIE_SIZE := $(wordlist 3,4,$(shell sed -n 's/^export DIE_AREA = //p' flow/config.mk))

.PHONY: congestion-map
congestion-map: $(BUILD)/global_route.guide
	@python3 scripts/congestion_map.py $(BUILD)/flow/reports/asap7/$(DESIGN)/base/congestion.rpt --die $(DIE_SIZE) --tile 8 \
		--region centre 51.1 2.2 127.0 246.2 --region band 1.7 106.7 197.0 141.7 --region state_west 117.0 2.2 129.0 246.2

# MEMORY CLOCKS
# Clock arrival at each memory against the registers that drive its inputs,
# hold and setup at its pins, the clock tree's cells and the cell area, at SS
# and FF, on the final layout (extracted). Record r17 also read the tree
# stage's database before repair, which the flow no longer keeps.
HOLD_MARGIN := $(shell sed -n 's/^export HOLD_SLACK_MARGIN = //p' flow/layout.mk)

# Corner, library corner's files, database, parasitics
memory_report = CORNER=$(1) CORNER_LIBS='$(2)' DATABASE=$(FLOW_RESULTS)/$(3).odb SPEF='$(4)' \
	FUNC_SDC=$(SYNTH_SDC) HOLD_MARGIN=$(HOLD_MARGIN) $(PNR_SCRIPT) scripts/report_memory_clocks.tcl \
	> $(CHECKS)/memory_$(3)_$(1).log 2>&1 || status=1; \
	echo "$(3), $(1):"; grep -E '^(gap|memory (input|setup)|clock tree|cell area)' $(CHECKS)/memory_$(3)_$(1).log;

.PHONY: memory-clocks
memory-clocks: $(BUILD)/final/$(DESIGN).gds
	@mkdir -p $(CHECKS)
	@status=0; \
	$(call memory_report,ff,$(FAST_LIBS),6_final,$(CHECK_SPEF)) \
	$(call memory_report,ss,$(SLOW_LIBS),6_final,$(CHECK_SPEF)) \
	exit $$status

# EQUIVALENCE
# The synthesized netlist is proved against the RTL, and the hand-off netlist
# of the routed block against the synthesized one flop by flop, with scan_en
# low. Stitching drives the scan outputs, so they leave both netlists of the
# second proof.
EQUIV := $(BUILD)/equiv
FINAL_NETLIST := $(VIEWS)/$(DESIGN).v

# The views' check log is written last and only when their inputs' content
# has changed, so the netlist is current once the log is.
$(FINAL_NETLIST): $(VIEWS)/logs/check.log ;

equiv: $(BUILD)/synth/synth.v $(FINAL_NETLIST)
	@rm -rf $(EQUIV)
	@mkdir -p $(EQUIV)
	$(WRITE_REFERENCE) -o $(EQUIV)/reference.v $(RTL_FILES) > $(EQUIV)/reference.log 2>&1 || { cat $(EQUIV)/reference.log; exit 1; }
	$(DROP_PORTS) $(BUILD)/synth/synth.v $(EQUIV)/synth.v scan_out
	$(DROP_PORTS) $(FINAL_NETLIST) $(EQUIV)/final.v scan_out
	$(EQUIV_JOB) tools/equiv_rtl.yaml > $(EQUIV)/rtl.yaml
	$(EQUIV_JOB) tools/equiv_final.yaml > $(EQUIV)/final.yaml
	$(call prove_equivalent,rtl)
	$(call prove_equivalent,final)

# SCAN SHIFT AND RESET SIMULATION
# The hand-off netlist runs on behavioural cell models made from the Liberty
# functions, with the memory and clock gate models of the bench. Another
# netlist or RTL can be checked with SIM_NETLIST or SIM_RTL; overriding
# RTL_FILES instead would restart synthesis.
GATE_SIM := build/scansim
SIM_NETLIST ?= $(GATE_SIM)/final.v
SIM_RTL ?= $(RTL_FILES)
GATE_MODELS := $(GATE_SIM)/cells.v tb/models/*.sv

$(GATE_SIM)/final.v: $(FINAL_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(GATE_SIM)/cells.v: $(GATE_SIM)/final.v scripts/cell_models.py
	python3 scripts/cell_models.py $< $@ --liberty $(SLOW_LIBS) --given tb/models/*.sv

# A broken chain fails the trace, and the shift is still simulated so that
# both verdicts are seen.
scan-sim: $(GATE_SIM)/cells.v
	@rm -f $(GATE_SIM)/chains.args $(GATE_SIM)/scan.log
	@$(call record_inputs,$(SIM_NETLIST) $(GATE_SIM)/cells.v $(wildcard tb/models/*.sv) tests/scan/scan_shift_tb.sv \
		scripts/scan_chains.py,$(GATE_SIM)/inputs.sha256)
	@python3 scripts/scan_chains.py $(SIM_NETLIST) --liberty $(SLOW_LIBS) > $(GATE_SIM)/chains.args; \
		trace=$$?; \
		$(call simulate_top,$(SIM_NETLIST) $(GATE_MODELS) tests/scan/scan_shift_tb.sv,scan_shift_tb,$(GATE_SIM)/cache) \
			$$(cat $(GATE_SIM)/chains.args) > $(GATE_SIM)/scan.log 2>&1; \
		status=$$?; grep -E '^(chain|SCAN)|ERROR' $(GATE_SIM)/scan.log; \
		[ $$trace -eq 0 ] && [ $$status -eq 0 ]

# The netlist drives each scan output from the last flop of its chain, which
# holds data and has no reset, so the netlist run leaves scan_out unchecked.
reset-sim: $(GATE_SIM)/cells.v
	@$(call simulate_top,$(SIM_RTL) tb/models/*.sv tests/reset/reset_x_tb.sv,reset_x_tb,$(GATE_SIM)/cache) \
		> $(GATE_SIM)/reset_rtl.log 2>&1; \
		status=$$?; echo "rtl: $$(grep -oE 'RESET (PASS|FAIL).*' $(GATE_SIM)/reset_rtl.log)"; [ $$status -eq 0 ]
	@$(call simulate_top,$(SIM_NETLIST) $(GATE_MODELS) tests/reset/reset_x_tb.sv,reset_x_tb,$(GATE_SIM)/cache) \
		+scan_out_unchecked > $(GATE_SIM)/reset_final.log 2>&1; \
		status=$$?; echo "final: $$(grep -oE 'RESET (PASS|FAIL).*' $(GATE_SIM)/reset_final.log)"; [ $$status -eq 0 ]

# MODEL AND CASES
model:
	python3 model/test_qe_model.py
	python3 model/make_cases.py --check

# PROOFS OF SURVIVING MUTANTS
# Survivors that a proof shows invisible on the ports after reset; see the
# mutation record.
.PHONY: formal
formal:
	@status=0; \
	tests/formal/merge_w_mode.sh $(BUILD)/formal/merge_w_mode || status=1; \
	tests/formal/lane_drain.sh $(BUILD)/formal/lane_drain || status=1; \
	exit $$status

# UNIT BENCHES
UNIT_BENCHES := qe_lane qe_chain qe_divider qe_merge qe_config qe_remainder

unit:
	@mkdir -p $(BUILD)/unit
	@for bench in $(UNIT_BENCHES); do \
		$(SIMULATE) -f tests/unit/$$bench.f --top $${bench}_tb --seed 1 --threads $(THREADS) \
			--cache $(BUILD)/unit/cache > $(BUILD)/unit/$$bench.log 2>&1; \
		status=$$?; last=$$(tail -1 $(BUILD)/unit/$$bench.log); \
		echo "$$bench: $$last"; \
		[ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] || exit 1; \
	done
	@for p in 1 4; do \
		$(SIMULATE) -f tests/unit/qe_divider.f --top qe_divider_tb --seed 1 --threads $(THREADS) \
			--cache $(BUILD)/unit/cache +p=$$p +start_at_done > $(BUILD)/unit/qe_divider_start_at_done_p$$p.log 2>&1; \
		status=$$?; last=$$(tail -1 $(BUILD)/unit/qe_divider_start_at_done_p$$p.log); \
		echo "qe_divider, P = $$p, starts in completion cycles: $$last"; \
		[ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] || exit 1; \
	done

# TOP BENCH IN FOUR STATES
BENCH_FILES := tb/qe_tb_source.sv tb/qe_tb_sink.sv tb/glasgow_qe_tb.sv
BENCH_RUNS := workload shapes single errors barrier chain stall reset_mid reset_min edges long_pass

sim:
	@mkdir -p $(BUILD)/sim
	@for run in $(BENCH_RUNS); do \
		$(SIMULATE) $(RTL_FILES) tb/models/*.sv $(BENCH_FILES) --top glasgow_qe_tb --seed 1 \
			--threads $(THREADS) --cache $(BUILD)/sim/cache +test=$$run +period_ns=0.69 > $(BUILD)/sim/$$run.log 2>&1; \
		status=$$?; last=$$(grep -E '^BENCH (PASS|FAIL)' $(BUILD)/sim/$$run.log | tail -1); \
		echo "$$run: $$last"; \
		[ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] || exit 1; \
	done
	@$(SIMULATE) $(RTL_FILES) tb/models/*.sv $(BENCH_FILES) --top glasgow_qe_tb --seed 1 \
		--threads $(THREADS) --cache $(BUILD)/sim/cache +test=workload +period_ns=0.69 \
		+cases=tests/cases/one_group > $(BUILD)/sim/workload_one_group.log 2>&1; \
		status=$$?; last=$$(grep -E '^BENCH (PASS|FAIL)' $(BUILD)/sim/workload_one_group.log | tail -1); \
		echo "workload, one group: $$last"; \
		[ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]
	@python3 scripts/quotient_rate.py $(BUILD)/sim/workload_one_group.log

# SIGN-OFF OF THE BENCH AND ITS MUTANTS
bench: memory-views
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --out $(BUILD)/signoff-bench --only lock,design,bench,mutants,coverage

clean:
	rm -rf $(BUILD)

# PAIR
# Two abutted instances and their south tap, signed off with the block's
# views. Its RTL lies in rtl/pair/, out of the block's wildcard.
PAIR := qe_pair
PAIR_BUILD := build/$(PAIR)
PAIR_RTL_FILES := $(RTL_FILES) rtl/pair/qe_tap_buffer.sv rtl/pair/qe_pair.sv
PAIR_BENCH_FILES := tb/qe_tb_source.sv tb/qe_tb_sink.sv tb/pair/qe_pair_tb.sv
PAIR_MODELS := tb/models/*.sv tb/pair/BUFx12_ASAP7_75t_L.sv
PAIR_RUNS := batch cases mirror long edges chain reset_row reset_pair

.PHONY: pair-sim pair-bench
pair-sim:
	@mkdir -p $(PAIR_BUILD)/sim
	@for run in $(PAIR_RUNS); do \
		$(SIMULATE) $(PAIR_RTL_FILES) $(PAIR_MODELS) $(PAIR_BENCH_FILES) --top qe_pair_tb --seed 1 \
			--threads $(THREADS) --cache $(PAIR_BUILD)/sim/cache +test=$$run +period_ns=0.69 > $(PAIR_BUILD)/sim/$$run.log 2>&1; \
		status=$$?; last=$$(grep -E '^BENCH (PASS|FAIL)' $(PAIR_BUILD)/sim/$$run.log | tail -1); \
		echo "$$run: $$last"; \
		[ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] || exit 1; \
	done

pair-bench:
	signoff run signoff/$(PAIR).toml -j $(THREADS) --out $(PAIR_BUILD)/signoff-bench --only lock,design,bench \
		-D views=$(BLOCK_VIEWS)

# PAIR SYNTHESIS
PAIR_SYNTH_FILES := rtl/qe_pkg.sv rtl/glasgow_qe.sv rtl/pair/qe_tap_buffer.sv rtl/pair/qe_pair.sv
PAIR_SYNTH_LIBS := $(LIBERTY)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
	$(LIBERTY)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz

.PHONY: pair-synth
pair-synth: $(PAIR_BUILD)/synth/synth.v

$(PAIR_BUILD)/synth/synth.v: $(PAIR_SYNTH_FILES) tools/pair_synth.tcl
	@mkdir -p $(@D)
	$(PAIR_SYNTHESIZE) > $(PAIR_BUILD)/synth/synth.log 2>&1 || { tail -20 $(PAIR_BUILD)/synth/synth.log; exit 1; }
	@grep -c BUFx12_ASAP7_75t_L $@

# BLOCK VIEWS FOR THE PAIR
# The pair reads the block only through a folder of views, which BLOCK_VIEWS
# names for the layout, the GDS, flat timing, the picture and sign-off; the
# constraints take the mean clock arrival from the folder of the timing model
# that is loaded. By default it is the folder that make views writes and
# keeps current; another folder must already hold trial views.
BLOCK_VIEWS ?= $(VIEWS)
BLOCK_VIEW_FILES := $(addprefix $(BLOCK_VIEWS)/glasgow_qe,.lef .gds _ss.lib _tt.lib _ff.lib _arrival.tcl .v .spef)

.PHONY: pair-views
pair-views:
ifeq ($(BLOCK_VIEWS),$(VIEWS))
	@$(MAKE) --no-print-directory views || \
		{ echo "pair-views: make views failed or cannot run yet; the pair needs the block's views in $(BLOCK_VIEWS), or BLOCK_VIEWS=folder with trial views"; exit 1; }
endif
	@for view in $(BLOCK_VIEW_FILES); do \
		[ -f $$view ] || { echo "pair-views: $$view is missing"; exit 1; }; \
	done

# PAIR LAYOUT
# Blocks abutted, tap buffers, pins, the chip grid on M8 and M9, and the
# strip's routing, then the GDS with the block's and the kit's cells in it.
# Each restarts only when its inputs' content changes.
PAIR_STAMPS := $(PAIR_BUILD)/stamps
PAIR_FINAL := $(PAIR_BUILD)/final
PAIR_LAYOUT_FILES := $(sort $(wildcard flow/pair/*))
PAIR_PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PAIR_LEFS := $(PAIR_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PAIR_PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(BLOCK_VIEWS)/glasgow_qe.lef
# The kit's cells come first, so every cell in the block's GDS that is the
# kit's is written once, from the kit.
PAIR_GDS_LIBRARIES := $(foreach vt,R L SL,$(PAIR_PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	$(BLOCK_VIEWS)/glasgow_qe.gds

$(PAIR_STAMPS)/route: $(PAIR_BUILD)/synth/synth.v pair-views FORCE
	$(call stamp,$(PAIR_BUILD)/synth/synth.v $(BLOCK_VIEWS)/glasgow_qe.lef $(PAIR_LAYOUT_FILES),$(BLOCK_VIEWS))

$(PAIR_STAMPS)/gds: $(PAIR_FINAL)/qe_pair.def pair-views FORCE
	$(call stamp,$(PAIR_FINAL)/qe_pair.def $(PAIR_LEFS) $(PAIR_GDS_LIBRARIES) scripts/pair_gds.py,$(PAIR_PLATFORM_DIR))

.PHONY: pair-route pair-layout pair-gds
pair-route pair-layout: $(PAIR_FINAL)/qe_pair.def

$(PAIR_FINAL)/qe_pair.def: $(PAIR_STAMPS)/route
	$(MAKE) --no-print-directory -f flow/pair/config.mk -f flow/pair/layout.mk layout \
		PNR='$(PNR_SCRIPT)' BLOCK_VIEWS=$(BLOCK_VIEWS)

pair-gds: $(PAIR_FINAL)/qe_pair.gds

$(PAIR_FINAL)/qe_pair.gds: $(PAIR_STAMPS)/gds
	@mkdir -p $(PAIR_BUILD)/reports
	python3 scripts/pair_gds.py --def $(PAIR_FINAL)/qe_pair.def --lyt $(PAIR_PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(PAIR_LEFS) --gds $(PAIR_GDS_LIBRARIES) -o $@ \
		> $(PAIR_BUILD)/reports/gds.log 2>&1 || { cat $(PAIR_BUILD)/reports/gds.log; exit 1; }
	@grep '^GDS:' $(PAIR_BUILD)/reports/gds.log

# PAIR N-WELLS
# Each n-well piece of the pair's GDS must hold a tap cell. This stands in
# for the sign-off command's lvs wells item at the pair (see signoff/pending).
.PHONY: pair-wells
pair-wells: $(PAIR_FINAL)/qe_pair.gds
	python3 scripts/check_wells.py $< --top $(PAIR)

# PAIR EARLY SIGN-OFF
# Constraints in both modes and the strip's taps, on the routed DEF, with the
# block's Liberty views.
.PHONY: pair-early
pair-early: $(PAIR_FINAL)/qe_pair.def
	signoff run signoff/$(PAIR).toml -j $(THREADS) --out $(PAIR_BUILD)/early --early $< -D views=$(BLOCK_VIEWS)

# PAIR FLAT TIMING
# Each corner is timed twice: with the block's Liberty model in both instances,
# and flat, with the block's final netlist and its SPEF under each instance.
# Setup is judged at SS and hold at FF, and every boundary path must agree
# within 10 ps.
PAIR_DATABASE ?= $(PAIR_BUILD)/final/$(PAIR).odb
PAIR_FLAT ?= $(PAIR_BUILD)/flat
PAIR_FLAT_SDC := constraints/$(PAIR)_func.sdc

# The two corners run side by side, each on half the threads.
PAIR_FLAT_THREADS := $(shell echo $$(( $(THREADS) > 1 ? $(THREADS) / 2 : 1 )))

pair_corner_libs = $(foreach vt,LVT RVT SLVT,\
	$(LIBERTY)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIBERTY)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIBERTY)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(LIBERTY)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
	$(LIBERTY)/fakeram_256x64.lib $(LIBERTY)/fakeram7_64x256.lib

# A SPEF a corner is taken where the views hold one.
pair_block_spef = $(firstword $(wildcard $(BLOCK_VIEWS)/$(DESIGN)_$(1).spef) $(BLOCK_VIEWS)/$(DESIGN).spef)

# Session, corner, check, library corner. A session that stops loses its
# results, which fails the comparison.
pair_session = SESSION=$(1) CORNER=$(2) CHECK=$(3) CELL_LIBS='$(call pair_corner_libs,$(4))' \
	BLOCK_MODEL=$(BLOCK_VIEWS)/$(DESIGN)_$(2).lib BLOCK_NETLIST=$(BLOCK_VIEWS)/$(DESIGN).v \
	BLOCK_SPEF=$(call pair_block_spef,$(2)) PAIR_NETLIST=$(PAIR_FLAT)/$(PAIR).v PAIR_SPEF=$(PAIR_FLAT)/$(PAIR).spef \
	SDC=$(PAIR_FLAT_SDC) OUT=$(PAIR_FLAT)/$(1)_$(2).tsv \
	sta -no_splash -threads $(PAIR_FLAT_THREADS) -exit scripts/pair_flat_timing.tcl > $(PAIR_FLAT)/$(1)_$(2).log 2>&1 \
	|| { echo "$(1) $(2): failed, see $(PAIR_FLAT)/$(1)_$(2).log"; grep -m3 -E '^Error' $(PAIR_FLAT)/$(1)_$(2).log; \
	rm -f $(PAIR_FLAT)/$(1)_$(2).tsv; }

# The layout writes its database beside the routed DEF.
$(PAIR_FINAL)/$(PAIR).odb: $(PAIR_FINAL)/qe_pair.def ;

PAIR_FLAT_INPUTS = $(PAIR_DATABASE) $(BLOCK_VIEWS)/$(DESIGN).v $(call pair_block_spef,ss) $(call pair_block_spef,ff) \
	$(BLOCK_VIEWS)/$(DESIGN)_ss.lib $(BLOCK_VIEWS)/$(DESIGN)_ff.lib $(BLOCK_VIEWS)/$(DESIGN)_arrival.tcl \
	$(wildcard constraints/$(PAIR)_*.sdc) scripts/pair_parasitics.tcl scripts/pair_flat_timing.tcl scripts/pair_flat_compare.py

.PHONY: pair-flat
pair-flat: $(PAIR_DATABASE) pair-views
	@rm -rf $(PAIR_FLAT)
	@mkdir -p $(PAIR_FLAT)
	@$(call record_inputs,$(PAIR_FLAT_INPUTS),$(PAIR_FLAT)/inputs.sha256)
	PAIR_DATABASE=$(PAIR_DATABASE) RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules PAIR_SPEF=$(PAIR_FLAT)/$(PAIR).spef \
		PAIR_NETLIST=$(PAIR_FLAT)/$(PAIR).v $(PNR_SCRIPT) scripts/pair_parasitics.tcl > $(PAIR_FLAT)/parasitics.log 2>&1 \
		|| { tail -20 $(PAIR_FLAT)/parasitics.log; exit 1; }
	@{ $(call pair_session,model,ss,setup,SS); $(call pair_session,flat,ss,setup,SS); } & \
	{ $(call pair_session,model,ff,hold,FF); $(call pair_session,flat,ff,hold,FF); } & \
	{ $(call pair_session,model,tt,setup,TT); } & \
	wait; \
	grep -h '^clock pin transition' $(PAIR_FLAT)/model_ss.log $(PAIR_FLAT)/model_tt.log $(PAIR_FLAT)/model_ff.log; \
	python3 scripts/pair_flat_compare.py --corner $(PAIR_FLAT)/model_ss.tsv $(PAIR_FLAT)/flat_ss.tsv \
		--corner $(PAIR_FLAT)/model_ff.tsv $(PAIR_FLAT)/flat_ff.tsv > $(PAIR_FLAT)/compare.log; \
	compared=$$?; cat $(PAIR_FLAT)/compare.log; exit $$compared

# The pair's picture, copied by hand like the block's.
doc/pair.png: $(PAIR_FINAL)/qe_pair.def pair-views
	QT_QPA_PLATFORM=offscreen DEF=$< BLOCK_LEF=$(BLOCK_VIEWS)/$(DESIGN).lef IMAGE=$@ \
		openroad -no_splash -exit flow/pair/picture.tcl

# ROUTING GATE
# Router violations or negative slack after routing fail unless signoff/pending
# lists them.
.PHONY: route-check pair-route-check
route-check: $(BUILD)/final/$(DESIGN).gds
	python3 scripts/check_route.py --name $(DESIGN) --route-log $(BUILD)/flow/logs/asap7/$(DESIGN)/base/5_2_route.log \
		--timing $(BUILD)/reports/route_timing.log

pair-route-check: $(PAIR_FINAL)/qe_pair.def
	python3 scripts/check_route.py --name $(PAIR) --route-log $(PAIR_BUILD)/reports/layout.log

# HOLD TRIM GUARDS
# The trim's apply step runs on the balanced layout and tables of a routed
# build three times: as they are, with a routing obstruction over a pin that
# it routes again, and with tables that let five chains lose every buffer.
# The first must pass. The second must stop on the routing violations left,
# and the third must leave ends below 0 ps and 5 ps below the unchanged
# input's after the removals, put hold buffers back and end within the guard
# of the margin. On layout u3 the repair stops 0.4 ps short of the margin on
# the unchanged input too.
# TRIM_GUARD_BUILD=folder takes the inputs from another build.
TRIM_GUARD_BUILD ?= $(BUILD)
TRIM_GUARDS := $(BUILD)/trim_guards
TRIM_GUARD_DB := $(TRIM_GUARD_BUILD)/flow/results/asap7/$(DESIGN)/base/5_4_balance.odb
TRIM_GUARD_TABLES := $(TRIM_GUARD_BUILD)/reports/hold_trim_fast.txt $(TRIM_GUARD_BUILD)/reports/hold_trim_slow.txt
SHORT_END_TABLES := $(TRIM_GUARDS)/short_end_fast.txt $(TRIM_GUARDS)/short_end_slow.txt

# Name, database, tables
trim_guard_run = $(call trim_apply,$(2),$(3),$(TRIM_GUARDS)/$(1).odb,$(TRIM_GUARDS)/$(1).spef,$(TRIM_GUARDS)/$(1).log); \
	$(1)=$$?; echo "$(1): exit $$$(1)"; grep -E 'Hold trim:' $(TRIM_GUARDS)/$(1).log

.PHONY: trim-guards
trim-guards:
	@for file in $(TRIM_GUARD_DB) $(TRIM_GUARD_TABLES); do \
		[ -f $$file ] || { echo "trim-guards: $$file is missing"; exit 1; }; \
	done
	@rm -rf $(TRIM_GUARDS)
	@mkdir -p $(TRIM_GUARDS)
	@DATABASE=$(TRIM_GUARD_DB) TRIM_TABLES='$(TRIM_GUARD_TABLES)' OUT=$(TRIM_GUARDS)/bad_route_input.odb \
		$(PNR_SCRIPT) tests/trim/bad_route.tcl > $(TRIM_GUARDS)/bad_route_input.log 2>&1 \
		|| { tail -5 $(TRIM_GUARDS)/bad_route_input.log; exit 1; }
	@TRIM_TABLES='$(TRIM_GUARD_TABLES)' OUT_TABLES='$(SHORT_END_TABLES)' \
		$(PNR_SCRIPT) tests/trim/short_end.tcl > $(TRIM_GUARDS)/short_end_input.log 2>&1 \
		|| { tail -5 $(TRIM_GUARDS)/short_end_input.log; exit 1; }
	@grep -hE '^(Bad route|Short end):' $(TRIM_GUARDS)/bad_route_input.log $(TRIM_GUARDS)/short_end_input.log
	@status=0; \
	$(call trim_guard_run,unchanged,$(TRIM_GUARD_DB),$(TRIM_GUARD_TABLES)); \
	$(call trim_guard_run,bad_route,$(TRIM_GUARDS)/bad_route_input.odb,$(TRIM_GUARD_TABLES)); \
	$(call trim_guard_run,short_end,$(TRIM_GUARD_DB),$(SHORT_END_TABLES)); \
	if [ $$unchanged -ne 0 ]; then \
		echo "trim-guards: FAIL: the trim stops on the unchanged input"; status=1; \
	fi; \
	if [ $$bad_route -ne 0 ] && grep -qE 'Hold trim: [1-9][0-9]* routing violations left$$' $(TRIM_GUARDS)/bad_route.log; then \
		echo "trim-guards: routing guard fired"; \
	else \
		echo "trim-guards: FAIL: no stop on routing violations left"; status=1; \
	fi; \
	plain=$$(sed -nE 's/^Hold trim: after the removals, worst hold slack ([-0-9.]+) ps$$/\1/p' $(TRIM_GUARDS)/unchanged.log); \
	short=$$(sed -nE 's/^Hold trim: after the removals, worst hold slack ([-0-9.]+) ps$$/\1/p' $(TRIM_GUARDS)/short_end.log); \
	result=$$(sed -nE 's/^Hold trim: [0-9]+ buffers removed, ([0-9]+) put back by repair; worst hold slack ([-0-9.]+) ps.*/\1 \2/p' \
		$(TRIM_GUARDS)/short_end.log); \
	if [ $$short_end -eq 0 ] && [ -n "$$plain" ] && [ -n "$$short" ] && [ -n "$$result" ] && \
		echo $$plain $$short $$result | awk '{ exit !($$2 < 0 && $$2 < $$1 - 5 && $$3 > 0 && $$4 >= $(HOLD_TRIM_MARGIN) - $(HOLD_TRIM_GUARD)) }'; then \
		echo "trim-guards: repair guard fired, ends at $$short ps after the removals against $$plain ps unchanged"; \
	else \
		echo "trim-guards: FAIL: ends not 5 ps shorter than the unchanged input's after the removals, no hold buffers put back, or hold slack left under $(HOLD_TRIM_MARGIN) - $(HOLD_TRIM_GUARD) ps"; status=1; \
	fi; \
	exit $$status

# CONTINUOUS INTEGRATION
# The early sign-off reads only the placed design and times it in sessions of
# one thread each, so it runs on threads of its own beside the clock tree,
# routing and every stage after them. Its verdict still decides, after they
# have run.
CI_EARLY_THREADS := 2
CI_EARLY_LOG := $(BUILD)/reports/early.log

.PHONY: ci-layout
ci: model formal unit sim bench check-floorplan memory-views
	@mkdir -p $(BUILD)/reports
	@$(call early_run,$(CI_EARLY_THREADS)) > $(CI_EARLY_LOG) 2>&1 & early=$$!; \
	status=0; \
	$(MAKE) --no-print-directory ci-layout || status=1; \
	wait $$early; early_status=$$?; \
	echo "early sign-off:"; cat $(CI_EARLY_LOG); \
	[ $$early_status -eq 0 ] && [ $$status -eq 0 ]

ci-layout: route-check checks equiv scan-sim reset-sim pair-bench pair-gds pair-route-check pair-early

# SIGN-OFF
# SUPPLY SOURCES
# The block's drop check feeds it where the chip grid's M8 straps, as the
# pair's grid draws them, cross the block's M7 straps. The pair's strip lies
# below the block; the first M8 strap is VSS, and its VDD strap lies one
# strap width and spacing above it.
grid_setting = $(shell sed -n 's/^export $(1) = //p' flow/pair/config.mk)
GRID_M8_PITCH := $(call grid_setting,GRID_M8_PITCH)
GRID_M8_OFFSET := $(call grid_setting,GRID_M8_OFFSET)
GRID_M8_SPACING := $(call grid_setting,GRID_M8_SPACING)
GRID_STRAP_WIDTH := $(call grid_setting,GRID_STRAP_WIDTH)
TAP_STRIP_HEIGHT := $(call grid_setting,TAP_STRIP_HEIGHT)
power_sources = python3 scripts/power_sources.py $(BUILD)/final/$(DESIGN).def $(1) \
	--pitch $(GRID_M8_PITCH) \
	--offset $(shell python3 -c 'print(round($(GRID_M8_OFFSET) - $(TAP_STRIP_HEIGHT) + $(GRID_STRAP_WIDTH) + $(GRID_M8_SPACING), 4))') \
	$(shell python3 -c 'print(round($(GRID_M8_OFFSET) - $(TAP_STRIP_HEIGHT), 4))')

# The sign-off command reads the committed copy, which CI needs before any
# build, so the sources are written under build/ and the committed copy must
# equal them. Only make update-power-sources writes the checkout.
POWER_SOURCES := $(BUILD)/power/$(DESIGN).sources.toml
COMMITTED_SOURCES := signoff/$(DESIGN).sources.toml

.PHONY: power-sources update-power-sources
power-sources: $(BUILD)/final/$(DESIGN).gds
	@mkdir -p $(dir $(POWER_SOURCES))
	$(call power_sources,$(POWER_SOURCES))
	@diff $(COMMITTED_SOURCES) $(POWER_SOURCES) > $(POWER_SOURCES).diff; \
	case $$? in \
		0) echo "power-sources: $(COMMITTED_SOURCES) equals the sources of this layout and grid";; \
		1) head -20 $(POWER_SOURCES).diff; \
			echo "power-sources: FAIL: $(COMMITTED_SOURCES) differs from $(POWER_SOURCES) in $$(grep -c '^[<>]' $(POWER_SOURCES).diff) lines;" \
				"run make update-power-sources and commit the file"; exit 1;; \
		*) echo "power-sources: FAIL: cannot compare $(COMMITTED_SOURCES) with $(POWER_SOURCES)"; exit 1;; \
	esac

update-power-sources: $(BUILD)/final/$(DESIGN).gds
	$(call power_sources,$(COMMITTED_SOURCES))

# Every level from its sources to GDS, the sign-off command on each, and the
# project's own checks. Every step runs before the verdict. The project's own
# checks run beside the block's sign-off, which takes most of the time, and
# their log is printed at the end.
.PHONY: signoff
PROJECT_CHECKS_LOG := build/signoff/project_checks.log

# The block's whole run fits this machine's memory at four jobs, whatever
# THREADS the layout stages take.
SIGNOFF_THREADS ?= 4

signoff: route-check views pair-gds power-sources memory-views
	@mkdir -p $(dir $(PROJECT_CHECKS_LOG))
	@{ status=0; for target in checks scan-sim reset-sim pair-flat pair-wells; do \
		echo "== make $$target"; $(MAKE) --no-print-directory $$target || { status=1; echo "== make $$target failed"; }; \
	done; exit $$status; } > $(PROJECT_CHECKS_LOG) 2>&1 & project=$$!; \
	status=0; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_THREADS) --out build/signoff/$(DESIGN) || status=1; \
	signoff run signoff/$(PAIR).toml -j $(SIGNOFF_THREADS) --out build/signoff/$(PAIR) -D views=$(BLOCK_VIEWS) || status=1; \
	wait $$project || status=1; \
	cat $(PROJECT_CHECKS_LOG); \
	exit $$status

# HAND-OFF PACKAGE
# The views, the measured reports of both levels and a manifest, in one
# folder for the chip's team. It rebuilds nothing, since a rebuilt input
# would no longer be the one that was signed off, so make signoff must have
# run first on the same layout. The target fails on any report that is
# missing, unreadable or incomplete, on any input whose content differs from
# the checksum recorded when its report was made, and on a block that is not
# signed off. LAYOUT_RUN names the layout run in the manifest.
HANDOFF := build/handoff
LAYOUT_RUN ?=

.PHONY: handoff
handoff:
	python3 scripts/handoff.py --build build --out $(HANDOFF) --run '$(LAYOUT_RUN)'

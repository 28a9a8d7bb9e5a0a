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

$(STAMPS)/synth: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl,$(SLOW_LIBS) $(DONT_USE_CELLS))

$(STAMPS)/floorplan: $(BUILD)/synth/synth.v FORCE
	$(call stamp,$< $(SDC_FILES) flow/config.mk flow/floorplan.tcl flow/scan_swap.tcl flow/macro_place.tcl flow/pdn.tcl flow/pins.tcl,$(DONT_USE_CELLS) $(CORE_UTILIZATION))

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

# Clock tree, routing and sign-off stages follow placement here.

# PICTURE
picture: $(BUILD)/placed.png

$(BUILD)/placed.png: $(BUILD)/placed.def
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ openroad -no_splash -exit flow/picture.tcl

# The README's picture is this image, copied by hand after a run that the
# README names.
doc/placed.png: $(BUILD)/placed.png
	cp $< $@

# CHECKS
early: $(BUILD)/placed.def
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --out $(BUILD)/early --early $<

check-floorplan: $(BUILD)/placed.def
	DEF=$(BUILD)/floorplan.def STAGE=floorplan CONFIG=flow/config.mk \
		openroad -no_splash -exit scripts/check_floorplan.tcl
	DEF=$(BUILD)/placed.def STAGE=placed CONFIG=flow/config.mk \
		openroad -no_splash -exit scripts/check_floorplan.tcl

# FINAL LAYOUT CHECKS
# The floorplan and scan checks again, and the clock tree in each mode, on the
# final DEF with the flow's extracted parasitics. An empty CHECK_SPEF times on
# placement estimates, and the output marks every figure so. Every check runs
# before the verdict, and each log stays in the checks folder.
CHECK_DEF ?= $(BUILD)/final/$(DESIGN).def
CHECK_SPEF ?= $(FLOW_RESULTS)/6_final.spef
CHECKS := $(BUILD)/checks

.PHONY: checks
checks: $(CHECK_DEF)
	@mkdir -p $(CHECKS)
	@status=0; \
	DEF=$(CHECK_DEF) STAGE=final CONFIG=flow/config.mk SYNTH=$(BUILD)/synth/synth.v \
		$(PNR_SCRIPT) scripts/check_floorplan.tcl > $(CHECKS)/floorplan.log 2>&1 || status=1; \
	echo "floorplan and scan:"; grep -E '^(FAIL|Error|\[ERROR|[0-9]+ failures)' $(CHECKS)/floorplan.log; \
	for mode in func shift; do \
		DEF=$(CHECK_DEF) SPEF='$(CHECK_SPEF)' MODE=$$mode SDC=constraints/$(DESIGN)_$$mode.sdc SLOW_LIBS='$(SLOW_LIBS)' \
			$(PNR_SCRIPT) scripts/check_clock_tree.tcl > $(CHECKS)/clock_tree_$$mode.log 2>&1 || status=1; \
		grep -E '^(FAIL|Error|\[ERROR|mode |class |(port registers|macro clock pins|other registers) +[0-9]|[0-9]+ failures)' \
			$(CHECKS)/clock_tree_$$mode.log; \
	done; \
	exit $$status

# EQUIVALENCE
# The synthesized netlist is proved against the RTL, and the placed one against
# the synthesized one flop by flop, with scan_en low. Stitching drives the scan
# outputs, so they leave both netlists of the second proof.
EQUIV := $(BUILD)/equiv

equiv: $(BUILD)/synth/synth.v $(BUILD)/placed.def
	@rm -rf $(EQUIV)
	@mkdir -p $(EQUIV)
	$(WRITE_REFERENCE) -o $(EQUIV)/reference.v $(RTL_FILES) > $(EQUIV)/reference.log 2>&1 || { cat $(EQUIV)/reference.log; exit 1; }
	$(call write_netlist,$(FLOW_RESULTS)/3_place.odb,$(EQUIV)/placed_full.v) > $(EQUIV)/placed_full.log
	$(DROP_PORTS) $(BUILD)/synth/synth.v $(EQUIV)/synth.v scan_out
	$(DROP_PORTS) $(EQUIV)/placed_full.v $(EQUIV)/placed.v scan_out
	$(EQUIV_JOB) tools/equiv_rtl.yaml > $(EQUIV)/rtl.yaml
	$(EQUIV_JOB) tools/equiv_placed.yaml > $(EQUIV)/placed.yaml
	$(call prove_equivalent,rtl)
	$(call prove_equivalent,placed)

# SCAN SHIFT AND RESET SIMULATION
# The placed netlist runs on behavioural cell models made from the Liberty
# functions, with the memory and clock gate models of the bench. Another
# netlist or RTL can be checked with SIM_NETLIST or SIM_RTL; overriding
# RTL_FILES instead would restart synthesis.
GATE_SIM := build/scansim
SIM_NETLIST ?= $(GATE_SIM)/placed.v
SIM_RTL ?= $(RTL_FILES)
GATE_MODELS := $(GATE_SIM)/cells.v tb/models/*.sv

$(GATE_SIM)/placed.v: $(BUILD)/placed.def
	@mkdir -p $(@D)
	$(call write_netlist,$(FLOW_RESULTS)/3_place.odb,$@) > $(GATE_SIM)/netlist.log

$(GATE_SIM)/cells.v: $(GATE_SIM)/placed.v scripts/cell_models.py
	python3 scripts/cell_models.py $< $@ --liberty $(SLOW_LIBS) --given tb/models/*.sv

# A broken chain fails the trace, and the shift is still simulated so that
# both verdicts are seen.
scan-sim: $(GATE_SIM)/cells.v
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
		+scan_out_unchecked > $(GATE_SIM)/reset_placed.log 2>&1; \
		status=$$?; echo "placed: $$(grep -oE 'RESET (PASS|FAIL).*' $(GATE_SIM)/reset_placed.log)"; [ $$status -eq 0 ]

# MODEL AND CASES
model:
	python3 model/test_qe_model.py
	python3 model/make_cases.py --check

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

# TOP BENCH IN FOUR STATES
BENCH_FILES := tb/qe_tb_source.sv tb/qe_tb_sink.sv tb/glasgow_qe_tb.sv
BENCH_RUNS := workload shapes single errors barrier chain stall reset_mid reset_min edges

sim:
	@mkdir -p $(BUILD)/sim
	@for run in $(BENCH_RUNS); do \
		$(SIMULATE) $(RTL_FILES) tb/models/*.sv $(BENCH_FILES) --top glasgow_qe_tb --seed 1 \
			--threads $(THREADS) --cache $(BUILD)/sim/cache +test=$$run +period_ns=0.69 > $(BUILD)/sim/$$run.log 2>&1; \
		status=$$?; last=$$(grep -E '^BENCH (PASS|FAIL)' $(BUILD)/sim/$$run.log | tail -1); \
		echo "$$run: $$last"; \
		[ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] || exit 1; \
	done

# SIGN-OFF OF THE BENCH AND ITS MUTANTS
bench:
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --out $(BUILD)/signoff-bench --only lock,design,bench,mutants

# CONTINUOUS INTEGRATION
ci: model unit sim reset-sim bench check-floorplan scan-sim early equiv
	@echo "1 passed, 0 failed: ci"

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
PAIR_RUNS := batch cases chain reset_row reset_pair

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
	signoff run signoff/$(PAIR).toml -j $(THREADS) --out $(PAIR_BUILD)/signoff-bench --only lock,design,bench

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

# PAIR LAYOUT
# Blocks abutted, tap buffers, pins, the chip grid on M8 and M9, and the
# strip's routing; BLOCK_VIEWS=folder takes a trial abstract of the block.
.PHONY: pair-layout
pair-layout: $(PAIR_BUILD)/synth/synth.v
	$(MAKE) --no-print-directory -f flow/pair/config.mk -f flow/pair/layout.mk layout PNR='$(PNR_SCRIPT)'

# PAIR FLAT TIMING
# Each corner is timed twice: with the block's Liberty model in both instances,
# and flat, with the block's final netlist and its SPEF under each instance.
# Setup is judged at SS and hold at FF, and every boundary path must agree
# within 10 ps. PAIR_VIEWS can name trial views of the block.
PAIR_VIEWS ?= build/glasgow_qe/views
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
pair_block_spef = $(firstword $(wildcard $(PAIR_VIEWS)/$(DESIGN)_$(1).spef) $(PAIR_VIEWS)/$(DESIGN).spef)

# Session, corner, check, library corner. A session that stops loses its
# results, which fails the comparison.
pair_session = SESSION=$(1) CORNER=$(2) CHECK=$(3) CELL_LIBS='$(call pair_corner_libs,$(4))' \
	BLOCK_MODEL=$(PAIR_VIEWS)/$(DESIGN)_$(2).lib BLOCK_NETLIST=$(PAIR_VIEWS)/$(DESIGN).v \
	BLOCK_SPEF=$(call pair_block_spef,$(2)) PAIR_NETLIST=$(PAIR_FLAT)/$(PAIR).v PAIR_SPEF=$(PAIR_FLAT)/$(PAIR).spef \
	SDC=$(PAIR_FLAT_SDC) OUT=$(PAIR_FLAT)/$(1)_$(2).tsv \
	sta -no_splash -threads $(PAIR_FLAT_THREADS) -exit scripts/pair_flat_timing.tcl > $(PAIR_FLAT)/$(1)_$(2).log 2>&1 \
	|| { echo "$(1) $(2): failed, see $(PAIR_FLAT)/$(1)_$(2).log"; grep -m3 -E '^Error' $(PAIR_FLAT)/$(1)_$(2).log; \
	rm -f $(PAIR_FLAT)/$(1)_$(2).tsv; }

.PHONY: pair-flat
pair-flat: $(PAIR_DATABASE)
	@rm -rf $(PAIR_FLAT)
	@mkdir -p $(PAIR_FLAT)
	PAIR_DATABASE=$< RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules PAIR_SPEF=$(PAIR_FLAT)/$(PAIR).spef \
		PAIR_NETLIST=$(PAIR_FLAT)/$(PAIR).v $(PNR_SCRIPT) scripts/pair_parasitics.tcl > $(PAIR_FLAT)/parasitics.log 2>&1 \
		|| { tail -20 $(PAIR_FLAT)/parasitics.log; exit 1; }
	@{ $(call pair_session,model,ss,setup,SS); $(call pair_session,flat,ss,setup,SS); } & \
	{ $(call pair_session,model,ff,hold,FF); $(call pair_session,flat,ff,hold,FF); } & \
	wait; \
	python3 scripts/pair_flat_compare.py --corner $(PAIR_FLAT)/model_ss.tsv $(PAIR_FLAT)/flat_ss.tsv \
		--corner $(PAIR_FLAT)/model_ff.tsv $(PAIR_FLAT)/flat_ff.tsv > $(PAIR_FLAT)/compare.log; \
	compared=$$?; cat $(PAIR_FLAT)/compare.log; exit $$compared

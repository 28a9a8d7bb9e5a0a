# Run from the repository root with flow/pair/config.mk, whose settings reach
# the scripts as environment variables; PNR is the layout tool's command line.
layout:
	@mkdir -p $(RESULTS) $(REPORTS)
	$(PNR) flow/pair/layout.tcl > $(REPORTS)/layout.log 2>&1 || { tail -20 $(REPORTS)/layout.log; exit 1; }
	@grep -E 'Tap:|Pin placement|Number of violations' $(REPORTS)/layout.log | tail -5

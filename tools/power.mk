# Included from the top Makefile after sim.mk, pnr.mk and dft.mk.
POWER_DIR ?= $(BUILD)/power
SKEW_DIR ?= $(BUILD)/skew
SRAM_VIEW_DIR := $(BUILD)/views
FINAL_ODB := $(PNR_DIR)/final.odb
FINAL_NETLIST := $(PNR_DIR)/final.v
FINAL_SPEF := $(PNR_DIR)/final_ss.spef

.PHONY: sram-power-views sram-power-views-fault power-report power-report-fault \
        skew-report skew-report-fault utilization utilization-fault power-breakdown power-breakdown-fault

# SRAM POWER VIEWS
SRAM_LIBERTY := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib
SRAM_VIEWS := $(addprefix $(SRAM_VIEW_DIR)/,$(notdir $(SRAM_LIBERTY)))

sram-power-views: $(SRAM_VIEWS)

$(SRAM_VIEWS) &: $(SRAM_LIBERTY) scripts/sram_power_view.py
	python3 scripts/sram_power_view.py $(SRAM_LIBERTY) --out $(SRAM_VIEW_DIR)

# A view has no internal power left, so the generator must refuse it as input.
sram-power-views-fault: $(SRAM_VIEWS)
	@mkdir -p $(SRAM_VIEW_DIR)/fault
	@if python3 scripts/sram_power_view.py $(SRAM_VIEWS) --out $(SRAM_VIEW_DIR)/fault; then \
		echo "the generator took a view without internal power"; exit 1; fi
	@echo "rejected as expected"

# GATE-LEVEL FILES
# The cell models are those of the scan and four-state runs.
$(FINAL_ODB) $(FINAL_SPEF) $(FINAL_NETLIST): $(PNR_DIR)/final.def

$(POWER_DIR)/gate.f: $(FINAL_NETLIST) $(DFT_DIR)/cells.f tb/files.f
	@mkdir -p $(@D)
	printf '%s\n' rtl/oma_pkg.sv $(FINAL_NETLIST) $(sort $(wildcard sim/*.v)) > $@
	printf -- '-f %s\n' $(DFT_DIR)/cells.f >> $@
	cat tb/files.f >> $@

# WORKLOAD RUNS ON THE FINAL NETLIST
# Each run goes through once to pass and print its window, then again with
# activity kept from the window's start and the run stopped at its end.
POWER_RUNS := idle sustained
POPPY_GATE = poppy sim -f $(POWER_DIR)/gate.f --top oma_tb --seed 1 --threads $(THREADS) -nospecify

$(POWER_DIR)/%.log: $(POWER_DIR)/gate.f $(shell cat tb/files.f 2>/dev/null)
	$(POPPY_GATE) +test=$* +period_ns=$(PERIOD_NS) > $@.new 2>&1 || true
	@if [ "$$(grep -v '^- ' $@.new | tail -n 1)" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $@.new; then \
		echo "MISS: +test=$* fails on the final netlist (see $@.new)"; exit 1; fi
	mv $@.new $@

# POWER_WINDOW_run="FROM TO" in ns stands in for the run's own figures.
$(POWER_DIR)/%.window: $(POWER_DIR)/%.log
	@window="$(POWER_WINDOW_$*)"; \
	if [ -z "$$window" ]; then \
		window=$$(awk '$$1 == "FIGURE" && $$2 == "$*_start_ns" {start = $$3} \
			$$1 == "FIGURE" && $$2 == "$*_end_ns" {end = $$3} \
			END {if (start != "" && end != "") print start, end}' $<); \
	fi; \
	if [ -z "$$window" ]; then echo "MISS: $< prints no FIGURE $*_start_ns and $*_end_ns"; exit 1; fi; \
	echo "$$window" | awk '{printf "%d %d\n", $$1 * 1000 + 0.5, $$2 * 1000 + 0.5}' > $@; \
	echo "$* window: $$window ns"

$(POWER_DIR)/%.net.saif: $(POWER_DIR)/%.window
	read start end < $<; \
	$(POPPY_GATE) --status $(POWER_DIR)/$*.status --status-ended \
		--activity $@ --activity-scope oma_tb.dut --activity-from $$start -timeout $$end \
		+test=$* +period_ns=$(PERIOD_NS) > $(POWER_DIR)/$*.activity.log 2>&1; \
	if ! grep -qx "timeout $$end" $(POWER_DIR)/$*.status || grep -q 'BENCH FAIL' $(POWER_DIR)/$*.activity.log; then \
		rm -f $@; echo "MISS: +test=$* did not reach its window end (see $(POWER_DIR)/$*.activity.log)"; exit 1; fi

$(POWER_DIR)/%.saif: $(POWER_DIR)/%.net.saif scripts/pin_activity.py
	read start end < $(POWER_DIR)/$*.window; \
	python3 scripts/pin_activity.py $< --netlist $(FINAL_NETLIST) --scope oma_tb/dut \
		--duration $$((end - start)) --out $@

# POWER AT THE TYPICAL CORNER
$(POWER_DIR)/%.json: $(POWER_DIR)/%.saif flow/power_report.tcl $(FINAL_ODB) $(FINAL_SPEF) $(PNR_SDC)
	THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(PNR_DIR) SDC_FILE=$(PNR_SDC) \
	SPEF_FILE=$(FINAL_SPEF) ACTIVITY_FILE=$< ACTIVITY_SCOPE=oma_tb/dut POWER_REPORT=$@ \
		laypnr -exit flow/power_report.tcl > $(POWER_DIR)/$*.power.log 2>&1 \
		|| { rm -f $@; tail -n 20 $(POWER_DIR)/$*.power.log; exit 1; }
	grep -E '^(saif|unannotated) ' $(POWER_DIR)/$*.power.log

.SECONDARY: $(foreach run,$(POWER_RUNS),$(addprefix $(POWER_DIR)/$(run),.log .window .net.saif .saif))

power-report: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).json)
	python3 scripts/power_ratio.py --idle $(POWER_DIR)/idle.json --sustained $(POWER_DIR)/sustained.json

# The idle figure in this pair is a quarter of the sustained one.
power-report-fault:
	@if python3 scripts/power_ratio.py --idle tests/cases/power_over_limit_idle.json \
		--sustained tests/cases/power_over_limit_sustained.json; then \
		echo "the power check passed an idle figure over the limit"; exit 1; fi
	@echo "rejected as expected"

# BREAKDOWN BY UNIT AND CLOCK NETWORK
$(POWER_DIR)/%.breakdown.json: $(POWER_DIR)/%.saif flow/power_breakdown.tcl scripts/power_breakdown.py $(FINAL_ODB) $(FINAL_SPEF) $(PNR_SDC)
	THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(PNR_DIR) SDC_FILE=$(PNR_SDC) \
	SPEF_FILE=$(FINAL_SPEF) ACTIVITY_FILE=$< ACTIVITY_SCOPE=oma_tb/dut \
	BREAKDOWN_GROUPS=$(POWER_DIR)/$*.groups.json BREAKDOWN_CELLS=$(POWER_DIR)/$*.cells.tsv \
	BREAKDOWN_NETWORKS=$(POWER_DIR)/$*.networks.tsv \
		laypnr -exit flow/power_breakdown.tcl > $(POWER_DIR)/$*.breakdown.log 2>&1 \
		|| { tail -n 20 $(POWER_DIR)/$*.breakdown.log; exit 1; }
	python3 scripts/power_breakdown.py --run $* --cells $(POWER_DIR)/$*.cells.tsv \
		--networks $(POWER_DIR)/$*.networks.tsv --groups $(POWER_DIR)/$*.groups.json \
		--json $@ --text $(POWER_DIR)/$*.breakdown.txt

power-breakdown: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).breakdown.json)

# Without its costliest register the table must no longer add up to the report.
power-breakdown-fault: $(POWER_DIR)/idle.breakdown.json
	@awk -F '\t' 'NR == FNR {if ($$4 == "sequential" && $$9 > top) {top = $$9; name = $$1}; next} $$1 != name' \
		$(POWER_DIR)/idle.cells.tsv $(POWER_DIR)/idle.cells.tsv > $(POWER_DIR)/fault.cells.tsv
	@if python3 scripts/power_breakdown.py --run fault --cells $(POWER_DIR)/fault.cells.tsv \
		--networks $(POWER_DIR)/idle.networks.tsv --groups $(POWER_DIR)/idle.groups.json \
		--json $(POWER_DIR)/fault.breakdown.json --text $(POWER_DIR)/fault.breakdown.txt > /dev/null; then \
		echo "the breakdown added up without one of its registers"; exit 1; fi
	@echo "rejected as expected"

# CLOCK SKEW, ONE CORNER A SESSION
SKEW_CORNERS := SS FF

$(SKEW_DIR)/skew_%.txt: flow/skew_report.tcl $(FINAL_ODB) $(FINAL_SPEF) $(PNR_SDC)
	@mkdir -p $(@D)
	THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(PNR_DIR) SDC_FILE=$(PNR_SDC) \
	SPEF_FILE=$(FINAL_SPEF) CORNER=$* SKEW_REPORT=$@ \
		laypnr -exit flow/skew_report.tcl > $(SKEW_DIR)/skew_$*.log 2>&1 \
		|| { rm -f $@; tail -n 20 $(SKEW_DIR)/skew_$*.log; exit 1; }
	@grep -q '^register_skew_ps' $@ || { rm -f $@; tail -n 20 $(SKEW_DIR)/skew_$*.log; exit 1; }

skew-report: $(foreach corner,$(SKEW_CORNERS),$(SKEW_DIR)/skew_$(corner).txt)
	python3 scripts/skew_check.py $^

# The slow-corner report in this case has 75 ps of skew.
skew-report-fault:
	@if python3 scripts/skew_check.py tests/cases/skew_over_limit_ss.txt tests/cases/skew_over_limit_ff.txt; then \
		echo "the skew check passed a skew over the limit"; exit 1; fi
	@echo "rejected as expected"

# UTILIZATION
UTILIZATION_DEFS := $(PNR_DIR)/floorplan.def $(PNR_DIR)/final.def

utilization: $(UTILIZATION_DEFS)
	python3 scripts/utilization.py $(UTILIZATION_DEFS) $(addprefix --lef ,$(PNR_LEFS))

# Without the SRAM LEFs the macros have no size, and the figure must not be given.
utilization-fault: $(UTILIZATION_DEFS)
	@if python3 scripts/utilization.py $(UTILIZATION_DEFS) $(addprefix --lef ,$(filter-out %/fakeram_256x128.lef %/fakeram7_256x34.lef,$(PNR_LEFS))); then \
		echo "the utilization script measured a design whose macros it cannot size"; exit 1; fi
	@echo "rejected as expected"

BUILD ?= build
TOP := oldmeldrum_ack
BANKS ?= 8
THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_CONFIG := signoff/$(TOP).toml

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
SRAM_MODELS := sim/fakeram_256x128.v sim/fakeram7_256x34.v
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc

.PHONY: all help bench synth equiv floorplan place cts route final gds ir_estimate check_floorplan \
        images early signoff-ci signoff-quick signoff flow-slack flow-slack-fault router-drc router-drc-fault vt-share vt-share-fault test ci clean

all: place

help:
	@echo "make bench            testbench runs on the RTL"
	@echo "make synth            synthesis at the slow corner"
	@echo "make equiv            equivalence of the synthesized netlist with the RTL"
	@echo "make place            floorplan, power grid, scan swap and placement"
	@echo "make check_floorplan  the placed design against the floorplan and scan targets"
	@echo "make early            sign-off constraint checks on the placed design"
	@echo "make ci               what CI runs"
	@echo "make signoff          the whole sign-off"

# CONTENT STAMPS
# A stamp is rewritten only when the content of its inputs changes, so stages
# rerun on edits and not on fresh checkouts or touched files.
stamp = $(shell mkdir -p $(BUILD)/stamps && cat $(2) 2>/dev/null | sha256sum > $(BUILD)/stamps/$(1).new && echo "$(3)" >> $(BUILD)/stamps/$(1).new && (cmp -s $(BUILD)/stamps/$(1).new $(BUILD)/stamps/$(1) && rm -f $(BUILD)/stamps/$(1).new || mv -f $(BUILD)/stamps/$(1).new $(BUILD)/stamps/$(1)))$(BUILD)/stamps/$(1)

# A built file's checksum is rewritten only when its content changes, so a
# later stage reruns only when the earlier one produced something new.
%.sha: %
	@sha256sum $< | cut -d' ' -f1 > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@

RTL_STAMP := $(call stamp,rtl,$(RTL_FILES) design.json,BANKS=$(BANKS))
SDC_STAMP := $(call stamp,sdc,$(SDC_FUNC) $(SDC_SHIFT))
BENCH_STAMP := $(call stamp,bench,$(RTL_FILES) $(BENCH_FILES) $(SRAM_MODELS))

include tools/sim.mk
include tools/synth.mk
include tools/pnr.mk
include tools/dft.mk
include tools/power.mk

# SIGN-OFF
SIGNOFF_JOBS ?= 8

signoff-ci: sram-power-views sram-corner-views
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci -j $(SIGNOFF_JOBS)

early: $(BUILD)/pnr/place.def sram-power-views sram-corner-views
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/pnr/place.def --out $(BUILD)/signoff/early -j $(SIGNOFF_JOBS)

signoff-quick: sram-power-views sram-corner-views
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/quick -j $(SIGNOFF_JOBS)

# The whole sign-off on the routed design, then the project's own checks of
# the targets that the command does not measure.
SIGNOFF_OWN := flow-slack router-drc check_floorplan scan-sim four-state vt-share skew-report power-report \
               power-breakdown utilization

signoff: sram-power-views sram-corner-views gds views
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record; \
	status=$$?; scripts/run_checks.sh $(SIGNOFF_OWN) || status=1; exit $$status

# OWN CHECKS
flow-slack: $(BUILD)/pnr/final.def
	python3 scripts/check_stage_slack.py $(BUILD)/pnr/place.log --stage place --setup-only
	python3 scripts/check_stage_slack.py $(BUILD)/pnr/cts.log --stage cts
	python3 scripts/check_stage_slack.py $(BUILD)/pnr/route.log --stage route
	python3 scripts/check_stage_slack.py $(BUILD)/pnr/eco_slow.log --stage eco_slow
	python3 scripts/check_stage_slack.py $(BUILD)/pnr/eco.log --stage eco_fast

# The slack check must reject a log whose last setup slack is negative.
flow-slack-fault:
	if python3 scripts/check_stage_slack.py tests/cases/stage_log_negative.log --stage place --setup-only; then \
		echo "the slack check passed a negative slack"; exit 1; fi

router-drc: $(BUILD)/pnr/final.def
	python3 scripts/check_router_drc.py $(BUILD)/pnr/route.log $(BUILD)/pnr/eco_slow.log $(BUILD)/pnr/eco.log

router-drc-fault:
	if python3 scripts/check_router_drc.py tests/cases/route_log_violations.log; then \
		echo "the router check passed a route with violations"; exit 1; fi

vt-share: $(BUILD)/pnr/final.def
	python3 scripts/vt_share.py $(BUILD)/pnr/final.def

# Two of the three logic cells in this case are SLVT, over the limit.
vt-share-fault:
	if python3 scripts/vt_share.py tests/cases/slvt_heavy.def; then \
		echo "the threshold check passed an SLVT-heavy netlist"; exit 1; fi

# SRAM CORNER VIEWS
# Each reference library is the kit's earliest release of its group.
reference_liberty = $(foreach group,INVBUF SEQ,$(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_RVT_$(1)_nldm_2*.lib*))))
REFERENCE_SS := $(call reference_liberty,SS)
REFERENCE_TT := $(call reference_liberty,TT)
REFERENCE_FF := $(call reference_liberty,FF)
SRAM_TYPICAL := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib
SRAM_CORNER_VIEWS := $(foreach corner,ss ff,$(patsubst %.lib,$(BUILD)/views/%_$(corner).lib,$(notdir $(SRAM_TYPICAL))))

.PHONY: sram-corner-views sram-corner-views-fault

sram-corner-views: $(SRAM_CORNER_VIEWS)

$(SRAM_CORNER_VIEWS) &: $(SRAM_TYPICAL) $(REFERENCE_SS) $(REFERENCE_TT) $(REFERENCE_FF) scripts/sram_corner_view.py
	python3 scripts/sram_corner_view.py $(SRAM_TYPICAL) --slow $(REFERENCE_SS) --typical $(REFERENCE_TT) \
		--fast $(REFERENCE_FF) --out $(BUILD)/views

# The generator must refuse a view that it wrote, and corner libraries given
# the wrong way round.
sram-corner-views-fault: $(SRAM_CORNER_VIEWS)
	@mkdir -p $(BUILD)/views/fault
	@if python3 scripts/sram_corner_view.py $(BUILD)/views/fakeram_256x128_ss.lib --slow $(REFERENCE_SS) \
		--typical $(REFERENCE_TT) --fast $(REFERENCE_FF) --out $(BUILD)/views/fault; then \
		echo "the generator took its own slow view as a typical view"; exit 1; fi
	@if python3 scripts/sram_corner_view.py $(SRAM_TYPICAL) --slow $(REFERENCE_FF) \
		--typical $(REFERENCE_TT) --fast $(REFERENCE_SS) --out $(BUILD)/views/fault; then \
		echo "the generator took fast libraries as slow ones"; exit 1; fi
	@echo "rejected as expected"

# IR MAP
# The plotting library is the system Python's (Debian package python3-matplotlib).
IR_RUN ?= $(BUILD)/signoff/$(TOP)
IR_PYTHON ?= /usr/bin/python3
IR_SUPPLY := $(shell awk '$$2 == "virus_supply" {print $$3}' flow/settings.tcl)
IR_LIMIT := $(shell awk '$$1 == "ir_drop_pct" {print $$3}' signoff/$(TOP).limits.toml)
IR_MAP := $(IR_PYTHON) scripts/ir_map.py --supply $(IR_SUPPLY) --limit-pct $(IR_LIMIT) \
	$(addprefix --lef ,$(filter %fakeram_256x128.lef %fakeram7_256x34.lef,$(PNR_LEFS)))

.PHONY: ir-map ir-map-fault

ir-map:
	$(IR_MAP) $(IR_RUN) --images doc/images --table $(BUILD)/ir/hot_spots.txt

# The good case must pass, and each broken one fail with its message.
IR_FAULTS := ir_bad_line:VDD.voltage.csv:3:.cannot.parse ir_empty:VSS.voltage.csv:.no.voltage.rows

ir-map-fault:
	@mkdir -p $(BUILD)/ir/faults
	$(IR_MAP) tests/cases/ir_good --images $(BUILD)/ir/faults --table $(BUILD)/ir/faults/ir_good.txt > /dev/null
	@for fault in $(IR_FAULTS); do \
		case=$${fault%%:*}; message=$${fault#*:}; \
		if $(IR_MAP) tests/cases/$$case --def tests/cases/ir_good/layout/final.def \
			--power tests/cases/ir_good/power/instances.tsv > $(BUILD)/ir/faults/$$case.log 2>&1; then \
			echo "$$case: the map passed a broken voltage file"; exit 1; \
		fi; \
		grep -q "$$message" $(BUILD)/ir/faults/$$case.log \
			|| { echo "$$case: the map failed without '$$message'"; cat $(BUILD)/ir/faults/$$case.log; exit 1; }; \
		echo "$$case: rejected as expected"; \
	done

# HAND-OFF REPORTS
# Each report names the sign-off run and the commit behind its figures. The IR
# map must be drawn from the same run (make ir-map IR_RUN=...), which the IR
# report checks.
SIGNOFF_RUN ?= build/signoff/$(TOP)
POWER_DEF ?= $(PNR_DIR)/final.def
IR_HOT_SPOTS ?= $(BUILD)/ir/hot_spots.txt
IR_BEFORE := runs/ir_hot_spots_before.csv

.PHONY: reports report-virus-ir report-power report-slvt reports-fault

reports: report-virus-ir report-power report-slvt

report-virus-ir:
	python3 scripts/report_virus_ir.py $(SIGNOFF_RUN) --config $(SIGNOFF_CONFIG) --hot-spots $(IR_HOT_SPOTS) \
		--images doc/images/ir_vdd.png doc/images/ir_vss.png --before $(IR_BEFORE) --out doc/virus_ir.rst

report-power:
	python3 scripts/report_power.py $(SIGNOFF_RUN) --power-dir $(POWER_DIR) --def $(POWER_DEF) \
		--config $(SIGNOFF_CONFIG) --power-script flow/power_report.tcl --out doc/power.rst

report-slvt:
	python3 scripts/report_slvt.py $(SIGNOFF_RUN) $(addprefix --lef ,$(PNR_LEFS)) --out doc/slvt_share.rst

# The second component of this DEF is split over two lines, which the report
# must refuse rather than skip. The IR report must also refuse a bump pad
# moved off the grid in x or in y, and a pad removed from under its sources.
reports-fault:
	@mkdir -p $(BUILD)/reports
	@if python3 scripts/report_slvt.py $(SIGNOFF_RUN) --def tests/cases/report_slvt_unparsed.def \
		$(addprefix --lef ,$(PNR_LEFS)) --out $(BUILD)/reports/fault.rst > $(BUILD)/reports/fault.log 2>&1; then \
		echo "the SLVT report took a DEF with an unparsed line"; exit 1; fi
	@grep -q 'unparsed line' $(BUILD)/reports/fault.log \
		|| { echo "the SLVT report failed for another reason"; cat $(BUILD)/reports/fault.log; exit 1; }
	@cat $(BUILD)/reports/fault.log
	@echo "rejected as expected"
	@for case in pad_east pad_north pad_removed; do \
		message=$$(python3 tests/cases/bump_pad_faults.py $$case $(SIGNOFF_RUN)/layout/final.def \
			$(BUILD)/reports/$$case.def) || exit 1; \
		if python3 scripts/report_virus_ir.py $(SIGNOFF_RUN) --def $(BUILD)/reports/$$case.def \
			--config $(SIGNOFF_CONFIG) --hot-spots $(IR_HOT_SPOTS) --images $(BUILD)/reports/vdd.png \
			$(BUILD)/reports/vss.png --before $(IR_BEFORE) --out $(BUILD)/reports/$$case.rst \
			> $(BUILD)/reports/$$case.log 2>&1; then \
			echo "$$case: the IR report took a bump pad off the grid"; exit 1; fi; \
		grep -q "$$message" $(BUILD)/reports/$$case.log \
			|| { echo "$$case: the IR report failed without '$$message'"; cat $(BUILD)/reports/$$case.log; exit 1; }; \
		cat $(BUILD)/reports/$$case.log; echo "$$case: rejected as expected"; \
	done

# CI
CI_TARGETS := signoff-ci synth equiv place check_floorplan check_floorplan_faults early final \
              flow-slack flow-slack-fault router-drc router-drc-fault vt-share vt-share-fault \
              equiv-final scan-sim scan-sim-fault four-state four-state-fault \
              skew-report skew-report-fault utilization utilization-fault sram-power-views-fault \
              sram-corner-views-fault ir-map-fault pin-table-fault

test:
	scripts/run_checks.sh $(CI_TARGETS)

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)/*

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
	@echo "make eco-final        the IR ECO on the routed release layout, in build/eco"
	@echo "make eco-signoff      the ECO's sign-off and own checks"
	@echo "make signoff          the whole sign-off of the release layout and of the ECO"
	@echo "make eco-reports      the IR maps and three reports of release 1.1 from the ECO's sign-off run"
	@echo "make qa-bench         testbench runs of release 1.2 on the patched copies (BANKS=4 for four banks)"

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
include tools/eco.mk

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

# The ECO's sign-off and own checks follow the release's, one run at a time.
# SIGNOFF_LEVELS picks the layouts that one run signs off: release 1.0's
# (release), the IR ECO's of release 1.1 (eco) and the quick-ACK ECO's of
# release 1.2 (quickack). Every run first rebuilds the views of all three and
# compares them with the delivered checksums.
SIGNOFF_LEVELS ?= release eco quickack

signoff: sram-power-views sram-corner-views release-checksums
	status=0; \
	for level in $(SIGNOFF_LEVELS); do \
		case $$level in \
		release) signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record || status=1; \
			scripts/run_checks.sh $(SIGNOFF_OWN) || status=1;; \
		eco) $(MAKE) --no-print-directory eco-signoff || status=1;; \
		quickack) $(MAKE) --no-print-directory qa-signoff || status=1;; \
		*) echo "unknown sign-off level $$level"; status=1;; \
		esac; \
	done; exit $$status

# DELIVERED VIEWS
# The GDS and netlist of each release, rebuilt, against the checksums that its
# release note gives (runs/release_checksums.txt).
.PHONY: release-checksums release-checksums-fault
release-checksums: views eco-views qa-views
	python3 scripts/release_checksums.py runs/release_checksums.txt \
		1.0=$(VIEW_DIR) 1.1=$(ECO_VIEW_DIR) 1.2=$(QA_VIEW_DIR)

# A list with one digit of release 1.0's GDS changed must fail.
release-checksums-fault: views
	@mkdir -p $(BUILD)/faults
	@grep '^1.0 ' runs/release_checksums.txt | sed '/^1.0 oldmeldrum_ack.gds/s/ 7/ 8/' > $(BUILD)/faults/release_checksums.txt
	@if python3 scripts/release_checksums.py $(BUILD)/faults/release_checksums.txt 1.0=$(VIEW_DIR) \
		> $(BUILD)/faults/release_checksums.log 2>&1; then \
		echo "the checksum check passed a changed GDS checksum"; exit 1; fi
	@grep -q "release 1.0 oldmeldrum_ack.gds .* DIFFERS" $(BUILD)/faults/release_checksums.log \
		|| { echo "the checksum check failed for another reason"; cat $(BUILD)/faults/release_checksums.log; exit 1; }
	@echo "rejected as expected"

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

vt-share: $(PNR_DIR)/final.def
	python3 scripts/vt_share.py $(PNR_DIR)/final.def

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

# IR_REGIONS_CSV, when set, gets each region's worst drop for a later report's
# before column (runs/ir_regions_release10.csv is release 1.0's).
IR_REGIONS_CSV ?=
# The ECO's maps go to doc/images/eco (IR_IMAGES=doc/images/eco).
IR_IMAGES ?= doc/images

ir-map:
	$(IR_MAP) $(IR_RUN) --images $(IR_IMAGES) --table $(BUILD)/ir/hot_spots.txt \
		$(if $(IR_REGIONS_CSV),--regions-csv $(IR_REGIONS_CSV))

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
	@# The good case's worst drop is 6.20 mV on VDD.
	@if $(IR_MAP) tests/cases/ir_good --table $(BUILD)/ir/faults/aim_low.txt --aim-mv 6.0 \
		> $(BUILD)/ir/faults/aim_low.log 2>&1; then \
		echo "aim_low: the map met an aim below its worst drop"; exit 1; fi
	@grep -q "VDD worst drop 6.20 mV is over the aim of 6 mV" $(BUILD)/ir/faults/aim_low.log \
		|| { echo "aim_low: the map failed without naming the rail"; cat $(BUILD)/ir/faults/aim_low.log; exit 1; }
	@echo "aim_low: rejected as expected"
	@$(IR_MAP) tests/cases/ir_good --table $(BUILD)/ir/faults/aim_high.txt --aim-mv 6.5 > $(BUILD)/ir/faults/aim_high.log \
		|| { echo "aim_high: the map missed an aim above its worst drop"; cat $(BUILD)/ir/faults/aim_high.log; exit 1; }
	@test "$$(grep -c 'aim 6.5 mV: met' $(BUILD)/ir/faults/aim_high.log)" = 2 \
		|| { echo "aim_high: no met line for each rail"; cat $(BUILD)/ir/faults/aim_high.log; exit 1; }
	@echo "aim_high: met as expected"

# IR HOT SPOTS
# SPOTS_BEFORE can name an earlier run folder to compare with.
IR_SPOTS := $(IR_PYTHON) scripts/ir_spots.py --supply $(IR_SUPPLY) \
	$(addprefix --lef ,$(filter %fakeram_256x128.lef %fakeram7_256x34.lef,$(PNR_LEFS)))
SPOTS_BEFORE ?=

.PHONY: ir-spots ir-spots-fault

ir-spots:
	$(IR_SPOTS) $(IR_RUN) $(if $(SPOTS_BEFORE),--before $(SPOTS_BEFORE)) \
		--csv $(BUILD)/ir/spots.csv --table $(BUILD)/ir/spots.txt

# Each fault is name:run:DEF:power:message, with paths under tests/cases and
# - for the run's own file. The good case's spots were worked out by hand and
# stand in its spots.csv, and its before run moved one clock buffer and had
# one more.
SPOTS_CASE := tests/cases/ir_spots_good
SPOTS_FAULTS := \
	no_power:ir_bad_line:-:-:power/instances.tsv:.no.such.file \
	bad_header:ir_spots_good:-:ir_spots_bad_header.tsv:unexpected.header \
	bad_line:ir_bad_line:ir_spots_good/layout/final.def:ir_spots_good/power/instances.tsv:VDD.voltage.csv:3:.cannot.parse \
	no_rows:ir_empty:ir_spots_good/layout/final.def:ir_spots_good/power/instances.tsv:VSS.voltage.csv:.no.voltage.rows \
	no_power_row:ir_good:ir_spots_good/layout/final.def:ir_spots_good/power/instances.tsv:have.no.power.row \
	unparsed_def:ir_spots_good:ir_spots_unparsed.def:-:ir_spots_unparsed.def:30:.cannot.parse \
	no_stacks:ir_spots_good:ir_spots_no_stacks.def:-:no.M2.to.M5.via.stacks.on.VSS \
	no_bumps:ir_spots_good:ir_spots_no_bumps.def:-:no.M9.bump.pins.on.VSS

ir-spots-fault:
	@mkdir -p $(BUILD)/ir/faults
	$(IR_SPOTS) $(SPOTS_CASE) --csv $(BUILD)/ir/faults/spots.csv --table $(BUILD)/ir/faults/spots.txt > /dev/null
	@diff $(SPOTS_CASE)/spots.csv $(BUILD)/ir/faults/spots.csv \
		|| { echo "ir_spots_good: the spots differ from the worked ones"; exit 1; }
	@echo "ir_spots_good: spots as worked out"
	$(IR_SPOTS) $(SPOTS_CASE) --before tests/cases/ir_spots_before > $(BUILD)/ir/faults/compare.txt
	@grep -q "moved .*clkbuf_0_core_clk$$" $(BUILD)/ir/faults/compare.txt \
		&& grep -q "removed .*clkbuf_1_core_clk$$" $(BUILD)/ir/faults/compare.txt \
		|| { echo "ir_spots_before: the moved and the removed buffer are not marked"; exit 1; }
	@echo "ir_spots_before: moved and removed buffers marked"
	@for fault in $(SPOTS_FAULTS); do \
		name=$${fault%%:*}; rest=$${fault#*:}; \
		run=$${rest%%:*}; rest=$${rest#*:}; \
		def=$${rest%%:*}; rest=$${rest#*:}; \
		power=$${rest%%:*}; message=$${rest#*:}; \
		options=""; \
		[ "$$def" = - ] || options="$$options --def tests/cases/$$def"; \
		[ "$$power" = - ] || options="$$options --power tests/cases/$$power"; \
		if $(IR_SPOTS) tests/cases/$$run $$options > $(BUILD)/ir/faults/spots_$$name.log 2>&1; then \
			echo "$$name: the hot-spot list passed a broken input"; exit 1; \
		fi; \
		grep -q "$$message" $(BUILD)/ir/faults/spots_$$name.log \
			|| { echo "$$name: the hot-spot list failed without '$$message'"; \
				cat $(BUILD)/ir/faults/spots_$$name.log; exit 1; }; \
		echo "$$name: rejected as expected ($$(tail -n 1 $(BUILD)/ir/faults/spots_$$name.log))"; \
	done

# IR ECO
# The ECO reads the release's routed database and writes its own layout to
# ECO_DIR (tools/eco.mk). Its sign-off has a configuration of its own with the
# same locked limits, a frozen table against the release layout, and goals
# for timing and power. The drop aim is checked by the IR map on the ECO's
# sign-off run, and the own checks that take their layout from PNR_DIR run
# again on the ECO's layout with their outputs in folders of their own.
ECO_CONFIG := signoff/$(TOP)_eco.toml
ECO_RUN ?= $(BUILD)/signoff/$(TOP)_eco
ECO_IR_AIM_MV := 4.6
ECO_VIEW_DIR ?= $(BUILD)/eco_handoff
ECO_OWN := eco-flow-slack eco-router-drc eco-overflow eco-ir-aim
ECO_SHARED_OWN := scan-sim four-state vt-share skew-report power-report power-breakdown utilization
ECO_SHARED_ARGS := PNR_DIR=$(ECO_DIR) DFT_NETLIST=$(ECO_DIR)/final.v DFT_DIR=$(BUILD)/eco_dft \
	POWER_DIR=$(BUILD)/eco_power SKEW_DIR=$(BUILD)/eco_skew -o $(ECO_DIR)/final.def
# The ECO's incremental global route may overflow by no more than 21 tracks.
ECO_OVERFLOW_MAX := 21

.PHONY: eco-gds eco-views eco-signoff eco-own eco-flow-slack eco-router-drc eco-overflow eco-overflow-fault eco-ir-aim

eco-gds: $(ECO_DIR)/final.gds

ifneq ($(abspath $(PNR_DIR)),$(abspath $(ECO_DIR)))
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def scripts/def2gds.py
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(ECO_DIR)/final.def GDS=$@ klayout -zz -r scripts/def2gds.py \
		> $(ECO_DIR)/gds.log 2>&1 || { tail -n 20 $(ECO_DIR)/gds.log; exit 1; }
endif

# The hand-off views of the ECO's layout, made as the release's are.
eco-views: $(ECO_DIR)/final.gds
	$(MAKE) --no-print-directory $(ECO_SHARED_ARGS) VIEW_DIR=$(ECO_VIEW_DIR) views

# The checksums of the ECO's hand-off views, as the release note lists them.
eco-view-checksums: eco-views
	$(MAKE) --no-print-directory $(ECO_SHARED_ARGS) VIEW_DIR=$(ECO_VIEW_DIR) view-checksums

eco-signoff: sram-power-views sram-corner-views eco-gds eco-views
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --record; \
	status=$$?; $(MAKE) --no-print-directory eco-own || status=1; exit $$status

eco-own:
	status=0; scripts/run_checks.sh $(ECO_OWN) || status=1; \
	RUN_CHECKS_ARGS="$(ECO_SHARED_ARGS)" scripts/run_checks.sh $(ECO_SHARED_OWN) || status=1; exit $$status

eco-flow-slack: $(ECO_DIR)/final.def
	python3 scripts/check_stage_slack.py $(ECO_DIR)/final.log --stage eco_ir

eco-router-drc: $(ECO_DIR)/final.def
	python3 scripts/check_router_drc.py $(ECO_DIR)/eco.log

eco-overflow: $(ECO_DIR)/final.def
	python3 scripts/check_overflow.py $(ECO_DIR)/congestion.rpt --max $(ECO_OVERFLOW_MAX) \
		--baseline $(PNR_DIR)/congestion.rpt

# The cases are blocks cut from the ECO's own congestion report, one line of
# the unparsed case shortened. The good case overflows by 2; the check must
# refuse 3 over a bound of 2, a cut-off comment line and a missing report.
eco-overflow-fault:
	python3 scripts/check_overflow.py tests/cases/congestion_good.rpt --max 2
	@for case in over:is.over.2 unparsed:cannot.parse missing:cannot.read; do \
		name=$${case%%:*}; message=$${case#*:}; \
		if python3 scripts/check_overflow.py tests/cases/congestion_$$name.rpt --max 2 \
			> $(BUILD)/overflow_$$name.log 2>&1; then \
			echo "$$name: the overflow check passed a bad report"; exit 1; fi; \
		grep -q "$$message" $(BUILD)/overflow_$$name.log \
			|| { echo "$$name: the check failed without '$$message'"; cat $(BUILD)/overflow_$$name.log; exit 1; }; \
		echo "$$name: rejected as expected"; \
	done

# The spine window around the release's VDD peak before and after, with the
# peak's two clock buffers marked.
ECO_PICTURE_WINDOW := 160 95 200 125
ECO_PICTURE_MARKED := clkbuf_leaf_0__026090_ clkbuf_2_0__f__026090_

.PHONY: eco-images
eco-images: $(ECO_DIR)/final.gds $(PNR_DIR)/final.gds scripts/eco_window_image.py
	PLATFORM_DIR=$(PLATFORM_DIR) BEFORE_GDS=$(PNR_DIR)/final.gds AFTER_GDS=$(ECO_DIR)/final.gds \
		BEFORE_DEF=$(PNR_DIR)/final.def AFTER_DEF=$(ECO_DIR)/final.def WINDOW="$(ECO_PICTURE_WINDOW)" \
		MARKED="$(ECO_PICTURE_MARKED)" IMAGE=doc/images/eco_spine.png klayout -zz -r scripts/eco_window_image.py

# The aim is met when the ECO's sign-off run has no cell above it on either rail.
eco-ir-aim:
	$(IR_MAP) $(ECO_RUN) --table $(BUILD)/ir/eco_hot_spots.txt --aim-mv $(ECO_IR_AIM_MV)

# The three reports of release 1.1 from the ECO's sign-off run and own checks:
# the IR maps and the virus IR report, with release 1.0's region drops as the
# before column, the power report and the SLVT share report.
.PHONY: eco-ir-report eco-reports
eco-ir-report:
	$(MAKE) --no-print-directory ir-map IR_RUN=$(ECO_RUN) IR_IMAGES=doc/images/eco
	$(MAKE) --no-print-directory report-virus-ir SIGNOFF_RUN=$(ECO_RUN) SIGNOFF_CONFIG=$(ECO_CONFIG) \
		IR_REPORT_IMAGES="doc/images/eco/ir_vdd.png doc/images/eco/ir_vss.png"

eco-reports: eco-ir-report
	$(MAKE) --no-print-directory report-power report-slvt SIGNOFF_RUN=$(ECO_RUN) SIGNOFF_CONFIG=$(ECO_CONFIG) \
		POWER_DIR=$(BUILD)/eco_power POWER_DEF=$(ECO_DIR)/final.def

# QUICK-ACK ECO (RELEASE 1.2)
# The RTL and bench change of release 1.2 stands as patches in eco/quickack,
# applied here to copies of rtl/ and tb/; the frozen files stay as they are.
QA_DIR ?= $(BUILD)/quickack
QA_SRC := $(QA_DIR)/src
QA_PATCHES := $(sort $(wildcard eco/quickack/*.patch))
QA_DESIGN := eco/quickack/design.json
QA_CONFIG := signoff/$(TOP)_quickack.toml

.PHONY: qa-src qa-bench qa-bench-verilator

qa-src: $(QA_SRC)/applied

$(QA_SRC)/applied: $(call stamp,qa_src,$(QA_PATCHES) $(RTL_FILES) $(BENCH_FILES))
	rm -rf $(QA_SRC)
	mkdir -p $(QA_SRC)
	cp -r rtl tb $(QA_SRC)/
	for patch in $(QA_PATCHES); do \
		patch -d $(QA_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

# Every run of the release's design file on the patched copies, with the
# simulator and with Verilator as sign-off builds it.
QA_SIM_ARGS := DESIGN_JSON=$(QA_DESIGN) SIM_DIR=$(QA_DIR)/sim

qa-bench: qa-src
	$(MAKE) --no-print-directory $(QA_SIM_ARGS) bench

qa-bench-verilator: qa-src
	$(MAKE) --no-print-directory $(QA_SIM_ARGS) bench-verilator

# The patched RTL is synthesized only as the reference of the equivalence
# checks; the layout keeps release 1.1's netlist with the ECO's cells added.
QA_RTL := $(addprefix $(QA_SRC)/,$(RTL_FILES))
QA_SYNTH_ARGS := SYNTH_DIR=$(QA_DIR)/synth SYNTH_STAMP=qa_synth SYNTH_RTL="$(QA_RTL)"

.PHONY: qa-synth

qa-synth: qa-src
	$(MAKE) --no-print-directory $(QA_SYNTH_ARGS) synth

# The layout: release 1.1's routed database with the ECO's cells
# (tools/eco.mk), its GDS and hand-off views, made as the earlier releases'.
QA_VIEW_DIR ?= $(BUILD)/quickack/handoff
QA_RUN ?= $(BUILD)/signoff/$(TOP)_quickack
QA_SHARED_ARGS := PNR_DIR=$(QA_LAYOUT) DFT_NETLIST=$(QA_LAYOUT)/final.v DFT_CHAINS=$(QA_LAYOUT)/scan_chains.txt \
	DFT_DIR=$(BUILD)/quickack/dft POWER_DIR=$(BUILD)/quickack/power SKEW_DIR=$(BUILD)/quickack/skew \
	-o $(QA_LAYOUT)/final.def

.PHONY: qa-gds qa-views qa-view-checksums qa-equiv qa-equiv-fault qa-equiv-points-fault qa-frozen-except qa-frozen-except-check \
	qa-frozen-except-fault qa-signoff qa-own qa-flow-slack qa-router-drc qa-overflow qa-ir-aim

qa-gds: $(QA_LAYOUT)/final.gds

ifneq ($(abspath $(PNR_DIR)),$(abspath $(QA_LAYOUT)))
$(QA_LAYOUT)/final.gds: $(QA_LAYOUT)/final.def scripts/def2gds.py
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(QA_LAYOUT)/final.def GDS=$@ klayout -zz -r scripts/def2gds.py \
		> $(QA_LAYOUT)/gds.log 2>&1 || { tail -n 20 $(QA_LAYOUT)/gds.log; exit 1; }
endif

qa-views: $(QA_LAYOUT)/final.gds
	$(MAKE) --no-print-directory $(QA_SHARED_ARGS) VIEW_DIR=$(QA_VIEW_DIR) views

qa-view-checksums: qa-views
	$(MAKE) --no-print-directory $(QA_SHARED_ARGS) VIEW_DIR=$(QA_VIEW_DIR) view-checksums

# EQUIVALENCE OF THE ECO
# The patched RTL's own synthesis is proved against the patched RTL, and the
# ECO's routed netlist against that synthesis register by register, both with
# scan held off. Release 1.1's netlist must fail the second check, and only at
# the registers that the change names (eco/quickack/changed_points.txt).
QA_EQUIV_ARGS := $(QA_SYNTH_ARGS) EQUIV_GOLDEN_NETLIST=$(QA_DIR)/synth/oldmeldrum_ack.v

qa-equiv: qa-synth $(QA_LAYOUT)/final.def
	$(MAKE) --no-print-directory $(QA_SYNTH_ARGS) EQUIV_DIR=$(QA_DIR)/equiv equiv
	$(MAKE) --no-print-directory $(QA_EQUIV_ARGS) EQUIV_PAIRED_DIR=$(QA_DIR)/equiv_eco \
		EQUIV_NETLIST=$(QA_LAYOUT)/final.v equiv-paired

qa-equiv-fault: qa-synth $(ECO_DIR)/final.def
	@if $(MAKE) --no-print-directory $(QA_EQUIV_ARGS) EQUIV_PAIRED_DIR=$(QA_DIR)/equiv_release11 \
		EQUIV_NETLIST=$(ECO_DIR)/final.v equiv-paired > $(QA_DIR)/equiv_release11.log 2>&1; then \
		echo "release 1.1's netlist passed as the patched RTL"; exit 1; fi
	python3 scripts/equivalence_points.py $(QA_DIR)/equiv_release11/report.json --expect eco/quickack/changed_points.txt

# The ECO's own report, a pass, must be refused as a showing of the change.
qa-equiv-points-fault:
	@if python3 scripts/equivalence_points.py $(QA_DIR)/equiv_eco/report.json --expect eco/quickack/changed_points.txt \
		> $(QA_DIR)/equiv_points_fault.log 2>&1; then \
		echo "the point list took a passing check"; exit 1; fi
	@grep -q "the check passed" $(QA_DIR)/equiv_points_fault.log \
		|| { echo "the point list failed for another reason"; cat $(QA_DIR)/equiv_points_fault.log; exit 1; }
	@echo "rejected as expected"

# FROZEN EXCEPTIONS
# The sign-off configuration lists the ECO's cells and the fill taken out
# under them by name; the list is written from the ECO's own lists, and the
# check fails when the configuration and the layout differ.
qa-frozen-except: $(QA_LAYOUT)/eco_cells.tsv
	python3 scripts/frozen_except.py $(QA_CONFIG) --cells $(QA_LAYOUT)/eco_cells.tsv \
		--removed $(QA_LAYOUT)/eco_fill_removed.tsv --resized $(QA_LAYOUT)/eco_resized.tsv --write

qa-frozen-except-check: $(QA_LAYOUT)/eco_cells.tsv
	python3 scripts/frozen_except.py $(QA_CONFIG) --cells $(QA_LAYOUT)/eco_cells.tsv \
		--removed $(QA_LAYOUT)/eco_fill_removed.tsv --resized $(QA_LAYOUT)/eco_resized.tsv

# A fill cell dropped from the removed list must make the check fail.
qa-frozen-except-fault: $(QA_LAYOUT)/eco_cells.tsv
	@mkdir -p $(QA_DIR)/faults
	@head -n -1 $(QA_LAYOUT)/eco_fill_removed.tsv > $(QA_DIR)/faults/fill_removed_short.tsv
	@if python3 scripts/frozen_except.py $(QA_CONFIG) --cells $(QA_LAYOUT)/eco_cells.tsv \
		--removed $(QA_DIR)/faults/fill_removed_short.tsv --resized $(QA_LAYOUT)/eco_resized.tsv \
		> $(QA_DIR)/faults/frozen_except.log 2>&1; then \
		echo "the exception check passed a list that lacks a removed fill cell"; exit 1; fi
	@cat $(QA_DIR)/faults/frozen_except.log
	@echo "rejected as expected"

# SIGN-OFF OF RELEASE 1.2
.PHONY: qa-signoff-ci
qa-signoff-ci: sram-power-views sram-corner-views qa-src
	signoff run $(QA_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/qa_ci -j $(SIGNOFF_JOBS)

QA_OWN := qa-flow-slack qa-router-drc qa-overflow qa-ir-aim qa-frozen-except-check qa-equiv
QA_SHARED_OWN := scan-sim four-state vt-share skew-report power-report power-breakdown utilization

qa-signoff: sram-power-views sram-corner-views qa-src qa-synth qa-gds qa-views
	signoff run $(QA_CONFIG) -j $(SIGNOFF_JOBS) --record; \
	status=$$?; $(MAKE) --no-print-directory qa-own || status=1; exit $$status

qa-own:
	status=0; scripts/run_checks.sh $(QA_OWN) || status=1; \
	RUN_CHECKS_ARGS="$(QA_SHARED_ARGS)" scripts/run_checks.sh $(QA_SHARED_OWN) || status=1; exit $$status

qa-flow-slack: $(QA_LAYOUT)/final.def
	python3 scripts/check_stage_slack.py $(QA_LAYOUT)/final.log --stage quickack

qa-router-drc: $(QA_LAYOUT)/final.def
	python3 scripts/check_router_drc.py $(QA_LAYOUT)/eco.log

qa-overflow: $(QA_LAYOUT)/final.def
	python3 scripts/check_overflow.py $(QA_LAYOUT)/congestion.rpt --max $(ECO_OVERFLOW_MAX) \
		--baseline $(PNR_DIR)/congestion.rpt

qa-ir-aim:
	$(IR_MAP) $(QA_RUN) --table $(BUILD)/ir/qa_hot_spots.txt --aim-mv $(ECO_IR_AIM_MV)
# LAYOUT PICTURES
# Each layout folder holds final.def and final.gds. The pictures are drawn by
# KLayout's Python module and the plotting package, both in the system Python.
PICTURE_PYTHON ?= /usr/bin/python3
PICTURE_LEFS := $(addprefix --lef ,$(PNR_LEFS))
PICTURE_LAYOUT ?= $(PNR_DIR)
PICTURE_NAME ?= release 1.0
PICTURE_DIR ?= doc/images/release10

.PHONY: layout-images release-images qa-images layout-images-fault

layout-images:
	$(PICTURE_PYTHON) scripts/layout_picture.py $(PICTURE_LAYOUT) --name "$(PICTURE_NAME)" $(PICTURE_LEFS) \
		--out $(PICTURE_DIR)

release-images: gds eco-gds
	$(MAKE) --no-print-directory layout-images PICTURE_LAYOUT=$(PNR_DIR) PICTURE_NAME="release 1.0" \
		PICTURE_DIR=doc/images/release10
	$(MAKE) --no-print-directory layout-images PICTURE_LAYOUT=$(ECO_DIR) PICTURE_NAME="release 1.1" \
		PICTURE_DIR=doc/images/release11

# Release 1.2 is drawn from QA_LAYOUT, which also holds eco_cells.tsv, with
# windows around the added cells against release 1.1.
QA_IMAGES ?= doc/images/release12

qa-images:
	$(MAKE) --no-print-directory layout-images PICTURE_LAYOUT=$(QA_LAYOUT) PICTURE_NAME="release 1.2" \
		PICTURE_DIR=$(QA_IMAGES)
	$(PICTURE_PYTHON) scripts/eco_cells_picture.py $(ECO_DIR) $(QA_LAYOUT) --before-name "release 1.1" \
		--after-name "release 1.2" $(PICTURE_LEFS) --image $(QA_IMAGES)/eco_cells.png

# Each case is name:message. A layout without its GDS, a DEF cut off in its
# nets, a GDS that is not one, and cell lists with a wrong header, a cell
# that the layout lacks and a cell at another place must each fail.
PICTURE_FAULT_DIR := $(BUILD)/picture_faults
PICTURE_FAULTS := no_gds:final.gds:.no.such.file cut_def:no.complete.NETS.section not_gds:cannot.read
CELLS_FAULTS := bad_header:header.is.not unknown:is.not.in moved:not.a.SDFHx1_ASAP7_75t_R.at

layout-images-fault: $(ECO_DIR)/final.gds
	@rm -rf $(PICTURE_FAULT_DIR)
	@for case in no_gds cut_def not_gds; do mkdir -p $(PICTURE_FAULT_DIR)/$$case; done
	@ln -s $(abspath $(ECO_DIR)/final.def) $(PICTURE_FAULT_DIR)/no_gds/final.def
	@head -n 1000000 $(ECO_DIR)/final.def > $(PICTURE_FAULT_DIR)/cut_def/final.def
	@ln -s $(abspath $(ECO_DIR)/final.gds) $(PICTURE_FAULT_DIR)/cut_def/final.gds
	@ln -s $(abspath $(ECO_DIR)/final.def) $(PICTURE_FAULT_DIR)/not_gds/final.def
	@echo "not a stream file" > $(PICTURE_FAULT_DIR)/not_gds/final.gds
	@for fault in $(PICTURE_FAULTS); do \
		case=$${fault%%:*}; message=$${fault#*:}; \
		if $(PICTURE_PYTHON) scripts/layout_picture.py $(PICTURE_FAULT_DIR)/$$case --name fault $(PICTURE_LEFS) \
			--out $(PICTURE_FAULT_DIR)/$$case/images > $(PICTURE_FAULT_DIR)/$$case.log 2>&1; then \
			echo "$$case: the picture was drawn from a broken layout"; exit 1; fi; \
		grep -q "$$message" $(PICTURE_FAULT_DIR)/$$case.log \
			|| { echo "$$case: the picture failed without '$$message'"; cat $(PICTURE_FAULT_DIR)/$$case.log; exit 1; }; \
		test ! -e $(PICTURE_FAULT_DIR)/$$case/images/layout.png \
			|| { echo "$$case: a picture was left behind"; exit 1; }; \
		echo "$$case: rejected as expected ($$(tail -n 1 $(PICTURE_FAULT_DIR)/$$case.log))"; \
	done
	@for fault in $(CELLS_FAULTS); do \
		case=$${fault%%:*}; message=$${fault#*:}; \
		mkdir -p $(PICTURE_FAULT_DIR)/cells_$$case; \
		ln -s $(abspath $(ECO_DIR)/final.def) $(abspath $(ECO_DIR)/final.gds) $(PICTURE_FAULT_DIR)/cells_$$case/; \
		cp tests/cases/eco_cells_$$case.tsv $(PICTURE_FAULT_DIR)/cells_$$case/eco_cells.tsv; \
		if $(PICTURE_PYTHON) scripts/eco_cells_picture.py $(ECO_DIR) $(PICTURE_FAULT_DIR)/cells_$$case \
			--before-name before --after-name after $(PICTURE_LEFS) --image $(PICTURE_FAULT_DIR)/cells_$$case.png \
			> $(PICTURE_FAULT_DIR)/cells_$$case.log 2>&1; then \
			echo "cells_$$case: the windows were drawn from a broken cell list"; exit 1; fi; \
		grep -q "$$message" $(PICTURE_FAULT_DIR)/cells_$$case.log \
			|| { echo "cells_$$case: the windows failed without '$$message'"; \
				cat $(PICTURE_FAULT_DIR)/cells_$$case.log; exit 1; }; \
		test ! -e $(PICTURE_FAULT_DIR)/cells_$$case.png || { echo "cells_$$case: a picture was left behind"; exit 1; }; \
		echo "cells_$$case: rejected as expected ($$(tail -n 1 $(PICTURE_FAULT_DIR)/cells_$$case.log))"; \
	done

# HAND-OFF REPORTS
# Each report names the sign-off run and the commit behind its figures. The IR
# map must be drawn from the same run (make ir-map IR_RUN=...), which the IR
# report checks.
SIGNOFF_RUN ?= build/signoff/$(TOP)
POWER_DEF ?= $(PNR_DIR)/final.def
IR_HOT_SPOTS ?= $(BUILD)/ir/hot_spots.txt
# The before figures of release 1.1's report are release 1.0's (make ir-map
# IR_RUN=<release run> IR_REGIONS_CSV=runs/ir_regions_release10.csv); release
# 1.0's report took those of run full5 from runs/ir_hot_spots_before.csv.
IR_BEFORE ?= runs/ir_regions_release10.csv
IR_BEFORE_WHAT ?= release 1.0's sign-off run, before the IR ECO
# The maps that the IR report shows; the ECO's are in doc/images/eco.
IR_REPORT_IMAGES ?= doc/images/ir_vdd.png doc/images/ir_vss.png

.PHONY: reports report-virus-ir report-power report-slvt reports-fault

reports: report-virus-ir report-power report-slvt

report-virus-ir:
	python3 scripts/report_virus_ir.py $(SIGNOFF_RUN) --config $(SIGNOFF_CONFIG) --hot-spots $(IR_HOT_SPOTS) \
		--images $(IR_REPORT_IMAGES) --before $(IR_BEFORE) --before-what "$(IR_BEFORE_WHAT)" --out doc/virus_ir.rst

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

# A run with a [frozen] table reads two DEF files; each report must take the
# one that it is given and refuse any other (tests/cases/layout_pick_faults.py).
.PHONY: report-layout-fault
report-layout-fault:
	python3 tests/cases/layout_pick_faults.py $(BUILD)/reports/layout_pick

# CI
CI_TARGETS := signoff-ci synth equiv place check_floorplan check_floorplan_faults early final \
              flow-slack flow-slack-fault router-drc router-drc-fault vt-share vt-share-fault \
              equiv-final scan-sim scan-sim-fault four-state four-state-fault \
              skew-report skew-report-fault utilization utilization-fault sram-power-views-fault \
              sram-corner-views-fault ir-map-fault ir-spots-fault pin-table-fault \
              eco-final eco-flow-slack eco-router-drc eco-overflow eco-overflow-fault \
              report-layout-fault layout-images-fault release-checksums-fault \
              qa-bench qa-signoff-ci qa-final qa-flow-slack qa-router-drc qa-overflow qa-frozen-except-check \
              qa-frozen-except-fault qa-equiv qa-equiv-fault qa-equiv-points-fault

test:
	scripts/run_checks.sh $(CI_TARGETS)

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)/*

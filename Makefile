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
	@echo "make bench            testbench runs on the RTL (BANKS=4 for four banks)"
	@echo "make synth            synthesis at the slow corner"
	@echo "make equiv            equivalence of the synthesized netlist with the RTL"
	@echo "make place            floorplan, power grid, scan swap, spare cells and placement"
	@echo "make final            clock tree, routing, repair and the final database"
	@echo "make check_floorplan  the placed design against the floorplan, scan and spare targets"
	@echo "make early            sign-off constraint checks on the placed design"
	@echo "make views            the hand-off views of the release layout"
	@echo "make old-releases     releases 1.0 to 1.2 rebuilt from their commit, against their checksums"
	@echo "make signoff          the whole sign-off of the release layout, its own checks and the old releases"
	@echo "make ci               what CI runs"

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
# the targets that the command does not measure, and the rebuild of the
# older releases.
SIGNOFF_OWN := flow-slack router-drc overflow check_floorplan spare-report scan-sim four-state vt-share \
               skew-report power-report power-breakdown utilization ir-aim equiv-final

signoff: sram-power-views sram-corner-views views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record || status=1; \
	scripts/run_checks.sh $(SIGNOFF_OWN) old-releases || status=1; \
	exit $$status

# OLDER RELEASES
# Release 1.2's commit holds the flow of release 1.0 and the scripts of both
# ECOs, so releases 1.0, 1.1 and 1.2 are rebuilt there, in a folder of their
# own, and their GDS and netlists are compared with the checksums that their
# release notes give (runs/release_checksums.txt). The sub-make gets none of
# this make's variables. Their sign-off stands from their own runs.
OLD_RELEASE_COMMIT := 913514728d427e97bc112e3c32132777d4de7fb9
OLD_RELEASE_DIR ?= $(BUILD)/old_releases
OLD_RELEASE_VIEWS := 1.0=$(OLD_RELEASE_DIR)/build/handoff 1.1=$(OLD_RELEASE_DIR)/build/eco_handoff \
	1.2=$(OLD_RELEASE_DIR)/build/quickack/handoff

.PHONY: old-releases release-checksums-fault

old-releases:
	rm -rf $(OLD_RELEASE_DIR)/src
	mkdir -p $(OLD_RELEASE_DIR)/src $(OLD_RELEASE_DIR)/build
	git archive $(OLD_RELEASE_COMMIT) | tar -x -C $(OLD_RELEASE_DIR)/src
	ln -s ../build $(OLD_RELEASE_DIR)/src/build
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u BUILD $(MAKE) -C $(OLD_RELEASE_DIR)/src BUILD=build sram-corner-views views eco-views qa-views \
		> $(OLD_RELEASE_DIR)/build.log 2>&1 || { tail -n 30 $(OLD_RELEASE_DIR)/build.log; exit 1; }
	python3 scripts/release_checksums.py runs/release_checksums.txt $(OLD_RELEASE_VIEWS)

# Three small folders stand for the releases' views. Their own list must
# pass, and a changed digit and a release left out of the list must fail.
CHECKSUM_FAULT_DIR := $(BUILD)/faults/release_checksums

release-checksums-fault:
	@rm -rf $(CHECKSUM_FAULT_DIR)
	@for release in 1.0 1.1 1.2; do \
		mkdir -p $(CHECKSUM_FAULT_DIR)/$$release; \
		echo "gds $$release" > $(CHECKSUM_FAULT_DIR)/$$release/oldmeldrum_ack.gds; \
		echo "netlist $$release" > $(CHECKSUM_FAULT_DIR)/$$release/oldmeldrum_ack.v; \
		(cd $(CHECKSUM_FAULT_DIR)/$$release && sha256sum oldmeldrum_ack.gds oldmeldrum_ack.v) \
			| awk -v release=$$release '{print release, $$2, $$1}' >> $(CHECKSUM_FAULT_DIR)/good.txt; \
	done
	@folders="1.0=$(CHECKSUM_FAULT_DIR)/1.0 1.1=$(CHECKSUM_FAULT_DIR)/1.1 1.2=$(CHECKSUM_FAULT_DIR)/1.2"; \
	python3 scripts/release_checksums.py $(CHECKSUM_FAULT_DIR)/good.txt $$folders \
		|| { echo "the checksum check failed on matching views"; exit 1; }; \
	awk '$$1 == "1.1" && $$2 ~ /gds$$/ {$$3 = "0" substr($$3, 2)} {print}' $(CHECKSUM_FAULT_DIR)/good.txt \
		> $(CHECKSUM_FAULT_DIR)/changed.txt; \
	grep -v '^1.2 ' $(CHECKSUM_FAULT_DIR)/good.txt > $(CHECKSUM_FAULT_DIR)/short.txt; \
	for case in changed:release.1.1.oldmeldrum_ack.gds.*DIFFERS short:release.1.2.is.not.in.the.list; do \
		name=$${case%%:*}; message=$${case#*:}; \
		if python3 scripts/release_checksums.py $(CHECKSUM_FAULT_DIR)/$$name.txt $$folders \
			> $(CHECKSUM_FAULT_DIR)/$$name.log 2>&1; then \
			echo "$$name: the checksum check passed a bad list"; exit 1; fi; \
		grep -q "$$message" $(CHECKSUM_FAULT_DIR)/$$name.log \
			|| { echo "$$name: the check failed without '$$message'"; cat $(CHECKSUM_FAULT_DIR)/$$name.log; exit 1; }; \
		echo "$$name: rejected as expected"; \
	done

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

# SPARE CELLS
# The spare groups' count by kind and region, and the largest distance from a
# logic cell to a group that holds every kind, on the placed and the final
# layout. The cases remove the group whose loss hurts most, and one kind of
# one group, from the final DEF.
SPARE_CHECK := python3 scripts/spare_report.py --settings flow/settings.tcl $(addprefix --lef ,$(PNR_LEFS))

.PHONY: spare-report spare-report-fault spare-list

spare-report: $(PNR_DIR)/final.def
	$(SPARE_CHECK) $(PNR_DIR)/place.def
	$(SPARE_CHECK) $(PNR_DIR)/final.def

# The integration notes' list of groups, from the final layout
spare-list: $(PNR_DIR)/final.def
	$(SPARE_CHECK) $(PNR_DIR)/final.def --list doc/spare_groups.txt

spare-report-fault: $(PNR_DIR)/final.def
	@mkdir -p $(PNR_DIR)/faults
	@for fault in group_removed kind_missing; do \
		message=$$(python3 tests/cases/spare_bad.py $$fault $(PNR_DIR)/final.def $(PNR_DIR)/faults/spare_$$fault.def \
			--settings flow/settings.tcl $(addprefix --lef ,$(PNR_LEFS))) || exit 1; \
		if $(SPARE_CHECK) $(PNR_DIR)/faults/spare_$$fault.def > $(PNR_DIR)/faults/spare_$$fault.log 2>&1; then \
			echo "$$fault: the spare check passed a bad layout"; exit 1; fi; \
		grep -q "MISS:.*$$message" $(PNR_DIR)/faults/spare_$$fault.log \
			|| { echo "$$fault: failed without '$$message'"; cat $(PNR_DIR)/faults/spare_$$fault.log; exit 1; }; \
		echo "$$fault: rejected as expected ($$(grep -m1 MISS: $(PNR_DIR)/faults/spare_$$fault.log))"; \
	done

# Overflow at the first global route and after the repair on it, each read
# from the router's own final congestion table in the routing log.
OVERFLOW_MAX := 25

overflow: $(PNR_DIR)/final.def
	python3 scripts/check_overflow.py $(PNR_DIR)/route.log --max $(OVERFLOW_MAX)

# The cases are the routing log's tables: one over the bound, one cut off in
# its total line and one log without any table.
overflow-fault:
	python3 scripts/check_overflow.py tests/cases/overflow_good.log --max 5
	@mkdir -p $(BUILD)/faults
	@for case in over:is.over.5 unparsed:cannot.parse none:no.congestion.table; do \
		name=$${case%%:*}; message=$${case#*:}; \
		if python3 scripts/check_overflow.py tests/cases/overflow_$$name.log --max 5 \
			> $(BUILD)/faults/overflow_$$name.log 2>&1; then \
			echo "$$name: the overflow check passed a bad log"; exit 1; fi; \
		grep -q "$$message" $(BUILD)/faults/overflow_$$name.log \
			|| { echo "$$name: the check failed without '$$message'"; cat $(BUILD)/faults/overflow_$$name.log; exit 1; }; \
		echo "$$name: rejected as expected"; \
	done

vt-share: $(PNR_DIR)/final.def
	python3 scripts/vt_share.py $(PNR_DIR)/final.def

# The final netlist with the NAND gate at one flop's D pin made an AND gate,
# and its spare flops made tie cells, must end not equivalent, with a point of
# that flop's unit named.
EQUIV_FAULT_DIR := $(BUILD)/faults/equiv_gate

.PHONY: equiv-final-fault
equiv-final-fault: $(PNR_DIR)/final.def
	@rm -rf $(EQUIV_FAULT_DIR)
	@mkdir -p $(EQUIV_FAULT_DIR)
	@fault=$$(python3 tests/cases/netlist_faults.py gate_function $(PNR_DIR)/final.v $(EQUIV_FAULT_DIR)/final.v) || exit 1; \
	flop=$${fault%% *}; gate=$${fault#* }; unit=$${flop%.*}; \
	echo "gate $$gate at the D pin of $$flop made an AND gate"; \
	if $(MAKE) --no-print-directory equiv-final EQUIV_FINAL_DIR=$(EQUIV_FAULT_DIR)/run \
		EQUIV_FINAL_NETLIST=$(EQUIV_FAULT_DIR)/final.v > $(EQUIV_FAULT_DIR)/equiv.log 2>&1; then \
		echo "the equivalence check passed a changed gate"; exit 1; fi; \
	python3 tools/equiv_report.py $(EQUIV_FAULT_DIR)/run/report.json --differs "$$unit"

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
IR_IMAGES ?= doc/images/release21

ir-map:
	$(IR_MAP) $(IR_RUN) --images $(IR_IMAGES) --table $(BUILD)/ir/hot_spots.txt \
		$(if $(IR_REGIONS_CSV),--regions-csv $(IR_REGIONS_CSV))

# The drop aim of release 2.0 on each rail, on the sign-off run's voltages
IR_AIM_MV := 4.6

.PHONY: ir-aim
ir-aim:
	$(IR_MAP) $(IR_RUN) --table $(BUILD)/ir/aim_hot_spots.txt --aim-mv $(IR_AIM_MV)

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

# LAYOUT PICTURES
# Each layout folder holds final.def and final.gds. The pictures are drawn by
# KLayout's Python module and the plotting package, both in the system Python.
# The spare groups are marked from the DEF's spare_* cells.
PICTURE_PYTHON ?= /usr/bin/python3
PICTURE_LEFS := $(addprefix --lef ,$(PNR_LEFS))
PICTURE_LAYOUT ?= $(PNR_DIR)
PICTURE_NAME ?= release 2.1
PICTURE_DIR ?= doc/images/release21

.PHONY: layout-images layout-images-fault

layout-images: $(PNR_DIR)/final.gds
	$(PICTURE_PYTHON) scripts/layout_picture.py $(PICTURE_LAYOUT) --name "$(PICTURE_NAME)" $(PICTURE_LEFS) \
		--out $(PICTURE_DIR)

# Each case is name:message. A layout without its GDS, a DEF cut off in its
# nets and a GDS that is not one must each fail.
PICTURE_FAULT_DIR := $(BUILD)/picture_faults
PICTURE_FAULTS := no_gds:final.gds:.no.such.file cut_def:no.complete.NETS.section not_gds:cannot.read

layout-images-fault: $(PNR_DIR)/final.gds
	@rm -rf $(PICTURE_FAULT_DIR)
	@for case in no_gds cut_def not_gds; do mkdir -p $(PICTURE_FAULT_DIR)/$$case; done
	@ln -s $(abspath $(PNR_DIR)/final.def) $(PICTURE_FAULT_DIR)/no_gds/final.def
	@head -n 1000000 $(PNR_DIR)/final.def > $(PICTURE_FAULT_DIR)/cut_def/final.def
	@ln -s $(abspath $(PNR_DIR)/final.gds) $(PICTURE_FAULT_DIR)/cut_def/final.gds
	@ln -s $(abspath $(PNR_DIR)/final.def) $(PICTURE_FAULT_DIR)/not_gds/final.def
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

# HAND-OFF REPORTS
# Each report names the sign-off run and the commit behind its figures. The IR
# map must be drawn from the same run (make ir-map IR_RUN=...), which the IR
# report checks.
SIGNOFF_RUN ?= build/signoff/$(TOP)
POWER_DEF ?= $(PNR_DIR)/final.def
IR_HOT_SPOTS ?= $(BUILD)/ir/hot_spots.txt
# The before figures are release 1.2's, from the voltage files of its release
# run (make ir-map IR_RUN=<that run> IR_REGIONS_CSV=runs/ir_regions_release12.csv,
# run of 9135147); release 1.0's are in runs/ir_regions_release10.csv.
IR_BEFORE ?= runs/ir_regions_release12.csv
IR_BEFORE_WHAT ?= release 1.2's sign-off run
# The maps that the IR report shows
IR_REPORT_IMAGES ?= doc/images/release21/ir_vdd.png doc/images/release21/ir_vss.png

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
CI_TARGETS := signoff-ci synth equiv place check_floorplan check_floorplan_faults spare-report spare-report-fault \
              early final flow-slack flow-slack-fault router-drc router-drc-fault overflow overflow-fault \
              vt-share vt-share-fault equiv-final equiv-final-fault scan-sim scan-sim-fault four-state four-state-fault \
              skew-report skew-report-fault utilization utilization-fault sram-power-views-fault \
              sram-corner-views-fault ir-map-fault ir-spots-fault pin-table-fault report-layout-fault \
              layout-images-fault release-checksums-fault

test:
	scripts/run_checks.sh $(CI_TARGETS)

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)/*

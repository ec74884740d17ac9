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

.PHONY: all help lint bench synth equiv floorplan place ir_estimate check_floorplan \
        images early signoff-quick ci signoff views clean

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

# SIGN-OFF
early: $(BUILD)/pnr/place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/pnr/place.def

signoff-quick:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

signoff:
	signoff run $(SIGNOFF_CONFIG)

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)/*

# FLOORPLAN TO PLACEMENT
# laypnr runs the OpenROAD scripts in flow/, each stage reading the database
# that the one before it saved. PNR_NETLIST can point at another netlist.
BUILD ?= build
PNR_DIR ?= $(BUILD)/pnr
PNR_NETLIST ?= $(BUILD)/synth/oldmeldrum_ack.v
PNR_SDC ?= constraints/func.sdc
PNR_SETTINGS := flow/settings.tcl flow/libraries.tcl
PNR_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x34.lef

PNR_SHIFT_SDC ?= constraints/shift.sdc
# Every stage reads the SRAMs' slow and fast views, so each depends on their content.
PNR_SRAM_SHA := $(foreach corner,ss ff,$(BUILD)/views/fakeram_256x128_$(corner).lib.sha $(BUILD)/views/fakeram7_256x34_$(corner).lib.sha)
PNR_ENV := PLATFORM_DIR=$(PLATFORM_DIR) SRAM_VIEW_DIR=$(BUILD)/views NETLIST=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) SHIFT_SDC_FILE=$(PNR_SHIFT_SDC) RESULTS_DIR=$(PNR_DIR)

# laypnr ends with 1 on a script error; its log is kept and its tail shown.
define pnr_stage
	@mkdir -p $(PNR_DIR)
	$(PNR_ENV) $(2) laypnr -exit flow/$(1).tcl > $(PNR_DIR)/$(1).log 2>&1 \
		|| { tail -n 30 $(PNR_DIR)/$(1).log; exit 1; }
endef

.PHONY: floorplan place cts route eco final gds views ir_estimate check_floorplan check_floorplan_faults images

floorplan: $(PNR_DIR)/floorplan.odb
place: $(PNR_DIR)/place.odb
images: $(PNR_DIR)/placed.png $(PNR_DIR)/routed.png

# Both stages time the functional mode. Shift hold is repaired in the clock
# tree stage, under the shift constraints.
$(PNR_DIR)/floorplan.odb: $(call stamp,floorplan,flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl $(PNR_SETTINGS) $(PNR_SDC)) $(PNR_NETLIST).sha $(PNR_SRAM_SHA)
	$(call pnr_stage,floorplan,)
	grep -E 'FLW-00(12|20|28)' $(PNR_DIR)/floorplan.log

$(PNR_DIR)/place.odb: $(call stamp,place,flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl $(PNR_SETTINGS) $(PNR_SDC)) $(PNR_DIR)/floorplan.odb.sha $(PNR_SRAM_SHA)
	$(call pnr_stage,place,)
	grep -E '^worst slack|^tns|FLW-0055' $(PNR_DIR)/place.log

$(PNR_DIR)/floorplan.def: $(PNR_DIR)/floorplan.odb
$(PNR_DIR)/place.def: $(PNR_DIR)/place.odb

ir_estimate: $(PNR_DIR)/place.odb flow/ir_estimate.tcl $(PNR_SETTINGS)
	$(call pnr_stage,ir_estimate,)
	grep -E 'FLW-006|^Net |Total power|Worstcase IR drop|Percentage drop' $(PNR_DIR)/ir_estimate.log

# FLOORPLAN CHECK
PNR_CHECK := python3 scripts/check_floorplan.py --settings flow/settings.tcl $(addprefix --lef ,$(PNR_LEFS)) \
	--floorplan $(PNR_DIR)/floorplan.def

check_floorplan: $(PNR_DIR)/floorplan.def $(PNR_DIR)/place.def
	$(PNR_CHECK) --placed $(PNR_DIR)/place.def

# Each case plants one fault in the placed DEF, and the check must fail on it
# with the case's message.
PNR_FAULTS := macro_overlap pin_side die_size

check_floorplan_faults: $(PNR_DIR)/floorplan.def $(PNR_DIR)/place.def
	@mkdir -p $(PNR_DIR)/faults
	@for fault in $(PNR_FAULTS); do \
		message=$$(python3 tests/cases/floorplan_bad.py $$fault $(PNR_DIR)/place.def $(PNR_DIR)/faults/$$fault.def) || exit 1; \
		if $(PNR_CHECK) --placed $(PNR_DIR)/faults/$$fault.def > $(PNR_DIR)/faults/$$fault.log 2>&1; then \
			echo "$$fault: the check passed a bad floorplan"; exit 1; \
		fi; \
		grep -q "MISS:.*$$message" $(PNR_DIR)/faults/$$fault.log \
			|| { echo "$$fault: the check failed without '$$message'"; cat $(PNR_DIR)/faults/$$fault.log; exit 1; }; \
		echo "$$fault: rejected as expected"; \
	done

# PICTURES
# Working pictures in the build folder. The README's come from make release-images.
$(PNR_DIR)/placed.png: $(PNR_DIR)/place.def scripts/layout_image.py
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(PNR_DIR)/place.def IMAGE=$@ klayout -zz -r scripts/layout_image.py \
		> $(PNR_DIR)/image.log 2>&1 || { tail -n 20 $(PNR_DIR)/image.log; exit 1; }

$(PNR_DIR)/routed.png: $(PNR_DIR)/final.def scripts/layout_image.py
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(PNR_DIR)/final.def IMAGE=$@ klayout -zz -r scripts/layout_image.py \
		> $(PNR_DIR)/image_routed.log 2>&1 || { tail -n 20 $(PNR_DIR)/image_routed.log; exit 1; }

# CLOCK TREE TO FINAL
cts: $(PNR_DIR)/cts.odb
route: $(PNR_DIR)/route.odb
final: $(PNR_DIR)/final.def
gds: $(PNR_DIR)/final.gds

$(PNR_DIR)/cts.odb: $(call stamp,cts,flow/cts.tcl flow/clock_straps.tcl $(PNR_SETTINGS) $(PNR_SDC) $(PNR_SHIFT_SDC)) $(PNR_DIR)/place.odb.sha $(PNR_SRAM_SHA)
	$(call pnr_stage,cts,)
	grep -E '^worst slack|^tns' $(PNR_DIR)/cts.log | tail -n 3

$(PNR_DIR)/route.odb: $(call stamp,route,flow/route.tcl $(PNR_SETTINGS) $(PNR_SDC)) $(PNR_DIR)/cts.odb.sha $(PNR_SRAM_SHA)
	$(call pnr_stage,route,)
	grep -E '^worst slack|^tns|DRT-|GRT-0' $(PNR_DIR)/route.log | tail -n 12

eco: $(PNR_DIR)/eco.odb

$(PNR_DIR)/eco.odb: $(call stamp,eco,flow/eco.tcl $(PNR_SETTINGS) $(PNR_SDC)) $(PNR_DIR)/route.odb.sha $(PNR_SRAM_SHA)
	$(call pnr_stage,eco,ECO_CORNERS=SS ECO_INPUT=route ECO_OUTPUT=eco_slow)
	mv $(PNR_DIR)/eco.log $(PNR_DIR)/eco_slow.log
	$(call pnr_stage,eco,ECO_CORNERS="SS FF" ECO_INPUT=eco_slow ECO_OUTPUT=eco)
	grep -E '^worst slack|^tns' $(PNR_DIR)/eco.log | tail -n 3

$(PNR_DIR)/final.def: $(call stamp,final,flow/final.tcl $(PNR_SETTINGS) $(PNR_SDC)) $(PNR_DIR)/eco.odb.sha $(PNR_SRAM_SHA)
	$(call pnr_stage,final,)

# The stream-out merges the cells' layouts with KLayout; the SRAMs have none.
$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def scripts/def2gds.py
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(PNR_DIR)/final.def GDS=$@ klayout -zz -r scripts/def2gds.py \
		> $(PNR_DIR)/gds.log 2>&1 || { tail -n 20 $(PNR_DIR)/gds.log; exit 1; }

# HAND-OFF VIEWS
# Every view that chip integration takes lands in one folder with its
# checksums. The timing models' constraints leave out the input driving cells,
# which a model would otherwise count into every arc. The SRAM corner views
# reach the models through the library list.
VIEW_DIR ?= $(BUILD)/handoff
VIEW_CORNERS := SS TT FF
VIEW_LOG_DIR := $(VIEW_DIR)/logs
VIEW_SRAM_LIBS := $(wildcard $(BUILD)/views/fakeram*_ss.lib $(BUILD)/views/fakeram*_ff.lib)
VIEW_INPUTS := flow/timing_model.tcl $(PNR_SETTINGS) $(PNR_SDC) $(PNR_SHIFT_SDC) $(VIEW_SRAM_LIBS)

.PHONY: view-checksums view-clocks pin-table pin-table-fault

views: $(VIEW_DIR)/SHA256SUMS

$(VIEW_DIR)/SHA256SUMS: $(PNR_DIR)/final.def $(PNR_DIR)/final.gds $(VIEW_INPUTS) | sram-corner-views
	mkdir -p $(VIEW_LOG_DIR)
	rm -f $@ $(VIEW_DIR)/oldmeldrum_ack*
	grep -v '^set_driving_cell' $(PNR_SDC) > $(VIEW_LOG_DIR)/model_constraints.sdc
	for corner in $(VIEW_CORNERS); do \
		$(PNR_ENV) THREADS=$(THREADS) CORNER=$$corner VIEW_DIR=$(VIEW_DIR) \
			VIEW_SDC_FILE=$(VIEW_LOG_DIR)/model_constraints.sdc \
			laypnr -exit flow/timing_model.tcl > $(VIEW_LOG_DIR)/timing_model_$$corner.log 2>&1 \
			|| { tail -n 20 $(VIEW_LOG_DIR)/timing_model_$$corner.log; exit 1; }; \
		grep '^'$$corner' model:' $(VIEW_LOG_DIR)/timing_model_$$corner.log; \
	done
	cp $(PNR_DIR)/final.gds $(VIEW_DIR)/oldmeldrum_ack.gds
	cp $(PNR_DIR)/final.v $(VIEW_DIR)/oldmeldrum_ack.v
	cd $(VIEW_DIR) && sha256sum oldmeldrum_ack* > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS
	ls -l $(VIEW_DIR)

# The release record takes these two lines, after every view is checked.
view-checksums: $(VIEW_DIR)/SHA256SUMS
	@cd $(VIEW_DIR) && sha256sum --check --quiet SHA256SUMS
	@grep -E ' oldmeldrum_ack[.](gds|v)$$' $<

view-clocks: $(VIEW_DIR)/SHA256SUMS
	python3 scripts/clock_latency.py $(addprefix $(VIEW_DIR)/oldmeldrum_ack_,$(addsuffix .lib,$(VIEW_CORNERS))) \
		--rst doc/clock_latency.rst

# PIN AND BUMP TABLE
pin-table: $(PNR_DIR)/final.def
	python3 scripts/pin_table.py $< --rst doc/pins.rst

# The two rails swapped give VSS where i + j is even, which the table must refuse.
pin-table-fault: $(PNR_DIR)/final.def
	@mkdir -p $(PNR_DIR)/faults
	sed -n '1,/^END PINS/p' $< | sed -e 's/- VDD + NET VDD/- SWAP/' -e 's/- VSS + NET VSS/- VDD + NET VDD/' \
		-e 's/- SWAP/- VSS + NET VSS/' > $(PNR_DIR)/faults/rails_swapped.def
	@if python3 scripts/pin_table.py $(PNR_DIR)/faults/rails_swapped.def; then \
		echo "the pin table passed swapped rails"; exit 1; fi
	@echo "rails_swapped: rejected as expected"

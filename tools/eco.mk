# IR ECO ON THE RELEASE LAYOUT
# laypnr runs eco/ir_eco.tcl on the release's routed database, and then the
# release's own final stage in the ECO's folder. Own checks that take the
# layout from PNR_DIR run again with PNR_DIR set to ECO_DIR, so these rules
# stand only while the two differ.
ECO_DIR ?= $(BUILD)/eco
ECO_START := $(PNR_DIR)/final.odb
ECO_ENV := PLATFORM_DIR=$(PLATFORM_DIR) SRAM_VIEW_DIR=$(BUILD)/views SDC_FILE=$(PNR_SDC) \
	SHIFT_SDC_FILE=$(PNR_SHIFT_SDC) RESULTS_DIR=$(ECO_DIR)

.PHONY: eco-route eco-final

ifneq ($(abspath $(PNR_DIR)),$(abspath $(ECO_DIR)))
eco-route: $(ECO_DIR)/eco.odb
eco-final: $(ECO_DIR)/final.def

$(ECO_DIR)/eco.odb: $(call stamp,eco_ir,eco/ir_eco.tcl eco/settings.tcl $(PNR_SETTINGS) $(PNR_SDC)) \
		$(ECO_START).sha $(PNR_SRAM_SHA)
	@mkdir -p $(ECO_DIR)
	$(ECO_ENV) ECO_START=$(ECO_START) laypnr -exit eco/ir_eco.tcl > $(ECO_DIR)/eco.log 2>&1 \
		|| { tail -n 30 $(ECO_DIR)/eco.log; exit 1; }
	grep -E 'FLW-007[0-9]|DRT-9910|Number of violations' $(ECO_DIR)/eco.log | tail -n 24
	cp $(PNR_DIR)/floorplan.def $(ECO_DIR)/floorplan.def

$(ECO_DIR)/final.def: $(call stamp,eco_final,flow/final.tcl $(PNR_SETTINGS) $(PNR_SDC)) $(ECO_DIR)/eco.odb.sha $(PNR_SRAM_SHA)
	$(ECO_ENV) laypnr -exit flow/final.tcl > $(ECO_DIR)/final.log 2>&1 \
		|| { tail -n 30 $(ECO_DIR)/final.log; exit 1; }
	grep -E '^worst slack|^tns' $(ECO_DIR)/final.log

$(ECO_DIR)/final.odb $(ECO_DIR)/final.v $(ECO_DIR)/final_ss.spef: $(ECO_DIR)/final.def
endif

# QUICK-ACK ECO ON RELEASE 1.1
# laypnr runs eco/quickack_eco.tcl on release 1.1's routed database (the IR
# ECO's), and then the release's final stage in the quick-ACK layout folder.
QA_LAYOUT ?= $(BUILD)/quickack/layout
QA_START := $(ECO_DIR)/final.odb
QA_ENV := PLATFORM_DIR=$(PLATFORM_DIR) SRAM_VIEW_DIR=$(BUILD)/views SDC_FILE=$(PNR_SDC) SCAN_CHAINS=$(PNR_DIR)/scan_chains.txt \
	SHIFT_SDC_FILE=$(PNR_SHIFT_SDC) RESULTS_DIR=$(QA_LAYOUT)

.PHONY: qa-route qa-final

ifneq ($(abspath $(PNR_DIR)),$(abspath $(QA_LAYOUT)))
qa-route: $(QA_LAYOUT)/eco.odb
qa-final: $(QA_LAYOUT)/final.def

$(QA_LAYOUT)/eco.odb: $(call stamp,qa_eco,eco/quickack_eco.tcl $(PNR_SETTINGS) $(PNR_SDC)) \
		$(QA_START).sha $(PNR_SRAM_SHA)
	@mkdir -p $(QA_LAYOUT)
	$(QA_ENV) ECO_START=$(QA_START) laypnr -exit eco/quickack_eco.tcl > $(QA_LAYOUT)/eco.log 2>&1 \
		|| { tail -n 30 $(QA_LAYOUT)/eco.log; exit 1; }
	grep -E 'FLW-010[0-8]|DRT-9905|Number of violations|^worst slack' $(QA_LAYOUT)/eco.log | tail -n 24
	cp $(PNR_DIR)/floorplan.def $(QA_LAYOUT)/floorplan.def

$(QA_LAYOUT)/final.def: $(call stamp,qa_final,flow/final.tcl $(PNR_SETTINGS) $(PNR_SDC)) $(QA_LAYOUT)/eco.odb.sha $(PNR_SRAM_SHA)
	$(QA_ENV) laypnr -exit flow/final.tcl > $(QA_LAYOUT)/final.log 2>&1 \
		|| { tail -n 30 $(QA_LAYOUT)/final.log; exit 1; }
	grep -E '^worst slack|^tns' $(QA_LAYOUT)/final.log

$(QA_LAYOUT)/final.odb $(QA_LAYOUT)/final.v $(QA_LAYOUT)/final_ss.spef: $(QA_LAYOUT)/final.def
$(QA_LAYOUT)/eco_cells.tsv $(QA_LAYOUT)/eco_fill_removed.tsv $(QA_LAYOUT)/eco_resized.tsv $(QA_LAYOUT)/scan_chains.txt: \
		$(QA_LAYOUT)/eco.odb
# The chain list is written by the place stage.
$(PNR_DIR)/scan_chains.txt: $(PNR_DIR)/place.odb
endif

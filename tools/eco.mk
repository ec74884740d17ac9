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

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
DFT_DIR ?= $(BUILD)/dft
DFT_NETLIST ?= $(BUILD)/pnr/final.v
DFT_CHAINS ?= $(BUILD)/pnr/scan_chains.txt
DFT_THREADS ?= 4
DFT_TIMEOUT ?= 600
DFT_SRAM_MODELS := sim/fakeram_256x128.v sim/fakeram7_256x34.v
DFT_KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: scan-sim scan-sim-fault four-state four-state-fault

$(BUILD)/pnr/final.v: $(BUILD)/pnr/final.def

# CELL MODELS
# The kit has Verilog for its RVT cells only, so the LVT and SLVT names are
# made by renaming run-time copies. empty.v holds the tap, filler and decap stubs.
$(DFT_DIR)/cells.f:
	mkdir -p $(DFT_DIR)/cells
	for vt in L SL; do \
	  for model in $(DFT_KIT_MODELS)/asap7sc7p5t_*.v $(DFT_KIT_MODELS)/empty.v; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(DFT_DIR)/cells/$$(basename $$model .v)_$$vt.v; \
	  done; \
	done
	printf -- '-v %s\n' $(DFT_KIT_MODELS)/asap7sc7p5t_*.v $(DFT_KIT_MODELS)/empty.v $(DFT_DIR)/cells/*.v > $@

DFT_POPPY = timeout $(DFT_TIMEOUT) poppy sim -f $(DFT_DIR)/cells.f $(DFT_SRAM_MODELS) \
	--threads $(DFT_THREADS) --build-threads $(DFT_THREADS) -nospecify

# A run that the simulator ends early, or that times out, leaves its log
# incomplete, and the judgement then fails on it too.
define run_status
	if [ $$status -ne 0 ]; then echo "MISS: the simulator ended with status $$status"; fi; \
	echo "wall time $$(echo "$$(date +%s.%N) - $$start" | bc | xargs printf "%.1f") s"
endef

# SCAN SHIFT
# $(1) netlist, $(2) run folder
define scan_run
	python3 scripts/scan_bench.py generate --netlist $(1) --chains $(DFT_CHAINS) --out $(2) || exit 1; \
	start=$$(date +%s.%N); status=0; \
	$(DFT_POPPY) $(1) $(2)/scan_tb.sv --top scan_tb > $(2)/sim.log 2>&1 || status=$$?; \
	$(run_status); \
	python3 scripts/scan_bench.py judge --expect $(2)/scan_expect.json --log $(2)/sim.log \
	  && [ $$status -eq 0 ]
endef

scan-sim: $(DFT_DIR)/cells.f $(DFT_NETLIST) $(DFT_CHAINS)
	@mkdir -p $(DFT_DIR)/scan
	@$(call scan_run,$(DFT_NETLIST),$(DFT_DIR)/scan)

# The fault takes one stage out of chain 5, and the simulation must see the
# pattern leave that chain one cycle early.
scan-sim-fault: $(DFT_DIR)/cells.f $(DFT_NETLIST) $(DFT_CHAINS)
	@mkdir -p $(DFT_DIR)/scan_fault
	@message=$$(python3 tests/cases/netlist_faults.py scan_skip $(DFT_NETLIST) $(DFT_DIR)/scan_fault/final.v \
	  --chains $(DFT_CHAINS)) || exit 1; \
	if ( $(call scan_run,$(DFT_DIR)/scan_fault/final.v,$(DFT_DIR)/scan_fault) ) > $(DFT_DIR)/scan_fault/result.txt 2>&1; then \
	  echo "scan_skip: the scan check passed a broken chain"; exit 1; \
	fi; \
	grep -E "$$message.*bits wrong" $(DFT_DIR)/scan_fault/result.txt \
	  || { echo "scan_skip: the scan check failed without '$$message'"; cat $(DFT_DIR)/scan_fault/result.txt; exit 1; }; \
	grep -q "^15 passed, 1 failed$$" $(DFT_DIR)/scan_fault/result.txt \
	  || { echo "scan_skip: other chains failed too"; cat $(DFT_DIR)/scan_fault/result.txt; exit 1; }; \
	echo "scan_skip: rejected as expected"

# FOUR-STATE RESET
# The bench's own port checks fail any unknown rx_ready, ack_valid or
# snp_credit once a reset has taken effect. The netlist starts from X.
FOUR_STATE_TESTS ?= latency reset_core reset_coh reset_both
FOUR_STATE_BENCH := rtl/oma_pkg.sv $(shell cat tb/files.f)

# $(1) netlist, $(2) bench test, $(3) log
define four_state_run
	start=$$(date +%s.%N); status=0; \
	$(DFT_POPPY) $(1) $(FOUR_STATE_BENCH) --top oma_tb +test=$(2) > $(3) 2>&1 || status=$$?; \
	$(run_status); \
	grep -E '^(FIGURE|BENCH)|unknown' $(3) | head -n 20; \
	[ $$status -eq 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)' $(3) | tail -n 1)" = "BENCH PASS" ] \
	  && ! grep -q 'unknown' $(3)
endef

four-state: $(DFT_DIR)/cells.f $(DFT_NETLIST)
	@mkdir -p $(DFT_DIR)/four_state
	@pass=0; fail=0; \
	for test in $(FOUR_STATE_TESTS); do \
	  if ( $(call four_state_run,$(DFT_NETLIST),$$test,$(DFT_DIR)/four_state/$$test.log) ); then \
	    pass=$$((pass + 1)); echo "PASS $$test"; \
	  else \
	    fail=$$((fail + 1)); echo "FAIL $$test (see $(DFT_DIR)/four_state/$$test.log)"; \
	  fi; \
	done; \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]

# The fault leaves the first stage of the core reset synchronizer undriven.
four-state-fault: $(DFT_DIR)/cells.f $(DFT_NETLIST)
	@mkdir -p $(DFT_DIR)/four_state_fault
	@message=$$(python3 tests/cases/netlist_faults.py reset_open $(DFT_NETLIST) $(DFT_DIR)/four_state_fault/final.v) \
	  || exit 1; \
	if ( $(call four_state_run,$(DFT_DIR)/four_state_fault/final.v,latency,$(DFT_DIR)/four_state_fault/sim.log) ) \
	  > $(DFT_DIR)/four_state_fault/result.txt 2>&1; then \
	  echo "reset_open: the four-state run passed an unknown reset"; exit 1; \
	fi; \
	grep -m 1 "$$message" $(DFT_DIR)/four_state_fault/result.txt \
	  || { echo "reset_open: the run failed without '$$message'"; cat $(DFT_DIR)/four_state_fault/result.txt; exit 1; }; \
	echo "reset_open: rejected as expected"

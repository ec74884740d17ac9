# Bench runs with poppy, and Verilator builds as sign-off makes them.
# Include from the top Makefile, or run alone: make -f tools/sim.mk bench

BUILD ?= build
SIM_DIR := $(BUILD)/sim
FLOW_HOME ?= /opt/orfs/flow
SIM_THREADS ?= 4
PERIOD_NS ?= 0.8

# DESIGN AND BENCH FILES
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(DESIGN_FILES)),)
DESIGN_FILES := rtl/oma_pkg.sv $(filter-out rtl/oma_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
SRAM_MODELS := $(sort $(wildcard sim/*.v))
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_FILES := $(shell cat tb/files.f)
BENCH_TOP := oma_tb

# RUNS
# A run name is its plusargs without the plus signs, joined by commas.
BENCH_RUNS := test=latency,then=wake_on_sweep test=same_connection,then=reopen test=sustained test=virus test=idle \
              test=random,seed=1 test=random,seed=2 test=config,then=deadline_share \
              test=window,then=window_limit test=reset_core test=reset_coh test=reset_both

plusargs = $(addprefix +,$(subst $(comma), ,$(1)))
comma := ,

# The run passes when its last line, apart from Verilator's closing report, is BENCH PASS.
define judge_run
  if [ "$$(grep -v '^- ' $(1) | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(1); then \
    pass=$$((pass + 1)); echo "PASS $(2)"; \
  else \
    fail=$$((fail + 1)); echo "FAIL $(2) (see $(1))"; \
  fi;
endef

.PHONY: bench bench-verilator bench-verilator-build

# POPPY
$(SIM_DIR)/poppy.f: $(DESIGN_FILES) $(SRAM_MODELS) tb/files.f
	mkdir -p $(SIM_DIR)
	printf '%s\n' $(DESIGN_FILES) $(SRAM_MODELS) > $@
	printf -- '-v %s\n' $(KIT_CELLS) >> $@
	printf '%s\n' $(BENCH_FILES) >> $@

bench: $(SIM_DIR)/poppy.f
	@pass=0; fail=0; \
	$(foreach run,$(BENCH_RUNS), \
	  poppy sim -f $(SIM_DIR)/poppy.f --top $(BENCH_TOP) --seed 1 --threads $(SIM_THREADS) \
	    $(call plusargs,$(run)) +period_ns=$(PERIOD_NS) > $(SIM_DIR)/poppy_$(run).log 2>&1; \
	  $(call judge_run,$(SIM_DIR)/poppy_$(run).log,$(run))) \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]

# VERILATOR
VERILATOR_DIR := $(SIM_DIR)/verilator
VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(SIM_THREADS)

$(VERILATOR_DIR)/V$(BENCH_TOP): $(DESIGN_FILES) $(SRAM_MODELS) $(BENCH_FILES)
	mkdir -p $(VERILATOR_DIR)
	verilator $(VERILATOR_FLAGS) --top-module $(BENCH_TOP) -Mdir $(VERILATOR_DIR) \
	  $(DESIGN_FILES) $(SRAM_MODELS) -v $(KIT_CELLS) $(BENCH_FILES) > $(SIM_DIR)/verilator_build.log 2>&1

bench-verilator-build: $(VERILATOR_DIR)/V$(BENCH_TOP)

bench-verilator: $(VERILATOR_DIR)/V$(BENCH_TOP)
	@pass=0; fail=0; start=$$(date +%s.%N); \
	$(foreach run,$(BENCH_RUNS), \
	  $(VERILATOR_DIR)/V$(BENCH_TOP) $(call plusargs,$(run)) +period_ns=$(PERIOD_NS) \
	    > $(SIM_DIR)/verilator_$(run).log 2>&1; \
	  $(call judge_run,$(SIM_DIR)/verilator_$(run).log,$(run))) \
	echo "all runs: $$(echo "$$(date +%s.%N) - $$start" | bc) s"; \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]

# Bench runs with poppy, and Verilator builds as sign-off makes them.
# Include from the top Makefile, or run alone: make -f tools/sim.mk bench

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
SIM_THREADS ?= 4
PERIOD_NS ?= 0.8
BANKS ?= 8

# DESIGN, BENCH FILES AND RUNS
# All three come from a design file, the release's by default. A patched copy
# runs with DESIGN_JSON=eco/NAME/design.json and a SIM_DIR of its own.
DESIGN_JSON ?= design.json
SIM_DIR ?= $(BUILD)/sim
comma := ,
design_key = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join($(1)))' $(DESIGN_JSON) 2>/dev/null)

DESIGN_FILES := $(call design_key,d["files"])
ifeq ($(strip $(DESIGN_FILES))$(DESIGN_JSON),design.json)
DESIGN_FILES := rtl/oma_pkg.sv $(filter-out rtl/oma_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
SRAM_MODELS := $(sort $(wildcard sim/*.v))
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_BENCH_FILES := $(call design_key,d["bench"]["files"])
BENCH_TOP := oma_tb

# A run name is its plusargs without the plus signs, joined by commas.
BENCH_RUNS := $(call design_key,("$(comma)".join(w.lstrip("+") for w in p.split()) for p in d["bench"]["plusargs"]))

plusargs = $(addprefix +,$(subst $(comma), ,$(1)))

# BANK COUNT
# The bench reads the bank count from the ID register, and the parameter keeps
# its default in every instance. Another count therefore runs from a copy of
# the top with that default, in a folder of its own.
ifeq ($(BANKS),8)
SIM_OUT := $(SIM_DIR)
SIM_DESIGN_FILES := $(DESIGN_FILES)
else
SIM_OUT := $(SIM_DIR)/banks$(BANKS)
SIM_TOP_FILE := $(filter %/oldmeldrum_ack.sv,$(DESIGN_FILES))
SIM_DESIGN_FILES := $(patsubst $(SIM_TOP_FILE),$(SIM_OUT)/oldmeldrum_ack.sv,$(DESIGN_FILES))

$(SIM_OUT)/oldmeldrum_ack.sv: $(SIM_TOP_FILE)
	mkdir -p $(SIM_OUT)
	sed 's/parameter int BANKS = 8\b/parameter int BANKS = $(BANKS)/' $< > $@
	@grep -q 'parameter int BANKS = $(BANKS)\b' $@ || { echo "no BANKS default to set in $<"; rm -f $@; exit 1; }
endif

# The run passes when its last line, apart from Verilator's closing report, is BENCH PASS.
define judge_run
  if [ "$$(grep -v '^- ' $(1) | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(1); then \
    pass=$$((pass + 1)); echo "PASS $(2)"; \
  else \
    fail=$$((fail + 1)); echo "FAIL $(2) (see $(1))"; \
  fi;
endef

# A design file that gives no runs or no files fails, rather than passing with none.
define check_design
  @[ -n "$(strip $(BENCH_RUNS))" ] && [ -n "$(strip $(SIM_BENCH_FILES))" ] && [ -n "$(strip $(DESIGN_FILES))" ] \
    || { echo "$(DESIGN_JSON): no design files, bench files or bench runs"; exit 1; }
endef

.PHONY: bench bench-verilator bench-verilator-build

# POPPY
$(SIM_OUT)/poppy.f: $(SIM_DESIGN_FILES) $(SRAM_MODELS) $(DESIGN_JSON)
	$(check_design)
	mkdir -p $(SIM_OUT)
	printf '%s\n' $(SIM_DESIGN_FILES) $(SRAM_MODELS) > $@
	printf -- '-v %s\n' $(KIT_CELLS) >> $@
	printf '%s\n' $(SIM_BENCH_FILES) >> $@

bench: $(SIM_OUT)/poppy.f
	$(check_design)
	@pass=0; fail=0; \
	$(foreach run,$(BENCH_RUNS), \
	  poppy sim -f $(SIM_OUT)/poppy.f --top $(BENCH_TOP) --seed 1 --threads $(SIM_THREADS) \
	    $(call plusargs,$(run)) +period_ns=$(PERIOD_NS) > $(SIM_OUT)/poppy_$(run).log 2>&1; \
	  $(call judge_run,$(SIM_OUT)/poppy_$(run).log,$(run))) \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]

# VERILATOR
VERILATOR_DIR := $(SIM_OUT)/verilator
VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(SIM_THREADS)

$(VERILATOR_DIR)/V$(BENCH_TOP): $(SIM_DESIGN_FILES) $(SRAM_MODELS) $(SIM_BENCH_FILES)
	$(check_design)
	mkdir -p $(VERILATOR_DIR)
	verilator $(VERILATOR_FLAGS) --top-module $(BENCH_TOP) -Mdir $(VERILATOR_DIR) \
	  $(SIM_DESIGN_FILES) $(SRAM_MODELS) -v $(KIT_CELLS) $(SIM_BENCH_FILES) > $(SIM_OUT)/verilator_build.log 2>&1

bench-verilator-build: $(VERILATOR_DIR)/V$(BENCH_TOP)

bench-verilator: $(VERILATOR_DIR)/V$(BENCH_TOP)
	@pass=0; fail=0; start=$$(date +%s.%N); \
	$(foreach run,$(BENCH_RUNS), \
	  $(VERILATOR_DIR)/V$(BENCH_TOP) $(call plusargs,$(run)) +period_ns=$(PERIOD_NS) \
	    > $(SIM_OUT)/verilator_$(run).log 2>&1; \
	  $(call judge_run,$(SIM_OUT)/verilator_$(run).log,$(run))) \
	echo "all runs: $$(echo "$$(date +%s.%N) - $$start" | bc) s"; \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]

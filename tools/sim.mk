# Simulation with Poppy: the top-level testbench

BENCH_RUNS := workload qm_sweep small_buffers lbrm back_to_back backpressure \
              core_reset reg_reset illegal small_burst registers random

# Sources in compile order
RTL_PKG_FILES   := rtl/common/rdm_pkg.sv
RTL_FILES       := $(RTL_PKG_FILES) \
                   $(filter-out $(RTL_PKG_FILES),$(wildcard rtl/common/*.sv)) \
                   $(sort $(wildcard rtl/front/*.sv)) \
                   $(sort $(wildcard rtl/slice/*.sv)) \
                   $(sort $(wildcard rtl/top/*.sv))
MODEL_FILES     := $(sort $(wildcard tb/models/*.sv))
BENCH_PKG_FILES := tb/rdm_ref_pkg.sv tb/rdm_tb_pkg.sv
BENCH_FILES     := $(BENCH_PKG_FILES) \
                   $(filter-out $(BENCH_PKG_FILES) tb/rdm_tb.sv,$(sort $(wildcard tb/rdm_*.sv))) \
                   tb/rdm_tb.sv
BENCH_TOP       := rdm_tb

# Options: BENCH_DEFINES=+define+RDM_ECO selects the ECO revision, BENCH_SEED the random run's seed
BUILD           ?= build
BENCH_DEFINES   ?=
BENCH_SEED      ?= 1
BENCH_PERIOD_NS := 0.7407
BENCH_THREADS   ?= 2
BENCH_DIR       := $(BUILD)/bench/$(if $(findstring RDM_ECO,$(BENCH_DEFINES)),eco,base)
BENCH_BIN       := $(BENCH_DIR)/obj/$(BENCH_TOP)
BENCH_WARNINGS  := -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-ZERODLY

bench_plusargs = +test=$(1) $(if $(filter random,$(1)),+seed=$(BENCH_SEED)) +period_ns=$(BENCH_PERIOD_NS)

.PHONY: bench bench-build bench-4state bench-lint $(addprefix bench-,$(BENCH_RUNS)) \
        $(addprefix bench-4state-,$(BENCH_RUNS))

# Build the two-state bench once
$(BENCH_BIN): $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)
	rm -rf $(BENCH_DIR)/obj
	poppy verilate --binary --timing $(BENCH_WARNINGS) $(BENCH_DEFINES) -j $(BENCH_THREADS) \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj -o $(BENCH_TOP) \
	  $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/build.log; exit 1)

bench-build: $(BENCH_BIN)

# Run one run and keep its log
$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_BIN)
	@echo "bench: $*"
	@$(BENCH_BIN) $(call bench_plusargs,$*) > $(BENCH_DIR)/$*.log 2>&1; status=$$?; \
	  grep -v '^- ' $(BENCH_DIR)/$*.log | tail -1 | grep -qx 'BENCH PASS' && [ $$status -eq 0 ] \
	  && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$*.log \
	  && echo "bench: $* passed" \
	  || (grep -E 'BENCH FAIL|Error' $(BENCH_DIR)/$*.log | head -20; echo "bench: $* FAILED"; exit 1)

# Every run, one after the other, failing on any failure
bench: $(BENCH_BIN)
	@failed=""; \
	for run in $(BENCH_RUNS); do \
	  $(MAKE) --no-print-directory bench-$$run || failed="$$failed $$run"; \
	done; \
	grep -h '^FIGURE' $(BENCH_DIR)/workload.log || true; \
	if [ -n "$$failed" ]; then echo "bench: failed:$$failed"; exit 1; fi; \
	echo "bench: all $(words $(BENCH_RUNS)) runs passed"

# Four-state runs, compiled and run at once
$(addprefix bench-4state-,$(BENCH_RUNS)): bench-4state-%:
	@mkdir -p $(BENCH_DIR)
	@echo "bench (four-state): $*"
	@poppy sim $(BENCH_DEFINES) --top $(BENCH_TOP) $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) \
	  $(call bench_plusargs,$*) > $(BENCH_DIR)/$*.4state.log 2>&1; status=$$?; \
	  grep -v '^- ' $(BENCH_DIR)/$*.4state.log | tail -1 | grep -qx 'BENCH PASS' && [ $$status -eq 0 ] \
	  && echo "bench (four-state): $* passed" \
	  || (grep -E 'BENCH FAIL|rror' $(BENCH_DIR)/$*.4state.log | head -20; echo "bench (four-state): $* FAILED"; exit 1)

bench-4state:
	@failed=""; \
	for run in $(BENCH_RUNS); do \
	  $(MAKE) --no-print-directory bench-4state-$$run || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "bench (four-state): failed:$$failed"; exit 1; fi

bench-lint:
	poppy verilate --lint-only --timing $(BENCH_WARNINGS) $(BENCH_DEFINES) --top-module $(BENCH_TOP) \
	  $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES)

# Sweep of the front's code block boundaries: every ordered pair of (Qm, E / Qm mod 64) back to back at full
# rate, in parts that run side by side, with a monitor bound into the row stage. Outside CI; about 2.5
# minutes with 8 parts. FRONT_SWEEP_LIMIT is the number of boundaries at which the row stage may wait.
FRONT_SWEEP_PARTS := 8
FRONT_SWEEP_LIMIT ?= 0
FRONT_SWEEP_DIR   := $(BUILD)/bench/sweep
FRONT_SWEEP_BIN   := $(FRONT_SWEEP_DIR)/obj/$(BENCH_TOP)
FRONT_SWEEP_FILES := $(sort $(wildcard tb/sweep/*.sv))

.PHONY: front-sweep

$(FRONT_SWEEP_BIN): $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) $(FRONT_SWEEP_FILES)
	@mkdir -p $(FRONT_SWEEP_DIR)
	rm -rf $(FRONT_SWEEP_DIR)/obj
	poppy verilate --binary --timing $(BENCH_WARNINGS) -j $(BENCH_THREADS) \
	  --top-module $(BENCH_TOP) -Mdir $(FRONT_SWEEP_DIR)/obj -o $(BENCH_TOP) \
	  $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) $(FRONT_SWEEP_FILES) > $(FRONT_SWEEP_DIR)/build.log 2>&1 \
	  || (tail -40 $(FRONT_SWEEP_DIR)/build.log; exit 1)

front-sweep: $(FRONT_SWEEP_BIN)
	@echo "front-sweep: $(FRONT_SWEEP_PARTS) parts of 65,536 boundaries"
	@rm -f $(FRONT_SWEEP_DIR)/part*.log
	@size=$$((65536 / $(FRONT_SWEEP_PARTS))); \
	for part in $$(seq 0 $$(($(FRONT_SWEEP_PARTS) - 1))); do \
	  $(FRONT_SWEEP_BIN) +test=pair_sweep +first=$$((part * size)) +count=$$size +period_ns=$(BENCH_PERIOD_NS) \
	    > $(FRONT_SWEEP_DIR)/part$$part.log 2>&1 & \
	done; \
	wait
	@python3 scripts/front_sweep.py $(FRONT_SWEEP_DIR)/part*.log --limit $(FRONT_SWEEP_LIMIT) \
	  > $(FRONT_SWEEP_DIR)/summary.txt; status=$$?; cat $(FRONT_SWEEP_DIR)/summary.txt; exit $$status

# Project checks with Poppy and laypnr: scan shift, four-state reset, flow stop conditions, flat timing, targets

CHECKS_DIR   := $(BUILD)/checks
SCAN_STAGE   ?= placed
SCAN_LEVELS  := rdm_slice rdm_front rdm_top
SCAN_SRAM    := tb/models/fakeram_256x64.sv
SCAN_TB      := tb/scan/rdm_scan_tb.sv
CHECK_SIM    := poppy sim --threads 2

scan_dir   = $(CHECKS_DIR)/scan/$(1)
scan_cut   = $(shell awk '$$1 == "$(1)" { print $$2 }' tests/cases/scan_cut/cut.txt)

.PHONY: checks scan-sim scan-sim-bad xprop xprop-netlist xprop-bad targets targets-bad \
        $(addprefix scan-netlist-,$(SCAN_LEVELS)) $(addprefix scan-sim-,$(SCAN_LEVELS))

checks: scan-sim scan-sim-bad xprop xprop-netlist xprop-bad flow-gate flow-gate-bad flat-timing flat-timing-bad \
        targets targets-bad

# Write a netlist from a copy of the level's database, since the flow may rewrite it meanwhile
$(addprefix scan-netlist-,$(SCAN_LEVELS)): scan-netlist-%:
	@mkdir -p $(call scan_dir,$*)
	@cp $(BUILD)/$*/pnr/$(SCAN_STAGE).odb $(call scan_dir,$*)/$(SCAN_STAGE).odb
	@STAGE_ODB=$(call scan_dir,$*)/$(SCAN_STAGE).odb NETLIST_OUT=$(call scan_dir,$*)/$(SCAN_STAGE).v \
	  laypnr -exit scripts/write_netlist.tcl > $(call scan_dir,$*)/netlist.log 2>&1 \
	  || { tail -5 $(call scan_dir,$*)/netlist.log; exit 1; }
	@echo "scan-sim: $* netlist written from $(BUILD)/$*/pnr/$(SCAN_STAGE).odb"

# Trace the chains, then shift a random pattern through each of them
scan-sim-rdm_top: scan-netlist-rdm_front scan-netlist-rdm_slice
$(addprefix scan-sim-,$(SCAN_LEVELS)): scan-sim-%: scan-netlist-%
	@python3 scripts/scan_shift.py --netlist $(call scan_dir,$*)/$(SCAN_STAGE).v --out $(call scan_dir,$*)/sim \
	  --sram-model $(SCAN_SRAM) $(if $(filter rdm_top,$*),$(foreach b,rdm_front rdm_slice,--block-netlist $(call scan_dir,$(b))/$(SCAN_STAGE).v))
	@cd $(call scan_dir,$*)/sim && $(CHECK_SIM) -f files.f -I . -nospecify --top rdm_scan_tb --seed 1 \
	  $(CURDIR)/$(SCAN_TB) > sim.log 2>&1; status=$$?; \
	  grep -E '^rdm_scan_tb: chain|^SCAN|ERROR' sim.log; \
	  [ $$status -eq 0 ] && grep -q '^SCAN PASS' sim.log

scan-sim: $(addprefix scan-sim-,$(SCAN_LEVELS))

# Expect the check to refuse a netlist with one chain cut
scan-sim-bad: scan-netlist-$(call scan_cut,level)
	@level=$(call scan_cut,level); out=$(CHECKS_DIR)/scan/bad; \
	  python3 scripts/scan_shift.py --netlist $(CHECKS_DIR)/scan/$$level/$(SCAN_STAGE).v --out $$out \
	    --sram-model $(SCAN_SRAM) --cut $(call scan_cut,chain):$(call scan_cut,position) && \
	  ( cd $$out && $(CHECK_SIM) -f files.f -I . -nospecify --top rdm_scan_tb --seed 1 \
	    $(CURDIR)/$(SCAN_TB) > sim.log 2>&1; echo $$? > status ); \
	  grep -E '^rdm_scan_tb: chain|^SCAN' $$out/sim.log; \
	  if [ "$$(cat $$out/status)" = 0 ] || ! grep -q '^SCAN FAIL' $$out/sim.log; then \
	    echo "scan-sim-bad: the check passed a cut chain"; exit 1; fi; \
	  echo "scan-sim-bad: refused as expected"

# Four-state run of the RTL from an all-X start
xprop:
	@scripts/xprop.sh $(CHECKS_DIR)/xprop/rtl
	@$(CHECK_SIM) --top rdm_xprop_tb -f $(CHECKS_DIR)/xprop/rtl/files.f > $(CHECKS_DIR)/xprop/rtl/sim.log 2>&1; status=$$?; \
	  grep -E '^rdm_xprop_tb|^XPROP' $(CHECKS_DIR)/xprop/rtl/sim.log; \
	  grep 'is unknown' $(CHECKS_DIR)/xprop/rtl/sim.log | sed 's/.*: \([^ ]*\) is unknown at cycle \([0-9]*\)/\1/' | sort | uniq -c; \
	  [ $$status -eq 0 ] && grep -q '^XPROP PASS' $(CHECKS_DIR)/xprop/rtl/sim.log

# Four-state run of the synthesized netlists, partitions included, with the kit's cell models
XPROP_NETLISTS := $(foreach level,rdm_front rdm_slice rdm_top,$(BUILD)/$(level)/synth/$(level).v)

xprop-netlist:
	@mkdir -p $(CHECKS_DIR)/xprop/netlist
	@python3 scripts/scan_shift.py --cells-only --out $(CHECKS_DIR)/xprop/netlist
	@$(CHECK_SIM) --top rdm_xprop_tb -nospecify -f $(CHECKS_DIR)/xprop/netlist/cells.f rtl/common/rdm_pkg.sv \
	  $(SCAN_SRAM) $(XPROP_NETLISTS) tb/xprop/rdm_xprop_tb.sv > $(CHECKS_DIR)/xprop/netlist/sim.log 2>&1; status=$$?; \
	  grep -E '^rdm_xprop_tb|^XPROP' $(CHECKS_DIR)/xprop/netlist/sim.log; \
	  grep 'is unknown' $(CHECKS_DIR)/xprop/netlist/sim.log | sed 's/.*: \([^ ]*\) is unknown at cycle \([0-9]*\)/\1/' | sort | uniq -c; \
	  [ $$status -eq 0 ] && grep -q '^XPROP PASS' $(CHECKS_DIR)/xprop/netlist/sim.log

# Expect the check to find the output whose reset the patch removes
xprop-bad:
	@scripts/xprop.sh $(CHECKS_DIR)/xprop/bad tests/cases/xprop_no_reset/dec_sync.patch
	@$(CHECK_SIM) --top rdm_xprop_tb -f $(CHECKS_DIR)/xprop/bad/files.f > $(CHECKS_DIR)/xprop/bad/sim.log 2>&1; \
	  grep -E '^XPROP' $(CHECKS_DIR)/xprop/bad/sim.log; \
	  for name in $$(cat tests/cases/xprop_no_reset/expected.txt); do \
	    grep -q " $$name is unknown" $(CHECKS_DIR)/xprop/bad/sim.log \
	      || { echo "xprop-bad: $$name was not found unknown"; exit 1; }; \
	  done; echo "xprop-bad: refused as expected"

# Bench run on a slice whose write-back comes two cycles late, then the target checks
RMW_DIR := $(CHECKS_DIR)/targets/rmw

targets:
	@rm -rf $(RMW_DIR) && mkdir -p $(RMW_DIR)/copy && cp -r rtl $(RMW_DIR)/copy/rtl
	@patch -s -d $(RMW_DIR)/copy -p1 < tests/cases/rmw_late/late_write_back.patch
	@echo "targets: bench run small_buffers on the slice as it is and with a late write-back"
	@$(CHECK_SIM) --top $(BENCH_TOP) $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) \
	  +test=small_buffers +period_ns=$(BENCH_PERIOD_NS) > $(RMW_DIR)/bench_good.log 2>&1 || true
	@$(CHECK_SIM) --top $(BENCH_TOP) $(patsubst rtl/%,$(RMW_DIR)/copy/rtl/%,$(RTL_FILES)) $(MODEL_FILES) $(BENCH_FILES) \
	  +test=small_buffers +period_ns=$(BENCH_PERIOD_NS) > $(RMW_DIR)/bench.log 2>&1 || true
	@python3 scripts/targets.py --build $(BUILD) --rmw-good-log $(RMW_DIR)/bench_good.log --rmw-log $(RMW_DIR)/bench.log

# Expect the target checks to refuse a pin layer above the partition range
targets-bad:
	@mkdir -p $(CHECKS_DIR)/targets
	@python3 scripts/targets.py --build $(BUILD) --config rdm_slice=tests/cases/targets_bad/config.mk \
	  > $(CHECKS_DIR)/targets/bad.log 2>&1; status=$$?; grep '^FAIL' $(CHECKS_DIR)/targets/bad.log; \
	  [ $$status -ne 0 ] || { echo "targets-bad: the check passed bad settings"; exit 1; }; \
	  for name in $$(cat tests/cases/targets_bad/expected.txt); do \
	    grep -q "^FAIL $$name" $(CHECKS_DIR)/targets/bad.log || { echo "targets-bad: no FAIL for $$name"; exit 1; }; \
	  done; echo "targets-bad: refused as expected"

# Flow stop conditions on each level's final database
GATE_DIR     := $(CHECKS_DIR)/gate
GATE_LEVELS  := rdm_slice rdm_front rdm_top
GATE_THREADS := 2
GATE_BAD     := tests/cases/flow_gate_bad
gate_views_rdm_top = $(foreach b,rdm_front rdm_slice,$(abspath $(BUILD))/$(b)/pnr/views/$(b)_CORNER.lib)
gate_drc = $(BUILD)/$(1)/pnr/reports/asap7/$(1)/base/5_route_drc.rpt

# Time func with the physical checks, which also writes the netlist and parasitics, then shift on the same parasitics
define gate_sessions
	GATE_LEVEL=$(1) GATE_ODB=$(2)/final.odb GATE_OUT=$(2) GATE_VIEWS="$(gate_views_$(1))" GATE_MODE=func \
	  GATE_SDC=$(3) GATE_PHYSICAL=1 laypnr -threads $(GATE_THREADS) -exit scripts/flow_gate.tcl > $(2)/func.log 2>&1 \
	  || { tail -5 $(2)/func.log; exit 1; }
	GATE_LEVEL=$(1) GATE_ODB=$(2)/final.odb GATE_OUT=$(2) GATE_VIEWS="$(gate_views_$(1))" GATE_MODE=shift \
	  GATE_SDC=$(4) GATE_SPEF=$(2)/parasitics.spef laypnr -threads $(GATE_THREADS) -exit scripts/flow_gate.tcl > $(2)/shift.log 2>&1 \
	  || { tail -5 $(2)/shift.log; exit 1; }
endef

.PHONY: $(addprefix gate-sessions-,$(GATE_LEVELS)) $(addprefix flow-gate-,$(GATE_LEVELS)) flow-gate flow-gate-bad \
        flow-gate-bad-layout flow-gate-bad-constraints

# Copy the database and the router's report first, since the flow may rewrite them meanwhile
$(addprefix gate-sessions-,$(GATE_LEVELS)): gate-sessions-%:
	@rm -rf $(GATE_DIR)/$* && mkdir -p $(GATE_DIR)/$*
	@cp -p $(BUILD)/$*/pnr/final.odb $(GATE_DIR)/$*/final.odb
	@cp -p $(call gate_drc,$*) $(GATE_DIR)/$*/route_drc.rpt 2>/dev/null || true
	@echo "flow-gate: $* from $(BUILD)/$*/pnr/final.odb ($$(date -r $(GATE_DIR)/$*/final.odb '+%H:%M'))"
	@$(call gate_sessions,$*,$(GATE_DIR)/$*,constraints/$*.func.sdc,constraints/$*.shift.sdc)

$(addprefix flow-gate-,$(GATE_LEVELS)): flow-gate-%: gate-sessions-%
	@python3 scripts/flow_gate.py --level $* --dir $(GATE_DIR)/$* --drc-report $(GATE_DIR)/$*/route_drc.rpt

flow-gate: $(addprefix flow-gate-,$(GATE_LEVELS))

# Expect the gate to refuse a slice database and router report with faults
flow-gate-bad: flow-gate-bad-layout flow-gate-bad-constraints

flow-gate-bad-layout:
	@rm -rf $(GATE_DIR)/bad_layout && mkdir -p $(GATE_DIR)/bad_layout
	@BREAK_ODB=$(BUILD)/rdm_slice/pnr/final.odb BREAK_OUT=$(GATE_DIR)/bad_layout/final.odb \
	  laypnr -exit $(GATE_BAD)/break.tcl > $(GATE_DIR)/bad_layout/break.log 2>&1 \
	  || { tail -5 $(GATE_DIR)/bad_layout/break.log; exit 1; }
	@grep '^break:' $(GATE_DIR)/bad_layout/break.log
	@$(call gate_sessions,rdm_slice,$(GATE_DIR)/bad_layout,constraints/rdm_slice.func.sdc,constraints/rdm_slice.shift.sdc)
	@python3 scripts/flow_gate.py --level rdm_slice --dir $(GATE_DIR)/bad_layout --drc-report $(GATE_BAD)/5_route_drc.rpt \
	  > $(GATE_DIR)/bad_layout/verdict.txt; status=$$?; grep -v '^PASS' $(GATE_DIR)/bad_layout/verdict.txt; \
	  [ $$status -ne 0 ] || { echo "flow-gate-bad: the gate passed a bad database"; exit 1; }; \
	  for name in $$(cat $(GATE_BAD)/expected_layout.txt); do \
	    grep -q "^FAIL $$name:" $(GATE_DIR)/bad_layout/verdict.txt || { echo "flow-gate-bad: no FAIL for $$name"; exit 1; }; \
	  done; echo "flow-gate-bad: layout faults refused as expected"

# Expect the gate to refuse constraints with a halved period and a misspelled port, and to pass listed slack
flow-gate-bad-constraints:
	@rm -rf $(GATE_DIR)/bad_constraints && mkdir -p $(GATE_DIR)/bad_constraints
	@cp $(BUILD)/rdm_slice/pnr/final.odb $(GATE_DIR)/bad_constraints/final.odb
	@cp $(call gate_drc,rdm_slice) $(GATE_DIR)/bad_constraints/route_drc.rpt
	@for mode in func shift; do \
	  sed -f $(GATE_BAD)/constraints.sed constraints/rdm_slice.$$mode.sdc > $(GATE_DIR)/bad_constraints/$$mode.sdc; done
	@$(call gate_sessions,rdm_slice,$(GATE_DIR)/bad_constraints,$(GATE_DIR)/bad_constraints/func.sdc,$(GATE_DIR)/bad_constraints/shift.sdc)
	@python3 scripts/flow_gate.py --level rdm_slice --dir $(GATE_DIR)/bad_constraints --drc-report $(GATE_DIR)/bad_constraints/route_drc.rpt \
	  > $(GATE_DIR)/bad_constraints/verdict.txt; status=$$?; grep -v '^PASS' $(GATE_DIR)/bad_constraints/verdict.txt; \
	  [ $$status -ne 0 ] || { echo "flow-gate-bad: the gate passed bad constraints"; exit 1; }; \
	  for name in $$(cat $(GATE_BAD)/expected_constraints.txt); do \
	    grep -q "^FAIL $$name:" $(GATE_DIR)/bad_constraints/verdict.txt || { echo "flow-gate-bad: no FAIL for $$name"; exit 1; }; \
	  done
	@python3 scripts/flow_gate.py --level rdm_slice --dir $(GATE_DIR)/bad_constraints --drc-report $(GATE_DIR)/bad_constraints/route_drc.rpt \
	  --pending $(GATE_BAD)/pending > $(GATE_DIR)/bad_constraints/verdict_listed.txt; \
	  grep 'slack: setup/func' $(GATE_DIR)/bad_constraints/verdict_listed.txt; \
	  if grep -q '^FAIL slack: setup/func' $(GATE_DIR)/bad_constraints/verdict_listed.txt; then \
	    echo "flow-gate-bad: listed setup slack was refused"; exit 1; fi
	@echo "flow-gate-bad: constraint faults refused as expected, and the listed slack passed"

# Flat timing of the top with the partitions' netlists and parasitics, one session for each mode and corner
FLAT_DIR     := $(CHECKS_DIR)/flat
FLAT_RUNS    := func_slow func_fast shift_slow shift_fast
FLAT_BAD     := tests/cases/flat_open_pin
FLAT_HEADER  := mode   corner  setup WNS  setup TNS  hold WNS   hold TNS  unconstrained  open pins  port setup  port hold  (between registers; port paths for information)

flat_session = FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_INPUTS=$(GATE_DIR) \
	FLAT_OUT=$(1) $(2) laypnr -threads 1 -exit scripts/flat_timing.tcl > $(1)/$${mode}_$$corner.log 2>&1

.PHONY: flat-timing flat-timing-bad

flat-timing: $(addprefix gate-sessions-,$(GATE_LEVELS))
	@rm -rf $(FLAT_DIR)/levels && mkdir -p $(FLAT_DIR)/levels
	@echo "flat-timing: func and shift at slow and fast, from the netlists and parasitics in $(GATE_DIR)"
	@for mode in func shift; do for corner in slow fast; do \
	  ( $(call flat_session,$(FLAT_DIR)/levels); echo $$? > $(FLAT_DIR)/levels/$${mode}_$$corner.status ) & \
	done; done; wait
	@{ echo "Databases: $(foreach level,$(GATE_LEVELS),$(level) $$(date -r $(GATE_DIR)/$(level)/final.odb '+%H:%M'))"; \
	  echo "$(FLAT_HEADER)"; cat $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/levels/summary_$(run).txt); \
	  echo; echo "Worst path between registers across a partition boundary, by mode, corner and check"; \
	  for run in $(FLAT_RUNS); do for check in setup hold; do \
	    awk -v check=$$check '$$3 == check' $(FLAT_DIR)/levels/crossings_$$run.txt | head -1; \
	  done; done; } \
	  | tee $(FLAT_DIR)/table.txt
	@failed=0; for run in $(FLAT_RUNS); do \
	  grep -h '^flat:' $(FLAT_DIR)/levels/$$run.log || tail -3 $(FLAT_DIR)/levels/$$run.log; \
	  [ "$$(cat $(FLAT_DIR)/levels/$$run.status)" = 0 ] || failed=1; \
	done; test $$failed -eq 0

# Expect flat timing to refuse a top netlist in which one partition pin is left open
flat-timing-bad: gate-sessions-rdm_top gate-sessions-rdm_front gate-sessions-rdm_slice
	@rm -rf $(FLAT_DIR)/bad && mkdir -p $(FLAT_DIR)/bad
	@sed -f $(FLAT_BAD)/open_pin.sed $(GATE_DIR)/rdm_top/netlist.v > $(FLAT_DIR)/bad/netlist.v
	@cmp -s $(GATE_DIR)/rdm_top/netlist.v $(FLAT_DIR)/bad/netlist.v && { echo "flat-timing-bad: the edit changed nothing"; exit 1; } || true
	@mode=func; corner=slow; $(call flat_session,$(FLAT_DIR)/bad,FLAT_TOP_NETLIST=$(FLAT_DIR)/bad/netlist.v); status=$$?; \
	  grep -h '^flat:' $(FLAT_DIR)/bad/func_slow.log; \
	  [ $$status -ne 0 ] || { echo "flat-timing-bad: flat timing passed an open partition pin"; exit 1; }; \
	  grep -q "^flat: FAIL.*partition pins open or undriven, first $$(cat $(FLAT_BAD)/expected.txt)" $(FLAT_DIR)/bad/func_slow.log \
	    || { echo "flat-timing-bad: $$(cat $(FLAT_BAD)/expected.txt) is not named as open"; exit 1; }
	@echo "flat-timing-bad: refused as expected"

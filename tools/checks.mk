# Project checks with Poppy and laypnr: scan shift, four-state reset, flow stop conditions, flat timing, targets

# Revision under check: base, or eco for the ECO slice and top beside the base front
REVISION ?= base
ifneq ($(words $(REVISION)) $(filter base eco,$(REVISION)),1 $(strip $(REVISION)))
$(error REVISION is base or eco, not '$(REVISION)')
endif
CHECK_ECO_LEVELS := rdm_slice rdm_top
CHECKS_DIR       := $(BUILD)/checks$(if $(filter eco,$(REVISION)),/eco)

# Layout folder, synthesized netlist and source tree of a level in this revision
check_eco   = $(and $(filter eco,$(REVISION)),$(filter $(1),$(CHECK_ECO_LEVELS)))
check_pnr   = $(BUILD)/$(if $(call check_eco,$(1)),eco/)$(1)/pnr
check_synth = $(BUILD)/$(if $(call check_eco,$(1)),eco/)$(1)/synth/$(1).v
check_root  = $(if $(filter eco,$(REVISION)),$(BUILD)/eco/src/)

.PHONY: check-sources check-base-only

# Refuse the ECO revision without its patched copy, which only make eco-src writes
check-sources:
ifeq ($(REVISION),eco)
	@[ -s $(check_root)patched ] || { echo "checks: no patched sources in $(check_root), run make eco-src first"; exit 1; }
endif

# Run the bad inputs on the base alone, the ECO's routing log included, since the code they test is the same
check-base-only:
ifneq ($(REVISION),base)
	@echo "checks: the bad inputs run on the base revision, without REVISION=$(REVISION)"; exit 1
endif

# The ECO layouts exist only as final databases
SCAN_STAGE   ?= $(if $(filter eco,$(REVISION)),final,placed)
SCAN_LEVELS  := rdm_slice rdm_front rdm_top
SCAN_SRAM    := tb/models/fakeram_256x64.sv
SCAN_TB      := tb/scan/rdm_scan_tb.sv
CHECK_SIM    := poppy sim --threads 2

scan_dir   = $(CHECKS_DIR)/scan/$(1)
scan_cut   = $(shell awk '$$1 == "$(1)" { print $$2 }' tests/cases/scan_cut/cut.txt)

.PHONY: checks scan-sim scan-sim-bad xprop xprop-netlist xprop-bad targets targets-bad \
        $(addprefix scan-netlist-,$(SCAN_LEVELS)) $(addprefix scan-sim-,$(SCAN_LEVELS))

checks_bad = $(if $(filter base,$(REVISION)),$(1))

checks: scan-sim $(call checks_bad,scan-sim-bad) xprop xprop-netlist $(call checks_bad,xprop-bad) \
        flow-gate $(call checks_bad,flow-gate-bad) flat-timing $(call checks_bad,flat-timing-bad) \
        targets $(call checks_bad,targets-bad)

# Write a netlist from a copy of the level's database, since the flow may rewrite it meanwhile
$(addprefix scan-netlist-,$(SCAN_LEVELS)): scan-netlist-%:
	@mkdir -p $(call scan_dir,$*)
	@cp -p $(call check_pnr,$*)/$(SCAN_STAGE).odb $(call scan_dir,$*)/$(SCAN_STAGE).odb
	@STAGE_ODB=$(call scan_dir,$*)/$(SCAN_STAGE).odb NETLIST_OUT=$(call scan_dir,$*)/$(SCAN_STAGE).v \
	  laypnr -exit scripts/write_netlist.tcl > $(call scan_dir,$*)/netlist.log 2>&1 \
	  || { tail -5 $(call scan_dir,$*)/netlist.log; exit 1; }
	@echo "scan-sim: $* netlist written from $(call check_pnr,$*)/$(SCAN_STAGE).odb ($$(date -r $(call scan_dir,$*)/$(SCAN_STAGE).odb '+%H:%M'))"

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
scan-sim-bad: check-base-only scan-netlist-$(call scan_cut,level)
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
xprop: check-sources
	@scripts/xprop.sh $(if $(check_root),-r $(check_root:%/=%)) $(CHECKS_DIR)/xprop/rtl
	@$(CHECK_SIM) --top rdm_xprop_tb -f $(CHECKS_DIR)/xprop/rtl/files.f > $(CHECKS_DIR)/xprop/rtl/sim.log 2>&1; status=$$?; \
	  grep -E '^rdm_xprop_tb|^XPROP' $(CHECKS_DIR)/xprop/rtl/sim.log; \
	  grep 'is unknown' $(CHECKS_DIR)/xprop/rtl/sim.log | sed 's/.*: \([^ ]*\) is unknown at cycle \([0-9]*\)/\1/' | sort | uniq -c; \
	  [ $$status -eq 0 ] && grep -q '^XPROP PASS' $(CHECKS_DIR)/xprop/rtl/sim.log

# Four-state run of the synthesized netlists, partitions included, with the kit's cell models
XPROP_NETLISTS := $(foreach level,rdm_front rdm_slice rdm_top,$(call check_synth,$(level)))

xprop-netlist: check-sources
	@mkdir -p $(CHECKS_DIR)/xprop/netlist
	@for netlist in $(XPROP_NETLISTS); do \
	  [ -s $$netlist ] || { echo "xprop-netlist: no netlist $$netlist"; exit 1; }; \
	  echo "xprop-netlist: $$netlist ($$(date -r $$netlist '+%H:%M'))"; \
	done
	@python3 scripts/scan_shift.py --cells-only --out $(CHECKS_DIR)/xprop/netlist
	@$(CHECK_SIM) --top rdm_xprop_tb -nospecify -f $(CHECKS_DIR)/xprop/netlist/cells.f $(check_root)rtl/common/rdm_pkg.sv \
	  $(SCAN_SRAM) $(XPROP_NETLISTS) tb/xprop/rdm_xprop_tb.sv > $(CHECKS_DIR)/xprop/netlist/sim.log 2>&1; status=$$?; \
	  grep -E '^rdm_xprop_tb|^XPROP' $(CHECKS_DIR)/xprop/netlist/sim.log; \
	  grep 'is unknown' $(CHECKS_DIR)/xprop/netlist/sim.log | sed 's/.*: \([^ ]*\) is unknown at cycle \([0-9]*\)/\1/' | sort | uniq -c; \
	  [ $$status -eq 0 ] && grep -q '^XPROP PASS' $(CHECKS_DIR)/xprop/netlist/sim.log

# Expect the check to find the output whose reset the patch removes
xprop-bad: check-base-only
	@scripts/xprop.sh $(CHECKS_DIR)/xprop/bad tests/cases/xprop_no_reset/dec_sync.patch
	@$(CHECK_SIM) --top rdm_xprop_tb -f $(CHECKS_DIR)/xprop/bad/files.f > $(CHECKS_DIR)/xprop/bad/sim.log 2>&1; \
	  grep -E '^XPROP' $(CHECKS_DIR)/xprop/bad/sim.log; \
	  for name in $$(cat tests/cases/xprop_no_reset/expected.txt); do \
	    grep -q " $$name is unknown" $(CHECKS_DIR)/xprop/bad/sim.log \
	      || { echo "xprop-bad: $$name was not found unknown"; exit 1; }; \
	  done; echo "xprop-bad: refused as expected"

# Bench run on a slice whose write-back comes two cycles late, then the target checks
#
# The ECO revision runs its own bench on its patched sources, with the define that
# selects the ECO's expected results, and starts from the base's floorplans.
RMW_DIR     := $(CHECKS_DIR)/targets/rmw
RMW_DEFINES  = $(if $(filter eco,$(REVISION)),+define+RDM_ECO)
RMW_RTL      = $(addprefix $(check_root),$(RTL_FILES))
RMW_BENCH    = $(addprefix $(check_root),$(MODEL_FILES) $(BENCH_FILES))
TARGETS_ARGS = --build $(BUILD) --checks $(CHECKS_DIR) --flat $(CHECKS_DIR)/flat/levels --rtl $(check_root)rtl \
	$(foreach level,$(SCAN_LEVELS),--layout $(level)=$(call check_pnr,$(level))) \
	$(foreach level,rdm_slice rdm_front,--start $(level)=$(BUILD)/$(level)/pnr)

targets: check-sources
	@rm -rf $(RMW_DIR) && mkdir -p $(RMW_DIR)/copy && cp -r $(check_root)rtl $(RMW_DIR)/copy/rtl
	@patch -s -d $(RMW_DIR)/copy -p1 < tests/cases/rmw_late/late_write_back.patch
	@echo "targets: $(REVISION) revision, bench run small_buffers on the slice as it is and with a late write-back"
	@$(CHECK_SIM) $(RMW_DEFINES) --top $(BENCH_TOP) $(RMW_RTL) $(RMW_BENCH) \
	  +test=small_buffers +period_ns=$(BENCH_PERIOD_NS) > $(RMW_DIR)/bench_good.log 2>&1 || true
	@$(CHECK_SIM) $(RMW_DEFINES) --top $(BENCH_TOP) $(patsubst $(check_root)rtl/%,$(RMW_DIR)/copy/rtl/%,$(RMW_RTL)) $(RMW_BENCH) \
	  +test=small_buffers +period_ns=$(BENCH_PERIOD_NS) > $(RMW_DIR)/bench.log 2>&1 || true
	@python3 scripts/targets.py $(TARGETS_ARGS) --rmw-good-log $(RMW_DIR)/bench_good.log --rmw-log $(RMW_DIR)/bench.log

# Expect the target checks to refuse a pin layer above the partition range
targets-bad: check-base-only
	@mkdir -p $(CHECKS_DIR)/targets
	@python3 scripts/targets.py $(TARGETS_ARGS) --config rdm_slice=tests/cases/targets_bad/config.mk \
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
GATE_BAD_LOG := tests/cases/flow_gate_route_log
gate_views_rdm_top = $(foreach b,rdm_front rdm_slice,$(abspath $(call check_pnr,$(b)))/views/$(b)_CORNER.lib)
gate_drc = $(call check_pnr,$(1))/reports/asap7/$(1)/base/5_route_drc.rpt

# An ECO layout writes no router report, so the gate reads the routing runs in its log,
# and judges its slack under the ECO configuration's name in tb/pending
gate_router = $(if $(call check_eco,$(1)),$(call check_pnr,$(1))/eco.log,$(call gate_drc,$(1)))
gate_router_copy = $(GATE_DIR)/$(1)/$(if $(call check_eco,$(1)),route.log,route_drc.rpt)
gate_router_args = $(if $(call check_eco,$(1)),--route-log,--drc-report) $(call gate_router_copy,$(1))
gate_name = $(1)$(if $(call check_eco,$(1)),.eco)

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
        flow-gate-bad-layout flow-gate-bad-constraints flow-gate-bad-route-log

# Copy the database and the router's report first, since the flow may rewrite them meanwhile
$(addprefix gate-sessions-,$(GATE_LEVELS)): gate-sessions-%:
	@rm -rf $(GATE_DIR)/$* && mkdir -p $(GATE_DIR)/$*
	@cp -p $(call check_pnr,$*)/final.odb $(GATE_DIR)/$*/final.odb
	@cp -p $(call gate_router,$*) $(call gate_router_copy,$*) 2>/dev/null || true
	@echo "flow-gate: $* from $(call check_pnr,$*)/final.odb ($$(date -r $(GATE_DIR)/$*/final.odb '+%H:%M'))"
	@$(call gate_sessions,$*,$(GATE_DIR)/$*,constraints/$*.func.sdc,constraints/$*.shift.sdc)

$(addprefix flow-gate-,$(GATE_LEVELS)): flow-gate-%: gate-sessions-%
	@python3 scripts/flow_gate.py --level $(call gate_name,$*) --dir $(GATE_DIR)/$* $(call gate_router_args,$*)

flow-gate: $(addprefix flow-gate-,$(GATE_LEVELS))

# Expect the gate to refuse a slice database and router report with faults
flow-gate-bad: flow-gate-bad-layout flow-gate-bad-constraints flow-gate-bad-route-log

flow-gate-bad-layout: check-base-only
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
flow-gate-bad-constraints: check-base-only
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

# Expect the gate to refuse a routing log whose last run left violations, on the slice's own sessions
flow-gate-bad-route-log: check-base-only gate-sessions-rdm_slice
	@rm -rf $(GATE_DIR)/bad_route_log && mkdir -p $(GATE_DIR)/bad_route_log
	@python3 scripts/flow_gate.py --level rdm_slice --dir $(GATE_DIR)/rdm_slice --route-log $(GATE_BAD_LOG)/route.log \
	  > $(GATE_DIR)/bad_route_log/verdict.txt; status=$$?; grep -v '^PASS' $(GATE_DIR)/bad_route_log/verdict.txt; \
	  [ $$status -ne 0 ] || { echo "flow-gate-bad: the gate passed a routing log with violations"; exit 1; }; \
	  grep -qF "FAIL router_drc: $$(cat $(GATE_BAD_LOG)/expected.txt)" $(GATE_DIR)/bad_route_log/verdict.txt \
	    || { echo "flow-gate-bad: no FAIL for $$(cat $(GATE_BAD_LOG)/expected.txt)"; exit 1; }
	@echo "flow-gate-bad: routing log with violations refused as expected"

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
	@{ echo "Revision $(REVISION), databases: $(foreach level,$(GATE_LEVELS),$(call check_pnr,$(level))/final.odb $$(date -r $(GATE_DIR)/$(level)/final.odb '+%H:%M'))"; \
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
flat-timing-bad: check-base-only gate-sessions-rdm_top gate-sessions-rdm_front gate-sessions-rdm_slice
	@rm -rf $(FLAT_DIR)/bad && mkdir -p $(FLAT_DIR)/bad
	@sed -f $(FLAT_BAD)/open_pin.sed $(GATE_DIR)/rdm_top/netlist.v > $(FLAT_DIR)/bad/netlist.v
	@cmp -s $(GATE_DIR)/rdm_top/netlist.v $(FLAT_DIR)/bad/netlist.v && { echo "flat-timing-bad: the edit changed nothing"; exit 1; } || true
	@mode=func; corner=slow; $(call flat_session,$(FLAT_DIR)/bad,FLAT_TOP_NETLIST=$(FLAT_DIR)/bad/netlist.v); status=$$?; \
	  grep -h '^flat:' $(FLAT_DIR)/bad/func_slow.log; \
	  [ $$status -ne 0 ] || { echo "flat-timing-bad: flat timing passed an open partition pin"; exit 1; }; \
	  grep -q "^flat: FAIL.*partition pins open or undriven, first $$(cat $(FLAT_BAD)/expected.txt)" $(FLAT_DIR)/bad/func_slow.log \
	    || { echo "flat-timing-bad: $$(cat $(FLAT_BAD)/expected.txt) is not named as open"; exit 1; }
	@echo "flat-timing-bad: refused as expected"

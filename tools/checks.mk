# Project checks: scan shift, four-state reset and targets, with Poppy and laypnr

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

checks: scan-sim scan-sim-bad xprop xprop-netlist xprop-bad targets targets-bad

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

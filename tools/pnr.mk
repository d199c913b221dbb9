# Physical design with laypnr in the ORFS flow

PNR_FLOW_HOME ?= /opt/orfs/flow
PNR_EXE       ?= /usr/local/bin/laypnr
PNR_THREADS   := 4
PNR_LEVELS    := rdm_slice rdm_front rdm_top

# Bar cells without a scan twin, latches and the platform's own list, but let repair size scan flops
PNR_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*

pnr_dir     = $(abspath $(BUILD))/$(1)/pnr
pnr_results = $(call pnr_dir,$(1))/results/asap7/$(1)/base
pnr_netlist = $(or $(PNR_NETLIST_$(1)),$(abspath $(BUILD))/$(1)/synth/$(1).v)
pnr_sdc     = $(or $(PNR_SDC_$(1)),$(abspath $(BUILD))/$(1)/synth/$(1).sdc)

# The top starts again whenever a partition's views change
PNR_BLOCKS_rdm_top = $(foreach b,rdm_front rdm_slice,$(foreach v,.lef _slow.lib _typical.lib _fast.lib,$(call pnr_dir,$(b))/views/$(b)$(v)))

# Top only: repair settings kept in the database from global placement on (a
# hook, since laypnr does not read PNR_AIM_PARTS in the flow), a setup margin of
# 5 ps on the routed wires (sign-off read hwb_ready to its clock gate 0.3 ps
# short where the flow read it met), and the tree builder's skew bound, which
# the port registers' 30 ps window needs
PNR_FLOW_VARS_rdm_top := PRE_GLOBAL_PLACE_SKIP_IO_TCL=$(CURDIR)/tools/pnr_top_repair.tcl \
	POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/pnr_routed_repair.tcl ROUTED_SETUP_MARGIN=5 ROUTED_READ_SDC=1 \
	CTS_ARGS='-sink_clustering_size 20 -sink_clustering_max_diameter 40 -max_skew 25 \
	-buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}'

# Partitions: repair again on the routed, extracted wires with laypnr's own
# command, as a hook after detailed routing
#
# The front and the top read their constraints again on those wires first
# (ROUTED_READ_SDC), so that their port budgets count from the register that
# sign-off and the flow gate take as the mean clock arrival: the flow had read
# a front output 15.5 ps and the top's HARQ load inputs 20.6 ps better than
# the gate did. The slice's routed repair and gate agree (+18.3 ps), and its
# layout is kept as it is.
#
# The front also aims for 5 ps of setup on the routed wires, as the top does:
# with its chains in clock-tree order its repair stopped at +1.4 ps and
# sign-off read +1.8 ps on an internal path of the descriptor unit, where
# Release 1.1 read +5.2 ps; with the margin the flow reads +13.4 ps
# (runs/scan-chain-order.rst).
PNR_FLOW_VARS_rdm_slice := POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/pnr_routed_repair.tcl
#
# The front's clock nets inside the tree are routed first and kept short
# (tools/pnr_clock_routing.tcl): one of them went round the SRAM columns and
# its far pin missed the slew limit.
PNR_FLOW_VARS_rdm_front := POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/pnr_routed_repair.tcl ROUTED_READ_SDC=1 \
	ROUTED_SETUP_MARGIN=5 PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/tools/pnr_clock_routing.tcl

pnr_make = $(MAKE) --no-print-directory -f $(PNR_FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(call pnr_dir,$(1)) FLOW_VARIANT=base \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) \
	SYNTH_NETLIST_FILES=$(call pnr_netlist,$(1)) SDC_FILE=$(call pnr_sdc,$(1)) \
	DONT_USE_CELLS='$(PNR_DONT_USE)' $(PNR_FLOW_VARS_$(1)) \
	-o $(call pnr_results,$(1))/1_2_yosys.v -o $(call pnr_results,$(1))/1_2_yosys.sdc

pnr_def = STAGE_ODB=$(call pnr_results,$(1))/$(2).odb STAGE_DEF=$(call pnr_dir,$(1))/$(3).def \
	$(PNR_EXE) -exit flow/common/write_def.tcl > $(call pnr_dir,$(1))/$(3).def.log 2>&1 && \
	cp $(call pnr_results,$(1))/$(2).odb $(call pnr_dir,$(1))/$(3).odb

.PHONY: pnr-floorplan pnr-place $(foreach l,$(PNR_LEVELS),floorplan-$(l) place-$(l) cts-$(l) route-$(l) final-$(l) abstract-$(l) pnr-netlist-$(l) pnr-clean-$(l))

pnr-floorplan: $(addprefix floorplan-,$(PNR_LEVELS))
pnr-place: $(addprefix place-,$(PNR_LEVELS))

# Take in a new netlist, and drop every stage built from old inputs, judged by content
define pnr_level
pnr-netlist-$(1):
	@mkdir -p $(call pnr_results,$(1))
	@inputs=$$$$(cat $(call pnr_netlist,$(1)) $(call pnr_sdc,$(1)) $(PNR_BLOCKS_$(1)) flow/$(1)/* flow/common/* \
	    tools/pnr.mk tools/pnr_*.tcl | sha256sum | cut -d' ' -f1); \
	  if [ "$$$$inputs" != "$$$$(cat $(call pnr_results,$(1))/inputs.sha 2>/dev/null)" ]; then \
	    echo "pnr $(1): new netlist, constraints, partition views or flow scripts"; \
	    rm -f $(call pnr_results,$(1))/[1-6]_*; \
	    cp $(call pnr_netlist,$(1)) $(call pnr_results,$(1))/1_2_yosys.v; \
	    cp $(call pnr_sdc,$(1)) $(call pnr_results,$(1))/1_2_yosys.sdc; \
	    echo $$$$inputs > $(call pnr_results,$(1))/inputs.sha; \
	  fi

floorplan-$(1): pnr-netlist-$(1)
	$(call pnr_make,$(1)) floorplan
	$(call pnr_def,$(1),2_floorplan,floorplan)

place-$(1): floorplan-$(1)
	$(call pnr_make,$(1)) place
	$(call pnr_def,$(1),3_place,placed)
	PNR_LEVEL=$(1) STAGE_ODB=$(call pnr_dir,$(1))/placed.odb STAGE_SDC=$(call pnr_results,$(1))/3_place.sdc \
	  $(PNR_EXE) -exit flow/common/report_timing.tcl 2>&1 | tee $(call pnr_dir,$(1))/placed_timing.rpt

cts-$(1): place-$(1)
	$(call pnr_make,$(1)) cts
	$(call pnr_def,$(1),4_cts,cts)

route-$(1): cts-$(1)
	$(call pnr_make,$(1)) route
	$(call pnr_def,$(1),5_route,routed)

final-$(1): route-$(1)
	$(call pnr_make,$(1)) finish
	$(call pnr_def,$(1),6_final,final)
	cp $(call pnr_results,$(1))/6_final.gds $(call pnr_dir,$(1))/final.gds
	cp $(call pnr_results,$(1))/6_final.v $(call pnr_dir,$(1))/final.v

abstract-$(1): final-$(1)
	@mkdir -p $(call pnr_dir,$(1))/views
	for corner in slow typical fast; do \
	  ABSTRACT_CORNER=$$$$corner ABSTRACT_DESIGN=$(1) ABSTRACT_DIR=$(call pnr_dir,$(1))/views \
	  STAGE_ODB=$(call pnr_dir,$(1))/final.odb STAGE_SPEF=$(call pnr_results,$(1))/6_final.spef \
	  STAGE_SDC=$(CURDIR)/constraints/$(1).func.sdc \
	    $(PNR_EXE) -exit flow/common/write_abstract.tcl > $(call pnr_dir,$(1))/views/$$$$corner.log 2>&1 || exit 1; \
	done

pnr-clean-$(1):
	rm -rf $(call pnr_dir,$(1))
endef
$(foreach l,$(PNR_LEVELS),$(eval $(call pnr_level,$(l))))

# Floorplan and scan check, on the floorplan and on the placed design
PNR_CHECK = QT_QPA_PLATFORM=offscreen openroad -exit scripts/check_floorplan.tcl
pnr_block_lefs = $(foreach b,rdm_front rdm_slice,$(call pnr_dir,$(b))/views/$(b).lef)
pnr_check_env = CHECK_LEVEL=$(1) CHECK_CONFIG=flow/$(1)/config.mk CHECK_PIN_ORDER=flow/rdm_top/pin_order.cfg \
	$(if $(filter rdm_top,$(1)),BLOCK_LEFS="$(pnr_block_lefs)")

.PHONY: check-floorplan check-floorplan-bad $(addprefix check-floorplan-,$(PNR_LEVELS)) $(addprefix image-,$(PNR_LEVELS))

check-floorplan: $(addprefix check-floorplan-,$(PNR_LEVELS)) check-floorplan-bad

$(addprefix check-floorplan-,$(PNR_LEVELS)): check-floorplan-%:
	@failed=0; for stage in floorplan placed; do \
	  $(call pnr_check_env,$*) CHECK_STAGE=$$stage CHECK_DEF=$(call pnr_dir,$*)/$$stage.def \
	    $(PNR_CHECK) > $(call pnr_dir,$*)/check_$$stage.rpt 2>&1 || failed=1; \
	  grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components\|^$$' $(call pnr_dir,$*)/check_$$stage.rpt; \
	done; test $$failed -eq 0

# Expect the check to refuse a layout that breaks each rule once
check-floorplan-bad:
	@mkdir -p $(BUILD)/check_floorplan_bad
	@CHECK_LEVEL=rdm_slice CHECK_STAGE=placed CHECK_CONFIG=tests/cases/floorplan_bad/config.mk \
	  CHECK_DEF=tests/cases/floorplan_bad/placed.def $(PNR_CHECK) > $(BUILD)/check_floorplan_bad/check.rpt 2>&1; \
	status=$$?; grep '^FAIL\|^PASS' $(BUILD)/check_floorplan_bad/check.rpt; \
	if [ $$status -eq 0 ]; then echo "check-floorplan-bad: the check passed a bad layout"; exit 1; fi; \
	missing=0; for name in $$(cat tests/cases/floorplan_bad/expected.txt); do \
	  grep -q "^FAIL $$name" $(BUILD)/check_floorplan_bad/check.rpt || { echo "check-floorplan-bad: no FAIL for $$name"; missing=1; }; \
	done; test $$missing -eq 0 && echo "check-floorplan-bad: refused as expected ($$(grep -c '^FAIL' $(BUILD)/check_floorplan_bad/check.rpt) failures)"

# Layout picture of the placed design
$(addprefix image-,$(PNR_LEVELS)): image-%:
	STAGE_DEF=$(call pnr_dir,$*)/placed.def IMAGE_PNG=$(call pnr_dir,$*)/placed.png IMAGE_RESOLUTION=$(if $(filter rdm_top,$*),0.25,0.2) \
	  $(if $(filter rdm_top,$*),BLOCK_LEFS="$(pnr_block_lefs)") QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/common/save_image.tcl > $(call pnr_dir,$*)/placed_image.log 2>&1

# Bump feed points of the top's mesh, written into the sign-off configuration
bumps-rdm_top:
	STAGE_DEF=$(call pnr_dir,rdm_top)/$(if $(wildcard $(call pnr_dir,rdm_top)/final.def),final,placed).def \
	  BUMPS_TOML=signoff/rdm_top.power.toml BLOCK_LEFS="$(pnr_block_lefs)" \
	  openroad -exit flow/rdm_top/bumps.tcl

# ECO revision with gatesyn, laypnr and eqcheck

ECO_DIR     := $(BUILD)/eco
ECO_ROOT    := $(abspath $(ECO_DIR))
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_LEVELS  := rdm_slice rdm_top
ECO_PLATFORM = $(PNR_FLOW_HOME)/platforms/asap7
ECO_LEFS    = $(ECO_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(ECO_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(ECO_PLATFORM)/lef/fakeram_256x64.lef

eco_pnr     = $(ECO_ROOT)/$(1)/pnr
eco_results = $(call eco_pnr,$(1))/results/asap7/$(1)/eco
eco_netlist = $(ECO_ROOT)/$(1)/synth/$(1).v
eco_base    = $(BUILD)/$(1)/pnr/results/asap7/$(1)/base/6_final
eco_sources = $(shell cd $(ECO_SRC) && python3 -c 'import glob, json, sys; print(" ".join(name for entry in json.load(open(sys.argv[1]))["files"] for name in sorted(glob.glob(entry))))' designs/$(1).json)
eco_layer   = $(shell sed -n 's/^export $(1) *= *//p' flow/$(2)/config.mk)

# The top takes the base front and the changed slice, both as views and as layouts
ECO_BLOCKS := $(ECO_ROOT)/blocks
ECO_LEFS_rdm_top  := $(abspath $(BUILD))/rdm_front/pnr/views/rdm_front.lef $(ECO_BLOCKS)/rdm_slice/pnr/views/rdm_slice.lef
ECO_VIEWS_rdm_top := $(abspath $(BUILD))/rdm_front/pnr/views/rdm_front_CORNER.lib \
	$(ECO_BLOCKS)/rdm_slice/pnr/views/rdm_slice_CORNER.lib
ECO_FLOW_VARS_rdm_top := ABSTRACT_DIR=$(ECO_BLOCKS)
ECO_ROOM_rdm_slice := $(CURDIR)/flow/rdm_slice/eco_room.tcl

eco_make = $(MAKE) --no-print-directory -f $(PNR_FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(call eco_pnr,$(1)) FLOW_VARIANT=eco \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) \
	SYNTH_NETLIST_FILES=$(call eco_netlist,$(1)) SDC_FILE=$(ECO_ROOT)/$(1)/synth/$(1).sdc \
	DONT_USE_CELLS='$(PNR_DONT_USE)' $(ECO_FLOW_VARS_$(1))

.PHONY: eco eco-src eco-synth eco-layout $(foreach l,$(ECO_LEVELS),eco-synth-$(l) eco-layout-$(l) eco-equivalence-$(l)) \
        eco-abstract-rdm_slice eco-blocks

eco: eco-layout-rdm_slice eco-abstract-rdm_slice eco-layout-rdm_top

eco-synth: $(addprefix eco-synth-,$(ECO_LEVELS))

eco-layout: eco-layout-rdm_slice eco-layout-rdm_top

# Copy the sources and apply the patches, whenever a source or a patch changes
#
# tb/pending, the list of open items, is no source: a new row there made the
# whole ECO revision build again.
$(eval $(call content_stamp,$(ECO_DIR)/stamps/src.sha,$(ECO_PATCHES) $(shell find rtl tb designs constraints -type f ! -path tb/pending | sort)))

$(ECO_SRC)/patched: $(ECO_DIR)/stamps/src.sha
	@rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new
	@cp -r rtl tb designs constraints $(ECO_SRC).new/
	@test -n "$(ECO_PATCHES)" || { echo "eco-src: no patch in eco/"; exit 1; }
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-src: applying $$patch"; \
	  patch -s -p1 --batch --no-backup-if-mismatch -d $(ECO_SRC).new < $$patch || exit 1; \
	done
	@rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC)
	@printf '%s\n' $(ECO_PATCHES) > $@

eco-src: $(ECO_SRC)/patched

# Synthesis of the patched sources with the base's own script
define eco_synth_rules
eco-synth-$(1): $(call eco_netlist,$(1))

$(call eco_netlist,$(1)): $(ECO_SRC)/patched tools/synth.tcl
	@echo "eco-synth-$(1): gatesyn on the patched sources, log in $$(@D)/synth.log"
	@rm -rf $$(@D).new && mkdir -p $$(@D).new
	@cp $(ECO_SRC)/constraints/$(1).func.sdc $$(@D).new/$(1).sdc
	@cd $(ECO_SRC) && SYNTH_THREADS=$$(SYNTH_THREADS) SYNTH_BLACKBOXES="$$(SYNTH_BLACKBOXES_$(1))" \
	  gatesyn $(CURDIR)/tools/synth.tcl $(1) constraints/$(1).func.sdc $$(@D).new $$(call eco_sources,$(1)) \
	  >$$(@D).new/synth.log 2>&1 \
	  || { tail -n 40 $$(@D).new/synth.log; echo "eco-synth-$(1): failed"; exit 1; }
	@grep -E '^synth:|FLOW-04[0-9]|PROOF-001|SEQ-|OUT-|SDC-|SV-|Warning|ERROR' $$(@D).new/synth.log >$$(@D).new/synth.excerpt || true
	@rm -rf $$(@D) && mv $$(@D).new $$(@D)
	@cat $$(@D)/synth.excerpt
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_synth_rules,$(level))))

# The top's blocks: the base front and the changed slice, under one folder as the top's flow expects them
eco-blocks: eco-abstract-rdm_slice
	@mkdir -p $(ECO_BLOCKS)/rdm_front $(ECO_BLOCKS)/rdm_slice/pnr
	@ln -sfn $(abspath $(BUILD))/rdm_front/pnr $(ECO_BLOCKS)/rdm_front/pnr
	@ln -sfn $(call eco_pnr,rdm_slice)/views $(ECO_BLOCKS)/rdm_slice/pnr/views
	@ln -sfn $(call eco_pnr,rdm_slice)/final.gds $(ECO_BLOCKS)/rdm_slice/pnr/final.gds

ECO_LAYOUT_DEPS_rdm_top := eco-blocks

# Layout change on the base's routed database, then the flow's own final step
#
# The base is read from the flow's results, which the base's own targets copy
# out again on every call, so that a base target running beside this stage
# never hands it a file in the middle of a copy.
#
# The stage reruns when the changed netlist, the base database, the constraints,
# the partition views or the scripts change, judged by content.
define eco_layout_rules
$(eval $(call content_stamp,$(ECO_DIR)/stamps/layout-$(1).sha,$(call eco_netlist,$(1)) $(call eco_base,$(1)).odb \
  constraints/$(1).func.sdc flow/eco/*.tcl flow/$(1)/* tools/eco.mk tools/eco_*.tcl $(subst CORNER,*,$(ECO_VIEWS_$(1)))))

eco-layout-$(1): eco-synth-$(1) $(ECO_LAYOUT_DEPS_$(1))
	@$(MAKE) --no-print-directory $(call eco_pnr,$(1))/final.def

$(call eco_pnr,$(1))/final.def: $(ECO_DIR)/stamps/layout-$(1).sha $(call eco_netlist,$(1))
	@rm -rf $(call eco_pnr,$(1)) && mkdir -p $(call eco_results,$(1))
	@echo "eco-layout-$(1): scan record of $(call eco_base,$(1)).odb"
	@ECO_BASE_ODB=$(call eco_base,$(1)).odb ECO_SCAN_RECORD=$(call eco_pnr,$(1))/scan.record \
	  $$(PNR_EXE) -exit flow/eco/scan_record.tcl >$(call eco_pnr,$(1))/scan_record.log 2>&1 \
	  || { tail -n 5 $(call eco_pnr,$(1))/scan_record.log; exit 1; }
	@ECO_LEFS="$$(ECO_LEFS) $(ECO_LEFS_$(1))" ECO_NETLIST=$(call eco_netlist,$(1)) ECO_DESIGN=$(1) \
	  ECO_SCAN_RECORD=$(call eco_pnr,$(1))/scan.record ECO_TARGET=$(call eco_pnr,$(1))/target.v \
	  $$(PNR_EXE) -exit flow/eco/scan_target.tcl >$(call eco_pnr,$(1))/scan_target.log 2>&1 \
	  || { tail -n 5 $(call eco_pnr,$(1))/scan_target.log; exit 1; }
	@grep -h '^Scan' $(call eco_pnr,$(1))/scan_record.log $(call eco_pnr,$(1))/scan_target.log
	@echo "eco-layout-$(1): change, placement, routing and repair, log in $(call eco_pnr,$(1))/eco.log"
	@ECO_LEVEL=$(1) ECO_OUT=$(call eco_results,$(1)) ECO_BASE_ODB=$(call eco_base,$(1)).odb \
	  ECO_SDC=$(CURDIR)/constraints/$(1).func.sdc ECO_VIEWS="$(ECO_VIEWS_$(1))" ECO_DONT_USE='$$(PNR_DONT_USE)' \
	  ECO_SIGNAL_LAYERS=$(call eco_layer,MIN_ROUTING_LAYER,$(1))-$(call eco_layer,MAX_ROUTING_LAYER,$(1)) \
	  ECO_CLOCK_LAYERS=$(call eco_layer,MIN_CLK_ROUTING_LAYER,$(1))-$(call eco_layer,MAX_ROUTING_LAYER,$(1)) \
	  ECO_RCX=$$(ECO_PLATFORM)/rcx_patterns.rules ECO_TARGET=$(call eco_pnr,$(1))/target.v \
	  ECO_ROOM_TCL=$(ECO_ROOM_$(1)) ECO_NETLIST_TCL=$(CURDIR)/tools/eco_netlist.tcl \
	  ECO_ROUTE_TCL=$(CURDIR)/tools/eco_route.tcl ECO_REPAIR_TCL=$(CURDIR)/tools/eco_repair.tcl \
	  $$(PNR_EXE) -threads $$(PNR_THREADS) -exit flow/eco/eco_layout.tcl >$(call eco_pnr,$(1))/eco.log 2>&1 \
	  || { tail -n 20 $(call eco_pnr,$(1))/eco.log; exit 1; }
	@grep '^eco:' $(call eco_pnr,$(1))/eco.log
	@cp $(call eco_base,$(1)).sdc $(call eco_results,$(1))/5_route.sdc
	@echo "eco-layout-$(1): the flow's final report and GDS merge, logs in $(call eco_pnr,$(1))"
	@$$(call eco_make,$(1)) do-finish >$(call eco_pnr,$(1))/finish.log 2>&1 || { tail -n 20 $(call eco_pnr,$(1))/finish.log; exit 1; }
	@$$(call eco_make,$(1)) do-gds >$(call eco_pnr,$(1))/gds.log 2>&1 || { tail -n 20 $(call eco_pnr,$(1))/gds.log; exit 1; }
	@STAGE_ODB=$(call eco_results,$(1))/6_final.odb STAGE_DEF=$(call eco_pnr,$(1))/final.def.new \
	  $$(PNR_EXE) -exit flow/common/write_def.tcl >$(call eco_pnr,$(1))/final.def.log 2>&1
	@cp $(call eco_results,$(1))/6_final.odb $(call eco_pnr,$(1))/final.odb
	@cp $(call eco_results,$(1))/6_final.gds $(call eco_pnr,$(1))/final.gds
	@cp $(call eco_results,$(1))/6_final.v $(call eco_pnr,$(1))/final.v
	@mv $(call eco_pnr,$(1))/final.def.new $$@
	@echo "eco-layout-$(1): $$@, final.gds, final.v"
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_layout_rules,$(level))))

# Views of the changed slice, one corner a session, as the base's abstract step writes them
eco-abstract-rdm_slice: eco-layout-rdm_slice
	@$(MAKE) --no-print-directory $(call eco_pnr,rdm_slice)/views/rdm_slice.lef

$(call eco_pnr,rdm_slice)/views/rdm_slice.lef: $(call eco_pnr,rdm_slice)/final.def
	@mkdir -p $(@D)
	@for corner in slow typical fast; do \
	  ABSTRACT_CORNER=$$corner ABSTRACT_DESIGN=rdm_slice ABSTRACT_DIR=$(@D) \
	  STAGE_ODB=$(call eco_pnr,rdm_slice)/final.odb STAGE_SPEF=$(call eco_results,rdm_slice)/6_final.spef \
	  STAGE_SDC=$(CURDIR)/constraints/rdm_slice.func.sdc \
	    $(PNR_EXE) -exit flow/common/write_abstract.tcl > $(@D)/$$corner.log 2>&1 || { tail -n 5 $(@D)/$$corner.log; exit 1; }; \
	done
	@echo "eco-abstract-rdm_slice: views in $(@D)"

# Equivalence of each changed netlist to the patched RTL, as the base's check runs
define eco_eqcheck_rules
eco-equivalence-$(1): eco-layout-$(1)
	@echo "eco-equivalence-$(1): $(call eco_pnr,$(1))/final.v against the patched RTL in $$(EQ_ROOT)/eco/$(1)/equivalence"
	@rm -rf $$(EQ_ROOT)/eco/$(1)/equivalence && mkdir -p $$(EQ_ROOT)/eco/$(1)/equivalence/in
	@cd $(ECO_SRC) && gatesyn ref --top $(1) $$(addprefix --lib ,$$(EQ_LIBS)) $$(addprefix --blackbox ,$$(SYNTH_BLACKBOXES_$(1))) \
	  --remove-port scan_out -o $$(EQ_ROOT)/eco/$(1)/equivalence/in/ref.v --findings $$(EQ_ROOT)/eco/$(1)/equivalence/in/ref.findings \
	  $$(call eco_sources,$(1)) >$$(EQ_ROOT)/eco/$(1)/equivalence/ref.log 2>&1 || { tail -n 20 $$(EQ_ROOT)/eco/$(1)/equivalence/ref.log; exit 1; }
	@perl -0pe 's/,\s*scan_out\b(?=\s*[,)])//; s/\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;/wire$$$$1 scan_out;/' \
	  $(call eco_pnr,$(1))/final.v >$$(EQ_ROOT)/eco/$(1)/equivalence/in/net.v
	@msb=$$$$(grep -oE 'input +\[[0-9]+:0\] +scan_in *;' $$(EQ_ROOT)/eco/$(1)/equivalence/in/ref.v | grep -oE '[0-9]+' | head -1); \
	  MSB=$$$$msb perl -0pi -e 's/\binput\s*\[\d+:0\]\s+scan_in\s*;/input [$$$$ENV{MSB}:0] scan_in;/; \
	    s/\bscan_in\[(\d+)\]/$$$$1 > $$$$ENV{MSB} ? "1\x27b0" : "scan_in[$$$$1]"/ge' $$(EQ_ROOT)/eco/$(1)/equivalence/in/net.v
	@cp -r $(ECO_ROOT)/$(1)/synth/stages $$(EQ_ROOT)/eco/$(1)/equivalence/in/stages
	@if grep -qE '^(x|undriven|full_case|parallel_case) ' $$(EQ_ROOT)/eco/$(1)/equivalence/in/ref.findings; then golden_x=dont_care; else golden_x=free; fi; \
	  sed -e "s|@TOP@|$(1)|" -e "s|@LIBS@|$$(call eq_quote,$$(EQ_LIBS))|" -e "s|@CLOCKS@|$$(call eq_quote,$$(or $$(EQ_CLOCKS_$(1)),clk))|" \
	    -e "s|@CONTROL_RULE@|$$(if $$(EQ_CLOCKS_$(1)),off,on)|" -e "s|@GOLDEN_X@|$$$$golden_x|" \
	    -e "s|@BUDGET@|$$(EQ_BUDGET_S)|" -e "s|@THREADS@|$$(EQ_THREADS)|" tools/eqcheck/job.yaml >$$(EQ_ROOT)/eco/$(1)/equivalence/job.yaml
	@cd $$(EQ_ROOT)/eco/$(1)/equivalence && eqcheck --config job.yaml >run.log 2>&1; status=$$$$?; \
	  grep -E 'Verdict|ERROR|error' run.log | tail -n 5; \
	  echo "eco-equivalence-$(1): exit $$$$status"; test $$$$status -eq 0
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_eqcheck_rules,$(level))))

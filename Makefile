# Juazeiro-RDM build

LEVELS := rdm_slice rdm_front rdm_top
BUILD  := build

.PHONY: all synth place early lock ci clean signoff views views-base views-eco views-eco-layouts

all: place

# Content stamp of a list of files: rewritten only when a file's content changes,
# so that a stage reruns on new content and never on a newer date alone
.PHONY: FORCE
FORCE:

define content_stamp
$(1): FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) >$$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

include $(wildcard tools/*.mk)
include $(wildcard models/model.mk)

synth: $(addprefix synth-,$(LEVELS))

place: $(addprefix place-,$(LEVELS))

# Sign-off command, quick groups
#
# SIGNOFF_JOBS caps the cores of one run, for runs beside a layout (make signoff-early-rdm_top SIGNOFF_JOBS=4).
SIGNOFF_JOBS ?=
signoff_jobs = $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))

lock:
	signoff lock

signoff-design-%:
	signoff run signoff/$*.toml --only lock,design,bench $(signoff_jobs) --out $(BUILD)/signoff/$*.bench

signoff-early-%:
	signoff run signoff/$*.toml --early $(BUILD)/$*/pnr/placed.def $(signoff_jobs) --out $(BUILD)/signoff/$*.early

early: $(addprefix signoff-early-,$(LEVELS))

# Whole sign-off: every level to GDS, then the ECO revision's slice and top from those
# layouts, the command at each level of both revisions one at a time, then the project's
# own checks on each revision (scripts/release.sh). It runs outside CI and records the
# figures in runs/signoff.csv.

signoff:
	scripts/release.sh

# Hand-off views of the base and the ECO revision, from layouts already built
#
# Nothing here builds a layout, so a level whose layout lacks a file fails.
VIEWS_DIR    := $(abspath $(BUILD))/views
VIEWS_LEVELS := rdm_slice rdm_front rdm_top

views_layout   = $(or $(VIEWS_LAYOUT_$(1)_$(2)),$(abspath $(BUILD))/$(if $(filter eco,$(1)),eco/)$(2)/pnr)
views_variant  = $(if $(and $(filter eco,$(1)),$(filter rdm_slice rdm_top,$(2))),eco,base)
views_results  = $(call views_layout,$(1),$(2))/results/asap7/$(2)/$(call views_variant,$(1),$(2))
views_stamp    = $(if $(filter eco,$(call views_variant,$(1),$(2))),$(abspath $(BUILD))/eco/stamps/layout-$(2).sha,$(call views_results,$(1),$(2))/inputs.sha)
views_blocks   = $(foreach block,rdm_front rdm_slice,$(call views_layout,$(1),$(block))/views/$(block)_CORNER.lib)
views_corners  = $(foreach corner,slow typical fast,$(subst CORNER,$(corner),$(1)))
views_relative = $(patsubst $(CURDIR)/%,%,$(1))
views_files    = $(addprefix $(1),.gds .v .spef .lef .func.sdc .shift.sdc .pins) $(call views_corners,$(1)_CORNER.lib)

# The ECO revision keeps the base front
VIEWS_LAYOUT_eco_rdm_front = $(abspath $(BUILD))/rdm_front/pnr

views_inputs = $(addprefix $(call views_layout,$(1),$(2))/,final.odb final.gds final.v) \
	$(call views_results,$(1),$(2))/6_final.spef $(call views_stamp,$(1),$(2)) \
	$(if $(filter rdm_top,$(2)),$(call views_corners,$(call views_blocks,$(1))), \
	  $(addprefix $(call views_layout,$(1),$(2))/views/,$(2).lef $(call views_corners,$(2)_CORNER.lib)))

views_copies = final.gds:$(2).gds final.v:$(2).v results/asap7/$(2)/$(call views_variant,$(1),$(2))/6_final.spef:$(2).spef \
	$(if $(filter rdm_top,$(2)),,views/$(2).lef:$(2).lef $(foreach file,$(call views_corners,$(2)_CORNER.lib),views/$(file):$(file)))

define views_level
.PHONY: views-$(1)-$(2)
views-$(1)-$(2):
	@rm -rf $(VIEWS_DIR)/$(1)/$(2) $(VIEWS_DIR)/$(1)/work/$(2)
	@missing=0; for file in $(call views_inputs,$(1),$(2)); do \
	  [ -s $$$$file ] || { echo "views-$(1): $(2) has no $$$${file#$(CURDIR)/}"; missing=1; }; \
	done; [ $$$$missing -eq 0 ]
	@mkdir -p $(VIEWS_DIR)/$(1)/$(2) $(VIEWS_DIR)/$(1)/work/$(2)
	@echo "views-$(1): $(2) from $(call views_relative,$(call views_layout,$(1),$(2)))"

# Copy the layout's own files
	@cd $(call views_layout,$(1),$(2)) && for pair in $(call views_copies,$(1),$(2)); do \
	  cp $$$${pair%%:*} $(VIEWS_DIR)/$(1)/$(2)/$$$${pair##*:}; \
	  echo "$$$${pair##*:} $(call views_relative,$(call views_layout,$(1),$(2)))/$$$${pair%%:*}" >> $(VIEWS_DIR)/$(1)/work/$(2)/sources; \
	done

# Write the constraints, the pin order and the top's abstract
	$$(call views_constraints,$(2),$(call views_layout,$(1),$(2)),$(call views_results,$(1),$(2))/6_final.spef,$(VIEWS_DIR)/$(1)/$(2),$(VIEWS_DIR)/$(1)/work/$(2),$(if $(filter rdm_top,$(2)),$(call views_blocks,$(1))))
	$(if $(filter rdm_top,$(2)),$$(call views_top_abstract,$(call views_layout,$(1),$(2)),$(call views_results,$(1),$(2))/6_final.spef,$(VIEWS_DIR)/$(1)/$(2),$(VIEWS_DIR)/$(1)/work/$(2),$(call views_blocks,$(1))))

# List every file with its checksum, the layout run and the checkout that made it
	@cd $(VIEWS_DIR)/$(1)/$(2) && for name in $(call views_files,$(2)); do \
	  [ -s $$$$name ] || { echo "views-$(1): $(2) has no $$$$name"; exit 1; }; \
	done
	@cd $(VIEWS_DIR)/$(1)/$(2) && { \
	  echo "# Hand-off views of $(2), $(1) revision"; \
	  echo "checkout  $$$$(git -C $(CURDIR) describe --always --dirty), commit $$$$(git -C $(CURDIR) rev-parse HEAD)"; \
	  echo "layout    $(call views_relative,$(call views_layout,$(1),$(2))), final.odb of $$$$(date -u -r $(call views_layout,$(1),$(2))/final.odb '+%Y-%m-%d %H:%M UTC')"; \
	  echo "inputs    $$$$(cat $(call views_stamp,$(1),$(2))), as the layout run recorded them"; \
	  echo "written   $$$$(date -u '+%Y-%m-%d %H:%M UTC')"; \
	  echo "# The layout run made the files copied from its folder, and this checkout wrote the others from that layout."; \
	  echo "# $(2).spef holds the parasitics of the platform's one extraction model, for the slow, typical and fast corners alike."; \
	  echo; \
	  printf '%-22s  %-64s  %s\n' "# file" "sha256" "from"; \
	  while read -r name source; do \
	    printf '%-22s  %-64s  %s\n' $$$$name $$$$(sha256sum $$$$name | cut -d' ' -f1) "$$$$source"; \
	  done < $(VIEWS_DIR)/$(1)/work/$(2)/sources; \
	} > manifest.txt
	@echo "views-$(1): $(2) written to $(call views_relative,$(VIEWS_DIR)/$(1)/$(2))"
endef

$(foreach revision,base eco,$(foreach level,$(VIEWS_LEVELS),$(eval $(call views_level,$(revision),$(level)))))

views: views-base views-eco

views-base: $(addprefix views-base-,$(VIEWS_LEVELS))

views-eco: $(addprefix views-eco-,$(VIEWS_LEVELS))

# Refuse the ECO revision at once while its layouts are missing
$(addprefix views-eco-,$(VIEWS_LEVELS)): views-eco-layouts

views-eco-layouts:
	@missing=0; for file in $(foreach level,rdm_slice rdm_top,$(call views_layout,eco,$(level))/final.odb); do \
	  [ -s $$file ] || { echo "views-eco: no ECO layout $${file#$(CURDIR)/}"; missing=1; }; \
	done; [ $$missing -eq 0 ] || { echo "views-eco: build the ECO revision's layouts first, or run make views-base for the base revision alone"; exit 1; }

# Hold cells that end at scan flops' SI pins, counted in each level's final
# netlist of the revision (scripts/hold_cells.py says how): at most a fifth of
# Release 1.1's counts by the same script (slice 7,027, front 6,906, top 8,447)
HOLD_SI_LIMITS := rdm_slice=1405 rdm_front=1381 rdm_top=1689

.PHONY: hold-cells hold-cells-bad
hold-cells:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/hold_cells.py $(foreach l,$(LEVELS),$(call check_pnr,$(l))/final.v) \
	  $(addprefix --limit ,$(HOLD_SI_LIMITS)) > $(CHECKS_DIR)/hold_cells.txt; status=$$?; \
	  cat $(CHECKS_DIR)/hold_cells.txt; exit $$status

# Expect the count to refuse a netlist whose shift link carries hold cells
hold-cells-bad:
	@if python3 scripts/hold_cells.py tests/cases/hold_cells_bad/netlist.v --limit rdm_slice=1; then \
	  echo "hold-cells-bad: the check passed a netlist over its limit"; exit 1; fi; \
	  echo "hold-cells-bad: refused as expected"

# Checks of every landing
ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)/*
